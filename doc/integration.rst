Ashore-DRD integration notes
============================

``drd_top`` is delivered as a hard block for the four-port OLT MAC device. Its
south edge faces the four burst-mode receiver front ends, and its north edge
faces the ranging engine, the AHB-Lite fabric and the clock, reset and test
sources. It contains four copies of the hardened port partition ``drd_port``
and 14 SRAMs. Its signals are routed up to TopMetal1, and TopMetal2 over the
block is left to chip power. The outline and the pin positions are given by
the LEF view. The ports and registers are specified in *Ashore-DRD
interface*, and the structure in *Ashore-DRD specification*.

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
     - must run whenever a front end can send a strobe or the ranging
       engine can take reports
   * - ``hclk``
     - fabric clock
     - no phase relation to ``lclk`` is needed
   * - ``tclk``
     - test pad
     - used in scan shift only, and held low in function

All three clocks enter at the middle of the north edge. Their periods and
uncertainties are those of section "Clocks and modes" of the specification.
The block stops the clocks of its partitions between windows by itself. The
logic that watches the strobes runs on the ungated trunk, so ``lclk`` itself
must not be gated by the chip to save power.

The insertion delay from each clock pin to the block's registers is given in
the Liberty views. The port budgets below count from the mean clock arrival
at those registers, so the chip registers that exchange data with the block
must be balanced to that insertion delay.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Pin
     - Assertion
     - Release
     - Clock that must run
   * - ``lrst_n``
     - asynchronous, at any time
     - at any time, synchronized inside the block
     - ``lclk`` and ``hclk``
   * - ``hrst_n``
     - asynchronous, at any time
     - synchronous to ``hclk``, within the AHB input budget
     - ``hclk``

The minimum low time of each reset is given in section "Resets" of
*Ashore-DRD interface*, with the effect of each reset alone. ``hrst_n`` has no
release synchronizer inside the block. Its rising edge must be launched from
``hclk`` at the chip, like an AHB HRESETn, and arrive within the input delay
of the AHB inputs, because the HCLK flops of the block check recovery and
removal against it. ``lrst_n`` may rise at any time. While ``lrst_n`` is held
at its minimum length, ``hclk`` must run as well as ``lclk``, because that
length includes the synchronizer that shows the LCLK reset to the HCLK side of
the bridge.

No order is required between the two resets. At power-up both are held low
until the clocks are stable and then released in either order. Either reset
can be asserted alone at any later time, and the other domain keeps working.
During ``lrst_n`` and the cycles after it given in the interface, the block
takes no strobe, sample or report transfer, so the front ends and the ranging
engine see no window and no report. An AHB access in that time ends with
ERROR.

With ``test_mode`` at 1 the LCLK reset synchronizer is bypassed, so ``lrst_n``
reaches the LCLK flops directly. Both resets must be held high during scan
shift.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - Pins
     - Side
     - Position
   * - ``lclk``, ``hclk``, ``tclk``
     - north
     - middle 300 um of the north edge, between the report SRAMs
   * - ``lrst_n``, ``hrst_n``
     - north
     - middle of the north edge
   * - ``ahb_*``
     - north
     - middle of the north edge
   * - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_last``, ``rpt_ready``
     - north
     - middle of the north edge
   * - ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - north
     - middle of the north edge
   * - ``fe<p>_sample[79:0]``, ``fe<p>_window_open``,
       ``fe<p>_window_close``, ``fe<p>_phase_preset[7:0]``
     - south
     - under or beside partition ``u_port<p>``, port 0 at the west

Each top port has a buffer placed at the port. The south pins are grouped by
port, from port 0 at the west to port 3 at the east.

Port budgets
------------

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
   * - ``lrst_n``
     - none
     - asynchronous
     -
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``tclk``
     - shift constraints
     - shift constraints
     -

An input delay is the time after the clock edge at which the chip's signal
reaches the pin, and the block keeps the rest of the period less the
uncertainty. An output delay is the time that the chip's path from the pin to
its register needs, setup included. The minimum input and output delays are
0 ns for hold. ``test_mode`` and ``scan_en`` are static in function, and the
block is timed with them at 0.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. ``VDDARRAY!`` of the SRAMs
is joined to ``VDD`` inside the block. The grid has Metal1 rails, Metal5
straps and vertical TopMetal1 straps, and the TopMetal1 straps run
continuously across all four partitions and the top. The power pins in the
LEF view are these TopMetal1 straps.

The block uses no TopMetal2. The chip's power rails run horizontally on
TopMetal2 over the block and connect to each TopMetal1 strap of the same net
that they cross. The static IR drop of the block is counted from those
crossings. Its analysis assumes rail pairs at the feed rows given in section
"Power grid" of the specification, so the chip must place TopMetal2 rails at
least over those rows. Further rails only lower the drop. The drop in the
chip grid up to the feed points is outside the block's budget.

Scan
----

The block has 18 scan chains, four in each partition and two at the top. The
numbering of the chains on ``scan_in[17:0]`` and ``scan_out[17:0]`` is given
in section "Test ports" of *Ashore-DRD interface*. Each chain stays on one
clock tree, either LCLK or HCLK. The lengths below are those that the scan
shift simulation traced through the final routed netlists of both levels
(runs signoff-4 and signoff-5).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 4p, 4p+1, 4p+2 (port p)
     - LCLK
     - 652 each
   * - 4p+3 (port p)
     - LCLK
     - 649
   * - 16
     - LCLK
     - 2,820
   * - 17
     - HCLK
     - 71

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
     - ``tclk`` at up to 25 MHz, ``lclk`` and ``hclk`` not used

With ``test_mode`` at 1 the two clock multiplexers at the top pass ``tclk``
to the LCLK trunk and the HCLK tree. They are plain multiplexers, so
``test_mode`` must change only while ``lclk``, ``hclk`` and ``tclk`` are low,
to avoid a runt pulse on the trees. ``scan_en`` reaches the scan flops and
the test enables of the regional gates through a buffer tree, and it must be
stable before the first ``tclk`` edge of a shift.

Only function and shift are timed. The paths between the LCLK and HCLK trees
pass only through the bridge synchronizers and are not timed in any mode, so
capture patterns must not rely on them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - View
     - Levels
     - Variants
     - Contents
   * - GDS
     - ``drd_top``
     - one
     - full layout, with the partitions, cells and SRAMs merged in
   * - LEF
     - ``drd_port``, ``drd_top``
     - one
     - outline, pins, obstructions up to TopMetal1, TopMetal1 power pins
   * - Liberty
     - ``drd_port``, ``drd_top``
     - slow and fast corner
     - timing abstract of the routed level, clock insertion delays
   * - netlist
     - ``drd_port``, ``drd_top``
     - one
     - final routed Verilog netlist with the scan chains stitched
   * - SPEF
     - ``drd_port``, ``drd_top``
     - slow and fast corner
     - extracted parasitics of the routed level
   * - SDC
     - ``drd_port``, ``drd_top``
     - ``func`` and ``shift``
     - constraints by mode
   * - clock trunk
     - ``drd_top``
     - slow and fast corner
     - trunk layout with its report of arrival at each regional gate and
       gating-check slack on each enable

The corners are those of section "Targets" of the specification.
``make handoff`` builds all views from one full run into ``build/handoff/``.
The README gives the status of that run, including whether it is signed off.
