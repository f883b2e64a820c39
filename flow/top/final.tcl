# Top final layout

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top eco $repair_corners

# Write the layout, the netlist and the parasitics
save_stage final
write_verilog -remove_cells $fill_cells $::out_dir/final.v
write_spef $::out_dir/final.spef

# Check the rules once more and report
# Pairs of fixed shapes are left out, as the router leaves them, because the
# signal blockages over the SRAMs lie on their supply straps by design.
drt::check_drc -output_file $::out_dir/final_drc.rpt -fixed_pairs off
write_stage_checks rxbf_top final [routed_checks $::out_dir/final_drc.rpt]
