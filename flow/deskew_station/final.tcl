source flow/common/kit.tcl
source flow/deskew_station/mesh.tcl

read_db build/deskew_station/5_eco.odb
add_mesh_straps

# every row filled, taps kept; no decaps, whose metal can break spacing to the routed wires
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

write_db build/deskew_station/6_final.odb
write_def build/deskew_station/6_final.def
