Abstract routing, 2026-12-24
============================

The partition's abstract now obstructs Metal2 to Metal4 whole less a window round each signal pin, the top's route
stage stops on a partition pin that its wires could reach only through the partition's obstructions, and the top's
abstract was routed as a macro in a chip die. The runs started from commit df70b89 with the flow's changes of the day
on top: ``make THREADS=4 final-top gds-top``, ``make views``, then ``make check-handoff``, ``make chip-route-trial``,
``make check-chip-route``, ``make check-pin-entry``, ``make check-floorplan``, ``make flow-gate`` and ``make
check-cts-gate``, all at 4 threads. All of them passed.

How the router treats a block's obstructions
--------------------------------------------

Neither the router's help nor its messages name a setting that makes it honour or ignore a block's obstructions at the
block's own pins. Its behaviour was read off scratch sessions, each with one partition placed in a die 100 um larger on
every side and nets from the die's edge to partition pins.

.. list-table::
   :header-rows: 1

   * - What covers the pin
     - Router
   * - The partition's own obstruction (release abstract, Metal2 to Metal4 whole), pin at the edge
     - Routed, no violation and no message
   * - The same, pin moved 0.5 um inside the edge
     - Stops: the pin has no access point
   * - A routing obstruction of the design, pin off the track grid
     - Warns that the pin can be entered only through a routing blockage, and counts a violation where
       the obstruction reaches past the block's edge
   * - A routing obstruction that belongs to the instance, or repeats one of the block's own rectangles
     - Warns or says nothing, and routes through it
   * - Any routing obstruction, pin on its track at the edge, as every partition pin lies in the top
     - Routed along the track, no message
   * - Any obstruction over a tap inside the block
     - Reached from TopMetal1 through TopVia2, the via's metal lying inside the tap

So the router can't be told to refuse a block pin on its track at the block's edge. The top's route stage and the chip
route trial therefore check each block pin on a net for an obstruction of its layer within the layer's spacing
(``check_block_pin_windows``) and stop there. They also lay the block's obstructions on the layers of its signal pins
over each instance as routing obstructions of the design, merged and one database unit smaller on each side so that
none repeats the block's own, and stop where the router warns or finds no access (``hold_to_block_obstructions``,
``check_pin_entry`` in the router's commands). The copies are taken out again after the detailed route.

Partition abstract
------------------

The partition's layout came out byte for byte the release's (``final.odb`` sha256 7c1209e4), and only its abstract
changed. Each window is the pin grown by the layer's spacing, 0.21 um, within the outline.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins
     - Obstructed
     - Rectangles
   * - Metal2
     - 69, north edge
     - 100.00%
     - 71
   * - Metal3
     - 518, west and east edges
     - 99.98%
     - 519
   * - Metal4
     - 49, north edge
     - 100.00%
     - 51

Top
---

The top was laid out again on the new abstract (``final.odb`` sha256 453f1ec4, the same in each of three rebuilds
from floorplan). Its route stage found all 636 partition pins on nets with their room
clear, laid 2,564 obstructions over the four partitions, got no warning from the router's entry check and took the
copies out before saving. On the release abstract the same stage stops at once: "636 of the pins of rxbf_partition
on nets lie under or within spacing of an obstruction of their layer".

.. list-table:: Top after the ECO stage, against the release layout
   :header-rows: 1

   * - Figure
     - Release (2026-12-24-eco-stage-4103ec5)
     - This run
   * - Setup slack at slow
     - 0.307 ns
     - 0.538 ns
   * - Hold slack at fast
     - 0.113 ns
     - 0.112 ns
   * - Global route over capacity
     - 86 gcells
     - 12 gcells
   * - Router violations, unrouted nets, antenna faults
     - 0, 0, 0
     - 0, 0, 0
   * - Cell area without fill
     - 195,904 um2
     - 197,579 um2
   * - Mean ``clk`` arrival at the registers, slow
     - 4.735 ns
     - 3.853 ns

The placement changed with the new abstract, and the ``clk`` tree with it: the same scripts on the release abstract
gave another placement. The flow gate, the floorplan check and the clock windows gate's bad input pass on the new
layout. The runs used 4 threads, where the release used 8.

The top's abstract now cuts each tap out of its strap with a window of TopMetal2's spacing (2 um). Its other layers
are as before: Metal1 to Metal5 whole less the pin windows (1, 117, 503, 61 and 1 rectangles), TopMetal1 under its
shapes (1,206 rectangles) and TopMetal2 under its straps (62 rectangles). The read-back passed on it, with the new
check that no pin shape has an obstruction of its layer within the layer's spacing.

Chip route trial
----------------

The trial placed the top's abstract at (60, 60) um in a die of 4701.60 x 1647.12 um and routed 24 nets from the die's
edge: to the first, middle and last pin of the west and east sides on Metal3 and of the north side on Metal2 and on
Metal4, and to each of the twelve taps. The south side has no pins. The feeds were held to TopMetal2 and the signal
nets to their pin's layer.

.. list-table::
   :header-rows: 1

   * - Nets
     - Wire
     - Inside the outline
   * - 6 on Metal3, west and east
     - 60.36 um each
     - 0.20 um each, in the pin
   * - 6 on Metal2 and Metal4, north
     - 60.06 um each
     - 0.46 um each, in the pin
   * - 8 feeds, taps at 1/6 and 5/6
     - 835.54 to 873.12 um
     - TopMetal2, and TopMetal1 5.64 to 17.64 um at five of them
   * - 4 feeds, taps at 1/2
     - 2359.02 to 2385.02 um
     - TopMetal2, and TopMetal1 25.64 um at one of them

The router left no violation, the check of the design rules after the copies were taken out found none, and no wire is
open. The router warned that four feeds keep metal patches of over 512 squares, which a sign-off can refuse.

On the release abstract the trial stops before routing on the twelve taps, whose strap met their ends. Run without the
window check, the router left 4 spacing violations on TopMetal2, at the 1/6 taps of the VDD and VSS straps next to
the north edge.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make check-pin-entry``
     - Partition abstract with ``clk`` and 0.5 um round it obstructed on Metal2; the top laid out to the route stage
       on it and on the abstract as built
     - As built routed; the bad one stopped in the route stage: "1 of the pins of rxbf_partition on nets lie under or
       within spacing of an obstruction of their layer (first: u_part0/clk on Metal2)"
   * - ``make check-chip-route``
     - Top abstract with Metal3 obstructed whole
     - As built routed; the bad one stopped: "6 of the pins of rxbf_top on nets lie under or within spacing of an
       obstruction of their layer"
   * - ``make check-handoff``, new cases
     - One pin (``irq``) obstructed; a 0.1 um sliver beside ``irq`` that closes its window
     - Both failed the read-back, the sliver by the new spacing check alone

Not tried
---------

- A router other than the flow's, and feeds as wide straps from a chip grid. The feeds were single wires.
- The block turned or flipped in the die; only R0 was routed.
- The ECO stage's reroutes are not held to the partitions' copied obstructions (422 nets rerouted in this run), and
  the route stage's check stands for them.
- The sign-off and the project's other checks on the new top layout (flat timing, clock skew, timer correlation,
  drop, scan shift) were not run.
