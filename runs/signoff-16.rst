Release 4.0 candidate: the partition's later tree
=================================================

``make signoff`` was started on a fresh clone of commit 7ade16c with an
empty build folder, beside the locked limits and testbench. In this commit
the partition's clock tree was built of buffers and inverters of drive 4
or less throughout, and neighbouring SRAM pins no longer shared a tie. The
run was stopped in the target scripts, after the top's sign-off had
failed:

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        40 of 42 items passed
     fail hold/shift/fast_1p32V_m40C: -0.02299 ns (at least 0),
       u_ahb_slave.write_data_q[16]$_DFFE_PP_/Q to u_register_bank.length_q[4]$_DFFE_PP1P_/D;
       9 of 6410 endpoints miss, by 0.1171 ns in all
   FAIL  goals        5 of 7 items passed
     fail cell_area_um2: 3.2587e+05 (at most 3.2238e+05)
     fail setup_slack_ns: 0.31812 (at least 0.402)
   utilization drd_top north_strip 58.1% cells 325872 um2 free 560660 um2

The partition passed sign-off with its goals at 371,997 um2 (56.6%), its
Metal2 notches gone. Its insertion, however, came to 1.809 ns at the slow
corner against release 3.0's 1.500 ns: weaker cells in the tree's upper
levels took longer to cross the partition. The top builds its trees to the
partitions' latency, while the HCLK tree may follow only to a mean of 2.7
ns, so in shift, where both trees carry TCLK, the AHB slave's held write
data reached the register bank too early. The top also grew by 4,926 um2
over the same top on the partition of run signoff-15, and the crossing
from the slave's held address to the bank's read data (run signoff-15)
came to 0.318 ns. The top's DRC was stopped before it ended.

Fix
---

Only the leaves of the partition's tree are held to drive 4 or less
(commit ecf6be5). In a development run the partition then came to 372,340
um2 with an insertion of 1.644 ns, against 1.612 ns in run signoff-15,
whose top held shift hold at +0.082 ns.
