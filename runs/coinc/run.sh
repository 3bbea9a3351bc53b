#!/bin/sh
# out-of-context timing of the coincidence unit alone: run.sh [seed...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/mergecoinc/runs/coinc}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_slang -DSYNTHESIS $root/rtl/dpp_pkg.sv $root/rtl/coinc/coincidence.sv \
  $root/runs/coinc/coinc_timing.sv --top coinc_timing; \
  synth_ecp5 -nowidelut -top coinc_timing -json $out/coinc.json; tee -o $out/stat.txt stat"

for seed in ${*:-1}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 107 \
    --seed "$seed" --json "$out/coinc.json" --report "$out/report_$seed.json" \
    -l "$out/pnr_$seed.log" -q &
done
wait
grep -h "Max frequency" "$out"/pnr_*.log
