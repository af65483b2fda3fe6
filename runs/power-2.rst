Leaf gates on development layouts
=================================

Release 3.0's leaf gates (*Ashore-DRD specification*, "Power") were built
on development layouts of both levels before the release run. Each layout
was made by the project's flow from the commit's sources, and the figures
are from sign-off's power check and the project's clock and idle-power
scripts on it. Three things were decided here: how the partition's tree is
built through the leaf gates, the sample bus held at zero between captures,
and where the HCLK tree's match stops.

Tree builder on the regional net alone
--------------------------------------

The first build gave the tree builder the regional gate's net, as release
2.1's partition script did. The builder took the seven leaf gates as sinks
of that net and left each leaf gate's own net unbuffered, with 37 to 361
loads:

.. code-block:: text

   [INFO CTS-0016]     Fanout distribution for the current clock = 1:6, 7:3, 8:187, 37:1, 75:1, 79:1, 85:1, 237:1, 241:1, 361:1..
   [INFO CTS-0901]  Latency 8097.7 - 8943.2 ps, skew 845.5 ps, largest slew at a register 11321.2 ps, wire 49392 um

Listing every leaf net beside the regional one built each net as a tree
of its own, without balancing them against each other: the registers lay
1,618 ps apart by the builder's own timer. Built from the clock pin in one
run, the builder balanced the gated branches against the ungated flops
(skew 138 ps at the build, 352 ps over all paths with derates) and left
the regional gate as the pin's only load. That is the partition's tree
script since.

Partition latency, idle power and HCLK
--------------------------------------

With that tree the partition's power with the workload fell from 19.624 to
15.699 mW (sign-off's power check alone). The builder had placed the leaf
gates deep in the regional tree, and the partition's insertion in its view
rose from 1.37 to 1.80 ns (release 2.1) to 2.20 to 2.62 ns. The top's trees
follow the partitions, so on the top built against that view the block's
LCLK insertion came to 3.353 ns, and two targets failed:

.. code-block:: text

   FAIL clock_targets slow: hclk insertion 3.447 ns at u_ahb_slave.write_data_q[10]$_DFFE_PP_/CLK, target 3.0
   idle_power workload 64.867 mW idle 4.553 mW ratio 7.0% annotated 100.0% 100.0%

Idle power was 0.36 mW over release 2.1's 4.19 mW (review row W1): 0.29 mW
in the top's longer ungated tap trees and the HCLK match, and 0.018 mW a
partition in more hold buffers on the sample bus, which the later capture
asks for and which follow the front ends' bus between windows. Most of a
partition's idle power was the sample bus itself (south band flops 0.089
mW, hold buffers 0.074 mW, input buffers 0.033 mW).

Three changes followed: the sample bus is held at zero at the south band
outside the cycles that capture a sample for use, the HCLK tree follows the
taps only up to a mean arrival of 2.7 ns, and the spare flops take the
regional gate's net above any leaf gate (review row W2). The second build
with all three:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (signoff-12)
     - First build
     - Second build
   * - partition insertion in its slow view (ns)
     - 1.37 to 1.80
     - 2.20 to 2.62
     - 1.55 to 1.98
   * - partition power with the workload (mW)
     - 19.624 (power-1)
     - 15.699
     - 15.733
   * - LCLK insertion and skew, slow (ns)
     - 2.532 and 0.321
     - 3.353 and 0.267
     - 2.628 and 0.320
   * - HCLK insertion, slow (ns)
     - 2.512
     - 3.447
     - 2.602
   * - idle power, block (mW)
     - 4.190
     - 4.553
     - 3.612
   * - idle power, a partition (mW)
     - 0.198
     - 0.216
     - 0.056
   * - standard-cell power with the workload, slow (mW)
     - 76.66
     - 64.87
     - 64.00

In the second build the partition's insertion rose by only 0.18 ns over
release 2.1's. The builder's log gave a latency of 1.42 to 1.53 ns at the
build against 2.07 to 2.21 ns in the first. Which of the three changes
moved it was not traced: the spare flops no longer load the list's leaf
net, and the held sample bus changes the placement. The HCLK match stopped
at 2.54 ns by itself, under its 2.7 ns cap. The second build's partition
passed every sign-off check but ``record``, which compares with release
2.1's figures, with setup +0.955 ns and hold +0.132 ns. Its top, built
against the partition's signed-off view, timed at setup +0.515 ns and hold
+0.084 ns by sign-off's timing alone (release 2.1: +0.433 and +0.101 ns).
A top built instead against a view from the flow's own parasitics had
timed at +0.049 ns on the register bank's read path, and a top with the
flow's setup margin raised from 0.3 to 0.6 ns at +0.717 ns; the margin was
left at 0.3 ns, since the release builds against the signed-off view.

Not checked here: the first build's partition is not the release's, and
its sign-off was run without ``--record``. The idle figures are at the slow
corner from the flow's parasitics of both levels.
