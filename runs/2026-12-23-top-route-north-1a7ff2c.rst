Top routing, capacity of the north strip
========================================

Runs ``2026-12-23-top-route-north-c024ccd`` to ``2026-12-23-top-route-north-1a7ff2c`` followed the overflow left in the
top's north strip once the channels were clear. The worst area lay over and beside the table SRAMs:

.. code-block:: text

   8451 gcells over capacity; up to 433% near (2649.6, 1281.6) um
   cut x=2234: 714 nets    cut x=2500: 430 nets    cut x=2800: 464 nets

The table SRAMs close Metal1 to Metal4, so across an SRAM the top had only Metal5 and the 43 um above and below it, and
beside them 162 um of Metal3 and Metal5, about 520 tracks after the reserves. 714 nets crossed the middle of the die.
A route with no reserve at all fitted globally (13 gcells) but left 1,609 violations after detailed routing, so the
die needed room, not a looser router. The changes, each judged at global routing:

.. list-table::
   :header-rows: 1

   * - Change
     - Gcells over capacity
     - Tracks over
   * - Port buffers (from the previous record)
     - 8,451
     - 22,373
   * - Metal5 over each partition's SRAM 0 left to the top
     - 2,379
     - 7,670
   * - Delay bank 1 at the east end of its stack
     - 2,570
     - 7,920
   * - North logic band from 6 to 24 rows (die 4570.08 x 1523.34 um)
     - 453
     - 2,204
   * - ``adc_*`` pins kept level with band A
     - 1,182
     - 4,378
   * - Pins spread again, columns of 60.48 um, logic band of 22 rows (die 4581.60 x 1527.12 um)
     - 371
     - 802
   * - Placement density 0.5 in place of 0.7
     - 921
     - 2,018
   * - Density 0.7, 15% reserve on Metal3 at the top
     - 24
     - 30

With the Metal5 band in place, the second global route after repair detoured a two-pin net of ``u_regs`` over
4,716 um and missed setup by 6.07 ns, which is what an overfull strip does to timing. The taller logic band cleared the
strip, and the west column then overflowed upright, because the aligner carries 230 bits up and down it to partition
0's band A. Pins kept level with band A made it worse, since the aligner then had to fit in 61 um by 400 um; a wider
column fixed it. A lower placement density spread the top's logic east and west and lengthened its wires, so it was
taken back. The last step lowered the Metal3 reserve at the top alone, where the wires are long and few gcells hold many
pins. The outline now uses 6.997 mm2 of the 7.0 mm2 allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route of the top
     - Last
   * - Gcells over capacity
     - 6,652
     - 24
   * - Setup WNS at global routing, slow (ns)
     - -0.202
     - 0.417
   * - Router DRC violations
     - not routed
     - 0
   * - Setup WNS after routing, slow / fast (ns)
     - 
     - 0.516 / 2.212
   * - Hold WNS after routing, slow / fast (ns)
     - 
     - 0.376 / 0.125

Moving delay bank 1 gained nothing alone and was kept, because it leaves the middle of the north strip open. The
partition's band costs it Metal5 in its column over SRAM 0, and its own overflow stayed at 12 to 28 gcells. The drop on
the grid and the antennas in the GDS (the kit's stricter deck) were not checked.
