set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT_LEF)
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set obstruction_layers $::env(ABSTRACT_OBS_LAYERS)
set supply_layer M9
set misses {}

# EXPECTED
set stream [open $::env(ABSTRACT_PORTS)]
set expected {}
while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
        die { lassign [lrange $line 1 2] width height }
        port { dict set expected [lindex $line 1] [lrange $line 2 3] }
        default { error "ports file: line not understood: $line" }
    }
}
close $stream

# MACRO
set master {}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(ABSTRACT_MACRO)]
    if {$found ne "NULL" && $found ne ""} {
        set master $found
    }
}
if {$master eq ""} {
    puts "MISS no macro $::env(ABSTRACT_MACRO) in $::env(ABSTRACT_LEF)"
    exit 1
}
set size [format "%.3f %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
if {$size ne [format "%.3f %.3f" $width $height]} {
    lappend misses "size $size, the die is $width $height"
}

# PINS
set pins 0
set supply_shapes 0
foreach term [$master getMTerms] {
    set name [$term getName]
    incr pins
    if {![dict exists $expected $name]} {
        lappend misses "pin $name is not a port of the database"
        continue
    }
    lassign [dict get $expected $name] direction type
    dict unset expected $name
    if {[$term getSigType] ne $type} {
        lappend misses "pin $name is [$term getSigType], the port is $type"
    }
    if {[$term getIoType] ne $direction} {
        lappend misses "pin $name is [$term getIoType], the port is $direction"
    }
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        lappend misses "pin $name has no shape"
    } elseif {$type in {POWER GROUND}} {
        if {$layers ne $supply_layer} {
            lappend misses "supply pin $name is on [join $layers {, }], not on $supply_layer only"
        }
        incr supply_shapes
    } else {
        foreach layer $layers {
            if {$layer ni $signal_layers} {
                lappend misses "pin $name is on $layer"
            }
        }
    }
}
foreach name [dict keys $expected] {
    lappend misses "port $name has no pin"
}
foreach type {POWER GROUND} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq $type} {
            incr count
        }
    }
    if {$count == 0} {
        lappend misses "no $type pin"
    }
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && $layer ne ""} {
        lappend obstructed [$layer getName]
    }
}
set obstructed [lsort -unique $obstructed]
foreach layer $obstructed {
    if {$layer ni $obstruction_layers} {
        lappend misses "obstruction on $layer"
    }
}
foreach layer $signal_layers {
    if {$layer ni $obstructed} {
        lappend misses "no obstruction on $layer"
    }
}

foreach miss $misses {
    puts "MISS $miss"
}
puts "abstract check: $pins pins, obstructions on [join $obstructed {, }], [llength $misses] misses"
exit [expr {[llength $misses] ? 1 : 0}]
