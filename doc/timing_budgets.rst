Ashore-DRD timing budgets
=========================

The Ashore-DRD is timed as two levels: the port partition ``drd_port``,
hardened once and placed four times, and the top ``drd_top``. The top's port
budgets are fixed by the specification. This manual derives from them the
budgets at the partition's ports, the clock latency that both levels assume,
the gate-enable path, the outlines of both levels and the split of the IR
drop. The constraints that carry these figures are ``constraints/drd_port``
and ``constraints/drd_top``, one file for each mode.

All times are in ns at the slow corner (1.08 V, 125 C) with 5% early and late
derates on cells and nets. Port delays count from the mean clock arrival at
the registers of the level, as the sign-off command measures them. Before the
clock tree is built that reference is the ideal clock.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Defined on
   * - ``lclk``
     - 8.037
     - 0.242
     - 0.05
     - port ``lclk`` of both levels, mode ``func``
   * - ``hclk``
     - 10.0
     - 0.30
     - 0.05
     - port ``hclk`` of the top, mode ``func``
   * - ``tclk``
     - 40.0
     - 1.2
     - 0.05
     - port ``tclk`` of the top and port ``lclk`` of the partition, mode
       ``shift``

LCLK and HCLK are asynchronous. Their crossings are bounded, not grouped
(see Exceptions).

Clock latency
-------------

The LCLK insertion delay is budgeted as 1.5 ns of trunk from the top's clock
pin to each partition's clock pin and to the top's regional gates, and 2.0 ns
of tree below each partition's clock pin. The top's own leaf trees are built
to the same 3.5 ns, so a register in the top and a register in a partition
see the same mean arrival. The 3.5 ns leave 1.6 ns of the specification's
insertion target of 5.1 ns.

Because both levels count port delays from their own mean arrival, and the
two means coincide, a boundary path is split between the levels without a
latency term: the top's share and the partition's share add up to the period
less the setup uncertainty. Skew between the two trees comes out of the
margins below.

Top ports
---------

These are the specification's budgets, written as they stand.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input
     - Output
     - Driver, load
   * - ``fe<p>_sample``, ``fe<p>_window_*``, ``fe<p>_phase_preset``
     - lclk
     - 3.6
     - 3.2
     - ``sg13g2_buf_2``, 20 fF
   * - ``rpt_*``
     - lclk
     - 4.4
     - 4.4
     - ``sg13g2_buf_2``, 20 fF
   * - ``ahb_*``, ``hrst_n``
     - hclk
     - 5.0
     - 5.0
     - ``sg13g2_buf_2``, 20 fF
   * - ``scan_in``, ``scan_out`` in function
     - lclk
     - 4.4
     - 4.4
     - ``sg13g2_buf_2``, 20 fF

Every minimum delay is 0. ``hrst_n`` is released synchronously to HCLK, so it
is timed as an AHB input and its recovery and removal are checked.
``test_mode`` and ``scan_en`` are held by case analysis in each mode, and the
clock pins are driven by ``sg13g2_buf_8``.

Partition ports
---------------

The partition's budgets are the top's allocation seen from the partition
pin. The usable cycle is 8.037 - 0.242 = 7.795 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Delay
     - Derivation
   * - ``sample``
     - in 4.4
     - 3.6 outside the block plus 0.8 for the top's port buffer, which
       stands in the south band under the partition's pin. The partition
       keeps 3.395 for its input buffer, the wire and the south band
       register.
   * - ``window_*``, ``cfg_*``, ``cand_ready``
     - in 4.8
     - Registered on both sides. The top's share covers its register's
       clock-to-output and up to about 1.6 mm of repeated wire from the
       register bank or window control. The partition keeps 2.995 for its
       input buffer and boundary register.
   * - ``cand_request``, ``cand_valid``, ``cand_data``, ``cand_last``,
       ``busy``, ``event_*``
     - out 4.8
     - The same split the other way: 2.995 for the boundary register's
       clock-to-output and the output buffer, 4.8 for the wire to the merge
       unit or window control and its register.
   * - ``clock_enable``
     - in 1.5
     - The top's enable flop sits at the partition's clock entry on a leaf
       matched to the partition's tree: 0.5 clock-to-output, 0.3 wire, 0.35
       for half the block's 0.7 ns skew and 0.3 for the trunk window. It is
       captured by the regional gate, whose clock arrives 2.0 ns before the
       mean, which leaves the gate-enable path below.
   * - ``lrst_n``
     - bound 4.0
     - The synchronized reset is released while window control holds
       ``clock_enable`` low, so no gated edge meets the release. It is bounded
       from the pin to every reset pin of the partition, and its removal is
       not checked.
   * - ``scan_in``, ``scan_out`` in function
     - 4.8
     - As the other registered ports; they carry no data in function.

