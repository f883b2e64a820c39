The chip's view against release 1.0, 2026-12-24, layouts of commit 00cd31d
===========================================================================

Release 1.0 was rebuilt from its commit with ``make release-1.0`` (``git archive c3a1be4`` into ``build/release-1.0``,
then its own ``make gds`` at 8 threads), and its final DEFs came out byte for byte the released ones. ``make frozen``
then held the release 1.1 layouts to them.

The partition's final DEF equals release 1.0's, so the sign-off's ``frozen`` check, which refuses a start equal to the
final layout, was not run on it. The target prints the equality instead:

.. code-block:: text

   frozen: rxbf_partition final DEF equals release 1.0's, sha256 606645614a06c954

The top ran in its own configuration, ``signoff/rxbf_top_frozen.toml``, which includes ``signoff/rxbf_top.toml`` and
adds a ``[frozen]`` table with the release's final DEF as the start and ``keep = ["ports", "pins", "pin_order",
"outline"]``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 18 s
   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 2595, cells_removed 3146, cells_resized 1499, cells_moved 7931, nets_rerouted 12580

Only the frozen check ran (``--only frozen``, verdict SIGNOFF PARTIAL by design), since the top's whole sign-off ran
on the same layout as run 2026-12-24-top-signoff-00cd31d. The same check passed on the layout of commit 0b355ef, the
first with the new clock tree, before the partition's abstract changed. What changed inside the outline for your chip
is listed in *Proustite-RXBF integration*, section *Changes against release 1.0*.
