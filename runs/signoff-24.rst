Release 5.0: commit 076eedd
===========================

``make signoff`` was run on a fresh clone of commit 076eedd with an empty
build folder, beside the locked limits and testbench. It ran 64 minutes
(both levels' sign-off, the eleven target scripts, the own proof of the
fine-timing survivor, and the hand-off):

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   utilization drd_port core 56.6% cells 372340 um2 free 657395 um2
   utilization drd_top north_strip 57.4% cells 321940 um2 free 560660 um2
   scan_shift chain lengths 779 779 779 779 779 779 779 779 779 779 779 779 779 779 779 779 781 72
   targets: 11 passed, 0 failed
   formal: 2 passed, 0 failed
   handoff_manifest: 42 views in .../build/handoff/MANIFEST.tsv, commit 076eedded78bf129e9c3975de28d7968ecf15aa5
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   readback: 2 of 2 levels' Liberty files read at every corner in one session with distinct library names
   signoff: every level and target script passed

Both levels are signed off with their goals (``goals`` 7 of 7 at the top),
and ``tb/pending`` is empty. The manifest names the top's views release
5.0 and the partition's release 4.0. The final DEFs of both levels and the
top's final netlist are byte for byte run signoff-23's, and every figure
of both sign-off reports is the same but the bench's run time, so the
figures and the comparison with release 4.0 are in
``runs/signoff-23.rst``. ``make ci`` passed on a fresh clone of 076eedd
in 673 s (11 steps, the top's early sign-off on its placed DEF among
them), and the locked testbench's 15 runs and three random reset runs
passed in the simulator (``make bench-sim``) on this commit's RTL.

The excerpts are ``signoff-24-drd_port.txt`` and
``signoff-24-drd_top.txt``, the pictures ``signoff-24-drd_port.png`` and
``signoff-24-drd_top.png``, and the hand-off's manifest
``signoff-24-manifest.tsv``.
