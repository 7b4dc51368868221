`verilator_config

// shared package constants used by other units
lint_off -rule UNUSEDPARAM -file "*/tineola_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/tineola_regs_pkg.sv"

// power-on values of the crossing registers are intended
lint_off -rule PROCASSINIT -file "*/cdc_*.sv"
lint_off -rule PROCASSINIT -file "*/output_fifo.sv" -match "*_hold*"
lint_off -rule PROCASSINIT -file "*/output_fifo.sv" -match "*_reset*"
lint_off -rule PROCASSINIT -file "*/output_check.sv" -match "*send*"

// out_rst clears the bus valid flag asynchronously, so that no beat shows
// in the first cycle of a reset, and releases everything else synchronously
lint_off -rule SYNCASYNCNET -file "*/output_path.sv" -match "*out_rst*"
