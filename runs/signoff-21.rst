Release 4.0: commit 19207cf
============================

``make signoff`` was run on a fresh clone of commit 19207cf with an empty
build folder, beside the locked limits and testbench. It ran 67 minutes
(the partition's and the top's sign-off, the eleven target scripts, the
own proof of the fine-timing survivor, and the hand-off):

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   utilization drd_port core 56.6% cells 372340 um2 free 657395 um2
   utilization drd_top north_strip 57.3% cells 321018 um2 free 560660 um2
   targets: 11 passed, 0 failed
   formal: 2 passed, 0 failed
   handoff_manifest: 42 views in build/handoff/MANIFEST.tsv, commit 19207cfbe87c554054df9ad93ca9476cc07ad963
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   readback: 2 of 2 levels' Liberty files read at every corner in one session with distinct library names
   signoff: every level and target script passed

Both levels are signed off with their goals (``goals`` 7 of 7 at the top),
and ``tb/pending`` is empty. The partition's final DEF is byte for byte run
signoff-20's: none of the commits after 31e2a5c reaches it. ``make ci``
passed on a fresh clone of 19207cf in 708 s (11 steps). The excerpts are
``signoff-21-drd_port.txt`` and ``signoff-21-drd_top.txt``, the pictures
``signoff-21-drd_port.png`` and ``signoff-21-drd_top.png``, and the
hand-off's manifest ``signoff-21-manifest.tsv``.

What changed from run signoff-20
--------------------------------

Only the top (commits 43c5a06 to 19207cf, chosen in run area-3):

* Basic spare clusters are added where logic of the strip lies beyond 85%
  of the 300 um bound: 3 more, so a late cell lands within the bound (the
  worst basic distance is 215.8 um).
* Patch room: the flow bounds the HCLK-to-LCLK crossing into the 349 patch
  inputs at 5.75 ns, and after the clock tree every register input that
  covers its patch is bounded its patch short of its period, so the sizing
  before detailed routing keeps it.
* The trees below the LCLK taps and gates have leaves of drive 2 or less.
* The report store's 128 SRAM read registers stand beside their SRAMs'
  output pins.
* A control cluster whose centre lies over 40 um from every register of
  its unit moves to the unit's nearest register.

Release 3.0 against release 4.0
-------------------------------

