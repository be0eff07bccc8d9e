set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# The display controls need the GUI, so the supply straps, which would hide the cells, are
# left out of a copy of the DEF instead.
set source [open $::env(PICTURE_DEF)]
set text [read $source]
close $source
set start [string first "\nSPECIALNETS" $text]
set end [string first "END SPECIALNETS" $text]
if {$start >= 0 && $end > $start} {
    set text [string replace $text $start [expr {$end + [string length "END SPECIALNETS"]}] "\n"]
}
set copy [file rootname $::env(PICTURE_PNG)]_picture.def
set target [open $copy w]
puts -nonewline $target $text
close $target

read_def $copy

# The M9 straps are also the supply pins, and reach the die edge.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -width 2400 $::env(PICTURE_PNG)
file delete $copy