Drivers are ``sg13g2_buf_2`` on every input and ``sg13g2_buf_8`` on
``lclk``, and every output has 20 fF. The partition's timing views are
written from the placed constraints without the driving cells, which
``write_timing_model`` would otherwise count into every arc.

In ``shift`` every port of both levels is on ``tclk`` with 10.0 ns in and
out and a minimum of 0, a quarter of the 40 ns period, which covers the
scan wires between the north pins and any partition. ``test_mode``,
``scan_en`` and both resets are held at 1, and at the top ``lclk`` and
``hclk`` are held at 0 behind the clock multiplexers.

Gate-enable path
----------------

The enable of a partition's regional gate is launched at a leaf of the
top's tree and captured at the gate, which sits on the trunk. The path
therefore loses the leaf latency below the trunk.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - period
     - 8.037
   * - setup uncertainty
     - -0.242
   * - leaf latency below the trunk, 2.0 with the 5% late derate
     - -2.100
   * - trunk of 1.5, late on the launch and early at the gate, with no
       credit for the common part
     - -0.150
   * - trunk arrival window at the gates' clock pins
     - -0.300
   * - skew of the launching leaf, half the block's 0.7
     - -0.350
   * - left for the enable's clock-to-output, wire and the gate's setup
     - 4.895

This is the specification's figure of about 4.8 ns, with 0.1 ns held back.
In the partition's own constraints the same path reads as the 1.5 ns input
delay on ``clock_enable``, counted from the mean arrival 2.0 ns after the
gate.

Leaf-gate enables
-----------------

A leaf gate sits below a partition's regional gate, and its enable is
launched by a register at a leaf of the same tree. The gate's clock arrives
one gate delay and one subtree earlier than the flops that it drives, which
the tree builder balances against the ungated flops, so the enable loses that
difference. The deepest subtree of the seven is taken at 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - period
     - 8.037
   * - setup uncertainty
     - -0.242
   * - gate and subtree below the gate, 1.0 with the 5% late derate
     - -1.050
   * - the gate's setup at the slow corner
     - -0.250
   * - left for the enable's clock-to-output, logic and wire
     - 6.495

The deepest enable logic, the candidate list's 10-bit compare of the new
metric with the last entry's and its OR with the returned result, takes
about 1.5 ns at the slow corner, and the others are one or two gates. The
settings gate takes the window-start strobe at the partition's port, whose
budget of 4.8 ns from the mean arrival leaves about 2.2 ns for the wire
and the OR to a gate whose clock arrives about 0.5 ns before the mean.
Hold at a leaf gate is met by the same difference, since the enable is
launched after the gate's clock. The gating checks are timed by sign-off in
both modes at both corners, and the trunk and gating report lists each leaf
gate's slack.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Exception
     - Reason
   * - ``lrst_n`` at the top: ``set_max_delay 4.0 -ignore_clock_latency``,
       no hold
     - asserted at any time and released through the two-stage
       synchronizer, which takes any release time
   * - ``lrst_n`` at the partition: the same, bound 4.0
     - released while the partition's clock is stopped
   * - hclk to lclk and lclk to hclk: ``set_max_delay 8.0
       -ignore_clock_latency``, no hold
     - request and acknowledge levels pass two-stage synchronizers, the
       synchronized LCLK reset clears only the first stage of the HCLK
       side's view of it, and the held address and data are read only after
       the synchronized level, so each crossing is bounded to one LCLK
       period
   * - ``test_mode``, ``scan_en``, ``tclk`` at 0 in function; ``test_mode``,
       ``scan_en``, resets at 1 and ``lclk``, ``hclk`` at 0 in shift
     - static test controls and deselected clocks

The flow reads the functional constraints with ``scan_en`` left free and a
2.0 ns input delay on it, so that the stitched shift paths are timed on LCLK
and get hold repair. Sign-off holds ``scan_en`` in each mode.

Outlines
--------

Each outline is sized so that the routed standard-cell area fills 56% of
the free core area, with utilization as defined in *Ashore-DRD
specification*, section "Utilization". The routed area is the synthesized
area ``A`` times the growth from scan flops, the clock tree, repair, hold
and antenna cells, as measured on the routed levels. Heights are rounded up
to the 3.28 um TopMetal1 pitch and the core is a whole number of 3.78 um
rows.

