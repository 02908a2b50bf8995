# Channels closed again once global routing has placed its repairs
source [file join [file dirname [info script]] channels.tcl]

# SRAM inputs
# Timing repair after global routing can leave a long net into an SRAM input, where extraction
# then reads up to 15% more slew than the estimate. Slew is repaired once more with a wider margin,
# which on this block touches only such nets, because the cells' own limits lie far above.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental

close_channels
