source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef $out/work/abstract_raw.lef

# Ports and outline for the read-back check
set ports [open $out/work/ports.txt w]
set die [$block getDieArea]
puts $ports [format "die %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
foreach term [$block getBTerms] {
    puts $ports "port [$term getName] [$term getIoType] [$term getSigType]"
}
close $ports

# NETLISTS
# Tap, fill and decap cells have no Liberty view, so the logical netlist leaves them out.
write_verilog -remove_cells [concat $fill_masters $tap_master] $out/urchin_dca.v
write_verilog -include_pwr_gnd $out/urchin_dca_physical.v
