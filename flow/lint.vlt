`verilator_config
// power-up values are the device's own initial state
lint_off -rule PROCASSINIT
// package constants are shared by units that each use a few
lint_off -rule UNUSEDPARAM -file "*dpp_pkg.sv"
// unused outputs of shared cells are left open on purpose
lint_off -rule PINCONNECTEMPTY
