# Narok-IRC: synthesis, layout, hand-off views, sign-off and CI

DESIGN := narok_irc
BUILD ?= build
FLOW_CONFIG ?= flow/config.mk
SDC := constraints/narok_irc.sdc
CONFIG := signoff/narok_irc.toml
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := all

include tools/tools.mk
-include scripts/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.PHONY: all synth synth-units loop-slack floorplan gplace place cts route gds views handoff handoff-check signoff ci bench gate-loads unit model clean FORCE

all: gds views eco views-b eco-a1 views-a1 eco-b1 views-b1

# Content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when they change,
# so a stage reruns on new content, never on a new date alone.
STAMPS := $(BUILD)/stamps
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(TOOL_VERSIONS); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

LAYOUT_INPUTS = $(sort $(FLOW_CONFIG) $(shell find $(dir $(FLOW_CONFIG)) -maxdepth 1 -type f)) $(SDC) tools/tools.mk

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	$(call synth_summary,$(SYNTH_DIR)/synth.log) || true

# Cells and area by unit, from a build that keeps the modules apart; the layout never reads it
synth-units: $(STAMPS)/synth.sha256
	rm -rf $(BUILD)/synth_units
	mkdir -p $(BUILD)/synth_units
	$(call count_units,$(BUILD)/synth_units)

# Solver loop and covariance load stage at the slow corner, from the netlist with scan flops mapped
# and from the first placement
loop-slack: $(SYNTH_NETLIST) $(BUILD)/placed/$(DESIGN).def
	mkdir -p $(BUILD)/loop
	sed 's/\bsg13g2_dfrbpq_1\b/sg13g2_sdfrbpq_1/' $(SYNTH_NETLIST) > $(BUILD)/loop/scan_mapped.v
	@status=0; \
	PROJECT_ROOT=$(CURDIR) NETLIST=$(BUILD)/loop/scan_mapped.v openroad -no_init -no_splash -exit scripts/solver_slack.tcl > $(BUILD)/loop/synthesized.log || status=1; \
	PROJECT_ROOT=$(CURDIR) LAYOUT_DEF=$(BUILD)/placed/$(DESIGN).def openroad -no_init -no_splash -exit scripts/solver_slack.tcl > $(BUILD)/loop/placed.log || status=1; \
	echo "synthesized, scan flops mapped, no wires:"; grep -E "slack.*ns|FAIL" $(BUILD)/loop/synthesized.log; \
	echo "after global placement:"; grep -E "slack.*ns|FAIL" $(BUILD)/loop/placed.log; \
	exit $$status

# Layout
# OpenROAD-flow-scripts runs each stage on the synthesized netlist. Its own stage targets are
# called by their do- names, so that the stamps here decide what reruns.
ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
  DESIGN_NICKNAME=$(DESIGN) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(SDC)) $(ORFS_TOOL_VARS)

floorplan: $(RESULTS)/2_floorplan.odb
gplace: $(BUILD)/placed/$(DESIGN).def
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(BUILD)/final/$(DESIGN).gds

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(LAYOUT_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(STAMPS)/gplace.sha256: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(LAYOUT_INPUTS))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/placed/$(DESIGN).def: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	$(call export_layout,$<,$@,$(BUILD)/placed/$(DESIGN).v)

$(STAMPS)/place.sha256: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb $(LAYOUT_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(STAMPS)/cts.sha256: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(LAYOUT_INPUTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(ORFS) do-cts

$(STAMPS)/route.sha256: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(LAYOUT_INPUTS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	$(ORFS) do-route

$(STAMPS)/gds.sha256: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(LAYOUT_INPUTS))

$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/gds.sha256
	$(ORFS) do-finish do-gds
	mkdir -p $(@D)
	$(call export_layout,$(RESULTS)/6_final.odb,$(BUILD)/final/$(DESIGN).def,$(BUILD)/final/$(DESIGN).v)
	cp $(RESULTS)/6_final.gds $@

# Hand-off views
# LEF, Liberty at each corner, netlist, SPEF and SDC, from the final database
VIEWS := $(BUILD)/views
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

views: $(VIEWS)/$(DESIGN).lef

$(VIEWS)/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(BUILD)/final/$(DESIGN).v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(SDC) $(VIEWS)/$(DESIGN).sdc
	for corner in $(CORNERS); do \
	  $(call write_views,$(RESULTS)/6_final.odb,$(VIEWS)/$(DESIGN).spef,$$corner,$(VIEWS)); \
	done
	test -s $@

# Stepping B
# The diagonal-load ECO. The frozen RTL is copied and patched, and the copy is synthesized with
# stepping A's script and settings into the ECO's reference netlist.
B_DIR := $(BUILD)/stepping_b
B_STAMPS := $(B_DIR)/stamps
B_PATCH := eco/stepping_b.patch
B_DESIGN := eco/design_b.json
B_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B_DESIGN)"))["files"]))')
B_SYNTH_DIR := $(B_DIR)/synth
B_SYNTH_NETLIST := $(B_SYNTH_DIR)/$(DESIGN).synth.v

.PHONY: stepping-b-rtl stepping-b-synth eco views-b eco-equivalence

stepping-b-rtl: $(B_DIR)/applied.patch
stepping-b-synth: $(B_SYNTH_NETLIST)

$(B_STAMPS)/rtl.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) $(B_PATCH))

