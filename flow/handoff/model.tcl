source [file join [file dirname [info script]] common.tcl]

# One corner a run: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
load_timing $::env(HANDOFF_SDC)
write_timing_model -library_name urchin_dca_$corner -cell_name urchin_dca $out/urchin_dca_$corner.lib
