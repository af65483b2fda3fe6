Candidate run on the final outline, and the top rebalanced (balance-1)
=====================================================================

``make signoff`` was run on a fresh clone of commit d879aae with an empty
build folder, beside the locked limits. It was the first full run with
every change of the closure: the taller partitions, synthesis that names
array bits as sign-off reads the RTL, the top's scan segments in front of
the partition chains, the partition's views written from sign-off's corner
parasitics, the flat targets on the layout netlists, and the hand-off with
its read-back.

.. code-block:: text

   drd_port: die 731.28 x 1338.24 um, core 720.96 x 1326.78 um, 351 rows
   drd_top: die 3053.76 x 1626.88 um, core 3049.92 x 1617.84 um, 428 rows
   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL drd_top (not signed off): 28 passed; failed: equiv, rtl; not applicable: frozen, rebuilt, faults, record
   targets: 8 passed, 0 failed
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   signoff: failed: signoff-top

The top failed the equivalence and RTL comparisons on one item each:

.. code-block:: text

   fail macros: 16 of 1056 macro inputs differ from the synthesised netlist: u_port3/scan_in[0], ...
   error registers: 1 of 2892 registers' next states are undecided, with differences elsewhere: u_merge.u_pair_check.result_collide_q

The partitions' scan inputs are now driven by the last flop of a top scan
segment instead of the top's scan input pins, so they differ from the
synthesized netlist and the RTL even with ``scan_en`` at 0. The partition
reads them only in shift. The top's sign-off configuration now holds them
at 0 with ``scan_en``, with that reason. Both checks then passed on a layout
with the same stitching, and the undecided register rests on random cycles
as before (``1 of 9862 compare points rest on 20000 random cycles``).

The run also showed the hold margin of the flat netlists thin at the fast
corner: 18 ps in function and 14 ps in shift, on paths from the top's scan
inputs into the first flops of the segments, which sit on the store tree.
That tree arrived 0.15 ns later against the taps once routed and extracted
at the slow corner than the tree step had estimated, and the bank tree
0.05 ns. The skew was 0.459 ns.

Run balance-1 rebuilt the top in the same checkout with the store and bank
trees matched to a target earlier by those amounts, and repeated the
sign-off extraction and the flat targets on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7
     - balance-1
   * - balance buffers, store / bank / HCLK tree
     - 2 / 6 / 15
     - 1 / 5 / 15
   * - LCLK insertion / skew, slow (ns)
     - 2.623 / 0.459
     - 2.487 / 0.325
   * - flat setup, slow, function (ns)
     - +0.443
     - +0.583
   * - flat hold, fast, function / shift (ns)
     - +0.018 / +0.014
     - +0.060 / +0.046
   * - trunk window, slow / fast (ns)
     - 0.031 / 0.021
     - 0.026 / 0.017

Other figures of signoff-7: partition setup +1.363 ns and hold +0.126 ns at
sign-off, top +0.443 and +0.087 ns; IR drop 0.115% and 0.232%; utilization
56.1% and 55.7%; gated share 95.2%; idle power 5.5%; chains of 779 (16),
776 and 71 flops. The stricter antenna deck, run by hand on its top GDS,
found no violation. Balance-1 was not given a whole sign-off; the release
run is.
