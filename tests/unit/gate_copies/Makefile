# Clock gate copies folded for the equivalence check, on hand-made netlists

.PHONY: all

all:
	python3 -m pytest -q -p no:cacheprovider .
