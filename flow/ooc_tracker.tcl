set out $::env(TRACKER_OOC)
set primitives [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v
file mkdir $out

yosys read_slang -D SYNTHESIS $primitives {*}$::env(TRACKER_RTL) --top bin_control
yosys hierarchy -check -top bin_control
yosys synth_ecp5 -nowidelut -top bin_control -json $out/bin_control.json
yosys tee -q -o $out/synth_stat.txt stat

# per-module figures for the resource table
yosys design -reset
yosys read_slang -D SYNTHESIS --keep-hierarchy $primitives {*}$::env(TRACKER_RTL) --top bin_control
yosys synth_ecp5 -nowidelut -noflatten -top bin_control
yosys tee -q -o $out/synth_hier_stat.txt stat
