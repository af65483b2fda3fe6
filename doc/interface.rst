Ashore-DRD interface
====================

The Ashore-DRD detects upstream responses during GPON serial-number and
ranging quiet windows on four ports. This manual gives what is seen at the
block's ports and registers, and the arithmetic that decides every report
field, to the bit. The specification gives the structure behind it.

Conventions
-----------

All signals are active high unless their name ends in ``_n``. Cycle numbers
count rising edges of ``lclk``. A signal "in cycle k" is the value that the
rising edge at the end of cycle k samples. Field ranges are inclusive, and
bit 0 is the least significant. A field marked reserved reads 0.

Top ports
---------

======================================  =====  =========  ========================================
Port                                    Dir    Clock      Description
======================================  =====  =========  ========================================
``lclk``                                in     .          line clock, 124.416 MHz
``hclk``                                in     .          fabric clock, 100 MHz
``tclk``                                in     .          test clock, 25 MHz, scan shift only
``lrst_n``                              in     async      LCLK domain reset
``hrst_n``                              in     hclk       HCLK domain reset (AHB HRESETn)
``fe<p>_sample[79:0]``                  in     lclk       20 samples of port p (p = 0 to 3)
``fe<p>_window_open``                   in     lclk       window-open strobe of port p
``fe<p>_window_close``                  in     lclk       window-close strobe of port p
``fe<p>_phase_preset[7:0]``             out    lclk       phase preset to front end p
``rpt_valid``                           out    lclk       report beat valid
``rpt_data[63:0]``                      out    lclk       report beat
``rpt_last``                            out    lclk       second beat of a report
``rpt_ready``                           in     lclk       ranging engine takes the beat
``ahb_hsel``                            in     hclk       AHB-Lite slave select
``ahb_haddr[31:0]``                     in     hclk       address
``ahb_htrans[1:0]``                     in     hclk       transfer type
``ahb_hwrite``                          in     hclk       write
``ahb_hsize[2:0]``                      in     hclk       transfer size
``ahb_hburst[2:0]``                     in     hclk       burst type (not used)
``ahb_hprot[3:0]``                      in     hclk       protection (not used)
``ahb_hwdata[31:0]``                    in     hclk       write data
``ahb_hready``                          in     hclk       bus ready
``ahb_hrdata[31:0]``                    out    hclk       read data
``ahb_hreadyout``                       out    hclk       slave ready
``ahb_hresp``                           out    hclk       slave response (1 is ERROR)
``test_mode``                           in     static     test mode, 0 in function
``scan_en``                             in     static     scan shift enable, 0 in function
``scan_in[17:0]``                       in     tclk       scan chain inputs
``scan_out[17:0]``                      out    tclk       scan chain outputs
======================================  =====  =========  ========================================

Samples
~~~~~~~

