Area of release 3.0 by kind
===========================

This record splits the routed cell area of release 3.0 (commit 1355e76,
the layouts of run signoff-14) at both levels, as the baseline that release
4.0 must lower to 57.0% of the partition's free core and 57.5% of the top
strip's. Nothing was rebuilt for it. The scripts read the saved stages and
the routed layout of the signoff-14 build:

* ``scripts/stage_cells.tcl`` lists the instances of each saved stage, from
  synthesis to the final layout, so that each cell is given the step that
  inserted it.
* ``scripts/area_cells.tcl`` times the routed level at the slow corner in
  function, with the flow's extraction (``6_final.spef``), and lists every
  cell with its area, its worst setup slack and, for a repeater, the net at
  the root of its chain and the first cell past it.
* ``scripts/area_breakdown.py`` sorts the cells by kind, puts logic cells
  in the unit that they feed, and prints the repeater trees, the ties and
  the drive above each kind's smallest on paths with room to spare.

``make area-breakdown`` runs the three on the current build. The figures
below are release 3.0's. ``scripts/utilization.tcl`` and
``scripts/spare_slack.tcl`` were run on the same layouts.

Goal
----

.. list-table:: Free core and cell area at the goal (``scripts/utilization.tcl``)
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Free core (um2)
     - Utilization
     - Goal
     - Cell area at the goal (um2)
     - Saving needed (um2)
   * - partition
     - 377,914
     - 657,395
     - 57.5%
     - 57.0%
     - 374,715
     - 3,199
   * - top strip
     - 327,093
     - 560,660
     - 58.3%
     - 57.5%
     - 322,379
     - 4,714

The cell area is sign-off's ``cell_area_um2``, every standard cell but fill.
At the top it includes the 728 cells (4,716 um2) in the partitions' bands
and channels, which count against the strip.

Area by kind
------------

.. list-table:: Partition, 24,923 cells
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - logic from synthesis: correlator
     - 10,393
     - 168,106
     - 44.5%
   * - logic: candidate list
     - 1,749
     - 35,593
     - 9.4%
   * - logic: fine-timing engine
     - 2,097
     - 34,468
     - 9.1%
   * - logic: peak picker
     - 2,190
     - 29,665
     - 7.8%
   * - logic: fine-timing queue
     - 1,070
     - 22,301
     - 5.9%
   * - logic: ingress and ring
     - 1,035
     - 25,196
     - 6.7%
   * - logic: control
     - 801
     - 16,475
     - 4.4%
   * - repair buffers
     - 2,543
     - 17,429
     - 4.6%
   * - clock tree
     - 741
     - 8,925
     - 2.4%
   * - ties
     - 1,013
     - 7,352
     - 1.9%
   * - spares with their ties
     - 517
     - 5,481
     - 1.5%
   * - hold buffers
     - 415
     - 3,776
     - 1.0%
   * - port buffers
     - 205
     - 1,531
     - 0.4%
   * - logic rebuilt by repair
     - 130
     - 1,281
     - 0.3%
   * - regional and leaf gates
     - 8
     - 247
     - 0.1%
   * - antenna diodes
     - 16
     - 87
     - 0.0%

.. list-table:: Top, 19,047 cells
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - logic: merge and pair check
     - 4,032
     - 89,056
     - 27.2%
   * - logic: report store
     - 2,739
     - 64,861
     - 19.8%
   * - logic: four window controls
     - 2,115
     - 54,842
     - 16.8%
   * - logic: register bank
     - 1,905
     - 42,847
     - 13.1%
   * - logic: AHB slave, bridge, synchronizers, clock multiplexers
     - 248
     - 6,434
     - 2.0%
   * - logic: other (glue)
     - 75
     - 470
     - 0.1%
   * - repair buffers
     - 3,687
     - 29,698
     - 9.1%
   * - clock tree, trunk and balance buffers
     - 615
     - 9,007
     - 2.8%
   * - spares with their ties
     - 830
     - 8,675
     - 2.7%
   * - hold buffers
     - 735
     - 7,566
     - 2.3%
   * - ties
     - 682
     - 4,950
     - 1.5%
   * - antenna diodes
     - 865
     - 4,708
     - 1.4%
   * - port buffers
     - 496
     - 3,663
     - 1.1%
   * - logic rebuilt by repair
     - 21
     - 254
     - 0.1%
   * - regional gates
     - 2
     - 62
     - 0.0%

Logic from synthesis is 87.8% of the partition and 79.0% of the top. Its
cells are at the drive that synthesis and repair left them: on paths whose
slow-corner slack exceeds what the sizing needs (the larger of the 0.402 ns
setup floor and the unit's patch delay, 1.7 or 1.3 ns in the partition, 1.8
or 1.4 ns at the top), cells above their kind's smallest drive hold 69 um2
more than the smallest would in the partition and 916 um2 at the top.
Repair's own buffers on such paths hold 758 and 2,067 um2 more. A synthesis
of the partition with the setup uncertainty at sign-off's 0.242 ns instead
of 0.442 ns came out 345 um2 smaller. Sizing is therefore not where the
area is.

