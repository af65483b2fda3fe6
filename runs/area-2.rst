Development runs of the area measures
=====================================

These runs chose the measures of the specification's section "Area". Each
built a level from its netlist with one set of flow changes, in a build of
its own, and was measured with ``scripts/utilization.tcl`` and, where a
breakdown is given, with ``scripts/area_breakdown.py`` as in run area-1.
The top was built against release 3.0's partition views. Only run E9 was
also taken through sign-off, without the lock beside it. The netlists are
release 3.0's, and the flow is deterministic: run T1 repeated run T6 with
eight threads instead of four and gave the same layout area.

.. list-table:: Partition (release 3.0: 377,914 um2, 57.5%; goal 374,715 um2)
   :header-rows: 1
   :widths: 10 60 16

   * - Run
     - Changes
     - Cell area (um2)
   * - dev1
     - ties shared at every SRAM pin with a tie of its own, not kept whole;
       ``scan_en`` and ``lrst_n`` as trees of fanout 8
     - 379,652 (57.8%)
   * - dev2
     - ties shared at the pins that function never reads, kept whole;
       ``scan_en`` as a tree of fanout 8 and a false path in the flow
     - 377,754 (57.5%)
   * - E1
     - dev2 with the placement density at 0.62
     - 378,908 (57.6%)
   * - E2
     - dev2 with the tree held as it was after placement repair
     - 379,173 (57.7%)
   * - E3
     - E2 with the placement's repairs not kept
     - 378,293 (57.5%)
   * - dev4
     - dev2 with the tree sized by load, held until global route, and the
       placement's repairs not kept
     - 377,504 (57.4%)
   * - E5
     - shared ties alone
     - 375,367 (57.1%)
   * - E6
     - shared ties and the false path on ``scan_en``
     - 380,970 (58.0%)
   * - E7
     - shared ties, placement density 0.80
     - 375,441 (57.1%)
   * - E8
     - ties shared at every SRAM constant pin, kept whole
     - 376,947 (57.3%)
   * - P2
     - shared ties, the placement's repairs not kept
     - 378,823 (57.6%)
   * - E9
     - shared ties, clock leaves aimed at 150 ps
     - 372,224 (56.6%)

.. list-table:: Top strip (release 3.0: 327,093 um2, 58.3%; goal 322,379 um2)
   :header-rows: 1
   :widths: 10 60 16

   * - Run
     - Changes
     - Cell area (um2)
   * - dev1
     - ties shared at every SRAM pin, not kept whole; ``scan_en`` and the
       LCLK reset as trees of fanout 8
     - 324,086 (57.8%)
   * - dev2
     - shared ties kept whole; ``scan_en`` as a tree of fanout 8 and a false
       path in the flow
     - 319,490 (57.0%)
   * - dev2b
     - dev2 with the placement's repairs not kept
     - 318,725 (56.8%)
   * - T5
     - shared ties and the tree, without the false path
     - 320,434 (57.2%)
   * - T6, T1
     - shared ties alone (four and eight threads)
     - 320,550 (57.2%)
   * - T9
     - the committed measures (dev2's)
     - 319,490 (57.0%)

Ties. In dev1 placement repair split every shared tie again (``RSZ-9912``,
565 ties added in the partition), so the ties in dev2 and later are kept
whole through repair. Sharing saved 3,353 um2 in the partition and 1,713
to 1,727 um2 at the top in every run that kept them whole (E5, E9, T9).

``scan_en``. In the partition the tree came back to 471 to 503 repeaters
whatever was done with it: placement repair took buffers out of it and put
others in, the repair after the clock tree rebuilt it with inverter pairs,
and held until global route it was split there for slew. The false path on
``scan_en`` cost the partition 5,603 um2 (E6 against E5): its hold buffers
rose from 3,545 to 5,748 um2 and its ``scan_en`` tree from 472 to 568
repeaters. At the top the tree with the false path came to 561 repeaters
(3,759 um2) against release 3.0's 721 (5,583 um2), and without the false
path its run (T5) saved only 116 um2 more than the ties alone. The
measure is taken at the top alone.

Clock leaves. Aimed at 150 ps, the partition's tree came to 561 buffers
(5,998 um2) against release 3.0's 741 (8,925 um2), with 220 leaves at
fanout 8 (88 in release 3.0). In E9's sign-off run every group up to IR
drop passed except LVS, whose GDS was left from an earlier run in that
build. Its power with the workload was 15.073 mW against 15.733 mW, the
clock tree's share 2.001 against 2.592 mW. ``scripts/spare_slack.tcl`` on
it gave 70.7% of the peak picker's inputs covering the control patch
(61.6% in release 3.0), worst slack 1.282 ns (0.955 ns).

Placement. Spreading the partition to 0.62 (E1) cost 1,154 um2, and
packing it to 0.80 (E7) changed 74 um2. Leaving the placement's repairs to
placement repair moved the partition by -880 um2 (E3 against E2) and
+3,456 um2 (P2 against E5) and the top by -765 um2, so it was not taken.

The rest of the area follows placement. Against release 3.0, the top in T1
lost 1,727 um2 of ties and another 4,816 um2 in repair, hold and clock
buffers, and the partition in E6 gained 5,603 um2 for one constraint. The
measures' estimates in "Area" therefore count only the ties, the clock
leaves and the ``scan_en`` tree.
