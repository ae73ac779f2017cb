FLOW_RESULTS ?= build/flow/work/results/asap7/bandolier_scc/base
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
SYNTH_ODB ?= $(FLOW_RESULTS)/1_synth.odb
CI_PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
GLOBAL_PLACEMENT ?= 0

.PHONY: test-scripts check-placed ci-scripts

# each own check passes on a good case and fails on every bad one
test-scripts:
	tests/scripts/run.sh

# threshold flavours, outline, floorplan and scan targets of the placed design
check-placed:
	@status=0; \
	DESIGN=$(PLACED_ODB) scripts/check.sh slvt_share || status=1; \
	DATABASE=$(PLACED_ODB) SYNTH_DATABASE=$(SYNTH_ODB) scripts/check.sh utilization || status=1; \
	DATABASE=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk GLOBAL_PLACEMENT=$(GLOBAL_PLACEMENT) scripts/check.sh floorplan || status=1; \
	exit $$status

ci-scripts: test-scripts ci-place
	$(MAKE) check-placed PLACED_ODB=$(CI_PLACED_ODB) GLOBAL_PLACEMENT=1

CLOCK_TREE_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_TREE_SPEF ?=
BUMPS_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb

.PHONY: clock-report bumps

# skew and insertion delay of clk and reg_clk at both corners, with parasitics
# from CLOCK_TREE_SPEF if it is given and estimated from placement if not
clock-report:
	@mkdir -p build/scripts
	@status=0; \
	for corner in slow fast; do \
	  report=build/scripts/clock_tree_$$corner.txt; \
	  rm -f $$report; \
	  DATABASE=$(CLOCK_TREE_ODB) $(if $(CLOCK_TREE_SPEF),SPEF=$(CLOCK_TREE_SPEF)) CORNER=$$corner REPORT=$$report \
	    openroad -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl > build/scripts/clock_tree_$$corner.log 2>&1 || status=1; \
	  if [[ -f $$report ]]; then cat $$report; else echo "FAIL clock_tree: stopped at the $$corner corner, see build/scripts/clock_tree_$$corner.log"; status=1; fi; \
	done; \
	exit $$status

# bump source points of the IR-drop check, from the grid's M8 and M9 straps
bumps:
	DATABASE=$(BUMPS_ODB) OUTPUT=signoff/power.toml openroad -no_init -no_splash -threads 1 -exit scripts/bumps.tcl
