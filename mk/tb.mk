TB_BUILD   := $(BUILD)/tb
TB_ALL_RTL := $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
TB_RTL     := rtl/board_pkg.sv $(filter-out rtl/board_pkg.sv,$(filter %_pkg.sv,$(TB_ALL_RTL))) \
              $(filter-out %_pkg.sv,$(TB_ALL_RTL))
TB_MODELS  := $(sort $(wildcard sim/ecp5/*.v))
TB_SOURCES := tb/board_tb.sv tb/board_link_driver.sv tb/board_ol_monitor.sv tb/board_udp_host.sv
TB_DEVICES := tb/sdram_model.sv
TB_JOBS    ?= 8

# The relock wait is 250 ref_osc cycles (10 us) instead of 1 ms, and the PLL
# model locks in 20 us instead of 15 ms, so that a relock fits in a short run.
TB_RELOCK_WAIT := 250
TB_LIBRARY     := $(TB_BUILD)/library.memh
TB_PLUSARGS    := +pll_lock_us=20 +library=$(abspath $(TB_LIBRARY))

BOARD_CASES     := smoke dr1 dr7 dr10 dr8 relock link_stop rst_core rst_link rst_eth rst_fit rst_sdram \
                   link_hold raw dr17 dr6 dr2 dr18 dr11 bin_auto dr6_loaded events second_stop crossing_labels
# Icarus takes 12 to 16 minutes for one board case since the multipliers are
# DSP primitives with bit-wide ports, so CI runs the board cases in
# Verilator only and Icarus runs them in board-sim-all.
BOARD_CI_ICARUS :=
BOARD_CI_VSIM   := smoke dr1 dr7 dr10 dr8 relock link_stop rst_core rst_link rst_eth rst_fit rst_sdram \
                   link_hold raw dr17 dr6 dr2 dr18 dr11 bin_auto dr6_loaded events second_stop crossing_labels

TB_VECTORS_smoke := smoke
TB_VECTORS_dr1   := dr1_gain_sweep
TB_VECTORS_dr7   := dr7_full_rate
TB_VECTORS_dr10  := dr10_bin_change
TB_VECTORS_raw   := dr7_full_rate
TB_VECTORS_dr6   := dr6_bank1_loss
TB_VECTORS_dr2   := dr2_clip_tower
TB_VECTORS_dr18  := dr18_fit_overlap
TB_VECTORS_dr11  := dr7_full_rate
TB_VECTORS_rst_fit   := dr18_fit_overlap
TB_VECTORS_rst_sdram := dr7_full_rate
TB_VECTORS_bin_auto   := bin_auto
TB_VECTORS_dr6_loaded := dr6_loaded
TB_VECTORS_events     := smoke
TB_VECTORS_crossing_labels := dr2_clip_tower
tb_vectors = $(abspath $(BUILD)/vectors/$(or $(TB_VECTORS_$(1)),smoke))

TEST_TARGETS += board-sim-selftest board-sim

.PHONY: board-sim board-sim-all board-sim-selftest $(BOARD_CASES:%=board-sim-%) \
        $(BOARD_CASES:%=board-vsim-%)

board-sim: vectors
	+$(MAKE) --no-print-directory -j$(TB_JOBS) $(BOARD_CI_ICARUS:%=board-sim-%) $(BOARD_CI_VSIM:%=board-vsim-%)

board-sim-all: vectors
	+$(MAKE) --no-print-directory -k -j$(TB_JOBS) $(BOARD_CASES:%=board-sim-%) $(BOARD_CASES:%=board-vsim-%)

$(TB_BUILD)/board.vvp: $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) $(TB_DEVICES) tb/board_probe.sv mk/tb.mk
	@mkdir -p $(@D)
	iverilog -g2012 -Wno-timescale -s board_tb -s board_probe -Pboard_tb.RELOCK_WAIT=$(TB_RELOCK_WAIT) \
	  -o $@ $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) $(TB_DEVICES) tb/board_probe.sv

$(TB_BUILD)/vsim/board_tb: $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) $(TB_DEVICES) mk/tb.mk
	@mkdir -p $(@D)
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module board_tb \
	  -GRELOCK_WAIT=$(TB_RELOCK_WAIT) --Mdir $(@D) -o board_tb $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) \
	  $(TB_DEVICES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# the weight library that the capture cases preload into the SDRAM model
$(TB_LIBRARY): $(MODEL_SOURCES)
	@mkdir -p $(@D)
	$(PYTHON) -m model.calo.library --memh $@

# A run passes only with exit code 0 and its PASS line. $(1) is the
# simulator command, $(2) the log.
define tb_check
	$(1) +case=$* +vectors=$(call tb_vectors,$*) $(TB_PLUSARGS) > $(2) 2>&1; rc=$$?; \
	  grep -E 'ERROR|MISMATCH|MISSING' $(2) | head -20; \
	  sed -n '/^case .*, vectors /,$$p' $(2) | grep -E '^ ' ; \
	  grep -E '^(PASS|FAIL) ' $(2) || { echo "no verdict, exit code $$rc"; tail -5 $(2); }; \
	  [ $$rc -eq 0 ] && grep -q '^PASS $*$$' $(2)
endef

# The runs start in the top folder, because the RTL reads its tables by
# paths from there.
$(BOARD_CASES:%=board-sim-%): board-sim-%: $(TB_BUILD)/board.vvp $(TB_LIBRARY)
	@rm -f $(TB_BUILD)/$*.log
	@echo "icarus $*" && \
	  $(call tb_check,timeout 2400 vvp -n $(TB_BUILD)/board.vvp +probe_file=$(TB_BUILD)/$*_bus.txt,$(TB_BUILD)/$*.log)

$(BOARD_CASES:%=board-vsim-%): board-vsim-%: $(TB_BUILD)/vsim/board_tb $(TB_LIBRARY)
	@rm -f $(TB_BUILD)/vsim/$*.log
	@echo "verilator $*" && $(call tb_check,timeout 600 $(TB_BUILD)/vsim/board_tb,$(TB_BUILD)/vsim/$*.log)

# The testbench against a behavioural board, with the runs that must fail.
TB_SELFTEST := $(TB_BUILD)/selftest
TB_IDEAL    := $(filter-out tb/board_udp_host.sv,$(TB_SOURCES)) tb/board_rgmii_host.sv tb/board_ideal.sv

$(TB_SELFTEST)/ideal.vvp: $(TB_IDEAL) mk/tb.mk
	@mkdir -p $(@D)
	iverilog -g2012 -DBOARD_DUT=board_ideal -DBOARD_HOST=board_rgmii_host -s board_tb -o $@ $(TB_IDEAL)

$(TB_SELFTEST)/hand/meta.txt: tb/board_handcase.py
	$(PYTHON) tb/board_handcase.py $(@D)

board-sim-selftest: $(TB_SELFTEST)/ideal.vvp $(TB_SELFTEST)/hand/meta.txt $(BUILD)/vectors/smoke/meta.txt \
                    tb/board_selftest.py
	$(PYTHON) tb/board_handcase.py --check $(BUILD)/vectors/smoke
	cd $(TB_SELFTEST) && $(PYTHON) $(CURDIR)/tb/board_selftest.py

# the same self-test runs built with Verilator, outside CI
TB_VERILATOR := $(TB_BUILD)/verilator

.PHONY: board-sim-verilator
board-sim-verilator: $(TB_SELFTEST)/hand/meta.txt
	@mkdir -p $(TB_VERILATOR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DBOARD_DUT=board_ideal -DBOARD_HOST=board_rgmii_host \
	  --top-module board_tb --Mdir $(TB_VERILATOR)/ideal -o ideal_tb $(abspath $(TB_IDEAL)) > $(TB_VERILATOR)/build.log
	cd $(TB_SELFTEST) && for run in smoke dr8 relock rst_core rst_eth; do \
	  $(abspath $(TB_VERILATOR))/ideal/ideal_tb +case=$$run +vectors=hand > verilator_$$run.log 2>&1 || exit 1; \
	  grep '^PASS' verilator_$$run.log || exit 1; done

# Board cases against copies of the RTL with one planted fault each, and
# against wrong stimuli, outside CI. Every run must fail with its message.
.PHONY: board-sim-faults
board-sim-faults: vectors $(TB_BUILD)/vsim/board_tb $(TB_LIBRARY) tb/board_faults.py
	$(PYTHON) tb/board_faults.py --out $(TB_BUILD)/faults --vectors $(BUILD)/vectors \
	  --clean $(TB_BUILD)/vsim/board_tb --relock-wait $(TB_RELOCK_WAIT) --plusargs "$(TB_PLUSARGS)"
