# Narok-IRC sign-off configuration, stepping A by default
include = "signoff/narok_irc.limits.toml"
name = "$name"
design = "design.json"

[vars]
stepping = "a"
name = "narok_irc"
out = "build"

[files]
synth = "$out/synth/narok_irc.synth.v"
def = "$out/final/narok_irc.def"
gds = "$out/final/narok_irc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/narok_irc.sdc"]
vars = { STEPPING = "$stepping" }

[[mode]]
name = "shift"
sdc = ["constraints/narok_irc.sdc"]
vars = { STEPPING = "$stepping" }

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

# Release 1.1 targets, on top of the specification's limits: power at the typical corner on the workload run,
# and synthesized cells from register-bank clock gating
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "synth_cells"
max = 68000

# Power
[power]
workload = "test=workload,seed=1"

# DRC
# The kit's extra rules run on one core and took over an hour on this die; a release over 10,000
# cells leaves them out as well, and every run prints that they were not run.
[decks]
extra_rules = false
