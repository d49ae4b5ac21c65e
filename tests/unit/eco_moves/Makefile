# ECO move check against the hand-made layouts
PYTHON ?= python3

.PHONY: all

all:
	$(PYTHON) -m pytest -q -p no:cacheprovider .
