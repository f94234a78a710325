# Buffers added by repair come without supply connections, so join them to VDD and VSS again
global_connect
