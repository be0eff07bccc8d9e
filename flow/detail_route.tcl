source [file join [file dirname [info script]] common.tcl]
load_stage 9_global_route
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROOT-PORT READY OUTPUTS
# On the extracted route of de1d4c2 rp3_ready missed its 300 ps output budget by 40.7 ps, on
# inverters of x3 that drive 20 to 38 fF of wire between the register and the output buffer.
# Every inverter on that stretch is set to x6, which gave +15.6 ps on the same route. It is
# done here, on the cells alone, because rerouting even those few nets globally took the
# clock nets around the crowding and put up to 450 ps of skew into the tree.
set block [ord::get_db_block]
set db [ord::get_db]
for {set port 0} {$port < 4} {incr port} {
    foreach inst [output_cone [[$block findBTerm "rp${port}_ready"] getNet]] {
        set master [[$inst getMaster] getName]
        if {[regexp {^INVx[0-9]+_ASAP7_75t_(.*)$} $master -> vt]} {
            $inst swapMaster [$db findMaster INVx6_ASAP7_75t_$vt]
            puts "port $port: [$inst getName] $master sized to INVx6_ASAP7_75t_$vt"
        }
    }
}
detailed_placement
check_placement

# DETAILED ROUTE
set route_options {}
if {[info exists ::detail_route_options]} {
    set route_options $::detail_route_options
}
detailed_route -output_drc $build/reports/10_detail_route.drc.rpt -verbose 1 {*}$route_options

# CLOCK DETOURS
# The router can still take a clock net far around the crowding, which puts the port registers
# behind it late. On the extracted route, such nets behind registers more than 20 ps after the
# mean are routed again within 1.2 times their pin span plus 10 um, as the ECO does. A branch
# of two sinks 65 um apart ran 138 um, one of four ran 293 um for 194 um.
source $::env(ECO_HOOK)
source [file join [file dirname [info script]] .. scripts port_registers.tcl]
source [file join [file dirname [info script]] .. scripts clock_nets.tcl]
source [file join [file dirname [info script]] .. scripts clock_detours.tcl]
extract_routed $platform/rcx_patterns.rules
set detours [detoured_clock_nets $block 20.0]
if {[llength $detours]} {
    global_route -allow_congestion
    global_route -start_incremental
    foreach name $detours {
        set net [$block findNet $name]
        set before [expr {double([[$net getWire] getLength]) / [$block getDbUnitsPerMicron]}]
        puts [format "routing %s again: %.1f um for a pin span of %.1f um" $name $before [pin_span $net]]
        bound_net_length $net [expr {1.2 * [pin_span $net] + 10.0}]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/10_detail_route.drc.rpt -verbose 1 {*}$route_options
    foreach name $detours {
        set net [$block findNet $name]
        set after [expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / [$block getDbUnitsPerMicron]}]
        puts [format "%s now %.1f um" $name $after]
    }
}

# ANTENNAS
# ASAP7 has no antenna rules, so this finds nothing unless the kit gains some.
set antennas [check_antennas -report_file $build/reports/10_detail_route.antenna.rpt]
puts "antenna violations: $antennas"

# PARASITICS
# Extraction refuses a layout with shorts; timing then falls back to the global routes.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "no extraction ($message), timing on global routes"
    estimate_parasitics -global_routing
}
report_stage 10_detail_route
save_stage 10_detail_route
