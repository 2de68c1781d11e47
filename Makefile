# ----------------------------------------------------------------------
# Makefile  Checks, model, synthesis and release runs
# ----------------------------------------------------------------------
PYTHON ?= python3
BUILD  ?= build

.PHONY: check pins-check model-test lint rtl-test faults

check:
	$(PYTHON) scripts/run_checks.py

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
pins-check:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/pins_lpf.py --check

# ----------------------------------------------------------------------
# Model tests
# ----------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests tests/pins

-include flow/model.mk
-include flow/synth.mk
-include flow/rtl.mk
-include flow/faults.mk
-include tb/top/top.mk
-include tb/hough/hough.mk
-include tb/control/control.mk
-include tb/merge/merge.mk
-include tb/fit/fit.mk
-include flow/release.mk
