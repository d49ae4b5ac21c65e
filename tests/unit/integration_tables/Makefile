# Integration tables against the hand-made DEF
PYTHON ?= python3

.PHONY: all

all:
	$(PYTHON) -m pytest -q -p no:cacheprovider .
