# Synthesis with stages for equivalence

# Take the stages folder off the command line
set stages_dir ""
foreach word $argv {
    regexp {^stages=(.*)$} $word -> stages_dir
}
if {$stages_dir eq ""} { error "equiv_synth.tcl: stages=DIR is missing" }

# Run the flow's synthesis script with -stages added to synthesize
# The stages only guide the checker and leave the netlist as the flow writes it.
rename synthesize synthesize_plain
proc synthesize {args} { synthesize_plain {*}$args -stages $::stages_dir }
source [file join [file dirname [info script]] synth.tcl]
