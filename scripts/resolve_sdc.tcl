# ==============================================================================
# resolve_sdc.tcl: standalone constraints of a routed level
# ==============================================================================

# The project's constraints place the port budgets at the mean clock arrival
# of the built tree, which a helper of the sign-off command computes when the
# SDC is read. The views get the constraints as they then stand, with every
# reference pin and value written out, so that they read without the helper.

foreach library $::env(RESOLVE_LIBS) {
    read_liberty $library
}
read_verilog $::env(RESOLVE_NETLIST)
link_design $::env(RESOLVE_TOP)
read_spef $::env(RESOLVE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(RESOLVE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(RESOLVE_OUT).new
file rename -force $::env(RESOLVE_OUT).new $::env(RESOLVE_OUT)
puts "resolved [file tail $::env(RESOLVE_SDC)] into $::env(RESOLVE_OUT)"