Cell areas are from ``make area-breakdown`` (run area-1 for release 3.0,
this run's layouts for 4.0), timing from sign-off at the slow (setup) and
fast (hold) corners, the clock, trunk, idle and spare figures from the
target scripts, power from sign-off with the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff-14)
     - Release 4.0 (signoff-21)
   * - partition cell area, utilization
     - 377,914 um2, 57.5%
     - 372,340 um2, 56.6% (goal 374,715)
   * - top cell area, strip utilization
     - 327,093 um2, 58.3%
     - 321,018 um2, 57.3% (goal 322,379)
   * - partition: logic, repair buffers, clock tree (um2)
     - 331,805, 17,429, 8,925
     - 332,079, 18,019, 5,830
   * - partition: ties, hold, spares, port buffers (um2)
     - 7,352, 3,776, 5,481, 1,531
     - 3,999, 3,945, 5,481, 1,515
   * - top: logic, repair buffers (``scan_en`` tree), clock tree (um2)
     - 258,510, 29,698 (5,583), 9,007
     - 258,296, 24,663 (3,698), 7,361
   * - top: ties, hold, spares, antenna diodes, port buffers (um2)
     - 4,950, 7,566, 8,675, 4,708, 3,663
     - 3,172, 8,782, 9,649, 4,757, 3,667
   * - setup, partition, func / shift
     - +0.955 / +26.925 ns
     - +1.059 / +26.776 ns
   * - hold, partition, func / shift
     - +0.132 / +0.132 ns
     - +0.128 / +0.128 ns
   * - setup, top, func / shift
     - +0.515 / +26.131 ns
     - +0.449 / +26.081 ns (floor 0.402)
   * - hold, top, func / shift
     - +0.113 / +0.084 ns
     - +0.080 / +0.073 ns
   * - flat setup (slow), func / shift
     - +0.515 / +25.850 ns
     - +0.446 / +25.831 ns
   * - flat hold (fast), func / shift
     - +0.065 / +0.036 ns
     - +0.027 / +0.022 ns
   * - partition insertion and skew, slow
     - 1.500 and 0.106 ns
     - 1.644 and 0.168 ns
   * - LCLK insertion and skew across the block, slow
     - 2.787 and 0.361 ns
     - 2.956 and 0.415 ns
   * - trunk window, slow / fast
     - 0.016 / 0.011 ns
     - 0.018 / 0.014 ns
   * - gating slack, partitions' enables, setup slow / hold fast
     - 5.009 / 0.847 ns
     - 4.908 / 0.920 ns
   * - gating slack, 28 leaf gates, setup slow / hold fast
     - 3.402 / 0.372 ns
     - 2.830 / 0.337 ns
   * - HCLK insertion and skew, slow
     - 2.805 and 0.009 ns
     - 2.815 and 0.021 ns
   * - LCLK flops behind a regional gate
     - 95.1%
     - 95.1% (12,717 of 13,366)
   * - power with the workload, partition / block
     - 15.733 / 74.024 mW
     - 14.957 / 70.589 mW (goals 15.89 / 74.76)
   * - energy, partition / block; run
     - 1,181.00 / 5,556.64 nJ; 75,065 ns
     - 1,122.78 / 5,298.77 nJ; 75,065 ns
   * - idle, block (top, a partition), slow
     - 3.648 mW (3.421, 0.057)
     - 3.509 mW (3.290, 0.055), cap 3.68
   * - static IR drop, partition / top
     - 0.120% / 0.189%
     - 0.116% / 0.176%
   * - spares, partition: clusters, area, worst distance
     - 5 control, 18 basic, 5,481 um2, 226 um
     - 5 control, 18 basic, 5,481 um2, 225 um (bound 250)
   * - spares, top: clusters, area, worst distance
     - 21 control, 5 basic, 8,675 um2, 283 um
     - 22 control, 8 basic (3 for the bound), 9,649 um2, 216 um (bound 300)
   * - patch reach, partition: picker control, every register basic
     - 61.6%, 98.8%
     - 77.4%, 100.0%
   * - patch reach, top: report store control, every register basic
     - 86.0%, 96.6%
     - 98.2%, 99.7%; 349 of 349 listed inputs, worst 2.631 ns
   * - coverage, lines / branches, partition and top
     - 99.2% / 98.4%, 99.3% / 98.7%
     - 99.2% / 98.4%, 99.3% / 98.7%
   * - mutants, all / control, partition and top
     - 30 of 30 / 19 of 20, 28 of 30 / 20 of 20
     - 30 of 30 / 19 of 20, 28 of 30 / 20 of 20
   * - scan enable at its last pin, slow (project's check)
     - 4.088 ns
     - 9.344 ns, edge 0.686 ns (limits 12 ns, 1.2 ns)

The patch inputs' nearest spares: every control register of the top lies
within 260.1 um of a NAND4 and an OR4 (bound 300 um), every logic cell of
the strip within 215.8 um of each basic kind, and the partition's control
registers within 193.7 um (bound 250 um). The 349 patch registers themselves lie
within 114.7 um of a spare of each basic kind and within 121.8 um of a
NAND4 and an OR4, measured by hand on the final DEF from each register's
origin to the centre of each cluster's cells (the design review's estimate
on a development top, A5: 119 to 151 um). Every unit's share of register
inputs covering the control patch is at or above release 3.0's: the
window controls, the dropped-report counter and the AHB slave 100%, the
register bank 98.1% (97.2%), the report store 98.2% (86.0%), and every
register's share covering the basic patch is 99.7% (96.6%).

Weaker than release 3.0
-----------------------

* Setup at the top fell from +0.515 to +0.449 ns, 0.047 ns above the
  floor. The worst path is ``lrst_n`` to its synchronizer's recovery,
  bounded at 4.0 ns from the LCLK mean arrival, which rose to 2.86 ns.
* Hold at the top and flat fell: +0.073 ns in shift at the top, and flat
  +0.027 ns in function (``hrst_n`` to the AHB slave's removal checks) and
  +0.022 ns in shift (``rpt_ready`` to the report store's credit
  register), against +0.084, +0.065 and +0.036 ns.
* LCLK skew across the block rose from 0.361 to 0.415 ns at the slow
  corner; the clock targets pass.

The block's power by level and unit with the workload, from
``scripts/power_breakdown.py`` on this run's sign-off power reports: the
partition 14.957 mW (ingress and ring 3.378, correlator 8.098, peak picker
and list 0.916, fine timing 0.497, control 0.075, clock tree 1.891, spare
cells 0.102), and the top's own cells 10.759 mW (merge 1.846, pair check
0.144, report store 1.623, register bank 0.154, bridge and AHB slave
0.345, window control 3.210, clock tree 2.743, trunk 0.433, spare cells
0.121, feed-throughs 0.141).
