source flow/common/kit.tcl
source flow/common/scan.tcl
set octet_lib [expr {[info exists ::env(LANE_OCTET_LIB)] ? $::env(LANE_OCTET_LIB) : "build/lane_octet/lane_octet_slow.lib"}]

read_db build/deskew_station/3_pdn.odb
read_kit_liberty
read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $kit_dir/lib/NLDM/fakeregfile_32x46.lib
read_liberty $octet_lib
read_sdc constraints/deskew_station/f32.sdc
kit_parasitics
kit_dont_use
set block [ord::get_db_block]
file mkdir build/deskew_station/reports

# scan flops; the divider, the rate select and the phase copy run on core_pll_clk ahead of the scan mux and stay
# out of the chains
set pll_nets [list [[$block findBTerm core_pll_clk] getNet]]
foreach pin [get_property [get_clocks core_div2] sources] {
    lappend pll_nets [[$block findITerm [get_full_name $pin]] getNet]
}
set exclude {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [lsearch -exact $pll_nets [$iterm getNet]] >= 0} {
            lappend exclude [string map {\\ {}} [$inst getName]]
        }
    }
}
set exclude [lsort -unique $exclude]
puts "place: [llength $exclude] registers on the pll clock ahead of the scan mux"
scan_swap_flops scan_en $exclude

# the top's own scan ports, found before the port buffers hide which of them feed a partition
set own_inputs {}
set own_outputs {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
    set out [string map {scan_in scan_out} $port]
    set net [[$block findBTerm $port] getNet]
    set to_octet 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "lane_octet"} { set to_octet 1 }
        }
    }
    if {$to_octet} continue
    lappend own_inputs $port
    lappend own_outputs $out
}

# port buffers
buffer_ports -inputs -outputs

# The rows south of the partitions are fenced for the pipe port buffers. Left open, they took about 2,000 cells
# of the slices, whose nets then ran over the partitions on M6.
set south_edge [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_octet"} { set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}] }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block south_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $south_edge
set group [odb::dbGroup_create $region south_band]
set fenced 0
foreach bterm [$block getBTerms] {
    if {![string match pipe* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            $group addInst [$iterm getInst]
            incr fenced
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [[$inst getBBox] yMax] <= $south_edge} { $group addInst $inst }
}
puts "place: $fenced pipe port buffers fenced south of the partitions"

# global placement
# Timing-driven only. The routability mode took the transpose's inherent load at the centre for congestion,
# inflated the cells there by 28% and pushed the unstriping network and the slices up to 40 um outward, away
# from their rams and pins, which lengthened the very wires that crossed the centre.
global_placement -density 0.62 -timing_driven

# scan chains by location
set apb_flops 0
foreach register [all_registers -clock [get_clocks apb_clk]] {
    if {[string match SDFH* [get_property $register ref_name]]} { incr apb_flops }
}
set apb_chains [expr {($apb_flops + 249) / 250}]
set chains [dict create core_pll [expr {[llength $own_inputs] - $apb_chains}] apb_clk $apb_chains]
scan_stitch $chains $own_inputs $own_outputs {core_rst_n apb_presetn ctl_rate_f16} 250 \
    build/deskew_station/reports/scan_chains.txt
write_db build/deskew_station/4_1_gpl.odb

# tie cells by group of loads, beside them (ties.tcl): synthesis leaves one tie-high cell for every constant one,
# which reached the deskew RAMs' write masks and the reset synchronizers across the core
source flow/deskew_station/ties.tcl
split_tie_nets 16 20
global_connect

# electrical repair, legalization, setup repair
# The scan enable is held by case analysis in every mode, so repair_design would leave its loads on the port
# buffer. It is released for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

# fill of each ram pair's pin channel
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend rams [list [[$inst getBBox] xMin] $inst] }
}
set rams [lmap item [lsort -integer -index 0 $rams] {lindex $item 1}]
set dbu [$block getDbUnitsPerMicron]
set file [open build/deskew_station/reports/pair_channels.txt w]
foreach {west east} $rams {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y0 [[$west getBBox] yMin]
    set y1 [[$west getBBox] yMax]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set used [expr {$used + double([$box getDX]) * [$box getDY]}]
        }
    }
    puts $file [format "%s %s: channel %.2f um, %.0f%% filled" [$west getName] [$east getName] \
        [expr {double($x1 - $x0) / $dbu}] [expr {100 * $used / (double($x1 - $x0) * ($y1 - $y0))}]]
}
close $file

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db build/deskew_station/4_place.odb
