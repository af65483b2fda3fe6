Clean checkout, upright ring macros
===================================

``make signoff`` was run once on a fresh clone of commit fb7ab7d, with an
empty build folder, after the target was extended to run the project's
target scripts and the hand-off after both sign-off runs. It rebuilt both
levels from the RTL to GDS and gave the same placed and routed layouts as
run signoff-3: the final DEFs of both levels were identical line for line.

Result
------

.. code-block:: text

   SIGNOFF PASS drd_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   trunk slow window 0.046 gates 6
   gated_share lclk flops 13240 gated 12603 share 95.2%
   idle_power workload 79.536 mW idle 4.576 mW ratio 5.8% annotated 100.0% 100.0%
   FAIL utilization drd_top: north_strip at 44.5%, target 56%
   scan_shift chain lengths 652 652 652 649 652 652 652 649 652 652 652 649 652 652 652 649 2820 71
   targets: 7 passed, 1 failed
   signoff: failed: targets

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - Cell area (um2)
   * - drd_port
     - +0.449
     - +0.091
     - 0.105%
     - 372,872
   * - drd_top
     - +0.094
     - +0.074
     - 0.245%
     - 312,035

The clone stood outside the folder where the locked limits are kept, so the
lock item was not applicable and the limits were not compared in this run.
Every hand-off view was written. The only miss is the top strip's
utilization, which run strip-1 had already shown to be bound by routing.

The sign-off command does not see antenna violations on nets that cross a
partition's edge, since a partition's abstract has no antenna values. The
kit's antenna deck, made stricter as the command's notes describe (a driver
that only a higher metal joins no longer counts as a diode), was run once by
hand on the top's GDS of this run and found no violation. It is not part of
``make signoff``.
