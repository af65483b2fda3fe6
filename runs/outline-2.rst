Taller partitions: one utilization rule at both levels
=====================================================

Run signoff-6 measured the routed partition at 67.6% and the top's north
strip at 57.3%, by two rules. The partition had been sized for 56% of its
synthesized area, before scan flops, the clock tree and repair grew it by a
factor of 1.20. The strip had been sized for 58% of its routed area and was
measured over the strip alone, without the top's cells in the south band.
By the one rule now in *Ashore-DRD specification*, section "Utilization",
signoff-6 reads 67.6% for the partition and 59.4% for the top, both over
the 58% limit.

Change
------

* Both outlines are sized for 56% of the routed cell area, the partition's
  as 1.20 times its synthesized area and the top's as 1.41 times. The
  partition is 731.28 x 1,344.80 um (1,190.64 um before) and the block
  3,053.76 x 1,633.44 um (1.87:1, 2.08:1 before).
* The utilization script counts every standard cell of the level but fill
  and decap over the core less macros and halos, with the band, channels
  and margins as the partitions' halo at the top. It fails under 54% and
  over 58%, and was seen to fail on a sparse and a dense partition.
* The top's trees behind a gate stop at the balance step nearest their
  target and log each step.
* The sign-off feed points follow the taller partition (rows at 21.10,
  672.40 and 1,320.70 um in the partition, 43.78, 695.08, 1,343.38 and
  1,498.33 um in the top).

The outline change was reviewed independently of its design, against the
documents, the scripts and this run. Six minor faults were found and
fixed: the targets table still gave 56% alone, the floorplan check measured
the strip by the old rule, a rounding floor left the top's core one site
narrow, the derivation did not state the east halos' 446 um2 inside the
core, the design review had no row for the change, and several quoted
figures were off by rounding or from an older synthesis.

Result
------

Both levels were built to GDS from the sources of commit c1b73fc, with
the earlier scan stitching and synthesis settings, and each was given a
whole sign-off run without recording figures.

.. code-block:: text

   utilization drd_port core 56.3% cells 371894 um2 free 660121 um2
   utilization drd_top north_strip 55.8% cells 313026 um2 free 560537 um2
   lclk slow insertion 2.632 skew 0.340 pins 13266
   trunk slow window 0.009 gates 6
   idle_power workload 76.978 mW idle 4.139 mW ratio 5.4% annotated 100.0% 100.0%
   SIGNOFF FAIL drd_port (not signed off): 29 passed; failed: record
   SIGNOFF FAIL drd_top (not signed off): 29 passed; failed: levels, record

The only failures are the record check, whose figures (die and core area,
the top's setup slack and wire length) moved by more than 2% from
runs/signoff.csv as the outline changed, and at the top the partition's
report that failed on it. DRC, LVS, antennas, IR and timing passed at both
levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - outline-2
   * - partition die (um)
     - 731.28 x 1,190.64
     - 731.28 x 1,344.80
   * - block die (um)
     - 3,053.76 x 1,469.44 (2.08:1)
     - 3,053.76 x 1,633.44 (1.87:1)
   * - utilization by the one rule, partition / top
     - 67.6% / 59.4%
     - 56.3% / 55.8%
   * - partition setup / hold (ns)
     - +1.381 / +0.116
     - +1.342 / +0.115
   * - top setup / hold (ns)
     - +0.350 / +0.086
     - +0.668 / +0.093
   * - LCLK insertion / skew (ns)
     - 2.575 / 0.502
     - 2.632 / 0.340
   * - flat hold, fast corner, shift (ns)
     - +0.038
     - +0.033
   * - trunk window, slow (ns)
     - 0.035
     - 0.009
   * - standard-cell power with all windows closed
     - 5.6%
     - 5.4%

The taller partition's own tree is later (2.29 to 2.43 ns at the slow
corner), the top's trees meet it, and the LCLK skew fell by 0.16 ns. The
worst flat hold path in shift is now an AHB input into an HCLK flop, not a
scan input. The flat figures here use the flow's nominal parasitics; later
runs read sign-off's corner parasitics.

.. image:: outline-2-drd_top.png
