Development runs after the last release 4.0 candidate
=====================================================

Run signoff-20 (commit 31e2a5c) signed off the partition and left three
misses at the top: its area goal (323,342 um2 against 322,379 um2), idle
power (3.702 mW against the cap of 3.68 mW) and the spares (one of the 349
patch inputs, ``u_register_bank.read_data_q[16]``, at 1.485 ns against the
control patch of 1.8 ns, and a hold buffer that routing added 312 um from
every basic spare against the 300 um bound). These runs traced the three
and chose the fixes of commits 43c5a06 to 277a8f6.

Each run built the top alone from signoff-20's synthesized netlist against
signoff-20's partition views, in a build of its own, with five to eight
threads (the flow is deterministic). Figures are from
``scripts/utilization.tcl``, ``scripts/spare_check.tcl``,
``scripts/spare_slack.tcl`` and ``scripts/idle_power.tcl`` on the routed
top. Unless a column says sign-off, the parasitics are the flow's own, and
idle power uses signoff-20's activity files and partition netlist. The
same scripts on signoff-20's own layout with the flow's parasitics give
323,342 um2, 3.673 mW idle and the spare distance miss, so a figure here
compares with those, not with signoff-20's sign-off figures. Runs d46c,
d46f and d46h were also taken through sign-off's ``slack`` and
``electrical`` groups (``signoff run --only slack,electrical`` with an
output folder of their own, without the lock beside them), and their idle
power and patch slack were then read with sign-off's parasitics.

Causes
------

* Spare distance. The basic clusters stand on a 600 um grid along the
  strip, which by itself covers 300 um plus the strip's depth. The rest was
  covered by the control clusters where registers stand, and a hold buffer
  that routing put at the strip's east end (x 3,040 um) stood beyond both.
  The spare check counted the basic clusters as the grid alone, so no
  cluster could be added for the bound.
* Patch slack. The worst path into ``read_data_q[16]`` is the bank's read
  of the AHB slave's held address, an HCLK-to-LCLK crossing bounded at 8.0
  ns at sign-off and 7.4 ns in the flow. The sizing before detailed routing
  sizes cells for area wherever a path meets the flow's margin, and left
  two inverters of drive 1 driving 0.11 and 0.10 pF (1.49 ns) on the path.
  Nothing in the flow knew of the patch delay. The same happened beyond the
  349 inputs: in run d46c the report store's data registers fell to 0.97
  ns (2.52 ns in signoff-20), on a chain of drive-1 buffers along a net
  that spans the strip, and the report store's share of inputs covering
  the control patch fell to 83.0% against release 3.0's 86.0%.
* Idle power. 0.062 mW of signoff-20's 0.063 mW rise over release 3.0 is
  in the tree below ``lclk_tap_1`` (42 buffers against 36, nine of drive 8
  against five), and the tap trees' leaves are of drive 4 (20 to 24 a tap,
  0.17 to 0.19 mW a tap with all windows closed). With all windows closed
  the top's clock buffers take 1.49 mW and its flops' clock pins 1.45 mW;
  leakage is 0.02 mW.
* In run d46f the report store's read registers of the east SRAM stood
  1,300 um from its output pins (at x 982 um, as in signoff-20), beside the
  hold registers that they feed, so the SRAM's 5.48 ns access time and a
  1,300 um wire fell on one path: 0.139 ns of setup slack at sign-off
  against the 0.402 ns floor, 0.424 ns with the flow's parasitics.

Runs
----

