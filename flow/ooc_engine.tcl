set out $::env(BUILD)/core/ooc
set primitives [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v
file mkdir $out

# An ODDRX2F must drive a pad, which an out-of-context run does not have. A
# one-flop stand-in replaces the black box after elaboration and keeps every
# lane loaded, so the paths into the real serializers are timed only on the
# board. read_slang refuses a second definition beside the black box.
set standin $out/oddrx2f_standin.v
set file [open $standin w]
puts $file "module ODDRX2F #(parameter GSR = \"ENABLED\") (input D0, D1, D2, D3, RST, SCLK, ECLK, output reg Q);"
puts $file "  always @(posedge SCLK) Q <= D0 ^ D1 ^ D2 ^ D3;"
puts $file "endmodule"
close $file

yosys read_slang -D SYNTHESIS $primitives {*}$::env(CORE_RTL) --top calo_core
yosys read_verilog -overwrite $standin
yosys hierarchy -check -top calo_core
yosys synth_ecp5 -nowidelut -top calo_core -json $out/calo_core.json
yosys tee -q -o $out/calo_core_stat.txt stat
