Release 4.0 candidate: commit 31e2a5c
=====================================

``make signoff`` was run on a fresh clone of commit 31e2a5c with an empty
build folder, beside the locked limits and testbench. The commit builds
the layouts of run signoff-18 (its flow inputs are the same), and lists
the top's area goal in ``tb/pending`` after three attempts missed it
(runs signoff-16, signoff-18 and signoff-19).

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN drd_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   utilization drd_port core 56.6% cells 372340 um2 free 657395 um2
   utilization drd_top north_strip 57.7% cells 323342 um2 free 560660 um2
   targets: 9 passed, 2 failed

Both final DEFs are byte for byte run signoff-18's. The partition is
signed off with its goals. The top gives SIGNOFF OPEN on its listed area
goal alone. The own proof of the fine-timing survivor passed, and the
hand-off was written (release 4.0 in its manifest, for this candidate) and
read back. Two target scripts fail, so the run ends with ``signoff:
failed: targets`` and release 4.0 is not signed off:

.. code-block:: text

   FAIL idle_power: 3.702 mW with all windows closed, above the cap of 3.68 mW
   FAIL spare_slack drd_top: u_register_bank.read_data_q[16]$_DFFE_PP_/D slack 1.485 ns,
     below the control patch (1.8 ns), release 3.0 had 2.477 ns
   FAIL spare_distance: sg13g2_a21oi_1: 312.4 um from hold8024, bound 300

The idle power rose with the top's ungated clock trees (0.063 mW), which
are built to the partitions' insertion, 0.144 ns later than release 3.0's
with the partition's clock leaves at 150 ps (design review, A4). The patch
input lies on the bank's read path, whose crossing from the AHB slave the
top's flow now repairs against 7.4 ns; bit 16 (STORE's overflow flag)
lost slack on the bank's side. The hold buffer that breaks the spare
distance was added by the routed repair after the spares were placed. No
fix for these three was run.

Release 3.0 against the 4.0 candidate
-------------------------------------

Cell areas are from ``make area-breakdown`` (runs area-1 and this run's
layouts), timing from sign-off at the slow (setup) and fast (hold)
corners, the clock figures from the target scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff-14)
     - 4.0 candidate (signoff-20)
   * - partition cell area, utilization
     - 377,914 um2, 57.5%
     - 372,340 um2, 56.6% (goal 374,715)
   * - top cell area, strip utilization
     - 327,093 um2, 58.3%
     - 323,342 um2, 57.7% (goal 322,379, listed)
   * - partition: logic, repair buffers, clock tree (um2)
     - 331,805, 17,429, 8,925
     - 332,079, 18,019, 5,830
   * - partition: ties, hold, spares, port buffers (um2)
     - 7,352, 3,776, 5,481, 1,531
     - 3,999, 3,945, 5,481, 1,515
   * - top: logic, repair buffers (``scan_en`` tree), clock tree (um2)
     - 258,510, 29,698 (5,583), 9,007
     - 258,019, 25,926 (3,792), 9,386
   * - top: ties, hold, spares, antenna diodes, port buffers (um2)
     - 4,950, 7,566, 8,675, 4,708, 3,663
     - 3,222, 8,869, 9,039, 4,698, 3,672
   * - setup, partition, func / shift
     - +0.955 / +26.925 ns
     - +1.059 / +26.776 ns
   * - hold, partition, func / shift
     - +0.132 / +0.132 ns
     - +0.128 / +0.128 ns
   * - setup, top, func / shift
     - +0.515 / +26.131 ns
     - +0.566 / +25.962 ns
   * - hold, top, func / shift
     - +0.113 / +0.084 ns
     - +0.103 / +0.064 ns
   * - flat setup (slow), func / shift
     - +0.515 / +25.850 ns
     - +0.718 / +25.941 ns
   * - flat hold (fast), func / shift
     - +0.065 / +0.036 ns
     - +0.058 / +0.053 ns
   * - partition insertion and skew, slow
     - 1.500 and 0.106 ns
     - 1.644 and 0.168 ns
   * - LCLK insertion and skew across the block, slow
     - 2.787 and 0.361 ns
     - 2.943 and 0.382 ns
   * - trunk window, slow / fast
     - 0.016 / 0.011 ns
     - 0.011 / 0.007 ns
   * - gating slack, partitions' enables, setup slow / hold fast
     - 5.009 / 0.847 ns
     - 4.951 / 0.906 ns
   * - gating slack, 28 leaf gates, setup slow / hold fast
     - 3.402 / 0.372 ns
     - 2.830 / 0.337 ns
   * - HCLK insertion and skew, slow
     - 2.805 and 0.009 ns
     - 2.771 and 0.007 ns
   * - LCLK flops behind a regional gate
     - 95.1%
     - 95.1% (12,714 of 13,363)
   * - power with the workload, partition / block
     - 15.733 / 74.024 mW
     - 14.957 / 71.043 mW
   * - energy, partition / block; run
     - 1,181.00 / 5,556.64 nJ; 75,065 ns
     - 1,122.78 / 5,332.87 nJ; 75,065 ns
   * - idle, block (top, a partition), slow
     - 3.648 mW (3.421, 0.057)
     - 3.702 mW (3.483, 0.055), over the cap
   * - static IR drop, partition / top
     - 0.120% / 0.189%
     - 0.116% / 0.174%
   * - spares, partition: clusters, area, worst distance
     - 5 control, 18 basic, 5,481 um2, 226 um
     - 5 control, 18 basic, 5,481 um2, 225 um (bound 250)
   * - spares, top: clusters, area, worst distance
     - 21 control, 5 basic, 8,675 um2, 283 um
     - 22 control, 5 basic, 9,039 um2, 312 um (bound 300, missed)
   * - patch reach, partition: picker control, every register basic
     - 61.6%, 98.8%
     - 77.4%, 100.0%
   * - patch reach, top: report store control, every register basic
     - 86.0%, 96.6%
     - 89.5%, 97.9%; 348 of 349 listed inputs
   * - coverage, lines / branches, partition and top
     - 99.2% / 98.4%, 99.3% / 98.7%
     - 99.2% / 98.4%, 99.3% / 98.7%
   * - mutants, all / control, partition and top
     - 30 of 30 / 19 of 20, 28 of 30 / 20 of 20
     - 30 of 30 / 19 of 20, 28 of 30 / 20 of 20
   * - scan enable at its last pin, slow (project's check)
     - 4.088 ns
     - 8.545 ns, edge 0.921 ns (limits 12 ns, 1.2 ns)

The patch inputs' nearest spares: every control register of the top lies
within 261.8 um of a NAND4 and an OR4 (bound 300 um) and the partition's
within 193.7 um (bound 250 um).
