Signoff-23: second release 5.0 candidate, commit 64d9deb
========================================================

``make signoff`` was run on a fresh clone of commit 64d9deb (run
signoff-22's three fixes to the top's flow) with an empty build folder
beside the locked limits and testbench. It ran 65 minutes and passed
every step:

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   utilization drd_top north_strip 57.4% cells 321940 um2 free 560660 um2
   targets: 11 passed, 0 failed
   formal: 2 passed, 0 failed
   handoff_manifest: 42 views in .../build/handoff/MANIFEST.tsv, commit 64d9deb122db00ab5f35c8ea777a42d946ac9594
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   signoff: every level and target script passed

Its manifest named the top's layout release 4.0, since the hand-off's
release number had not been raised, and the integration notes that the
hand-off copies still gave release 4.0's chain lengths. Both were mended
in commits fa53865 and 076eedd, and run signoff-24 built the release
from 076eedd. The top's final DEF is byte for byte that of the
development top with the same two changes (run signoff-22), and the
partition keeps release 4.0's netlists, LEF and timing views (equal
checksums in the two manifests).

Release 4.0 against release 5.0
-------------------------------

Only the top changed. Cell areas are from ``make area-breakdown`` on the
same layout in development, timing from sign-off at the slow (setup) and
fast (hold) corners, the clock, trunk, idle, scan and spare figures from
the target scripts, power from sign-off with the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (signoff-21)
     - Release 5.0 (signoff-23)
   * - synthesized top cells
     - 11,937
     - 11,963
   * - top cell area, strip utilization
     - 321,018 um2, 57.3%
     - 321,940 um2, 57.4% (goal 322,379)
   * - top: logic, repair buffers, clock tree (um2)
     - 258,296, 24,663, 7,361
     - 258,213, 26,503, 7,259
   * - top: ties, hold, spares, antenna diodes, port buffers (um2)
     - 3,172, 8,782, 9,649, 4,757, 3,667
     - 3,186, 8,192, 9,649, 4,730, 3,714
   * - setup, top, func / shift
     - +0.449 / +26.081 ns
     - +0.503 / +25.896 ns (floor 0.402)
   * - hold, top, func / shift
     - +0.080 / +0.073 ns
     - +0.102 / +0.097 ns
   * - flat setup (slow), func / shift
     - +0.446 / +25.831 ns
     - +0.652 / +25.894 ns
   * - flat hold (fast), func / shift
     - +0.027 / +0.022 ns
     - +0.041 / +0.036 ns
   * - LCLK insertion and skew across the block, slow
     - 2.956 and 0.415 ns
     - 2.926 and 0.387 ns
   * - trunk window, slow / fast
     - 0.018 / 0.014 ns
     - 0.013 / 0.010 ns
   * - gating slack, partitions' enables, setup slow / hold fast
     - 4.908 / 0.920 ns
     - 4.959 / 0.905 ns
   * - gating slack, 28 leaf gates, setup slow / hold fast
     - 2.830 / 0.337 ns
     - 2.830 / 0.337 ns
   * - HCLK insertion and skew, slow
     - 2.815 and 0.021 ns
     - 2.880 and 0.015 ns
   * - power with the workload, block; energy
     - 70.589 mW; 5,298.77 nJ
     - 70.521 mW; 5,293.69 nJ (goals 74.76, 5,612.21)
   * - idle, block, slow
     - 3.509 mW
     - 3.531 mW (cap 3.68)
   * - static IR drop, top
     - 0.176%
     - 0.191%
   * - spares, top: clusters, area, worst distance
     - 22 control, 8 basic, 9,649 um2, 216 um
     - 22 control, 8 basic, 9,649 um2, 248 um (bound 300)
   * - patch reach, top: register bank, report store (control)
     - 98.1%, 98.2%
     - 100.0%, 99.7%; 349 of 349 listed inputs, worst 2.761 ns
   * - scan chains
     - 779 (16 chains), 781, 71
     - 779 (16 chains), 781, 72
   * - coverage, lines / branches, top
     - 99.3% / 98.7%
     - 99.3% / 98.7%
   * - mutants, all / control, top
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - scan enable at its last pin, slow
     - 9.344 ns, edge 0.686 ns
     - 8.435 ns, edge 0.686 ns

The top's own cells with the workload, from ``scripts/power_breakdown.py``
on this run's reports: merge 1.848, pair check 0.144, report store 1.627,
register bank 0.155, bridge and AHB slave 0.350, window control 3.202,
clock tree 2.676, trunk 0.428, spare cells 0.121, feed-throughs 0.141, in
all 10.691 mW, beside the partitions' 4 x 14.957 mW.

Weaker than release 4.0: the top's area goal is met by 439 um2 (1,361 um2
in release 4.0), the worst spare distance rose from 216 to 248 um within
the 300 um bound, the static IR drop from 0.176% to 0.191%, and idle power
from 3.509 to 3.531 mW. The fast-corner gating hold on the partitions'
enables fell from 0.920 to 0.905 ns. Not run: the stricter antenna deck of
the sign-off notes on this top's GDS.
