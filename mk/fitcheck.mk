FIT_BUILD  := $(BUILD)/fit
FIT_CASES  := dr2_clip_tower dr18_fit_overlap clipped
FIT_TABLES := fit_start.mem fit_reciprocal.mem fit_weights.mem
FIT_TB     := tb/unit/fit_boundary_check.sv tb/unit/fit_core_tb.sv

TEST_TARGETS += fit-tables-check fit-unit fit-mutants

.PHONY: fit-tables-check fit-unit fit-mutants $(FIT_CASES:%=fit-unit-%) fit-unit-reset

fit-tables-check:
	@rm -rf $(FIT_BUILD)/tables
	$(PYTHON) -m model.calo.fit_rom --out $(FIT_BUILD)/tables
	@for table in $(FIT_TABLES); do \
	  cmp rtl/fit/$$table $(FIT_BUILD)/tables/$$table || { echo "rtl/fit/$$table differs from the model, run make fit-tables"; exit 1; }; \
	done
	@echo "fit tables match the model"

$(FIT_BUILD)/core.vvp: sim/ecp5/ODDRX2F.v sim/ecp5/MULT18X18D.v $(CORE_RTL) $(FIT_TB)
	@mkdir -p $(@D)
	iverilog -g2012 -s fit_core_tb -o $@ $^

# every case runs even after one fails
fit-unit:
	@failed=0; for name in $(FIT_CASES) reset; do \
	  $(MAKE) --no-print-directory fit-unit-$$name || failed=$$((failed + 1)); \
	done; \
	if [ $$failed != 0 ]; then echo "fit-unit: $$failed runs failed"; exit 1; fi

$(FIT_CASES:%=fit-unit-%): fit-unit-%: $(FIT_BUILD)/core.vvp $(BUILD)/vectors/%/meta.txt
	@rm -f $(FIT_BUILD)/$*.log
	-timeout 600 vvp -n $(FIT_BUILD)/core.vvp +vectors=$(BUILD)/vectors/$* > $(FIT_BUILD)/$*.log 2>&1
	@grep -m 20 FAIL $(FIT_BUILD)/$*.log; grep "^PASS" $(FIT_BUILD)/$*.log || true
	@grep -q "^PASS fit_core_tb" $(FIT_BUILD)/$*.log && ! grep -q FAIL $(FIT_BUILD)/$*.log

fit-mutants: $(BUILD)/vectors/dr18_fit_overlap/meta.txt $(BUILD)/vectors/dr2_clip_tower/meta.txt
	@mkdir -p $(FIT_BUILD)/mutants
	$(PYTHON) tb/unit/fit_mutants.py . $(FIT_BUILD)/mutants $(BUILD)/vectors

# fit_rst alone while the fits of crossings 40 and 41 are in flight
FIT_RESET := 50,51

$(FIT_BUILD)/vectors/dr18_fit_reset/meta.txt: tests/cases/dr18_fit_overlap.yaml $(wildcard model/calo/*.py)
	rm -f $@
	$(PYTHON) -m model.calo.vectors --case $< --fit-reset $(FIT_RESET) --out $(@D)
	$(PYTHON) -m model.calo.vectors --check $(@D) || { rm -f $@; exit 1; }

fit-unit-reset: $(FIT_BUILD)/core.vvp $(FIT_BUILD)/vectors/dr18_fit_reset/meta.txt
	@rm -f $(FIT_BUILD)/reset.log
	-timeout 600 vvp -n $(FIT_BUILD)/core.vvp +vectors=$(FIT_BUILD)/vectors/dr18_fit_reset > $(FIT_BUILD)/reset.log 2>&1
	@grep -m 20 FAIL $(FIT_BUILD)/reset.log; grep "^PASS" $(FIT_BUILD)/reset.log || true
	@grep -q "^PASS fit_core_tb" $(FIT_BUILD)/reset.log && ! grep -q FAIL $(FIT_BUILD)/reset.log
