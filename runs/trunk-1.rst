Top back end with the LCLK trunk
================================

The top was taken from its placement to GDS with the planned LCLK trunk, on
the routed partition's LEF and timing views, and was compared with the
trial that had used the stock tree.

Trunk
-----

The trunk script finds the clock multiplexers, the four partition clock
pins and the top's two regional gates by query. It places the LCLK
multiplexer under the mid-north pin, a root buffer under it, a centre
buffer over the channel between ports 1 and 2, one buffer over each
channel between ports 0 and 1 and ports 2 and 3, and six taps one row
above the partitions: one over each partition's clock pin and one for each
top gate at the inner end of each half. The trunk nets carry a rule of
double width and double spacing and are not touched by later steps. The
ungated registers hang on the nearest partition tap, and the tree builder
works only on the tap nets, the two gated nets and the HCLK multiplexer's
output, so the tap trees are built against the partitions' clock latency
from their views.

The two gated trees and the HCLK tree are built alone and came out about
0.7 ns and 2.1 ns early against the tap trees. A step after the tree adds
buffers at each of their roots until the mean arrival of their registers
meets the tap trees' mean within 0.03 ns. The HCLK tree is matched as well
because both trees carry TCLK in shift: unmatched, the bridge's
synchronizer inputs failed hold by 1.76 ns in shift at the slow corner.
Matched within 0.1 ns, the request synchronizer still missed hold in shift
at the fast corner by 0.016 ns, so the first stage of each synchronizer
fed from the other tree now has a delay cell at its input, and the match
was tightened to 0.03 ns.

Other faults found
------------------

* The register-bank read path from the HCLK address to the LCLK read data
  (bounded at 8 ns) came out at -0.458 ns with 12% more capacitance,
  behind a drive-1 buffer on 265 fF with a 1.7 ns edge. Holding slews under
  1.0 ns brought it to +0.04 ns, and to +0.37 ns once the budget of the
  scan ports below was mended, which had stopped the routed repair.
* ``scan_in[17]`` and ``scan_out[17]`` belong to the top's HCLK chain but
  were budgeted on LCLK, so the function constraints timed them as a
  crossing into the HCLK flops (-0.076 ns, and repair stopped on it). They
  now take the same 4.4 ns budget on HCLK.
* Global routing overflowed by 461 tracks on Metal3 under the west report
  SRAM, with Metal5 38% used. With the router's own adjustments (Metal2
  0.1, the rest 0) the final global route has no overflow.
* The tap buffers and their nets had the same names, which the sign-off
  netlist reader refused, so the nets are now named apart from the cells.
* The top's rows in the channels began 0.24 um from the partitions' east
  edges, because the rows are cut at the site grid and the old trim only
  caught a row that started exactly on the edge. Fill cells' n-wells there
  met the partitions' own wells and the SRAMs' n-well and buried n-layer
  0.53 um inside the edge: 920 markers of NW.a, NW.b1, NW.f, NBL.c and
  NBL.d in the second whole run. Every row beside a partition now keeps
  1.92 um from it, which leaves the TopMetal1 strap in each channel on its
  rails.
* Placement repair had rebuilt the input buffer of ``rpt_ready`` into two
  gates, and ``tclk`` (held at 0 in function) had none before its two
  multiplexers. Both get a buffer before the tree, and every port buffer
  is then kept from later repairs.

Results
-------

Clock figures from the project's flat clock and trunk scripts on the
routed levels at the slow corner (fast in brackets). Slack is the flow's
timing with the extraction's capacitance raised 12% at slow and lowered 12%
at fast, as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - This run
   * - LCLK insertion (ns)
     - 2.23 (top tree alone)
     - 2.751 (1.178)
   * - LCLK skew over the block (ns)
     - 1.66 (top tree alone)
     - 0.416 (0.177)
   * - trunk window at the six gates (ns)
     - not built
     - 0.039 (0.024)
   * - gating slack, partition enables, setup / hold (ns)
     - not built
     - 5.300 / 2.049 (6.761 / 0.828)
   * - HCLK insertion / skew (ns)
     - 0.62 / 0.006
     - 2.734 / 0.008
   * - LCLK flops behind a regional gate
     - not built
     - 95.2%
   * - setup WNS func, slow, sign-off (ns)
     - not timed
     - +0.094
   * - worst hold, func and shift, fast, sign-off (ns)
     - not timed
     - +0.074 (shift)
   * - global route overflow (tracks)
     - 5,867
     - 0
   * - router violations
     - not kept
     - 0

From the logs::

    [INFO FLW-0983] lclk trunk at y 1115.42 with 7 nets, trees below 7 nets
    [INFO FLW-0985] u_bank_gate.u_cell: 7 buffers, mean arrival 2.639 ns against 2.607 ns
    [INFO FLW-0985] u_store_gate.u_cell: 0 buffers, mean arrival 2.596 ns against 2.607 ns
    [INFO FLW-0985] u_hclk_mux.u_cell: 17 buffers, mean arrival 2.674 ns against 2.607 ns
    [INFO FLW-0987] 2 synchronizer inputs between the two trees delayed
    trunk window 0.039 ns, from u_store_gate.u_cell (0.933) to u_port1/u_clock_gate.u_cell (0.972), target 0.3

Left open
---------

The HCLK insertion of 2.73 ns is inside its 3.0 ns target only because
the matched tree was built against a 2.6 ns LCLK tree. The register bank's
read path from the HCLK address keeps under 0.1 ns at the slow corner, and
moved by 0.1 ns between runs that changed only the clock match.

.. image:: trunk-1-drd_top.png
