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
meets the tap trees' mean within 0.1 ns. The HCLK tree is matched as well
because both trees carry TCLK in shift: unmatched, the bridge's
synchronizer inputs failed hold by 1.76 ns in shift at the slow corner.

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
     - 2.686 (1.138)
   * - LCLK skew over the block (ns)
     - 1.66 (top tree alone)
     - 0.344 (0.135)
   * - trunk window at the six gates (ns)
     - not built
     - 0.041 (0.019)
   * - gating slack, partition enables, setup / hold (ns)
     - not built
     - 5.278 / 2.003 (6.755 / 0.810)
   * - HCLK insertion / skew (ns)
     - 0.62 / 0.006
     - 2.598 / 0.007
   * - LCLK flops behind a regional gate
     - not built
     - 95.2%
   * - setup WNS func, slow (ns)
     - not timed
     - +0.371
   * - worst hold, func and shift, fast (ns)
     - not timed
     - +0.064
   * - global route overflow (tracks)
     - 5,867
     - 0
   * - router violations
     - not kept
     - 0

From the logs::

    [INFO FLW-0983] lclk trunk at y 1115.42 with 7 nets, trees below 7 nets
    [INFO FLW-0985] u_bank_gate.u_cell: 5 buffers, mean arrival 2.511 ns against 2.606 ns
    [INFO FLW-0985] u_store_gate.u_cell: 1 buffers, mean arrival 2.509 ns against 2.606 ns
    [INFO FLW-0985] u_hclk_mux.u_cell: 16 buffers, mean arrival 2.545 ns against 2.606 ns
    trunk window 0.041 ns, from u_store_gate.u_cell (0.940) to u_port1/u_clock_gate.u_cell (0.981), target 0.3

Left open
---------

The HCLK insertion of 2.60 ns is inside its 3.0 ns target only because
the matched tree was built against a 2.6 ns LCLK tree.

.. image:: trunk-1-drd_top.png
