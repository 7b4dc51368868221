`verilator_config

// Vendor primitive models are read only for their ports
lint_off -file "*/primitives.v"
