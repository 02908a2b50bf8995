# Commands and options of the team's tools, included by the Makefile

THREADS ?= 4
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)

# Versions, part of every stage's content stamp
TOOL_VERSIONS = { gatesyn --version; laypnr --version; eqcheck --version | head -1; }

# Synthesis: gatesyn
# $(call synthesize,FOLDER[,FILES]) writes FOLDER/narok_irc.synth.v and FOLDER/stages, from FILES
# if given (stepping B's patched copy) and from the design's RTL otherwise.
synthesize = DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) \
  RTL_FILES="$(or $(2),$(RTL_FILES))" gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# $(call synthesize_delta,FOLDER,TOP,RTL,SDC) writes FOLDER/TOP.v, a netlist of an ECO's added logic
# with the same libraries and cell choices.
synthesize_delta = DELTA_TOP=$(2) DELTA_DIR=$(1) DELTA_RTL=$(3) DELTA_SDC=$(4) SYNTH_THREADS=$(THREADS) \
  gatesyn tools/synth_delta.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# $(call synthesize_spare_delta,FOLDER,TOP,RTL,SDC,CELLS) writes FOLDER/TOP.v, a metal-only change's logic
# from the given kinds of spare cell alone.
synthesize_spare_delta = DELTA_TOP=$(2) DELTA_DIR=$(1) DELTA_RTL=$(3) DELTA_SDC=$(4) DELTA_CELLS="$(5)" \
  SYNTH_THREADS=$(THREADS) gatesyn tools/synth_spare_delta.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# $(call synth_summary,LOG) prints gatesyn's summary line (cells, registers, area, estimated slack) from a log.
synth_summary = grep -h "FLOW-040" $(1)

# $(call count_units,FOLDER) builds once more with every module kept and prints cells and area by unit.
count_units = SYNTH_BY_UNIT=1 $(synthesize) && python3 -B tools/unit_counts.py $(1)/cell_usage.rpt $(DESIGN) | tee $(1)/units.txt

# Layout: OpenROAD-flow-scripts on laypnr
LAYOUT_EXE := /usr/local/bin/laypnr

# laypnr's tree builder: leaves of six within 100 um, each driven by a sg13g2_buf_4, skew bounded
# (it spends skew on timing otherwise), leaf slew 0.12 ns at the slow corner for under 0.1 ns at the
# typical one, strong cells only, and the SRAM clock pins' latency from flow/clock_tree.tcl built as
# skew. CTS_ARGS takes the place of CTS_CLUSTER_SIZE and the like.
CTS_OPTIONS := -sink_clustering_size 6 -sink_clustering_max_diameter 100 -sink_clustering_buffer sg13g2_buf_4 \
  -max_skew 0.1 -max_slew 0.12 -latency_as_skew -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
ORFS_TOOL_VARS := OPENROAD_EXE=$(LAYOUT_EXE) CTS_ARGS='$(CTS_OPTIONS)'
layout_script = laypnr -no_init -no_splash -threads $(THREADS) -exit

# $(call export_layout,ODB,DEF,NETLIST) writes a database as DEF and Verilog for the open tools.
export_layout = LAYOUT_ODB=$(abspath $(1)) LAYOUT_DEF=$(abspath $(2)) LAYOUT_NETLIST=$(abspath $(3)) \
  $(layout_script) tools/export_layout.tcl > $(basename $(2)).export.log 2>&1 \
  || { tail -20 $(basename $(2)).export.log; exit 1; }

# $(call write_views,ODB,SPEF,CORNER,FOLDER[,SDC]) writes the timing view of one corner and, if the
# folder has none yet, the LEF abstract, from SDC if given and from the block's SDC in its views mode otherwise.
write_views = VIEW_ODB=$(abspath $(1)) VIEW_SPEF=$(abspath $(2)) VIEW_CORNER=$(3) VIEW_DIR=$(abspath $(4)) \
  VIEW_SDC=$(abspath $(or $(5),$(SDC))) VIEW_DESIGN=$(DESIGN) \
  $(layout_script) tools/views.tcl > $(4)/views_$(3).log 2>&1 \
  || { tail -20 $(4)/views_$(3).log; exit 1; }

# Equivalence: eqcheck, on a netlist against the RTL
# $(call prove,FOLDER,NETLIST,STAGES[,FILES]) exits 0 only on a proof, against FILES if given.
prove = EQ_THREADS=$(THREADS) EQ_DESIGN=$(DESIGN) EQ_LIBS="$(SLOW_LIBS)" RTL_FILES="$(or $(4),$(RTL_FILES))" \
  tools/eqcheck.sh $(1) $(2) $(3)

# $(call check_spares,LIST,ODB,HELD) compares a layout's spare cells with the list taken at their
# insertion; HELD is 1 once the spare flip-flops are held too.
check_spares = SPARE_LIST=$(1) SPARE_LAYOUT=$(2) SPARE_FLOPS_HELD=$(3) \
  $(layout_script) scripts/check_spares.tcl

# $(call move_spare,ODB,COPY) writes a copy of a layout with one spare moved.
move_spare = SPARE_LAYOUT=$(abspath $(1)) SPARE_MOVED=$(abspath $(2)) $(layout_script) scripts/move_spare.tcl

# $(call metal_eco,START,FOLDER,ODB) builds the symmetric-range change from spare cells into the routed
# database START, routes the changed nets alone with every other net held, and writes ODB; the edited
# and routed DEF, the changed nets, the mapping table and the logs stay in FOLDER.
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lef/$(name).lef)
metal_eco = ECO_START=$(abspath $(1)) ECO_DELTA=$(abspath $(SYMMETRIC_DELTA)) ECO_DEF=$(abspath $(2))/edited.def \
  ECO_NETS=$(abspath $(2))/changed_nets.txt ECO_MAPPING=$(abspath $(2))/mapping.tsv \
  $(layout_script) flow/eco/symmetric_range.tcl > $(2)/edit.log 2>&1 || { tail -20 $(2)/edit.log; exit 1; }; \
  grep -h "^ECO:" $(2)/edit.log; \
  ECO_DEF=$(abspath $(2))/edited.def ECO_CHANGED_NETS=$(abspath $(2))/changed_nets.txt ECO_OUT_DEF=$(abspath $(2))/routed.def \
  ECO_OUT_ODB=$(abspath $(3)) ECO_THREADS=$(THREADS) ECO_LEFS="$(ECO_LEFS)" \
  $(layout_script) tools/eco_route.tcl > $(2)/route.log 2>&1 || { grep -h "FAIL\|ERROR" $(2)/route.log; tail -20 $(2)/route.log; exit 1; }; \
  grep -h "^ECO" $(2)/route.log

# Layout ECO: $(call layout_eco,SCRIPT,LOG) runs an ECO script on a routed database.
layout_eco = $(layout_script) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
