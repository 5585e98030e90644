read_slang -D SYNTHESIS +/lattice/cells_bb_ecp5.v rtl/board_pkg.sv rtl/core/engine_multiplier.sv rtl/core/wiener_engine.sv --top wiener_engine
synth_ecp5 -top wiener_engine -json build/core/ooc/wiener_engine.json
tee -o build/core/ooc/wiener_engine_stat.txt stat
