Release 2.0: clean checkout of commit 205fdba
=============================================

``make signoff`` was run on a fresh clone of commit 205fdba with an empty
build folder, beside the locked limits. It built both levels from release
2.0's sources to GDS, with the spare-cell clusters and the pins of release
1.1, signed both off, ran the project's ten target scripts (the spare check,
the slack of the paths that a patch joins and the pin check among them),
wrote the hand-off and read it back, and ran the hand-off's bad cases. Every
step passed, in 62 minutes on 8 threads. The sign-off reports are in
``signoff-11-drd_port.txt`` and ``signoff-11-drd_top.txt``, and the
hand-off manifest in ``signoff-11-manifest.tsv``.

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   spares drd_port: 7 control clusters (5 derived, 2 added for the bound) and 18 basic clusters
   spare_area drd_port: 6211 um2 of 374360 um2 of cells, 1.66%
   spare_check drd_port: PASS
   spares drd_top: 23 control clusters (18 derived, 5 added for the bound) and 5 basic clusters
   spare_area drd_top: 9404 um2 of 323509 um2 of cells, 2.91%
   spare_check drd_top: PASS
   pin_table: build/drd_port/flow/results/ihp-sg13g2/drd_port/base/6_final.def: outline 731.280 x 1338.240 um and 209 pins (273 shapes) as in flow/drd_port/pins.txt
   pin_table: build/drd_top/flow/results/ihp-sg13g2/drd_top/base/6_final.def: outline 3053.760 x 1626.880 um and 585 pins (969 shapes) as in flow/drd_top/pins.txt
   targets: 10 passed, 0 failed
   handoff: 42 views and MANIFEST.tsv in build/handoff
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   readback: 2 of 2 levels' Liberty files read at every corner in one session with distinct library names
   handoff_readback: fails on the bad case as it must
   handoff_liberty: fails on the bad case as it must
   signoff: every level and target script passed

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are from run signoff-10 (its top is the ECO level
``drd_top_eco``, its partition release 1.0's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - setup, sign-off, slow, partition (func / shift)
     - +1.363 ns / not recorded
     - +1.394 / +27.101 ns
   * - setup, sign-off, slow, top (func / shift)
     - +0.494 / +26.055 ns
     - +0.433 / +25.922 ns
   * - hold, sign-off, fast, partition (func / shift)
     - +0.126 ns (worst of both)
     - +0.117 / +0.117 ns
   * - hold, sign-off, fast, top (func / shift)
     - +0.103 / +0.088 ns
     - +0.104 / +0.107 ns
   * - flat setup, slow (func / shift)
     - +0.495 ns / not recorded
     - +0.434 / +25.649 ns
   * - flat hold, fast (func / shift)
     - +0.061 / +0.046 ns
     - +0.090 / +0.072 ns
   * - cells synthesized, partition and top
     - 20,788 and 11,942
     - 20,788 and 11,932
   * - cells placed, partition and top
     - not recorded and 17,729
     - 24,401 and 18,958
   * - cell area, partition and top
     - 368,922 and 312,305 um2
     - 374,360 and 323,509 um2
   * - spare cells with their ties, partition and top
     - none
     - 587 (25 clusters) and 900 (28 clusters)
   * - spare area, partition and top
     - none
     - 6,211 um2 (1.66% of the cells) and 9,404 um2 (2.91%)
   * - utilization, partition core and top strip
     - 56.1% and 55.7%
     - 56.9% and 57.7%
   * - power with the workload, partition and top
     - 19.54 and 89.12 mW
     - 19.66 and 89.66 mW
   * - standard-cell power, workload and all windows closed
     - 76.45 and 4.21 mW, 5.5%
     - 76.66 and 4.19 mW, 5.5%
   * - static IR drop, partition and top
     - 0.114% and 0.205%
     - 0.121% and 0.205%
   * - LCLK insertion and skew, slow
     - 2.495 and 0.333 ns
     - 2.531 and 0.321 ns
   * - trunk window at the six gates, slow / fast
     - 0.025 / 0.017 ns
     - 0.032 / 0.021 ns
   * - gating slack on the partitions' enables, setup slow / hold fast
     - 5.34 / 0.75 ns
     - 5.37 / 0.77 ns
   * - HCLK insertion and skew, slow
     - 2.517 and 0.006 ns
     - 2.511 and 0.005 ns
   * - LCLK flops behind a regional gate
     - 95.2% (12,603 of 13,240)
     - 95.1% (12,718 of 13,367, spare flops included)

The top's setup slack is 0.061 ns less than release 1.1's, and its worst
path ends at a register bank input; its hold improved in shift. The top strip
is 2.0 points fuller, 1.7 of them spares, and stands 0.3 points under the
58% ceiling.

Spare cells
-----------

``make spares`` on the routed levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``drd_port``
     - ``drd_top``
   * - clusters: control (derived, added for the bound), basic
     - 7 (5, 2), 18
     - 23 (18, 5), 5
   * - NAND4, OR4, AND2
     - 56, 14, 32
     - 184, 46, 51
   * - INV, BUF2, NAND2, NOR2, OR2, AOI21, OAI21, MUX2, XOR2
     - 50, 25, 50, 50, 25, 25, 25, 25, 25
     - 56, 28, 56, 56, 28, 28, 28, 28, 28
   * - spare flops and their branches
     - 25, behind the partition's gate
     - 28: 12 on the ungated trunk, 12 behind the store gate, 3 behind the
       bank gate, 1 on HCLK
   * - tie nets of the level, most loads
     - 1,182, 8
     - 940, 8
   * - worst distance to a basic kind, bound
     - 208.0 um, 250 um
     - 282.7 um, 300 um (535 cells of the south band and channels left out)
   * - worst distance from a control register to NAND4 and OR4, bound
     - 195.6 um, 250 um
     - 205.0 um, 300 um
   * - reset net with a load to spare, worst distance, bound
     - 476.2 um, 600 um
     - 360.2 um, 600 um

Slack at the slow corner of the paths that a patch joins (control patch 1.7
ns in the partition and 1.8 ns at the top, basic patch 1.3 and 1.4 ns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Register inputs
     - Worst slack
     - Covering a control patch
     - Covering a basic patch
   * - peak picker
     - 164
     - 1.394 ns
     - 72.6%
     - 100.0%
   * - candidate list
     - 361
     - 1.707 ns
     - 100.0%
     - 100.0%
   * - partition, every register
     - 2,595
     - 1.394 ns
     - 97.1%
     - 100.0%
   * - window control, ports 0 to 3
     - 157 each
     - 2.546, 2.121, 2.117, 2.624 ns
     - 100.0%
     - 100.0%
   * - register bank
     - 472
     - 0.434 ns
     - 95.8%
     - 96.6%
   * - report store
     - 740
     - 0.555 ns
     - 86.9%
     - 94.2%
   * - dropped-report counter
     - 16
     - 3.258 ns
     - 100.0%
     - 100.0%
   * - AHB slave
     - 70
     - 5.146 ns
     - 100.0%
     - 100.0%
   * - top, every register
     - 2,889
     - 0.434 ns
     - 93.8%
     - 97.0%

Every counter that release 1.1's rule changes has slack for its patch. The
worst recovery slack at a reset pin is 2.862 ns in the partition and 1.554
ns at the top, against about 0.5 ns for a 600 um reset leg.

The stricter antenna deck of the sign-off notes was run by hand on this
run's top GDS (sha256 c9ab3435...) and found no violation in 11 minutes.

Pictures: ``signoff-11-drd_top.png`` (the routed top),
``signoff-11-drd_top-spares.png`` (the north strip with each cluster framed)
and ``signoff-11-drd_port-spares.png`` (the partition with each cluster
framed; north at the top).

Misses and limits
-----------------

* CI on commit 205fdba failed one bad case: the moved-pin case edited only
  pins marked PLACED, and the kept pins are FIXED, so the case DEF was the
  placed top itself and the pin check rightly passed it. Commit 1adb8a3
  moves FIXED pins too, which touches no build step of this run, and CI
  passed on it (11 steps, 10 minutes).
* The top's utilization is 57.7%, 0.3 points under the specification's
  ceiling, and the clusters that the bound adds depend on the placement (5
  here, 2 on a development build).
* 27.4% of the peak picker's register inputs and 13.1% of the report
  store's lack the slack of a control patch; a change there needs a shorter
  patch or a restructured path.
* Not run: gate-level runs of the project's own bench, and a fresh
  ``make signoff`` on the later commits, which change a CI bad case,
  documents and records only.
