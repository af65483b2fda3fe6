Release 2.1: clean checkout of commit fb842ae
=============================================

``make signoff`` was run on a fresh clone of commit fb842ae with an empty
build folder, beside the locked limits. It rebuilt release 2.0's partition
and top from their unchanged sources and signed both off, found the rebuilt
top equal to the one taped out in run signoff-11, made release 2.1's ECO on
it with the spare cells, signed off the ECO level ``drd_top_eco``, ran the
project's ten target scripts on the ECO's layout, wrote the hand-off and
read it back, and ran the hand-off's bad cases. Every step passed, in 106
minutes on 8 threads. The sign-off reports are in ``signoff-12-drd_port.txt``,
``signoff-12-drd_top.txt`` and ``signoff-12-drd_top_eco.txt``, and the
hand-off manifest in ``signoff-12-manifest.tsv``.

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco_start drd_top.v: same sha256 20374a1f... (release 2.0, commit 205fdba)
   eco_start drd_top.spares.txt: same sha256 00d1a63e... (release 2.0, commit 205fdba)
   eco_start drd_top.gds: same stream without time stamps (6e15a018...); file differs in its time stamps only
   eco_start: PASS the rebuilt top is release 2.0
   eco_patch: 11 spares used, nets: 11 new, 15 rerouted, 10 with new loads, 1 tie nets left without loads; 36 to route
   eco_spare_route: routed 36 nets on Metal2-Metal4
   SIGNOFF PASS drd_top_eco: 31 passed; not applicable: rebuilt, faults, record
   spare_used drd_top: 11 of 645 spares in use, left out of the distance, tie, open and flop checks
   spare_check drd_top: PASS
   targets: 10 passed, 0 failed
   handoff: 42 views and MANIFEST.tsv in build/handoff
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   readback: 2 of 2 levels' Liberty files read at every corner in one session with distinct library names
   signoff: every level and target script passed

The start check passed with release 2.0's scripts as this commit has them,
comment edits in the spare insertion script included. The ECO's final DEF
is byte for byte that of the development build (run eco21-3), and its stream
has the same digest without time stamps as the GDS on which the stricter
antenna deck was run by hand (none found).

ECO against its bounds
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound (specification)
     - Measured
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 37
     - 37
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2, base layers
     - unchanged
     - unchanged (``[frozen]``)
   * - joined inputs, setup and recovery slow, hold and removal fast
     - >= 0
     - 3.003 / 0.289 ns worst setup / hold, recovery 5.719, removal 0.488 ns
   * - spares used by kind
     - 
     - 1 flop, 2 NAND4, 2 NAND2, 2 MUX2, 1 AOI21, 1 OAI21, 1 AND2, 1 INV

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are from run signoff-11; the same run's rebuilt top
gave the same ones here. The partition is release 2.0's in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup, sign-off, slow, top (func / shift)
     - +0.433 / +25.922 ns
     - +0.433 / +25.922 ns
   * - hold, sign-off, fast, top (func / shift)
     - +0.104 / +0.107 ns
     - +0.101 / +0.104 ns
   * - flat setup, slow (func / shift)
     - +0.434 / +25.649 ns
     - +0.434 / +25.649 ns
   * - flat hold, fast (func / shift)
     - +0.090 / +0.072 ns
     - +0.090 / +0.072 ns
   * - partition setup / hold
     - +1.394 / +0.117 ns
     - +1.394 / +0.117 ns
   * - nets rerouted, masks changed
     - 
     - 37; Metal1 to Metal4, Via1 to Via3
   * - spares used / left, top
     - 0 / 645
     - 11 / 634
   * - power with the workload, top
     - 89.66 mW
     - 89.67 mW
   * - standard-cell power, workload and all windows closed
     - 76.66 and 4.19 mW, 5.5%
     - 76.66 and 4.19 mW, 5.5%
   * - static IR drop, partition and top
     - 0.121% and 0.205%
     - 0.121% and 0.205%
   * - LCLK insertion and skew, slow
     - 2.531 and 0.321 ns
     - 2.532 and 0.321 ns
   * - trunk window at the six gates, slow / fast
     - 0.032 / 0.021 ns
     - 0.032 / 0.021 ns
   * - gating slack on the partitions' enables, setup slow / hold fast
     - 5.37 / 0.77 ns
     - 5.37 / 0.77 ns
   * - HCLK insertion and skew, slow
     - 2.511 and 0.005 ns
     - 2.512 and 0.005 ns
   * - LCLK flops behind a regional gate
     - 95.1% (12,718 of 13,367)
     - 95.1% (12,718 of 13,367, the flag among them)
   * - utilization, partition core and top strip
     - 56.9% and 57.7%
     - 56.9% and 57.7%
   * - coverage of the top, lines / branches
     - 99.3% / 98.6%
     - 99.3% / 98.7% (patched RTL)
   * - top mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20 (patched RTL; survivors 16 and 21 as before)

The top's hold figure at the fast corner is 3 ps less in both modes. The
reported worst hold path (``hrst_n`` to ``u_ahb_slave.request_q``, 0.112 ns)
is the same in both releases, and the path behind the 3 ps was not traced.
Nothing else moved by more than a rounding step.

Misses and limits
-----------------

* The patched bench fails four runs on release 2.0's RTL rather than the
  three that were expected (``high_water``, ``store``, ``counters``): the
  workload's long drain holds 200 reports, so its quiet-state check reads
  bit 17 too. ``make eco-bench-release`` requires exactly those four, on
  STORE checks alone.
* The store gate enable's worst joined path has 3.32 ns of slack, about
  0.7 ns less than the specification estimated; it was an estimate, not a
  bound.
* The high-water flop is on no scan chain. After the ECO the nearest unused
  AOI21 is 297 um from the farthest logic cell, against the top's bound of
  300 um.
* CI passed on commit fb842ae (13 steps, 1,050 s), run beside this run on
  the same machine.
