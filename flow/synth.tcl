set build $::env(FLOW_BUILD)
set top board_top
set primitives [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v

yosys read_slang -D SYNTHESIS $primitives {*}$::env(RTL_FILES) --top $top

yosys synth_ecp5 -nowidelut -top $top -json $build/$top.json
yosys tee -q -o $build/synth_stat.txt stat
