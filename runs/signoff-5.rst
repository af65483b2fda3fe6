Clean checkout, turned ring macros
==================================

``make signoff`` was run on a fresh clone of commit a069704 with an empty
build folder, beside the locked limits, so that the lock was compared. It
rebuilt both levels from the RTL to GDS, ran the whole sign-off of the
partition and then of the top, the project's target scripts, and wrote the
hand-off views. The sign-off reports are in ``signoff-5-drd_port.txt`` and
``signoff-5-drd_top.txt``.

Result
------

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_slow_func setup wns 0.631 failing_endpoints 0
   flat_fast_func hold wns 0.093 failing_endpoints 0
   flat_fast_shift hold wns 0.021 failing_endpoints 0
   lclk slow insertion 2.426 skew 0.359 pins 13266
   hclk slow insertion 2.476 skew 0.003 pins 71
   trunk slow window 0.010 gates 6
   gated_share lclk flops 13240 gated 12603 share 95.2%
   idle_power workload 76.164 mW idle 4.108 mW ratio 5.4% annotated 100.0% 100.0%
   utilization drd_port core 67.6%
   FAIL utilization drd_top: north_strip at 50.2%, target 56%
   scan_shift chain lengths 652 652 652 649 652 652 652 649 652 652 652 649 652 652 652 649 2820 71
   check four_state: PASS
   targets: 7 passed, 1 failed
   signoff: failed: targets

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (upright)
     - signoff-5 (turned)
   * - block die (um)
     - 3,368.64 x 1,390.72 (2.42:1)
     - 3,053.76 x 1,492.40 (2.05:1)
   * - partition setup / hold (ns)
     - +0.449 / +0.091
     - +1.381 / +0.116
   * - top setup / hold (ns)
     - +0.094 / +0.074
     - +0.062 / +0.113
   * - flat setup (slow) / hold (fast, shift) (ns)
     - +0.362 / +0.044
     - +0.631 / +0.021
   * - IR drop, partition / top
     - 0.105% / 0.245%
     - 0.110% / 0.216%
   * - LCLK insertion / skew (ns)
     - 2.799 / 0.456
     - 2.426 / 0.359
   * - trunk window at the regional gates (ns)
     - 0.046
     - 0.010
   * - gating-check slack on the partition enables, setup (slow) / hold (fast) (ns)
     - 5.32 / 0.82
     - 5.52 / 0.71
   * - standard-cell power with all windows closed
     - 5.8%
     - 5.4%
   * - top north strip utilization
     - 44.5%
     - 50.2%
   * - cell area, partition / top (um2)
     - 372,872 / 312,035
     - 370,595 / 309,335

The top's setup margin fell by 32 ps and the flat hold margin in shift by
23 ps; both still pass with the margins of the specification. The top
strip's utilization is the one target that stays open (signoff/pending),
after three floorplans that missed it (runs strip-1 and outline-1).

The kit's antenna deck, made stricter as in run signoff-4, was run once by
hand on this run's top GDS and found no violation.

Not run here: the release through CI, which ran on the same commit apart
from the run records and passed (``ci: 8 passed, 0 failed``).
