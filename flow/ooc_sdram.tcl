set out $::env(SDRAM_OOC)

yosys read_slang -D SYNTHESIS flow/ooc_sdram.v {*}$::env(SDRAM_RTL) --top sdram_ooc
yosys hierarchy -top sdram_ooc
yosys flatten
yosys tribuf -logic
yosys synth_ecp5 -nowidelut -top sdram_ooc -json $out/sdram_unit.json
yosys tee -q -o $out/synth_stat.txt stat
