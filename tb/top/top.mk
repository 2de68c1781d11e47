# ----------------------------------------------------------------------
# top.mk  Top-level testbench, self-test and four-state run
# ----------------------------------------------------------------------
.PHONY: top-test top-self-test top-four-state top-cases

# Every part runs even when an earlier one fails, and any failure fails
# the target.
top-test:
	status=0; \
	$(PYTHON) tb/top/run_top.py --self-test || status=1; \
	tb/top/four_state.sh || status=1; \
	$(PYTHON) tb/top/run_top.py || status=1; \
	exit $$status

top-self-test:
	$(PYTHON) tb/top/run_top.py --self-test

top-four-state:
	tb/top/four_state.sh

top-cases:
	$(PYTHON) tb/top/run_top.py
