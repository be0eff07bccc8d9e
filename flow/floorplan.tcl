source [file join [file dirname [info script]] common.tcl]

read_verilog $build/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline is the specification's, fixed at the RTL freeze: a core of core_rows rows of
# core_sites sites, in a die that leaves core_margin on every side. It no longer follows the
# netlist, so a change after the freeze (the ECO) keeps it; the utilization is only reported.
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $memory_master} {
        set memory_area [expr {$memory_area + $area}]
        lappend memories $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set fill [expr {($cell_area + $memory_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, %d rows of %d sites, %.1f%% filled" \
    $cell_area $memory_area $core_width $core_height $rows $sites [expr {100.0 * $fill}]]
if {$fill > $max_start_utilization} {
    error [format "the synthesized cells and SRAMs fill %.1f%% of the fixed core, over %.0f%%" \
        [expr {100.0 * $fill}] [expr {100.0 * $max_start_utilization}]]
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# SRAMS
# Affinity banks go in one cluster for each root port along the south edge, ring-table banks in
# two clusters at the ends of the north edge. Port and bank are the first and last numbers of an
# affinity bank's instance name, and the bank the last number of a ring-table bank's.
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
set quarter [expr {$core_width / 4.0}]
set bank_step [expr {$pin_channel + $memory_width}]
set cluster_width [expr {4 * $bank_step}]
if {$cluster_width > $quarter} {
    error "a cluster of four SRAMs with their pin channels is $cluster_width um, wider than a quarter ($quarter um)"
}
if {2 * ($memory_height + $macro_halo) > $core_height} {
    error "two SRAM rows do not fit in a core $core_height um high"
}

set south_y [expr {ceil($core_ly / $macro_grid_y) * $macro_grid_y}]
set north_y [expr {floor(($core_uy - $memory_height) / $macro_grid_y) * $macro_grid_y}]
set placed 0
foreach inst $memories {
    set name [$inst getName]
    set numbers [regexp -all -inline {[0-9]+} $name]
    set bank [lindex $numbers end]
    if {[regexp $ring_bank_pattern $name]} {
        set quarter_index [expr {$bank < 4 ? 0 : 3}]
        set slot [expr {$bank % 4}]
        set y $north_y
    } else {
        set quarter_index [lindex $numbers 0]
        set slot $bank
        set y $south_y
    }
    if {$quarter_index > 3 || $slot > 3} {
        error "cannot place $name: quarter $quarter_index, slot $slot"
    }
    # The clusters are packed against the short edges, two at each end, so that the
    # centre column has no SRAM above or below it.
    if {$quarter_index < 2} {
        set cluster_x [expr {$core_lx + $quarter_index * $cluster_width}]
    } else {
        set cluster_x [expr {$core_ux - (4 - $quarter_index) * $cluster_width}]
    }
    set x [expr {floor(($cluster_x + $slot * $bank_step + $pin_channel) / $macro_grid_x) * $macro_grid_x}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 24} {
    error "placed $placed SRAMs, expected 24"
}
foreach inst $memories {
    set box [$inst getBBox]
    foreach other $memories {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# Root ports on the south edge and mesh stops on the north edge, each spread over its own
# quarter in name order; snoop feeds, clk and rst_n at the north centre with clk in the
# middle; the ring and the test pins on the short edges, in the band between the SRAM rows.
# Neighbouring pins alternate between the two layers of their edge.
proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
proc spread_pins {names edge from to} {
    global die_ux die_uy edge_layers_vertical edge_layers_horizontal
    set layers [expr {$edge in {top bottom} ? $edge_layers_vertical : $edge_layers_horizontal}]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            bottom { set location [list $along 0] }
            top { set location [list $along $die_uy] }
            left { set location [list 0 $along] }
            right { set location [list $die_ux $along] }
        }
        place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
        incr index
    }
}

set centre [expr {$core_lx + $core_width / 2.0}]
set inset 1.0
for {set index 0} {$index < 4} {incr index} {
    set from [expr {$core_lx + $index * $quarter + $inset}]
    set to [expr {$core_lx + ($index + 1) * $quarter - $inset}]
    spread_pins [port_names rp${index}_*] bottom $from $to
    if {$index == 1} {
        set to [expr {$centre - $centre_span / 2.0 - $inset}]
    }
    if {$index == 2} {
        set from [expr {$centre + $centre_span / 2.0 + $inset}]
    }
    spread_pins [port_names ms${index}_*] top $from $to
}
spread_pins [concat [port_names sn0_*] clk rst_n [port_names sn1_*]] top \
    [expr {$centre - $centre_span / 2.0}] [expr {$centre + $centre_span / 2.0}]

set band_low [expr {$south_y + $memory_height + $macro_halo}]
set band_high [expr {$north_y - $macro_halo}]
spread_pins [concat [port_names rr_in_*] rr_rst_n rr_clk [port_names scan_in*] scan_en test_mode] left $band_low $band_high
spread_pins [concat [port_names rr_out_*] [port_names scan_out*]] right $band_low $band_high

# SETTINGS FOR LATER STAGES
set out [open $build/floorplan.txt w]
puts $out [format "cell_area_um2 %.3f" $cell_area]
puts $out [format "memory_area_um2 %.3f" $memory_area]
puts $out [format "core_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $out [format "utilization %.4f" [expr {($cell_area + $memory_area) / ($core_width * $core_height)}]]
close $out

save_stage 2_floorplan