Repair buffers by step and net
------------------------------

.. list-table:: Repair buffers (um2) by the step that inserted them
   :header-rows: 1

   * - Step, net served
     - Partition
     - Top
   * - floorplan timing repair
     - 0
     - 762
   * - timing-driven global placement: ``scan_en``
     - 2,460
     - 3,959
   * - timing-driven global placement: resets
     - 517
     - 1,437
   * - timing-driven global placement: other nets
     - 10,177
     - 16,937
   * - placement repair: ``scan_en``
     - 510
     - 760
   * - placement repair: resets
     - 218
     - 174
   * - placement repair: other nets
     - 2,342
     - 2,587
   * - after the clock tree: ``scan_en`` and other nets
     - 395
     - 51
   * - global route repair: ``scan_en``
     - 102
     - 818
   * - global route repair: resets and other nets
     - 708
     - 2,212
   * - total
     - 17,429
     - 29,698

Timing-driven placement keeps the buffers of its last repair pass, which
serve fanout, slew and load on nets that later steps do not buffer again.
The fanout limit of 8 sets most of them: the correlator's 16 ``tap_negate``
and 16 ``tap_enable`` settings reach 2,602 and 1,328 gates, and each of the
80 ``ingress_sample`` bits reaches the correlator, its scan neighbour and
the ring's SRAM.

.. list-table:: The widest static trees against a tree of fanout 8
   :header-rows: 1

   * - Net
     - Repeaters
     - Area (um2)
     - Sinks
     - Fanout-8 tree
     - Its area (um2)
   * - partition ``scan_en``
     - 465
     - 3,182
     - 2,615
     - 373
     - 2,707
   * - partition ``lrst_n``
     - 42
     - 767
     - 196
     - 27
     - 196
   * - top ``scan_en``
     - 721
     - 5,583
     - 2,903
     - 414
     - 3,005
   * - top LCLK reset after the test multiplexer
     - 281
     - 2,384
     - 1,165
     - 166
     - 1,205

A tree of n sinks needs ceil((n - 8) / 7) buffers at the kit's fanout
limit. The partition's ``scan_en`` is within 475 um2 of that, with
inverter pairs of 5.4 um2 where buf_1 takes 7.3 um2.

Ties, hold buffers and the rest
-------------------------------

