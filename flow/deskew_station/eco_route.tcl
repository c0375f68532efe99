source flow/common/kit.tcl

read_db $::env(TOP_INPUT)
read_kit_liberty

# The repair sessions leave their new and touched nets unrouted, with guides from their incremental global route.
# top-I began with an incremental route of those nets and stopped in its third pass on a pin that the ECO had not
# touched (DRT-1231), then routed every net again; top-H's full route on the kept guides ended at 31 markers after
# six passes. So every signal wire is destroyed and the block routed again, with passes enough to converge (top-J:
# 2 markers after 19 passes in 80 minutes, top-K 0 after 10 in 66). A second, incremental call on what was left spent its
# first pass on the whole die again (11 minutes, 4 markers) and was dropped; markers against a macro go to the spot
# stage (spot.tcl) instead.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco route: $unrouted nets without wires"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc drc_markers {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
    return $count
}

# A fresh global route of every net, with the adjustments of the global-route stage (grt.tcl), replaces the guides
# that the repair sessions' incremental global routes left: on top-K the nets that those had routed carried guides of
# 6.3 times their pin spread on average (the worst 856 um for 75 um), against 1.0 for the others, and the detailed
# route followed them, so that 309 nets missed slew by up to 1.2 ns and f32 SS setup read -1,002 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
# reports named after the output: 5_eco.odb gives 5_eco_route_drc.rpt, 5_fix.odb 5_fix_route_drc.rpt
set stem [file rootname [file tail $::env(TOP_OUTPUT)]]
global_route -congestion_report_file build/deskew_station/reports/congestion_${stem}_route.rpt -congestion_iterations 50
set drc_report build/deskew_station/reports/${stem}_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
set markers [drc_markers $drc_report]
puts "eco route: full route ended at $markers markers"
check_antennas
write_db $::env(TOP_OUTPUT)
