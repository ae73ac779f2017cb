SHELL := /bin/bash
CONFIG := signoff/bandolier_scc.toml
SIGNOFF_CORES ?= 4

.PHONY: all ci model checks bench mutants early signoff clean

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

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
