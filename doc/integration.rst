Ashore-DRD integration notes
============================

``drd_top`` is delivered as a hard block for the four-port OLT MAC device. Its
south edge faces the four burst-mode receiver front ends, and its north edge
faces the ranging engine, the AHB-Lite fabric and the clock, reset and test
sources. It contains four copies of the hardened port partition ``drd_port``
and 14 SRAMs. Its signals are routed up to TopMetal1, and TopMetal2 over the
block is left to chip power. The ports and registers are specified in
*Ashore-DRD interface*, and the structure in *Ashore-DRD specification*.
Both documents are in the hand-off folder beside these notes.

This text gives rules and where each figure comes from. A figure that a run
measures is quoted with the run that measured it. The same figure stands,
for whatever layout the hand-off was built from, in the hand-off file named
beside it (section "Hand-off views"), and a chip team should take figures
from those files.

Placing the block
-----------------

The outline is the ``SIZE`` of ``drd_top.lef`` and the ``die`` line of
``drd_top.floorplan.txt``: 3,053.76 um wide and 1,626.88 um high (run
signoff-8). The four partitions stand in a row along the south edge, with the top's
south band under them and its north strip above them; their boxes are listed
in ``drd_top.floorplan.txt``.

The block is signed off unturned (R0). Mirrored about its vertical axis (MY)
it is electrically the same block, with port 0 at the east. It must not be
turned by 90 degrees: its TopMetal1
supply straps run north and south and are fed by the chip's horizontal
TopMetal2 rails (section "Supply"). Mirrored about its horizontal axis (MX,
R180) the pin sides swap, which does not suit the device floorplan.

The LEF obstructs Metal1 to TopMetal1 over the whole outline, except the
pins. TopMetal2 is free over the block and is meant for the chip's power
rails. The block's TopMetal1 also carries signals, the LCLK trunk among them,
so chip signals on TopMetal2 over the block would couple to them and are not
allowed.

Pins
----

Every signal pin lies on the north or the south edge, on Metal2 or Metal4,
the two layers that the pin placer uses on those edges; the samples are all on
Metal4. ``drd_top.floorplan.txt`` lists each pin group with its side,
layers and span along the edge, and the LEF gives each pin's shape.

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - Pins
     - Side
     - Position
   * - ``lclk``, ``hclk``, ``tclk``
     - north
     - within 6 um of the middle of the north edge
   * - ``lrst_n``, ``hrst_n``, ``test_mode``, ``scan_en``
     - north
     - 8 to 30 um west of the middle
   * - ``ahb_*``
     - north
     - 32 to 145 um west of the middle
   * - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_last``, ``rpt_ready``
     - north
     - 8 to 105 um east of the middle
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - north
     - 107 to 145 um east of the middle
   * - ``fe<p>_sample[79:0]``
     - south
     - under partition ``u_port<p>``, each at the x of the partition's own
       sample pin, port 0 at the west
   * - ``fe<p>_window_open``, ``fe<p>_window_close``,
       ``fe<p>_phase_preset[7:0]``
     - south
     - from 12 um west to 16 um east of partition ``u_port<p>``'s west edge

Each top port has a buffer placed at the pin: the south ports' buffers stand
in the south band under their pins. The regions above are the pin placer's
constraints (``flow/scripts/pins_top.tcl``), so they hold for any outline.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. ``VDDARRAY!`` of the SRAMs
is joined to ``VDD`` inside the block. The grid has Metal1 rails, Metal5
straps over the upright SRAMs and vertical TopMetal1 straps. The TopMetal1
straps are 2.2 um wide, in VDD and VSS pairs every 62.32 um (19 TopMetal1
tracks), each VSS strap 31.16 um east of its VDD strap, on the phase that puts
a VDD strap 49.52 um from each partition's west edge. The partitions' straps
lie on the same tracks as the top's and are joined to them, so one continuous
grid runs over the whole block from its south edge to its north edge. A few
more VSS straps stand in the west and east margins and in the channels.
``drd_top.floorplan.txt`` lists the straps of each net: positions, pitch,
width, and how many run the full height (all 49 VDD and 49 of the 53 VSS
positions in run signoff-8).

