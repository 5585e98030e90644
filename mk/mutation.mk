TEST_TARGETS += planted-faults

.PHONY: planted-faults
planted-faults:
	@mkdir -p $(BUILD)/faults
	$(PYTHON) tests/mutation/run.py $(abspath $(BUILD)/faults)
