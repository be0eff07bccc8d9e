source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
load_timing $::env(HANDOFF_SDC)
set reports $out/timing
file mkdir $reports

# PATHS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $reports/${mode}_${corner}_hold.rpt

set summary [open $reports/${mode}_${corner}_summary.txt w]
foreach {check kind} {setup max hold min} {
    set worst [sta::worst_slack -$kind]
    set total [sta::total_negative_slack -$kind]
    set failing [sta::endpoint_violation_count $kind]
    puts $summary [format "%s %s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" \
        $mode $corner $check $worst $total $failing]
}
close $summary

# PORT BUDGETS
# Each interface's external delays as the SDC sets them, and the worst slack through its ports.
set fabric_test_in {scan_en test_mode}
set fabric_test_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend fabric_test_in scan_in\[$chain\]
    lappend fabric_test_out scan_out\[$chain\]
}
set interfaces [list \
    "root ports" in {rp?_valid rp?_addr[*] rp?_data[*] rp?_be[*] rp?_qh[*]} \
    "root ports" out {rp?_ready} \
    "mesh stops" in {ms?_credit ms?_ack_valid ms?_ack_tag[*]} \
    "mesh stops" out {ms?_valid ms?_addr[*] ms?_data[*] ms?_be[*] ms?_slice[*] ms?_push ms?_tag[*]} \
    "snoop feeds" in {sn?_valid sn?_addr[*] sn?_core[*]} \
    "register ring" in {rr_rst_n rr_in_*} \
    "register ring" out {rr_out_*} \
    "scan, clk" in $fabric_test_in \
    "scan, clk" out $fabric_test_out \
    "scan, rr_clk" in {scan_in[16]} \
    "scan, rr_clk" out {scan_out[16]} \
    "fabric reset" in {rst_n}]

proc worst {direction ports kind} {
    set found [get_ports $ports]
    if {![llength $found]} {
        error "no port matches $ports"
    }
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $found -path_delay $kind -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $found -path_delay $kind -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    set point [get_full_name [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
    return [list [get_property $path slack] $point $path]
}

proc delay_of {direction path kind} {
    # The external delay as the path report prints it
    if {$path eq "-"} {
        return "-"
    }
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    sta::with_output_to_variable text {
        report_checks -from $from -to $to -path_delay $kind -format full -digits 1
    }
    if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(max|min)_delay} $text -> bound]} {
        return "$bound bound"
    }
    set label [expr {$direction eq "in" ? "input external delay" : "output external delay"}]
    if {[regexp "\\n\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[\\^v\]?\\s*$label" $text -> delay]} {
        return [format %.1f [expr {abs($delay)}]]
    }
    error "no external delay in the path from [get_full_name $from]"
}

set budget [open $reports/${mode}_${corner}_ports.txt w]
puts $budget [format "%-14s %-3s %12s %10s %12s %10s  %s" interface dir "max ps" "setup ps" "min ps" "hold ps" "worst setup port"]
foreach {name direction ports} $interfaces {
    lassign [worst $direction $ports max] setup point setup_path
    lassign [worst $direction $ports min] hold - hold_path
    set late [delay_of $direction $setup_path max]
    set early [delay_of $direction $hold_path min]
    set show {}
    foreach value [list $setup $hold] {
        lappend show [expr {$value eq "-" ? "-" : [format %.1f $value]}]
    }
    puts $budget [format "%-14s %-3s %12s %10s %12s %10s  %s" $name $direction $late [lindex $show 0] \
        $early [lindex $show 1] $point]
}
close $budget
