Sign-off of both levels after the configuration lists
=====================================================

Whole sign-off runs of the partition and then the top, on the layouts of
the records route-1 and trunk-1, after the partition's GDS had been written
again by the hand-off step and after the top's configuration listed its
unread AHB inputs and its bridge crossings. The summaries are in
``signoff-3-drd_port.txt`` and ``signoff-3-drd_top.txt``.

The top's fifth run had failed only on ``structure`` (43 AHB inputs that no
logic reads: ``ahb_haddr[31:9]``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:20]``) and ``crossings`` (3,126
crossings of the bridge and the reset synchronizer with no entry). Both are
now listed with their reasons: the request and acknowledge levels as
synchronizers, the held address, data and read data as qualified by them,
and the raw and synchronized LCLK resets as reset crossings.

::

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - drd_port
     - drd_top
   * - setup WNS, slow corner (ns)
     - +0.449
     - +0.094
   * - worst hold, fast corner (ns)
     - +0.091
     - +0.074
   * - static IR drop (limit)
     - 0.105% (2.0%)
     - 0.246% (1.0%)
   * - workload power (mW)
     - 20.14
     - 91.84
   * - synthesized cells
     - 20,981
     - 11,832
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

The top's DRC took 40 minutes of the run. The project's own target scripts
passed on the same layouts except the top strip's utilization (44.5%,
record targets), which with the outline's aspect ratio stays open. The
runs were made on the build of the session, not by ``make signoff`` from a
clean checkout, which was not run.
