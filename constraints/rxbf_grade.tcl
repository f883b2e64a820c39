# Proustite-RXBF speed grades: the clock periods that both levels' constraints take
#
# RXBF_GRADE names the grade: 150 (clk at 150 MHz, the product and the sign-off of record, also where the variable
# is unset or empty) or 165 (clk at 165 MHz, for a 33 MS/s ADC). Both levels' functional constraints read the
# period here and derive every budget that it moves, so that the two grades' constraints are the same files with
# another period. axi_aclk runs at half the frequency of clk, from the same source with rising edges aligned. tck
# (20 MHz) and scan shift (25 MHz) are the same at both grades.
# func_period keeps the grade's clk period where a scan shift mode sets clk_period to its own.
set rxbf_grade 150
if {[info exists ::env(RXBF_GRADE)] && $::env(RXBF_GRADE) ne ""} { set rxbf_grade $::env(RXBF_GRADE) }
switch -- $rxbf_grade {
    150 { set clk_period 6.666 }
    165 { set clk_period 6.060 }
    default { error "rxbf_grade.tcl: RXBF_GRADE is '$rxbf_grade', a grade is 150 or 165" }
}
set func_period $clk_period
set axi_period [expr {2 * $clk_period}]
set tck_period 50.0
