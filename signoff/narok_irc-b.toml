# Narok-IRC sign-off configuration, stepping B (the diagonal-load ECO)
include = "signoff/narok_irc.limits.toml"
name = "narok_irc-b"
design = "eco/design_b.json"

[files]
synth = "build/stepping_b/synth/narok_irc.synth.v"
def = "build/stepping_b/final/narok_irc.def"
gds = "build/stepping_b/final/narok_irc.gds"

# ECO limits
# The ECO runs on stepping A's routed database, so that layout is the start.
[frozen]
start = "build/final/narok_irc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.diag_load*", "u_config.latched_diag_load*"]
reason = "stepping B is a layout ECO on stepping A, whose ports, pins, outline, macros, placed cells and clock tree stay as they are; new cells go into free sites, and the sixteen new flops of the DIAG_LOAD register and its descriptor copy join existing clock leaves, which is the only change to the tree's sinks"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

# Release 1.1 target, on top of the specification's limits: power at the typical corner on the workload run
[[goal]]
figure = "power_mw"
max = 60

# Modes
[[mode]]
name = "func"
sdc = ["constraints/narok_irc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/narok_irc.sdc"]

# Port budgets that the limits leave open
# rst_fab_n comes from the memory subsystem on clk_fab, so it takes the fabric bus's input budget.
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Shift mode keeps the functional ports' budgets in ns
[[timing.port]]
name = "smp_ready"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "llr_ready"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "fab_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "fab_out_*"
modes = ["shift"]
output_ns = [0.0, 5.5]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains by location; the RTL ties scan_out low"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["smp_tag[4]", "smp_tag[5]"]
reason = "the two low bits of the subcarrier; the ingest needs only the RB, and its bounds are multiples of 12, which never read them"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two stages of irc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses irc_reset_sync, so the tester drives the reset straight to the registers"

# Power
[power]
workload = "+test=workload +seed=1 +cases=tests/cases/stepping_b/"

# DRC
# The kit's extra rules run on one core and took over an hour on this die; a release over 10,000
# cells leaves them out as well, and every run prints that they were not run.
[decks]
extra_rules = false
