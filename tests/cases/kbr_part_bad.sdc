# ==============================================================================
# kbr_part_bad.sdc: constraint faults added to the partition's own
# ==============================================================================

unset_output_delay -clock clk [get_ports dr_valid]
set_false_path -from [get_ports bc_missing]
