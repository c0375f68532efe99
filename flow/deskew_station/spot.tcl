source flow/common/kit.tcl

# Router markers against a macro, repaired on the routed database.
#
# top-I and top-J both left their last markers at one place, (176.0, 119.1) um on M4, where slice[7]'s RAM meets its
# pin channel: the net from a partition output on the partition's north edge, right under the RAM's east edge, to a
# repair buffer 24 um up the channel dropped from M5 to M4 inside the RAM's outline. For each net that a marker
# names together with a macro, the standard cell that the net reaches from a partition pin is moved beside that pin,
# just clear of the macro, so that the net's wire no longer passes the macro's edge; the moved cell's nets lose their
# wires, the global route adds their guides, and the router routes them incrementally. Should the router stop, the
# input passes on unchanged.

read_db $::env(TOP_INPUT)
read_kit_liberty
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# marker sources: 'srcs: inst:NAME net:NAME' lines of the router's report
set pairs {}
set file [open $::env(TOP_DRC)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} continue
    set insts {}
    set nets {}
    foreach source [lrange [split $line] 1 end] {
        if {[string match inst:* $source]} { lappend insts [string range $source 5 end] }
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
    }
    foreach name $insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        foreach net_name $nets { dict set pairs $net_name $inst }
    }
}
close $file
puts "spot: [dict size $pairs] nets against a macro in the router's markers"
if {[dict size $pairs] == 0} {
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set moved {}
dict for {net_name macro} $pairs {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { puts "spot: net $net_name not found"; continue }
    set partition_pin ""
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master getName] ne [[$macro getMaster] getName]} { set partition_pin $iterm }
        if {![$master isBlock]} { lappend cells [$iterm getInst] }
    }
    if {$partition_pin eq "" || [llength $cells] != 1} {
        puts "spot: $net_name has no partition pin or more than one cell, left as routed"
        continue
    }
    set cell [lindex $cells 0]
    set pin [$partition_pin getBBox]
    set box [$macro getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # beside the pin, on the side of the macro's nearer vertical edge, a micron clear of it, and no lower than the
    # macro's south edge, where the rows begin
    if {[$box xMax] - $px < $px - [$box xMin]} {
        set x [expr {[$box xMax] + $dbu}]
    } else {
        set x [expr {[$box xMin] - $dbu - [[$cell getMaster] getWidth]}]
    }
    set y [expr {max([$pin yMax], [$box yMin])}]
    lassign [$cell getLocation] ox oy
    $cell setPlacementStatus PLACED
    $cell setLocation $x $y
    lappend moved $cell
    puts [format "spot: %s of %s moved from (%.2f, %.2f) toward (%.2f, %.2f) um beside %s/%s" [$cell getName] $net_name \
        [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [[$partition_pin getInst] getName] [[$partition_pin getMTerm] getName]]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set touched 0
foreach cell $moved {
    lassign [$cell getLocation] x y
    puts [format "spot: %s placed at (%.2f, %.2f) um" [$cell getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr touched }
    }
}
global_route -end_incremental
puts "spot: $touched nets to route"

set drc_report build/deskew_station/reports/5_spot_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]} {
    puts "spot: the router stopped ($message); the input passes on unchanged"
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}
set markers 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $file
puts "spot: route ended at $markers markers"
check_antennas
write_db $::env(TOP_OUTPUT)
