set primitives [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v

# An ODDRX2F must drive a pad, which an out-of-context run does not have. A
# one-flop stand-in keeps every lane loaded, so the paths into the real
# serializers are timed only on the board.
set standin build/core/ooc/oddrx2f_standin.v
set file [open $standin w]
puts $file "module ODDRX2F (input D0, D1, D2, D3, RST, SCLK, ECLK, output reg Q);"
puts $file "  always @(posedge SCLK) Q <= D0 ^ D1 ^ D2 ^ D3;"
puts $file "endmodule"
close $file

yosys read_slang -D SYNTHESIS $primitives $standin {*}$::env(CORE_RTL) --top calo_core
yosys synth_ecp5 -top calo_core -json build/core/ooc/calo_core.json
yosys tee -q -o build/core/ooc/calo_core_stat.txt stat

yosys design -reset
yosys read_slang -D SYNTHESIS --keep-hierarchy $primitives {*}$::env(CORE_RTL) --top calo_core
yosys synth_ecp5 -noflatten -top calo_core
yosys tee -q -o build/core/ooc/calo_core_hier_stat.txt stat