.. list-table:: Top strip (goal 322,379 um2, band up to 325,183 um2)
   :header-rows: 1
   :widths: 8 44 14 10 24

   * - Run
     - Changes over signoff-20
     - Cell area (um2)
     - Idle (mW)
     - Spares, timing
   * - d46a
     - basic clusters for the bound; the 349 inputs bounded 1.8 ns short
       within LCLK and on the crossing
     - 325,832 (58.1%)
     - 3.731
     - flow setup -0.45 ns: the report store's ``level_q`` from
       ``rpt_ready``, whose 4.4 ns input budget leaves no room for the
       bound; report store share 85.4%
   * - d46b
     - d46a with every buffer of the trees below the taps of drive 4 or
       less
     - 351,326 (62.7%)
     - 3.533
     - 2,466 hold buffers against 783, flow setup -0.68 ns
   * - d46e
     - basic clusters for the bound; the 349 inputs bounded on the crossing
       alone
     - 322,918 (57.6%)
     - 3.619
     - spare check passed; patch inputs 2.339 ns at worst
   * - d46d
     - d46e with leaves of drive 4 or less below the taps
     - 321,198 (57.3%)
     - 3.601
     - as d46e
   * - d46c
     - d46e with leaves of drive 2 or less below the taps
     - 319,525 (57.0%)
     - 3.473; 3.487 with sign-off's parasitics
     - sign-off setup 0.553 ns, hold 0.088 ns; report store share 83.0%
       with sign-off's parasitics (floor 86.0%)
   * - d46f
     - d46c with patch room: after the clock tree every register input
       that covers its patch is bounded its patch short of its period
     - 320,911 (57.2%)
     - 3.469
     - every register 97.6% control and 98.9% basic; sign-off setup 0.139
       ns, the east SRAM's read registers
   * - d46g
     - d46f with the report store's read registers beside their SRAMs
     - 322,444 (57.5%)
     - 3.470
     - spare check failed: the report store's control cluster (c15) took
       its flop's clock from the store gate while the flops around it are
       on the bank gate and the LCLK multiplexer
   * - d46h
     - d46g with a control cluster moved to its unit's nearest register
       where its centre lies over 40 um from every one
     - 321,018 (57.3%)
     - 3.556; 3.572 with sign-off's parasitics
     - spare check passed; with sign-off's parasitics every unit at or
       above release 3.0's share (report store 98.2%, every register 99.2%
       control and 99.7% basic), patch inputs 2.631 ns at worst;
       sign-off setup 0.449 ns (``lrst_n`` to its synchronizer's recovery,
       bounded at 4.0 ns), hold 0.073 ns

Run d46h was also taken through the flat targets with sign-off's
parasitics: setup 0.456 ns at the slow corner, hold 0.027 ns in function
and 0.022 ns in shift at the fast corner (``hrst_n`` to the AHB slave's
removal checks), LCLK insertion 2.956 ns and skew 0.415 ns, HCLK 2.815 ns
and 0.021 ns, trunk window 0.018 ns (slow) and 0.014 ns (fast), the gated
share 95.1%, and ``scan_en`` at every pin within 9.337 ns with edges of
0.686 ns at worst; every check passed.

The partition, rebuilt at commit 277a8f6 in a build of its own, routed to
the same layout as signoff-20's: its final DEF, less the header lines of
version and date, has the same MD5 sum. None of the changes reaches it
(``SPARE_BASIC_FILL``, ``PATCH_SDC`` and ``SRAM_REGISTERS`` are the top's;
the control clusters' move applies only where a centre lies 40 um or more
from its unit's registers, which no partition cluster did).

Checks seen to fail
-------------------

The spare check's count of basic clusters now allows up to 8 added for the
bound where the level sets ``SPARE_BASIC_FILL``. On run d46h's layout with
a copy of the top's configuration without that line it failed as it must,
by hand::

  check spare_kinds: FAIL
  FAIL spare_kinds: 8 basic clusters, the derivation gives 5
  spare_check drd_top: 1 checks failed

and with the configuration as committed it passed (``8 basic clusters (5 on
the grid, 3 added for the bound)``). ``make check-cases`` has since made
the same case from the placed top (``spare_nofill_top``, in CI).

Not taken
---------

* Bounding the 349 inputs within LCLK as well (d46a): ``level_q`` from
  ``rpt_ready`` cannot meet it, and repair spent area on it.
* A tree of drive 4 or less throughout the top (d46b), as the partition's
  run signoff-16 had already shown for the partition.
* Leaves of drive 4 or less (d46d), the partition's set: 0.13 mW less idle
  power than signoff-20 with the flow's parasitics, against 0.20 mW with
  drive 2.
