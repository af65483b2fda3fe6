Clean checkout, SRAMs at the strip's ends: signed off
=====================================================

``make signoff`` was run on a fresh clone of commit 0e66094 with an empty
build folder, beside the locked limits. It rebuilt both levels from the RTL
to GDS, ran the whole sign-off of the partition and then of the top, the
project's eight target scripts and the hand-off. Every step passed. The
sign-off reports are in ``signoff-6-drd_port.txt`` and
``signoff-6-drd_top.txt``.

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_slow_func setup wns 0.622 failing_endpoints 0
   flat_fast_shift hold wns 0.038 failing_endpoints 0
   lclk slow insertion 2.575 skew 0.502 pins 13266
   hclk slow insertion 2.377 skew 0.003 pins 71
   trunk slow window 0.035 gates 6
   gated_share lclk flops 13240 gated 12603 share 95.2%
   idle_power workload 76.308 mW idle 4.246 mW ratio 5.6% annotated 100.0% 100.0%
   utilization drd_port core 67.6%
   utilization drd_top north_strip 57.3%
   scan_shift chain lengths 652 652 652 649 652 652 652 649 652 652 652 649 652 652 652 649 2820 71
   check four_state: PASS
   targets: 8 passed, 0 failed
   signoff: every level and target script passed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (upright, SRAMs beside the gap)
     - signoff-6 (turned, SRAMs at the ends)
   * - block die (um)
     - 3,368.64 x 1,390.72 (2.42:1)
     - 3,053.76 x 1,469.44 (2.08:1)
   * - block area (um2)
     - 4,684,800
     - 4,487,317
   * - partition setup / hold (ns)
     - +0.449 / +0.091
     - +1.381 / +0.116
   * - top setup / hold (ns)
     - +0.094 / +0.074
     - +0.350 / +0.086
   * - flat setup (slow) / hold (fast) (ns)
     - +0.362 / +0.044
     - +0.622 / +0.038
   * - IR drop, partition / top
     - 0.105% / 0.245%
     - 0.110% / 0.208%
   * - LCLK insertion / skew (ns)
     - 2.799 / 0.456
     - 2.575 / 0.502
   * - HCLK insertion / skew (ns)
     - 2.740 / 0.007
     - 2.377 / 0.003
   * - trunk window at the regional gates, slow / fast (ns)
     - 0.046 / 0.029
     - 0.035 / 0.017
   * - gating-check slack on the partition enables, setup (slow) / hold (fast) (ns)
     - 5.32 / 0.82
     - 5.48 / 0.76
   * - standard-cell power with all windows closed
     - 5.8%
     - 5.6%
   * - top north strip utilization
     - 44.5%
     - 57.3%
   * - cell area, partition / top (um2)
     - 372,872 / 312,035
     - 370,595 / 312,579

LCLK skew rose by 46 ps, because the report SRAMs' clock pins now lie at
the strip's ends, far from the trunk; it stays well inside 0.7 ns. The
flat hold margin in shift is 38 ps at the fast corner.

The kit's antenna deck, made stricter as in run signoff-4, was run once by
hand on this run's top GDS and found no violation.

Not part of this run: CI, which ran on the same commit and passed
(``ci: 8 passed, 0 failed``).
