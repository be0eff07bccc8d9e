source [file join [file dirname [info script]] common.tcl]
load_timing $::env(HANDOFF_SDC)
set reports $out/drop

# GRID RESISTANCE
# The kit gives M8 and M9 no resistance, which stops the analysis, so both take the values
# of the extraction rules.
source $::env(HANDOFF_SETRC)
foreach layer {8 9} {
    set_layer_rc -layer M$layer -resistance [layer_resistance $::env(HANDOFF_RULES) $layer]
}

# STATIC DROP
foreach {net voltage} [list VDD $::env(HANDOFF_VDD) VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc $reports/$net.vsrc -voltage_file $reports/${net}_voltage.csv \
        -error_file $reports/${net}_unconnected.rpt
}
report_power > $reports/power.rpt