Partition. The die is 731.28 um wide with the core 10.08 um in from the
west edge and its rows reaching 0.24 um from the east edge, 720.96 um. The
two 256x32 ring macros are turned against the west and east edges and the
256x16 stands upright against the east edge, so with their halos inside the
core they block 2 x 156.97 x 722.83 + 429.95 x 166.97 = 298,714 um2. The
east macros stand half a Metal2 track inside the core's east edge, so
0.55 um and 0.29 um of their east halos fall inside the core as well, and
the measured free area is 446 um2 (0.04 points) smaller. The partition's
area grew by 1.20 from synthesis to routing (308,774 to
370,595 um2 in run signoff-6). The core height is (1.20 A / 0.56 + 298,714)
/ 720.96, and the die adds at least 7.56 um below and 3.78 um above. With
A = 306,176 um2 (20,788 cells, 19,748 without buffers and ties, at five
list entries, run signoff-7) the core asks for 1,324.35 um, and the die is
rounded up to 731.28 x 1,338.24 um (978,628 um2). It holds 351 whole rows,
1,326.78 um, which leaves 3.90 um above the core and puts the plan at
55.9%.

Top. The width is fixed by the row of partitions: a west margin of
39.36 um, three pitches of 747.84 um and the last partition make
3,014.16 um, and with an east margin of 39.60 um the die is 3,053.76 um on
the site grid. The height is the south band (a core
margin of 3.78 um and five rows, 18.90 um), the partition, the gap to the
strip's first row, the north strip and a 3.78 um margin. The strip's rows
start on the row grid at least 1.92 um above the partitions, 3.66 um above
them for this partition height. The report SRAMs stand at the strip's west
and east ends, flush with the core's north edge, so with their halos inside
the core they block 2 x 804.48 x 138.78 = 223,291 um2 of it. Scan flops,
the trunk, port buffers, antenna and hold cells grew the top's own area by
1.40 to 1.41 from synthesis to routing (221,753 to 312,035 um2 in run
signoff-3, 221,682 to 312,579 um2 in run signoff-6). The strip is
(1.41 A / 0.56 + 223,291) over the core width of 3,049.92 um. With
A = 221,341 um2 (11,794 cells, 11,076 without buffers and ties, run
signoff-7) the strip asks for 255.94 um, and the die is 3,053.76 x
1,626.88 um (4,968,101 um2, 1.88:1), with 257.04 um of strip in the core's
rows and 117.18 um of rows (31) under each SRAM's halo.

From release 2.0 the outlines are those of release 1.1, so that a chip
floorplan takes a new release without change: the outline script still
derives each outline from the synthesized area and prints it, and keeps the
outline of ``flow/LEVEL/pins.txt``. Release 2.0's top synthesizes to 11,932
cells and both derived outlines equal the kept ones. The spare cells are
added in the layout and take the rest of the band: 56.9% and 57.7% with them
(run signoff-11).

The outlines of runs signoff-4 to signoff-6 were sized differently for the
two levels. The partition was sized for 56% of its synthesized area, so it
measured 67.6% once routed, and the strip was sized for 58% of its routed
area and measured over the strip alone. Run signoff-6 reads 59.4% for that
strip by the one definition above (design review P1).

The strip's height was first held at 274.78 um so that at least 126 um of
rows remained under each report SRAM (design review finding B2), with the
SRAMs flanking a central gap of 300 um. That strip filled to 44.5% in the
upright floorplan and 50.2% in the turned one. Shorter strips with the SRAMs
in the middle failed the routability check at placement, because every bus
to the merge unit and register bank met over the SRAMs' inner ends: with
222.70 um 14% of the die and with 250 um 6% of the die were over their
routing supply (runs strip-1 and outline-1). With the SRAMs at the ends a
strip of 249.5 um has 0% of the die over its supply (run strip-2).

Before the ring macros were turned, the partition was 810 um wide, set by
the 702.83 um macro and an 87 um spine beside it, and 1,088.96 um high, and
the block was 3,368.64 x 1,390.72 um (2.42:1).

The partitions stand at x = 39.36 + p x 747.84 um, on the site grid and on
the TopMetal1 strap grid, with 16.56 um channels between them.

IR drop
-------

The specification's static drop of 3% per rail is shared out as 2.0% inside
the partition and 1.0% in the top, since the top's drop from the chip's
TopMetal2 crossings to a partition strap adds to the drop from that strap to
the partition's cells. At the typical corner's 1.20 V these are 24 mV and
12 mV. The partition's share covers its Metal1 rails and the vias to its
TopMetal1 straps, every 62.32 um, and its analysis is fed at the three
crossing rows over the partition. The top's share covers its own cells in
the north strip and the TopMetal1 straps, which continue onto the
partitions' straps on the same tracks, fed at all four rows.
