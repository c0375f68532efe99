# The kit's clock gates pass an edge only when (ENA) + (!ENA * SE), so with the test enable held at 1 in shift
# OpenSTA passes none, and every register behind a gate goes untimed there. Sign-off times them, so repairs read
# a run-time copy of the sequential views without that condition.
proc timed_gate_view {file} {
    set copies build/kit_liberty
    file mkdir $copies
    set target $copies/[file tail [string map {.gz {}} $file]]
    if {[file exists $target]} { return $target }
    if {[string match *.gz $file]} {
        set text [exec zcat $file]
    } else {
        set channel [open $file]
        set text [read $channel]
        close $channel
    }
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {!$count} { error "timed_gate_view: no clock gate condition in $file" }
    set temporary $target.[pid]
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $target
    return $target
}

proc read_kit_liberty {{corners {SS}}} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    set several [expr {[llength $corners] > 1}]
    if {$several} { define_corners {*}$corners }
    foreach corner $corners {
        foreach file [kit_liberty $corner] {
            if {[string match *_SEQ_* $file]} { set file [timed_gate_view $file] }
            if {$several} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}
