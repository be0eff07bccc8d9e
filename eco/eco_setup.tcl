source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. scripts clock_nets.tcl]
set platform $::env(PLATFORM_DIR)
set patched $::env(KIT_ECO)
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

# PATCHED KIT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $patched/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$memory_master.lef

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [lsort [glob $patched/lib/asap7sc7p5t_*_${kit_corner}_nldm_*]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/$memory_master.lib
}

# FROZEN DATABASE
# The database carries its own copy of the cell views, banned masters included, so the
# banned instances stay readable until they are replaced.
read_db $::env(ECO_START)
set block [ord::get_db_block]

# CONSTRAINTS
# As in the flow's stages, with the patched wire estimates
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(FLOW_SDC)
set_false_path -from [get_ports scan_en]
source $patched/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells $delay_cells]
set_dont_use [get_lib_cells $layout_dont_use]
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}
source $::env(ECO_HOOK)
set_routing_layers -signal $signal_layers -clock $clock_layers

