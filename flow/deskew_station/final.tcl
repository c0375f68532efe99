source flow/common/kit.tcl
source flow/deskew_station/mesh.tcl

read_db build/deskew_station/5_fix.odb
add_mesh_straps

# every row filled, taps kept; no decaps, whose metal can break spacing to the routed wires
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# A net named like an instance makes the written Verilog declare one identifier twice; top-J's tie split named its
# nets so (ties.tcl now adds _net), and the final stage renames any such net.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

write_db build/deskew_station/6_final.odb
write_def build/deskew_station/6_final.def
