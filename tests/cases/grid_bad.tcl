source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CLASHING CUT
# One more V8 cut, 40 nm beside a cut of the first M8 to M9 via of VDD, as the M8 straps'
# cuts stood beside the stacks' at the SRAM edges.
set net [$block findNet VDD]
set placed 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {$placed || ![$box isVia]} {
            continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
            continue
        }
        foreach cut [$via getBoxes] {
            if {[[$cut getTechLayer] getName] eq "V8"} {
                lassign [$box getViaXY] x y
                set x [expr {$x + ([$cut xMin] + [$cut xMax]) / 2 + 80}]
                set y [expr {$y + ([$cut yMin] + [$cut yMax]) / 2}]
                odb::dbSBox_create $swire [$tech findVia VIA89] $x $y STRIPE
                puts "extra V8 cut at ($x, $y) on VDD"
                set placed 1
                break
            }
        }
    }
}
if {!$placed} {
    error "no M8 to M9 via found on VDD"
}
write_db $::env(BAD_DB)
