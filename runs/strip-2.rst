Report SRAMs at the strip's ends
================================

The top's north strip had filled to 50.2% against the specification's 56%
with the turned partitions of run outline-1. Its height was held at
274.78 um for the rows under the report SRAMs, which flanked a central gap
of 300 um, and strips of 222.70 um and 250 um had failed the routability
check at placement (runs strip-1 and outline-1).

Cause
-----

In both failed placements the tightest area lay over the inner end of the
west SRAM, next to the central gap. The four partitions' configuration and
candidate buses and both SRAMs' data buses all converge on the merge unit
and register bank in the middle. With the SRAMs beside the gap they met
exactly where the strip was cut down to the rows under the SRAMs.

Change
------

* The report SRAMs stand at the strip's west and east ends, 10 um in from
  the core's edges, still flush north with their pins south. The middle
  keeps the strip's full height for the converging buses; the pins, the
  clock multiplexers and trunk root stay at mid-north.
* The strip is sized for 58% of the routed cell area, 1.41 times the
  synthesized area: 249.54 um of core rows and 110.76 um of rows under each
  SRAM. The die is 3,053.76 x 1,469.44 um (2.08:1).
* The floorplan check holds the SRAMs to the strip's ends and the pins to
  mid-north. It was seen to fail on the placed top of run signoff-4.

A review of the change against the requirements and the plan found no
fault in timing, fit or routing. It showed that the sizing's 58% counts the
south band's cells and the rows lost beside the partitions, which the
utilization script leaves out, so 58% there measures about 57%; the
outline script's comment says so.

Result at placement and in the flow
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs beside the gap, 274.78 um (outline-1)
     - SRAMs beside the gap, 250 um
     - SRAMs at the ends, 249.54 um
   * - tightest area at placement
     - 129%
     - 186%
     - 104%
   * - die area over 100% of routing supply
     - 3%
     - 6%
     - 0%
   * - tracks over 115%
     - 649
     - 7,731
     - 1
   * - placement setup WNS, ideal clocks (ns)
     - +0.99
     - +1.04
     - +0.76
   * - routed setup slack in the flow (ns)
     - +0.63
     - not routed
     - +0.65
   * - north strip routed utilization
     - 50.2%
     - not routed
     - 56.7%

A long net
----------

The first clean sign-off of this floorplan failed one item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 59 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst _13683_/A2 2.821 ns (at most 2.507)

With the SRAMs at the ends, the read multiplexer that joins the two halves
of a report stands on one side, and one half's data crosses the strip. The
net from ``u_report_store.low_pin_q[39]`` ran 1,925 um from a drive-2
buffer. The flow's extraction read 1.51 ns at its end and sign-off 2.82 ns,
so no repair touched it: the routed repair runs its slew repair only when a
pin breaks a limit, and the library's limit is 2.5 ns. Cutting every wire
at 500 um in placement did not hold, because the setup repair rebuilt such
nets afterwards (a 1,725 um wire from a drive-2 inverter then read 2.74 ns).

The flow constraints now set a limit of 1.2 ns on every slew, and the
flow's slew margins (20%) are taken off it, which keeps the same target of
about 1.0 ns as before. The routed repair then sees such nets over their
limit and mends them. Sign-off's electrical checks passed on the result
(``--only electrical``), with flow setup slack +0.58 ns, no routing DRC and
the strip at 57.3%. The whole sign-off of this layout is run signoff-6.
