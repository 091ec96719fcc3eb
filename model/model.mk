# Reference model and test cases

MODEL_PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model-check cases cases-check

model-check:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/check_model.py --cases tests/cases

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# Regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
	@echo "cases-check: tests/cases matches model/gen_cases.py"
