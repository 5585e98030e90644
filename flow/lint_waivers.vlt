`verilator_config

// the package holds constants for every unit, and each unit uses only some of them
lint_off -rule UNUSEDPARAM -file "*board_pkg.sv"

// unused outputs of primitives are left open on purpose with an empty connection
lint_off -rule PINCONNECTEMPTY

// primitive models carry simulation timing and power-up state of the silicon, they are never synthesized
lint_off -file "*sim/ecp5/*"

// the file waiver above does not reach these two, which Verilator reports after elaboration
lint_off -rule ZERODLY -file "*sim/ecp5/*"
lint_off -rule MULTIDRIVEN -file "*sim/ecp5/*"
