EVENTS_BUILD := $(BUILD)/events
EVENTS_RTL   := rtl/board_pkg.sv rtl/events/event_quality.sv rtl/events/event_tables.sv \
                rtl/events/event_core.sv rtl/events/event_fifo.sv rtl/events/event_shipper.sv
EVENTS_SEED  ?= 1
EVENTS_MODEL := $(wildcard model/calo/*.py)

TEST_TARGETS += events-unit events-mutants

.PHONY: events-unit events-mutants ooc-events

# The planted faults read their own copy of the vectors, because make test
# runs them beside events-unit and both would write one folder at once.
$(EVENTS_BUILD)/%/unit_meta.txt: tb/unit/events_vectors.py $(EVENTS_MODEL)
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON) tb/unit/events_vectors.py --out $(@D)

$(EVENTS_BUILD)/events.vvp: $(EVENTS_RTL) tb/unit/events_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	iverilog -g2012 -o $@ -s events_tb $^ 2>&1 | { grep -v 'sorry: constant selects' || true; }
	@test -f $@

$(EVENTS_BUILD)/loader.vvp: rtl/board_pkg.sv rtl/core/weight_loader.sv tb/unit/events_loader_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	iverilog -g2012 -o $@ -s events_loader_tb $^ 2>&1 | { grep -v 'sorry: constant selects' || true; }
	@test -f $@

events-unit: $(EVENTS_BUILD)/events.vvp $(EVENTS_BUILD)/loader.vvp $(EVENTS_BUILD)/vectors/unit_meta.txt
	vvp -n $(EVENTS_BUILD)/events.vvp +vectors=$(EVENTS_BUILD)/vectors | tee $(EVENTS_BUILD)/events.log
	@grep -q "^PASS events_tb" $(EVENTS_BUILD)/events.log
	vvp -n $(EVENTS_BUILD)/loader.vvp +vectors=$(EVENTS_BUILD)/vectors | tee $(EVENTS_BUILD)/loader.log
	@grep -q "^PASS events_loader_tb" $(EVENTS_BUILD)/loader.log

# planted faults, each must make its testbench fail with the expected error
events-mutants: $(EVENTS_BUILD)/mutant_vectors/unit_meta.txt
	$(PYTHON) tb/unit/events_mutants.py . $(EVENTS_BUILD)/mutants $(EVENTS_BUILD)/mutant_vectors

# core_clk side at a third above 120 MHz, outside CI
ooc-events:
	@mkdir -p $(EVENTS_BUILD)/ooc
	yosys -q -l $(EVENTS_BUILD)/ooc/event_core_yosys.log -p "read_slang -D SYNTHESIS \
	  $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v rtl/board_pkg.sv rtl/events/event_quality.sv \
	  rtl/events/event_tables.sv rtl/events/event_core.sv --top event_core; \
	  synth_ecp5 -top event_core -json $(EVENTS_BUILD)/ooc/event_core.json; \
	  tee -o $(EVENTS_BUILD)/ooc/event_core_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed $(EVENTS_SEED) \
	  --json $(EVENTS_BUILD)/ooc/event_core.json --report $(EVENTS_BUILD)/ooc/event_core_report.json \
	  -l $(EVENTS_BUILD)/ooc/event_core_pnr_$(EVENTS_SEED).log -q
	@grep "Max frequency" $(EVENTS_BUILD)/ooc/event_core_pnr_$(EVENTS_SEED).log | tail -1
