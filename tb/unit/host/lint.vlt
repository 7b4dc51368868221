`verilator_config

// shared package constants used by other units
lint_off -rule UNUSEDPARAM -file "*/tineola_pkg.sv"

// Power-on values stand in for a reset on the crossing senders and the
// counts that feed them.
lint_off -rule PROCASSINIT -file "*/cdc_*.sv"
lint_off -rule PROCASSINIT -file "*/reset_sync.sv"
lint_off -rule PROCASSINIT -file "*/tick_generator.sv" -match "*count*"
lint_off -rule PROCASSINIT -file "*/host_interface.sv" -match "*snapshot_starts*"

// A released reset is synchronous to its clock, so the crossings also use it
// as a synchronous enable.
lint_off -rule SYNCASYNCNET -file "*" -match "*core_rst*"
lint_off -rule SYNCASYNCNET -file "*" -match "*link_rst*"
lint_off -rule SYNCASYNCNET -file "*" -match "*link_config_rst*"
