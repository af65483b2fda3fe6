Crossing-1: the AHB slave's view of the LCLK reset
==================================================

Release 4.0's AHB slave synchronized the LCLK domain's acknowledge and
reset state in one two-stage synchronizer on HCLK whose both stages the
synchronized LCLK reset cleared. The fall of that reset therefore reached
the transfer sequence at a moment unrelated to HCLK. The sequence reads
both bits combinationally into ``state_q[2:0]``, ``request_q``,
``hreadyout_q``, ``hresp_q`` and the load of ``read_data_q``, each by its
own path, and its binary state code changes two or three bits on the way
to ERROR_FIRST. A fall inside the spread of those paths splits the
decision. Forcing that split in a simulation of the slave alone (a fall
that reaches ``state_q[2]`` and ``hresp_q`` but not ``state_q[1]``) gave:

.. code-block:: text

   state=011 hreadyout=0 hresp=0 request=1 lclk_ready=0
   state=111 hreadyout=0 hresp=1 request=0 lclk_ready=0
   state=000 hreadyout=1 hresp=0 request=0 lclk_ready=0

so a write completed with OKAY after a single cycle of HRESP high. A
simulation without delays cannot show it unforced, and the testbench's
resets at every cycle of a bridge transfer passed.

Sign-off's crossing entry for the synchronized reset named no ``to``, so
it covered every HCLK flop that the reset cleared, this chain included.

Fix
---

Commit ed83e0d. The LCLK reset state passes ``drd_sync_first_clear``: a
first stage that the synchronized LCLK reset clears, then two stages on
HCLK without reset. The acknowledge passes ``drd_sync_plain``, two stages
without reset, so its latency and the bridge's wait states stay as they
were (a write takes 9 HCLK cycles from its address phase). A stale
acknowledge still cannot meet the next request, since START waits for a
low acknowledge, and while the LCLK side is in reset its acknowledge is
low and the reset state sends every access to ERROR. The crossing entry
now reads ``to = ["u_ahb_slave.u_lclk_sync.stage1"]`` with ``stages = 3``.

A first version put the acknowledge behind the same three stages. The
partition's sign-off bench, which runs the whole block, then gave a
workload 2,190 ns longer (77,255 ns against the goal of 75,065 ns, one
HCLK cycle on each of 219 accesses), so the acknowledge kept two stages.

Checks
------

The narrowed entry was run with ``--only crossings`` on a placed top of
each RTL, release 4.0's (commit 2104a01) and the mended one (commit
b43e79e), each read from ``build/drd_top/placed.def`` through a copy of
the top's configuration that points there:

.. code-block:: text

   release 4.0's RTL:
   FAIL  crossings    5 of 7 items passed, 9 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry: u_lrst_sync.stage2 (lclk) to u_ahb_slave.u_lclk_sync.stage2[1] (hclk).
         fail reset/u_lrst_sync.stage2: u_lrst_sync.stage2 to u_ahb_slave.u_lclk_sync.stage1[0]: stage 2 of 3 (u_ahb_slave.u_lclk_sync.stage2[0])
              must feed one flip-flop of its own clock and nothing else, and feeds u_ahb_slave.hreadyout_q, u_ahb_slave.hresp_q, ...
   mended RTL:
   PASS  crossings    7 of 7 items passed, 9 s

On the mended RTL the Verilator bench passed its 15 runs and three random
reset runs with the new locked testbench, which allows OKAY for an access
that completes within three HCLK cycles of the fall of ``lrst_n``. It
counted, in the bridge run, 15 accesses that had to end with ERROR and did,
and 41 where either outcome holds (5 OKAY, 36 ERROR). Sign-off's bench,
coverage and mutants at the top passed with release 4.0's two survivors (a
stage of the request's synchronizer without reset, and the store gate's
request term inverted), and the four-state reset simulation passed.

The top's early sign-off, which CI now runs on the placed DEF (commit
b43e79e), gave 4 passed on the mended top: lock, exceptions, constrained
and sdc. Its tap check reports that this kit needs no taps (N/A), as it
did in every full sign-off run.

Not run: a simulation with delays of the split, which needs a timing
model of the slave's paths; the crossing check reads structure only.
