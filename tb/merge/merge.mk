# ----------------------------------------------------------------------
# merge.mk  Merge unit testbench
# ----------------------------------------------------------------------
PYTHON ?= python3

.PHONY: merge-test

merge-test:
	$(PYTHON) tb/merge/run_tests.py
