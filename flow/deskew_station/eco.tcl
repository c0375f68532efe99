source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl
source flow/deskew_station/octet_edges.tcl
source flow/deskew_station/ties.tcl
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)

read_db $::env(TOP_INPUT)
set trimmed [trim_straps_at_octets]
set edge_nets [nets_under_trimmed_straps]
read_top_views [list $corner]
set ::clock_tree_built 1
read_sdc constraints/deskew_station/$mode.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# wires as the previous session left them, extracted in a session of its own (extract.tcl); nets that an earlier
# session touched have no wires yet
read_spef $::env(TOP_SPEF)
set unwired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unwired }
}
puts "eco: $unwired signal nets without wires"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "routed $mode $corner: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    $setup $hold $electrical]

# The session at the typical corner repairs clock-pin slew alone (clock_eco.tcl); the others repair timing and
# electrical misses in their mode and corner.
set clock_session [expr {$corner eq "TT"}]
set clock_over 0
if {$clock_session} {
    source flow/deskew_station/clock_eco.tcl
    set clock_over [clock_eco_report before 60]
    set port_distance [clock_eco_port_distance {u_clock_root.ll_phase$_DFF_P_} ll_phase]
    set port_moved [clock_eco_port_moved {u_clock_root.ll_phase$_DFF_P_}]
    puts [format "clock eco: ll_phase register %.1f um from its port%s" $port_distance \
        [expr {$port_moved ? ", on a clock buffer of its own" : ""}]]
    # core_pll's port skew in f32 and f16 (clock_eco_port_balance), 25 ps at TT for sign-off's 50 at SS: the slow
    # corner's clock delays are 1.32 times these on top-O
    set port_target 25
    set port_balanced 0
    if {$port_moved} {
        lassign [clock_eco_port_figures [clock_eco_port_arrivals {u_clock_root.ll_phase$_DFF_P_}]] port_f32 port_f16
        set port_balanced [expr {$port_f32 <= $port_target && abs($port_f16) <= $port_target}]
    }
}

# A tie net whose pins lie apart is split by group (ties.tcl): a single tie-high cell drove 1,037 pins across the
# core (the deskew RAMs' write masks and the reset synchronizers' set and data pins) with a 48.8 ns slew, and one
# tie cell a pin crowded the RAM row's pin channels.
set block [ord::get_db_block]
set shared_ties [llength [tie_nets_to_split 16 20]]

# A clean database is passed on as it was read. A repaired one keeps its new and touched nets unrouted for the route
# after the last session.
if {$clock_session} {
    set clean [expr {$clock_over == 0 && $port_moved && $port_balanced}]
} else {
    set clean [expr {$setup >= 0 && $hold >= 0 && $electrical == 0}]
}
if {$clean && $trimmed == 0 && $shared_ties == 0} {
    puts "eco: nothing to repair"
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}

# repair in place
# Every cell that exists now is locked, so that only new and resized cells move, and nets whose pins were touched
# lose their wires and are routed again. Port nets are kept as they are, since a buffer on a port's own net left
# the router unable to reach the port pin.
# A cell's record holds its master, its place and the net on each of its pins: a pin swap of the setup repair
# (SwapPinsMove) keeps master and place, and on top-R the route that keeps untouched wires left the 25 nets of
# top-Q's swapped pins on their old pins (20 opens at sign-off's lvs, and DRT-0206 on five of them in top-Q's
# kept-wire route).
proc eco_cell_record {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_cell_record $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# The ports held by case analysis (the scan enable, the scan mode and the rate select), and a scan input that reaches
# its first flop without a buffer, can be repaired only on the port's own net, so those nets stay free: the port
# buffers leave out inputs under case analysis, and scan_mode reached seven pins across the core with 1.7 ns of
# slew and ctl_rate_f16 three with 0.7 ns in top-H.
set held_ports {scan_en scan_mode ctl_rate_f16}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direct [expr {[$bterm getName] in $held_ports}]
    if {[string match scan_in* [$bterm getName]]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set direct 1 }
        }
    }
    if {!$direct} { $net setDoNotTouch 1 }
}
# No incremental global route is kept open across the repair: the route after the sessions (eco_route.tcl) begins
# with a fresh global route of every net, and top-O's f32 SS session spent 46 minutes in the incremental route's
# maze stage on 1,573 nets before it was stopped.
remove_fillers
if {$shared_ties > 0} { split_tie_nets 16 20 }

