source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]
set block [ord::get_db_block]

# One SRAM mirrored
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
    }
}

# Another SRAM moved into the centre column
set moved 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0" && !$moved} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [[$inst getBBox] yMin]
        set moved 1
    }
}

# One root-port pin moved to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm rp0_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + [$die getDX] / 8}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

# Scan chain 3 cut at its first flop, behind any port buffer
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set cut 0
while {!$cut} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            set cut 1
        } elseif {![$iterm isOutputSignal]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set net $next
}

write_db $::env(BAD_DB)
