# Static drop of one rail of the top with each RAM at the power that the requirements give it for the drop analysis.
# Set by ram_drop.py: odb, rail, volts, powers (instance power report), macro_mw (master and mW pairs), octet_mw,
# points (feed points on M9 as x y pairs in um), voltages (file written).
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance in ohm a square and via resistance in ohm a cut, as sign-off's drop analysis takes them
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# standard cells at their reported power; RAMs and partitions at the given figures
set file [open $powers]
gets $file
set cells 0
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    psm::set_inst_power $inst [sta::cmd_scene] $total
    incr cells
}
close $file
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set mw [dict get $macro_mw $master]
    } elseif {$master eq "lane_octet"} {
        set mw $octet_mw
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$mw / 1000.0}]
    puts "MACRO [$inst getName] $master $mw"
    incr macros
}
puts "POWERS $cells $macros"

# the rail is fed at the points alone: its pins become plain wires, and the points become its pin
set net [$block findNet $rail]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
foreach {x y} $points {
    odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
        [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
}
$pin setPlacementStatus FIRM
puts "POINTS [expr {[llength $points] / 2}]"
analyze_power_grid -net $rail -voltage_file $voltages
puts END
