yosys -import

set top dpp_top
set out $::env(OUT)

# same mapping as flow/synth.tcl, with every unit kept as its own module so
# that its cells can be counted
read_slang {*}$::env(RTL_FILES) -v $::env(CELLS_BB) --empty-blackboxes --top $top --keep-hierarchy
hierarchy -check -top $top
synth_ecp5 -top $top -nowidelut -noflatten
write_json $out/$top.json
