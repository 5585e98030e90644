ACCEPT_BUILD     := $(BUILD)/accept
ACCEPT_VECTORS   := $(ACCEPT_BUILD)/vectors
ACCEPT_CASES     := long short
ACCEPT_SRC       := rtl/board_pkg.sv $(sort $(wildcard rtl/events/*.sv)) tb/unit/accept_tb.sv
FLASHBOOT_SRC    := rtl/board_pkg.sv rtl/clocks/sync_level.sv $(sort $(wildcard rtl/flash/*.sv rtl/boot/*.sv)) \
                    tb/flash_model.sv tb/unit/flashboot_tb.sv
ACCEPT_MODEL     := model/calo/events.py model/calo/event_stream.py model/calo/frontend.py tb/unit/accept_vectors.py

TEST_TARGETS += accept-unit flashboot-unit accept-mutants

.PHONY: accept-vectors accept-unit flashboot-unit accept-mutants

$(ACCEPT_VECTORS)/%/meta.memh: $(ACCEPT_MODEL)
	@mkdir -p $(@D)
	$(PYTHON) tb/unit/accept_vectors.py --case $* --out $(@D)

accept-vectors: $(ACCEPT_CASES:%=$(ACCEPT_VECTORS)/%/meta.memh)

# written with the other vectors, before accept-unit and accept-mutants run
# side by side
vectors: accept-vectors

$(ACCEPT_BUILD)/accept_tb.vvp: $(ACCEPT_SRC) mk/accept.mk
	@mkdir -p $(@D)
	@rm -f $@
	iverilog -g2012 -o $@ -s accept_tb $(ACCEPT_SRC) 2>&1 | { grep -v 'sorry: constant selects' || true; }
	@test -s $@

$(ACCEPT_BUILD)/flashboot_tb.vvp: $(FLASHBOOT_SRC) mk/accept.mk
	@mkdir -p $(@D)
	@rm -f $@
	iverilog -g2012 -o $@ -s flashboot_tb $(FLASHBOOT_SRC) 2>&1 | { grep -v 'sorry: constant selects' || true; }
	@test -s $@

# $(1) log, $(2) compiled testbench, $(3) run options; a run passes with its
# PASS line, a zero exit and no ERROR line
define accept_run
	-@cd $(ACCEPT_BUILD) && { timeout 300 vvp -n $(2) $(3) > $(1).log 2>&1; echo $$? > $(1).rc; }
	@rc=$$(cat $(ACCEPT_BUILD)/$(1).rc 2>/dev/null || echo missing); log=$(ACCEPT_BUILD)/$(1).log; \
	if [ "$$rc" = 0 ] && grep -q '^PASS' $$log && ! grep -q 'ERROR\|FAIL' $$log; then echo "$(1): $$(grep '^PASS' $$log)"; \
	else echo "$(1): FAIL"; grep -m 12 'ERROR\|FAIL' $$log; tail -2 $$log; exit 1; fi
endef

# both cases run even after one fails
accept-unit: $(ACCEPT_BUILD)/accept_tb.vvp accept-vectors
	@status=0; \
	for case in $(ACCEPT_CASES); do \
	  $(MAKE) --no-print-directory accept-run-$$case || status=1; \
	done; exit $$status

accept-run-%:
	$(call accept_run,accept_$*,accept_tb.vvp,+vectors=$(abspath $(ACCEPT_VECTORS))/$*)

flashboot-unit: $(ACCEPT_BUILD)/flashboot_tb.vvp
	$(call accept_run,flashboot,flashboot_tb.vvp,)

accept-mutants: accept-vectors
	@mkdir -p $(ACCEPT_BUILD)/mutants
	$(PYTHON) tb/unit/accept_mutants.py . $(ACCEPT_BUILD)/mutants $(ACCEPT_VECTORS)
