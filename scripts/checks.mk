# The project's own sign-off scripts, for what the sign-off command does not check

BUILD ?= build
DESIGN ?= narok_irc
SDC ?= constraints/narok_irc.sdc
CHECKS_DIR := $(BUILD)/checks
FINAL := $(BUILD)/final/$(DESIGN)
# Sign-off's own extraction, one file a corner, where a run has left it; else the flow's
SIGNOFF_SPEF := $(BUILD)/signoff/$(DESIGN)/parasitics/CORNER.spef
FLOW_SPEF := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base/6_final.spef
FINAL_SPEF ?= $(if $(wildcard $(BUILD)/signoff/$(DESIGN)/parasitics/*.spef),$(SIGNOFF_SPEF),$(FLOW_SPEF))

.PHONY: checks checks-b check-scan check-four-state check-gate-enables check-tm2 check-clock-slew check-targets

checks: check-scan check-four-state check-gate-enables check-tm2 check-clock-slew check-targets

check-scan:
	bash scripts/scan_shift_sim.sh $(FINAL).v $(CHECKS_DIR)/scan_shift

check-four-state:
	bash scripts/four_state_sim.sh "" $(CHECKS_DIR)/four_state_rtl
	bash scripts/four_state_sim.sh $(FINAL).v $(CHECKS_DIR)/four_state_final

check-gate-enables:
	bash scripts/gate_enables_sim.sh "" $(CHECKS_DIR)/gate_enables_rtl
	bash scripts/gate_enables_sim.sh $(FINAL).v $(CHECKS_DIR)/gate_enables_final

check-tm2:
	mkdir -p $(CHECKS_DIR)/tm2
	python3 scripts/check_tm2.py $(FINAL).gds | tee $(CHECKS_DIR)/tm2/run.log

check-clock-slew:
	mkdir -p $(CHECKS_DIR)/clock_slew
	LAYOUT_DEF=$(FINAL).def LAYOUT_SPEF=$(FINAL_SPEF) SDC=$(SDC) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_clock_slew.tcl | tee $(CHECKS_DIR)/clock_slew/run.log

check-targets:
	mkdir -p $(CHECKS_DIR)/targets
	python3 scripts/check_targets.py $(FINAL).gds $(FINAL).def --limits signoff/$(DESIGN).limits.toml | tee $(CHECKS_DIR)/targets/run.log

# Stepping B's layout, with its own extraction; the four-state runs are on its final netlist
B_FINAL := $(BUILD)/stepping_b/final/$(DESIGN)
B_SPEF := $(BUILD)/signoff/$(DESIGN)-b/parasitics/CORNER.spef
B_FLOW_SPEF := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/stepping_b/6_final.spef
B_CHECKS := FINAL=$(B_FINAL) CHECKS_DIR=$(BUILD)/stepping_b/checks \
  FINAL_SPEF=$(if $(wildcard $(BUILD)/signoff/$(DESIGN)-b/parasitics/*.spef),$(B_SPEF),$(B_FLOW_SPEF))

checks-b:
	@status=0; \
	$(MAKE) --no-print-directory $(B_CHECKS) check-scan check-tm2 check-clock-slew check-targets || status=1; \
	bash scripts/four_state_sim.sh $(B_FINAL).v $(BUILD)/stepping_b/checks/four_state_final || status=1; \
	bash scripts/gate_enables_sim.sh $(B_FINAL).v $(BUILD)/stepping_b/checks/gate_enables_final || status=1; \
	exit $$status

# Steppings A1 and B1, as stepping B
A1_FINAL := $(BUILD)/stepping_a1/final/$(DESIGN)
A1_CHECKS := FINAL=$(A1_FINAL) CHECKS_DIR=$(BUILD)/stepping_a1/checks \
  FINAL_SPEF=$(if $(wildcard $(BUILD)/signoff/$(DESIGN)-a1/parasitics/*.spef),$(BUILD)/signoff/$(DESIGN)-a1/parasitics/CORNER.spef,$(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/stepping_a1/6_final.spef)
B1_FINAL := $(BUILD)/stepping_b1/final/$(DESIGN)
B1_CHECKS := FINAL=$(B1_FINAL) CHECKS_DIR=$(BUILD)/stepping_b1/checks \
  FINAL_SPEF=$(if $(wildcard $(BUILD)/signoff/$(DESIGN)-b1/parasitics/*.spef),$(BUILD)/signoff/$(DESIGN)-b1/parasitics/CORNER.spef,$(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/stepping_b1/6_final.spef)

.PHONY: checks-a1 checks-b1

checks-a1:
	@status=0; \
	$(MAKE) --no-print-directory $(A1_CHECKS) check-scan check-tm2 check-clock-slew check-targets || status=1; \
	bash scripts/four_state_sim.sh $(A1_FINAL).v $(BUILD)/stepping_a1/checks/four_state_final || status=1; \
	bash scripts/gate_enables_sim.sh $(A1_FINAL).v $(BUILD)/stepping_a1/checks/gate_enables_final || status=1; \
	exit $$status

checks-b1:
	@status=0; \
	$(MAKE) --no-print-directory $(B1_CHECKS) check-scan check-tm2 check-clock-slew check-targets || status=1; \
	bash scripts/four_state_sim.sh $(B1_FINAL).v $(BUILD)/stepping_b1/checks/four_state_final || status=1; \
	bash scripts/gate_enables_sim.sh $(B1_FINAL).v $(BUILD)/stepping_b1/checks/gate_enables_final || status=1; \
	exit $$status
