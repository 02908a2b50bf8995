# Hand-off of every level to chip integration, included by the Makefile
# Packages are made from finished files only and rebuild nothing, so a missing input stops the target.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_PACKAGE := python3 -B scripts/handoff/package.py

.PHONY: handoff handoff-a handoff-b handoff-a1 handoff-b1 handoff-stepping handoff-check

# Stepping B is an ECO on stepping A's routed database, so its pins, supply pins, outline and macros
# must be stepping A's. A1 and B1 change only metal on A's and B's databases, so their LEF must also
# equal their base stepping's.
handoff: handoff-a handoff-b handoff-a1 handoff-b1
	@for pair in $(DESIGN):$(DESIGN)-b $(DESIGN):$(DESIGN)-a1 $(DESIGN)-b:$(DESIGN)-b1; do \
	  base=$${pair%%:*}; change=$${pair##*:}; \
	  for table in pins.csv floorplan/supply_pins.csv floorplan/outline.csv floorplan/macros.csv; do \
	    cmp -s $(HANDOFF)/$$base/$$table $(HANDOFF)/$$change/$$table \
	      || { echo "handoff: $$change's $$table differs from $$base's"; \
	           diff $(HANDOFF)/$$base/$$table $(HANDOFF)/$$change/$$table | head -10; exit 1; }; \
	    echo "handoff: $$table of $$change equals $$base's"; \
	  done; \
	done
	@# The abstract writer orders the pins as the database holds them, which a database read from
	@# DEF changes, so the pins are compared as a set
	@for pair in $(DESIGN):$(DESIGN)-a1 $(DESIGN)-b:$(DESIGN)-b1; do \
	  base=$${pair%%:*}; change=$${pair##*:}; \
	  $(HANDOFF_PACKAGE) lef-equal $(HANDOFF)/$$base/$(DESIGN).lef $(HANDOFF)/$$change/$(DESIGN).lef || exit 1; \
	done

handoff-a:
	@$(MAKE) --no-print-directory handoff-stepping STEP=$(DESIGN) STEP_ODB=$(RESULTS)/6_final.odb \
	  STEP_FINAL=$(BUILD)/final/$(DESIGN) STEP_SYNTH=$(SYNTH_NETLIST) STEP_CHECKS=$(BUILD)/checks

handoff-b:
	@$(MAKE) --no-print-directory handoff-stepping STEP=$(DESIGN)-b STEP_ODB=$(B_RESULTS)/6_final.odb \
	  STEP_FINAL=$(B_DIR)/final/$(DESIGN) STEP_SYNTH=$(B_SYNTH_NETLIST) STEP_CHECKS=$(B_DIR)/checks

handoff-a1:
	@$(MAKE) --no-print-directory handoff-stepping STEP=$(DESIGN)-a1 STEP_ODB=$(A1_RESULTS)/6_final.odb \
	  STEP_FINAL=$(A1_DIR)/final/$(DESIGN) STEP_SYNTH=$(A1_SYNTH_NETLIST) STEP_CHECKS=$(A1_DIR)/checks

handoff-b1:
	@$(MAKE) --no-print-directory handoff-stepping STEP=$(DESIGN)-b1 STEP_ODB=$(B1_RESULTS)/6_final.odb \
	  STEP_FINAL=$(B1_DIR)/final/$(DESIGN) STEP_SYNTH=$(B1_SYNTH_NETLIST) STEP_CHECKS=$(B1_DIR)/checks

# One stepping's package
STEP_OUT = $(HANDOFF)/$(STEP)
STEP_WORK = $(HANDOFF_WORK)/$(STEP)
STEP_SIGNOFF = $(BUILD)/signoff/$(STEP)
STEP_INPUTS = $(STEP_ODB) $(STEP_FINAL).gds $(STEP_FINAL).def $(STEP_FINAL).v $(STEP_SYNTH) \
  $(STEP_SIGNOFF)/report.json $(foreach corner,$(CORNERS),$(STEP_SIGNOFF)/parasitics/$(corner).spef) \
  $(STEP_CHECKS)/scan_shift/run.log $(STEP_CHECKS)/four_state_final/sim.log

handoff-stepping:
	@test -n "$(STEP)" || { echo "handoff: make handoff-a, handoff-b or handoff"; exit 1; }
	@for file in $(STEP_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing; the hand-off rebuilds nothing, so build the layout and run make signoff first"; exit 1; }; \
	done
	$(HANDOFF_PACKAGE) constraints $(STEP_SIGNOFF)/report.json $(SDC)
	rm -rf $(STEP_OUT) $(STEP_WORK)
	mkdir -p $(STEP_OUT)/spef $(STEP_OUT)/lib $(STEP_OUT)/sdc $(STEP_OUT)/floorplan $(STEP_OUT)/signoff $(STEP_OUT)/checks $(STEP_WORK)

	@echo "== $(STEP): layout and netlists"
	cp $(STEP_FINAL).gds $(STEP_FINAL).def $(STEP_OUT)/
	cp $(STEP_FINAL).v $(STEP_OUT)/$(DESIGN).v
	cp $(STEP_SYNTH) $(STEP_OUT)/$(DESIGN).synth.v

	@echo "== $(STEP): SDC for each mode and corner"
	for corner in $(CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    tclsh scripts/handoff/sdc.tcl $(SDC) $$mode $$corner \
	      "$$($(HANDOFF_PACKAGE) arrivals $(STEP_SIGNOFF)/report.json $$mode $$corner)" $(STEP_OUT)/sdc/$(DESIGN)_$${mode}_$$corner.sdc; \
	  done; \
	  tclsh scripts/handoff/sdc.tcl $(SDC) views $$corner \
	    "$$($(HANDOFF_PACKAGE) arrivals $(STEP_SIGNOFF)/report.json func $$corner)" $(STEP_WORK)/$(DESIGN)_views_$$corner.sdc; \
	done

	@echo "== $(STEP): parasitics and timing views, one session a corner"
	for corner in $(CORNERS); do \
	  cp $(STEP_SIGNOFF)/parasitics/$$corner.spef $(STEP_OUT)/spef/$(DESIGN)_$$corner.spef; \
	  $(call write_views,$(STEP_ODB),$(STEP_SIGNOFF)/parasitics/$$corner.spef,$$corner,$(STEP_WORK),$(STEP_WORK)/$(DESIGN)_views_$$corner.sdc); \
	  mv $(STEP_WORK)/$(DESIGN)_$$corner.lib $(STEP_OUT)/lib/; \
	done
	mv $(STEP_WORK)/$(DESIGN).lef $(STEP_OUT)/

	@echo "== $(STEP): pin order, floorplan and picture"
	LAYOUT_DEF=$(STEP_FINAL).def TABLE_DIR=$(STEP_OUT)/floorplan PIN_TABLE=$(STEP_OUT)/pins.csv \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/floorplan.tcl > $(STEP_WORK)/floorplan.log 2>&1 \
	  || { tail -20 $(STEP_WORK)/floorplan.log; exit 1; }
	grep -h "rows$$" $(STEP_WORK)/floorplan.log
	bash scripts/picture.sh $(STEP_FINAL).def $(STEP_OUT)/floorplan/layout.png > $(STEP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(STEP_WORK)/picture.log; exit 1; }
	test -s $(STEP_OUT)/floorplan/layout.png

	@echo "== $(STEP): scan chains"
	python3 -B scripts/scan_chains.py $(STEP_FINAL).v > $(STEP_WORK)/chains.txt || { cat $(STEP_WORK)/chains.txt; exit 1; }
	$(HANDOFF_PACKAGE) scan $(STEP_WORK)/chains.txt $(STEP_OUT)/sdc/$(DESIGN)_func_slow_1p08V_125C.sdc $(STEP_OUT)/scan_chains.csv
	cat $(STEP_OUT)/scan_chains.csv

	@echo "== $(STEP): sign-off report and own checks"
	cp $(STEP_SIGNOFF)/report.json $(STEP_OUT)/signoff/
	$(HANDOFF_PACKAGE) verdict $(STEP_SIGNOFF)/report.json $(STEP_OUT)/signoff/verdict.txt
	head -1 $(STEP_OUT)/signoff/verdict.txt
	for check in $(STEP_CHECKS)/*/; do \
	  for file in run.log sim.log chains.txt; do \
	    if test -f $$check$$file; then mkdir -p $(STEP_OUT)/checks/$$(basename $$check); cp $$check$$file $(STEP_OUT)/checks/$$(basename $$check)/; fi; \
	  done; \
	done
	grep -h "PASS\|FAIL" $(STEP_OUT)/checks/*/*.log

	$(HANDOFF_PACKAGE) manifest $(STEP_OUT) $(STEP_OUT)/manifest.csv
	@echo "handoff: $(STEP_OUT), $$(($$(wc -l < $(STEP_OUT)/manifest.csv) - 1)) files"

# New-user check
# Each stepping's LEF, Liberty and func SDC, and the kit's files, in a fresh session at each corner.
# Any warning fails it as an error does.
HANDOFF_STEPS := $(DESIGN) $(DESIGN)-b $(DESIGN)-a1 $(DESIGN)-b1

handoff-check:
	@status=0; \
	for step in $(HANDOFF_STEPS); do \
	  for corner in $(CORNERS); do \
	    work=$(HANDOFF_WORK)/check/$$step/$$corner; \
	    rm -rf $$work; mkdir -p $$work; \
	    echo "== $$step $$corner"; \
	    HANDOFF_DIR=$(HANDOFF)/$$step CORNER=$$corner CHECK_DIR=$$work \
	      openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/check.tcl > $$work/check.log 2>&1 || status=1; \
	    grep -v "^\[INFO" $$work/check.log | grep -v "^wrapper:" || true; \
	    if grep -q -i "warning\|error" $$work/check.log; then \
	      echo "FAIL  $$step $$corner: the session printed a warning or an error"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
