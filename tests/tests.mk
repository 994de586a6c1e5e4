# Project tests outside sign-off: scan shift through every chain of the placed
# netlist, and four-state outputs after reset on the RTL and synthesized netlist.
# Standalone: make -f tests/tests.mk scan-test xprop-test
# Settings pass through the environment: SCAN_ODB, SCAN_REPORT, SCAN_CUT, XPROP_SYNTH, XPROP_CYCLES.

.PHONY: scan-test xprop-test

scan-test:
	bash tests/scan/run.sh

xprop-test:
	bash tests/xprop/run.sh
