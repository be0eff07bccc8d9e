source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$memory_master.lef

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# STAGE DATABASES
proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# TOOL HOOK
# The tool settings that are not OpenROAD's come from a hook outside the flow.
proc load_hook {} {
    if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
        source $::env(PNR_HOOK)
    }
}

# CONSTRAINTS
# Scan enable stays free so that shift paths are timed in the same session.
proc load_constraints {} {
    set ::scan_enable_free 1
    read_sdc $::env(FLOW_SDC)
    # Scan enable is constant in every mode that sign-off times, so paths that start at it
    # are left to no repair here.
    set_false_path -from [get_ports scan_en]
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use [get_lib_cells $::delay_cells]
    set_dont_use [get_lib_cells $::layout_dont_use]
    load_hook
}

proc report_stage {name} {
    set reports $::build/reports
    file mkdir $reports
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $reports/$name.setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack > $reports/$name.hold.txt
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set tns [sta::total_negative_slack -max]
    set summary [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $name $setup $tns $hold]
    puts $summary
    set out [open $reports/$name.summary.txt w]
    puts $out $summary
    close $out
}

# Hold repair may use the delay cells that setup repair is kept from.
proc repair_hold {} {
    unset_dont_use [get_lib_cells $::delay_cells]
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use [get_lib_cells $::delay_cells]
}

# The flop behind an output, with the buffers and inverters between them
proc output_cone {net} {
    set cone {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        set master [[$driver getMaster] getName]
        lappend cone $driver
        if {[string match $::scan_pattern $master]} { return $cone }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return {} }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
