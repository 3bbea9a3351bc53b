`verilator_config

// outputs of the common cells that the buffer has no use for
lint_off -rule PINCONNECTEMPTY -file "*/rtl/buffer/buffer_top.sv"

// the package serves every unit
lint_off -rule UNUSEDPARAM -file "*/rtl/dpp_pkg.sv"

// power-up values of the toggles and of the warm-start flag are intended
lint_off -rule PROCASSINIT -file "*/rtl/common/*.sv"
lint_off -rule PROCASSINIT -file "*/sim/primitives/*.sv"
lint_off -rule PROCASSINIT -file "*/rtl/buffer/sdram_ctrl.sv" -match "*'warm'*"

// ring offsets are kept whole, and only their low bits address the ring
lint_off -rule UNUSEDSIGNAL -file "*/rtl/buffer/buffer_top.sv" -match "*'written'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/buffer/buffer_top.sv" -match "*'acked'*"

// host offsets are taken in whole 64-bit words
lint_off -rule UNUSEDSIGNAL -file "*/rtl/buffer/ring_manager.sv" -match "*'ack_offset'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/buffer/ring_manager.sv" -match "*'resend_offset'*"
