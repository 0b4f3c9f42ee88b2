PYTHON ?= python3
MODEL_DIR ?= model
CASES_DIR ?= tests/cases
MODEL_BUILD ?= build/model

.PHONY: cases model-check model-sanity

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

model-check:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/selftest.py --cases $(CASES_DIR) --scratch $(MODEL_BUILD)

model-sanity:
	$(PYTHON) $(MODEL_DIR)/fit.py --samples 200 --seed 7