.. list-table:: Ties (design ties, the spares' own left out)
   :header-rows: 1

   * - Level, tie
     - Ties
     - Area (um2)
     - Loads
     - Ties with one load
     - Loads by pin
   * - partition, tie-low
     - 570
     - 4,137
     - 572
     - 565
     - SRAM B_DIN 80, B_BM 80, A_BIST_DIN 80, A_BIST_BM 80, B_BIST_DIN 80,
       B_BIST_BM 80, A_BIST_ADDR 24, B_BIST_ADDR 24, BIST enables, A_REN
       and B_WEN 36, flops' D 8
   * - partition, tie-high
     - 443
     - 3,215
     - 2,499
     - 121
     - flops' RESET_B 2,411, SRAM A_BM 80, A_DLY and B_DLY 6, D 2
   * - top, tie-low
     - 284
     - 2,061
     - 282
     - 282
     - SRAM A_BIST_DIN 128, A_BIST_BM 128, A_BIST_ADDR 16, BIST enables 10
   * - top, tie-high
     - 398
     - 2,889
     - 1,858
     - 160
     - flops' RESET_B 1,726, SRAM A_BM 128, A_DLY 2, D 2

Placement repair merges the ties of neighbouring standard cells, eight
reset pins to a tie (``RSZ-9910``), but gives every SRAM pin a tie of its
own, and splits a shared one again (``RSZ-9912``, seen in the first
development run of area-2). The SRAMs' constant pins hold 650 ties in the
partition (4,718 um2) and 412 at the top (2,990 um2), one to a pin.

Hold buffers are repaired on the flow's function constraints, in which
``scan_en`` is free, so that the scan inputs are timed too, at the fast
corner with a margin of 0.1 ns. In the partition 1,901 um2 come from the
step after the clock tree, 298 from global routing and 1,524 from the
routed repair; by endpoint the ring's SRAM inputs take 1,671 um2, the
ingress registers 1,355, control 457 and the scan inputs 175. At the top
global routing adds 3,723 um2, the clock-tree step 2,896 and the routed
repair 915; the report store takes 3,199 um2, the merge 2,671, the AHB
slave 439 and the scan inputs 1,039. On the routed partition at the fast
corner, 34 hold buffers (247 um2) have more slack than their own delay plus
0.15 ns: hold repair does not overshoot.

The top's 860 antenna diodes are the flow's own, one beside each partition
input and each gate that a partition drives, as the kit's notes on
hardened blocks ask; the router's repair adds 5. The clock trees, the
gates, the port buffers (one for each switching port, which sign-off
requires) and the spares are outside the recovery: the spares follow the
rules of "Spare cells".

Spare reach
-----------

``scripts/spare_slack.tcl`` on the same layouts with sign-off's slow-corner
parasitics gave the shares that release 4.0 must keep. They are the floors
in ``flow/drd_port/spare_reach.txt`` and ``flow/drd_top/spare_reach.txt``.

.. list-table::
   :header-rows: 1

   * - Level, registers
     - Inputs
     - Worst slack (ns)
     - Cover the control patch
     - Cover the basic patch
   * - partition, peak picker
     - 164
     - 0.955
     - 61.6%
     - 82.9%
   * - partition, candidate list
     - 361
     - 1.236
     - 95.8%
     - 99.4%
   * - partition, every register
     - 2,596
     - 0.955
     - 95.8%
     - 98.8%
   * - top, each window control
     - 157
     - 1.877 to 2.334
     - 100.0%
     - 100.0%
   * - top, register bank
     - 472
     - 0.586
     - 97.2%
     - 98.1%
   * - top, report store
     - 741
     - 0.515
     - 86.0%
     - 91.0%
   * - top, dropped-report counter and AHB slave
     - 86
     - 3.789
     - 100.0%
     - 100.0%
   * - top, every register
     - 2,890
     - 0.515
     - 93.6%
     - 96.6%

The 349 register inputs that release 1.1's counter rule and release 2.1's
high-water flag would join (the 21 counters' bits and the registers that
STORE reads) all covered the control patch of 1.8 ns, the worst at 1.877 ns
(``gen_window[3]`` ``completed_q[15]``). They are listed in
``flow/drd_top/patch_inputs.txt``.

Causes left open by release 3.0
-------------------------------

The top's ``scan_en`` tree. Timing-driven placement builds it as it buffers
any net, a few sinks at a time, 12 to 15 levels deep: 576 repeaters in
release 2.0's placed top (rebuilt at commit 205fdba for this record) and
617 in release 3.0's. The later steps then add 96 (placement repair) and 104
(global route repair, named ``fanout``) in release 3.0. The flow times
``scan_en`` against LCLK with a 2.0 ns input delay, and its scan-enable
pins were among the worst endpoints of the repair after the clock tree and
at global route (``u_ahb_slave.read_data_q[5]/SCE`` at 0.259 ns against the
0.3 ns margin), so repair took buffers out and put others in. Release 2.1's
routed top was not rebuilt, so the 180 against 79 ``fanout`` buffers is
not split further. The partitions' views do not drive the tree: no hold
buffer stands in front of a partition's ``scan_en`` pin, since the flow's
2.0 ns input delay meets its 0.32 ns (fast) hold by far.

The partition's setup slack. The worst path is the same in releases 2.0
and 3.0, ``u_correlator.metric[121]`` to
``u_picker.group_second_metric[14]``, 33 cells long in both. Timed alike
(flow extraction, slow corner) it has 1.458 ns in release 2.0's partition
(rebuilt at commit 205fdba) and 1.034 ns in release 3.0's. The data path
grew by 0.476 ns, all of it in wire: the two wide nodes of the comparator
(``nor2_1`` at fanout 8 and 4) load 40 and 28 fF and take 0.46 and 0.41
ns. The clock added 0.18 ns at the launch and 0.21 ns at the capture, and
reconvergence 0.05 ns, which the path gains. The routed repair works only
below its 0.6 ns margin, so it left the path where placement put it.

The partition's insertion. The deepest clock path in release 3.0 runs
through a leaf gate (``u_control.u_output_gate``) to ``cand_data``: 1.58
ns against 1.38 ns in release 2.0 (flow extraction). The tree builder takes
each leaf gate as a sink of the main tree at its ninth level and builds a
shallower tree below it, so the gate costs about its own delay (0.18 ns)
and not a second tree, which the specification's estimate of up to 1 ns
had assumed.

The flat shift hold of +0.036 ns. The worst path runs from ``ahb_hwdata[17]``
through its port buffer, two gates and a hold buffer to
``u_ahb_slave.write_data_q[17]``. In shift TCLK clocks the AHB slave
through the HCLK tree, whose flops see the clock 0.195 ns after TCLK's mean
arrival, from which the port's zero minimum delay counts. The flow repairs
hold in function only, so this path in shift is met by the function's
hold buffer alone.

The partition's placement. The placement density of 0.72 lets the placer
gather the cells between the two 256x32 SRAMs, which face each other over
the datapath, until the local density reaches 0.72; the rows along the
north-east SRAM and the east edge stay empty. Spreading the cells to 0.62
(run area-2, development run E1) filled the south and north bands to 57 and
61% and routed 1,154 um2 larger, in longer wires to repair, so the
concentration costs no area.
