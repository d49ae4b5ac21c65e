# Reference model targets, usable with make -C model or as an include
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

# numpy's thread pools stay at one thread
export OMP_NUM_THREADS := 1
export OPENBLAS_NUM_THREADS := 1

.PHONY: cases model-test

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/../tests/model
