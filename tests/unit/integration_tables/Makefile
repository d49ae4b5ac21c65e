# Integration tables against the hand-made DEF

.PHONY: all

all:
	python3 -m pytest -q -p no:cacheprovider .
