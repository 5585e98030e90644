# Implementation flow

The image is built with Yosys and nextpnr-ecp5 for the LFE5U-85F, speed
grade 8, package CABGA554. All results go to `build/flow/`. Nothing built
there is committed.

## Targets

| Target | Result | In CI |
| --- | --- | --- |
| `pins` | rewrites `constraints/board.lpf` and the pin table of `doc/pins.rst` from `flow/pins.txt` | no |
| `pins-check` | fails when the constraint file or the pin table differs from the assignment table, or the table breaks a pin rule | yes |
| `flow-selftest` | feeds broken pin tables, logs and reports to the flow scripts and expects each to be refused | yes |
| `lint` | Verilator `--lint-only -Wall` of `board_top` with the primitive models, then Yosys `read_slang` and `check -assert` | yes |
| `icarus-compile` | `iverilog -g2012` of the RTL and the primitive models | yes |
| `synth` | flattened netlist `board_top.json` and the per-unit utilization `utilization.txt` | |
| `pack` | pin check of the netlist ports, then `nextpnr-ecp5 --pack-only` | |
| `synth-check` | `synth` and `pack`, and fails without a utilization total | yes |
| `pnr` | place and route with the committed seed, `summary.txt`, `placement.png` | no |
| `pnr-seeds` | the committed seed and seeds 11, 23 and 37 side by side, compared in `seeds.txt` | no |
| `bitstream` | `ecppack` of the committed seed's routed design | no |
| `full` | removes `build/flow/`, then every check above, all four place-and-route runs, the bitstream and the out-of-context runs | no |

`make test` runs every target in `TEST_TARGETS`, keeps going after a
failure and ends with a line `N passed, N failed`. A target that leaves no
result counts as failed.

## RTL file list

`RTL_FILES` in `mk/flow.mk` takes every `.sv` file under `rtl/` up to two
folders deep. `rtl/board_pkg.sv` comes first, then any other `*_pkg.sv`,
then the rest in name order, so a new file is picked up without editing
the list. `SYNTHESIS` is defined for Yosys only.

## Synthesis

Both synthesis runs read the RTL with `read_slang`. The primitive
declarations of the installed Yosys (`lattice/cells_bb_ecp5.v` under
`yosys-config --datdir`) are read in the same call. They are marked as
black boxes, so `read_slang` sees the parameters of DELAYF, IDDRX2F,
EHXPLLL and the other primitives and passes them on unchanged. A black box
loaded with `read_verilog -lib` before `read_slang` is not enough, because
its parameters are not visible to `read_slang` and every parameter override
is then an error.

`synth_ecp5` runs with `-nowidelut` and otherwise with its defaults:

- `-nowidelut` maps every function to LUT4s and carry chains and uses no
  PFU multiplexers (PFUMX, L6MUX21). A wide function then costs more
  levels of LUT4, but each LUT4 can be placed on its own.
- ABC9 is the only LUT mapper of this Yosys version, so there is no `-abc9`
  option to choose.
- `-dff` (ABC9 on flip-flop boundaries) is not used.
- Block RAMs and multipliers are inferred (DP16KD, MULT18X18D), and LUT RAM
  is allowed, which the link FIFOs need.
- Latches stay an error.

The per-unit count comes from a second run with `-noflatten`, written to
`board_top_hier.json` and used for nothing else. Its units are the
instances of `board_top` and two levels below. `LUT` counts a LUT4 as one
and a CCU2C as two. The hierarchical sum can differ from the flattened
total, because optimization does not cross unit boundaries there.

The same run gives the use of each unit of the budget manual against its
LUT4, block RAM and multiplier budgets, read from the Logic, Block RAM and
Multipliers tables of its "Sizes and budgets" section. A unit is made of
the modules defined in its source files (for example every file under
`rtl/fit/` for the template fit and `rtl/sdram/` for the SDRAM unit), and
its count includes everything below its top instance. A unit whose modules
are not in the hierarchy is listed as not built. A unit above its budget is
marked in the table but does not fail the target. A budget table or row
that cannot be found fails it.

## Place and route

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/flow/board_top.json \
  --lpf constraints/board.lpf --seed N --placer heap --threads 1 \
  --textcfg board_top.config --report report.json --post-route flow/placement.py
```

The analytic placer (`heap`) is used. With the full data path, the static
placer followed by the default router made no progress after 40 minutes of
routing on congested arcs, and the static placer with `router2` routed but
gave `core_clk` 61 MHz where `heap` gave 93 MHz on the same netlist
(`runs/pnr-full.md`). The committed seed is in `flow/seed`. The flow
never passes `--timing-allow-fail`, `--lpf-allow-unconstrained` or
`--ignore-rel-clk`, so nextpnr itself fails a run that misses a clock,
breaks hold or leaves an I/O unplaced. nextpnr has no working false path,
so a clock crossing is never excused in the constraints. Each crossing is
a synchronizer or a FIFO in the RTL, and its routed delay appears in the
summary.

Each run uses one thread, and `make pnr-seeds` starts the four seeds as
parallel jobs of a sub-make, so the four runs take one core each and finish
together. The netlist is made once before them.

The clock inputs carry FREQUENCY PORT constraints. The clocks behind the
PLLs and CLKDIVF are derived by nextpnr. `flow/clocks.txt` gives, for every
clock net that nextpnr reports, a pattern of its name, its target and the
least number of sequential cells it must drive. A clock with a minimum of
zero may have no timed paths, which suits a domain whose unit is not built
yet. Every other clock must have a timed result and drive at least its
minimum, so a domain that only clocks its reset synchronizer fails. The
minimums are about half of the counts of the landed design: `fit_clk`
drives 7,619 cells and `sdram_clk` 1,252, against none and 136 before the
template fit and the SDRAM controller.

## Reports

`flow/report.py pnr` reads the nextpnr log, the `--report` JSON and the exit
status, and writes `summary.txt` and `summary.json` next to them. A run
passes only when all of the following hold:

- nextpnr exited with status 0 and the log has no error line;
- routing completed and the final timing report follows it;
- every clock in the report matches exactly one entry of `flow/clocks.txt`,
  was timed at that entry's frequency (within 0.5 %) and reaches it;
- every entry of `flow/clocks.txt` has a result, and a clock with a
  minimum cell count above zero has timed paths;
- every clock drives at least the minimum number of sequential cells that
  `flow/clocks.txt` gives;
- the final timing report lists no hold violation.

nextpnr prints a hold section only when it finds a violation, so a clean
run has none. The absence of that section counts as hold met only after a
completed routing and final timing report. A line of the timing report
that cannot be parsed, or a missing `fmax` or `utilization` section, fails
the run.

`flow/placement.py` runs inside nextpnr after routing and writes the
location of every placed cell and the nets on its clock inputs (flip-flops,
LUT RAM write clocks, block RAMs, multipliers and I/O registers). The
summary counts the cells of each clock from this list. Run with `--draw`,
it makes a PNG with five pixels per tile. A tile takes the colour of the
unit with most cells there: yellow for `u_clocks`, blue for the links
(darker for higher link numbers), green for `u_core`, orange for the
register units and grey for the rest.
Tiles with block RAMs are magenta and tiles with multipliers red.
