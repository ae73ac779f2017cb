SCAN_BUILD := build/scan
SCAN_DATABASE = $(or $(DATABASE),build/flow/work/results/asap7/bandolier_scc/base/6_final.odb)
SCAN_THREADS ?= 4

.PHONY: scan-shift scan-shift-selftest

# shift through every chain of the routed database
scan-shift:
	SCAN_THREADS=$(SCAN_THREADS) tests/scan/shift.sh check $(SCAN_DATABASE) $(SCAN_BUILD)/shift

# one chain cut and one clock gate's test enable tied low must both be seen
scan-shift-selftest:
	SCAN_THREADS=$(SCAN_THREADS) tests/scan/shift.sh selftest $(SCAN_DATABASE) $(SCAN_BUILD)/selftest
