`verilator_config
// power-up values are the device's own initial state
lint_off -rule PROCASSINIT
// package constants are shared by units that each use a few
lint_off -rule UNUSEDPARAM -file "*dpp_pkg.sv"
// unused outputs of shared cells are left open on purpose
lint_off -rule PINCONNECTEMPTY
// ring offsets are kept whole, and only their low bits address the ring
lint_off -rule UNUSEDSIGNAL -file "*rtl/buffer/buffer_top.sv" -match "*'written'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/buffer/buffer_top.sv" -match "*'acked'*"
// host offsets are taken in whole 64-bit words
lint_off -rule UNUSEDSIGNAL -file "*rtl/buffer/ring_manager.sv" -match "*'ack_offset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/buffer/ring_manager.sv" -match "*'resend_offset'*"
// the phy interrupt and the fifo level are not needed by this design
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_top.sv" -match "*eth_int_n*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_top.sv" -match "*stream_level*"
// reserved bits of a register operation
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_bridge.sv" -match "*command_rd_data*"
// the diagonal bit waits for the neighbor masks that take it
lint_off -rule UNUSEDSIGNAL -file "*rtl/coinc/coincidence.sv" -match "*'cfg'[13]*"
