# Reference model targets, usable with make -C model or as an include
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/../tests/model
