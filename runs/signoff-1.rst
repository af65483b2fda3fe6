Sign-off of the trial partition
===============================

The first whole sign-off run of ``drd_port`` took the trial layout, routed
with the stock tree and routing settings. It failed, and its failures set
the work of the partition's back end (see the partition back end record).
The summary is in ``signoff-1-drd_port.txt``.

Failures
--------

* ``slack``: setup at the slow corner missed by 0.259 ns on 8 of 5,197
  endpoints (TNS -0.981 ns), all on the candidate stream into
  ``u_control.cand_data``. The flow had reported +0.91 ns at global route
  and +0.30 ns on its own extraction of the routed layout. Sign-off's
  extraction agreed net by net (0.196 pF against 0.194 pF on the failing
  path's longest net) but counts the capacitance 12% higher at the slow
  corner, and the path's drive-1 buffers on 217 fF wires made it pay for
  that twice over.
* ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``,
  ``goals``: the testbench did not build, since the report store's SRAM had
  no entry in the configuration.
* ``rtl``, ``structure``, ``crossings``: register mapping of synthesis, the
  unread ``test_mode`` port and the partition reset's crossing entry. None
  of these depends on the layout.
* ``record``: no row in ``runs/signoff.csv`` yet.

The failing path::

    2  217.8543    1.3753    1.0170    3.0320 ^ rebuffer3262/X (sg13g2_buf_1)
    4  113.2623    1.0765    0.9869    5.9221 v _18414_/Y (sg13g2_nand2_1)
    1  219.7908    1.3949    1.2421    8.8628 ^ rebuffer5061/X (sg13g2_buf_1)
                                       -0.2591   slack (VIOLATED)

Decisions
---------

The layout had to stop sending the list's read multiplexer through the
spine, the routed repair had to aim past the 12% that sign-off adds, and
slow edges had to be kept well inside the library's limit. Later whole
runs are recorded in the final sign-off record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
   * - setup WNS / TNS, slow (ns)
     - -0.259 / -0.981
   * - worst hold, fast (ns)
     - +0.062
   * - global route overflow (tracks)
     - 958
   * - DRC, LVS
     - pass, pass
   * - cell area (um2)
     - 363,310
