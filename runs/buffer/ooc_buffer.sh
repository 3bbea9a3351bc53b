#!/bin/sh
# Out-of-context place and route of the whole buffer with every clock at its
# own frequency. Usage: runs/buffer/ooc_buffer.sh [seed], with extra synth_ecp5
# options such as -nowidelut in SYNTH_OPTIONS
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/buffer/ooc_top
seed=${1:-1}
mkdir -p "$out"
cd "$out"

yosys -q -l synth.log -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang -G FORWARD_CLOCK_ODDR=0 $root/rtl/dpp_pkg.sv $root/rtl/common/*.sv $root/rtl/buffer/*.sv --top buffer_top
  hierarchy -top buffer_top
  proc
  flatten
  tribuf -formal
  setattr -unset syn_useioff
  setattr -unset syn_useioff w:*
  synth_ecp5 -noiopad ${SYNTH_OPTIONS:-} -top buffer_top -json buffer_top.json
  tee -q -o utilization.txt stat"

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --json buffer_top.json --pre-pack "$root/runs/buffer/clocks.py" --seed "$seed" -l pnr.log > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|ERROR" pnr.log || true
grep -q "Max frequency for clock" pnr.log || exit 1
exit $status
