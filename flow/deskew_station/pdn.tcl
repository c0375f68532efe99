source flow/common/kit.tcl
source flow/deskew_station/octet_edges.tcl
read_db build/deskew_station/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, a mesh on M7 to M9 with its pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5

# M6 straps in between over the whole core, over the partitions too: with the RAMs at the requirements' 3 and
# 1.5 mW, the drop at the partitions' supply pins set the top's worst figure on VSS (3.29% in a scratch analysis of
# top-J, runs/deskew_station_ir.rst), and over the partitions the straps had stood at twice the pitch. M6 is the top's
# only horizontal layer over the partitions, so this takes 16% of its tracks there instead of 8%.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 5.82
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# mesh straps in between, as flow/deskew_station/mesh.tcl adds them
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 21.6 -offset 16.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 21.6 -offset 16.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's default via arrays break V6 and V8 spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# deskew and context rams: their M4 supply stripes take the M5 straps that cross them
define_pdn_grid -name rams -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
# M6 and M7 at half the core grid's pitch over each RAM, which carry a RAM's current from its M5 straps up to the mesh
# over a shorter path (in the same analysis, with the partitions' straps above: 3.29% to 2.37% on VSS, 2.56% to
# 1.78% on VDD)
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid rams -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rams -layers {M7 M8}

# partitions: their M5 supply pins take the M6 straps that cross them
define_pdn_grid -name octets -macro -cells lane_octet -voltage_domains CORE
add_pdn_connect -grid octets -layers {M5 M6}

pdngen
trim_straps_at_octets

check_power_grid -net VDD
check_power_grid -net VSS
write_db build/deskew_station/3_pdn.odb
