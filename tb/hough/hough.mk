# ----------------------------------------------------------------------
# hough.mk  Hough unit bench and its self-test
# ----------------------------------------------------------------------
.PHONY: hough-test hough-self-test

hough-test:
	$(PYTHON) tb/hough/run_tests.py

hough-self-test:
	$(PYTHON) tb/hough/run_tests.py --self-test