# No fuzz, so that a patch whose context has changed fails instead of landing beside it.
$(B_DIR)/applied.patch: $(B_STAMPS)/rtl.sha256
	rm -rf $(B_DIR)/rtl
	mkdir -p $(B_DIR)/rtl
	cp $(RTL_FILES) $(B_DIR)/rtl/
	patch -d $(B_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(B_PATCH)
	cp $(B_PATCH) $@

$(B_STAMPS)/synth.sha256: $(B_DIR)/applied.patch FORCE
	$(call stamp,$(B_DESIGN) $(B_RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(B_SYNTH_NETLIST): $(B_STAMPS)/synth.sha256
	rm -rf $(B_SYNTH_DIR)
	mkdir -p $(B_SYNTH_DIR)
	$(call synthesize,$(B_SYNTH_DIR),$(B_RTL_FILES))
	$(call synth_summary,$(B_SYNTH_DIR)/synth.log) || true

# Layout ECO
# The added logic is synthesized alone and built into stepping A's routed database by
# flow/eco/stepping_b.tcl; the flow's finishing stages, under their own variant, then write the
# final database, SPEF and GDS as they do for stepping A.
B_DELTA_DIR := $(B_DIR)/delta
B_DELTA := $(B_DELTA_DIR)/irc_stepping_b_delta.v
B_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/stepping_b
ORFS_B = $(subst FLOW_VARIANT=base,FLOW_VARIANT=stepping_b,$(ORFS))
B_ECO_INPUTS = flow/eco/stepping_b.tcl flow/plan.tcl flow/route.tcl tools/tools.mk

eco: $(B_DIR)/final/$(DESIGN).gds

$(B_STAMPS)/delta.sha256: FORCE
	$(call stamp,eco/irc_stepping_b_delta.sv eco/irc_stepping_b_delta.sdc tools/synth_delta.tcl tools/tools.mk)

$(B_DELTA): $(B_STAMPS)/delta.sha256
	rm -rf $(B_DELTA_DIR)
	mkdir -p $(B_DELTA_DIR)
	$(call synthesize_delta,$(B_DELTA_DIR),irc_stepping_b_delta,eco/irc_stepping_b_delta.sv,eco/irc_stepping_b_delta.sdc)
	$(call synth_summary,$(B_DELTA_DIR)/synth.log)

$(B_STAMPS)/eco.sha256: $(BUILD)/final/$(DESIGN).gds $(B_DELTA) $(B_SYNTH_NETLIST) FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(B_DELTA) $(B_SYNTH_NETLIST) $(B_ECO_INPUTS))

$(B_RESULTS)/6_1_fill.odb: $(B_STAMPS)/eco.sha256
	rm -rf $(B_RESULTS)
	mkdir -p $(B_RESULTS)
	ECO_START=$(RESULTS)/6_final.odb ECO_DELTA=$(abspath $(B_DELTA)) \
	  ECO_REFERENCE=$(abspath $(B_SYNTH_NETLIST)) ECO_OUT=$@.new \
	  ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="" ECO_SDC=$(abspath $(SDC)) \
	  $(call layout_eco,flow/eco/stepping_b.tcl,$(B_DIR)/eco.log)
	grep -h "^ECO:" $(B_DIR)/eco.log
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(B_RESULTS)/
	mv $@.new $@

$(B_DIR)/final/$(DESIGN).gds: $(B_RESULTS)/6_1_fill.odb
	$(ORFS_B) do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	$(call export_layout,$(B_RESULTS)/6_final.odb,$(B_DIR)/final/$(DESIGN).def,$(B_DIR)/final/$(DESIGN).v)
	cp $(B_RESULTS)/6_final.gds $@

# Stepping B's hand-off views, as stepping A's
B_VIEWS := $(B_DIR)/views

views-b: $(B_VIEWS)/$(DESIGN).lef

$(B_VIEWS)/$(DESIGN).lef: $(B_DIR)/final/$(DESIGN).gds
	rm -rf $(B_VIEWS)
	mkdir -p $(B_VIEWS)
	cp $(B_DIR)/final/$(DESIGN).v $(B_VIEWS)/$(DESIGN).v
	cp $(B_RESULTS)/6_final.spef $(B_VIEWS)/$(DESIGN).spef
	cp $(SDC) $(B_VIEWS)/$(DESIGN).sdc
	for corner in $(CORNERS); do \
	  $(call write_views,$(B_RESULTS)/6_final.odb,$(B_VIEWS)/$(DESIGN).spef,$$corner,$(B_VIEWS)); \
	done
	test -s $@

# The ECO's final netlist against the patched RTL
eco-equivalence: $(B_DIR)/final/$(DESIGN).gds
	$(call prove,$(B_DIR)/equivalence,$(B_DIR)/final/$(DESIGN).v,$(B_SYNTH_DIR)/stages,$(B_RTL_FILES))

# Steppings A1 and B1
# The symmetric LLR range, a metal-only change of stepping A (A1) and of stepping B (B1). The patch
# changes the RTL, the reference model and the cases of copies together; each copy is synthesized
# with stepping A's script into the change's reference netlist.
include scripts/stepping_a1.mk

A1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_a1.json"))["files"]))')
B1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_b1.json"))["files"]))')
A1_SYNTH_NETLIST := $(A1_DIR)/synth/$(DESIGN).synth.v
B1_SYNTH_NETLIST := $(B1_DIR)/synth/$(DESIGN).synth.v

.PHONY: stepping-a1-synth stepping-b1-synth eco-a1 eco-b1 views-a1 views-b1

stepping-a1-synth: $(A1_SYNTH_NETLIST)
stepping-b1-synth: $(B1_SYNTH_NETLIST)

$(A1_DIR)/stamps/synth.sha256: $(A1_DIR)/applied.patch FORCE
	$(call stamp,eco/design_a1.json $(A1_RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(A1_SYNTH_NETLIST): $(A1_DIR)/stamps/synth.sha256
	rm -rf $(A1_DIR)/synth
	mkdir -p $(A1_DIR)/synth
	$(call synthesize,$(A1_DIR)/synth,$(A1_RTL_FILES))
	$(call synth_summary,$(A1_DIR)/synth/synth.log) || true

$(B1_DIR)/stamps/synth.sha256: $(B1_DIR)/applied.patch FORCE
	$(call stamp,eco/design_b1.json $(B1_RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(B1_SYNTH_NETLIST): $(B1_DIR)/stamps/synth.sha256
	rm -rf $(B1_DIR)/synth
	mkdir -p $(B1_DIR)/synth
	$(call synthesize,$(B1_DIR)/synth,$(B1_RTL_FILES))
	$(call synth_summary,$(B1_DIR)/synth/synth.log) || true

# The change's logic alone, from the kinds of logic cell that the spare clusters hold
SPARE_KINDS := $(shell printf 'source flow/plan.tcl\nforeach {cell count} [concat $$plan(spare_grid_cells) $$plan(spare_cluster_cells)] {puts $$cell}\n' \
  | tclsh | grep -v 'sdfr\|antenna\|dlygate' | sort -u)
SYMMETRIC_DIR := $(BUILD)/symmetric_delta
SYMMETRIC_DELTA := $(SYMMETRIC_DIR)/irc_symmetric_delta.v

$(STAMPS)/symmetric_delta.sha256: FORCE
	$(call stamp,eco/irc_symmetric_delta.sv eco/irc_symmetric_delta.sdc flow/plan.tcl tools/synth_spare_delta.tcl tools/tools.mk)

$(SYMMETRIC_DELTA): $(STAMPS)/symmetric_delta.sha256
	rm -rf $(SYMMETRIC_DIR)
	mkdir -p $(SYMMETRIC_DIR)
	$(call synthesize_spare_delta,$(SYMMETRIC_DIR),irc_symmetric_delta,eco/irc_symmetric_delta.sv,eco/irc_symmetric_delta.sdc,$(SPARE_KINDS))
	$(call synth_summary,$(SYMMETRIC_DIR)/synth.log)

# Metal-only ECO
# flow/eco/symmetric_range.tcl maps the change onto the output-stage cluster's spares of the base
# stepping's routed database, and the routing stage then wires only the nets whose pins changed. The
# flow's finishing stages, under a variant of their own, write the final database, SPEF and GDS.
A1_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/stepping_a1
B1_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/stepping_b1
ORFS_A1 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=stepping_a1,$(ORFS))
ORFS_B1 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=stepping_b1,$(ORFS))
METAL_ECO_INPUTS = flow/eco/symmetric_range.tcl flow/eco/net_wiring.py flow/plan.tcl tools/eco_route.tcl tools/tools.mk

eco-a1: $(A1_DIR)/final/$(DESIGN).gds
eco-b1: $(B1_DIR)/final/$(DESIGN).gds

$(A1_DIR)/stamps/eco.sha256: $(BUILD)/final/$(DESIGN).gds $(SYMMETRIC_DELTA) $(A1_SYNTH_NETLIST) FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(SYMMETRIC_DELTA) $(A1_SYNTH_NETLIST) $(METAL_ECO_INPUTS))

$(A1_RESULTS)/6_1_fill.odb: $(A1_DIR)/stamps/eco.sha256
	rm -rf $(A1_RESULTS) $(A1_DIR)/eco
	mkdir -p $(A1_RESULTS) $(A1_DIR)/eco
	$(call metal_eco,$(RESULTS)/6_final.odb,$(A1_DIR)/eco,$@.new)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(A1_RESULTS)/
	mv $@.new $@

$(A1_DIR)/final/$(DESIGN).gds: $(A1_RESULTS)/6_1_fill.odb
	$(ORFS_A1) do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	$(call export_layout,$(A1_RESULTS)/6_final.odb,$(A1_DIR)/final/$(DESIGN).def,$(A1_DIR)/final/$(DESIGN).v)
	cp $(A1_RESULTS)/6_final.gds $@

$(B1_DIR)/stamps/eco.sha256: $(B_DIR)/final/$(DESIGN).gds $(SYMMETRIC_DELTA) $(B1_SYNTH_NETLIST) FORCE
	$(call stamp,$(B_RESULTS)/6_final.odb $(SYMMETRIC_DELTA) $(B1_SYNTH_NETLIST) $(METAL_ECO_INPUTS))

$(B1_RESULTS)/6_1_fill.odb: $(B1_DIR)/stamps/eco.sha256
	rm -rf $(B1_RESULTS) $(B1_DIR)/eco
	mkdir -p $(B1_RESULTS) $(B1_DIR)/eco
	$(call metal_eco,$(B_RESULTS)/6_final.odb,$(B1_DIR)/eco,$@.new)
	cp $(B_RESULTS)/6_1_fill.sdc $(B_RESULTS)/5_route.sdc $(B1_RESULTS)/
	mv $@.new $@

$(B1_DIR)/final/$(DESIGN).gds: $(B1_RESULTS)/6_1_fill.odb
	$(ORFS_B1) do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	$(call export_layout,$(B1_RESULTS)/6_final.odb,$(B1_DIR)/final/$(DESIGN).def,$(B1_DIR)/final/$(DESIGN).v)
	cp $(B1_RESULTS)/6_final.gds $@

# Hand-off views of A1 and B1, as stepping A's
views-a1: $(A1_DIR)/views/$(DESIGN).lef
views-b1: $(B1_DIR)/views/$(DESIGN).lef

$(A1_DIR)/views/$(DESIGN).lef: $(A1_DIR)/final/$(DESIGN).gds
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(A1_DIR)/final/$(DESIGN).v $(A1_RESULTS)/6_final.spef $(@D)/
	cp $(SDC) $(@D)/$(DESIGN).sdc
	for corner in $(CORNERS); do \
	  $(call write_views,$(A1_RESULTS)/6_final.odb,$(@D)/6_final.spef,$$corner,$(@D)); \
	done
	test -s $@

$(B1_DIR)/views/$(DESIGN).lef: $(B1_DIR)/final/$(DESIGN).gds
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(B1_DIR)/final/$(DESIGN).v $(B1_RESULTS)/6_final.spef $(@D)/
	cp $(SDC) $(@D)/$(DESIGN).sdc
	for corner in $(CORNERS); do \
	  $(call write_views,$(B1_RESULTS)/6_final.odb,$(@D)/6_final.spef,$$corner,$(@D)); \
	done
	test -s $@

# Slack into the output registers' D pins, before and after each change, on sign-off's parasitics
.PHONY: changed-paths

changed-paths:
	mkdir -p $(BUILD)/checks/changed_paths
	CHANGED_LAYOUTS="A $(BUILD)/final/$(DESIGN).def $(BUILD)/signoff/$(DESIGN)/parasitics \
	  A1 $(A1_DIR)/final/$(DESIGN).def $(BUILD)/signoff/$(DESIGN)-a1/parasitics \
	  B $(B_DIR)/final/$(DESIGN).def $(BUILD)/signoff/$(DESIGN)-b/parasitics \
	  B1 $(B1_DIR)/final/$(DESIGN).def $(BUILD)/signoff/$(DESIGN)-b1/parasitics" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/changed_paths.tcl | tee $(BUILD)/checks/changed_paths/run.log

# Masks that the metal-only changes touch, from a layer-by-layer comparison of each base stepping's
# final GDS with its change's; any layer outside Metal1 to Metal5 and Via1 to Via4 that differs
# fails it. The tables are committed in runs/.
PYTHON_EXE ?= python3
MASK_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
.PHONY: masks

masks:
	$(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/final/$(DESIGN).gds $(A1_DIR)/final/$(DESIGN).gds runs/masks_a1.rst \
	  --names "stepping A (final/narok_irc.gds)" "stepping A1 (stepping_a1/final/narok_irc.gds)" --allow $(MASK_LAYERS) --threads $(THREADS)
	$(PYTHON_EXE) scripts/gds_layers.py $(B_DIR)/final/$(DESIGN).gds $(B1_DIR)/final/$(DESIGN).gds runs/masks_b1.rst \
	  --names "stepping B (stepping_b/final/narok_irc.gds)" "stepping B1 (stepping_b1/final/narok_irc.gds)" --allow $(MASK_LAYERS) --threads $(THREADS)

# The changes' final netlists against their patched RTL
.PHONY: eco-equivalence-a1 eco-equivalence-b1

eco-equivalence-a1: $(A1_DIR)/final/$(DESIGN).gds
	$(call prove,$(A1_DIR)/equivalence,$(A1_DIR)/final/$(DESIGN).v,$(A1_DIR)/synth/stages,$(A1_RTL_FILES))

eco-equivalence-b1: $(B1_DIR)/final/$(DESIGN).gds
	$(call prove,$(B1_DIR)/equivalence,$(B1_DIR)/final/$(DESIGN).v,$(B1_DIR)/synth/stages,$(B1_RTL_FILES))

# Spare cells after each stage, against the list taken at their insertion after global placement;
# the flip-flops are held from the clock tree on
SPARE_LIST := $(RESULTS)/spares.tsv
SPARE_STAGES := $(foreach stage,3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place,$(RESULTS)/$(stage).odb:0) \
  $(foreach stage,4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final,$(RESULTS)/$(stage).odb:1)
SPARE_LATER_STAGES = $(B_RESULTS)/6_final.odb:1 $(A1_RESULTS)/6_final.odb:1 $(B1_RESULTS)/6_final.odb:1
SPARE_CHECKS := $(BUILD)/checks/spares

.PHONY: spares-check spares-fault

spares-check: $(BUILD)/final/$(DESIGN).gds $(B_DIR)/final/$(DESIGN).gds $(A1_DIR)/final/$(DESIGN).gds $(B1_DIR)/final/$(DESIGN).gds
	@mkdir -p $(SPARE_CHECKS)
	@status=0; \
	for entry in $(SPARE_STAGES) $(SPARE_LATER_STAGES); do \
	  layout=$${entry%:*}; \
	  $(call check_spares,$(SPARE_LIST),$$layout,$${entry##*:}) > $(SPARE_CHECKS)/$$(basename $$layout .odb).log 2>&1 || status=1; \
	  grep -h "^Spares:\|^FAIL" $(SPARE_CHECKS)/$$(basename $$layout .odb).log || { echo "FAIL  spares: no result for $$layout"; status=1; }; \
	done; \
	exit $$status

# The spare check on a copy of the placed layout with one spare moved must fail
spares-fault: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(SPARE_CHECKS)
	$(call move_spare,$(RESULTS)/3_3_place_gp.odb,$(SPARE_CHECKS)/moved.odb) > $(SPARE_CHECKS)/moved.log 2>&1
	@if $(call check_spares,$(SPARE_LIST),$(SPARE_CHECKS)/moved.odb,0) > $(SPARE_CHECKS)/fault.log 2>&1; then \
	  echo "FAIL  the spare check passed a layout with a moved spare"; exit 1; \
	fi
	@grep -h "FAIL" $(SPARE_CHECKS)/fault.log | head -2
	@echo "The spare check fails on a moved spare, as it must"

# Hand-off
# Both steppings' packages for chip integration, from the finished layouts and sign-off runs, and the
# check that reads them as a chip team would
include scripts/handoff.mk

# Sign-off
# The whole run and the project's own checks; failures here are the next work, not CI's.
# Stepping A first, then stepping B's ECO and the metal-only changes A1 and B1 on the routed
# databases, one sign-off run at a time. SIGNOFF_ARGS=--record writes the runs' figures to
# runs/signoff.csv.
signoff: all
	@status=0; \
	signoff run $(CONFIG) -D out=$(BUILD) --out $(BUILD)/signoff/$(DESIGN) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	mkdir -p $(BUILD)/checks/floorplan $(B_DIR)/checks/floorplan $(A1_DIR)/checks/floorplan $(B1_DIR)/checks/floorplan; \
	bash scripts/check_floorplan.sh $(BUILD)/final/$(DESIGN).def $(SYNTH_NETLIST) | tee $(BUILD)/checks/floorplan/run.log || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run signoff/$(DESIGN)-b.toml --out $(BUILD)/signoff/$(DESIGN)-b -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	bash scripts/check_floorplan.sh $(B_DIR)/final/$(DESIGN).def $(B_SYNTH_NETLIST) | tee $(B_DIR)/checks/floorplan/run.log || status=1; \
	$(MAKE) --no-print-directory checks-b || status=1; \
	signoff run signoff/$(DESIGN)-a1.toml --out $(BUILD)/signoff/$(DESIGN)-a1 -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-a1 || status=1; \
	bash scripts/check_floorplan.sh $(A1_DIR)/final/$(DESIGN).def $(A1_SYNTH_NETLIST) | tee $(A1_DIR)/checks/floorplan/run.log || status=1; \
	$(MAKE) --no-print-directory checks-a1 || status=1; \
	signoff run signoff/$(DESIGN)-b1.toml --out $(BUILD)/signoff/$(DESIGN)-b1 -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-b1 || status=1; \
	bash scripts/check_floorplan.sh $(B1_DIR)/final/$(DESIGN).def $(B1_SYNTH_NETLIST) | tee $(B1_DIR)/checks/floorplan/run.log || status=1; \
	$(MAKE) --no-print-directory checks-b1 || status=1; \
	$(MAKE) --no-print-directory spares-check || status=1; \
	$(MAKE) --no-print-directory symmetric-difference || status=1; \
	exit $$status

# Power of every level's sign-off run by cell class and by unit, and of the spares, from the power table of each
# run and its final DEF. It rebuilds nothing and fails on a missing table or a total unlike the report's.
.PHONY: power-summary

power-summary:
	python3 -B scripts/power_summary.py $(BUILD)/signoff/$(DESIGN):$(BUILD)/final/$(DESIGN).def \
	  $(BUILD)/signoff/$(DESIGN)-b:$(B_DIR)/final/$(DESIGN).def $(BUILD)/signoff/$(DESIGN)-a1:$(A1_DIR)/final/$(DESIGN).def \
	  $(BUILD)/signoff/$(DESIGN)-b1:$(B1_DIR)/final/$(DESIGN).def

# The kit's extra DRC rules on every level's final GDS, outside the whole run
# The sign-off configurations leave the extra rules out, as a release of this size does, so this
# target runs sign-off's drc check on copies of them with the extra rules on. It rebuilds nothing.
DRC_EXTRA := $(BUILD)/drc_extra
# The flat front-end and latch-up parts run for hours on one core each: a longer time-out for them
DRC_PATIENCE ?= 6
DRC_LEVELS := $(DESIGN):$(BUILD)/final $(DESIGN)-b:$(B_DIR)/final $(DESIGN)-a1:$(A1_DIR)/final $(DESIGN)-b1:$(B1_DIR)/final

.PHONY: drc-extra

drc-extra:
	@for level in $(DRC_LEVELS); do \
	  test -s $${level#*:}/$(DESIGN).gds || { echo "drc-extra: $${level#*:}/$(DESIGN).gds is missing; build the layout first"; exit 1; }; \
	done
	mkdir -p $(DRC_EXTRA)
	{ echo 'patience = $(DRC_PATIENCE)'; sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG); } > $(DRC_EXTRA)/$(DESIGN).toml
	for level in b a1 b1; do \
	  { echo 'patience = $(DRC_PATIENCE)'; sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's|"build/|"$(BUILD)/|' \
	    signoff/$(DESIGN)-$$level.toml; } > $(DRC_EXTRA)/$(DESIGN)-$$level.toml; \
	done
	for level in $(DRC_LEVELS); do grep -q "^extra_rules = true$$" $(DRC_EXTRA)/$${level%%:*}.toml; done
	@pids=""; \
	for level in $(DRC_LEVELS); do \
	  name=$${level%%:*}; \
	  vars=""; test $$name = $(DESIGN) && vars="-D out=$(BUILD)"; \
	  signoff run $(DRC_EXTRA)/$$name.toml $$vars --only drc --out $(DRC_EXTRA)/$$name -j $(THREADS) -v \
	    > $(DRC_EXTRA)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(DRC_LEVELS); do cat $(DRC_EXTRA)/$${level%%:*}.log; done; \
	exit $$status

# Tests
bench:
	bash tests/bench.sh

# The testbench on the extra cases, once their files match their generator
.PHONY: bench-extra
bench-extra:
	python3 -B model/gen_extra_cases.py --check
	BENCH_EXTRA=1 BENCH_BUILD=$(BUILD)/bench_extra bash tests/bench.sh

# Enable-1 cycles of every clock gate on the workload run, for the clock-gating table
gate-loads:
	THREADS=$(THREADS) bash scripts/gate_loads.sh $(BUILD)/gate_loads

unit:
	@passed=0; failed=0; \
	for test in tests/unit/*.sh; do \
	  echo "== $$test"; \
	  if bash $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $$test"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Surviving mutants against the original RTL, outside CI (runs/mutants.rst)
MUTANTS ?= 1.1-98 1.1-99 1.1-101 1.1-109
.PHONY: mutant-equivalence
mutant-equivalence:
	bash tools/mutant_equivalence.sh $(BUILD)/mutant_equivalence $(MUTANTS)

# Modules that hold the registers which sign-off's RTL check leaves to random cycles, each synthesized
# alone and proved equal to its RTL, with the block's parameters (runs/rtl_check_points.rst)
UNIT_PROOFS ?= irc_average_update irc_average irc_lane irc_combine:LANES=2 irc_llr_calc irc_demap \
  irc_pilot_mac irc_pilot_mac:UPPER=1 irc_pilot_norm irc_pilot
.PHONY: unit-equivalence
unit-equivalence:
	@failed=0; \
	for entry in $(UNIT_PROOFS); do \
	  top=$${entry%%:*}; settings=$${entry#$$top}; \
	  EQ_THREADS=$(THREADS) EQ_DEFAULTS="$${settings#:}" \
	    bash tools/unit_proof.sh $(BUILD)/unit_equivalence/$${entry//[:=]/_} $$top | grep -v FLOW-046 \
	    || { echo "FAIL $$entry"; failed=1; }; \
	done; \
	exit $$failed

# The committed ROM package must be the one that the solver program writes.
model:
	python3 -B -c 'import pathlib, sys; sys.path.insert(0, "model"); import solver_program; \
	  sys.exit(pathlib.Path("rtl/irc_solver_rom_pkg.sv").read_text() != solver_program.rom_package())' \
	  || { echo "rtl/irc_solver_rom_pkg.sv differs from model/solver_program.py"; exit 1; }
	@echo "rtl/irc_solver_rom_pkg.sv matches model/solver_program.py"

# CI
# Each step runs once; a step whose input failed is counted as failed without running.
CI_DIR := $(BUILD)/ci

ci:
	@passed=0; failed=0; \
	step() { \
	  local name=$$1; shift; \
	  echo "== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "PASS $$name"; return 0; \
	  else failed=$$((failed + 1)); echo "FAIL $$name"; return 1; fi; \
	}; \
	skip() { failed=$$((failed + 1)); echo "FAIL $$1 (not run: $$2 failed)"; }; \
	mkdir -p $(CI_DIR); \
	step "sign-off lock, design, bench, coverage and mutants" signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_bench -j $(THREADS) || true; \
	step "stepping B: patch, sign-off lock, design and bench" $(MAKE) --no-print-directory ci-stepping-b || true; \
	step "steppings A1 and B1: patch, sign-off lock, design and bench, and their words against A's and B's" $(MAKE) --no-print-directory ci-steppings-1 || true; \
	step "reference model self-test" python3 model/test_model.py || true; \
	step "unit benches" $(MAKE) --no-print-directory unit || true; \
	step "testbench on the cases outside the sign-off runs" $(MAKE) --no-print-directory bench-extra || true; \
	step "clock gate enables known after reset, RTL" bash scripts/gate_enables_sim.sh "" $(CI_DIR)/gate_enables_rtl || true; \
	if step "flow through global placement" $(MAKE) --no-print-directory gplace; then \
	  step "placement checks" $(MAKE) --no-print-directory ci-placed-checks || true; \
	  step "equivalence of the placed netlist" $(MAKE) --no-print-directory ci-equivalence || true; \
	  step "early sign-off on the placed layout" signoff run $(CONFIG) --early $(BUILD)/placed/$(DESIGN).def --out $(CI_DIR)/signoff_early -j $(THREADS) || true; \
	  step "floorplan and scan checks" bash scripts/check_floorplan.sh $(BUILD)/placed/$(DESIGN).def $(SYNTH_NETLIST) || true; \
	  step "spare cells as inserted, and the check failing on a moved spare" $(MAKE) --no-print-directory ci-spares || true; \
	else \
	  for name in "placement checks" "equivalence of the placed netlist" "early sign-off on the placed layout" "floorplan and scan checks" \
	    "spare cells as inserted, and the check failing on a moved spare"; do skip "$$name" "the flow"; done; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-placed-checks ci-equivalence ci-steppings-1 ci-spares

ci-placed-checks:
	mkdir -p $(CI_DIR)
	PLACED_DEF=$(BUILD)/placed/$(DESIGN).def openroad -no_init -no_splash -exit scripts/check_placed.tcl > $(CI_DIR)/placed_checks.log 2>&1 \
	  || { grep -E "FAIL|Error" $(CI_DIR)/placed_checks.log | head -20; exit 1; }
	tail -1 $(CI_DIR)/placed_checks.log

ci-stepping-b: stepping-b-rtl
	signoff run signoff/$(DESIGN)-b.toml --only lock,design,bench --out $(CI_DIR)/signoff_bench_b -j $(THREADS)

ci-steppings-1: stepping-a1-rtl stepping-b1-rtl
	signoff run signoff/$(DESIGN)-a1.toml --only lock,design,bench --out $(CI_DIR)/signoff_bench_a1 -j $(THREADS)
	signoff run signoff/$(DESIGN)-b1.toml --only lock,design,bench --out $(CI_DIR)/signoff_bench_b1 -j $(THREADS)
	$(MAKE) --no-print-directory symmetric-difference

ci-spares: $(RESULTS)/3_3_place_gp.odb
	$(call check_spares,$(SPARE_LIST),$(RESULTS)/3_3_place_gp.odb,0)
	$(MAKE) --no-print-directory spares-fault

ci-equivalence:
	$(call prove,$(CI_DIR)/equivalence,$(BUILD)/placed/$(DESIGN).v,$(SYNTH_DIR)/stages)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth_units $(BUILD)/loop $(BUILD)/orfs $(BUILD)/placed $(BUILD)/final $(BUILD)/views $(BUILD)/stamps $(BUILD)/ci $(BUILD)/stepping_b $(BUILD)/handoff
