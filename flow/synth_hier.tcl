set build $::env(FLOW_BUILD)
set top board_top
set primitives [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v

yosys read_slang -D SYNTHESIS --keep-hierarchy $primitives {*}$::env(RTL_FILES) --top $top

# kept hierarchical for the per-unit count only, never placed
yosys synth_ecp5 -nowidelut -noflatten -top $top
yosys write_json $build/${top}_hier.json
