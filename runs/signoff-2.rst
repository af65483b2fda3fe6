Sign-off of the routed levels
=============================

Whole sign-off runs of both levels on the layouts of the partition and top
back end records, the partition first. The summaries are in
``signoff-2-drd_port.txt`` and ``signoff-2-drd_top.txt``.

Partition
---------

The partition's second and third whole runs failed only on ``rtl``,
``structure`` and ``crossings``, none of which depends on the layout. Once
the configuration listed the renamed and re-encoded registers, the unread
``test_mode`` port and the partition reset's crossing, the fourth run gave
SIGNOFF PASS. The static IR drop was taken with the feed points at the
assumed TopMetal2 crossings over the south band, mid-height and north band
(36 on VDD, 33 on VSS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Final
   * - setup WNS func, slow / fast (ns)
     - -0.259 / not read
     - +0.449 / +2.265
   * - worst hold func and shift, fast / slow (ns)
     - +0.062 / not read
     - +0.091 / +0.280
   * - clock latency / skew at the registers (ns)
     - not read
     - 1.486 / 0.212
   * - static IR drop (limit 2.0%)
     - not run (no bench)
     - 0.105%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cell area (um2), utilization by sign-off
     - 363,310, not read
     - 372,872, 72.3%
   * - verdict
     - FAIL
     - PASS

Top
---

The top's first whole run stopped on names: the trunk script had given a
tap buffer and its net the same name, which the netlist reader refused, and
it also found two unbuffered ports and an unread pattern in the scan
budget. The second run found 920 well markers beside the partitions' SRAMs
and feed points that lay on no wire of the top. The third missed shift
hold at the fast corner by 0.016 ns on the request synchronizer, and the
fourth found delay cells named so that the parasitics did not fit the
netlist and one buffer at 322.9 fF against 300. Each was mended in the
flow (see the top back end record). The fifth run, summarized here, fails
only on ``structure`` and ``crossings``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup WNS func, slow / fast (ns)
     - +0.094 / +2.205
   * - worst hold, fast, func / shift (ns)
     - +0.106 / +0.074
   * - clock latency / skew at the top's registers (ns)
     - 2.790 / 0.343
   * - static IR drop (limit 1.0%)
     - 0.246%, fed at 64 VDD and 63 VSS points on the top's straps
   * - DRC, LVS, routing, antenna, grid, levels
     - pass
   * - structure
     - fail: 43 unread inputs (``ahb_haddr[10]`` and 42 more)
   * - crossings
     - fail: 3,126 crossings with no entry
   * - verdict
     - FAIL

Left open
---------

The top's structure and crossing entries belong to the RTL and the
constraints. The top's IR figure rests on feed points in the margins,
channels and north strip alone, since the partitions' straps are pins of
their abstracts. Calling the final stage again streams the GDS anew with
new header bytes, so the partition's report no longer names the GDS on
disk after that, and the partition must be signed off again before the
next top run.
