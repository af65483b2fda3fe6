Release 4.0 candidate: the crossing under the setup floor
=========================================================

``make signoff`` was run on a fresh clone of commit ecf6be5 with an empty
build folder, beside the locked limits and testbench. The partition's
clock leaves were held to drive 4 or less, the levels above them to the
whole library. The run was stopped in the top's DRC, once the top's setup
was known:

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed                 (drd_top)
   worst setup, slow corner: 0.3597 ns, u_ahb_slave.address_q to u_register_bank.read_data_q
   worst hold, shift, fast corner: +0.0923 ns
   utilization drd_top north_strip 57.3% cells 321328 um2 free 560660 um2

The partition signed off at 371,997 um2 (56.6%) with an insertion of 1.644
ns, and the top's shift hold between its two trees came back to +0.092 ns
(run signoff-16: -0.023 ns). The top met its area goal, but the crossing
from the AHB slave's held address to the register bank's read data, bounded
at 8.0 ns, had 0.360 ns at sign-off against the setup floor of 0.402 ns,
as in run signoff-15 (0.189 ns), where the flow's own extraction had read
the level at +0.664 ns.

Fix
---

The top's flow repairs the HCLK-to-LCLK crossings against 7.4 ns instead
of 8.0 ns (commit ddba92b), 0.6 ns tighter, which covers the 0.45 ns that
the flow's extraction read better than sign-off's in run signoff-15.
Sign-off keeps the 8.0 ns bound.