``fe<p>_sample`` holds 20 signed 4-bit samples (two's complement, -8 to 7).
Sample i of a cycle is bits ``[4i+3:4i]``, and sample 0 is the earliest. The
sample index of sample i in window cycle c is n = 20c + i. Two samples make
one bit of the 1.24416 Gb/s upstream, so a port carries 10 bits per cycle.

Window strobes
~~~~~~~~~~~~~~

An open strobe in cycle k starts a window whose first sample is at the pin in
cycle k+5. A close strobe in cycle j ends it, and its last sample is at the
pin in cycle j+4. Window cycle 0 is pin cycle k+5, so the window has
W = j - k cycles (window cycles 0 to W-1). Strobes are one cycle wide. A
strobe held high for several cycles counts once for each cycle.

=========================================  ==========================================================
Case                                       Outcome
=========================================  ==========================================================
open with the port idle                    window accepted and given the next sequence number
open while a window is open or draining    counted in WINDOWS.dropped, ignored
close while a window is open               window ends, W = j - k
close in the same cycle as its open        strobe error: counted, ignored
close with no window open                  strobe error: counted, ignored
open and close in the same cycle, idle     window accepted, the close is a strobe error
W < 4 (close 1 to 3 cycles after open)     delivered, with ``short_window`` set
W reaches 262,144 with no close            window ends after cycle 262,143, with ``truncated`` set
close that gives W = 262,144               window ends after cycle 262,143, without ``truncated``
=========================================  ==========================================================

A port is draining from its close (or truncation) until its reports are in
the report store, or until the window is found empty. The drain ends within
1,024 cycles of the close strobe. A truncated window's own close strobe is
ignored without a strobe error while the window drains, and is a strobe
error once the drain has ended.

Phase preset
~~~~~~~~~~~~

``fe<p>_phase_preset`` is the override value while PRESET.override is set.
Otherwise it is the fraction of the rank 0 candidate of the last completed
window of port p whose rank 0 candidate has ``result_valid`` set. An empty
window, or one whose rank 0 candidate has no fine-timing result, leaves it
unchanged. It reads 0 after ``lrst_n``. A new preset reaches the pin before
the AHB write that sets it completes, whether or not a window is open, and
one taken from a window reaches the pin before that window's first report
is at ``rpt_data``.

Report link
~~~~~~~~~~~

Each report is 128 bits, sent as two beats: bits ``[63:0]`` with
``rpt_last`` low, then bits ``[127:64]`` with ``rpt_last`` high. A beat is
taken in a cycle where ``rpt_valid`` and ``rpt_ready`` are both high. Once
``rpt_valid`` is high, it and ``rpt_data`` stay unchanged until the beat is
taken. With ``rpt_ready`` held high and reports in the store, one beat is
sent every cycle. Reports of one window are sent in rank order, each report's
two beats in order. The order between windows of different ports is free;
windows of one port are sent in the order in which they closed.

AHB-Lite
~~~~~~~~

The slave decodes ``ahb_haddr[8:0]`` and ignores the higher bits. Transfers
are 32-bit words only. An access to a mapped register crosses to the LCLK
register bank, so a transfer is extended by wait states (typically 8 to 12
HCLK cycles). One that gets ERROR for its size, alignment or address, or that
starts while the HCLK side sees the LCLK domain in reset, gets it after one
wait state, without crossing. ``ahb_hreadyout`` is high and
``ahb_hresp`` low in every cycle that is not a data phase of this slave. An
access gets an ERROR response (two cycles, as AHB-Lite defines) when

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0,
* the address is not in the register map,
* the LCLK domain is in reset when the access starts, or enters reset
  before it completes.

The HCLK side sees the LCLK reset through a synchronizer. An access that
completes within 3 HCLK cycles of the fall of ``lrst_n`` may end with OKAY,
having taken effect before the reset. One that starts 4 LCLK cycles plus 3
HCLK cycles or more after ``lrst_n`` rises is served. A write that gets
ERROR has no effect. ``ahb_htrans`` IDLE and BUSY get a zero-wait OKAY.
``ahb_hburst`` and ``ahb_hprot`` are not used: each beat of a burst is a
single access.

Test ports
~~~~~~~~~~

``test_mode`` and ``scan_en`` are 0 in function. In scan shift both are 1,
TCLK replaces LCLK and HCLK, and the 18 chains shift on ``tclk`` from
``scan_in[i]`` to ``scan_out[i]``. Chain lengths are given in the
integration notes.

=========  =====  ===================================================
Chain      Clock  Flip-flops from scan input to scan output
=========  =====  ===================================================
4p + j     LCLK   a segment of the top's LCLK flops, then chain j of
                  port p (j from 0 to 3)
16         LCLK   the rest of the top's LCLK flops
17         HCLK   the top's HCLK flops
=========  =====  ===================================================

Registers
---------

Offsets are from the slave's base. Shadow registers can be written at any
time and take effect only on a commit. Counters are 16 bits, hold at 0xFFFF
once they reach it, are cleared by ``lrst_n`` only, and ignore writes.
Release 1.0 wraps them to 0 instead.

Per-port registers, port p at ``0x040 * p``:

=======  ====================  ======  =====================================================
Offset   Name                  Access  Fields
=======  ====================  ======  =====================================================
0x00     PATTERN               RW      [15:0] pattern (shadow), [19:16] length - 1 (shadow)
0x04     DETECT                RW      [7:0] threshold (shadow), [10:8] energy shift (shadow)
0x08     COMMIT                W       [0] write 1: copy PATTERN and DETECT to the active set
0x0C     ACTIVE_PATTERN        R       active pattern and length - 1, as PATTERN
0x10     ACTIVE_DETECT         R       active threshold and energy shift, as DETECT
0x14     PRESET                RW      [7:0] override value, [8] override
0x18     PRESET_PIN            R       [7:0] value at ``fe<p>_phase_preset``
0x1C     STATUS                R       [0] window open, [1] draining
0x20     WINDOWS               R       [15:0] completed (accepted windows whose drain has
                                       ended, empty ones included), [31:16] dropped (open
                                       while busy)
0x24     STROBE_ERRORS         R       [15:0] strobe errors
0x28     PEAK_EVENTS           R       [15:0] peaks lost from the list, [31:16] peaks with
                                       the fine-timing queue full
=======  ====================  ======  =====================================================

Global registers:

=======  ====================  ======  =====================================================
Offset   Name                  Access  Fields
=======  ====================  ======  =====================================================
0x100    COLLISION             RW      [7:0] minimum spacing (shadow), [15:8] power ratio
                                       (shadow)
0x104    COLLISION_COMMIT      W       [0] write 1: copy COLLISION to the active set
0x108    ACTIVE_COLLISION      R       active settings, as COLLISION
0x10C    STORE                 R/W1C   [8:0] reports in the store (0 to 256), [16] overflow
                                       (sticky, write 1 to clear), [17] high water (sticky,
                                       write 1 to clear)
0x110    STORE_DROPPED         R       [15:0] reports dropped with the store full
0x114    ID                    R       0x44524401
=======  ====================  ======  =====================================================

STORE.high_water is set in every cycle in which STORE[8:0] is 192 or more,
so that the ranging engine can raise the drain's priority before reports are
dropped. A read that returns STORE[8:0] of 192 or more also returns [17] set,
in the first cycle at 192 too. Release 2.1 added the bit, and earlier
releases read [17] as 0.

Unlisted bits read 0 and ignore writes. Writes to read-only registers are
ignored with OKAY. Reads of COMMIT and COLLISION_COMMIT return 0. Reset
values are 0 except ID, PATTERN and ACTIVE_PATTERN, which reset to
0x000F_B5A3 (the 16-bit pattern 0xB5A3), and DETECT and ACTIVE_DETECT, which
reset to 0x0000_0333 (threshold 51, energy shift 3). COLLISION and
ACTIVE_COLLISION reset to 0x0000_4010 (spacing 16, ratio 64).

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================================  ===========================================
Case                                                       Outcome
=========================================================  ===========================================
COMMIT whose write completes before the open strobe cycle  the window runs with the new set
COMMIT whose write starts after the open strobe cycle      the window runs with the old set
COMMIT whose write overlaps the open strobe cycle          either set, never a mix of the two
COLLISION_COMMIT and an open strobe                        as COMMIT: each window's collision test
                                                           uses one whole set, taken at its open
shadow write during a window                               no effect on that window
PRESET write during a window                               takes effect at once, as stated above
a report arrives with the store full                       report dropped, STORE_DROPPED counts it,
                                                           STORE.overflow set
STORE overflow clear in the cycle of a new drop            the flag stays set
STORE high-water clear with STORE[8:0] at 192 or more      the flag stays set
STORE write of 1 to [16] alone, or to [17] alone           the other flag is unchanged
STORE high-water clear with the store empty                the flag clears, as at any level below 192
STORE high-water clear while STORE[8:0] crosses 192        either outcome: the level in the LCLK cycle
                                                           of the access decides
``lrst_n`` with the high-water flag set                    the flag reads 0 after the reset
open strobe while the port drains                          counted in WINDOWS.dropped, not processed
two ports request the merge unit in one cycle              round robin, starting after the port last
                                                           served
AHB access meets an LCLK reset                             ERROR, no effect, but near the reset's
                                                           edges as section "AHB-Lite" gives
=========================================================  ===========================================

Detection arithmetic
--------------------

Every report field follows from the samples, the window's active set and
the collision settings by the rules below, in integer arithmetic. A window's
samples s[n] are those of window cycles 0 to W-1. Any sample outside the
window (n < 0 or n >= 20W) is 0.

Correlation
~~~~~~~~~~~

The pattern has L = length - 1 + 1 bits b[0] (sent first) to b[L-1], with
weight w[k] = +1 for a 1 bit and -1 for a 0 bit. b[k] is PATTERN bit k, so
bit 0 is sent first and a pattern of L bits uses PATTERN[L-1:0]. Pattern bit
k is taken from one sample per bit, so the correlation ending at sample n
is::

    C(n) = sum over k = 0 .. L-1 of w[k] * s[n - 2*(L-1-k)]

C(n) lies in -128 to 128.

Energy and metric
~~~~~~~~~~~~~~~~~

The magnitude sum of window cycle c is A(c), the sum of \|s\| over its 20
samples (0 to 160, \|-8\| = 8). The burst energy E is 0 before cycle 0 and,
with shift the active energy shift::

    E(c) = E(c-1) + floor((16*A(c) - E(c-1)) / 2^shift)

The threshold of cycle c is T(c) = floor(E(c) * threshold / 256). The metric
of sample n = 20c + a is::

    M(n) = min(1023, max(0, 8*C(n) - T(c)))

so M carries three fraction bits of the correlation, and M(n) = 0 outside
the window.

Peaks
~~~~~

Sample n is a peak when M(n) > 0, M(n) > M(n-1) and M(n) >= M(n+1). The
neighbours are taken across cycle boundaries. Of the peaks in one cycle, the
one with the greatest metric is the cycle's candidate, the lowest alignment
on a tie. If the cycle holds another peak, the candidate has ``same_cycle``
set, and ``second_alignment`` is the alignment of the greatest other peak
(lowest alignment on a tie). Otherwise ``second_alignment`` is 0. A cycle
gives at most one candidate.

Candidate list
~~~~~~~~~~~~~~

The list holds up to N = ``CANDIDATE_ENTRIES`` candidates (N = 5 in this
design) in decreasing metric. A new candidate goes behind every entry of
equal or greater metric. With the list full, a candidate whose metric is
greater than the last entry's evicts that entry; otherwise it is dropped.
Each eviction or drop counts once in PEAK_EVENTS.lost and sets
``list_overflow`` in every report of the window.

Fine timing
~~~~~~~~~~~

Every candidate that enters the list joins the fine-timing queue of eight
entries. A candidate's service starts one cycle after its window cycle, or
when the previous service ends, and takes 23 cycles, also for a candidate
that has left the list. A slot is free for a candidate whose window cycle is
at or after the end of the service that held it. A candidate that finds the
queue full has ``queue_full`` set, no result, and counts in
PEAK_EVENTS.queue_full. For the others, with n = 20c + a the candidate's
sample index::

    N = C(n+1) - C(n-1)
    D = 2*C(n) - C(n-1) - C(n+1)
    d = 0                                  if D <= 0
    d = clamp(trunc(64*N / D), -64, 64)    otherwise (trunc rounds toward zero)
    fraction = (128*(a mod 2) + d) mod 256
    power = sum over k = 0 .. L-1 of s[n - 2*(L-1-k)]^2

``fraction`` is the arrival phase within a bit in 1/256 of a bit, and
``power`` lies in 0 to 1024. For a candidate with ``same_cycle`` set,
``second_power`` is the same sum at n2 = 20c + ``second_alignment``;
otherwise it is 0. A result sets ``result_valid``. A result whose candidate
has left the list is discarded. Without a result, ``fraction``, ``power`` and
``second_power`` are 0. The queue's depth and service time keep every wait
under 200 cycles, so no candidate is read after the ring has overwritten its
samples.

Collisions
~~~~~~~~~~

The collision settings are the active COLLISION at the window's open strobe:
minimum spacing S and power ratio R. A candidate's time is t = 20 * cycle +
alignment. Two candidates i and j of one window collide when \|t_i - t_j\|
< S and either both have ``result_valid`` and::

    16 * max(power_i, power_j) <= R * min(power_i, power_j)

or either lacks ``result_valid``, in which case the pair collides on spacing
alone and both get ``power_unknown``. A candidate with ``collision`` set has
``partner_rank``, the rank of its colliding candidate with the smallest
spacing (lowest rank on a tie); otherwise ``partner_rank`` is 0.

A candidate with ``same_cycle`` set is also tested against its own second
peak, with spacing \|alignment - second_alignment\|, powers ``power`` and
``second_power``, and the same rule, and sets ``same_cycle_collision``
(and ``power_unknown`` when it lacks ``result_valid``).

Window flags
~~~~~~~~~~~~

``short_window`` is W < 4, ``truncated`` is a window ended by its length,
and ``list_overflow`` is any eviction or drop in the window. Each stands in
every report of the window. A window with no candidate sends no report.

Report format
~~~~~~~~~~~~~

A window with m candidates (m = 1 to N) gives m reports, rank 0 to m-1.

=========  ========================  ====================================================
Bits       Field                     Description
=========  ========================  ====================================================
9:0        metric                    M at the peak
27:10      cycle                     window cycle c of the peak
32:28      alignment                 sample a of the peak within its cycle (0 to 19)
40:33      fraction                  arrival phase, 1/256 bit
51:41      power                     preamble power
56:52      second_alignment          other peak of the same cycle
63:57      reserved
74:64      second_power              power at the other peak
76:75      port                      port number
88:77      sequence                  window sequence number of the port, from 0, wraps
92:89      rank                      position in the list, 0 is the greatest metric
97:93      count                     m, the number of reports of the window
101:98     partner_rank              see Collisions
102        result_valid              fine-timing result present
103        queue_full                fine-timing queue was full
104        same_cycle                another peak in the same cycle
105        short_window              W < 4
106        truncated                 window ended by its length
107        list_overflow             a candidate was lost from the list
108        collision                 collides with another candidate
109        same_cycle_collision      collides with its own second peak
110        power_unknown             a collision was decided on spacing alone
127:111    reserved
=========  ========================  ====================================================

Report store
~~~~~~~~~~~~

The store holds 256 reports. A report is written when it is formed and
removed when its second beat is taken. A report formed with 256 in the store
is dropped. STORE.level counts reports in the store, including one whose
first beat has been taken.

Resets
------

``lrst_n`` is asserted asynchronously and may be released at any time. Its
minimum low time is 6 LCLK cycles (48.3 ns), long enough for the two-stage
release synchronizer, the bridge's view of the reset in the HCLK domain, and
the regional gates' restart. ``hrst_n`` is AHB HRESETn: asserted at any time
and released synchronously to ``hclk``, with a 5.0 ns input delay like the
other AHB inputs. Its minimum low time is 3 HCLK cycles (30 ns).

=========================  ================================================================
Reset                      Effect
=========================  ================================================================
``lrst_n`` alone           Every open window and drain is abandoned, the report store and
                           the prefetch buffer are emptied, every register and counter of
                           the LCLK domain returns to its reset value, and every phase
                           preset reads 0. No report beat is offered (``rpt_valid`` low),
                           strobes are ignored, and AHB accesses get ERROR. The HCLK
                           domain keeps working.
``hrst_n`` alone           The AHB slave returns to idle with ``ahb_hreadyout`` high. An
                           access already passed to the LCLK domain completes there with
                           its data, and one not yet passed is dropped. The LCLK domain
                           keeps working, and windows and reports go on. A transfer in the
                           first HCLK cycle after release is taken (it may wait for the
                           bridge to finish an earlier access).
both                       As both rows above.
=========================  ================================================================

The partitions reset with their clocks stopped. The first cycle after
``lrst_n`` rises is the cycle at whose end ``lrst_n`` is first sampled high.
While the LCLK domain is in reset and in the first two cycles after it, the
block accepts no strobe, sample or report transfer. A strobe in the third
cycle may or may not be taken, because the release takes two or three edges
of the synchronizer depending on where ``lrst_n`` rises in the cycle. From
the fourth cycle on, strobes are taken.

Partition ports
---------------

``drd_port`` has one parameter, ``CANDIDATE_ENTRIES`` (4 to 16, set to 5 in this design).
Every port but ``lclk``, ``lrst_n``, ``clock_enable``, ``test_mode``,
``scan_en`` and ``sample`` is registered at the partition's edge, and the top
registers its side too. ``sample`` is registered only in the partition.

=========================  =====  ==========================================================
Port                       Dir    Description
=========================  =====  ==========================================================
``lclk``                   in     clock from the trunk tap, before the regional gate
``lrst_n``                 in     synchronized LCLK reset, asynchronous in the partition
``clock_enable``           in     regional gate enable, from window control
``test_mode``              in     test mode
``scan_en``                in     scan shift enable, also the regional gate's test enable
``scan_in[3:0]``           in     scan chain inputs
``scan_out[3:0]``          out    scan chain outputs
``window_start``           in     one-cycle pulse, two cycles after the open strobe's cycle
``window_end``             in     one-cycle pulse, two cycles after the close strobe's cycle
``cfg_pattern[15:0]``      in     active pattern
``cfg_length[3:0]``        in     active length - 1
``cfg_threshold[7:0]``     in     active threshold
``cfg_energy_shift[2:0]``  in     active energy shift
``sample[79:0]``           in     samples, from the top's port buffers
``cand_request``           out    a non-empty list is ready to stream
``cand_ready``             in     grant for a whole set, held until after ``cand_last``
``cand_valid``             out    candidate valid
``cand_data[73:0]``        out    candidate, see below
``cand_last``              out    last candidate of the set
``busy``                   out    window in progress, from ``window_start`` to the end of
                                   its drain
``event_list_drop``        out    one-cycle pulse per candidate lost from the list
``event_queue_full``       out    one-cycle pulse per candidate with the queue full
=========================  =====  ==========================================================

The configuration inputs are static from the top's point of view between
commits. The partition takes the ``cfg_*`` values of the cycle of
``window_start``, so a window runs with one set.

Candidate stream
~~~~~~~~~~~~~~~~

When a window's end has passed the peak picker, the fine-timing queue is
empty and no fine-timing read or result is in flight, the partition raises
``cand_request`` if its list holds a candidate; with an empty list it lowers
``busy`` at once. The top raises ``cand_ready`` only when its buffer has room
for N candidates, and holds it until it has taken ``cand_last``. The
partition sends its candidates in rank order, one per cycle and without
further flow control, from the cycle after it sees ``cand_ready``, with
``cand_last`` on the last, then lowers ``cand_request`` and ``busy``. It
takes no notice of ``cand_ready`` outside that state.

=========  ====================  ===============================================
Bits       Field                 As in the report
=========  ====================  ===============================================
9:0        metric
27:10      cycle
32:28      alignment
40:33      fraction
51:41      power
56:52      second_alignment
67:57      second_power
68         result_valid
69         queue_full
70         same_cycle
71         short_window
72         truncated
73         list_overflow
=========  ====================  ===============================================
