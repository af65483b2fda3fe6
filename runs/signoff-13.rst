Release 3.0 candidate: the top strip over the band
==================================================

``make signoff`` was run on a fresh clone of commit 307b7f6 with an empty
build folder, beside the locked limits and testbench, in 75 minutes on 8
threads. It built both levels from the RTL and gave SIGNOFF PASS for
``drd_port`` (29 passed) and ``drd_top`` (30 passed), the power goals
included. The own proof of the fine-timing survivor passed, and the
hand-off was written and read back. One target script failed:

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   utilization drd_top north_strip 58.3% cells 327093 um2 free 560660 um2
   FAIL utilization drd_top: north_strip at 58.3%, limits 54% to 58%
   targets: 9 passed, 1 failed
   signoff: failed: targets

The sign-off reports are in ``signoff-13-drd_port.txt`` and
``signoff-13-drd_top.txt``.

Cause
-----

The top's cells came to 327,093 um2 against release 2.1's 323,509 um2 in
the same outline. By kind, from the two routed databases:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 2.1 (um2)
     - Run signoff-13 (um2)
   * - logic from synthesis
     - 268,410
     - 269,106
   * - repair buffers (``rebuffer``, ``fanout``, port buffers)
     - 29,462
     - 32,679
   * - clock tree and balance buffers
     - 8,208
     - 8,716
   * - hold buffers
     - 7,691
     - 7,566
   * - spare cells
     - 9,404
     - 8,675

Most of the growth is repair: the scan_en tree took 180 fanout buffers
against 79, and setup repair 1,450 um2 more. The partition's view asks for
0.66 ns of hold at its ``scan_en`` pin against 0.52 ns in release 2.1,
since the pin now also reaches the leaf gates' test enables, but whether
that drove the fanout buffers was not traced. A top built in development
with the flow's setup margin at 0.6 ns instead of 0.3 ns routed at 58.1%,
so the margin does not bring the strip into the band by itself.

Fix
---

The outline is kept for the chip's floorplan, so no room can be added, and
no cell was taken out to meet the band. The miss stands in ``tb/pending``
under the key ``utilization_drd_top`` with its figure and cause, and the
utilization check reports a listed miss as listed and fails a listed row
whose level meets the band. Every other figure of this run is that of the
release run, signoff-14, which built the same layouts.
