source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)

read_db $::env(TOP_INPUT)
read_top_views [list $corner]
set ::clock_tree_built 1
read_sdc constraints/deskew_station/$mode.sdc
set_propagated_clock [all_clocks]
kit_parasitics
set_wire_rc -clock -layer M5
kit_dont_use
estimate_parasitics -placement
puts [format "hold %s before: %.1f ps at %s" $mode [worst_slack -min] $corner]

# hold at one corner and in one mode a session, the fast corner first
# The register files' inputs need 50 ps of hold at every corner, which the platform's delay cells give with the
# fewest cells, so those are let in for this repair alone. The margin covers the few ps that flat timing reads
# worse than the partition's view.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10
kit_dont_use
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts [format "hold %s after: %.1f ps at %s" $mode [worst_slack -min] $corner]
write_db $::env(TOP_OUTPUT)
