# ----------------------------------------------------------------------
# rtl.mk  Lint and unit testbenches
# ----------------------------------------------------------------------
ECP5_CELLS_BB = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: lint sync-check link-test hit-test readout-test clocking-units-test

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------
# The waivers must still report an open output of a project module.
lint:
	mkdir -p $(BUILD)/lint
	! verilator --lint-only -Wall --top-module lint_empty_pin flow/lint.vlt $(ECP5_CELLS_BB) \
	    rtl/clocking/reset_sync.sv tests/cases/lint/lint_empty_pin.sv > $(BUILD)/lint/empty_pin.log 2>&1
	grep "PINCONNECTEMPTY: tests/cases/lint/lint_empty_pin.sv" $(BUILD)/lint/empty_pin.log
	verilator --lint-only -Wall --top-module tsf_top flow/lint.vlt \
	    $(ECP5_CELLS_BB) $$(cat rtl/files.f)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -v $(ECP5_CELLS_BB) \
	    $$(cat rtl/files.f | tr '\n' ' ') --top tsf_top; hierarchy -check -top tsf_top"

# ----------------------------------------------------------------------
# Synchronizer inputs
# ----------------------------------------------------------------------
sync-check:
	$(PYTHON) scripts/sync_check.py --self-test
	$(PYTHON) scripts/sync_check.py

# ----------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------
link-test:
	$(PYTHON) tb/link/run_tests.py

hit-test:
	$(PYTHON) tb/trigger/run_hits.py

# Both readout benches run even when the first fails.
readout-test:
	status=0; \
	$(PYTHON) tb/readout/run_tests.py || status=1; \
	$(PYTHON) tb/readout/run_maxima.py || status=1; \
	exit $$status

clocking-units-test:
	$(PYTHON) tb/clocking/run_tests.py
