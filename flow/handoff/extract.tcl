source [file join [file dirname [info script]] common.tcl]

# The extraction rules hold one process corner, so every timing corner reads the same SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/urchin_dca.spef
