TRACKER_OOC := $(BUILD)/tracker/ooc
TRACKER_RTL := rtl/board_pkg.sv $(addprefix rtl/core/,engine_multiplier.sv covariance_tracker.sv \
               weight_loader.sv bin_control.sv)

.PHONY: ooc-tracker

# out-of-context place and route of the tracker and loader at 4/3 of core_clk, outside CI
ooc-tracker:
	@mkdir -p $(TRACKER_OOC)
	@rm -f $(TRACKER_OOC)/fmax.txt
	TRACKER_OOC=$(TRACKER_OOC) TRACKER_RTL="$(TRACKER_RTL)" yosys -q -l $(TRACKER_OOC)/synth.log \
	  -c flow/ooc_tracker.tcl
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed 1 \
	  --json $(TRACKER_OOC)/bin_control.json --report $(TRACKER_OOC)/report.json \
	  -l $(TRACKER_OOC)/pnr.log -q
	@grep -E 'LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|DPR16X4' $(TRACKER_OOC)/synth_stat.txt | sort -u
	@grep "Max frequency for clock" $(TRACKER_OOC)/pnr.log | tail -1 | tee $(TRACKER_OOC)/fmax.txt
	@grep -q 'PASS at' $(TRACKER_OOC)/fmax.txt || { echo "ooc-tracker: clk misses 160 MHz"; exit 1; }
