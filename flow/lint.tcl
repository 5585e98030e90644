set top board_top
set primitives [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v

yosys read_slang -D SYNTHESIS $primitives {*}$::env(RTL_FILES) --top $top
yosys hierarchy -check -top $top
yosys check -assert
