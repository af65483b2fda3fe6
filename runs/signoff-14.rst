Release 3.0: clean checkout of commit 1355e76
==============================================

``make signoff`` was run on a fresh clone of commit 1355e76 with an empty
build folder, beside the locked limits and testbench. It built both levels
from the RTL, signed them off, ran the project's ten target scripts and the
own proof of the fine-timing survivor, and wrote the hand-off and read it
back, in 93 minutes on 8 threads. The layouts are those of run signoff-13,
byte for byte (the
partition's and the top's final DEF have the same sha256), since the
commit between them changed only the utilization check and the pending
list. The sign-off reports are in ``signoff-14-drd_port.txt`` and
``signoff-14-drd_top.txt``, and the hand-off manifest in
``signoff-14-manifest.tsv``.

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   lclk slow insertion 2.787 skew 0.361 pins 13388
   hclk slow insertion 2.805 skew 0.009 pins 72
   trunk slow window 0.016 gates 6 leaf gates 28
   gated_share lclk flops 13362 gated 12713 share 95.1% leaf gates 28, 0 on the ungated trunk
   idle_power workload 65.013 mW idle 3.648 mW ratio 5.6% annotated 99.8% 99.8%
   check utilization drd_top: LISTED
   spare_check drd_port: PASS
   spare_check drd_top: PASS
   targets: 10 passed, 0 failed
   survivor: proved equal in 177 s
   formal: 2 passed, 0 failed
   handoff: 42 views and MANIFEST.tsv in build/handoff
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   signoff: every level and target script passed

Both levels passed every check of sign-off, the power goals among them:

.. code-block:: text

   drd_port  power_mw 15.733 (at most 17.69)
   drd_port  workload_energy_nj 1181 (at most 1325.8)
   drd_port  workload_ns 75065 (at most 75065)
   drd_top   power_mw 74.024 (at most 80.7)
   drd_top   workload_energy_nj 5556.6 (at most 6058)
   drd_top   workload_ns 75065 (at most 75065)

The top's north strip routes at 58.3%, over the band's 58%. The miss is
listed in ``tb/pending`` with its cause (run signoff-13), and the
utilization check reports it as listed. The stricter copy of the kit's
antenna deck that the sign-off notes give was run by hand on the top GDS
of run signoff-13 (sha256 b968407522bc...), whose DEF is this run's, and
found nothing; it is not part of ``make signoff``.

Release 2.1 against release 3.0
-------------------------------

