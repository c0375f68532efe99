source flow/common/kit.tcl

read_db $::env(TOP_INPUT)
read_kit_liberty

# The repair sessions leave their new and touched nets unrouted, with guides from their incremental global route,
# and every other wire as routed, since they read parasitics extracted in a session apart. The router finishes the
# unrouted nets and the markers around them. Should it stop on a net it can't finish, every wire is destroyed and
# the block routed again on the kept guides (top-H: 77 minutes, 31 markers left after six passes).
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco route: $unrouted nets to route"

set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report build/deskew_station/reports/5_eco_route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]} {
    puts "eco route: incremental route stopped ($message), routing every net again"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 5 -verbose 1
}
check_antennas

write_db $::env(TOP_OUTPUT)
