Release 4.0 candidate: the crossing's bound on one path
=======================================================

``make signoff`` was started on a fresh clone of commit 9fc7bd3 with an
empty build folder, beside the locked limits and testbench. The top's flow
repaired only the bank's read of the AHB slave's held address against
7.4 ns. The run was stopped in the top's DRC:

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed                 (drd_top)
   worst setup, slow corner: 0.6851 ns
   utilization drd_top north_strip 58.0% cells 325164 um2 free 560660 um2

The crossing rose to 0.685 ns, but the strip came to 325,164 um2, 1,822
um2 more than with every crossing at 7.4 ns (run signoff-18) and 2,785 um2
over the goal. This was the third top that missed the area goal with the
area measures in place (runs signoff-16, signoff-18 and signoff-19), so the
goal was listed in the pending list at the best figure of the three,
323,342 um2 (57.7%), and the release was built with run signoff-18's
constraints (commit 31e2a5c).
