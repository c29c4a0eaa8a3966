# Clingfish-VR build and test

BUILD ?= build
include tools/tools.mk
include tools/flow.mk

.PHONY: test test-model test-engine test-tile test-spine test-bist

# Run a unit testbench given by its file list
define unit_test
	@mkdir -p $(BUILD)/tests/$(1)
	@echo "== unit test $(1)"
	$(SIM_RUN) -f tests/$(1)/files.f --top $(1)_tb $(2)
endef

test-model:
	python3 model/test_model.py

test-engine:
	$(call unit_test,route_engine)

test-tile:
	$(call unit_test,trace_tile)

test-bist:
	$(call unit_test,mbist)

test-spine:
	$(call unit_test,spine)