if {$clock_session} {
    if {!$port_moved && $port_distance >= 40} { clock_eco_port_flop {u_clock_root.ll_phase$_DFF_P_} ll_phase }
    clock_eco_port_balance {u_clock_root.ll_phase$_DFF_P_} $port_target
    clock_eco_repair 52
    clock_eco_report after 60
} else {
    # Placement estimates, then the extraction again over them: the repair then times each net that it makes or
    # changes on its Steiner tree, and every routed net as extracted. With the extraction alone the repair sized its
    # repeaters on wire-load models (EST-0027), and top-J's f32 SS session added 1,502 buffers that sign-off then read
    # with 942 slew misses. The estimate comes after the fillers' removal and the tie split, whose edits the
    # estimator would otherwise find pending (EST-0104).
    # At SS the estimate can take the detour of the kept-wire route (TOP_DETOUR): on top-S the touched nets were
    # routed at 1.9 times their pin spread, and on top-V and top-W the route lost the sessions' +20 ps. Per-micron
    # R and C both scaled by the factor give the RC of a wire that much longer. FF sessions keep the plain estimate,
    # which is the pessimistic one for hold.
    set detour [expr {[info exists ::env(TOP_DETOUR)] ? $::env(TOP_DETOUR) : 1.0}]
    if {$corner eq "SS" && $detour != 1.0} {
        set platform_rc [exec grep {^set_wire_rc -signal} $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
        if {[llength $platform_rc] != 6} { error "eco: unexpected set_wire_rc line: $platform_rc" }
        set_wire_rc -signal -resistance [expr {[lindex $platform_rc 3] * $detour}] \
            -capacitance [expr {[lindex $platform_rc 5] * $detour}]
        puts "eco: signal wires estimated at $detour times their Steiner length"
    }
    estimate_parasitics -placement
    read_spef $::env(TOP_SPEF)
    # The held ports are constant in every mode, so repair_design would leave their loads on the port. They are
    # released for the repair and held again after it, at the values of this mode's constraints.
    set held_values [dict create scan_en [expr {$mode eq "scan_shift"}] scan_mode [expr {$mode eq "scan_shift"}] \
        ctl_rate_f16 [expr {$mode eq "f16"}]]
    dict for {port value} $held_values {
        if {$mode ne "scan_shift" || $port ne "ctl_rate_f16"} { unset_case_analysis [get_ports $port] }
    }
    # A held port's own net is not repaired by repair_design (scan_mode reached the two clock gates' test enables
    # and the four partitions across 422 um unbuffered, 1.93 ns of slew in top-I), so a port net with more than one
    # load gets a buffer beside the port first, and the repair then works on the buffer's net.
    foreach port {scan_mode ctl_rate_f16} {
        set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
        if {[llength $loads] < 2} continue
        set box [[$block findBTerm $port] getBBox]
        set core [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name portbuf_$port -net_name portbuf_${port}_net
        puts "eco: $port buffered beside its port for [llength $loads] loads"
    }
    # Margins of 20% for the detours that the route adds to the estimates. top-J's wire limit of 150 um is gone: on
    # wire-load models it placed BUFx2 repeaters about 78 um from their loads that missed slew once routed.
    repair_design -slew_margin 20 -cap_margin 20
    dict for {port value} $held_values {
        if {$mode ne "scan_shift" || $port ne "ctl_rate_f16"} { set_case_analysis $value [get_ports $port] }
    }
    # Setup margin 20 ps at the slow corner and hold margin 12 ps at the fast one: top-I, repaired to +5.9 ps of setup
    # on the sessions' parasitics, read -303.1 ps in f32 SS and -6.0 ps of hold at FF after its route.
    if {$setup < 20} { repair_timing -setup -setup_margin 20 }
    if {$hold < 12} {
        unset_dont_use [get_lib_cells HB*]
        # at the fast corner the late data derate is 2.0 while hold is repaired, as in the hold sessions after the
        # tree (hold.tcl), so that no delay cell lands on a path that is critical at SS; nothing is timed after it
        if {$corner eq "FF"} { set_timing_derate -late -data 2.0 }
        repair_timing -hold -hold_margin 12
        kit_dont_use
    }
}
# resized cells are legalized too, since a larger master overlapped its locked neighbours
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { $inst setPlacementStatus PLACED }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 0 }
}

# Clock nets count too: the route after the sessions keeps the wires of the clock nets that no session touched
# (eco_route.tcl), and a new, moved or resized cell on a clock net leaves that net's wire off its pins.
# A cell that kept its master and place but has another net on a pin (a swap, or a load moved onto a new buffer's
# net) touches the nets on those pins, the old ones and the new.
set touched {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [eco_cell_record $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange $now 0 1]} {
        set old_pins [lindex [dict get $before $name] 2]
        foreach {pin net_name} [lindex $now 2] {
            set old_name [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            if {$old_name eq $net_name} continue
            incr swapped
            foreach changed [list $old_name $net_name] {
                if {$changed eq ""} continue
                set net [$block findNet $changed]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched $changed $net }
            }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
}
foreach net $edge_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $swapped pins of unmoved cells on\
    other nets, [dict size $touched] nets to route"
write_db $::env(TOP_OUTPUT)
