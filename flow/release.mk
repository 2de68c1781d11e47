# ----------------------------------------------------------------------
# release.mk  Full-size release runs, outside CI
# ----------------------------------------------------------------------
RELEASE_DIR    := $(BUILD)/release
RELEASE_SEEDS  := 1 2 3 4
COMMITTED_SEED := 1
RELEASE_SYNTH  := $(BUILD)/synth/tsf_top.json
COMMITTED_DIR  := $(RELEASE_DIR)/seed$(COMMITTED_SEED)

.PHONY: release release-checkout release-pnr release-pnr-report release-crossings release-bitstream \
        release-coverage release-self-tests netlist-smoke full-length

# ----------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------
# Every part runs even when an earlier one fails, and any failure fails
# the target, within a part as well. The simulations start at once beside
# synthesis and place and route, which take most of the time.
RELEASE_PARTS := checkout synth pnr pnr-report crossings bitstream netlist-smoke \
                 four-state coverage full-length self-tests

release:
	rm -f $(RELEASE_DIR)/*.status
	mkdir -p $(RELEASE_DIR)
	@part() { \
	    name=$$1; shift; start=$$(date +%s); \
	    if "$$@" > $(RELEASE_DIR)/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict  $$name  $$(( $$(date +%s) - start )) s" | tee $(RELEASE_DIR)/$$name.status; \
	}; \
	part checkout $(MAKE) --no-print-directory release-checkout; \
	( part four-state $(MAKE) --no-print-directory top-four-state; \
	  part coverage $(MAKE) --no-print-directory release-coverage; \
	  part full-length $(MAKE) --no-print-directory full-length ) & simulations=$$!; \
	part self-tests $(MAKE) --no-print-directory release-self-tests; \
	part synth $(MAKE) --no-print-directory synth; \
	part pnr $(MAKE) --no-print-directory release-pnr; \
	part pnr-report $(MAKE) --no-print-directory release-pnr-report; \
	part crossings $(MAKE) --no-print-directory release-crossings; \
	part bitstream $(MAKE) --no-print-directory release-bitstream; \
	part netlist-smoke $(MAKE) --no-print-directory netlist-smoke; \
	wait $$simulations; \
	passed=0; failed=0; \
	for name in $(RELEASE_PARTS); do \
	    if grep -q "^PASS" $(RELEASE_DIR)/$$name.status 2> /dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL  $$name, see $(RELEASE_DIR)/$$name.log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(RELEASE_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# A release is built from a clean checkout, untracked files included.
release-checkout:
	git rev-parse HEAD
	git status --porcelain
	test -z "$$(git status --porcelain)"

# ----------------------------------------------------------------------
# Place and route on four seeds
# ----------------------------------------------------------------------
# The command line is that of the pack target apart from seed, paths and
# the report. nextpnr exits non-zero when a clock fails, so the seeds are
# judged by the report, and this part fails only when a seed left no
# routed design or report. The seeds start only when the packed design
# fits the device, because nextpnr does not end a placement that cannot fit.
release-pnr: pack-check
	for seed in $(RELEASE_SEEDS); do \
	    folder=$(RELEASE_DIR)/seed$$seed; rm -rf $$folder; mkdir -p $$folder; \
	    echo "nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $$seed --placer static \
	        --json $(RELEASE_SYNTH) --lpf constraints/tsf_top.lpf --pre-place flow/floorplan.py \
	        --textcfg $$folder/tsf_top.config --write $$folder/tsf_top_routed.json \
	        --report $$folder/report.json --detailed-timing-report --log $$folder/nextpnr.log" \
	        > $$folder/command.txt; \
	    ( sh $$folder/command.txt > /dev/null 2>&1; echo $$? > $$folder/exit_status ) & \
	done; \
	wait
	for seed in $(RELEASE_SEEDS); do \
	    echo "seed $$seed: nextpnr exit $$(cat $(RELEASE_DIR)/seed$$seed/exit_status)"; \
	    test -s $(RELEASE_DIR)/seed$$seed/report.json || exit 1; \
	    test -s $(RELEASE_DIR)/seed$$seed/tsf_top_routed.json || exit 1; \
	done

release-pnr-report:
	$(PYTHON) scripts/pnr_report.py $(RELEASE_DIR) --seeds $(RELEASE_SEEDS) --committed $(COMMITTED_SEED) \
	    --out $(RELEASE_DIR)/pnr_report.txt

release-crossings:
	status=0; \
	$(PYTHON) scripts/crossing_report.py $(COMMITTED_DIR)/tsf_top_routed.json $(COMMITTED_DIR)/report.json \
	    --out $(RELEASE_DIR)/crossings || status=1; \
	$(PYTHON) scripts/crossing_report.py $(COMMITTED_DIR)/tsf_top_routed.json $(COMMITTED_DIR)/report.json \
	    --out $(RELEASE_DIR)/crossings --self-test || status=1; \
	exit $$status

release-bitstream:
	ecppack --input $(COMMITTED_DIR)/tsf_top.config --bit $(RELEASE_DIR)/tsf_top.bit
	test -s $(RELEASE_DIR)/tsf_top.bit

# ----------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------
release-coverage:
	status=0; \
	$(PYTHON) tb/top/coverage.py --self-test --build-dir $(RELEASE_DIR)/coverage || status=1; \
	$(PYTHON) tb/top/coverage.py --build-dir $(RELEASE_DIR)/coverage || status=1; \
	exit $$status

netlist-smoke:
	mkdir -p $(RELEASE_DIR)/netlist
	iverilog -g2012 -o $(RELEASE_DIR)/netlist/mult.vvp -s tb_mult tb/netlist/MULT18X18D.sv tb/netlist/tb_mult.sv
	vvp -n $(RELEASE_DIR)/netlist/mult.vvp | grep -q "^mult PASS"
	! vvp -n $(RELEASE_DIR)/netlist/mult.vvp +corrupt | grep -q "^mult PASS"
	$(PYTHON) tb/netlist/run_netlist.py --netlist $(RELEASE_SYNTH) --build-dir $(RELEASE_DIR)/netlist

full-length:
	status=0; \
	$(PYTHON) scripts/full_length.py --self-test || status=1; \
	$(PYTHON) scripts/full_length.py --build-dir $(RELEASE_DIR)/full_length || status=1; \
	exit $$status

# The crossing report also runs on a case design, so that its self-test
# does not wait for a routed design.
CROSSING_CASE := tests/cases/crossings/routed_design.csv

release-self-tests:
	status=0; \
	$(PYTHON) scripts/pnr_report.py --self-test || status=1; \
	$(PYTHON) scripts/crossing_report.py --case $(CROSSING_CASE) --out $(RELEASE_DIR)/crossing_case || status=1; \
	$(PYTHON) scripts/crossing_report.py --case $(CROSSING_CASE) --out $(RELEASE_DIR)/crossing_case --self-test \
	    || status=1; \
	exit $$status
