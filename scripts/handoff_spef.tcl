# Hand-off parasitics

source [file join [file dirname [info script]] .. flow common setup.tcl]
set level [env_or LEVEL ""]
set handoff_dir [env_or HANDOFF_DIR ""]
if {$level eq "" || $handoff_dir eq ""} {
    error "set LEVEL and HANDOFF_DIR"
}
file mkdir $handoff_dir
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_rc {slow "max RC" typ "nominal RC" fast "min RC"}

# Load the final layout as the flow times it
# The constraints set the cut resistances that the extraction reads.
start_session
read_libraries $level
read_db $::out_dir/final.odb
read_constraints

# Extract as the flow does, then write the nominal extraction once
extract_corner_parasitics
close [file tempfile nominal rxbf_nominal.spef]
write_spef $nominal

# Write each corner's copy with its capacitance scaled and a note of where the factor comes from
foreach corner {slow typ fast} {
    set factor [dict get $::corner_capacitance $corner]
    set spef $handoff_dir/${level}_$corner.spef
    close [file tempfile scaled rxbf_$corner.spef]
    write_scaled_spef $nominal $scaled $factor
    set in [open $scaled]
    set out [open $spef w]
    puts $out [gets $in]
    puts $out "// $level at [dict get $corner_names $corner] ([dict get $corner_rc $corner]), from its final layout"
    puts $out "// Extracted with the kit's nominal rules ($::rules_file), couplings grounded, then capacitance times $factor"
    puts $out "// as the sign-off makes its corners: the sign-off's corners check notes that the rules are nominal only and"
    puts $out "// that max and min RC are their capacitance times 1.12 and 0.88."
    fcopy $in $out
    close $in
    close $out
    file delete $scaled
    puts "handoff: wrote $spef, capacitance times $factor"
}
file delete $nominal

# Read each file back, which stops at a line that the reader can't take
foreach corner {slow typ fast} {
    read_spef $handoff_dir/${level}_$corner.spef
    puts "handoff: read back ${level}_$corner.spef"
}
