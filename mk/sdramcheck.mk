SDRAMCHECK      := $(BUILD)/sdram-tb
SDRAM_MODEL_SRC := tb/sdram_model.sv tb/unit/sdram_model_tb.sv
SDRAM_UNIT_SRC  := sim/ecp5/DP16KD.v sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v rtl/board_pkg.sv \
                   rtl/clocks/sync_level.sv $(sort $(wildcard rtl/sdram/*.sv)) tb/sdram_model.sv tb/unit/sdram_unit_tb.sv

TEST_TARGETS += sdram-check

.PHONY: sdram-check sdram-model-check sdram-unit sdram-rate

# $(1) run, $(2) compiled testbench, $(3) run options, $(4) pass, or the
# pattern (dots for spaces) that the planted violation must print
define sdram_run
SDRAMCHECK_OK += $(SDRAMCHECK)/$(1).ok

$(SDRAMCHECK)/$(1).ok: $(SDRAMCHECK)/$(2).vvp mk/sdramcheck.mk
	@rm -f $$@
	-@cd $(SDRAMCHECK) && { timeout 600 vvp -n $(2).vvp $(3) > $(1).log 2>&1; echo $$$$? > $(1).rc; }
	@rc=$$$$(cat $(SDRAMCHECK)/$(1).rc 2>/dev/null || echo missing); log=$(SDRAMCHECK)/$(1).log; \
	if [ "$(4)" = pass ]; then \
	  if [ "$$$$rc" = 0 ] && grep -q '^PASS' $$$$log && ! grep -q 'ERROR\|FAIL' $$$$log; then echo "$(1): $$$$(grep '^PASS' $$$$log)"; \
	  else echo "$(1): FAIL"; grep -m 10 'ERROR\|FAIL' $$$$log; tail -3 $$$$log; exit 1; fi; \
	else \
	  if [ "$$$$rc" != 0 ] && [ "$$$$rc" != missing ] && grep -q 'FAIL ' $$$$log && grep -q "^ERROR.*$$$$(echo '$(4)' | tr . ' ')" $$$$log; \
	  then echo "$(1): planted fault caught, $$$$(grep -m 1 "^ERROR.*$$$$(echo '$(4)' | tr . ' ')" $$$$log)"; \
	  else echo "$(1): planted fault not caught"; tail -5 $$$$log; exit 1; fi; \
	fi
	@touch $$@
endef

$(SDRAMCHECK)/model.vvp: $(SDRAM_MODEL_SRC) mk/sdramcheck.mk
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s sdram_model_tb $(SDRAM_MODEL_SRC)

$(SDRAMCHECK)/model_trc.vvp: $(SDRAM_MODEL_SRC) mk/sdramcheck.mk
	@mkdir -p $(@D)
	iverilog -g2012 -P sdram_model_tb.T_RC=65.0 -o $@ -s sdram_model_tb $(SDRAM_MODEL_SRC)

# model self-test, then one violation per run that the model must report
SDRAM_MODEL_PLANTS := trcd:inside.tRCD trp:inside.tRP tras:inside.tRAS trrd:inside.tRRD twr:inside.tWR \
                      trfc:inside.tRFC tmrd:inside.tMRD act_open:activate.of.an.open.bank \
                      read_idle:read.of.an.idle.bank refresh_open:refresh.with.bank contention:contention \
                      xwrite:unknown.write.data xcmd:unknown.value.on.a.command clock:clock.period \
                      init_wait:power-up.wait init_order:before.initialization mode:reserved.CAS.latency \
                      cl2:clock.period overdue:refresh.overdue early:read.data late:read.data hold:input.hold

$(eval $(call sdram_run,model,model,,pass))
$(eval $(call sdram_run,model_trc,model_trc,+plant=trc,inside.tRC))
$(foreach plant,$(SDRAM_MODEL_PLANTS),$(eval $(call sdram_run,model_$(word 1,$(subst :, ,$(plant))),model,+plant=$(word 1,$(subst :, ,$(plant))),$(word 2,$(subst :, ,$(plant))))))

SDRAM_MODEL_OK := $(SDRAMCHECK_OK)

sdram-model-check: $(SDRAM_MODEL_OK)
	@echo "sdram-model-check: $(words $(SDRAM_MODEL_OK)) runs as expected"

# unit testbench, $(1) build, $(2) parameters, $(3) sources if not the RTL as it is
define sdram_unit_build
$(SDRAMCHECK)/$(1).vvp: $(or $(3),$(SDRAM_UNIT_SRC)) mk/sdramcheck.mk
	@mkdir -p $$(@D)
	@rm -f $$@
	iverilog -g2012 $(2) -o $$@ -s sdram_unit_tb $(or $(3),$(SDRAM_UNIT_SRC)) 2>&1 | { grep -v 'sorry: constant selects\|Padding\|expects 10 bit' || true; }
	@test -s $$@
endef

# READ_DELAY 8 with the read round trip of the interface budget, 5.5 ns, and 1.25 ns either side
SDRAM_TRIP = -Psdram_unit_tb.READ_DELAY=8 -Psdram_unit_tb.ROUND_TRIP=$(1)

$(eval $(call sdram_unit_build,unit,))
$(eval $(call sdram_unit_build,unit_trip,$(call SDRAM_TRIP,5.5)))
$(eval $(call sdram_unit_build,unit_trip_short,$(call SDRAM_TRIP,4.25)))
$(eval $(call sdram_unit_build,unit_trip_long,$(call SDRAM_TRIP,6.75)))
$(eval $(call sdram_unit_build,unit_trip_beyond,$(call SDRAM_TRIP,8.0)))
$(eval $(call sdram_unit_build,unit_delay_no_trip,-Psdram_unit_tb.READ_DELAY=8))
$(eval $(call sdram_unit_build,unit_slow_device,-Psdram_unit_tb.DEVICE_TRAS=50.0))

SDRAMCHECK_OK :=
$(eval $(call sdram_run,unit,unit,,pass))
$(eval $(call sdram_run,unit_trip,unit_trip,,pass))
$(eval $(call sdram_run,unit_trip_short,unit_trip_short,,pass))
$(eval $(call sdram_run,unit_trip_long,unit_trip_long,,pass))
$(eval $(call sdram_run,unit_trip_beyond,unit_trip_beyond,+stop_at_failure,loader.word))
$(eval $(call sdram_run,unit_delay_no_trip,unit_delay_no_trip,+stop_at_failure,loader.word))
$(eval $(call sdram_run,unit_slow_device,unit_slow_device,,inside.tRAS))

# faults planted in the SDRAM contents or in the testbench's stimulus
SDRAM_UNIT_PLANTS := library:loader.word ring:ring.word stamp:record channels:word.3.is fence:fence.broken refused:not.refused \
                     stall:capture.FIFO.overflow reset_access:port.open.in.the.first.cycle \
                     coverage:host.reads.of.the.capture.bank early_restart:after.capture.restarted
$(foreach plant,$(SDRAM_UNIT_PLANTS),$(eval $(call sdram_run,unit_$(word 1,$(subst :, ,$(plant))),unit,+plant=$(word 1,$(subst :, ,$(plant))) +stop_at_failure,$(word 2,$(subst :, ,$(plant))))))

# The rules behind the counterexamples of the SDRAM pipeline model, each
# taken out of a copy of the RTL. $(1) fault, $(2) file in rtl/sdram,
# $(3) sed script, $(4) lines it must change, $(5) pattern the run must print.
define sdram_mutant
$(SDRAMCHECK)/mutant/$(1)/$(2): rtl/sdram/$(2) mk/sdramcheck.mk
	@mkdir -p $$(@D)
	sed -e '$(3)' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" = $(4) || { echo "$(1): the fault does not change $(4) line(s)"; rm -f $$@; exit 1; }

$(eval $(call sdram_unit_build,mutant_$(1),,$(filter-out rtl/sdram/$(2),$(SDRAM_UNIT_SRC)) $(SDRAMCHECK)/mutant/$(1)/$(2)))
$(eval $(call sdram_run,mutant_$(1),mutant_$(1),+stop_at_failure,$(5)))
endef

SDRAM_NO_QUIET  := s/go_change\[r\] = ready\[r\] && !quiet_line\[0\] &&/go_change[r] = ready[r] \&\&/
SDRAM_NO_FENCE  := s/(fence_met || (fence_equal && !host_accepted));/active;/
SDRAM_NO_HOLD   := s/held       <= held ? (!held_end && held_still) : held_start;/held       <= 0;/
SDRAM_LOADER_UP := s/(capture_urgent || (!request\[HOST\]/((capture_urgent \&\& !request[LOADER]) || (!request[HOST]/; \
                   s/order\[LOADER\]  <= !refresh_due && !capture_urgent &&/order[LOADER]  <= !refresh_due \&\&/
SDRAM_SHALLOW   := s/CAPTURE_DEPTH_LOG2 = 9;/CAPTURE_DEPTH_LOG2 = 5;/
SDRAM_NO_RELEASE := s/RELEASE      = 32,/RELEASE      = 0,/
SDRAM_NO_LOSS   := s/frozen_by_loss <= 1.b1;/frozen_by_loss <= 0;/
SDRAM_XING      := s/fixed_data = last_crossing\[31:0\];/fixed_data = last_crossing[31:0] + 1;/
SDRAM_NO_ABORT  := s/host_aborted <= 1.b1;/host_aborted <= 0;/
SDRAM_NO_HOLD_RING := s/assign ring_hold    = (host_busy/assign ring_hold    = 0 \&\& (host_busy/
SDRAM_RUN_AT_ONCE  := s/run         <= bus_wdata\[0\] \&\& (run || !ring_hold);/run         <= bus_wdata[0];/

$(eval $(call sdram_mutant,no_bypass,sdram_ctrl.sv,$(SDRAM_NO_QUIET),1,activate.of.an.open.bank))
$(eval $(call sdram_mutant,no_fence,sdram_ports.sv,$(SDRAM_NO_FENCE),2,fence.broken))
$(eval $(call sdram_mutant,no_grant_hold,sdram_ctrl.sv,$(SDRAM_NO_HOLD),1,grant.moved))
$(eval $(call sdram_mutant,loader_over_capture,sdram_ctrl.sv,$(SDRAM_LOADER_UP),2,capture.FIFO.overflow))
$(eval $(call sdram_mutant,shallow_fifo,sdram_unit.sv,$(SDRAM_SHALLOW),1,capture.FIFO.overflow))
$(eval $(call sdram_mutant,no_release,sdram_ports.sv,$(SDRAM_NO_RELEASE),1,host.transfer.did.not.end))

# and three register faults
$(eval $(call sdram_mutant,loss_bit,sdram_unit.sv,$(SDRAM_NO_LOSS),1,loss.bit.wrong))
$(eval $(call sdram_mutant,freeze_xing,sdram_unit.sv,$(SDRAM_XING),1,FREEZE_XING))
$(eval $(call sdram_mutant,no_abort,sdram_unit.sv,$(SDRAM_NO_ABORT),1,transfer.cut.by.the.SDRAM.reset))

# a release, or the run bit, that does not wait for a host ring write
$(eval $(call sdram_mutant,release_during_ring_write,sdram_unit.sv,$(SDRAM_NO_HOLD_RING),1,release.behind.a.ring.write:.status))
$(eval $(call sdram_mutant,run_during_ring_write,sdram_unit.sv,$(SDRAM_RUN_AT_ONCE),1,run.bit.behind.a.ring.write:.status))

# a capture started by one write that also sets new channels, the write
# landing in each crossing phase
$(foreach phase,0 1 2,$(eval $(call sdram_run,first_pair_$(phase),unit,+scenario=first_pair +phase=$(phase),pass)))

SDRAM_UNIT_OK := $(SDRAMCHECK_OK)

sdram-unit: $(SDRAM_UNIT_OK)
	@echo "sdram-unit: $(words $(SDRAM_UNIT_OK)) runs as expected"

# two runs at a time
sdram-check:
	+@$(MAKE) --no-print-directory -k -j2 sdram-model-check sdram-unit

# The same testbench built with Verilator. Two-state values show the pins
# from configuration on, where Icarus sees unknowns and the model waits for
# known pins.
SDRAM_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdram_unit_tb -j 2

$(SDRAMCHECK)/verilator/sdram_unit_tb: $(SDRAM_UNIT_SRC) mk/sdramcheck.mk
	@mkdir -p $(@D)
	nice $(SDRAM_VERILATOR) --Mdir $(@D)/obj -o $(abspath $@) $(SDRAM_UNIT_SRC) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(SDRAMCHECK)/unit_verilator.ok: $(SDRAMCHECK)/verilator/sdram_unit_tb
	@rm -f $@
	-@timeout 300 $< +scenario=ci > $(SDRAMCHECK)/unit_verilator.log 2>&1; echo $$? > $(SDRAMCHECK)/unit_verilator.rc
	@if [ "$$(cat $(SDRAMCHECK)/unit_verilator.rc)" = 0 ] && grep -q '^PASS' $(SDRAMCHECK)/unit_verilator.log && \
	  ! grep -q 'ERROR\|FAIL' $(SDRAMCHECK)/unit_verilator.log; then echo "unit_verilator: $$(grep '^PASS' $(SDRAMCHECK)/unit_verilator.log)"; \
	else echo "unit_verilator: FAIL"; grep -m 10 'ERROR\|FAIL' $(SDRAMCHECK)/unit_verilator.log; exit 1; fi
	@touch $@

sdram-unit: $(SDRAMCHECK)/unit_verilator.ok

# full length, outside CI: one orbit and more with capture, a full bin load
# and back-to-back host block reads, held to the efficiency of the
# requirements and the bin load time of the budget
SDRAM_RATE_EFFICIENCY := 0.70
SDRAM_RATE_LOAD_US    := 420

sdram-rate: $(SDRAMCHECK)/verilator/sdram_unit_tb
	-@timeout 600 $< +scenario=rate > $(SDRAMCHECK)/rate.log 2>&1; echo $$? > $(SDRAMCHECK)/rate.rc
	@grep '^RATE\|rate run' $(SDRAMCHECK)/rate.log || true
	@if [ "$$(cat $(SDRAMCHECK)/rate.rc)" = 0 ] && grep -q '^PASS' $(SDRAMCHECK)/rate.log && \
	  ! grep -q 'ERROR\|FAIL' $(SDRAMCHECK)/rate.log; then grep '^PASS' $(SDRAMCHECK)/rate.log; \
	else echo "sdram-rate: FAIL"; grep -m 10 'ERROR\|FAIL' $(SDRAMCHECK)/rate.log; exit 1; fi
	@awk -v least=$(SDRAM_RATE_EFFICIENCY) -v most=$(SDRAM_RATE_LOAD_US) \
	  '/^RATE load window/ { efficiency = $$(NF-3); seen++ } /^RATE bin load/ { load = $$(NF-1); seen++ } \
	   END { if (seen != 2) { print "sdram-rate: FAIL, rate lines missing"; exit 1 } \
	         if (efficiency + 0 < least) { print "sdram-rate: FAIL, " efficiency " words per cycle, below " least; exit 1 } \
	         if (load + 0 > most) { print "sdram-rate: FAIL, bin load " load " us, above " most; exit 1 } \
	         print "sdram-rate: " efficiency " words per cycle, bin load " load " us" }' $(SDRAMCHECK)/rate.log
