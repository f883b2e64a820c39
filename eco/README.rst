Metal-only changes
==================

A change in metal alone on the released top is placed here as two files with the same name: ``NAME.patch``, the
change to the repository, and ``NAME.tcl``, its mapping onto the top's spare cells, built on the procedures in
``flow/common/eco_metal.tcl``. *Proustite-RXBF integration*, section *Functional changes*, describes both and the
targets that build and sign off the change.

The folder holds no change at present. BEAM_SAT, the change made in metal on release 1.3, is part of the RTL from
release 1.4 on.
