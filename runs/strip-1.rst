Top north strip sized for utilization
=====================================

The routed top of run trunk-1 fills its north strip to 44.5%, under the
specification's 56%, because the strip is held at 274.78 um so that 126 um
of rows remain under each report SRAM (design review finding B2). This run
tried the other side of that trade: a strip sized from the top's routed
area, on the same synthesized netlist and partition views.

Change
------

From synthesis to the routed database of trunk-1 the top's own cell area
grew from 221,753 to 312,035 um2 (1.41 times), mostly by the scan flops
(183,675 um2), buffers, antenna and hold cells. The outline script sized the
strip for 60% of that routed area, which gave 222.70 um of strip and a die
of 3,368.64 x 1,338.24 um (2.52:1), and left about 84 um of rows under
each report SRAM.

.. image:: strip-1-drd_top.png
   :width: 600

Result
------

Placement timing was no worse, but the project's routability check at
placement failed, where trunk-1 had passed it:

.. code-block:: text

   trunk-1: The design will route. ... The tightest area, (1224.0, 1267.2)
   (1252.8, 1296.0) um, asks for 135% of what detailed routing fills with
   ease; 3% of the die asks for over 100%, and what passes 115% adds up to
   448 tracks.
   strip-1: The design is not likely to route ... The tightest area,
   (1396.8, 1252.8) (1425.6, 1281.6) um, asks for 252% of what can be
   filled; 14% of the die asks for over 100%, and what passes 115% adds up
   to 36009 tracks, 8322 gcell edges lack tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk-1 (274.78 um strip)
     - strip-1 (222.70 um strip)
   * - die (um)
     - 3,368.64 x 1,390.72 (2.42:1)
     - 3,368.64 x 1,338.24 (2.52:1)
   * - rows under each report SRAM (um)
     - 126
     - 84
   * - top cell area at placement (um2)
     - 287,848
     - 290,775
   * - strip utilization at placement
     - 41%
     - 54%
   * - setup WNS at placement, ideal clocks (ns)
     - +0.303
     - +0.390
   * - die area over 100% of routing supply
     - 3%
     - 14%
   * - tracks over 115%
     - 448
     - 36,009

Diagnosis
---------

The tightest area moved from the west report SRAM's pin edge to the space
over its east end, next to the central gap. The four partitions'
configuration and candidate buses and both SRAMs' data buses all run east
and west to the merge unit and register bank in the centre, and below the
report SRAMs they have only the rows between the partitions and the
SRAMs' halos. With 84 um of rows there in place of 126 um, the horizontal
supply under the SRAMs fell by a third while the demand stayed, and the
buses spilled over the SRAMs, where only Metal5 and TopMetal1 are free.

The run was stopped at placement and the outline returned to the
274.78 um strip. The strip's 56% stays open (``utilization_top_strip``):
the rows under the report SRAMs are set by routing demand, not by cell
area, and a shorter strip would also move the outline further from the
specification's 2:1.

A review of the change against the requirements and the plan found two
further faults. The four window-control regions, each 400 um by 15 rows
and kept free of other cells, take 92,530 um2 of the 526,050 um2 that the
sizing counted as free, so the rest of the strip would have to be filled to
about 66%, over the placer's target density of 0.60. Above the regions of
ports 1 and 2 only three rows would remain under the SRAMs' halos for the
pin-edge registers and their hold delay cells. The review also showed that
the two targets conflict at the measured sizes: with the four partitions in
a row, 2:1 needs a die 1,684 um high, whose strip the top would fill to
18.5%.

Not run: clock tree, routing and sign-off of this floorplan.
