FLOW_BUILD := build/flow
FLOW_WORK := $(abspath $(FLOW_BUILD)/work)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bandolier_scc/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/bandolier_scc/base
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_THREADS := 8

# sources
FLOW_SOURCE_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard $(FLOW_BUILD)/stub/*.sv))

# The RTL ECO: a patch of the RTL that the base's last stage adds to the
# routed database by hand (FLOW_RTL_ECO_SCRIPT). The base is laid out from
# the RTL without it, copies of the sources in build/flow/layout_rtl with the
# patch taken back out, which are hashed under their names in rtl/. Synthesis
# of the RTL as it stands (the variant rtl) gives the reference netlist that
# the ECO's flops are named after and that sign-off proves the final netlists
# against. With FLOW_RTL_ECO empty, the base is laid out from the RTL itself
# and its last stage is the base ECO stage.
FLOW_RTL_ECO := eco/write_back_release.patch
FLOW_RTL_ECO_SCRIPT := flow/rtl_eco.tcl
FLOW_LAYOUT_RTL_DIR := $(FLOW_BUILD)/layout_rtl
FLOW_RTL := $(if $(FLOW_RTL_ECO),$(addprefix $(FLOW_LAYOUT_RTL_DIR)/,$(FLOW_SOURCE_RTL)),$(FLOW_SOURCE_RTL))
FLOW_INCLUDE := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))'))
FLOW_SDC ?= $(firstword $(wildcard constraints/flow.sdc) $(FLOW_BUILD)/provisional.sdc)

# The platform sets its own list of cells to avoid, so the list is given on
# the command line, with DFFHQx4 kept out because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# The fast corner reads the macros' single view again, so it gets run-time
# copies under library names of their own.
FLOW_KIT := $(abspath $(FLOW_BUILD)/kit)
FLOW_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
FLOW_FAST_MACROS := $(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/$(macro)_fast.lib)

$(FLOW_KIT)/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed -E 's/^(\s*library\s*\(\s*)([A-Za-z0-9_]+)/\1\2_fast/' $< > $@

#   1 the RTL sources
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_KIT=$(FLOW_KIT) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_RTL='$(abspath $(1))' \
  VERILOG_INCLUDE_DIRS='$(abspath $(FLOW_INCLUDE))' FLOW_SDC=$(abspath $(FLOW_SDC))
FLOW_ORFS = $(call flow_orfs,$(FLOW_RTL))

# A command line as a stage's hash takes it: the layout's sources under their
# names in the source tree, as synthesis hashes them, and without quotes.
flow_hashed_command = $(subst ',,$(subst $(abspath $(FLOW_LAYOUT_RTL_DIR))/,$(CURDIR)/,$(1)))

# Placement repairs setup only, so it reads the slow corner alone, which
# halves the resizer's time. Both corners come back at the clock tree.
FLOW_PLACE_ORFS = $(FLOW_ORFS) CORNERS=

# A stage runs again when the content of its inputs changes. Each stage keeps
# the hashes of its inputs in a file that is rewritten only when they differ.
define flow_inputs
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

define flow_step
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1) (log $(FLOW_LOGS)/$(1).log)"
	@start=$$(date +%s); \
	if $(or $(3),$(FLOW_ORFS)) $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt; \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E "ERROR|Error" $(FLOW_LOGS)/$(1).log | tail -5; tail -5 $(FLOW_LOGS)/$(1).log; exit 1; \
	fi
endef

# A step whose session ends in a patch's detailed route (flow/patch_route.tcl).
# Where that route stops on a pin without access point (DRT-1231), the session
# leaves the database before the route (NAME_preroute.odb) and the pin, and a
# new session routes again with the pin's neighbourhood rerouted too
# (flow/route_retry.tcl), up to three times.
#   1 step and log name, 2 ORFS arguments, 3 ORFS command, 4 patch name,
#   5 results folder, 6 SDC in that folder
define flow_routed_step
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(5)/$(4)_access.txt $(5)/$(4)_preroute.odb $(5)/$(4)_retry.odb
	@echo "flow: $(1) (log $(FLOW_LOGS)/$(1).log)"
	@start=$$(date +%s); \
	if ! $(3) $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  for retry in 1 2 3; do \
	    test -f $(5)/$(4)_preroute.odb || { grep -E "ERROR|Error" $(FLOW_LOGS)/$(1).log | tail -5; tail -5 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	    echo "flow: $(1) retry $$retry after DRT-1231 (log $(FLOW_LOGS)/$(1)_retry$$retry.log)"; \
	    mv $(5)/$(4)_preroute.odb $(5)/$(4)_retry.odb; \
	    if $(3) run RUN_SCRIPT=$(abspath flow/route_retry.tcl) RUN_LOG_NAME_STEM=$(1)_retry$$retry \
	      RETRY_NAME=$(4) RETRY_SDC=$(6) > $(FLOW_LOGS)/$(1)_retry$$retry.log 2>&1; then break; fi; \
	    test $$retry -lt 3 || { grep -E "ERROR|Error" $(FLOW_LOGS)/$(1)_retry$$retry.log | tail -5; exit 1; }; \
	  done; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

FLOW_SYNTH_INPUTS = $(FLOW_SDC) $(wildcard constraints/*.tcl) flow/synth.tcl
FLOW_FLOORPLAN_INPUTS = flow/outline.tcl flow/zones.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/fences.tcl flow/pdn.tcl flow/pdn_check.tcl flow/layer_rc.tcl
FLOW_PLACE_INPUTS = flow/place_setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/fanout.tcl

.PHONY: synth reference floorplan place cts grt route finish views unrouted ci-place flow-force
flow-force:

# Synthesis depends only on its own settings in the configuration.
FLOW_SYNTH_SETTINGS = $(shell grep -E '^export (PLATFORM|DESIGN_NAME|VERILOG_|SYNTH_|ASAP7_USE_VT|ADDER_MAP_FILE|CORNER |MACRO_NAMES|ADDITIONAL_)' flow/config.mk)

# the layout's sources, made again at every start
define flow_layout_rtl
	@rm -rf $(FLOW_LAYOUT_RTL_DIR)
	@mkdir -p $(FLOW_LAYOUT_RTL_DIR)
	@tar -cf - $(FLOW_SOURCE_RTL) | tar -xf - -C $(FLOW_LAYOUT_RTL_DIR)
	@patch --quiet -R -p1 -d $(FLOW_LAYOUT_RTL_DIR) < $(FLOW_RTL_ECO) \
	  || { echo "flow: $(FLOW_RTL_ECO) does not come out of the RTL again"; exit 1; }
	@rm -f $$(find $(FLOW_LAYOUT_RTL_DIR) -name '*.orig' -o -name '*.rej')
endef

# The RTL's hashes, under their names in the source tree, then the other inputs.
#   1 hash file, 2 folder of the sources
define flow_synth_inputs
	@mkdir -p $(FLOW_BUILD)
	@{ (cd $(2) && sha256sum $(FLOW_SOURCE_RTL)) && sha256sum $(FLOW_SYNTH_INPUTS) \
	  && echo '$(FLOW_THREADS) $(FLOW_DONT_USE) $(FLOW_INCLUDE) $(FLOW_SYNTH_SETTINGS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

$(FLOW_BUILD)/synth.inputs: flow-force
	$(if $(FLOW_RTL_ECO),$(flow_layout_rtl))
	$(call flow_synth_inputs,$@,$(if $(FLOW_RTL_ECO),$(FLOW_LAYOUT_RTL_DIR),.))

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.inputs flow-force
	$(call flow_inputs,$@,$(FLOW_BUILD)/synth.inputs flow/config.mk $(FLOW_FLOORPLAN_INPUTS))

$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/floorplan.inputs flow-force
	$(call flow_inputs,$@,$(FLOW_BUILD)/floorplan.inputs $(FLOW_PLACE_INPUTS),$(call flow_hashed_command,$(FLOW_PLACE_ORFS)))

# synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_BUILD)/synth.inputs $(FLOW_FAST_MACROS)
	@rm -f $@
	$(call flow_step,synth,do-yosys do-1_synth)
	@cp $(FLOW_REPORTS)/synth_units.txt $(FLOW_BUILD)/synth_units.txt

synth: $(FLOW_RESULTS)/1_synth.odb

# the reference netlist: the RTL as it stands, synthesized alone
FLOW_RTL_RESULTS := $(FLOW_WORK)/results/asap7/bandolier_scc/rtl
FLOW_REFERENCE := $(FLOW_RTL_RESULTS)/1_2_yosys.v

$(FLOW_BUILD)/rtl_synth.inputs: flow-force
	$(call flow_synth_inputs,$@,.)

$(FLOW_REFERENCE): $(FLOW_BUILD)/rtl_synth.inputs $(FLOW_FAST_MACROS)
	@rm -f $@
	$(call flow_step,synth_rtl,do-yosys,$(call flow_orfs,$(FLOW_SOURCE_RTL)) FLOW_VARIANT=rtl)

reference: $(FLOW_REFERENCE)

# floorplan, macros, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs $(FLOW_RESULTS)/1_synth.odb
	@rm -f $@
	$(call flow_step,floorplan,do-floorplan)
	@cp $(FLOW_REPORTS)/outline.txt $(FLOW_BUILD)/outline.txt

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# global placement, with the scan chains stitched behind it
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_BUILD)/place.inputs $(FLOW_RESULTS)/2_floorplan.odb
	@rm -f $@
	$(call flow_step,global_place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_PLACE_ORFS))
	@cp $(FLOW_REPORTS)/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt

# repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	@rm -f $@
	$(call flow_step,detail_place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_PLACE_ORFS))

$(FLOW_BUILD)/stage_paths.txt: $(FLOW_RESULTS)/3_place.odb scripts/stage_paths.tcl
	$(call flow_step,stage_paths,run RUN_SCRIPT=$(abspath scripts/stage_paths.tcl) RUN_LOG_NAME_STEM=stage_paths,$(FLOW_PLACE_ORFS))
	@cp $(FLOW_REPORTS)/stage_paths.txt $@
	@cat $@

place: $(FLOW_BUILD)/stage_paths.txt

# The check of each landing stops after global placement, in a variant of
# its own that places by wire length alone: the resizer pass inside
# timing-driven placement takes over ten minutes at this size.
FLOW_CI_RESULTS := $(FLOW_WORK)/results/asap7/bandolier_scc/ci
FLOW_CI_REPORTS := $(FLOW_WORK)/reports/asap7/bandolier_scc/ci
CI_PLACED_ODB := $(FLOW_CI_RESULTS)/3_3_place_gp.odb
FLOW_CI_ORFS = $(FLOW_PLACE_ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0

$(CI_PLACED_ODB): $(FLOW_BUILD)/place.inputs $(FLOW_RESULTS)/2_floorplan.odb
	@rm -f $@
	@mkdir -p $(FLOW_CI_RESULTS)
	@cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CI_RESULTS)/
	@mkdir -p $(FLOW_CI_REPORTS)
	@cp $(FLOW_REPORTS)/synth_units.txt $(FLOW_CI_REPORTS)/
	$(call flow_step,ci_global_place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_CI_ORFS))

ci-place: $(CI_PLACED_ODB)
	$(call flow_step,ci_checks,run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks,$(FLOW_CI_ORFS))
	@cat $(FLOW_CI_REPORTS)/ci_checks.txt

# Clock tree, routing and finishing read the settings of flow/backend.mk, which
# adds them to those of the earlier stages, and time both corners.
#
# From the tree on, the delay cells (HB*xp67) are free for hold repair: with
# plain buffers alone, repair after the tree stopped 89 ps short of closing hold.
FLOW_XP_LOGIC := A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321 AOI322 \
  AOI33 AOI331 AOI332 AOI333 HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5 O2A1O1I OAI21 \
  OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2
FLOW_BACKEND_DONT_USE := *x1p*_ASAP7* $(foreach cell,$(FLOW_XP_LOGIC),$(cell)xp*_ASAP7*) DFFHQx4_ASAP7*
FLOW_BACKEND_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(abspath flow/backend.mk) DONT_USE_CELLS='$(FLOW_BACKEND_DONT_USE)'
FLOW_CTS_INPUTS = flow/backend.mk flow/cts_setup.tcl flow/cts.tcl flow/scan_reorder.tcl flow/layer_rc.tcl \
  flow/route_setup.tcl flow/global_route.tcl

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.inputs flow-force
	$(call flow_inputs,$@,$(FLOW_BUILD)/place.inputs $(FLOW_CTS_INPUTS),$(call flow_hashed_command,$(FLOW_BACKEND_ORFS)))

# clock tree, SRAM clock pins on the register tree, then repair at both corners
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_BUILD)/cts.inputs $(FLOW_RESULTS)/3_place.odb
	@rm -f $@
	$(call flow_step,cts,do-4_1_cts do-4_cts,$(FLOW_BACKEND_ORFS))

cts: $(FLOW_RESULTS)/4_cts.odb

# Routing takes most of the run, so global and detailed routing and the
# repair after routing get 14 threads, a fixed count of their own.
FLOW_ROUTE_ORFS = $(FLOW_BACKEND_ORFS) NUM_CORES=14

# global route, in the block's own script
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	@rm -f $@
	$(call flow_step,global_route,run RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt,$(FLOW_ROUTE_ORFS))

grt: $(FLOW_RESULTS)/5_1_grt.odb

# detailed route, kept as 5_2_drt.odb for the repair after it
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb
	@rm -f $@
	$(call flow_step,detail_route,do-5_2_route,$(FLOW_ROUTE_ORFS))
	@mv $(FLOW_RESULTS)/5_2_route.odb $@

# Repair after routing: slew, capacitance, hold and setup at extracted
# parasitics, then a detailed route of the nets that changed, in two rounds
# (flow/post_route.tcl): the second repairs the first one's result at its own
# extraction, with far fewer nets to reroute. Extraction runs in a session of
# its own (flow/post_route_extract.tcl). Between the rounds, a session of its
# own speeds up the clock branches above late port registers by threshold
# swaps (flow/clock_branches.tcl), which change no wire. The second round's
# setup repair removes no buffer: in r16 a removal there stopped the
# incremental global route with GRT-0703 on the merged net's old route.
FLOW_POST_ROUTE_INPUTS = flow/post_route.tcl flow/post_route_extract.tcl flow/route_patch.tcl \
  flow/clock_patch.tcl flow/clock_branches.tcl flow/access_pins.txt flow/patch_route.tcl flow/route_retry.tcl

$(FLOW_BUILD)/post_route.inputs: $(FLOW_BUILD)/cts.inputs flow-force
	$(call flow_inputs,$@,$(FLOW_BUILD)/cts.inputs $(FLOW_POST_ROUTE_INPUTS))

$(FLOW_RESULTS)/5_2_post_route1.odb: $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_BUILD)/post_route.inputs
	@rm -f $@
	$(call flow_step,post_route_extract,run RUN_SCRIPT=$(abspath flow/post_route_extract.tcl) RUN_LOG_NAME_STEM=5_2_post_route_extract POST_ROUTE_INPUT=5_2_drt.odb,$(FLOW_ROUTE_ORFS))
	$(call flow_routed_step,post_route,run RUN_SCRIPT=$(abspath flow/post_route.tcl) RUN_LOG_NAME_STEM=5_2_post_route POST_ROUTE_INPUT=5_2_drt.odb POST_ROUTE_OUTPUT=5_2_post_route1.odb POST_ROUTE_ROUND=1,$(FLOW_ROUTE_ORFS),5_2_post_route1,$(FLOW_RESULTS),5_1_grt.sdc)

$(FLOW_RESULTS)/5_2_post_route2.odb: $(FLOW_RESULTS)/5_2_post_route1.odb
	@rm -f $@
	$(call flow_step,clock_branches_extract,run RUN_SCRIPT=$(abspath flow/post_route_extract.tcl) RUN_LOG_NAME_STEM=5_2_clock_branches_extract POST_ROUTE_INPUT=5_2_post_route1.odb,$(FLOW_ROUTE_ORFS))
	$(call flow_step,clock_branches,run RUN_SCRIPT=$(abspath flow/clock_branches.tcl) RUN_LOG_NAME_STEM=5_2_clock_branches CLOCK_BRANCHES_INPUT=5_2_post_route1.odb CLOCK_BRANCHES_OUTPUT=5_2_clock_branches.odb,$(FLOW_ROUTE_ORFS))
	$(call flow_step,post_route2_extract,run RUN_SCRIPT=$(abspath flow/post_route_extract.tcl) RUN_LOG_NAME_STEM=5_2_post_route2_extract POST_ROUTE_INPUT=5_2_clock_branches.odb,$(FLOW_ROUTE_ORFS))
	$(call flow_routed_step,post_route2,run RUN_SCRIPT=$(abspath flow/post_route.tcl) RUN_LOG_NAME_STEM=5_2_post_route2 POST_ROUTE_INPUT=5_2_clock_branches.odb POST_ROUTE_OUTPUT=5_2_post_route2.odb POST_ROUTE_ROUND=2 SKIP_BUFFER_REMOVAL=1,$(FLOW_ROUTE_ORFS),5_2_post_route2,$(FLOW_RESULTS),5_1_grt.sdc)

# The base's timing repair, a scripted ECO on the second round's routed
# database at its own extraction (flow/base_eco.tcl): threshold swaps above
# late port registers and on setup paths, which change no wire, and a buffer
# on each net with a pin over the slew limit, with only those nets routed
# again.
FLOW_BASE_ECO_INPUTS = flow/base_eco.tcl

$(FLOW_BUILD)/base_eco.inputs: $(FLOW_BUILD)/post_route.inputs flow-force
	$(call flow_inputs,$@,$(FLOW_BUILD)/post_route.inputs $(FLOW_BASE_ECO_INPUTS))

$(FLOW_RESULTS)/5_2_base_eco.odb: $(FLOW_RESULTS)/5_2_post_route2.odb $(FLOW_BUILD)/base_eco.inputs
	@rm -f $@
	$(call flow_step,base_eco_extract,run RUN_SCRIPT=$(abspath flow/post_route_extract.tcl) RUN_LOG_NAME_STEM=5_2_base_eco_extract POST_ROUTE_INPUT=5_2_post_route2.odb,$(FLOW_ROUTE_ORFS))
	$(call flow_routed_step,base_eco,run RUN_SCRIPT=$(abspath flow/base_eco.tcl) RUN_LOG_NAME_STEM=5_2_base_eco BASE_ECO_INPUT=5_2_post_route2.odb BASE_ECO_OUTPUT=5_2_base_eco.odb,$(FLOW_ROUTE_ORFS),5_2_base_eco,$(FLOW_RESULTS),5_1_grt.sdc)

# The base's last stage, the RTL ECO (FLOW_RTL_ECO) on the base ECO's routed
# database at its own extraction, with only the nets that it touches and their
# neighbours' routed again. Its result takes the stage's usual name
# (5_2_route.odb), so that filler placement follows as in the stock flow.
# Without an RTL ECO, the base ECO's database is that result.
$(FLOW_BUILD)/rtl_eco.inputs: $(FLOW_BUILD)/base_eco.inputs $(FLOW_BUILD)/rtl_synth.inputs flow-force
	$(call flow_inputs,$@,$(FLOW_BUILD)/base_eco.inputs $(FLOW_BUILD)/rtl_synth.inputs $(FLOW_RTL_ECO) $(FLOW_RTL_ECO_SCRIPT))

ifneq ($(FLOW_RTL_ECO),)
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_base_eco.odb $(FLOW_REFERENCE) $(FLOW_BUILD)/rtl_eco.inputs
	@rm -f $@
	$(call flow_step,rtl_eco_extract,run RUN_SCRIPT=$(abspath flow/post_route_extract.tcl) RUN_LOG_NAME_STEM=5_2_rtl_eco_extract POST_ROUTE_INPUT=5_2_base_eco.odb,$(FLOW_ROUTE_ORFS))
	$(call flow_routed_step,rtl_eco,run RUN_SCRIPT=$(abspath $(FLOW_RTL_ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_2_rtl_eco RTL_ECO_INPUT=5_2_base_eco.odb RTL_ECO_OUTPUT=5_2_route.odb RTL_ECO_REFERENCE=$(FLOW_REFERENCE),$(FLOW_ROUTE_ORFS),5_2_route,$(FLOW_RESULTS),5_1_grt.sdc)
else
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_base_eco.odb
	cp $< $@
endif

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	@rm -f $@
	$(call flow_step,fill_cells,do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_ROUTE_ORFS))

route: $(FLOW_RESULTS)/5_route.odb

# fill, final database and report, GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	@rm -f $@
	$(call flow_step,finish,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(FLOW_BACKEND_ORFS))

finish: $(FLOW_RESULTS)/6_final.gds

# The global-routed database taken to fill, final report and GDS without
# detailed routing, in a variant of its own, so that every sign-off check can
# run before detailed routing is done (signoff run ... -D variant=nodrt).
FLOW_NODRT_RESULTS := $(FLOW_WORK)/results/asap7/bandolier_scc/nodrt
FLOW_NODRT_ORFS = $(FLOW_BACKEND_ORFS) NUM_CORES=4 FLOW_VARIANT=nodrt SKIP_DETAILED_ROUTE=1

unrouted: $(FLOW_RESULTS)/5_1_grt.odb
	@mkdir -p $(FLOW_NODRT_RESULTS)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/route.guide $(FLOW_NODRT_RESULTS)/
	$(call flow_step,unrouted,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(FLOW_NODRT_ORFS))

# The 1.06 GHz bin, a timing ECO on the base's final database in the variant
# fast: each round extracts its start in a session of its own, repairs at
# those parasitics, legalizes the changed cells and routes the changed nets
# (flow/fast_eco.tcl). Where its detailed route stops on a pin without access
# point (DRT-1231), a new session routes again from the database before that
# route with the pin's neighbourhood rerouted too (flow/route_retry.tcl), up
# to three times. The last round's database then takes the stock fill
# and finish steps. The flow runs two rounds, since fast-r12's one round lost
# its setup margin in the detailed route of some 17,000 nets, and a second
# round with fewer changes reroutes fewer.
FAST_ROUNDS ?= 2
FAST_CHANGE_LIMIT_PCT := 8
FLOW_FAST_RESULTS := $(FLOW_WORK)/results/asap7/bandolier_scc/fast
FLOW_FAST_ORFS = $(FLOW_ROUTE_ORFS) FLOW_VARIANT=fast FAST_CHANGE_LIMIT_PCT=$(FAST_CHANGE_LIMIT_PCT)
FLOW_FAST_INPUTS = flow/fast_eco.tcl flow/fast_extract.tcl flow/patch_route.tcl flow/route_retry.tcl flow/access_pins.txt constraints/flow_fast.sdc
FLOW_FAST_FINAL := $(FLOW_FAST_RESULTS)/fast_round$(FAST_ROUNDS).odb

.PHONY: fast fast-count

$(FLOW_BUILD)/fast.inputs: $(FLOW_BUILD)/post_route.inputs flow-force
	$(call flow_inputs,$@,$(FLOW_BUILD)/post_route.inputs $(FLOW_FAST_INPUTS),$(FAST_CHANGE_LIMIT_PCT))

# round N starts from the base's final database (N = 1) or from round N - 1
define flow_fast_round
$(FLOW_FAST_RESULTS)/fast_round$(1).odb: $(if $(filter 1,$(1)),$(FLOW_RESULTS)/6_final.gds,$(FLOW_FAST_RESULTS)/fast_round$(shell expr $(1) - 1).odb) $(FLOW_BUILD)/fast.inputs
	@rm -f $$@
	@mkdir -p $(FLOW_FAST_RESULTS)
	cp constraints/flow_fast.sdc $(FLOW_FAST_RESULTS)/fast.sdc
	$$(call flow_step,fast_round$(1)_extract,run RUN_SCRIPT=$(abspath flow/fast_extract.tcl) RUN_LOG_NAME_STEM=fast_round$(1)_extract FAST_ROUND=$(1) FAST_START=$(2),$$(FLOW_FAST_ORFS))
	$$(call flow_routed_step,fast_round$(1),run RUN_SCRIPT=$(abspath flow/fast_eco.tcl) RUN_LOG_NAME_STEM=fast_round$(1) FAST_ROUND=$(1) FAST_START=$(2),$$(FLOW_FAST_ORFS),fast_round$(1),$(FLOW_FAST_RESULTS),fast.sdc)
	@test -s $$@
endef
$(foreach round,$(shell seq 1 $(FAST_ROUNDS)),$(eval $(call flow_fast_round,$(round),$(if $(filter 1,$(round)),../base/6_final.odb,fast_round$(shell expr $(round) - 1).odb))))

# the last round's database in the place of the detailed route, then fill, final database and GDS
$(FLOW_FAST_RESULTS)/6_final.gds: $(FLOW_FAST_FINAL)
	@rm -f $@
	cp $(FLOW_FAST_FINAL) $(FLOW_FAST_RESULTS)/5_2_route.odb
	cp $(FLOW_FAST_RESULTS)/fast_round$(FAST_ROUNDS).sdc $(FLOW_FAST_RESULTS)/5_1_grt.sdc
	$(call flow_step,fast_finish,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(FLOW_FAST_ORFS))

# changed instances against the base (at most 8%) and the supply wiring that [frozen] cannot hold
FAST_COUNT := $(FLOW_BUILD)/fast/eco_count.txt

$(FAST_COUNT): $(FLOW_FAST_RESULTS)/6_final.gds scripts/eco_count.tcl scripts/grid_frozen.tcl
	@mkdir -p $(@D)
	set -o pipefail; BASE=$(FLOW_RESULTS)/6_final.odb DATABASE=$(FLOW_FAST_RESULTS)/6_final.odb LIMIT_PCT=$(FAST_CHANGE_LIMIT_PCT) \
	  REPORT=$(@D)/eco_changes.txt openroad -no_init -no_splash -threads 1 -exit scripts/eco_count.tcl | tee $@.new
	set -o pipefail; BASE=$(FLOW_RESULTS)/6_final.odb DATABASE=$(FLOW_FAST_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/grid_frozen.tcl | tee -a $@.new
	@mv $@.new $@

fast-count: $(FAST_COUNT)

fast: $(FAST_COUNT)

# Hand-off views of both databases, in views/base and views/fast. Liberty
# comes from a session for each corner, with the func mode's SDC less its
# driving cells (flow/views.tcl). write_timing_model leaves the SDC's derates
# out of every arc and gives each output the late arc alone, so
# scripts/liberty_view.sh fits a max view (setup) and a min view (hold) to flat
# timing and then compares the pair with flat timing port by port. The resets
# are left out: their bound is a max delay without clock latency, which no
# setup arc of a view can carry.
# The kit has one set of extraction rules, so the final report's SPEF serves
# as both corners'. Each mode's SDC is written out flat from the final
# database, so that it reads no other file.
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_VIEWS_WORK := $(FLOW_BUILD)/views_work

define flow_views
$(FLOW_VIEWS)/$(1)/bandolier_scc.gds: $(2)/6_final.gds flow/views.tcl flow/views_sdc.tcl $(3) $(4) \
    scripts/liberty_view.sh scripts/liberty_compare.tcl scripts/liberty_fit.py scripts/common.tcl
	@rm -rf $$(@D) $$(FLOW_VIEWS_WORK)/$(1)
	@mkdir -p $$(@D) $$(FLOW_LOGS) $$(FLOW_VIEWS_WORK)/$(1)
	@for corner in slow fast; do \
	  nominal=$$(abspath $$(FLOW_VIEWS_WORK))/$(1)/bandolier_scc_$$$${corner}_nominal.lib; \
	  $$(FLOW_BACKEND_ORFS) NUM_CORES=4 FLOW_VARIANT=$(1) CORNERS=$$$$corner run RUN_SCRIPT=$(abspath flow/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$$$corner VIEWS_CORNER=$$$$corner VIEWS_SDC=$(CURDIR)/$(3) \
	    VIEWS_LIB=$$$$nominal \
	    VIEWS_LEF=$$$$( [ $$$$corner = slow ] && echo $$(abspath $$(@D))/bandolier_scc.lef ) \
	    > $$(FLOW_LOGS)/views_$(1)_$$$$corner.log 2>&1 || { tail -5 $$(FLOW_LOGS)/views_$(1)_$$$$corner.log; exit 1; }; \
	  test -s $$$$nominal || { echo "views: no bandolier_scc_$$$${corner}_nominal.lib for $(1)"; exit 1; }; \
	  DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef SDC=$(3) CORNER=$$$$corner EXCLUDE_PORTS="rst_n reg_rst_n" \
	    scripts/liberty_view.sh $$$$nominal $$(@D)/bandolier_scc_$$$$corner.lib $$(@D)/bandolier_scc_$$$${corner}_min.lib \
	    $$(FLOW_VIEWS_WORK)/$(1)/$$$$corner \
	    || { echo "views: the $$$$corner Liberty view of $(1) differs from flat timing"; exit 1; }; \
	  cp $(2)/6_final.spef $$(@D)/bandolier_scc_$$$$corner.spef; \
	done
	test -s $$(@D)/bandolier_scc.lef
	cp $(2)/6_final.v $$(@D)/bandolier_scc.v
	@for mode in func:$(3) shift:$(4); do \
	  name=$$$${mode%%:*}; \
	  $$(FLOW_BACKEND_ORFS) NUM_CORES=4 FLOW_VARIANT=$(1) CORNERS=slow run RUN_SCRIPT=$(abspath flow/views_sdc.tcl) \
	    RUN_LOG_NAME_STEM=views_sdc_$$$$name VIEWS_SDC=$(CURDIR)/$$$${mode#*:} VIEWS_OUT=$$(abspath $$(@D))/bandolier_scc_$$$$name.sdc \
	    > $$(FLOW_LOGS)/views_$(1)_$$$$name.log 2>&1 || { tail -5 $$(FLOW_LOGS)/views_$(1)_$$$$name.log; exit 1; }; \
	  test -s $$(@D)/bandolier_scc_$$$$name.sdc || { echo "views: no bandolier_scc_$$$$name.sdc for $(1)"; exit 1; }; \
	  if grep -nE '^[[:space:]]*(source|read_)' $$(@D)/bandolier_scc_$$$$name.sdc; then \
	    echo "views: bandolier_scc_$$$$name.sdc of $(1) reads another file"; exit 1; \
	  fi; \
	done
	cp $(2)/6_final.gds $$@
	@ls -l $$(@D)
endef
$(eval $(call flow_views,base,$(FLOW_RESULTS),constraints/func.sdc,constraints/shift.sdc))
$(eval $(call flow_views,fast,$(FLOW_FAST_RESULTS),constraints/func_fast.sdc,constraints/shift.sdc))

views: $(FLOW_VIEWS)/base/bandolier_scc.gds $(FLOW_VIEWS)/fast/bandolier_scc.gds
