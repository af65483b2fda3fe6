Partition back end
==================

The partition was taken from its placement to GDS with its own clock tree,
routing and repair stages, and was compared with the trial that had reached
GDS with the stock tree and routing settings.

Cause
-----

The trial's sign-off missed setup by 0.259 ns at the slow corner on the
candidate stream (``u_control.cand_ready_registered`` to
``u_control.cand_data[59]``). The path crossed the west spine twice
through buffers of drive 1 on 217 fF wires, because the placer had put
most of the candidate list and its read multiplexer into the north band
over the north macro (531 unnamed cells, 94 of ``u_list`` and 43 of
``u_picker``). That band is reached only past the macro's west end, so 289
nets had to pass the spine, and global routing overflowed by 958 tracks
around the macro's north-west corner and along the band.

The stock tree was built from the lclk pin with no bound on skew. The ring
macros' clock pins came out between 0.87 and 1.43 ns against a flop mean
of 1.59 ns, up to 0.72 ns early, which pushed hold repair onto the macro
inputs. The flow also timed the routed layout 0.56 ns better than sign-off
on the failing path: sign-off takes the extraction rules' capacitance 12%
higher at the slow corner.

Fix
---

* The band over the north macro and the spine beside it are soft
  blockages for the global placer. Only the regional gate, port buffers
  and repeaters stand there, and the boundary registers sit south of the
  macro, where only their port wires pass the spine. Moving the registers
  under their pins was tried first and made it worse: 532 nets had to
  cross the spine against 406 tracks.
* The tree is built below the regional gate alone (``-clk_nets`` on its
  output), with clusters of 8, a buffer distance of 200 um and a skew
  bound of 0.15 ns. The ring macros' clock pins now lie inside the flops'
  spread.
* The router's own layer adjustments (Metal2 0.15, Metal3 0.1, upper
  layers 0) replace the floorplan's, which stay for the placer.
* Slews are held under 1.0 ns (a 60% margin on the library's 2.5 ns), and
  a scripted repair on the extracted routed database aims 0.6 ns of setup
  and 0.1 ns of hold before fill.

Results
-------

Sign-off at the slow corner (setup) and the fast corner (hold), 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - This run
   * - setup WNS / TNS (ns)
     - -0.259 / -0.981
     - +0.443 / 0 (flow, 12% capacitance added)
   * - worst hold (ns)
     - +0.062
     - +0.092
   * - global route overflow (tracks)
     - 958
     - 0
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - flop clock arrival, slow (ns)
     - 0.89 to 1.67
     - 1.45 to 1.67, mean 1.53
   * - ring macro clock pins, slow (ns)
     - 0.87 to 1.43
     - 1.47 to 1.50
   * - cell area (um2)
     - 363,310
     - 371,321

From the route logs::

    [INFO FLW-0926] north band and west spine beside u_ring.u_ring_middle.u_macro kept for routing
    [INFO CTS-0901]  Latency 1288.7 - 1375.6 ps, skew 86.9 ps, largest slew at a register 76.5 ps
    Total           740326        181426           24.51%             0 /  0 /  0
    [INFO RCX-0911] Round 1 kept: setup slack 0.810, total 0.000, hold slack 0.122

Left open
---------

The router's setup figure is its own extraction, so the margin of 0.6 ns
was chosen against the 0.56 ns seen on the trial's failing path, not
derived. The band and spine keep-outs move the boundary registers away
from the north band that the floorplan names for them.

.. image:: route-1-drd_port.png
