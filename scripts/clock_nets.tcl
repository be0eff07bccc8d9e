# Manhattan span of a net's pins, in um
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {double($span) / $dbu}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Nets from a clock net up to its port, through buffers, inverters and gates
proc clock_path {net} {
    set path {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend path $net
        if {[llength [$net getBTerms]]} break
        set driver [net_driver $net]
        if {$driver eq ""} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

# The clock port behind a clock net, or an empty name
proc clock_root {net} {
    set top [lindex [clock_path $net] end]
    if {$top eq "" || ![llength [$top getBTerms]]} { return "" }
    return [[lindex [$top getBTerms] 0] getName]
}
