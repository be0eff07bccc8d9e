set kit $::env(KIT_DIR)
set patched $::env(KIT_ECO)
set out $::env(ECO_OUT)
set thresholds $::env(ECO_VTS)
set macros $::env(ECO_MACROS)

# LIBRARIES
# The frozen database is timed with the installed Liberty, banned cells included, so the
# two runs differ only in their extraction rules.
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt $thresholds {
        foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                        OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                        SEQ_%sVT_%s_nldm_220123.lib} {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[format $family $vt $kit_corner]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}

# LAYOUT
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X

proc spef_capacitance {path} {
    set stream [open $path]
    set scale 1.0
    set total 0.0
    while {[gets $stream line] >= 0} {
        if {[string range $line 0 5] eq "*D_NET"} {
            set total [expr {$total + [lindex [split $line] 2]}]
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set scale [expr {$value * ([string toupper $unit] eq "PF" ? 1000.0 : 1.0)}]
        }
    }
    close $stream
    return [expr {$total * $scale}]
}

proc measure {name rules} {
    global out capacitance
    extract_parasitics -ext_model_file $rules
    write_spef $out/$name.spef
    set capacitance($name) [spef_capacitance $out/$name.spef]
    read_spef -corner ss $out/$name.spef
    read_spef -corner ff $out/$name.spef

    report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
        > $out/${name}_setup_ss.txt
    report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
        > $out/${name}_hold_ff.txt
    return [list \
        [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
        [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min]]
}

set installed [measure installed $kit/rcx_patterns.rules]
set raised [measure patched $patched/rcx_patterns.rules]

# BANNED INSTANCES
set banned {}
set list_file [open $patched/banned_cells.txt]
foreach master [split [string trim [read $list_file]] "\n"] {
    dict set banned $master 0
}
close $list_file
set banned_total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
        dict incr banned $master
        incr banned_total
    }
}

# REPORT
set report [open $out/report.txt w]
puts $report "routed DEF: $::env(ROUTED_DEF)"
puts $report "constraints: $::env(ECO_SDC)"
puts $report "installed rules: $kit/rcx_patterns.rules"
puts $report "patched rules: $patched/rcx_patterns.rules"
puts $report "time unit: [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
puts $report ""
puts $report [format "%-10s %14s %14s %14s %14s" rules "setup WNS SS" "setup TNS SS" "hold WNS FF" "hold TNS FF"]
puts $report [format "%-10s %14.2f %14.2f %14.2f %14.2f" installed {*}$installed]
puts $report [format "%-10s %14.2f %14.2f %14.2f %14.2f" patched {*}$raised]
set change {}
foreach before $installed after $raised {
    lappend change [expr {$after - $before}]
}
puts $report [format "%-10s %14.2f %14.2f %14.2f %14.2f" change {*}$change]
puts $report ""
puts $report [format "net capacitance: installed %.1f fF, patched %.1f fF, ratio %.4f" \
    $capacitance(installed) $capacitance(patched) [expr {$capacitance(patched) / $capacitance(installed)}]]
puts $report ""
puts $report "banned instances by master"
dict for {master count} $banned {
    if {$count > 0} {
        puts $report [format "%-28s %6d" $master $count]
    }
}
puts $report [format "%-28s %6d" total $banned_total]
close $report

set report [open $out/report.txt]
puts [read $report]
close $report
