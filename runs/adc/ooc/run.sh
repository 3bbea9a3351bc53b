#!/bin/sh
# adc_capture alone: synthesis, place and route on the ADC A pins
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top/ooc
mkdir -p "$out"

grep -E '"adca_' "$root/constraints/pins.lpf" > "$out/adca_pins.lpf"

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/yosys.log" -p "read_slang -v $cells --empty-blackboxes $root/rtl/dpp_pkg.sv \
  $root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/pulse_sync.sv \
  $root/rtl/common/sdp_ram.sv $root/rtl/adc/*.sv $root/runs/adc/ooc/adc_ooc.sv --top adc_ooc; \
  synth_ecp5 -top adc_ooc -json $out/adc_ooc.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --threads 2 \
  --json "$out/adc_ooc.json" --lpf "$root/runs/adc/ooc/adc_ooc.lpf" --lpf "$out/adca_pins.lpf" \
  --report "$out/adc_ooc_report.json" --log "$out/nextpnr.log" --textcfg "$out/adc_ooc.config"
