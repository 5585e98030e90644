FIT_OOC_RTL := rtl/board_pkg.sv rtl/fit/fit_pkg.sv rtl/fit/fit_multiplier.sv rtl/fit/fit_loop.sv rtl/fit/template_fit.sv
FIT_OOC := $(BUILD)/fit/ooc
FIT_SEED ?= 1

.PHONY: ooc-fit ooc-fit-request

# out-of-context timing of the fit domain at a third above 80 MHz, run outside CI
ooc-fit:
	@mkdir -p $(FIT_OOC)
	yosys -q -l $(FIT_OOC)/template_fit_yosys.log -p "read_slang -D SYNTHESIS \
	  $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v $(FIT_OOC_RTL) --top template_fit; \
	  synth_ecp5 -top template_fit -json $(FIT_OOC)/template_fit.json; tee -o $(FIT_OOC)/template_fit_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 --seed $(FIT_SEED) \
	  --json $(FIT_OOC)/template_fit.json --report $(FIT_OOC)/template_fit_report.json \
	  -l $(FIT_OOC)/template_fit_pnr.log -q
	@grep "Max frequency" $(FIT_OOC)/template_fit_pnr.log | tail -1

# request side and registers in core_clk, at a third above 120 MHz
FIT_CORE_RTL := rtl/board_pkg.sv rtl/fit/fit_pkg.sv rtl/fit/fit_request.sv

ooc-fit-request:
	@mkdir -p $(FIT_OOC)
	yosys -q -l $(FIT_OOC)/fit_request_yosys.log -p "read_slang -D SYNTHESIS \
	  $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v $(FIT_CORE_RTL) --top fit_request; \
	  synth_ecp5 -top fit_request -json $(FIT_OOC)/fit_request.json; tee -o $(FIT_OOC)/fit_request_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed $(FIT_SEED) \
	  --json $(FIT_OOC)/fit_request.json --report $(FIT_OOC)/fit_request_report.json \
	  -l $(FIT_OOC)/fit_request_pnr.log -q
	@grep "Max frequency" $(FIT_OOC)/fit_request_pnr.log | tail -1
