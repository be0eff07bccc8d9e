source [file join [file dirname [info script]] .. settings.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_OUT)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
if {[info exists ::env(HANDOFF_LIBS)]} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}

# DATABASE
if {[info exists ::env(HANDOFF_DEF)]} {
    read_def $::env(HANDOFF_DEF)
} else {
    read_db $::env(HANDOFF_DB)
}

# CONSTRAINTS
proc load_timing {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $::env(HANDOFF_SPEF)
}

proc layer_resistance {rules layer} {
    set stream [open $rules]
    set text [read $stream]
    close $stream
    if {![regexp "Metal $layer RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $text -> value]} {
        error "no resistance of M$layer in $rules"
    }
    return $value
}
