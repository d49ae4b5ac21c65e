# Reference model targets, usable with make -C model or as an include
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

# numpy's thread pools stay at one thread
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: cases model-test

cases:
	$(MODEL_ENV) $(PYTHON) $(MODEL_DIR)/gen_cases.py

model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/../tests/model
