Release 4.0 candidate: notches at the west ring SRAM
====================================================

``make signoff`` was run on a fresh clone of commit a749e29 with an empty
build folder, beside the locked limits and testbench. The partition met
its goals, the area one at 372,224 um2 (56.6%), and failed one check:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
     fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
       at (146.72, 733.09) in drd_port, (146.68, 335.47) in drd_port,
       (146.70, 384.46) in drd_port and 3 more
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL drd_port (not signed off): 28 passed; failed: drc

The top was built on this partition and routed at 320,946 um2 (57.2%). Its
slack check passed in both modes, shift hold at +0.082 ns, but its worst
setup path at the slow corner, ``u_ahb_slave.address_q[6]`` to
``u_register_bank.read_data_q[7]`` under the 8.0 ns bound between the two
clocks, had 0.189 ns, under the 0.402 ns floor of its goal. The flow had
repaired the level to +0.664 ns on its own extraction. The top's LVS could
not pass on a partition that had not signed off, and the run was stopped
in the top's DRC.

Cause and fix
-------------

All six notches lie at the pin edge of the west ring SRAM
(``u_ring.u_ring_low``), turned with its pins on a vertical edge. Its pin
shapes start at x = 146.79 um, and the first Metal2 track east of them
carries a wire from 146.78 um. Where two neighbouring pins were tied by one
shared tie, the router joined them by a Metal2 wire on that track, along
the pin column, and each end left a 0.01 um step against the pins. Pins
that neighbour each other no longer share a tie (commit 7ade16c), which was
the first fix. The crossing path was left for the next candidate (run
signoff-16) and then given a tighter bound in the top's flow (commit
ddba92b).
