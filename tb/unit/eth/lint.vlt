`verilator_config

// the package serves every unit, most of it is not used here
lint_off -rule UNUSEDPARAM -file "*/rtl/dpp_pkg.sv"

// power-up values on flops that run without a reset: synchronizers, the
// ddr cell models and the receive clock detector
lint_off -rule PROCASSINIT -file "*/rtl/common/*.sv"
lint_off -rule PROCASSINIT -file "*/sim/primitives/*.sv"
lint_off -rule PROCASSINIT -file "*/rtl/eth/eth_top.sv"

// the phy interrupt and the fifo level are not needed by this design
lint_off -rule UNUSEDSIGNAL -file "*/rtl/eth/eth_top.sv" -match "*eth_int_n*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/eth/eth_top.sv" -match "*stream_level*"

// reserved bits of a register operation
lint_off -rule UNUSEDSIGNAL -file "*/rtl/eth/eth_bridge.sv" -match "*command_rd_data*"

// the delay cells' limit flag is not used
lint_off -rule PINCONNECTEMPTY -file "*/rtl/eth/eth_rgmii_rx.sv" -match "*CFLAG*"
lint_off -rule UNUSEDSIGNAL -file "*/tb/unit/eth/primitives/DELAYF.sv"
lint_off -rule UNUSEDPARAM -file "*/tb/unit/eth/primitives/DELAYF.sv"
