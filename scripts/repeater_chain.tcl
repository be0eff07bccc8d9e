set platform $::env(PLATFORM_DIR)
set out_dir $::env(PLAN_DIR)
file mkdir $out_dir

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib $::env(SLOW_LIBS) {
    if {[string match *_R* [file tail $lib]] || [string match *fakeram* $lib]} {
        read_liberty $lib
    }
}

# CHAINS
# Each chain is a launch flop, eight repeaters at an equal spacing along one row and a capture
# flop one more spacing on. The middle stages give the steady delay and slew.
set cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R INVx4_ASAP7_75t_R INVx8_ASAP7_75t_R}
set spacings {25 50 75 100 150 200}
set layers {M4 M6}
set stages 8
set flop DFFHQNx2_ASAP7_75t_R

set netlist [open $out_dir/chains.v w]
puts $netlist "module chains (input clk, input launch_d);"
set chain 0
foreach cell $cells {
    foreach spacing $spacings {
        set prefix c$chain
        puts $netlist "  wire ${prefix}_n0;"
        puts $netlist "  $flop ${prefix}_launch (.CLK(clk), .D(launch_d), .QN(${prefix}_n0));"
        for {set stage 1} {$stage <= $stages} {incr stage} {
            puts $netlist "  wire ${prefix}_n$stage;"
            puts $netlist "  $cell ${prefix}_r$stage (.A(${prefix}_n[expr {$stage - 1}]), .Y(${prefix}_n$stage));"
        }
        puts $netlist "  wire ${prefix}_q;"
        puts $netlist "  $flop ${prefix}_capture (.CLK(clk), .D(${prefix}_n$stages), .QN(${prefix}_q));"
        dict set chain_of $chain [list $cell $spacing]
        incr chain
    }
}
puts $netlist "endmodule"
close $netlist

read_verilog $out_dir/chains.v
link_design chains

# PLACEMENT
# One row per chain, 1.08 um apart; the wire between two stages is the spacing alone.
set longest [expr {([lindex $spacings end] * ($stages + 1)) + 20}]
set height [expr {1.08 * ($chain + 2)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $longest $height] -core_area [list 0 0 $longest $height]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc put {name x y} {
    set inst [$::block findInst $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
dict for {index setting} $chain_of {
    lassign $setting cell spacing
    set y [expr {1.08 * ($index + 1)}]
    put c${index}_launch 1.0 $y
    for {set stage 1} {$stage <= $stages} {incr stage} {
        put c${index}_r$stage [expr {1.0 + $stage * $spacing}] $y
    }
    put c${index}_capture [expr {1.0 + ($stages + 1) * $spacing}] $y
}
create_clock -name clk -period 740 [get_ports clk]
set_input_delay 0 -clock clk [get_ports launch_d]

# MEASURE
# The kit's per-layer values, each layer in turn, at the slow corner without derates.
source $platform/setRC.tcl
set report [open $out_dir/repeater_chain.txt w]
# The launch column is the flop's clock to output with one spacing of wire on it.
puts $report [format "%-20s %-5s %10s %14s %12s %12s %10s" cell layer spacing_um stage_delay_ps ps_per_100um max_slew_ps launch_ps]
foreach layer $layers {
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    dict for {index setting} $chain_of {
        lassign $setting cell spacing
        # Stages 3 to 7 are clear of the launch flop and of the capture load.
        set first [get_pins c${index}_r3/A]
        set last [get_pins c${index}_r7/A]
        set rise [expr {[get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]}]
        set fall [expr {[get_property $last arrival_max_fall] - [get_property $first arrival_max_fall]}]
        set stage_delay [expr {max($rise, $fall) / 4.0}]
        set slew 0.0
        for {set stage 3} {$stage <= 7} {incr stage} {
            set pin [get_pins c${index}_r$stage/A]
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        set start [get_pins c${index}_r1/A]
        set launch [expr {max([get_property $start arrival_max_rise], [get_property $start arrival_max_fall])}]
        puts $report [format "%-20s %-5s %10.0f %14.1f %12.1f %12.1f %10.1f" $cell $layer $spacing $stage_delay \
            [expr {100.0 * $stage_delay / $spacing}] $slew $launch]
    }
}
close $report
puts [read [open $out_dir/repeater_chain.txt]]
