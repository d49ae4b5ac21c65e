# Clock gate copies folded for the equivalence check, on hand-made netlists
PYTHON ?= python3

.PHONY: all

all:
	$(PYTHON) -m pytest -q -p no:cacheprovider .
