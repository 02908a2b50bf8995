# Narok-IRC sign-off configuration, stepping A1 (the symmetric LLR range, a metal-only change of stepping A)
include = "signoff/narok_irc.limits.toml"
name = "narok_irc-a1"
design = "eco/design_a1.json"

[files]
synth = "build/stepping_a1/synth/narok_irc.synth.v"
def = "build/stepping_a1/final/narok_irc.def"
gds = "build/stepping_a1/final/narok_irc.gds"

# Limits of the metal-only change
# The change runs on stepping A's routed database, so that layout is the start. Every cell and its
# place, fill included, stays, and so do pins, pin order, outline, the clock tree and the grid's
# TopMetal1 and TopVia1; only connections on Metal1 to Metal5 and their vias may change.
[frozen]
start = "build/final/narok_irc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on stepping A's routed database: spare cells of the output-stage cluster are connected and only the changed nets are routed, so base layers, pins, outline, clock tree and the grid stay as they are"

# The change connects the 34 D nets of the output registers that it reads, 4 new D nets, 17 nets
# between its cells and the tie nets whose inputs it lifts, 14 with each byte's cells in one spare
# group and 17 at most, so 72 nets at most. No other net may be rerouted.
[[goal]]
figure = "nets_rerouted"
max = 72

# Stepping A's goals of release 1.1: power at the typical corner on the workload run, and
# synthesized cells
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "synth_cells"
max = 68000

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
workload = "+test=workload +seed=1 +cases=build/stepping_a1/tests/cases/"

# DRC
# The kit's extra rules run on one core and took over an hour on this die; a release over 10,000
# cells leaves them out as well, and every run prints that they were not run.
[decks]
extra_rules = false
