# Router commands of the layout flow

# Repair timing on the detailed routes, rerouting what changed
proc repair_on_routes {hold_margin rules_file drc_report} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_file] \
        -route_args [list -output_drc $drc_report]
}

# Write the failing paths of the loaded corners as JSON
proc write_failing_paths {count file} {
    report_failing_paths -max_count $count -file $file
}

# Count open and dangling wires
proc count_wiring_faults {} {
    return [check_wiring]
}
