# Layout flow settings for narok_irc on IHP SG13G2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = narok_irc
export DESIGN_NICKNAME = narok_irc
export NUM_CORES = 4

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/narok_irc.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/narok_irc.sdc
export PROJECT_SDC := $(SDC_FILE)

# Memories, slow and fast
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Outline at the planned utilization, from the netlist with its flops counted as scan flops
OUTLINE := $(shell tclsh $(FLOW_DIR)/outline.tcl $(SYNTH_NETLIST_FILES) \
  $(firstword $(SLOW_LIB_FILES)) $(ADDITIONAL_LEFS))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))

# Floorplan, pins, macros, scan flops and grid
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement; chains are stitched after a first global placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl

# Spare groups, the chains again with the spare flip-flops, and clock gates to the middle of their
# registers, before the legalizer
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# Core reset tree, built on the global placement and kept from every repair after it
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl

# Clock tree; its builder's options, with leaves of six that keep two places free on each for
# later flops, stand in tools/tools.mk
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Hold into the SRAM pins comes out short at sign-off by less than this margin
export HOLD_SLACK_MARGIN = 0.1

# Slew and load kept under their limits by a share, for what extraction adds to the estimates.
# The SRAM read data pins, at 64 fF, came out up to 10% over at sign-off with a margin of 20%.
export SLEW_MARGIN = 10
export CAP_MARGIN = 40

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
