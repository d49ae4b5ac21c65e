# Target check against the hand-made routed folders
PYTHON ?= python3

.PHONY: all

all:
	$(PYTHON) -m pytest -q -p no:cacheprovider .
