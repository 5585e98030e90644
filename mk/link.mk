LINK_BUILD  := $(BUILD)/link
LINK_RTL    := rtl/board_pkg.sv rtl/link/link_sync.sv rtl/link/link_align.sv rtl/link/link_rx.sv
LINK_MODELS := $(addprefix sim/ecp5/,ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v)
LINK_TB     := tb/unit/link_rx_tb.sv

TEST_TARGETS += link-unit

.PHONY: link-unit ooc-link

# $(1) run, $(2) sources, $(3) compile options, $(4) run options, $(5) pass
# or fault, $(6) for a fault run the message that must appear. A fault run
# carries a planted error and must end in FAIL with that message.
define link_run
LINK_OK += $(LINK_BUILD)/$(1).ok

$(LINK_BUILD)/$(1).ok: $(2) $(LINK_TB) mk/link.mk
	@mkdir -p $(LINK_BUILD)
	@rm -f $$@ $(LINK_BUILD)/$(1).rc $(LINK_BUILD)/$(1).log
	iverilog -g2012 $(3) -o $(LINK_BUILD)/$(1).vvp -s link_rx_tb $(2) $(LINK_TB)
	-cd $(LINK_BUILD) && { timeout 300 vvp -n $(1).vvp $(4) > $(1).log 2>&1; echo $$$$? > $(1).rc; }
	@rc=$$$$(cat $(LINK_BUILD)/$(1).rc 2>/dev/null || echo missing); log=$(LINK_BUILD)/$(1).log; \
	if [ "$(5)" = fault ]; then \
	  if [ "$$$$rc" != 0 ] && [ "$$$$rc" != missing ] && grep -q '^FAIL' $$$$log && grep -q '$(6)' $$$$log; then \
	    echo "$(1): planted fault caught"; \
	  else echo "$(1): planted fault not caught"; tail -5 $$$$log; exit 1; fi; \
	else \
	  if [ "$$$$rc" = 0 ] && grep -q '^PASS link_rx_tb' $$$$log && ! grep -q 'ERROR\|FAIL' $$$$log; then echo "$(1): PASS"; \
	  else echo "$(1): FAIL"; grep -m 10 'ERROR\|FAIL' $$$$log; tail -3 $$$$log; exit 1; fi; \
	fi
	@touch $$@
endef

# copy of link_rx with the phase unwrap removed
LINK_MUTANT := $(LINK_BUILD)/mutant/link_rx.sv

$(LINK_MUTANT): rtl/link/link_rx.sv mk/link.mk
	@mkdir -p $(dir $@)
	sed "s/unwrap <= 3'd[17];/unwrap <= 3'd0;/" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "unwrap mutant not planted"; exit 1; }

# ARRIVAL_OFFSET in ps by the rule of the link manual for the core crossing
# 3 ns and 12 ns after the bunch-clock edge, and one crossing off at 3 ns
LINK_OFFSET_3   := 3000
LINK_OFFSET_12  := 12000
LINK_BAD_OFFSET := 28000

LINK_GRID3  := -Plink_rx_tb.CORE_OFFSET=3.0 -Plink_rx_tb.ARRIVAL_OFFSET=$(LINK_OFFSET_3)
LINK_GRID12 := -Plink_rx_tb.CORE_OFFSET=12.0 -Plink_rx_tb.ARRIVAL_OFFSET=$(LINK_OFFSET_12)
LINK_SOURCES := $(LINK_RTL) $(LINK_MODELS)

# Last bit centred near a bunch-clock edge, in ns from it, without
# calibration. Each point is reset and relocked at least three times in a
# run of either bit clock parity. The sweeps are the longest runs, so they
# start first.
LINK_POINTS1 := -2.8,-2.0,-1.2,0.9,1.4,-6.0
LINK_POINTS2 := -2.4,-1.6,-0.9,1.2,2.0,12.5

$(eval $(call link_run,link_sweep1_even,$(LINK_SOURCES),$(LINK_GRID3),+mode=3 +seed=3 +clkdivf_seed=3 +parity=0 +centres=$(LINK_POINTS1),pass))
$(eval $(call link_run,link_sweep1_odd,$(LINK_SOURCES),$(LINK_GRID3),+mode=3 +seed=7 +clkdivf_seed=7 +parity=1 +centres=$(LINK_POINTS1),pass))
$(eval $(call link_run,link_sweep2_even,$(LINK_SOURCES),$(LINK_GRID3),+mode=3 +seed=5 +clkdivf_seed=5 +parity=0 +centres=$(LINK_POINTS2),pass))
$(eval $(call link_run,link_sweep2_odd,$(LINK_SOURCES),$(LINK_GRID3),+mode=3 +seed=6 +clkdivf_seed=6 +parity=1 +centres=$(LINK_POINTS2),pass))

$(eval $(call link_run,link_grid3,$(LINK_SOURCES),$(LINK_GRID3),+seed=1 +clkdivf_seed=1,pass))
$(eval $(call link_run,link_grid12,$(LINK_SOURCES),$(LINK_GRID12),+seed=2 +clkdivf_seed=2 +mode=2,pass))
$(eval $(call link_run,link_bad_offset,$(LINK_SOURCES),-Plink_rx_tb.CORE_OFFSET=3.0 -Plink_rx_tb.ARRIVAL_OFFSET=$(LINK_BAD_OFFSET),+seed=1 +clkdivf_seed=1,fault,ERROR crossing))
$(eval $(call link_run,link_no_unwrap,$(filter-out rtl/link/link_rx.sv,$(LINK_RTL)) $(LINK_MUTANT) $(LINK_MODELS),$(LINK_GRID12),+seed=2 +clkdivf_seed=2 +mode=2,fault,ERROR calibrated crossing not kept across the phase wrap))

link-unit: $(LINK_OK)

# out-of-context place and route of one link, outside CI
LINK_OOC := $(LINK_BUILD)/ooc

ooc-link:
	@mkdir -p $(LINK_OOC)
	yosys -q -l $(LINK_OOC)/synth.log flow/ooc_link.ys
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
	  --json $(LINK_OOC)/link_rx.json --pre-pack flow/ooc_link.py \
	  --report $(LINK_OOC)/report.json -l $(LINK_OOC)/pnr.log
	@grep -E 'LUT4|TRELLIS_FF|CCU2C|DPR16X4' $(LINK_OOC)/synth_stat.txt | sort -u
	@grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW' $(LINK_OOC)/pnr.log | tail -3
	@grep "Max frequency for clock" $(LINK_OOC)/pnr.log | tail -2 | tee $(LINK_OOC)/fmax.txt
	@test $$(grep -c 'PASS at' $(LINK_OOC)/fmax.txt) -eq 2 || { echo "ooc-link: a clock misses its target"; exit 1; }
