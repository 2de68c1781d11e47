# ----------------------------------------------------------------------
# fit.mk  Fit unit and engine testbench
# ----------------------------------------------------------------------
PYTHON ?= python3

.PHONY: fit-test

fit-test:
	timeout 900 $(PYTHON) tb/fit/run_tests.py
