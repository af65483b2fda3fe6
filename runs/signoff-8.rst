Release 1.0: clean checkout of commit 794de8b
=============================================

``make signoff`` was run on a fresh clone of commit 794de8b (release 1.0) with
an empty build folder, beside the locked limits. It rebuilt both levels from
the RTL to GDS, signed off the partition, wrote its views from sign-off's
corner parasitics, built and signed off the top, ran the project's eight
target scripts, wrote the hand-off and read its constraints back. Every
step passed. The sign-off reports are in ``signoff-8-drd_port.txt`` and
``signoff-8-drd_top.txt``, the trunk reports in ``signoff-8-trunk.txt`` and
the hand-off manifest in ``signoff-8-manifest.tsv``.

.. code-block:: text

   drd_port: die 731.28 x 1338.24 um, core 720.96 x 1326.78 um, 351 rows
   drd_top: die 3053.76 x 1626.88 um, core 3049.92 x 1617.84 um, 428 rows
   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_slow_func setup wns 0.583 failing_endpoints 0
   flat_fast_shift hold wns 0.046 failing_endpoints 0
   flat_fast_func hold wns 0.060 failing_endpoints 0
   lclk slow insertion 2.487 skew 0.325 pins 13266
   hclk slow insertion 2.517 skew 0.006 pins 71
   trunk slow window 0.026 gates 6
   trunk fast window 0.017 gates 6
   gated_share lclk flops 13240 gated 12603 share 95.2%
   idle_power workload 76.432 mW idle 4.195 mW ratio 5.5% annotated 99.8% 99.8%
   utilization drd_port core 56.1% cells 368922 um2 free 657395 um2
   utilization drd_top north_strip 55.5% cells 311023 um2 free 560660 um2
   scan_shift chain lengths 779 779 779 779 779 779 779 779 779 779 779 779 779 779 779 779 776 71
   check four_state: PASS
   targets: 8 passed, 0 failed
   handoff: 40 views and MANIFEST.tsv in /work/rel/build/handoff
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   signoff: every level and target script passed

Each hand-off SDC was read back by ``make handoff-readback`` in a plain
OpenSTA session of its own on the hand-off's netlist, parasitics and
Liberty, as the last step of this run. Every file printed 0 errors, 0
warnings and 0 ``check_setup`` findings, and its worst slacks equalled
sign-off's, for example:

.. code-block:: text

   readback drd_top.func.slow.sdc    PASS   3.6 s: 0 errors, 0 warnings (0 in the SDC, 0 unmatched), 0 check_setup findings; clocks lclk,hclk, setup +0.584 ns, hold +0.364 ns, sign-off +0.584 / +0.364
   readback drd_top.shift.fast.sdc   PASS   3.7 s: 0 errors, 0 warnings (0 in the SDC, 0 unmatched), 0 check_setup findings; clocks tclk, setup +27.734 ns, hold +0.088 ns, sign-off +27.734 / +0.088

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-8
   * - partition die (um)
     - 731.28 x 1,190.64
     - 731.28 x 1,338.24
   * - block die (um)
     - 3,053.76 x 1,469.44 (2.08:1)
     - 3,053.76 x 1,626.88 (1.88:1)
   * - utilization by the one rule, partition / top
     - 67.6% / 59.4%
     - 56.1% / 55.5%
   * - partition setup / hold at sign-off (ns)
     - +1.381 / +0.116
     - +1.363 / +0.126
   * - top setup / hold at sign-off (ns)
     - +0.350 / +0.086
     - +0.584 / +0.088
   * - flat setup (slow) / hold (fast, shift) (ns)
     - +0.622 / +0.038
     - +0.583 / +0.046
   * - LCLK insertion / skew (ns)
     - 2.575 / 0.502
     - 2.487 / 0.325
   * - longest scan chain (flops)
     - 2,820
     - 779
   * - RTL compare points on random cycles, partition
     - 462 of 7,412
     - 23 of 8,692
   * - mutants caught, partition / top
     - 28 / 28 of 30
     - 29 / 28 of 30
   * - IR drop, partition / top
     - 0.110% / 0.208%
     - 0.114% / 0.205%
   * - standard-cell power with all windows closed
     - 5.6%
     - 5.5%

The flat figures of signoff-8 use sign-off's corner parasitics, those of
signoff-6 the flow's nominal extraction. The top's figures equal those of
run balance-1, which built the same top in the candidate's checkout.

The mutant survivors are partition 8 and 107 and top 16 and 21. Run bench-2
gives the reason for each; top 21 is caught by the project's idle check,
which the sign-off bench cannot hold. The rtl check's 23 partition points
left to random cycles are a product, a sum and a count that its solver did
not decide.

The stricter antenna deck, run by hand on this run's top GDS, found no
violation. CI ran on the same commit (``ci: 11 passed, 0 failed``, 519 s).

Not part of this run: the stricter antenna deck and CI, which ran apart and
are quoted above.
