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
# The repair keeps a delay cell off a path only where that path's setup slack in this session is too small for it,
# and at the fast corner nearly every path has hundreds of ps to spare: top-N's sessions at the fast corner put
# three delay cells (288 ps at SS) on the shared tail of a context RAM's write data, where a short path from another
# register joins a long one, and f32 SS setup went from -4.8 ps after the tree to -178.9 ps. At the fast corner the
# late derate of data delays is therefore raised from the constraints' 1.05 to 2.0, about what the slow corner
# gives them (1.6 to 2.5 times on the paths read), so that the repair puts its delay cells on the short branches.
# Hold is timed as before, on early delays, and nothing but hold is timed after it in this session.
if {$corner eq "FF"} { set_timing_derate -late -data 2.0 }
repair_timing -hold -hold_margin 10
kit_dont_use
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts [format "hold %s after: %.1f ps at %s" $mode [worst_slack -min] $corner]
write_db $::env(TOP_OUTPUT)
