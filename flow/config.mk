export PLATFORM = asap7
export DESIGN_NAME = bandolier_scc
export DESIGN_NICKNAME = bandolier_scc

FLOW_REPOSITORY := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS := $(FLOW_REPOSITORY)/flow
KIT := $(FLOW_HOME)/platforms/asap7

# design
export VERILOG_FILES ?= $(FLOW_RTL)
export VERILOG_TOP_PARAMS = LANES 4
export SDC_FILE ?= $(FLOW_SDC)

# macros
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(KIT)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_CLOCKGATE_MIN_FLOPS = 4
export SYNTH_PLAIN_ENABLES = stall_*_held* cand_*_held* kept_*_held* lookup_*
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export CORNER = WC

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACRO_NAMES),$(FLOW_KIT)/$(macro)_fast.lib)

# floorplan
export FLOOR_UTILIZATION = 0.52
export FLOOR_ASPECT = 1.3
# the core of the outline fixed at RTL freeze (a die of 283.932 x 219.510 um)
export CORE_WIDTH = 279.612
export CORE_HEIGHT = 215.190
export FLOOR_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/fences.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_COLUMN_CHANNEL = 10.8
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.60
# r07's first detailed-route iteration left 68,660 violations, most of them
# M2 end-of-line keep-outs and shorts between the pins of abutting cells.
# Standard cells fill 15,600 of the 42,200 um2 beside the macros, so every
# cell gets a site of room on each side, in global and in detailed placement.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The detailed placement optimizer swaps cells inside the pass-through
# stages' fences without their padding, and the placement check then fails
# (DPL-0011 on stage_one registers in r11's second placement, and in a trial
# without the lanes fence); it gained 2% of wire length when it passed.
export ENABLE_DPO = 0
export GPL_TIMING_DRIVEN = 1
# The buffers of the timing-driven placer's last repair would join no fence
# group and be pushed out of the lanes fence (r11's first placement: 1,256 of
# them on the escape face and in the even window channel), so they are
# dropped, and the resizer after global placement buffers the nets again.
export GPL_KEEP_OVERFLOW = 0
# One timing-driven pass, once the cells have spread to 20% overflow. The
# resizer inside each pass repairs every slew of the rough placement, which
# took about 25 minutes at 30% overflow.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 20
# Routability mode could not lower the congestion estimate at the macro pin
# faces and spent most of the placement time reverting, so it is left out.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export SCAN_CHAINS = 16

# Each stage's stock timing report takes minutes at this size. The flow's own
# reports cover placement.
export SKIP_REPORT_METRICS = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Hook settings must survive each stage's clean-up of the environment, and
# the pins of the floorplan must not be placed again at placement.
export KEEP_VARS = 1
