# Reference model and its tests

PYTHON ?= python3

.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q tests
