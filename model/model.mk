# Reference model and test vectors

MODEL_PYTHON ?= python3
MODEL_RUN := PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON)
MODEL_CASES := $(sort $(wildcard tests/cases/*.py))
MODEL_BUILD := build/model

.PHONY: model model-check

model:
	$(MODEL_RUN) model/generate_vectors.py --output tests/cases $(MODEL_CASES)

model-check:
	$(MODEL_RUN) model/test_model.py
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_RUN) model/generate_vectors.py --output $(MODEL_BUILD)/cases $(MODEL_CASES)
	diff -r -q -x '*.py' -x '*.rst' tests/cases $(MODEL_BUILD)/cases
	@echo "model-check: committed vectors match the model"
