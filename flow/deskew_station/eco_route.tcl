source flow/common/kit.tcl

read_db $::env(TOP_INPUT)
read_kit_liberty

# The repair sessions leave their new and touched nets unrouted. By default (TOP_ROUTE_KEEP=clock) every other
# signal wire is destroyed here and the block routed again (top-J: 2 markers after 19 passes in 80 minutes, top-K 0
# after 10 in 66, top-O 0 after 9 in 117), and a clock net that no session touched keeps its wire: top-M and top-N,
# which destroyed the clock wires as well, came out with a leaf net over the clock-pin slew limit (139 and 66.75 ps
# against 60). The router may still change a kept wire: on top-O, 91 of the 1,195 kept clock nets came out with
# other wire shapes or entries, as the line after the route counts (a wire's shape and entry counts stand for its
# geometry there; dbWire getLength is not readable from Tcl).
#
# With TOP_ROUTE_KEEP=all every net that no session touched keeps its wire, so that the sessions' repairs, made
# against the extracted routed wires, meet those wires (top-O's sessions reached +20.2 ps of f32 SS setup on their
# estimates, and its full route read -171.9 ps at sign-off). On top-R it finished in one attempt of 54 minutes
# (runs/deskew_station_top_r.rst) after the sessions' pin swaps had left 25 kept wires on their old pins, five of
# which stopped top-Q's attempt on DRT-0206 and 20 of which sign-off read as opens; the sessions count such nets as
# touched since commit 96472b2. Before that, on top-P it stopped three times in the third pass on DRT-1231 at a slice register's scan pin (stage_word[48] SE in slice 11, stage_word[16]
# SE in slice 3, then, with every scan-enable net routed afresh, have_low[0] SI in slice 1), about 65 minutes an
# attempt, although pin_access run alone on the same database gave each pin an access point
# (runs/deskew_station_top_p.rst). In that mode the scan-enable nets are routed afresh. top-H's full route on kept
# guides ended at 31 markers after six passes, and a second call on what was left spent its first pass on the whole
# die again (11 minutes, 4 markers), so markers against a macro go to the spot stage (spot.tcl) instead.
#
# The router can stop on a pin without an access point (DRT-1231). The wrapper in stages.mk then lists the pins that
# it named in the file TOP_ROUTE_PINS, one a line, and this script destroys those pins' nets' wires as well; after a
# connectivity break (DRT-0206) the file names the broken nets as "net X".
set block [ord::get_db_block]
set named {}
if {[info exists ::env(TOP_ROUTE_PINS)] && [file exists $::env(TOP_ROUTE_PINS)]} {
    set file [open $::env(TOP_ROUTE_PINS)]
    while {[gets $file name] >= 0} {
        set name [string trim $name]
        if {$name eq ""} continue
        # a line "net X" names a net that the router left broken (DRT-0206)
        if {[string match "net *" $name]} {
            set net_name [string range $name 4 end]
            if {[$block findNet $net_name] eq "NULL"} { error "eco route: no net $net_name" }
            lappend named $net_name
            continue
        }
        set split [string last / $name]
        # the database keeps the netlist's escapes in a name; the router's message may or may not
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]] }
        if {$inst eq "NULL"} { error "eco route: no instance for pin $name" }
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco route: pin $name has no net" }
        lappend named [[$iterm getNet] getName]
    }
    close $file
}
set keep [expr {[info exists ::env(TOP_ROUTE_KEEP)] ? $::env(TOP_ROUTE_KEEP) : "clock"}]
if {$keep ni {clock all}} { error "eco route: TOP_ROUTE_KEEP is clock or all, not $keep" }
foreach net [$block getNets] {
    if {$keep ne "all" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend named [$net getName]
            break
        }
    }
}
set fresh [dict create]
foreach name $named { dict set fresh $name 1 }
set unrouted 0
set kept 0
set kept_clock 0
set wire_shape {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} continue
    if {![dict exists $fresh [$net getName]] && ($keep eq "all" || [$net getSigType] eq "CLOCK")} {
        incr kept
        if {[$net getSigType] eq "CLOCK"} { incr kept_clock }
        dict set wire_shape [$net getName] [list [$net getSigType] "[[$net getWire] count]:[[$net getWire] length]"]
        continue
    }
    odb::dbWire_destroy [$net getWire]
}
puts "eco route: $unrouted nets without wires, $kept nets keep their wires ($kept_clock clock nets),\
    [dict size $fresh] nets named by the router[expr {$keep eq "all" ? " or on scan-enable pins" : ""}]"

proc drc_markers {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
    return $count
}

# A fresh global route of every net, with the adjustments of the global-route stage (grt.tcl), gives the guides. It
# replaced the guides that the repair sessions' incremental global routes left until top-O: on top-K the nets that those had routed carried guides of
# 6.3 times their pin spread on average (the worst 856 um for 75 um), against 1.0 for the others, and the detailed
# route followed them, so that 309 nets missed slew by up to 1.2 ns and f32 SS setup read -1,002 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
# reports named after the output: 5_eco.odb gives 5_eco_route_drc.rpt, 5_fix.odb 5_fix_route_drc.rpt
set stem [file rootname [file tail $::env(TOP_OUTPUT)]]
set reports [expr {[info exists ::env(TOP_REPORTS)] ? $::env(TOP_REPORTS) : "build/deskew_station/reports"}]
# The global route may end with a few gcells one track over (top-P: three, after 50 congestion iterations, on
# the input that the second f32 TT session left); the detailed route resolves those, and its markers decide.
global_route -congestion_report_file $reports/congestion_${stem}_route.rpt -congestion_iterations 50 -allow_congestion
set drc_report $reports/${stem}_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
set markers [drc_markers $drc_report]
set changed 0
set changed_clock 0
dict for {name kept_wire} $wire_shape {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || "[$wire count]:[$wire length]" ne [lindex $kept_wire 1]} {
        incr changed
        if {[lindex $kept_wire 0] eq "CLOCK"} { incr changed_clock }
    }
}
puts "eco route: route ended at $markers markers; $changed of the $kept kept nets changed their wires\
    ($changed_clock of the $kept_clock clock nets)"
check_antennas
write_db $::env(TOP_OUTPUT)
