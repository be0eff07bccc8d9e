source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer M2 -width $rail_width -followpins
add_pdn_connect -grid rails -layers {M1 M2}

# MESH
# M9 straps cross the rails and reach them by via stacks.
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
# The straps reach the die edge. Ending at the core edge, straps as wide as these lost the
# stacks to the outermost rails, which were then cut off.
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -extend_to_boundary
# The stacks are kept to two cuts across. Left to the strap's full width they put a 1.2 um pad
# on every layer at every rail, which took 40% of the vertical tracks and cut the horizontal
# ones under each strap.
add_pdn_connect -grid mesh -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch

# LATERAL M8
# Only the M9 straps under a bump are fed, so thin M8 straps join them across the strip. They
# form a grid of their own: in the mesh grid they stopped the stacks to the rails beneath
# them, which were then cut off. The grid leaves them out over the SRAM rows. Each strap is
# centred on a rail of its own supply, so the stacks' M8 pads lie inside it. The grid lays
# VSS first and the bottom rail is VSS, so the offset is one whole rail pitch; at half a pitch
# each strap lay over the other supply's rails and shorted VDD to VSS through the pads.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set rail_pitch [expr {2.0 * [$site getHeight] / [$block getDbUnitsPerMicron]}]
define_pdn_grid -name lateral -voltage_domains CORE
add_pdn_stripe -grid lateral -layer M8 -width $lateral_width -pitch $lateral_pitch \
    -offset $rail_pitch -spacing [expr {$rail_pitch / 2.0 - $lateral_width}]
# Each via is the stacks' own array of cuts, one row of two. The stacks already put V8 cuts at
# every crossing of a strap with a rail of its supply. Where the strap crosses an SRAM's edge,
# the M8 strap runs on to the SRAM while the rail stops 1.08 um short of it, so the two
# crossings have different centres, and a wider array stood 20 to 40 nm from the stack's.
add_pdn_connect -grid lateral -layers {M8 M9} -cut_pitch $stack_cut_pitch -max_rows 1 \
    -max_columns $stack_columns

# SRAMS
# The SRAM supply pins are M4 bars across the whole macro, so the M9 straps that cross a macro
# reach them by via stacks. With the rows' halo here, the rail along each SRAM row's edge got
# no stacks under it and fed its cells along 80 um of M2 (277 mV of drop on VSS).
define_pdn_grid -name memory -macro -cells $memory_master -voltage_domains CORE -halo $memory_halo
add_pdn_connect -grid memory -layers {M4 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch

pdngen

# M8 ALONG THE SRAM ROWS
# The lateral grid leaves out the SRAM rows, where half the bump sites lie, so an M9 strap
# without a bump fed the SRAMs under it from the rows' gap, 20 to 40 um away. Here an M8 strap
# runs on every SRAM supply bar, across each cluster and its channels. It lies over the bar's
# stack pads, which join it to the M9 straps, and it ends short of the cluster's outer edges,
# where the lateral grid's straps sit on other tracks.
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $memory_master]
set bars {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M4"} continue
            lappend bars [list [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
set clusters {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $memory_master ? $inst : [continue]}}]] {
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $clusters $key]} {
        set spans [dict get $clusters $key]
        lassign [lindex $spans end] left right
        if {[$box xMin] - $right < 2 * $pin_channel * $dbu} {
            lset spans end [list $left [$box xMax]]
        } else {
            lappend spans [list [$box xMin] [$box xMax]]
        }
        dict set clusters $key $spans
    } else {
        dict set clusters $key [list [list [$box xMin] [$box xMax]]]
    }
}
set half_width [expr {round($lateral_width * $dbu / 2)}]
set end_clearance [expr {round($macro_halo * $dbu)}]
set sram_straps 0
foreach {bottom spans} $clusters {
    foreach span $spans {
        lassign $span left right
        foreach bar $bars {
            lassign $bar net_name centre
            set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] \
                [expr {$left + $end_clearance}] [expr {$bottom + $centre - $half_width}] \
                [expr {$right - $end_clearance}] [expr {$bottom + $centre + $half_width}] STRIPE
            incr sram_straps
        }
    }
}
puts "M8 straps along the SRAM rows: $sram_straps"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power
