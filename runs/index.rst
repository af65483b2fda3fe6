Runs
====

Each row is a run that decided something, with its record beside it. Slack
is at the slow corner with 5% OCV and the setup uncertainty; hold at the
fast corner. Placement figures are with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synthesis-1
     - drd_port
     - synthesis
     - +0.02 (estimate)
     -
     -
     -
     -
     - 300,306
   * - synthesis-1
     - drd_top
     - synthesis
     - +0.11 (estimate)
     -
     -
     -
     -
     - 212,331
   * - placement-1
     - drd_port
     - detailed placement
     - +1.67
     - 0
     - -0.53 (before the tree)
     - not routed
     - not routed
     - 300,306 (synthesis)
   * - placement-1
     - drd_top
     - detailed placement
     - +0.67
     - 0
     - -0.56 (before the tree)
     - not routed
     - not routed
     - 212,331 (synthesis)
   * - signoff-1
     - drd_port
     - sign-off of the trial GDS
     - -0.259
     - -0.981
     - +0.062
     - 958
     - 0
     - 363,310
   * - route-1
     - drd_port
     - GDS, sign-off
     - +0.449
     - 0
     - +0.091
     - 0
     - 0
     - 372,872
   * - trunk-1
     - drd_top
     - GDS, sign-off
     - +0.094
     - 0
     - +0.074
     - 0
     - 0
     - 312,035
   * - signoff-3
     - drd_port, drd_top
     - SIGNOFF PASS at both levels
     - +0.449, +0.094
     - 0, 0
     - +0.091, +0.074
     - 0, 0
     - 0, 0
     - 372,872, 312,035
   * - strip-1
     - drd_top
     - placement, routability check failed
     - +0.39
     - 0
     - -0.55 (before the tree)
     - 36,009 tracks over 115% (estimate)
     - not routed
     - 290,775
   * - signoff-4
     - drd_port, drd_top
     - clean checkout, SIGNOFF PASS at both levels, top strip 44.5%
     - +0.449, +0.094
     - 0, 0
     - +0.091, +0.074
     - 0, 0
     - 0, 0
     - 372,872, 312,035
   * - outline-1
     - drd_port, drd_top
     - GDS; partition sign-off passed
     - +1.381, +0.63 (flow)
     - 0, 0
     - +0.116, flow only
     - 0, 0
     - 0, 0
     - see signoff-5
   * - signoff-5
     - drd_port, drd_top
     - clean checkout, SIGNOFF PASS at both levels, top strip 50.2%
     - +1.381, +0.062
     - 0, 0
     - +0.116, +0.113
     - 0, 0
     - 0, 0
     - 370,595, 309,335
   * - strip-2
     - drd_top
     - GDS; electrical checks only
     - +0.58 (flow)
     - 0
     - +0.124 (flow)
     - 0
     - 0
     - 312,579
   * - signoff-6
     - drd_port, drd_top
     - clean checkout, SIGNOFF PASS at both levels, every target met
     - +1.381, +0.350
     - 0, 0
     - +0.116, +0.086
     - 0, 0
     - 0, 0
     - 370,595, 312,579
   * - outline-2
     - drd_port, drd_top
     - GDS, whole sign-off without recording: all passed but the record
     - +1.342, +0.668
     - 0, 0
     - +0.115, +0.093
     - 0, 0
     - 0, 0
     - 371,894, 313,026
   * - signoff-7
     - drd_port, drd_top
     - clean checkout, candidate: partition SIGNOFF PASS, top failed two
       comparison items on its rewired scan inputs
     - +1.363, +0.443
     - 0, 0
     - +0.126, +0.087
     - 0, 0
     - 0, 0
     - 368,922, 312,545
   * - balance-1
     - drd_top
     - GDS, extraction and flat targets
     - +0.583 (flat)
     - 0
     - +0.046 (flat, shift)
     - 0
     - 0
     - 311,023
   * - signoff-8
     - drd_port, drd_top
     - release 1.0, clean checkout, SIGNOFF PASS at both levels, every
       target met, hand-off read back
     - +1.363, +0.584
     - 0, 0
     - +0.126, +0.088
     - 0, 0
     - 0, 0
     - 368,922, 311,023
   * - eco-1
     - drd_top_eco
     - release 1.1 ECO on the routed release 1.0 top, whole sign-off
       without recording: all passed but the goal on rerouted nets
       (2,154 of 2,016) and the record
     - +0.494
     - 0
     - +0.088
     - 59 after the incremental pass, rerouted to 0
     - 0
     - 312,310
   * - signoff-9
     - drd_port, drd_top, drd_top_eco
     - release 1.1 candidate, clean checkout: SIGNOFF PASS at all three
       levels, every target met; the hand-off failed on a missing release
       1.0 abstract, passed after the fix in the same build
     - +1.363, +0.584, +0.494
     - 0, 0, 0
     - +0.126, +0.088, +0.088
     - 0, 0, 0
     - 0, 0, 0
     - 368,922, 311,023, 312,305
   * - signoff-10
     - drd_port, drd_top, drd_top_eco
     - release 1.1, clean checkout: SIGNOFF PASS at all three levels,
       every target met, hand-off read back
     - +1.363, +0.584, +0.494
     - 0, 0, 0
     - +0.126, +0.088, +0.088
     - 0, 0, 0
     - 0, 0, 0
     - 368,922, 311,023, 312,305
   * - bench-4
     - drd_port, drd_top
     - release 2.0's sources: the counters run in the sign-off bench, its
       wrap case in CI, coverage and mutants as before
     -
     -
     -
     -
     -
     -
   * - signoff-11
     - drd_port, drd_top
     - release 2.0, clean checkout: SIGNOFF PASS at both levels, every
       target met with the spare and pin checks, hand-off read back
     - +1.394, +0.433
     - 0, 0
     - +0.117, +0.104
     - 0, 0
     - 0, 0
     - 374,360, 323,509
   * - start-1
     - drd_port, drd_top
     - release 2.0 rebuilt from a fresh clone of 42d43bb: both final DEFs,
       the top's netlist and spare map equal to run signoff-11's, its
       stream too but for the time stamps (``runs/eco21.rst``)
     - +1.394, +0.433
     - 0, 0
     - +0.117, +0.104
     - 0, 0
     - 0, 0
     - 374,360, 323,509
   * - eco21-1
     - drd_top_eco
     - release 2.1 routing trial with the touched nets' wires kept: the
       router found no access point at five kept pins
     -
     -
     -
     -
     -
     -
   * - eco21-2
     - drd_top_eco
     - release 2.1 routing trial, touched nets whole on Metal2 to Metal4
       with every other net held: 32 nets routed, no violation
     -
     -
     -
     - 0
     - 0
     -
   * - eco21-3
     - drd_top_eco
     - release 2.1 ECO as reviewed, development build: every group passed
       after two fixes of the ECO script (the flop's output named after the
       RTL register, the emptied tie net kept); 37 nets rerouted
     - +0.433
     - 0
     - +0.101
     - 0
     - 0
     - 323,509
   * - signoff-12
     - drd_port, drd_top, drd_top_eco
     - release 2.1, clean checkout: release 2.0 rebuilt and found equal to
       the taped-out top, SIGNOFF PASS at all three levels, every target
       met on the ECO's layout, hand-off read back
     - +1.394, +0.433, +0.433
     - 0, 0, 0
     - +0.117, +0.104, +0.101
     - 0, 0, 0
     - 0, 0, 0
     - 374,360, 323,509, 323,509
   * - power-1
     - drd_port, drd_top_eco
     - release 2.1's power with the workload, by unit, class and register
       group: 19.624 mW (the partition's power check alone) and 89.671 mW
       (run signoff-12), release 3.0's baselines
     -
     -
     -
     -
     -
     -
   * - power-2
     - drd_port, drd_top
     - development layouts with the leaf gates: the tree built from the
       clock pin in one run; the later partition tree raised idle power to
       4.553 mW and HCLK to 3.447 ns, which the held sample bus and the
       HCLK cap brought to 3.612 mW and 2.602 ns; partition 15.733 mW
     - +0.955, +0.515
     - 0, 0
     - +0.132, +0.084
     - 0, 0
     - 0, 0
     - 377,910, -
   * - mutant-1
     - drd_port
     - sign-off's undecided survivor 107 in the fine-timing sums, proved to
       change no output by the own check ``make formal`` (215 s); its bad
       case fails at an output
     -
     -
     -
     -
     -
     -
   * - signoff-13
     - drd_port, drd_top
     - release 3.0 candidate, clean checkout of 307b7f6: SIGNOFF PASS at
       both levels with the power goals, hand-off read back; the top strip
       at 58.3% failed the utilization check, and the miss was listed
     - +0.955, +0.515
     - 0, 0
     - +0.132, +0.084
     - 0, 0
     - 0, 0
     - 377,914, 327,093
   * - signoff-14
     - drd_port, drd_top
     - release 3.0, clean checkout of 1355e76: the same layouts, SIGNOFF
       PASS at both levels, every target script passed with the listed
       miss, hand-off read back; 15.733 and 74.024 mW with the workload
     - +0.955, +0.515
     - 0, 0
     - +0.132, +0.084
     - 0, 0
     - 0, 0
     - 377,914, 327,093
   * - area-1
     - drd_port, drd_top
     - release 3.0's routed area by kind (run signoff-14's layouts): 57.5%
       and 58.3% of the free core, the goals of 374,715 and 322,379 um2, and
       the causes left open by release 3.0
     - +0.955, +0.515
     -
     -
     -
     -
     - 377,914, 327,093
   * - area-2
     - drd_port, drd_top
     - development runs of the area measures: shared ties 3,353 and 1,713
       um2, partition clock leaves at 150 ps 2,927 um2, the top's static
       scan_en tree; the same constraint cost the partition 5,603 um2
     -
     -
     -
     -
     -
     - 372,224, 319,490
   * - signoff-15
     - drd_port, drd_top
     - release 4.0 candidate, a749e29: partition at 372,224 um2 failed DRC
       (six Metal2 notches at the west ring SRAM's pins); top 320,946 um2,
       its crossing at 0.189 ns under the setup floor; stopped
     - +1.024, +0.189
     - 0, 0
     - +0.107, +0.082
     - 0, 0
     - 6, -
     - 372,224, 320,946
   * - signoff-16
     - drd_port, drd_top
     - candidate 7ade16c: partition SIGNOFF PASS at 371,997 um2, its tree
       0.31 ns later; top failed shift hold (-0.023 ns), setup floor and
       area (325,872 um2); stopped
     - +0.814, +0.318
     - 0, 0
     - +0.138, -0.023
     - 0, 0
     - 0, -
     - 371,997, 325,872
   * - signoff-17
     - drd_port, drd_top
     - candidate ecf6be5: leaves alone at drive 4; partition SIGNOFF PASS
       at 372,340 um2; top at 321,328 um2, crossing 0.360 ns under the
       floor; stopped
     - +1.059, +0.360
     - 0, 0
     - +0.128, +0.092
     - 0, 0
     - 0, -
     - 372,340, 321,328
   * - signoff-18
     - drd_port, drd_top
     - candidate ddba92b: crossings repaired against 7.4 ns; top setup
       +0.566 ns, area 323,342 um2 over the goal; idle power and spare
       targets failed
     - +1.059, +0.566
     - 0, 0
     - +0.128, +0.064
     - 0, 0
     - 0, 0
     - 372,340, 323,342
   * - signoff-19
     - drd_port, drd_top
     - candidate 9fc7bd3: the crossing's bound on one path; top setup
       +0.685 ns, area 325,164 um2; third top attempt over the area goal;
       stopped
     - +1.059, +0.685
     - 0, 0
     - +0.128, -
     - 0, 0
     - 0, -
     - 372,340, 325,164
   * - signoff-20
     - drd_port, drd_top
     - release 4.0 candidate, clean checkout of 31e2a5c: SIGNOFF PASS for
       the partition, SIGNOFF OPEN for the top on its listed area goal;
       idle power and spare targets failed, so not signed off
     - +1.059, +0.566
     - 0, 0
     - +0.128, +0.064
     - 0, 0
     - 0, 0
     - 372,340, 323,342
   * - area-3
     - drd_top
     - development tops after signoff-20: idle power, the patch room and the
       spare distance traced and fixed (commits 43c5a06 to 277a8f6)
     -
     -
     -
     -
     -
     -
   * - signoff-21
     - drd_port, drd_top
     - release 4.0, clean checkout of 19207cf: SIGNOFF PASS at both levels,
       goals 7 of 7, targets 11 of 11
     - +1.059, +0.449
     - 0, 0
     - +0.128, +0.073
     - 0, 0
     - 0, 0
     - 372,340, 321,018
   * - crossing-1
     - drd_top
     - the AHB slave's view of the LCLK reset: the narrowed crossing entry
       fails on release 4.0's placed top and passes on the mended one
     -
     -
     -
     -
     -
     -
   * - signoff-22
     - drd_port, drd_top
     - release 5.0 candidate, clean checkout of b43e79e: SIGNOFF PASS for
       the partition, SIGNOFF FAIL for the top on its area goal; flat setup
       and the bank's patch reach failed
     - +1.059, +0.533
     - 0, 0
     - +0.128, +0.082
     - 0, 0
     - 0, 0
     - 372,340, 322,466
   * - signoff-23
     - drd_port, drd_top
     - release 5.0 candidate, clean checkout of 64d9deb: SIGNOFF PASS at
       both levels, goals 7 of 7, targets 11 of 11; the manifest named the
       top's release 4.0
     - +1.059, +0.503
     - 0, 0
     - +0.128, +0.097
     - 0, 0
     - 0, 0
     - 372,340, 321,940
   * - signoff-24
     - drd_port, drd_top
     - release 5.0, clean checkout of 076eedd: SIGNOFF PASS at both
       levels, goals 7 of 7, targets 11 of 11, the layouts of signoff-23
     - +1.059, +0.503
     - 0, 0
     - +0.128, +0.097
     - 0, 0
     - 0, 0
     - 372,340, 321,940
