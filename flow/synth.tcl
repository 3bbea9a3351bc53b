yosys -import

set top dpp_top
set out $::env(OUT)

read_slang {*}$::env(RTL_FILES) -v $::env(CELLS_BB) --empty-blackboxes --top $top
hierarchy -check -top $top

synth_ecp5 -top $top -nowidelut -json $out/$top.json

tee -q -o $out/utilisation.txt stat
