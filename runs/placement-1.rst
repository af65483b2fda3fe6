First placement
===============

Both levels were taken through global and detailed placement on their
designed floorplans at 8.037 ns, with scan flops swapped in after the
floorplan, chains stitched by location after the first global placement,
clock gates, 5% OCV and the setup uncertainty, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - drd_port
     - 810 x 1,072.56
     - +1.67
     - 0
     - ``scan_out[1]`` from the last chain flop
   * - drd_top
     - 3,368.64 x 1,374.32
     - +0.67
     - 0
     - ``scan_out`` of partition 3 to the north pins

The worst functional paths are the ring read data into its capture register
at the macro pins in the partition (+1.70 ns, 5.6 ns of clock-to-output) and
``rpt_ready`` into the report store's level count at the top (+0.90 ns,
about 14 levels behind the input register).

Utilization, from the project's floorplan check:

.. list-table::
   :header-rows: 1

   * - Region
     - Utilization
   * - partition core (from synthesis)
     - 56.0%
   * - partition core, placed
     - 65.8%
   * - partition south band / datapath / north band
     - 63.7% / 66.3% / 60.7%
   * - top north strip, placed
     - 38.7%
   * - top north strip (from synthesis)
     - 30.5%

Scan flops and repair add about 10 points to the partition. The top's strip
is 279 um high because the rows under the report SRAMs were kept at 126 um,
and the top's logic (11,107 cells) fills it to only 38.7%. The south band
and the channels hold 368 port buffers and repeaters and no flip-flop.

The outline comes out at 2.45:1, not about 2:1, because a partition at 56%
is 1,072.56 um high where the first estimate gave 1,300 um. Both the top's
utilization and the outline ratio are open items.

What failed on the way: four ring macro pins had no access point on the site
grid until the macros were moved half a Metal2 track; the power grid stopped
the top's TopMetal1 straps short of each partition until a joining step was
added; and the enable of each partition's regional gate arrived at 2.6 ns
against its 1.5 ns budget until its flop was held at the partition's clock
entry (0.4 ns).

.. image:: placement-1-drd_port.png

.. image:: placement-1-drd_top.png
