SHELL := /bin/bash
CONFIG := signoff/bandolier_scc.toml
SIGNOFF_CORES ?= 4

.PHONY: all ci model checks bench mutants early signoff own-checks clean

all: ci

-include flow/flow.mk
-include $(wildcard tests/*/*.mk)
-include scripts/scripts.mk

# model checking of the window ordering, outside CI
model:
	$(MAKE) -C murphi

# function checks on the RTL
checks:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-function

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff-mutants

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff-early

# the test command: see scripts/ci_steps.sh
ci:
	scripts/ci_steps.sh

ci-early: ci-place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(CI_PLACED_ODB) --out build/signoff-early

# from a clean checkout to GDS, then the whole sign-off and the own checks;
# RECORD=--record renews runs/signoff.csv
FINAL_ODB := build/flow/work/results/asap7/bandolier_scc/base/6_final.odb

signoff: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff-full
	$(MAKE) own-checks

own-checks:
	$(MAKE) check-placed PLACED_ODB=$(FINAL_ODB)
	$(MAKE) clock-report CLOCK_TREE_ODB=$(FINAL_ODB)
	$(MAKE) scan-shift DATABASE=$(FINAL_ODB)
	$(MAKE) fourstate

clean:
	rm -rf build/*

# the 1.06 GHz bin: the ECO on the base's final database, its sign-off and the own checks
FAST_CONFIG := signoff/bandolier_scc_fast.toml

.PHONY: signoff-fast

signoff-fast: fast
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff-fast
	$(MAKE) own-checks FINAL_ODB=$(FLOW_FAST_RESULTS)/6_final.odb
