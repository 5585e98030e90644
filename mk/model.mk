MODEL_SOURCES := $(wildcard model/*.py model/calo/*.py)
MODEL_CASES   := $(basename $(notdir $(wildcard tests/cases/*.yaml)))
MODEL_VECTORS := $(MODEL_CASES:%=$(BUILD)/vectors/%/meta.txt)

.PHONY: model-test vectors model-stats model-tables fit-tables
TEST_TARGETS += model-test

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

vectors: $(MODEL_VECTORS)

# meta.txt is written last, so it stands for the whole folder
$(BUILD)/vectors/%/meta.txt: tests/cases/%.yaml $(MODEL_SOURCES)
	rm -f $@
	$(PYTHON) -m model.calo.vectors --case $< --out $(@D)
	$(PYTHON) -m model.calo.vectors --check $(@D) || { rm -f $@; exit 1; }

# full-size statistics judge, outside CI
model-stats: $(MODEL_SOURCES)
	mkdir -p $(BUILD)/model
	$(PYTHON) -m model.calo.stats --json $(BUILD)/model/statistics.json

model-tables: $(MODEL_SOURCES)
	$(PYTHON) -m model.calo.tables --out $(BUILD)/model/tables

# power-up contents of the fit tables, committed
fit-tables: $(MODEL_SOURCES)
	$(PYTHON) -m model.calo.fit_rom --out rtl/fit
