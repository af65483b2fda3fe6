Release 4.0 candidate: the strip over its goal
==============================================

``make signoff`` was run on a fresh clone of commit ddba92b with an empty
build folder, beside the locked limits and testbench. The top's flow
repaired every HCLK-to-LCLK crossing against 7.4 ns. The partition signed
off as in run signoff-17, and the top's timing was met:

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed                 (drd_top)
   worst setup, slow corner: 0.5657 ns
   worst hold, shift, fast corner: +0.0638 ns
   utilization drd_top north_strip 57.7% cells 323342 um2 free 560660 um2

The crossing's slack rose from 0.360 to 0.566 ns, but the repair sized up
and buffered every crossing path, and the strip's cells came to 323,342
um2 against the goal of 322,379 um2 (2,014 um2 more than run signoff-17).
Only the bank's read of the slave's held address had been under the floor,
so the tighter bound was kept for that path alone (commit 9fc7bd3), and
the run was left to end as a reference. Its top DRC passed, and its goals
failed on the area alone. Two target scripts failed: idle power at 3.702
mW against the cap of 3.68 mW, and the spare check, with
``u_register_bank.read_data_q[16]`` at 1.485 ns against the control patch
and a hold buffer 312 um from the nearest basic spare (bound 300 um). The
hand-off was written and read back.
