Spare cluster trials, 2026-12-24, on commit 92b2033
===================================================

These runs led to the arrangement of *Spare cells at lower cost*. All ran at 4 threads. The overflow is the flow's
own count after the route stage's repairs (``global_checks.rpt``), or the same global route rerun by a scratch script on
a saved clock tree stage where only that stage was laid out. *Cost of the spare cells, traced on the release 1.1 and
1.2 layouts* places the spots named here.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one before
     - Partition gcells over
     - Top gcells over
     - Outcome
   * - Release 1.2 rebuilt
     - none
     - 40
     - 45
     - the partition's final DEF byte for byte that of the release
   * - Compact clusters
     - four rows, each tie cell among its pins, a clock gate a cluster, sites 30 um clear of the macros
     - 23
     - not run
     - clusters still dropped on a finished global placement
   * - Compact clusters, 50 um clear
     - clearance 50 um
     - 44
     - not run
     - P1 grew to 36 gcells with no cluster within 84 um of it: worse, set back to 30 um
   * - Laid before placement
     - clusters laid ``FIRM`` before the global placement
     - stopped
     - not run
     - DPL-0033: 64 spares outside the rows, then 104 under placement blockages; rows clamped and blockages kept
       20 um clear
   * - Laid before placement, clamped
     - as above
     - 18
     - 29
     - routed to final, 0 violations; the partition's sign-off run on it was stopped once the next run beat it, with
       every check that had finished passed (hold +0.101 ns, setup +0.249 ns)
   * - Same, 50 um clear, scratch
     - clearance 50 um
     - 27
     - 21
     - not adopted
   * - Fewest sites, 40 um apart
     - sites taken one by one, each reaching the most points still out of reach
     - 17
     - stopped
     - DPL-0033 at the top: two clusters overlapped, since the top's rows come in segments and the last row of a
       cluster took the remainder of its cells
   * - Fewest sites, 60 um apart, scratch
     - sites 60 um apart
     - 27
     - 11
     - not adopted
   * - Fewest sites, 40 um apart, even rows
     - the rows of a cluster filled evenly, each row in the segment that holds the site
     - 16
     - 17
     - adopted, run F of *Spare cells at lower cost*

The partition's spot P1, at the mouth of ``fifo[1]``'s pin edge, moves between 14 and 36 gcells from one placement to
the next, also where no cluster lies within 80 um of it, and it held 16 gcells at release 1.1 with no spares at all.
A single run can therefore not tell a setting that helps there from one that does not, and no setting was chosen on
P1 alone. The top's spot T1, at the west end of ``u_delay1``, held 16 to 18 gcells in every run with the spares and 5
at release 1.1.
