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

# From a clean checkout to both databases (the base and the 1.06 GHz ECO
# on it), then the whole sign-off of each, one after the other (about 25 GB
# of memory was in use during one), and the own checks
# on each final database; RECORD=--record renews runs/signoff.csv. The own
# checks run after a failed sign-off run too, and make fails if any failed.
FINAL_ODB ?= build/flow/work/results/asap7/bandolier_scc/base/6_final.odb
FINAL_SPEF ?= $(FINAL_ODB:.odb=.spef)
FAST_CONFIG := signoff/bandolier_scc_fast.toml
FAST_FINAL_ODB := build/flow/work/results/asap7/bandolier_scc/fast/6_final.odb

# failures are collected in a file, so that make -n runs no sign-off
SIGNOFF_FAILED := build/signoff-failed.txt

signoff: finish fast
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff-full || echo "signoff run base" >> $(SIGNOFF_FAILED)
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff-fast || echo "signoff run fast" >> $(SIGNOFF_FAILED)
	$(MAKE) own-checks || echo "own checks base" >> $(SIGNOFF_FAILED)
	$(MAKE) own-checks FINAL_ODB=$(FAST_FINAL_ODB) || echo "own checks fast" >> $(SIGNOFF_FAILED)
	@if [[ -s $(SIGNOFF_FAILED) ]]; then echo "failed: $$(paste -s -d , $(SIGNOFF_FAILED))"; exit 1; fi

# the base alone: its database, sign-off and own checks
signoff-base: finish
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff-full || echo "signoff run" >> $(SIGNOFF_FAILED)
	$(MAKE) own-checks || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [[ -s $(SIGNOFF_FAILED) ]]; then echo "failed: $$(paste -s -d , $(SIGNOFF_FAILED))"; exit 1; fi

# every check runs, whatever the one before it gave
own-checks:
	@failed=""; \
	for check in "check-placed PLACED_ODB=$(FINAL_ODB)" \
	    "clock-report CLOCK_TREE_ODB=$(FINAL_ODB) CLOCK_TREE_SPEF=$(FINAL_SPEF)" \
	    "scan-shift DATABASE=$(FINAL_ODB)" fourstate; do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=fail; failed="$$failed $${check%% *}"; fi; \
	  echo "own check $${check%% *}: $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	[[ -z $$failed ]]

clean:
	rm -rf build/*

# the 1.06 GHz bin alone: the ECO on the base's final database, its sign-off and the own checks,
# with a failure file of its own, so that it can run beside signoff-base
SIGNOFF_FAST_FAILED := build/signoff-fast-failed.txt
.PHONY: signoff-base signoff-fast

signoff-fast: fast
	@rm -f $(SIGNOFF_FAST_FAILED)
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff-fast || echo "signoff run" >> $(SIGNOFF_FAST_FAILED)
	$(MAKE) own-checks FINAL_ODB=$(FAST_FINAL_ODB) || echo "own checks" >> $(SIGNOFF_FAST_FAILED)
	@if [[ -s $(SIGNOFF_FAST_FAILED) ]]; then echo "failed: $$(paste -s -d , $(SIGNOFF_FAST_FAILED))"; exit 1; fi
