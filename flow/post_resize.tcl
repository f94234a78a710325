# Long wires after the stock repair at placement

# The stock repair sizes and buffers against the average wire, which leaves nets of over a millimetre
# on one buffer. Each wire over MAX_WIRE_LENGTH_UM gets a buffer along its route, so that a net that
# runs coupled to a neighbour on each side still meets the pin limits (config.mk gives the figures).
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
