source flow/common/kit.tcl
source flow/deskew_station/views.tcl

read_db build/deskew_station/5_hold.odb
read_top_views {SS}
set ::clock_tree_built 1
read_sdc constraints/deskew_station/f32.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use

# layers as at the placement's congestion check; clocks stay off the thin lower layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file build/deskew_station/reports/congestion_route.rpt -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
puts [format "grt: before repair setup %.1f ps, tns %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]

# repairs on the routed estimate at the slow corner; hold was repaired a corner at a time after the tree, and what
# routing takes from it is left to the routed database's repair
skip_octet_boundary_in_repair
global_route -start_incremental
repair_design
# Buffer removal is left out of the moves: with it, top-O's repair stopped three times in its first iteration on
# GRT-0229 (a vertical edge of the incremental global route at a usage of 65535, its counter run below zero), at
# the same edge with four and five threads; without it the stage ran through (runs/deskew_station_top_o.rst).
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "vt_swap,sizeup,swap,buffer,clone,split"
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file build/deskew_station/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db build/deskew_station/5_1_grt.odb
