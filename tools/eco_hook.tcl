# The frozen route has shorts, which stop a plain extraction; here the timer takes the
# parasitics with the faults reported as warnings.
proc extract_routed {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
