Partition with turned ring macros
=================================

With the ring macros upright, the partition's width was set by the 702.83 um
256x32 macro and an 87 um spine beside it. At 56% the 810 um partition was
only 1,088.96 um high, so the block came out at 2.42:1 against the
specification's 2:1, and its wide north strip was filled to 44.5%. This run
turned the two 256x32 macros so that the partition's width follows the
datapath instead.

Change
------

* The 256x32 macros stand on the south band's halo, the west one turned R90
  with its pins facing east and the east one R270 with its pins facing
  west. The ingress and the correlator sit in the 405 um channel between
  them, and the picker, list and fine timing in the full-width rows above,
  beside the upright 256x16 under the north band. Their read data registers
  stand in a 20 um band at each turned macro's pin edge.
* The partition is 731.28 x 1,190.64 um on a pitch of 747.84 um
  (38 x 19.68 um), with 16.56 um channels.
* The TopMetal1 straps are 62.32 um apart, twelve to a partition pitch, and
  the VDD straps stand at 49.52 um plus a multiple of the pitch from a
  partition's west edge (88.88 um at the top). A turned macro's Metal4
  supply pins run east and west and are joined to the TopMetal1 straps that
  cross them.
* Rows of the top keep 1.92 um from a partition above and below it as well
  as beside it. The new partition's north edge lay 0.06 um below a top row,
  whose rail was cut into 57 pieces with no via (PSM-0069 in the placement
  check).

The review of the change against the requirements and the plan found two
faults, both fixed before this run's figures (design review L8 and L9). The
outline counted 10 um of halo beyond the core's west and east edges, which
made the first trial 1,213.60 um high with the synthesized cells at 54.4%.
The VDD straps at the old phase crossed none of the 32 short ``VDD!`` pins
at the east macro's pin edge, which the IR analysis would not have shown.
The floorplan check now holds every SRAM supply pin shape to a via.

.. image:: outline-1-drd_port.png
   :width: 300

Results
-------

Flow figures are the flow's own timing of the routed level; the partition's
sign-off figures come from one whole run on this layout outside the clean
checkout (all items passed, lock not compared).

.. list-table::
   :header-rows: 1

   * - Figure
     - Upright (runs signoff-3, signoff-4)
     - Turned (this run)
   * - partition die (um)
     - 810 x 1,088.96
     - 731.28 x 1,190.64
   * - block die (um)
     - 3,368.64 x 1,390.72 (2.42:1)
     - 3,053.76 x 1,492.40 (2.05:1)
   * - block area (um2)
     - 4,684,800
     - 4,557,431
   * - partition placement WNS, ideal clocks (ns)
     - +1.41
     - +1.88
   * - partition routability at placement, tightest area
     - 115%, 1% of the die over 100%
     - 98%, 0%
   * - partition sign-off setup / hold (ns)
     - +0.449 / +0.091
     - +1.381 / +0.116
   * - partition IR drop
     - 0.105%
     - 0.110%
   * - top placement WNS, ideal clocks (ns)
     - +0.30
     - +0.99
   * - top routability at placement, tightest area
     - 135%, 3% of the die over 100%
     - 129%, 3%
   * - top routed setup slack in the flow (ns)
     - +0.39
     - +0.63
   * - routing DRC after detailed routing
     - 0, 0
     - 0, 0
   * - partition routed utilization
     - 67.6%
     - 67.6%
   * - top north strip routed utilization
     - 44.5%
     - 50.2%

The partition's worst path moved from the candidate stream across the old
west spine to the correlator's metric into the picker
(``u_correlator.metric[12]`` to ``u_picker.group_second_metric[0][2]``), with
1.38 ns to spare.

The narrower block raises the north strip to 50.2%, still under 56%. A
strip sized for 58% of the routed area (250 um, 111 um of rows under the
report SRAMs) failed the routability check at placement:

.. code-block:: text

   The design is not likely to route: global_route stops for congestion on
   this placement. The tightest area, (1267.2, 1382.4) (1296.0, 1411.2) um,
   asks for 186% of what detailed routing fills with ease; 6% of the die
   asks for over 100%, and what passes 115% adds up to 7731 tracks.

So the strip keeps its 274.78 um floor, and its utilization stays open.
