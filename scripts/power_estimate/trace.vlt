`verilator_config

// Trace the netlist's nets only. Cell and SRAM internals would add to the build time and the SAIF
// without adding a net of the database.
tracing_off -file "*/cells.sv"
tracing_off -file "*/tb/models/*.sv"
