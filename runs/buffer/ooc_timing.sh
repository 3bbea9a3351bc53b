#!/bin/sh
# Out-of-context place and route of the sdram side of the buffer (ring_sdram:
# ring_manager and sdram_ctrl). Usage: runs/buffer/ooc_timing.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/buffer/ooc
seed=${1:-1}
mkdir -p "$out"
cd "$out"

# the pins stay out of context, so the tristate data bus becomes plain logic, the
# I/O register attribute is dropped and the clock forward uses the fabric path
yosys -q -l synth.log -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang -G FORWARD_CLOCK_ODDR=0 $root/rtl/dpp_pkg.sv $root/rtl/buffer/ring_sdram.sv \
    $root/rtl/buffer/ring_manager.sv $root/rtl/buffer/ring_window.sv $root/rtl/buffer/sdram_ctrl.sv --top ring_sdram
  hierarchy -top ring_sdram
  proc
  flatten
  tribuf -formal
  setattr -unset syn_useioff
  setattr -unset syn_useioff w:*
  synth_ecp5 -noiopad -top ring_sdram -json ring_sdram.json
  tee -q -o utilization.txt stat"

# nextpnr exits non-zero when the routed design misses 133 MHz
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --json ring_sdram.json --freq 133 --seed "$seed" -l pnr.log > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|ERROR" pnr.log || true
grep -q "Max frequency for clock 'clk'" pnr.log || exit 1
exit $status
