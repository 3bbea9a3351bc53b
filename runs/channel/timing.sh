#!/bin/sh
# out-of-context synthesis, placement and routing of one channel; the
# arguments are the placement seeds, 1 when none is given
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TIMING_DIR:-$root/build/channel/timing}
mkdir -p "$out"

yosys -l "$out/yosys.log" -p "read_slang $root/rtl/dpp_pkg.sv $root/rtl/channel/*.sv $root/runs/channel/channel_ooc.sv; synth_ecp5 -top channel_ooc -nowidelut -json $out/channel_ooc.json" > /dev/null

for seed in ${@:-1}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --freq 107 --timing-allow-fail --json "$out/channel_ooc.json" --report "$out/report_seed$seed.json" \
    -l "$out/nextpnr_seed$seed.log" > /dev/null 2>&1
  echo "seed $seed"
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$out/nextpnr_seed$seed.log"
  grep "Max frequency" "$out/nextpnr_seed$seed.log" | tail -1
done
