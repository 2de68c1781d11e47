# ----------------------------------------------------------------------
# control.mk  Control unit bench and its self-test
# ----------------------------------------------------------------------
PYTHON ?= python3

.PHONY: control-test control-self-test

control-test:
	$(PYTHON) tb/control/run_tests.py --self-test

control-self-test:
	$(PYTHON) tb/control/run_tests.py --self-test --cases normal
