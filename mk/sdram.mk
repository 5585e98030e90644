SDRAM_BUILD := $(BUILD)/sdram
SDRAM_OOC   := $(SDRAM_BUILD)/ooc
SDRAM_RTL   := rtl/board_pkg.sv rtl/clocks/sync_level.sv \
               $(addprefix rtl/sdram/,sdram_ram.sv sdram_fifo.sv sdram_ctrl.sv sdram_ports.sv sdram_phy.sv sdram_unit.sv)
SDRAM_SEED  ?= 1

.PHONY: ooc-sdram

# out-of-context place and route of the SDRAM unit at 4/3 of both clocks, outside CI
ooc-sdram:
	@mkdir -p $(SDRAM_OOC)
	@rm -f $(SDRAM_OOC)/fmax.txt $(SDRAM_OOC)/nextpnr.rc
	SDRAM_OOC=$(SDRAM_OOC) SDRAM_RTL="$(SDRAM_RTL)" yosys -q -l $(SDRAM_OOC)/synth.log -c flow/ooc_sdram.tcl
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(SDRAM_SEED) \
	  --json $(SDRAM_OOC)/sdram_unit.json --pre-pack flow/ooc_sdram.py \
	  --report $(SDRAM_OOC)/report.json -l $(SDRAM_OOC)/pnr.log -q; echo $$? > $(SDRAM_OOC)/nextpnr.rc
	@grep -E 'LUT4|TRELLIS_FF|CCU2C|DP16KD|DPR16X4' $(SDRAM_OOC)/synth_stat.txt | sort -u
	@grep "Max frequency for clock" $(SDRAM_OOC)/pnr.log | tail -2 | tee $(SDRAM_OOC)/fmax.txt
	@test "$$(cat $(SDRAM_OOC)/nextpnr.rc)" = 0 || { echo "ooc-sdram: nextpnr failed"; exit 1; }
	@test $$(grep -c 'PASS at' $(SDRAM_OOC)/fmax.txt) -eq 2 || { echo "ooc-sdram: a clock misses its target"; exit 1; }
