source flow/common/kit.tcl

read_db build/deskew_station/5_1_grt.odb
read_kit_liberty

# detailed route on the global route's guides
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc build/deskew_station/reports/route_drc.rpt -verbose 1
check_antennas

write_db build/deskew_station/5_2_route.odb
