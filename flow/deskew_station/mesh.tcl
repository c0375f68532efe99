# M8 and M9 straps halfway between the core grid's own, which halve the mesh's pitch. The vias land on the M7
# supply straps alone, so the straps can also go onto a routed database, and the procedure does nothing where
# they already stand.
proc add_mesh_straps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centre [expr {[[$block getCoreArea] xMin] + round(16.2 * $dbu)}]
    foreach swire [[$block findNet VSS] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            if {([$shape xMin] + [$shape xMax]) / 2 == $centre} {
                puts "mesh: in-between straps already in place"
                return 0
            }
        }
    }

    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name mesh -voltage_domains CORE -pins M9
    add_pdn_stripe -grid mesh -layer M8 -width 2.0 -spacing 1.6 -pitch 21.6 -offset 16.2
    add_pdn_stripe -grid mesh -layer M9 -width 2.0 -spacing 1.6 -pitch 21.6 -offset 16.2
    add_pdn_connect -grid mesh -layers {M7 M8}
    add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
    pdngen
    return 1
}