The supply pins of ``drd_top.lef`` are these TopMetal1 straps over their full
length, the stretches over the partitions included. (``write_abstract_lef``
gives the top's own straps only; the hand-off adds the partitions' straps to
the pins, ``scripts/handoff_top_lef.tcl``, since its obstruction would
otherwise hide them from the chip's grid.)

The chip's power rails run horizontally on TopMetal2 over the block and
connect by TopVia2 to each TopMetal1 strap of the same net that they cross.
The static IR drop of the block is counted from those crossings, with a
VDD and a VSS rail side by side at each of four rows. The chip must place at
least one such rail pair across the full width of the block at each row:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Row
     - Height
     - Over
   * - 1
     - 21.10 um above the partitions' south edge
     - the partitions' south bands
   * - 2
     - half the partitions' height above their south edge
     - the partitions' mid-height
   * - 3
     - 24.10 um below the partitions' north edge
     - the partitions' north bands
   * - 4
     - midway between the partitions' north edge and the core's north edge
     - the middle of the north strip

The heights above the block's south edge follow the partition height. For
the routed block they are the ``feed rows`` of ``drd_top.floorplan.txt``,
43.78, 691.80, 1,336.82 and 1,491.27 um (run signoff-8). That file prints them from the two sign-off
configurations, ``signoff/drd_top.toml`` and ``signoff/drd_port.toml``
(section ``[power]``; the partition's own analysis fed its straps at rows 1 to
3, the top's fed its straps in the margins, channels and north strip), and
checks that every feed point stands on a strap of its net and that the
partition's rows are the top's. Further rails only lower the drop.

The specification's static drop of 3% of the supply per rail is shared as
2.0% inside the partition and 1.0% in the top (24 mV and 12 mV at the typical
corner's 1.20 V). Sign-off measured 0.114% in the partition and 0.205% in
the top (run signoff-8). These figures are estimates: the analysis is
static, with the workload's power at the typical corner, the SRAMs' power from
the kit's typical view, and ideal supplies at the crossings. The drop in the
chip's grid up to the crossings is outside the block's share.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Pin
     - Source
     - Requirement
   * - ``lclk``
     - chip clock tree, locked to the line reference
     - 8.037 ns in the constraints (124.416 MHz); must run whenever a front
       end can send a strobe or the ranging engine can take reports
   * - ``hclk``
     - fabric clock
     - 10.0 ns; no phase relation to ``lclk`` is needed
   * - ``tclk``
     - test pad
     - 40.0 ns; used in scan shift only, and held low in function

Their uncertainties are those of section "Clocks and modes" of the
specification. The block stops the clocks of its partitions between windows
by itself. The logic that watches the strobes runs on the ungated trunk, so
``lclk`` itself must not be gated by the chip to save power.

All three clocks enter at the middle of the north edge. ``lclk`` and ``tclk``
meet at a clock multiplexer under the pins, ``u_lclk_mux``, which
``test_mode`` switches. Its output drives the LCLK trunk: a root buffer under
the multiplexer, a centre buffer one row above the partitions, a west and an
east half, one tap above the clock pin of each partition and one tap for each
of the top's two regional gates, all routed at double width and double
spacing. ``drd_top.trunk_plan.txt`` lists the trunk's cells, places and nets
as routed. Each partition tap drives the partition's clock pin, behind which
stand its regional gate and its own tree, and a tree for the top's ungated
registers near it; the two other taps drive the top's regional gates and
their trees. The top's trees are built to the partitions' latency. From
release 3.0 seven leaf gates inside each partition, below its regional gate,
stop the clock of register groups that hold; they are not regional gates,
and the trunk reports list them apart with their gating slack. ``hclk``
and ``tclk`` meet at a second multiplexer, ``u_hclk_mux``, which drives a
plain tree over the HCLK logic, matched to the LCLK taps up to a mean
arrival of 2.7 ns.

The trunk's insertion from the ``lclk`` pin to the partitions' clock pins and
to the top's two regional gates is given for each corner in the header of
every hand-off SDC of ``drd_top`` (early and late arrival at each pin), and
at the six regional gates in the trunk reports ``drd_top.trunk_slow.txt`` and
``drd_top.trunk_fast.txt``: 0.920 to 0.946 ns late at the slow corner and
0.408 to 0.425 ns at the fast one, within windows of 0.026 and 0.017 ns
(run signoff-8).
The insertion to the block's registers is the ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``lclk`` and ``hclk`` in the Liberty views, and
the mean arrival over all the top's registers is in each SDC header:
2.308 ns for ``lclk`` and 2.395 ns for ``hclk`` at the slow corner (run
signoff-8). The port budgets below count from that mean arrival, so the chip
registers that exchange data with the block must be balanced to it.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Pin
     - Assertion, least length
     - Release
     - Clock that must run
   * - ``lrst_n``
     - asynchronous, at any time; at least 6 LCLK cycles (48.3 ns)
     - at any time, synchronized inside the block
     - ``lclk`` and ``hclk``
   * - ``hrst_n``
     - asynchronous, at any time; at least 3 HCLK cycles (30 ns)
     - synchronous to ``hclk``, within the AHB input budget of 5.0 ns
     - ``hclk``

``hrst_n`` has no release synchronizer inside the block. Its rising edge must
be launched from ``hclk`` at the chip, like an AHB HRESETn, and arrive within
the input delay of the AHB inputs, because the HCLK flops of the block check
recovery and removal against it. ``lrst_n`` may rise at any time; it passes a
two-stage synchronizer on the ungated trunk. While ``lrst_n`` is held at its
least length, ``hclk`` must run as well as ``lclk``, because that length
includes the synchronizer that shows the LCLK reset to the HCLK side of the
bridge and the restart of the regional gates.

No order is required between the two resets. At power-up both are held low
until the clocks are stable and then released in either order. Either reset
can be asserted alone at any later time, and the other domain keeps working.
The first cycle after ``lrst_n`` rises is the cycle at whose end ``lrst_n``
is first sampled high. While the LCLK domain is in reset and in the first
two cycles after it, the block takes no strobe, sample or report transfer; a
strobe in the third cycle may or may not be taken, and from the fourth cycle
on strobes are taken. An AHB access that starts while the LCLK domain is in
reset, or meets a reset before it completes, ends with ERROR, except that
one that completes within 3 HCLK cycles of the fall of ``lrst_n`` may end
with OKAY, having taken effect before the reset. An access that starts 4
LCLK cycles plus 3 HCLK cycles or more after ``lrst_n`` rises is served. The
effect of each reset alone is given in section "Resets" of *Ashore-DRD
interface*.

With ``test_mode`` at 1 the LCLK reset synchronizer is bypassed, so ``lrst_n``
reaches the LCLK flops directly. Both resets must be held high during scan
shift.

Scan
----

The block has 18 scan chains, four in each partition and two at the top, on
``scan_in[17:0]`` and ``scan_out[17:0]``. Chain 4p to 4p+3 are in partition
p, chain 16 is the top's LCLK chain and chain 17 its HCLK chain. Each chain
stays on one clock tree. ``drd_top.scan_chains.txt`` gives each chain's
length and the inverters on its way, as traced through the routed netlists
for the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 4p, 4p+1, 4p+2 (port p)
     - LCLK
     - 779 each (127 top flops, then the partition's chain of 652)
   * - 4p+3 (port p)
     - LCLK
     - 779 (129 top flops, then the partition's chain of 650)
   * - 16
     - LCLK
     - 781
   * - 17
     - HCLK
     - 72

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 24 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``lrst_n``, ``hrst_n``
     - Clocks
   * - function
     - 0
     - 0
     - as the system needs
     - ``lclk`` and ``hclk``, ``tclk`` low
   * - shift
     - 1
     - 1
     - high
     - ``tclk`` at up to 25 MHz, ``lclk`` and ``hclk`` low

With ``test_mode`` at 1 the two clock multiplexers pass ``tclk`` to the LCLK
trunk and the HCLK tree. They are plain multiplexers, so ``test_mode`` must
change only while ``lclk``, ``hclk`` and ``tclk`` are low, to avoid a runt
pulse on the trees. ``scan_en`` reaches the scan flops and the test enables of
the regional gates through a buffer tree, and it must change only while
``tclk`` is low and at least 12 ns before the next rising edge of ``tclk``.
Sign-off holds ``scan_en`` in each mode and does not time its tree, so
``make targets`` times it from the pin (``scripts/scan_enable.tcl``) and
fails if it reaches a scan-enable pin later than 12 ns at the slow corner
or with an edge slower than 1.2 ns.

Only function and shift are timed. The paths between the LCLK and HCLK trees
pass only through the bridge synchronizers and are not timed in any mode, so
capture patterns must not rely on them.

Port budgets
------------

An input delay is the time after the clock edge at which the chip's signal
reaches the pin, and the block keeps the rest of the period less the
uncertainty. An output delay is the time that the chip's path from the pin to
its register needs, setup included. Both count from the mean arrival of the
clock at the block's registers at each corner. Every minimum delay is 0 ns,
for hold.

Function (``func``), with ``test_mode``, ``scan_en`` and ``tclk`` held at 0:

.. list-table::
   :header-rows: 1
   :widths: 38 9 15 15 23

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver or load
   * - ``fe<p>_sample[79:0]``, ``fe<p>_window_open``,
       ``fe<p>_window_close``
     - ``lclk``
     - 3.6 ns
     -
     - ``sg13g2_buf_2``
   * - ``fe<p>_phase_preset[7:0]``
     - ``lclk``
     -
     - 3.2 ns
     - 20 fF
   * - ``rpt_ready``
     - ``lclk``
     - 4.4 ns
     -
     - ``sg13g2_buf_2``
   * - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_last``
     - ``lclk``
     -
     - 4.4 ns
     - 20 fF
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``, ``hrst_n`` release
     - ``hclk``
     - 5.0 ns
     -
     - ``sg13g2_buf_2``
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     -
     - 5.0 ns
     - 20 fF
   * - ``scan_in[16:0]``, ``scan_out[16:0]`` (idle)
     - ``lclk``
     - 4.4 ns
     - 4.4 ns
     - ``sg13g2_buf_2``, 20 fF
   * - ``scan_in[17]``, ``scan_out[17]`` (idle)
     - ``hclk``
     - 4.4 ns
     - 4.4 ns
     - ``sg13g2_buf_2``, 20 fF
   * - ``lrst_n``
     - none
     - asynchronous, bounded to 4.0 ns into the synchronizer
     -
     - ``sg13g2_buf_2``

Shift (``shift``), with ``test_mode``, ``scan_en``, ``lrst_n`` and ``hrst_n``
held at 1 and ``lclk`` and ``hclk`` at 0: every ``scan_*``, ``fe*``,
``rpt_*`` and ``ahb_*`` port is timed on ``tclk`` with 10.0 ns in and out, a
quarter of the 40 ns period, with the same drivers and loads.

The clock pins are driven by ``sg13g2_buf_8`` in both modes. The hand-off
SDC of each mode and corner holds these budgets resolved: each delay is given
against ``-reference_pin``, the register clock pin nearest the mean arrival
at that corner, whose early and late arrival the file's header gives.

Asynchronous crossings and timing exceptions
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Method
   * - bridge request
     - HCLK, LCLK
     - level, two-stage synchronizer, four-phase handshake
   * - bridge acknowledge
     - LCLK, HCLK
     - level, two-stage synchronizer without reset
   * - held address and write data
     - HCLK, LCLK
     - qualified data, stable while the request is high
   * - held read data
     - LCLK, HCLK
     - qualified data, stable while the acknowledge is high
   * - LCLK reset state
     - LCLK, HCLK
     - the synchronized reset clears a first stage, then a two-stage
       synchronizer
   * - ``lrst_n`` release
     - pin, LCLK
     - two-stage reset synchronizer, bypassed in test mode
   * - ``hrst_n`` release
     - pin, HCLK
     - none, timed as an HCLK input

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Exception (mode ``func``)
     - Reason
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``hclk`` to
       ``lclk`` and from ``lclk`` to ``hclk``, with
       ``set_false_path -hold`` both ways
     - the request and acknowledge levels pass two-stage synchronizers, the
       synchronized LCLK reset clears only the first stage of the HCLK
       side's view of it, and the held address and data are read only after
       the synchronized level, so each crossing is bounded to one LCLK
       period; the clocks have no hold relation
   * - ``set_max_delay 4.0 -ignore_clock_latency -from lrst_n``, with
       ``set_false_path -hold -from lrst_n``
     - ``lrst_n`` is asserted at any time and released through the
       two-stage synchronizer, which takes any release time
   * - ``set_case_analysis 0`` on ``test_mode``, ``scan_en`` and ``tclk``
     - static test controls and the idle test clock
   * - in mode ``shift``: ``set_case_analysis 1`` on ``test_mode``,
       ``scan_en``, ``lrst_n`` and ``hrst_n``, and 0 on ``lclk`` and
       ``hclk``
     - the chains shift on ``tclk`` with the resets released and the
       function clocks deselected

There is no clock group and no multicycle path. All paths between the chip
and the block are timed with the budgets above; the chip needs no exception
for them. The derivation of the bounds is in *Ashore-DRD timing budgets*.

Parasitics
----------

Sign-off extracts the routed layout with OpenROAD's extraction and the kit's
rules ``IHP_rcx_patterns.rules``, which are nominal only, and its own via
resistances (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm and TopVia2
2.2 ohm a cut). It makes its corners from that one
extraction by the capacitance unit in the SPEF header:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Sign-off corner
     - RC
   * - ``LEVEL.slow.spef``
     - slow_1p08V_125C
     - maximum RC: ``*C_UNIT 1.12 PF``, nominal capacitance times 1.12,
       nominal resistance
   * - ``LEVEL.typ.spef``
     - typ_1p20V_25C
     - nominal: ``*C_UNIT 1 PF``
   * - ``LEVEL.fast.spef``
     - fast_1p32V_m40C
     - minimum RC: ``*C_UNIT 0.88 PF``, nominal capacitance times 0.88,
       nominal resistance

These are the files that sign-off timed, copied from its run on the same
layout. A reader that ignores the header's unit factor reads the nominal
parasitics at every corner. The factors are sign-off's stand-in for the
spread of the kit's other rule sets, about 11% from nominal. The partition's
file covers one copy; in a flat analysis each copy reads it under its
instance (``read_spef -path u_port<p>``).

The flow's own extraction (``6_final.spef``) uses the same rules file, once,
at nominal RC, and serves only the flow's own repair. The Liberty views of
both levels are written from sign-off's parasitics of each corner, and the
project's flat timing and trunk reports read the same files.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from the last routed layouts, once sign-off has run on those layouts: it
checks each layout's sha256 against sign-off's report before it copies the
GDS and the parasitics. The README gives the status of that run.

The top's views are taken from the layout that three make variables name,
and the project's target scripts (``make targets``) time and simulate the
same top:

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Variable
     - Default
     - Names
   * - ``TOP_BUILD``
     - ``build/drd_top``
     - the folder of the top's ``final.def``, ``final.v`` and ``final.gds``,
       relative to the project's root
   * - ``TOP_VARIANT``
     - ``base``
     - the flow variant whose ``6_final.odb`` and ``6_final.sdc`` the top's
       LEF and Liberty views are written from
   * - ``TOP_SIGNOFF``
     - ``drd_top``
     - the sign-off configuration whose report and parasitics belong to
       that layout

The defaults name the top's own build. The top's views are written only if
``TOP_BUILD``'s ``final.def`` is the variant's ``6_final.def``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Variants
     - Contents and origin
   * - ``drd_top.gds``, ``drd_port.gds``
     - one
     - full layout from the flow's final stage, the partitions, cells and
       SRAMs merged in
   * - ``drd_top.lef``
     - one
     - outline, signal pins with their antenna data, obstructions up to
       TopMetal1, supply pins on every TopMetal1 strap
   * - ``drd_top_CORNER.lib``
     - slow, typ, fast
     - timing model of the routed top, each corner written in a session of
       its own with sign-off's parasitics of that corner, from the flow's
       final constraints without driving cells and without the flow's
       false path on ``scan_en``; clock insertion as clock tree paths.
       Function mode: ``test_mode`` and ``tclk`` at 0 and
       ``scan_en`` free, so the scan enable's arcs are in it. Each file's
       library is named after the level and the corner (``drd_top_slow``,
       ``drd_top_typ``, ``drd_top_fast``) and its cell ``drd_top``
   * - ``drd_port.lef``, ``drd_port_CORNER.lib``
     - slow, typ, fast
     - the partition's views as the top used them (its LEF without the
       TopMetal1 obstruction, its models written as the top's are, libraries
       ``drd_port_slow`` to ``drd_port_fast``); for analysis only, the chip
       places ``drd_top``
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - one
     - routed netlist with the scan chains stitched and the antenna diodes
       kept, without and with supply pins; fill cells left out
   * - ``LEVEL.CORNER.spef``
     - slow, typ, fast
     - sign-off's parasitics (section "Parasitics")
   * - ``LEVEL.MODE.CORNER.sdc``
     - ``func``, ``shift``; slow, typ, fast
     - the committed constraints with every figure resolved (below)
   * - ``drd_top.trunk_slow.txt``, ``drd_top.trunk_fast.txt``
     - slow, fast
     - trunk arrival at each regional gate and gating-check slack on each
       enable (``scripts/trunk_report.tcl``, flat netlists with sign-off's
       parasitics of the corner)
   * - ``drd_top.trunk_plan.txt``
     - one
     - the LCLK trunk's cells, places, rules and routed nets
   * - ``drd_top.floorplan.txt``
     - one
     - outline, partitions and SRAMs, pin groups by side and layer, the
       TopMetal1 straps, and the feed rows
   * - ``drd_top.scan_chains.txt``
     - one
     - length of each scan chain
   * - ``LEVEL.spares.txt``
     - one
     - spare map written from the routed layout: one line a spare cell with
       its cluster, the cluster's kind and centre, its place, orientation,
       instance name and cell, ties included (section "Metal-only changes")
   * - ``integration.rst``, ``interface.rst``, ``specification.rst``
     - one
     - these notes and the documents they refer to
   * - ``MANIFEST.tsv``
     - one
     - one row a view: file, level, kind, corner, mode, the commit it was
       built from (with a note when the worktree differed from it), the
       release of the layout it comes from, the sign-off configuration that
       judged that layout and its verdict, sha256 and a note

The committed SDC files source the sign-off installation's helper and
resolve the port budgets from the mean clock arrival as they are read. For
the hand-off, each level, mode and corner is read once more as sign-off reads
it, in a session of its own on the routed layout and that corner's
parasitics, and written back by ``write_sdc`` (``scripts/handoff_sdc.tcl``).
The result has no Tcl and no helper; it sets propagated clocks, on-chip
variation by derates, case analysis, drivers and loads, and its header gives
the clock arrivals at that corner. ``drd_top``'s files time the partitions by
``drd_port_CORNER.lib``, as sign-off does. Analysis needs recovery, removal
and clock-gating checks on, which are tool settings and not SDC.

``make handoff-readback`` reads each hand-off SDC back in a fresh session of
plain OpenSTA on the hand-off's netlist, parasitics and Liberty, and the
kit's cell and SRAM libraries, and prints one line a file. Any error, any
warning while the SDC is read, any warning about an object that matches
nothing or any finding of ``check_setup`` fails it. Each line also gives the
worst setup and hold slack beside sign-off's for the same mode and corner.
In run signoff-8 all 12 files read back with no error, warning or finding,
and each slack equalled sign-off's.

The read-back then reads each level's Liberty views of all three corners in
one session, with the kit's cell and SRAM libraries of the same corners, as
a chip team would. It fails if two libraries share a name or if a view's
library is not named after its level and corner. ``make handoff-cases``
shows it failing on the flow's own views, whose libraries all carry the
level's name.

``make handoff`` also checks that every clock-to-output arc of each level's
Liberty views is faster at the fast corner than at the slow one, and prints
both: for ``drd_top``'s ``lclk`` outputs 2.808 to 4.862 ns at the slow
corner and 1.201 to 1.848 ns at the fast one, at the least clock slew and
load (run signoff-8).

Release 2.0
-----------

Release 2.0 is the base revision for tape-out. Its RTL holds the event
counters at their largest value, as release 1.1's ECO did, and both levels
are implemented again from it on the same floorplan, clock structure, power
grid and pin plan, with spare cells at both levels. The ``release`` column
of ``MANIFEST.tsv`` gives 2.0 for every view.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Views
     - From release 1.1
   * - every view of both levels
     - take again: every layout, netlist, parasitic file, constraint file,
       timing model, trunk report, floorplan and chain list is written from
       release 2.0's build and sign-off
   * - ``LEVEL.spares.txt``
     - new
   * - outline, pins (names, directions, layers and shapes), pin order,
       and the partitions' places in the top
     - unchanged: ``make signoff`` compares both levels' routed outlines
       and pins with ``flow/LEVEL/pins.txt``, which holds release 1.1's, so
       a chip floorplan takes release 2.0 without change

Releases 1.0 and 1.1 are built by ``make signoff`` at their own commits,
794de8b and 8a7fa01. Figures quoted from run signoff-8 in these notes are
release 1.0's; for release 2.0 the hand-off files and the README give the
figures.

Release 2.1
-----------

Release 2.1 added STORE[17], the high-water flag (*Ashore-DRD interface*,
"Registers"), to release 2.0's taped-out top as a metal-only change made
with eleven of its spare cells (*Ashore-DRD specification*, "ECO for
release 2.1"). Every cell of release 2.0 stayed in place with its size,
fill included, and the partition did not change. Its ``MANIFEST.tsv`` gave
2.1 for the top's views and 2.0 for the partition's. Release 3.0 has the
flag in its RTL as an ordinary register, so both levels are built from the
RTL again and the ``release`` column gives 3.0 for every view.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Masks
     - Release 2.1 against 2.0
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - changed
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged, checked by sign-off's ``[frozen]`` table
   * - every base layer (Activ, GatPoly, implants, Cont and the rest)
     - unchanged, checked as ``base_layers``

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Views
     - From release 2.0
   * - ``drd_top.gds``, ``drd_top.v``, ``drd_top.pg.v``, the top's SPEF,
       Liberty and resolved SDC files, trunk reports and plan, floorplan,
       scan chains and ``drd_top.spares.txt``
     - take again: written from the ECO's layout and its sign-off. The
       spare map marks each used spare with the net it drives
   * - ``drd_top.lef``
     - take again, though its outline, pins and pin order are release
       2.0's (the pin check compares them)
   * - every view of ``drd_port``
     - unchanged in content, written again from the same commit's build of
       release 2.0
   * - documents
     - take again: the interface gains STORE[17]

Release 3.0
-----------

Release 3.0 is a base revision. STORE[17] is an ordinary register, and the
partition stops the clock of its holding register groups with seven leaf
gates below its regional gate and holds its sample bus at zero between the
cycles that capture a sample (*Ashore-DRD specification*, "Power"). The
function, the outlines, the pins and the port budgets are release 2.1's.

The block's power with the workload is given below for the chip's power
budget, at the typical corner with the activity of the gate-level workload
run, from sign-off's per-instance table split by unit (run signoff-14; the
release 2.1 column is run power-1). The activity comes from a run without
cell delays, so glitch power is left out, and the SRAMs' power is from the
kit's typical view: these are estimates.

.. list-table:: A partition with the workload (mW)
   :header-rows: 1

   * - Unit
     - Release 2.1
     - Release 3.0
   * - ingress and ring, its three SRAMs included
     - 3.568
     - 3.392
   * - correlator
     - 8.171
     - 8.147
   * - peak picker and candidate list
     - 2.004
     - 0.924
   * - fine timing and its queue
     - 1.993
     - 0.499
   * - control
     - 0.634
     - 0.076
   * - clock tree and gates
     - 3.143
     - 2.592
   * - spare cells
     - 0.112
     - 0.103
   * - partition
     - 19.624
     - 15.733

.. list-table:: The top's own cells with the workload (mW)
   :header-rows: 1

   * - Unit
     - Release 2.1
     - Release 3.0
   * - merge and pair check
     - 2.014
     - 2.017
   * - report store and its SRAMs
     - 1.639
     - 1.640
   * - register bank, bridge and AHB slave
     - 0.503
     - 0.501
   * - window control
     - 3.220
     - 3.232
   * - LCLK trunk, trees and HCLK tree
     - 3.347
     - 3.449
   * - spare cells and feed-throughs
     - 0.305
     - 0.253
   * - the top's own cells
     - 11.029
     - 11.092
   * - block, with four partitions
     - 89.671
     - 74.024

With all windows closed, the store empty and no AHB access, the block's
standard-cell power is 3.648 mW at the slow corner (3.421 mW in the top
and 0.057 mW in each partition), against 4.190 mW in release 2.1 (run
signoff-14, ``build/reports/idle_power.txt``). That is the
block's floor between windows; SRAM leakage is not in it.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Views
     - From release 2.1
   * - every view of both levels
     - take again: every layout, netlist, parasitic file, constraint file,
       timing model, trunk report, floorplan, chain list and spare map is
       written from release 3.0's build and sign-off, and the partition's
       timing views carry its new insertion
   * - outline, pins (names, directions, layers and shapes), pin order,
       and the partitions' places in the top
     - unchanged, held by the pin check against ``flow/LEVEL/pins.txt``
   * - trunk reports
     - a second table lists the partitions' 28 leaf gates with their
       gating slack, apart from the six regional gates

Release 5.0
-----------

Release 5.0 is a base revision of the top that mends the AHB slave's view
of the LCLK reset. In release 4.0 the synchronized LCLK reset could reach
the slave's transfer sequence at any moment, and an access that met the
reset could end with OKAY after one cycle of HRESP high, or with an ERROR
of one cycle. Now the slave sees the reset on an HCLK edge. An access that
completes within 3 HCLK cycles of the fall of ``lrst_n`` may end with
OKAY, having taken effect before the reset, every other access that meets
the reset ends with the two-cycle ERROR, and an access that starts 4 LCLK
cycles plus 3 HCLK cycles or more after ``lrst_n`` rises is served
(section "Resets"). The acknowledge passes two stages as before, so an
access takes as many wait states as in release 4.0. The HCLK scan chain
has 72 flops, one more than before.

The partition's netlists, LEF and timing views have release 4.0's
checksums. The top is laid out anew: 321,940 um2 of cells (57.4% of the
strip), setup +0.503 ns and hold +0.097 ns at sign-off, flat hold +0.036
ns in shift and +0.041 ns in function, LCLK insertion 2.926 ns and skew
0.387 ns at the slow corner, and block power 70.521 mW with the workload
and 3.531 mW idle (run signoff-23).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Views
     - From release 4.0
   * - every view of the top
     - take again: layout, netlists, parasitics, constraints, timing
       models, trunk reports, floorplan, chain list and spare map
   * - the partition's netlists, LEF and timing views
     - unchanged; its GDS, parasitics, constraints and spare map are
       written again from the same layout and name this release
   * - outline, pins (names, directions, layers and shapes), pin order,
       and the partitions' places in the top
     - unchanged, held by the pin check against ``flow/LEVEL/pins.txt``

Release 4.0
-----------

Release 4.0 (commit 19207cf, run signoff-21) is a base revision that fills
less of each outline (*Ashore-DRD specification*, "Area"): 56.6% of the
partition's free core and 57.3% of the top strip's, against release 3.0's
57.5% and 58.3%, with both levels signed off.
The function, the outlines, the pins, the port budgets and the test
protocol are release 3.0's. ``scan_en`` must now be stable 12 ns before
the next rising edge of ``tclk`` (section "Scan"), a figure that release
3.0 did not state.

.. list-table:: A partition with the workload (mW), runs signoff-14 and signoff-21
   :header-rows: 1

   * - Unit
     - Release 3.0
     - Release 4.0
   * - ingress and ring, its three SRAMs included
     - 3.392
     - 3.378
   * - correlator
     - 8.147
     - 8.098
   * - peak picker and candidate list
     - 0.924
     - 0.916
   * - fine timing and its queue
     - 0.499
     - 0.497
   * - control
     - 0.076
     - 0.075
   * - clock tree and gates
     - 2.592
     - 1.891
   * - spare cells
     - 0.103
     - 0.102
   * - partition
     - 15.733
     - 14.957

.. list-table:: The top's own cells with the workload (mW), runs signoff-14 and signoff-21
   :header-rows: 1

   * - Unit
     - Release 3.0
     - Release 4.0
   * - merge and pair check
     - 2.017
     - 1.990
   * - report store and its SRAMs
     - 1.640
     - 1.623
   * - register bank, bridge and AHB slave
     - 0.501
     - 0.499
   * - window control
     - 3.232
     - 3.210
   * - LCLK trunk, trees and HCLK tree
     - 3.449
     - 3.176
   * - spare cells and feed-throughs
     - 0.253
     - 0.262
   * - the top's own cells
     - 11.092
     - 10.759
   * - block, with four partitions
     - 74.024
     - 70.589

As in release 3.0 these are estimates from a run without cell delays and
the SRAMs' typical views. With all windows closed, the store empty and no
AHB access, the block's standard-cell power is 3.509 mW at the slow corner
against release 3.0's 3.648 mW and the cap of 3.68 mW (run signoff-21,
``build/reports/idle_power.txt``).

Within the same port budgets the block's hold margins are smaller than
release 3.0's: flat at the fast corner +0.027 ns in function (``hrst_n``
into the AHB slave's removal checks) and +0.022 ns in shift (``rpt_ready``
into the report store's credit register), against +0.065 and +0.036 ns.
LCLK reaches the block's clock pins within 0.415 ns of each other at the
slow corner (0.361 ns), and the top's spare map holds three more basic
clusters (run signoff-21).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Views
     - From release 3.0
   * - every view of both levels
     - take again: every layout, netlist, parasitic file, constraint file,
       timing model, trunk report, floorplan, chain list and spare map is
       written from release 4.0's build and sign-off; the partition's
       timing views carry an insertion 0.14 ns later than release 3.0's
   * - outline, pins (names, directions, layers and shapes), pin order,
       and the partitions' places in the top
     - unchanged, held by the pin check against ``flow/LEVEL/pins.txt``

Metal-only changes
------------------

A change after tape-out can be made in the metal layers and vias alone with
the spare cells of each level (*Ashore-DRD specification*, "Spare cells").
``LEVEL.spares.txt`` lists every spare by cluster. A chip-level change takes
these steps on the routed block:

1. Find the patch at its rectification point and pick the cells from the
   nearest clusters that hold each kind, within the specification's
   distance bound (250 um in a partition, 300 um at the top).
2. Cut the chosen inputs from their tie nets and the old driver from the
   net that the patch takes over, and join the spares' inputs and outputs
   to the design's nets in metal. Outputs are open, so no spare needs
   cutting on that side.
3. A spare flop is already clocked from its region's branch, behind the
   region's gate where it has one and above any leaf gate, so that it sees
   every edge of the region. Where it must be reset, cut ``RESET_B``
   from its tie-high and join it to a net of its branch's reset tree that
   drives fewer than eight loads; the spare check holds such a net within
   600 um of every spare flop. It is on no scan chain.
4. Route each changed net whole again, since a router joins pins and not
   existing wires, with every other wire held fixed, keep every base layer
   and every cell in place, and time, extract and check the block again.
   Release 2.1 was made that way (commit fb842ae).

A change inside a partition is made on the partition, once, and reaches all
four copies. Paths that cross the top's south band and channels are changed
inside a partition, since the band and the channels hold only the
partitions' port buffers and repeaters.

Not checked at this level
-------------------------

* Density. Sign-off runs the kit's DRC deck without the density rules, and
  the GDS holds filler cells but no metal, Activ or GatPoly fill. The chip
  fills the block's area and checks density over it.
* Antennas on nets that cross a partition's edge. Sign-off's antenna check
  reads each partition as its abstract, and the kit's deck passes most such
  cases. A stricter copy of the deck (``signoff help closing``) was run by
  hand on the top's GDS of runs signoff-4 to signoff-8, on release 1.1's
  ECO GDS, on release 2.0's GDS (run signoff-11) and on release 2.1's ECO
  GDS (run signoff-12) and found none. It is not part of ``make signoff``. Nets from the chip into the block's pins are the chip's
  to check, with the antenna data of ``drd_top.lef``.
* Flat timing. Sign-off times the top with each partition by its Liberty
  view. The project's flat timing of both netlists (``make targets``) covers
  the hierarchy, with sign-off's parasitics of each corner.
* Estimates resting on typical-corner models: the static IR drop and the
  power figures, which use the typical corner's power, the SRAMs' from the
  kit's typical view. The SRAMs themselves are the kit's black boxes.
* The Liberty views are function-mode models; shift is timed on the netlist
  with the ``shift`` SDC. The model writer leaves out exceptions given with
  ``-to`` or ``-through`` (the clock-crossing bounds), which makes the model
  tighter, not looser.
