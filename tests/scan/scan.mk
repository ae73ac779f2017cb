SCAN_BUILD := build/scan
SCAN_DATABASE = $(or $(DATABASE),build/flow/work/results/asap7/bandolier_scc/base/6_final.odb)
SCAN_THREADS ?= 4

.PHONY: scan-shift scan-shift-selftest scan-shift-fourstate

# shift through every chain of the routed database
scan-shift:
	SCAN_THREADS=$(SCAN_THREADS) tests/scan/shift.sh check $(SCAN_DATABASE) $(SCAN_BUILD)/shift

# one chain cut and one clock gate's test enable tied low must both be seen
scan-shift-selftest:
	SCAN_THREADS=$(SCAN_THREADS) tests/scan/shift.sh selftest $(SCAN_DATABASE) $(SCAN_BUILD)/selftest

# four states from an unknown start in Icarus, about 20 minutes, outside CI
scan-shift-fourstate:
	SCAN_SIMULATOR=icarus tests/scan/shift.sh check $(SCAN_DATABASE) $(SCAN_BUILD)/shift-fourstate
