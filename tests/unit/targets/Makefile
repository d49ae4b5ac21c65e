# Target check against the hand-made routed folders

.PHONY: all

all:
	python3 -m pytest -q -p no:cacheprovider .
