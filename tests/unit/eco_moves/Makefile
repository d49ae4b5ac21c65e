# ECO move check against the hand-made layouts

.PHONY: all

all:
	python3 -m pytest -q -p no:cacheprovider .
