# Channels closed again once global routing has placed its repairs
source [file join [file dirname [info script]] channels.tcl]

# SRAM inputs
# Timing repair after global routing can leave a long net into an SRAM input, where extraction
# then reads up to 15% more slew than the estimate, so slew is repaired once more with a wider
# margin. The pass also buffers the nets over the fanout limit that the earlier repair left.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental

close_channels