Release 2.1's figures are from run signoff-12 (level ``drd_top_eco`` for
the top) and, for the partition's power with this release's testbench,
from run power-1. Power is at the typical corner with the workload's
activity, idle power at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - partition ``power_mw``, ``workload_energy_nj``, ``workload_ns``
     - 19.624 mW, 1,473.10 nJ, 75,065 ns
     - 15.733 mW, 1,181.00 nJ, 75,065 ns (-19.8%)
   * - top ``power_mw``, ``workload_energy_nj``, ``workload_ns``
     - 89.671 mW, 6,731.13 nJ, 75,065 ns
     - 74.024 mW, 5,556.64 nJ, 75,065 ns (-17.4%)
   * - standard-cell power, all windows closed, block (top, a partition)
     - 4.190 mW (3.397, 0.198), 5.5% of 76.66 mW
     - 3.648 mW (3.421, 0.057), 5.6% of 65.01 mW
   * - partition by class: clock tree, gates, flop clock pins
     - 3.139, 0.004, 9.059 mW
     - 2.576, 0.016, 5.998 mW
   * - partition by class: register data, combinational, SRAMs, leakage
     - 2.147, 3.373, 1.897, 0.005 mW
     - 1.919, 3.322, 1.897, 0.005 mW
   * - top's own by class: trunk, tree, gates, flop clock pins
     - 0.251, 3.091, 0.006, 7.154 mW
     - 0.250, 3.194, 0.005, 7.150 mW
   * - top's own by class: register data, combinational, SRAMs, leakage
     - 0.102, 0.393, 0.029, 0.004 mW
     - 0.110, 0.350, 0.029, 0.004 mW
   * - partition by unit: ingress and ring, correlator, picker and list
     - 3.568, 8.171, 2.004 mW
     - 3.392, 8.147, 0.924 mW
   * - partition by unit: fine timing, control, clock tree, spares
     - 1.993, 0.634, 3.143, 0.112 mW
     - 0.499, 0.076, 2.592, 0.103 mW
   * - top by unit: merge and pair check, report store, bank, bridge and
       slave
     - 2.014, 1.639, 0.155, 0.348 mW
     - 2.017, 1.640, 0.153, 0.348 mW
   * - top by unit: window control, trunk and trees, spares and
       feed-throughs
     - 3.220, 3.347, 0.305 mW
     - 3.232, 3.449, 0.253 mW
   * - setup, slow, partition (func / shift)
     - +1.394 / +27.101 ns
     - +0.955 / +26.925 ns
   * - hold, fast, partition (func / shift)
     - +0.117 / +0.117 ns
     - +0.132 / +0.132 ns
   * - setup, slow, top (func / shift)
     - +0.433 / +25.922 ns
     - +0.515 / +26.131 ns
   * - hold, fast, top (func / shift)
     - +0.101 / +0.104 ns
     - +0.113 / +0.084 ns
   * - flat setup, slow (func / shift)
     - +0.434 / +25.649 ns
     - +0.515 / +25.850 ns
   * - flat hold, fast (func / shift)
     - +0.090 / +0.072 ns
     - +0.065 / +0.036 ns
   * - LCLK insertion and skew, slow
     - 2.532 and 0.321 ns
     - 2.787 and 0.361 ns
   * - trunk window at the six regional gates, slow / fast
     - 0.032 / 0.021 ns
     - 0.016 / 0.011 ns
   * - gating slack on the partitions' enables, setup slow / hold fast
     - 5.37 / 0.77 ns
     - 5.009 / 0.847 ns
   * - gating slack on the 28 leaf gates, setup slow / hold fast
     - 
     - 3.402 / 0.372 ns (list entry gate / division gate)
   * - HCLK insertion and skew, slow
     - 2.512 and 0.005 ns
     - 2.805 and 0.009 ns
   * - LCLK flops behind a regional gate
     - 95.1% (12,718 of 13,367)
     - 95.1% (12,713 of 13,362)
   * - cells from synthesis, partition / top
     - 20,788 / 11,961
     - 20,863 / 11,948
   * - utilization, partition core / top strip
     - 56.9% / 57.7%
     - 57.5% / 58.3% (listed)
   * - static IR drop, partition / top
     - 0.121% / 0.205%
     - 0.120% / 0.189%
   * - spares, partition: clusters, area, worst distance
     - 7 control and 18 basic, 6,211 um2, 208 um
     - 5 control and 18 basic, 5,481 um2, 226 um (bound 250)
   * - spares, top: clusters, area, worst distance
     - 23 control and 5 basic, 9,404 um2, 297 um
     - 21 control and 5 basic, 8,675 um2, 283 um (bound 300)
   * - coverage, lines / branches, partition and top
     - 99.2% / 98.4%, 99.3% / 98.7%
     - 99.2% / 98.4%, 99.3% / 98.7%
   * - mutants caught, all / control, partition and top
     - 29 of 30 / 19 of 20, 28 of 30 / 20 of 20
     - 30 of 30 / 19 of 20, 28 of 30 / 20 of 20
   * - scan chains
     - 779 on 16 LCLK chains, 776 on the 17th, 71 on HCLK
     - 779 on 16, 781 on the 17th (the high-water flag joins it), 71 on
       HCLK

The partition's setup slack fell by 0.44 ns on the same worst path as in
release 2.1, from the correlator's metric to the peak picker's group
registers, both ungated; the path was not traced further, and it keeps
0.955 ns. The top's worst hold in shift is now on the AHB inputs into the
slave's registers (``ahb_hwdata[17]``, +0.084 ns), whose HCLK tree arrives
0.29 ns later than in release 2.1 because it is matched to the later taps. The measures' savings
against their estimates are in *Ashore-DRD specification*, "Power".

Not checked
-----------

The power figures rest on activity without cell delays and on the SRAMs'
typical views. The partition's insertion rose by much less than the
specification estimated (run power-2); the cause was not traced. The own
proof of survivor 107 covers function mode only.

``make ci`` passed on commit 1355e76 in a fresh clone beside the run (11
steps, 776 s). The partition's picture is ``signoff-14-drd_port.png``.
