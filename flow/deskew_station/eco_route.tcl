source flow/common/kit.tcl

read_db $::env(TOP_INPUT)
read_kit_liberty

# The sessions extract in the same session as they repair, and extract_parasitics rewrites every wire without the
# router's patches; an incremental route on such a database reported over a million markers in its first pass. So
# every wire is destroyed and the whole block routed again on the kept guides. Five passes left 42 markers on
# top-H, and each pass after them took 12 minutes on one stubborn tile and removed almost none.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
}
puts "eco route: wires of $routed nets destroyed"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc build/deskew_station/reports/5_eco_route_drc.rpt -droute_end_iter 5 -verbose 1
check_antennas

write_db $::env(TOP_OUTPUT)
