BUILD  ?= build
PYTHON ?= python3
export BUILD PYTHON

TEST_TARGETS :=

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))

test: $(TEST_TARGETS)
