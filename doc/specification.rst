Ashore-DRD specification
========================

The Ashore-DRD is a four-port GPON discovery-window response detector in
IHP SG13G2. It sits in a four-port OLT MAC device, between the burst-mode
receiver front ends and the ranging engine. During serial-number and ranging
quiet windows it correlates the upstream samples of each port against a
programmable preamble and delimiter pattern, keeps the strongest peaks of the
window, measures the arrival phase and preamble power of each peak, flags
responses that collide, and passes one report per peak to the ranging engine.
It also returns a phase preset to each front end.

Each port delivers 20 signed 4-bit samples per LCLK cycle, two per bit of the
1.24416 Gb/s upstream, and the block takes that rate for the whole window.
What is seen at the ports and registers, including the arithmetic behind each
report field, is specified in *Ashore-DRD interface*. This document gives the
structure behind it: the units and their pipeline, the floorplan, the clock
structure, and how the design is verified and signed off.

A window runs as follows. The open strobe of a port starts that port's
clock, and the samples follow five cycles later. The port partition
correlates all 20 sample alignments of each cycle, picks the best local
maximum of the cycle and inserts it into a sorted candidate list. Each
candidate that enters the list is queued for fine timing, which rereads the
sample ring around the peak. After the close strobe the last samples pass
through, the fine-timing queue empties, and the partition streams its list to
the top. The top tests the candidates of the window for collisions, writes
one 128-bit report per candidate into the report store, and drains the store
on the report link at one beat per cycle.

Levels and names
----------------

The block is built in two levels. The port partition ``drd_port`` is
hardened once and placed four times in the top ``drd_top``, as ``u_port0`` to
``u_port3`` from west to east. Instance ``u_port<p>`` serves front end p. The
top contains what the ports share: window control, configuration, merge and
collision, the report store, and clocking and test.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 16 32

   * - Level
     - Module
     - Instances
     - Estimate (cells)
     - Sign-off configuration and limits
   * - port partition
     - ``drd_port``
     - ``u_port0`` to ``u_port3``
     - 18,000 each
     - ``signoff/drd_port.toml``, ``signoff/drd_port.limits.toml``
   * - top
     - ``drd_top``
     - one
     - 12,000
     - ``signoff/drd_top.toml``, ``signoff/drd_top.limits.toml``

The block holds about 84,000 placed cells and 14 SRAMs. The module, instance,
clock, mode and port names, and the figure name ``sustained_bits_per_cycle``,
are fixed, because the constraints, the sign-off configurations and the
testbench refer to them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 28 22 18 24

   * - Clock
     - Source
     - Period in the constraints
     - Setup / hold uncertainty
     - Drives
   * - ``lclk``
     - chip clock tree, locked to the line reference
     - 8.037 ns (124.416 MHz)
     - 0.242 / 0.05 ns
     - datapath, register bank, report link
   * - ``hclk``
     - fabric clock
     - 10.0 ns (100 MHz)
     - 0.30 / 0.05 ns
     - AHB-Lite slave, HCLK side of the bridge
   * - ``tclk``
     - test pad
     - 40.0 ns (25 MHz)
     - 1.20 / 0.05 ns
     - scan shift only

LCLK runs at twice the upstream bit rate divided by 20. Its true period is
8.0375 ns, and the constraints round it down so that no constrained period is
longer than the real one. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps. LCLK and HCLK are asynchronous. All three clocks enter
at the middle of the north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 40 28

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock on the LCLK trunk and the HCLK tree
     - Use
   * - ``func``
     - 0
     - 0
     - ``lclk`` and ``hclk``
     - operation
   * - ``shift``
     - 1
     - 1
     - ``tclk`` on both, selected by two clock multiplexers at the top
     - scan shift

In shift, ``scan_en`` drives the test enable of the regional gates, so all
gated branches run, and ``test_mode`` bypasses the LCLK reset synchronizer so
that the reset is controlled from its pin. In the constraints of the
partition alone, the shift clock on its ``lclk`` port is named ``tclk``. Both
modes are timed for setup and hold at both corners. The port budgets, with the
driver and load assumed at each port, are given in *Ashore-DRD integration
notes*, section "Port budgets".

Resets
------

``lrst_n`` resets the LCLK domain. It is asserted asynchronously and released
through a two-stage synchronizer (``drd_reset_sync``) on the ungated trunk.
The synchronized reset drives the asynchronous resets of the top's LCLK flops
and, without a boundary register, the ``lrst_n`` port of each partition. While
it is asserted, window control holds all ``clock_enable`` signals low. The
partitions therefore reset with their clocks stopped, and their reset is
released before their first gated edge. A partition's ``clock_enable`` is low at the LCLK
edge that releases its ``lrst_n`` and at the two edges after it, so its
first gated edge comes no earlier than the third edge after the release.

``hrst_n`` is the AHB HRESETn of the HCLK domain. It is asserted
asynchronously and released synchronously to HCLK by the system, with the
input delay of the other AHB inputs. It is used without a release
synchronizer, and recovery and removal are checked at every HCLK flop. A
release synchronizer would hold the slave in reset for two HCLK cycles after
HRESETn rises, while AHB lets a master start a transfer in the first of them.
That transfer would complete with OKAY and be lost.

A reset of one domain alone leaves the other domain working. What each reset
does at the ports, the minimum length of each, and the cycles after
``lrst_n`` in which no transfer is accepted are given in *Ashore-DRD
interface*, section "Resets". The LCLK minimum covers the release
synchronizer, the synchronizer that shows the LCLK reset to the HCLK side of
the bridge, and the restart of the regional gates. The HCLK minimum covers
the return of the slave and the HCLK side of the bridge to idle.

The bridge keeps working across a reset of either side as follows. Its held
address, write data and read data carry no reset. A request that the LCLK
side has already synchronized completes with its held values, and one it has
not seen is dropped. The HCLK side starts a new request only once its
synchronized acknowledge is low. Neither reset clears its synchronizer of
the acknowledge. The synchronized LCLK reset clears the first of three HCLK
stages that show the LCLK domain's reset state to the HCLK side, and the two
after it change on HCLK alone, so the transfer sequence sees the reset on an
HCLK edge, as it sees every other input. An access that starts while the
reset state is set, or meets it before it completes, ends with ERROR and has
no effect. The latencies of that view at either edge of ``lrst_n`` are given
in *Ashore-DRD interface*, section "AHB-Lite".

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Method
   * - bridge request
     - HCLK, LCLK
     - level, two-stage synchronizer, four-phase handshake
   * - bridge acknowledge
     - LCLK, HCLK
     - level, two-stage synchronizer without reset
   * - held address and write data
     - HCLK, LCLK
     - qualified data, stable while the request is high
   * - held read data
     - LCLK, HCLK
     - qualified data, stable while the acknowledge is high
   * - LCLK reset state
     - LCLK, HCLK
     - the synchronized reset clears a first stage, then a two-stage
       synchronizer
   * - ``lrst_n`` release
     - pin, LCLK
     - two-stage reset synchronizer, bypassed in test mode
   * - ``hrst_n`` release
     - pin, HCLK
     - none, timed as an HCLK input

The qualified data paths are bounded in the constraints so that they settle
before the synchronized request or acknowledge that qualifies them. The bound
is derived in *Ashore-DRD timing budgets*.

Port partition
--------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Unit
     - Function
     - Estimate (cells)
   * - ingress
     - registers the 80 sample bits of each cycle at the south edge, keeps the
       sample history that the correlator needs, writes one ring word per
       cycle
     - 1,500
   * - ring
     - two RM_IHPSG13_2P_256x32 and one RM_IHPSG13_2P_256x16 (80 bits, 256
       cycles deep), written on port A and read on port B
     - macros
   * - correlator
     - 16-bit pattern with a length mask, one sample per pattern bit, at all
       20 alignments of each cycle, running burst energy, normalized
       threshold, a 10-bit metric per alignment
     - 9,000
   * - peak picker
     - peak test across the cycle boundary, best and second-best peak of the
       cycle, insertion into the sorted list of ``CANDIDATE_ENTRIES`` entries
     - 3,500
   * - fine timing
     - queue of accepted candidates, ring reread, arrival fraction, power at
       the peak and at a same-cycle second peak, write-back by tag
     - 2,500
   * - interface
     - boundary registers, configuration copy, candidate stream, status
       events, regional clock gate
     - 1,300

The units add up to 17,800 cells. The hold delay cells on the driven SRAM
inputs, about 120 a partition, bring the estimate to about 18,000.

Pipeline
~~~~~~~~

The samples are registered in the south band of the partition and again at
the ingress, so the correlator sees a sample two cycles after it is at the
pin. The table gives the stages for the word of window cycle c, counted from
cycle P, in which that word is at the block pin.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage (contents held in that cycle)
   * - P
     - word at the block pin, through the top's port buffer
   * - P+1
     - south-band register
   * - P+2
     - ingress register and sample history, which also drives the ring write
       at the macro pins
   * - P+3
     - correlator stage 1: partial sums of four taps, burst energy
   * - P+4
     - correlator stage 2: alignment sums C(n) and threshold T(c)
   * - P+5
     - correlator stage 3: the clamped metrics M(n)
   * - P+6
     - best-of-20 stage 1: peak test and the best two peaks of each group of
       five alignments
   * - P+7
     - best-of-20 stage 2: peak test of alignment 19 with M(20c+20) from the
       next word, the candidate and the greatest other peak of the cycle
   * - P+8
     - list insertion and entry into the fine-timing queue

The correlator has at least three stages. A stage added for timing delays the
later rows by one cycle and changes none of the bounds below by more than that
cycle. Each sample feeds up to 16 alignments, so the first stage forms
partial sums of four taps next to the sample history, and only those partial
sums travel to the alignment adders.

Peak picker and candidate list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample n is a peak when M(n) > M(n-1) and M(n) >= M(n+1), with the
neighbours taken across the cycle boundary. The test is strict on one side
only, so a clean response whose two adjacent metrics are equal gives one
candidate, at the earlier sample. A test strict on both sides would give none,
and one relaxed on both sides would give two. The test of alignment 19 needs
the metric at alignment 0 of the next cycle, so it is finished in the second
stage of the selection, one cycle after the other alignments are tested.

The best-of-20 selection takes two stages. It gives the peak with the
greatest metric as the candidate of the cycle and, when the cycle holds
another peak, the alignment of the greatest other peak, which sets
``same_cycle`` and ``second_alignment``. The tie rules are those of
*Ashore-DRD interface*, section "Peaks".

The list accepts a new candidate in each cycle. Insertion compares the new
10-bit metric with all entries in parallel, forms a thermometer code, and
shifts the lower entries in the same cycle. The ordering and eviction rules
are those of section "Candidate list" of the interface. Each loss pulses
``event_list_drop``.

Fine timing
~~~~~~~~~~~

Each candidate that enters the list also enters the fine-timing queue, with
the tag of its list entry and its cycle and alignment. The queue holds eight
candidates, counting the one being served. A candidate that finds it full is
marked ``queue_full``, gets no result, and pulses ``event_queue_full``.

The unit serves one candidate at a time. It reads the four ring words of
cycles c-2 to c+1 on port B, one per cycle, forms C(n-1), C(n) and C(n+1),
the power at n and, for a candidate with ``same_cycle``, the power at the
second peak. A serial divide gives the fraction. The result is written into
the list entry by tag with ``result_valid`` set, and a result whose entry has
left the list is discarded. One service takes at most 24 cycles.

Four words are read rather than three. Across the 20 alignments of cycle c,
the correlations at the neighbours n-1 and n+1 and the power at a same-cycle
second peak need samples 20c-31 to 20c+20, which is 52 samples for a 16-bit
pattern. They fall in words c-2 to c+1, and no three words hold them at both
ends of the cycle. Reading the same four words for each candidate also keeps
the service time independent of alignment and pattern length.

A queued candidate is always served before the ring overwrites its words.
Its wait from entering the queue to the end of its service is at most
8 x 24 = 192 cycles, under 200. Word c-2 is in the ring from cycle P+1 and
the candidate joins the queue in P+8, so the oldest word is less than 200
cycles old at its last read, against the 256 cycles after which the ring
overwrites it. An age-out flag is not needed because no queued candidate can
reach that age. The read addresses stay several words behind the word being
written, so a macro is not read and written at the same address in one
cycle.

Candidate stream
~~~~~~~~~~~~~~~~

The list is final once the end marker has left the picker, the fine-timing
queue is empty, and no fine-timing read, result or write-back is in flight.
The partition then raises a registered ``cand_request`` if the list holds a
candidate. With an empty list it sends nothing and lowers ``busy`` at once.
The merge unit arbitrates on ``cand_request`` and answers with
``cand_ready``, a grant for the whole set. It raises ``cand_ready`` only when
its buffer has room for ``CANDIDATE_ENTRIES`` candidates, and holds it until it
has taken ``cand_last``. The partition sends one candidate per cycle in rank
order, from the cycle after it sees ``cand_ready``, without further flow
control, and then lowers ``cand_request`` and ``busy``.

Because the grant covers the whole set, the registers on both sides of the
boundary can neither repeat nor drop a candidate. The stream waits for the
last fine-timing result, because an entry sent before its result is written
back would be reported without it. An empty window takes no grant, because a
merge unit waiting for a ``cand_last`` that does not come would stall that port
and the ports behind it.

Sizing
~~~~~~

``CANDIDATE_ENTRIES`` sets how many overlapping responses a port resolves per
window. It accepts 4 to 16. The first estimate put an entry at 150 to 200
cells and a partition at 18,000 cells, so the parameter was expected to trim
the size by -4% to +9%.

The first synthesis (slow-corner library, registers kept) measured about 430
cells an entry, because each entry holds 72 flip-flops with their insertion,
shift and write-back multiplexers, a 10-bit and an 18-bit comparator and its
share of the stream multiplexer:

.. list-table::
   :header-rows: 1

   * - Entries
     - Partition cells
     - Top cells
   * - 4
     - 19,800
     - 10,730
   * - 5
     - 20,295
     -
   * - 8
     - 21,530
     - 12,749
   * - 16
     - 24,962
     -

The correlator alone is 11,000 cells of the partition. The sustained
workload's four overlapping responses per port are all listed only from five
entries up (the bench's ``lowest_resolving_entries`` figure), because with four
entries another peak of port 0's window (a side peak or noise) outranks the
weakest response. Five entries is therefore the count nearest the estimate that
keeps the function, and the planned sizes are corrected to about 20,300
cells a partition and 11,000 at the top, about 92,000 for the block.

Windows
-------

Framing
~~~~~~~

The open strobe comes five cycles before the first sample, and the close
strobe comes four cycles before the last sample, as section "Window strobes"
of *Ashore-DRD interface* states. For an open strobe in cycle k the block
runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - k
     - open strobe at the pin
   * - k+1
     - strobe registered by window control
   * - k+2
     - ``clock_enable`` and ``window_start`` at the partition, which takes the
       ``cfg_*`` values of this cycle; the gate passes its first edge at the
       end of the cycle
   * - k+3, k+4
     - the partition runs with the configuration taken in k+2 and clears its
       list
   * - k+5
     - first sample at the pin (window cycle 0)
   * - k+6
     - first sample in the south-band register

The partition therefore has its configuration from cycle k+3 and two cycles
to clear its list before the first sample arrives. For a close strobe in
cycle j, ``window_end`` is at the partition in cycle j+2 and the last sample
is at the pin in cycle j+4. The partition attaches an end marker to that
sample in its south band, and the marker travels down the pipeline with it,
so the drain cannot start while a late peak is still on its way.

Window control keeps the gate open from the open strobe until it has seen
``busy`` rise and then fall. A close strobe that comes early, or a window
shorter than the minimum, cannot strand the partition with its clock stopped.
Short, truncated and overlapping windows and strobe errors behave as the
interface states. The window timestamp (18-bit cycle and 5-bit alignment)
covers the longest window, and the partition ends a longer window itself.

Drain bound
~~~~~~~~~~~

A port drains from its close strobe until its reports are in the report
store, and the interface bounds this at 1,024 cycles. The bound follows from
the pipeline, the fine-timing queue and the merge unit. For a window of m
candidates the merge unit spends on one set:

* 6 cycles to grant: the request crosses a register on each side of the
  boundary, the arbiter registers its choice, ``cand_ready`` crosses two
  registers back, and the first candidate leaves one cycle later,
* m + 2 cycles to stream the set through the two boundary registers,
* m(m-1)/2 cycles for the pair tests, one pair per cycle (the same-cycle test
  of each candidate is made as it enters the buffer),
* at most 2m + 1 cycles to write the reports, two halves each, with a half
  waiting one cycle while its macro is read.

That is T(m) = 3m + m(m-1)/2 + 9 cycles. The worst case for a port has a full
fine-timing queue at its end marker and three other ports served ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Step
     - Cycles, N = 8
     - Cycles, N = 16
   * - last sample at the pin
     - 4
     - 4
   * - end marker leaves the picker (P+8)
     - 8
     - 8
   * - fine-timing queue empties, 8 x 24
     - 192
     - 192
   * - three other ports' sets, 3 T(N)
     - 183
     - 531
   * - the port's set, T(N)
     - 61
     - 177
   * - **drain ends after the close strobe by**
     - **448**
     - **912**

The bound of 1,024 cycles holds over the whole range of
``CANDIDATE_ENTRIES``, and at 8 entries it has more than half its length in
hand. At 16 entries it keeps 112 cycles, which covers a few cycles of
pipeline latency per set in the pair test and the report forming. Reports
are not held back by the link, because a report that finds the store full is
dropped and counted, and an empty window ends its drain as soon as the marker
has left the picker.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Unit
     - Function
     - Estimate (cells)
   * - window control
     - one per port, on the ungated trunk: registers the strobes, drives the
       gate enable, ``window_start`` and ``window_end`` of its partition,
       keeps the sequence number and the collision settings taken at the open
       strobe, counts the window, strobe and peak events of its port, forms
       the phase preset
     - 1,000
   * - AHB slave and bridge
     - AHB-Lite slave on HCLK, four-phase request and acknowledge bridge
       through two-stage synchronizers to the LCLK register bank, held
       address, write data and read data as qualified data
     - 1,500
   * - register bank
     - shadow and active configuration of each port, collision settings,
       top-side boundary registers of ``cfg_*``, register reads, behind a
       regional gate
     - 3,500
   * - merge and collision
     - one complete candidate set at a time into an N-entry buffer, pair
       tests one per cycle, 128-bit reports
     - 4,000
   * - report store
     - two RM_IHPSG13_1P_256x64 with alternating halves, six-beat prefetch
       buffer, report link
     - 1,500
   * - clocking and test
     - clock multiplexers, trunk buffers, the top's two regional gates, reset
       synchronizer
     - 700

The top's units add up to about 12,000 cells.

Window control and phase preset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window control is on the ungated trunk, so it sees strobes and writes while
the partition clock is stopped. It also holds the counters of its port, so
that an event outside a window, such as a strobe error, needs no gate to open.
These counters, like the report store's count of dropped reports, hold at
0xFFFF until ``lrst_n`` clears them, where release 1.0 wraps them to 0
(section "RTL freeze").
It drives the partition's ``clock_enable`` from an enable register placed at
the partition's clock entry, and registers ``window_start`` and ``window_end``
on the top side of the boundary.

The phase preset is formed and registered here. It is the override while
``PRESET.override`` is set, and otherwise the fraction of the rank 0
candidate of the last completed window whose rank 0 candidate had a result.
The merge unit passes the fraction and ``result_valid`` of rank 0 to window
control when it takes the set, before the first report of that window is
written. When rank 0 has no result the preset keeps its previous value,
because a missing result reads as fraction 0 and would steer the front end to
a phase that was not measured.

Register bank and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

Configuration is written into shadow registers at any time. A write to a
port's ``COMMIT`` copies its whole set to the active set in one LCLK cycle,
and ``COLLISION_COMMIT`` does the same for the collision settings. The active
set drives the ``cfg_*`` ports, which the partition copies at
``window_start``. Window control captures the active collision settings at
each open strobe, and the merge unit uses that copy for the window. A window
thus always runs with one consistent configuration.

The bank runs on LCLK behind a regional gate, which the LCLK side of the
bridge opens for the two edges of each access: one for the access itself and
one to load the top-side boundary registers of ``cfg_*`` from the active set.
An access that the slave does not answer with ERROR at decode crosses the
bridge, which adds the wait states stated in the interface.

Merge and collision
~~~~~~~~~~~~~~~~~~~

The merge unit takes one port's complete set at a time into its N-entry
buffer, in round-robin order among the ports whose ``cand_request`` is high.
As each candidate enters, the unit tests it against its same-cycle second
peak. It then tests every pair of the set, one pair per cycle, for spacing
below the minimum and power within the ratio, and forms the reports in rank
order with their collision flags and ``partner_rank``. The rules are those of
section "Collisions" of the interface.

Two decisions extend the pair test. First, ``second_power`` is measured at
the same-cycle second peak and the same spacing and power-ratio test is
applied to that pair (``same_cycle_collision``), because the list keeps one
candidate per cycle and two responses in one cycle would otherwise not meet
in the pair test. Second, every candidate carries ``result_valid``, and a pair
in which either candidate lacks a power collides on spacing alone and is
marked ``power_unknown``, because a missing power reads as 0 and would hide
the collision from the ratio test.

Report store
~~~~~~~~~~~~

The store keeps up to 256 reports in two single-port 256x64 macros. The low
half of each report is in one macro and the high half in the other. Reads
alternate between the macros, low half then high half, and each half is
written in a cycle in which its macro is not being read. A report is
therefore written in one or two cycles, writes never stall the link, and the
link drains one beat per cycle while reports are written.

A prefetch buffer decouples ``rpt_ready`` from the macros. Its refill loop has
six stages: the cycle in which a beat is taken, the read request, the address
register at the macro pins, the macro access, the read data register at the
pins, and the buffer write. A slot is out of service for the whole loop, so
the buffer holds six beats to sustain one beat per cycle. A shallower buffer
of d beats would drain only d/6 beats per cycle.

Memories
--------

The block contains 14 kit SRAMs, each behind a wrapper module.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 16 12 18

   * - Use
     - Macro
     - Count
     - Size (um)
     - Orientation
     - Place
   * - ring, 256x32, west
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - R90, pins east
     - on the partition's west edge above its south band
   * - ring, 256x32, east
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - R270, pins west
     - on the partition's east edge above its south band
   * - ring, 256x16
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 4
     - 419.95 x 136.97
     - R0, pins south
     - below the north band, east edge
   * - report store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
     - R0, pins south
     - north edge, at the west and east ends of the strip

The kit's macros have all signal pins on their south edge in R0, and their
views allow them to be turned. The BIST
inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1. Unused bit
masks and the port-B write inputs of the ring are tied. The clock-to-output
of these macros takes more than 5 ns of the 8.037 ns period at the slow
corner, so each read data bus is captured by a register placed at the
macro's pin edge, with no logic in between. Writes are also registered at the
pins. The macros need about 1.0 ns of hold on their inputs at the slow corner,
so each driven SRAM input takes a delay cell, and these cells are counted in
the estimates.

RTL freeze
----------

The RTL is frozen from commit c73d91e, the commit that set
``CANDIDATE_ENTRIES`` to five. A later change to it needs a reason from a
report, a review or a failing test, and is recorded in the run records.

.. list-table:: Changes to the frozen RTL
   :header-rows: 1
   :widths: 14 40 46

   * - Release
     - Change
     - Reason
   * - 2.0
     - the 21 event counters (WINDOWS.completed, WINDOWS.dropped,
       STROBE_ERRORS, PEAK_EVENTS.lost and PEAK_EVENTS.queue_full of each
       port, and STORE_DROPPED) hold at 0xFFFF until ``lrst_n`` clears them:
       each counter's increment is gated by its all-ones term, in window
       control and in the report store. Nothing else in the RTL changes.
     - release 1.1 made this rule as a functional ECO on release 1.0's
       routed top (section "ECO for release 1.1"); the base revision for
       tape-out takes it into the RTL, so that the layout, the testbench and
       the RTL agree again and a later fix starts from one source

Floorplan
---------

Outline
~~~~~~~

The four partitions stand in a row along the south edge, and the top's logic
and the report SRAMs in a strip along the north edge. From south to north the
height is the top's south band of about 20 um, the partitions and the north
strip of about 250 um, plus core margins. The first estimates gave an outline
of about 3,300 by 1,610 um, about 2:1.

Each outline is sized for 56% utilization of its routed standard-cell area
(the derivation is in *Ashore-DRD timing budgets*, section "Outlines"):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cell area (um2)
     - Planned routed cell area (um2)
     - Die (um)
     - Die area (um2)
   * - drd_port
     - 306,176
     - 367,411
     - 731.28 x 1,338.24
     - 978,628
   * - drd_top
     - 221,341 of its own
     - 312,090
     - 3,053.76 x 1,626.88
     - 4,968,101

The block is 1.88:1. The partition's two 256x32 ring macros are turned, so
its width is set by the datapath between them and not by the 702.83 um
length of a macro. With the macros upright the partition had to be 810 um
wide, which made the block 2.42:1 (run outline-1).

The partitions are 731.28 um wide and are placed on a pitch of 747.84 um.
The pitch is 38 x 19.68 um, and 19.68 um is the least common multiple of the
0.48 um site and the 3.28 um TopMetal1 pitch, so all four copies sit on the
same site grid, tracks and strap positions. The channels between partitions
are 747.84 - 731.28 = 16.56 um wide, within the limit for plain channels.
The row is 3 x 747.84 + 731.28 = 2,974.80 um wide.

South band and channels
~~~~~~~~~~~~~~~~~~~~~~~

A band of the top's rows, 20 um high, runs between the partitions and the
south edge and holds the top's port buffers for the samples, strobes and
phase presets. The samples are registered only in the south band of the
partition, so the band and the channels hold no top flops. Each channel holds
only the repeaters for the ten signals (two strobes and eight preset bits) of
the partition to its east, which run between the south band and the north
strip.
Port 0 uses the west margin.

North strip
~~~~~~~~~~~

The two report SRAMs stand at the west and east ends of the strip, flush
with the core's north edge and 10 um in from its west and east edges, with
their pins facing south. The middle of the north edge, between them, holds
the clock, reset, AHB, report and test pins, the clock multiplexers and
trunk root, and the HCLK logic. The merge unit and the register bank are
central, the report store logic sits between them and the SRAMs, and the
window control of each port sits above its partition, under the SRAMs for
ports 0 and 3.

The partitions' configuration and candidate buses and the SRAMs' data buses
all converge on the merge unit and the register bank. With the SRAMs
flanking a central gap, they met over the SRAMs' inner ends, and every
strip shorter than about 275 um failed the routability check at placement
(runs strip-1 and outline-1). With the SRAMs at the ends the middle keeps
the strip's full height. The strip has 257.04 um of core rows, with
117.18 um (31 rows) under each SRAM's halo.

Partition
~~~~~~~~~

Inside a partition the data flows from south to north.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Region
     - Height (um)
     - Contents
   * - south band
     - about 40
     - sample pins, sample input registers
   * - ring
     - 722.83
     - the two 256x32 ring macros turned at the west and east edges with
       their pins facing each other, halos included, and between them a
       channel of about 405 um for the ingress next to their lower pins and
       the correlator array above it
   * - datapath
     - about 530
     - full-width rows for the peak picker, list and fine timing, with the
       256x16 ring macro against the east edge under the north band and its
       pins facing south
   * - north band
     - about 40
     - interface pins, boundary registers, clock pin and regional gate

The ring macros' read data registers stand in a band 20 um wide beside each
turned macro's pins and two rows under the 256x16, so each read data bus is
registered at the macro's pin edge. The ``sample`` pins are on the south edge
and all other partition pins on the north edge.

Each macro has a halo of 20 um on its pin side and 10 um on the other sides.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Signal routing
     - Supply
   * - ``drd_port``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps
   * - ``drd_top``
     - Metal1 to TopMetal1
     - Metal1 rails, Metal5 and TopMetal1 straps

TopMetal2 is left to chip power at both levels.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area of the routed level over the free
area of its core. The cell area counts logic, scan, clock tree, repair, hold,
antenna and spare cells with their ties, and leaves out fill and decap cells
(the kit has no tap cells). The free area is the core less the macros and their halos. An SRAM's
halo is 20 um on its pin side and 10 um elsewhere. At the top a partition's
halo is the south band, the channels and the margins around it up to the
first row of the north strip, because these hold only the port buffers and
repeaters of the partitions' signals, so the top's free area is the north
strip less the report SRAMs and their halos. The top's cells in the band and
channels still count. Both levels must lie between 54% and 58%, and the
outlines are sized for 56%. The project's utilization script measures it on
each routed level.

Power grid
----------

The grid has Metal1 rails along the rows and vertical TopMetal1 straps, VDD
and VSS in pairs every 62.32 um (19 TopMetal1 tracks). An upright SRAM's
Metal4 supply pins run north and south and are crossed by horizontal Metal5
straps over the macro, joined to the TopMetal1 straps. A turned SRAM's
Metal4 supply pins run east and west and are joined to the TopMetal1 straps
that cross them. The VDD straps stand at 49.52 um plus a multiple of the
pitch from a partition's west edge, so that straps cross the short
``VDD!`` pins at the pin edge of both turned macros. The partitions'
TopMetal1 straps use the same pitch and offset as the top's, and the strap
pitch divides the partition pitch (747.84 um is twelve pitches), so one
continuous TopMetal1 grid covers the block and the chip's TopMetal2 rails can
land anywhere on it. ``VDDARRAY!`` of the SRAMs joins ``VDD``.

The static IR drop allowed per rail is divided between the partition and the
top, with the shares given under Targets, because the drop in the top's grid
adds to the drop inside each partition.

The IR analysis feeds the grid only where a chip TopMetal2 rail pair (VDD
and VSS, horizontal) crosses the TopMetal1 straps. Each crossing of a strap
with a rail of the same net is a feed point at the supply voltage of the
corner. The rows assumed, at the heights of the routed block, are:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Row
     - Height above the south edge
     - Over
   * - 1
     - 43.78 um
     - the partitions' south bands
   * - 2
     - 691.80 um
     - the partitions' mid-height
   * - 3
     - 1,336.82 um
     - the partitions' north bands
   * - 4
     - 1,491.27 um
     - the middle of the north strip

Rows 1 to 3 follow the partition's bands and mid-height whatever its final
height, so no point of a partition strap is more than about a quarter of the
partition height from a feed. The analysis of the partition alone uses rows 1
to 3, and that of the top uses all four.

Clock structure
---------------

LCLK enters at the middle of the north edge, passes the test multiplexer, and
drives a trunk: a buffered, balanced H-structure placed by script and routed
at double width and double spacing. The trunk has one tap above the clock pin
of each partition and taps for the top's two regional gates at the same
electrical depth.

Each partition has one regional gate, an ``sg13g2_slgcp_1`` behind the
clock-gate wrapper (``drd_clock_gate``) with its test enable on ``scan_en``,
placed as the first cell after the partition's clock pin. The top has two, one
for merge, collision and the report store, and one for the register bank. The
merge and store gate is open while a port requests the merge unit, while the
unit holds a set, while the store or its prefetch buffer holds a report, and
for a write that clears the overflow flag. Only window control, the LCLK side
of the bridge, the reset synchronizer and the gate enable registers are on the
ungated trunk. They are estimated at no more than about 3,000 of the 84,000
cells, so the share of LCLK flops behind a regional gate is expected well
above its target. With all windows closed, the store empty and no AHB access,
only the trunk and that ungated logic toggle. Every regional gate's enable is
low within two LCLK cycles of the block becoming idle, that is of the last of
a partition lowering ``busy`` at the end of its drain, the last report beat
taken from the store and the end of the bridge handshake of an AHB access,
and it stays low while the block stays idle.

The delay is budgeted as 1.5 ns of trunk and 2.0 ns of partition tree, and
the top's leaf trees are built to match the partitions' latency. The
resulting 3.5 ns leaves 1.6 ns of the insertion target, and the matched trees
keep the skew across the block within its target.

The report SRAMs' clock pins hang on the tree of the merge and store gate,
which spans the north strip from the middle to the SRAMs at both ends. The
tree builder balances that tree to its farthest sinks, so the SRAM pins
arrive with the store's flops and not apart from them. After the tree is
built, each top tree behind a gate gets buffers at its root until its mean
arrival is nearest that of the trees below the partition taps, in steps of
one ``sg13g2_buf_4`` (0.128 ns at the slow corner). Buffers can only add
delay, so a tree is matched from below. The long wires of the store tree
route and extract later against their estimate than the tap trees do, by
0.15 ns at the slow corner, and the bank tree by 0.05 ns (run signoff-7),
so those trees are matched to a target earlier by that much. What skew
remains is set by the partitions' own trees, which are hardened, against
the latest top tree.

.. list-table:: LCLK arrival at the slow corner by tree, run balance-1
   :header-rows: 1

   * - Sinks
     - Earliest (ns)
     - Latest (ns)
   * - partition registers and SRAMs
     - 2.161
     - 2.359
   * - window control and ungated registers on the taps
     - 2.395
     - 2.487
   * - merge and report store, behind the store gate
     - 2.379
     - 2.471
   * - report SRAM clock pins
     - 2.403
     - 2.404
   * - register bank, behind the bank gate
     - 2.389
     - 2.428

Matched to the taps' estimate alone, the store tree came out 0.13 ns later
than here and the skew was 0.459 ns (run signoff-7). With the report SRAMs
first moved to the strip's ends and the shorter partitions it was 0.502 ns
(run signoff-6). It is now 0.325 ns.

The enable of a partition's gate is launched in the top by a flop clocked at
a leaf of the top's tree and placed at that partition's clock entry, and it is
captured at the gate, which sits on the trunk. The path therefore loses the
top tree's latency below the trunk, about 2.0 ns in the budgeted split and
2.1 ns with the late derate. About 4.8 ns of the period remain for the
enable's clock-to-output, its wire and the gate's setup. The derivation is
given in *Ashore-DRD timing budgets*. A report for each corner gives the trunk
arrival at each regional gate and the gating-check slack on its enable.

HCLK enters beside LCLK, passes the second test multiplexer, and drives a
conventional tree over the AHB slave and the HCLK side of the bridge in the
middle of the north strip.

Power
-----

The four partitions set the block's power with the sustained workload, and
most of a partition's power is spent in its clock network. In release 2.1
the partition took 19.62 mW with the workload (run power-1), of which 9.06
mW went into the flops' clock pins and 3.14 mW into the clock tree. A scan
flop (``sg13g2_sdfrbpq_1``) takes about 20 fJ per clock edge, 3.5 uW at the
workload's clock share, whether its data moves or not, so every register
group that holds while its clock runs spends that much for nothing. The
top counts the four partitions at their own figure and adds 11.03 mW of its
own (run signoff-12), 89.67 mW in all.

Release 3.0 lowers the power with the workload by at least 10% at each
level, with the function and every other target of release 2.1 unchanged.
The bounds are the specification's goals: 17.69 mW for the partition and
80.70 mW for the top, 10% under release 2.1's sign-off figures (run
signoff-12), with the workload's energy at 90% of release 2.1's with this
release's testbench or less and its run no longer. At the partition the
energy bound is the tighter one, 17.66 mW over the same run. Release 2.1's figures with this release's
testbench, from which the goals are taken, are in run power-1.

.. list-table:: Release 2.1 with the workload, run power-1
   :header-rows: 1

   * - Level
     - Power (mW)
     - Energy (nJ)
     - Run (ns)
   * - partition
     - 19.624
     - 1,473.10
     - 75,065
   * - top, the block
     - 89.671
     - 6,731.13
     - 75,065

Recovery
~~~~~~~~

The partition's clock runs in 68.4% of the workload's cycles, from the
window-open strobe to the end of the drain. Inside that time the candidate
list, the fine-timing queue and engine, the window's settings and the
candidate output hold for most cycles (run power-1, register groups). Each
such group is put behind a leaf clock gate whose enable is high in every
cycle in which any register of the group can change. Where the enable is
wider than the change, the gate only clocks the group more often, and where
it leaves out a cycle, the value that the group then keeps is shown below to
be one that no later cycle reads. The correlator, the ingress registers and
the peak picker load new data in most running cycles and stay on the
regional gate's clock.

.. list-table:: Leaf gates of the partition, estimates from run power-1
   :header-rows: 1
   :widths: 20 12 28 10 10

   * - Gate, group
     - Flops
     - Enable
     - Group (mW)
     - Saving (mW)
   * - ``u_list.u_entry_gate``, entry fields
     - 355
     - ``accepted || result_valid``
     - 1.12
     - 1.08
   * - ``u_fine_queue.u_slot_gate``, queue slots
     - 210
     - ``write || pop``
     - 0.69
     - 0.66
   * - ``u_fine_timing.u_sum_gate``, buffer and sums
     - 237
     - ``running``, steps 3 to 12
     - 0.92
     - 0.76
   * - ``u_fine_timing.u_divide_gate``, division, read address
     - 37
     - ``running``
     - 0.12
     - 0.07
   * - ``u_control.u_setting_gate``, settings and working set
     - 79
     - ``window_start || start``
     - 0.30
     - 0.29
   * - ``u_control.u_output_gate``, candidate data
     - 74
     - ``sending || cand_valid``
     - 0.27
     - 0.27
   * - ``u_ring.u_data_gate``, ring read data
     - 80
     - ``read_pending``
     - 0.26
     - 0.24
   * - clock tree below the gated groups
     - 
     - 
     - 
     - 0.3
   * - total
     - 1,072
     - 
     - 3.68
     - 3.67

A group's saving is its power times the share of running cycles in which
its enable is low, less the data toggles that stay. The tree's share is an
estimate with a wide margin, because the tree builder balances each gated
branch against the ungated flops by adding delay below the regional gate,
which costs part of what the stopped leaf buffers save. With 3.7 mW saved
the partition comes to about 15.9 mW, 1.8 mW under its bound, and the block
to about 75.0 mW (4 x 15.9 mW and the top's own 11.03 mW, plus about 0.4
mW of top tree matched to the later partitions), 5.7 mW under its bound.

The enables hold the function. The entry fields move only on an accepted
candidate or a returned result, and the queue slots only on a write or a
pop. The list's clear at the start of a window acts on the entries' valid
flags, which stay on the regional gate's clock, and not on the gated
fields. The division registers change only while the engine runs, and the
read address is used only with the read enable, which a running cycle
launches. The settings are read only when the working set loads at the
start of a window, from the copy taken at the edge that also registers the
window-start strobe. The gate's enable therefore takes the strobe at the
partition's input port, not its registered copy, and the path from the port
to the gate is timed within the port's input budget like any other input. The candidate data is cleared in the cycle
after the last beat, which ``cand_valid`` still covers. The ring's read
data register loads in the cycle after each read, and the fine-timing
engine takes a word only in that cycle. The engine's buffer is clocked from
the first load (step 3) to the last sum (step 12), so it keeps the shifted
samples of the last entry where the ungated design let them drain to zero.
Every slot that a sum reads has been loaded by the entry's own reads by
then: after the loads of steps 3 and 4 the taps of step 5 read slots 5 to
28, which those loads wrote, and after step 5 every slot holds the entry's
own samples. The held samples are therefore never read.

Idle power
~~~~~~~~~~

With all windows closed the regional gates are shut, and the block's idle
power is the trunk, the ungated trees of window control and the bridge, and
the partitions' sample inputs, which the front ends keep moving between
windows. In release 2.1 it was 4.19 mW at the slow corner, and release 3.0
must not exceed it. The later partition tree of section "Leaf gates"
lengthens the top's ungated tap trees, which are built to the partitions'
latency and run in every idle cycle, by about 0.3 mW, and the later capture
in the partition asks for more hold buffers on the sample bus. The sample
bus is therefore held at zero at the south band in every cycle in which no
sample is captured for use: a sample is taken only with ``south_valid_next``
high, and both the ingress sample and the energy filter use the south band
only in the cycle after such a capture. The band's 80 flops and the hold
buffers behind the gating then stop following the bus, which took about 0.15
mW a partition at idle in release 2.1, 0.6 mW for the block, and the same
share of the workload's closed-window cycles.

Leaf gates
~~~~~~~~~~

A leaf gate is the regional gate's cell behind the same wrapper
(``drd_clock_gate``), with its test enable on ``scan_en``, so every leaf
gate is open in scan shift and the scan chains see every flop's edge. Each
leaf gate sits below its partition's regional gate, and the leaf gates are
not regional gates: the gated share, the trunk window and the spare cells'
clock rule count the six regional gates alone. The trunk and gating report
lists each leaf gate with its gating slack apart from them.

The tree builder takes every clock net of the partition in one run, treats
each leaf gate as a sink of the regional gate's tree and the root of its
own, and balances the gated branches against the rest. A gated branch has
one more cell and a subtree of its own, so the ungated flops are delayed to
meet it, and the partition's insertion from its clock pin is expected to
rise by up to about 1 ns from release 2.1's 1.2 ns below the regional gate.
The top's leaf trees follow the partitions' latency as before, so the
top's insertion rises by as much, to about 3.5 ns against the 5.1 ns
target, and the enable of a partition's regional gate loses as much of its
period, leaving about 3.8 ns of the 4.8 ns of release 2.1. Both keep their
targets. The HCLK tree, which is matched to the taps so that the paths
between the two trees are timed on one clock in shift, follows them only up
to a mean arrival of 2.7 ns, to keep its insertion under 3.0 ns. The skew
that remains between the trees in shift is met at the synchronizer inputs
by the longer delay cell (``sg13g2_dlygate4sd3_1``) and by hold repair.

A leaf gate's enable is launched at a leaf of the partition's tree and
captured at the gate, whose clock arrives one gate and one subtree earlier
than the flops that it drives. The enable therefore has the period less
about 1.0 ns of latency difference, 0.2 ns of setup and the 3% uncertainty.
The deepest enable is the list's, a 10-bit compare of the new candidate's
metric with the last entry's and an OR, about 1.5 ns at the slow corner,
so every gating check has several nanoseconds of slack at the slow corner.
Hold at the gate is met by the same latency difference. The gating checks
are timed by sign-off in both modes at both corners.

Costs
~~~~~

The measures add seven leaf gates, one flop (the ring's ``read_pending``),
about ten cells of enable logic and about 200 cells of clock tree, against
about 20,800 cells in the partition, so the outline and the routed band are
unchanged. The gated flops' paths to and from ungated flops see the latency
difference of their branch, which the placement and repair steps time with
the built tree, and the hold repair may add buffers where a gated branch
launches late.

Measured
~~~~~~~~

Release 3.0's partition took 15.73 mW with the workload and the block 74.02
mW (run signoff-14), 19.8% and 17.4% under release 2.1. Each measure's
saving is its register group's power in run power-1 less that in run
signoff-14, by sign-off's per-instance table at the typical corner.

.. list-table:: Savings in the partition, estimate and run signoff-14 (mW)
   :header-rows: 1

   * - Measure
     - Estimate
     - Measured
   * - candidate list's entry fields
     - 1.08
     - 1.07
   * - fine-timing queue slots
     - 0.66
     - 0.66
   * - engine's buffer and sums
     - 0.76
     - 0.66
   * - engine's division and read address
     - 0.07
     - 0.07
   * - settings and working set
     - 0.29
     - 0.29
   * - candidate data
     - 0.27
     - 0.27
   * - ring read data
     - 0.24
     - 0.21
   * - clock tree and gates
     - 0.3
     - 0.55
   * - sample bus held at zero (workload)
     - 
     - 0.01
   * - partition, all
     - 3.67
     - 3.89

The buffer's group saved less than estimated because it is clocked in 11.7%
of the workload's cycles, not the 10 of 22 steps of each entry that the
estimate took over the engine's running share, and its flops still toggle
data in those cycles. The tree saved more than its estimate: the builder
balanced the gated branches with 0.18 ns of added insertion, not the
expected 1 ns, so little delay was added below the regional gate. The held
sample bus saves little with the workload, whose windows are open for most
of the partition's clocked cycles, and its purpose is idle power: with all
windows closed the block took 3.648 mW at the slow corner against release
2.1's 4.190 mW, and a partition 0.057 mW against 0.198 mW (run
signoff-14).

Measures not taken
~~~~~~~~~~~~~~~~~~

The taken measures reach both bounds with margin, so the following stay
for a later release. Each estimate is from run power-1.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Measure
     - Saving (mW)
     - Reason not taken
   * - correlator and ingress datapath stopped from the last metric of a
       window to the next open strobe
     - about 1.5 a partition
     - the pipeline's registers have no reset and would hold a mid-window
       reset's samples into the next window unless the gate opens at the
       strobe, which needs a proof per register
   * - leaf gates on window control's counters and settings (ungated trunk)
     - about 2.5
     - they sit on the trunk, whose insertion and window the top balances
       by script
   * - leaf gates on the merge unit's and report store's holding registers
     - about 1.4
     - the top's gated trees are matched by script against the partition
       taps, and the block's bound is met without them
   * - drive strength and repair settings on paths with slack
     - under 0.5
     - most combinational power is in the correlator's adders, which run
       near the period

Area
----

Release 4.0 keeps release 3.0's function, outlines, pins and targets, and
its routed cells fill less of each outline, so that the metal-only and
functional changes that the spares serve find room. The routed cell area
must be at most 57.0% of the partition's free core and 57.5% of the top
strip's, as ``scripts/utilization.tcl`` measures both (section
"Utilization"). These are the goals ``cell_area_um2`` of each level's
sign-off configuration. The top's half point allows for the spare clusters
that the distance bound adds, whose area moves with placement by up to
about 1,100 um2.

.. list-table:: Goals, from run area-1
   :header-rows: 1

   * - Level
     - Free core (um2)
     - Release 3.0 (um2)
     - Goal (um2)
     - Saving needed (um2)
   * - partition
     - 657,395
     - 377,914 (57.5%)
     - 374,715 (57.0%)
     - 3,199
   * - top strip
     - 560,660
     - 327,093 (58.3%)
     - 322,379 (57.5%)
     - 4,714

What stays
~~~~~~~~~~

The function stays: the testbench and model are release 3.0's, every
netlist is proved equal to the RTL, no unit or memory is made smaller and
the candidate list keeps its entries. The clock uncertainty, OCV and
derates, the power check's settings and the workload, the outlines and the
pin table, the trunk, the six regional gates, the seven leaf gates with
their enables and the 18 scan chains with their lengths stay as they are.
The spares follow section "Spare cells" on the new netlist and are no area
measure.

No target of release 3.0 is traded for area. Setup slack at the slow corner
stays at +0.402 ns (5% of the LCLK period) or more at each level and flat
(goal ``setup_slack_ns``, and the flat timing script). Power with the
workload stays within 1% of release 3.0's: at most 15.89 mW and 1,192.81 nJ
for the partition and 74.76 mW and 5,612.21 nJ for the block, over a run
of 75,065 ns or less. Power with all windows closed stays at 3.68 mW or less
(``scripts/idle_power.tcl``). A patch can join a path only where the path's
slack covers the patch delay, so ``scripts/spare_slack.tcl`` holds each
control unit's share of register inputs that cover the control patch, and
every register's share that covers the basic patch, at release 3.0's
figures, and requires the 349 inputs that the counter rule and the
high-water flag would join to cover the control patch. A smaller netlist
may leave the outline sizing of section "Floorplan" (56% planned) off its
tolerance. The outline is then kept and the miss is listed as
``outline_LEVEL`` in the pending list with its figure, as a miss of the
band is.

Where the area is
~~~~~~~~~~~~~~~~~

Logic from synthesis takes 87.8% of the partition's cell area and 79.0% of
the top's, and it is not oversized: on paths whose slack exceeds what the
sizing needs (the larger of the setup floor and the unit's patch delay),
drive above each kind's smallest holds 827 um2 in the partition and 2,983
um2 at the top, repair's buffers included, and a synthesis at sign-off's
uncertainty came out 345 um2 smaller. Hold repair does not overshoot: 34
hold buffers of the partition (247 um2) have more slack than their own
delay and 0.15 ns. The measures address the area that serves no need in
run area-1:

* Every constant SRAM pin has a tie of its own, 650 in the partition and 412
  at the top. Placement repair merges the ties of neighbouring standard
  cells, eight to a tie, but not those of macro pins, and splits a shared
  one.
* The partition's clock tree (8,925 um2, 741 buffers) drives four or five
  registers from most leaves (fanout 4 at 157 buffers, 5 at 165), because
  the tree builder aims at 84 ps at the registers. Sign-off allows 150 ps
  at the typical corner, and release 3.0 had 55 ps.
* The top's ``scan_en`` tree has 721 repeaters (5,583 um2) where a tree of
  fanout 8 needs 414 (3,005 um2). Its pins were among the worst endpoints
  of repair after the clock tree and at global route, under the flow's
  2.0 ns budget across the strip, and each round took buffers out and put
  others in. The partition's tree is within 475 um2 of fanout 8 and is left
  alone.

Measures
~~~~~~~~

.. list-table:: Measures and their expected savings
   :header-rows: 1
   :widths: 30 34 12 12

   * - Measure
     - Area addressed
     - Partition (um2)
     - Top (um2)
   * - Ties shared by up to eight SRAM pins that function never reads: the
       BIST data, mask and address buses, and the data and mask of the
       partition SRAMs' read-only port B
     - 528 tie-low cells in the partition (3,832 um2), 272 at the top
       (1,974 um2)
     - 3,353
     - 1,727
   * - Partition clock-tree leaves aimed at 150 ps at the registers at the
       slow corner (about 100 ps at the typical one)
     - the tree's 741 buffers, 8,925 um2
     - 1,600
     -
   * - The top's ``scan_en`` built as a tree of fanout 8 after global
       placement, and timed in the flow as the static signal that it is
     - 721 repeaters, 5,583 um2
     -
     - 2,000
   * - total
     -
     - 4,953
     - 3,727

Ties. 462 of the partition's 528 ties and 238 of the top's 272 go, at 7.26
um2 each. Pins that neighbour each other along the edge never share a tie.
In the first release candidate (run signoff-15) neighbours on one net were
joined by a Metal2 wire along the west ring SRAM's pin column, whose first
track lies 0.01 um inside the pins' edge, and left six notches (rule M2.b)
there. Taking every second pin into a group keeps such wires off the
column. The shared nets are kept whole through repair (dont_touch). A
glitch on such a net is harmless, because an SRAM ignores its BIST buses
while BIST is off and the data and mask of a port whose write enable is
tied off. The pins that function reads (the write mask of port A, the
enables, ``A_DLY`` and ``B_DLY``) keep a tie each. Ties carry no timing and
no switching power.

Clock leaves. With leaves of eight registers the partition needs about 330
leaf buffers for its 2,635 sinks instead of about 500, and fewer above
them: 170 buffers of about 9 um2 come to 1,600 um2. The leaves are
buffers and inverters of drive 4 or less: with the whole library the
builder took drive-8 leaves in one run of two (area-2, E12), and a leaf of
eight registers at 150 ps needs no more than drive 4. The levels above
keep the whole library. Built of drive 4 or less throughout, the tree came
out 0.31 ns later than release 3.0's, the top's trees followed, and shift
hold between the HCLK and LCLK trees failed by 0.023 ns (run signoff-16),
so the limit holds at the leaves alone. The slower edge adds
about 10 ps to a register's clock-to-output at the slow corner, which the
partition's setup slack of +0.955 ns and the patch shares absorb. The tree
takes less power and the registers' clock pins a little more. Hold within
a leaf is unchanged, and the builder balances the leaves as before, so the
partition's insertion and skew move by a buffer level at most.

``scan_en``. Sign-off holds ``scan_en`` in each mode and times none of its
changes, which a tester makes at TCLK's 40 ns. The top's flow keeps it free,
so that the scan inputs are still timed and repaired for hold, but no
longer times its own paths (a false path from the port, constraints/
``flow.sdc``), and builds its tree by place after global placement: the
sinks in groups of eight, each behind a buffer at the group's centre, up to
the port. Repair then mends the slew of the upper levels' long wires, about
10% more buffers. Through the top's tree and a partition's the enable
reaches its last pin about 9 ns after the top's pin at the slow corner
(design review, A1), inside TCLK's period, and ``scan_en`` switches no
power in either mode. Because sign-off holds ``scan_en`` in each mode,
``make targets`` times its tree (``scripts/scan_enable.tcl``): at most 12 ns
to every scan-enable pin at the slow corner and edges of 1.2 ns or faster,
and the integration notes give the tester the same 12 ns.

The estimates reach the partition's goal with 1,754 um2 to spare. At the
top they fall 987 um2 short, and the rest is expected from the repair and
hold buffers that follow placement: their total moved by up to 4,800 um2
between development runs of the top that differed only in its ties or its
``scan_en`` tree (run area-2). The top with both of its measures routed at
319,490 um2 (57.0%) in development, against release 3.0's partition. The
goals stay at 57.0% and 57.5%.

Measured
~~~~~~~~

Release 4.0 routed at 372,340 um2 in the partition (56.6%, 2,375 um2 under
the goal) and 321,018 um2 at the top (57.3%, 1,361 um2 under the goal),
run signoff-21 (commit 19207cf), and both levels are signed off with their
goals. Each saving is release 3.0's area of the kind less release 4.0's,
from ``make area-breakdown`` on both runs' layouts. Release 5.0 keeps these
goals: with the AHB slave's change the top routed at 321,940 um2 (57.4%,
439 um2 under the goal), and the partition's layout is release 4.0's.

.. list-table:: Savings, estimate and run signoff-21 (um2)
   :header-rows: 1

   * - Kind
     - Partition, estimate
     - Partition, measured
     - Top, estimate
     - Top, measured
   * - ties
     - 3,353
     - 3,353
     - 1,727
     - 1,778
   * - clock tree
     - 1,600
     - 3,095
     - (for idle power)
     - 1,646
   * - the top's ``scan_en`` tree
     -
     -
     - 2,000
     - 1,885
   * - other repair buffers
     -
     - -590
     -
     - 3,150
   * - hold buffers
     -
     - -169
     -
     - -1,216
   * - spares (no measure; clusters for the bound)
     -
     - 0
     -
     - -974
   * - logic and the rest
     -
     - -115
     -
     - -194
   * - total
     - 4,953
     - 5,574
     - 3,727
     - 6,075

The ties saved what they were counted at. The partition's clock leaves
saved twice their estimate: the tree came to 590 buffers of 9.9 um2 on
average against 741 of 12.0 um2, since drive-4 leaves of eight registers
also need fewer strong buffers above them. Its insertion rose by 0.144 ns
to 1.644 ns at the slow corner, while the partition's setup slack rose to
1.059 ns and its clock took 0.701 mW less with the workload. The top's
``scan_en`` tree saved 1,885 um2 of its estimated 2,000 (548 repeaters
against 721).

The candidates before the release (runs signoff-15 to signoff-20) left the
top over its goal, over the idle cap and short of the spares' reach, for three
causes that run area-3 traced, each with its fix:

* The top's tap trees are built to the partitions' later insertion, with
  leaves of drive 4 and longer chains at their roots: 0.063 mW more with
  all windows closed than release 3.0, over the 3.68 mW cap.
  The leaves below the taps and gates are now of drive 2 or less. Drive 2
  holds a leaf of up to eight flops within the slew, and slower leaves
  also shorten the roots' chains to the partitions' latency. Development
  estimate 0.20 mW less idle power (run area-3, d46e to d46c); measured
  3.509 mW against signoff-20's 3.702 mW, and 1,646 um2 less clock tree
  than release 3.0.
* The sizing before detailed routing sizes every cell for area down to
  the flow's margin. It took the patches' room: ``read_data_q[16]`` fell
  to 1.485 ns, and in development the report store's data registers to
  0.97 ns. The flow now keeps the room of every register input that has it
  after the clock tree (section "Spare cells"). Measured: every unit at or
  above release 3.0's share (the report store 98.2% against 86.0%) and
  the 349 inputs at 2.631 ns or more.
* The report store's SRAM read registers stood up to 1,300 um from their
  SRAMs, beside the hold registers they feed, so the SRAM's 5.48 ns access
  time and the wire fell on one path (0.139 ns of setup at sign-off in
  development). They now stand beside the SRAMs' output pins, and the wire
  lies on their outputs, which have the whole period.

The rest moved with placement, as the development runs had shown. With
these the top's other repair buffers came to 3,150 um2 less than release
3.0's, hold buffers to 1,216 um2 more, and the basic spare clusters that
the bound adds to 3 (section "Spare cells", 974 um2 with the control
clusters' changes).

Against release 3.0 the top's setup slack fell from +0.515 to +0.449 ns
(``lrst_n`` into its synchronizer, bounded at 4.0 ns from the LCLK mean
arrival), and hold to +0.073 ns at the top and +0.022 ns flat, both in
shift; every figure is in run signoff-21.

Measures not taken
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Measure
     - Area (um2)
     - Reason not taken
   * - the same static ``scan_en`` in the partition
     - -
     - the partition routed 5,600 um2 larger with it in a development run
       (area-2), its hold buffers up by 2,000 um2
   * - ties shared at every SRAM constant pin, the write mask and enables
       included
     - about 700 more
     - these pins are read in function, and a glitch on a shared net could
       reach one at a clock edge
   * - placement spread to 0.62 in the partition
     - -
     - the partition routed 1,154 um2 larger (area-2)
   * - placement's repairs left to placement repair (not kept from global
       placement)
     - -
     - no saving in two development runs, and up to 3,000 um2 more
   * - downsizing on paths with slack
     - 827 and 2,983 at most
     - below what the measures above give, and it takes slack from the
       spares' patches

Scan
----

Every functional flop is a scan flop. The spare flops are plain flops on no
chain (section "Spare cells"). The test enable of every clock gate, regional
or leaf, is ``scan_en``, so every gate is open in shift and every scan flop
sees each shift edge. Each partition has four chains, hardened with
it, and the top has two of its own, one on LCLK and one on HCLK, which makes 18
chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. The scan ports are
declared in the RTL. Each chain stays on one clock tree, so none crosses
between the LCLK and HCLK trees, whose insertion delays differ.

The longest chain sets the shift time, so the top's LCLK flops are shared
out over the LCLK chains. Each chain of a partition has a segment of top
flops in front of it, from the top's scan input to the partition's scan
input, and the remaining flops form the top's own LCLK chain. The segments
are sized from the partition's chain lengths, which are traced in its
placement, so that every LCLK chain comes out at the same length to within
a few flops. The longest LCLK chain must not be more than 10% over the mean
of the LCLK chains. The HCLK flops form the top's HCLK chain on their own.

Chains are stitched by location after the first global placement. Each
partition takes the top flops nearest its scan inputs for its segments, cut
into sectors around the inputs, and each segment runs row by row toward the
partition, so that its last flop lies next to the input that it drives. The
top's own chains take the flops that remain. Neither a chain nor a segment
ends on the first stage of a synchronizer, because the wire that leaves it
would load that stage and shorten its settling time.

Where a chain passes from a top flop into a partition, it passes from a leaf
of the top's tree into the partition's gated tree. Hold on that step is met
by hold repair, not by a lockup latch. In shift both sides are clocked by
TCLK through the LCLK trunk, and the top's leaf trees are built to the
partitions' latency, so the skew across the step is that of any two LCLK
flops, far below the half period of hold that a latch would add. The top's flow
leaves ``scan_en`` free and times the step against the hold check of the
partition's Liberty view like any other shift path, and the flat timing of
the routed levels checks it in shift at both corners. A latch would also be
a cell that the scan swap, the chain checks and the shift simulation do not
handle.

The chain numbering is given in *Ashore-DRD interface*, section "Test
ports", and the chain lengths and the use of ``test_mode`` and ``scan_en``
in *Ashore-DRD integration notes*.

Spare cells
-----------

Release 2.0 is the base revision for tape-out. A fix after tape-out should
change only the metal layers and vias, so both levels carry spare cells:
gates and flops that are placed, powered and tied off, and that a later
change wires in with metal alone. Releases 1.0 and 1.1 have none. The spares
serve no function of release 2.0. They are a provision for that later
change, made in the layout after synthesis, so the RTL and the synthesized
cell counts do not include them. Their share of each level's cell area is
given under "Measured".

Changes worked through
~~~~~~~~~~~~~~~~~~~~~~

The kinds and numbers below come from the changes that this design is
likely to need, each made at its rectification point with the fewest gates.
Delays are the worst arc of the kit's slow-corner Liberty at an input slew of
0.1 ns and a load of 23 fF: INV 0.17, BUF2 0.18, NAND2 0.25, NOR2 0.30, AND2
0.26, OR2 0.28, AOI21 0.32, OAI21 0.37, MUX2 0.36, XOR2 0.36, NAND4 0.46 and
OR4 0.46 ns, and 0.39 ns from a flop's clock to its output.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Smallest patch
     - Gates on the joined path
   * - release 1.1's counter rule, per counter
     - the counter's all-ones term as four NAND4 on its 16 bits and an OR4
       of them, which is low only at 0xFFFF, and an AND2 of that with the
       counter's increment enable: 6 gates. Without NAND4 and OR4 the term
       takes 15 two-input gates in four levels. The 21 counters take 84
       NAND4, 21 OR4 and 21 AND2, 126 gates: 30 beside each window control
       and 6 at the report store's dropped-report counter
     - NAND4, OR4, AND2: 1.18 ns on the increment enable
   * - a new status bit, read from existing logic
     - an AND2 of the signal with the status register's read select into
       the read data bit through an OR2: 2 gates
     - AND2, OR2: 0.54 ns on the read path
   * - a new bit of the global COLLISION register
     - a shadow and an active flop, a MUX2 for the write and one for the
       commit, an AND2 and an OR2 for the read, and in each window control a
       flop and a MUX2 for the copy taken at the open strobe: 6 flops, 6
       MUX2, 2 gates
     - MUX2 on the write and commit paths, AND2 and OR2 on the read path
   * - a changed compare or select in the peak picker or the correlator
     - a MUX2 on a select, or an XOR2 that turns a compare's sense, or an
       AND2 or OR2 that qualifies it: 1 or 2 gates
     - up to two gates: 0.73 ns
   * - a control signal delayed by one cycle
     - a spare flop, with a BUF2 where the delayed signal drives far: 1 flop
       and 1 gate
     - a new path from the flop: 0.39 ns and a BUF2

Release 1.1 made the first change by copying whole counters, 811 cells
added and 677 removed (section "ECO for release 1.1"), which metal alone
cannot do. The patch takes each counter's increment enable where it enters
the counter. In release 1.0's netlist, which is the RTL without the rule, 18
of the 21 enables are one net into two gates of the counter's low-order
stage. WINDOWS.dropped of port 0 takes its two factors directly, and
WINDOWS.completed of port 3 and STORE_DROPPED take the enable in both
polarities. Each of those three needs one more gate (an AND2 on one factor,
or a NAND2 for the inverted polarity), which the clusters hold. The AND2 takes
over only the counter's pins, because ``drain_end`` also drives the window
state and the sequence number.

Some changes are out of reach of the set. A new bit of a per-port register
with a commit (PATTERN, DETECT, PRESET) needs four shadow and four active
flops and up to 11 MUX2 behind the bank gate, more than the bank's clusters
hold. A bit that acts inside a partition needs a new partition pin, which
metal alone cannot add, so configuration bits can act only at the top. A new
register address also needs the AHB slave's address map patched on the HCLK
side, with two NAND4 and a NOR2 there, for which the slave has a control
cluster of its own.

Kinds and clusters
~~~~~~~~~~~~~~~~~~

The spares stand in clusters of two kinds (``flow/scripts/spare_kinds.tcl``),
each with the tie cells that hold its inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Cluster
     - Cells
     - Area with ties
   * - basic
     - 2 INV, 1 BUF2, 2 NAND2, 2 NOR2, 1 AND2, 1 OR2, 1 AOI21, 1 OAI21,
       1 MUX2, 1 XOR2, 1 reset flop (``sg13g2_dfrbpq_1``): 14 cells, with
       4 tie-low and 1 tie-high
     - 203 um2
   * - control
     - the basic cluster with a second AND2, 8 NAND4 and 2 OR4: 25 cells,
       with 9 tie-low and 1 tie-high
     - 365 um2

A control cluster holds two counters' patches (8 NAND4, 2 OR4, 2 AND2), or
an address decode with a register bit. A basic cluster holds one of the
smaller changes. One flop a cluster serves every change above: a COLLISION
bit takes the flops of two bank clusters and one in each window control.

Control clusters stand at the centres of each control unit's registers,
found by k-means after global placement, and more are added at the
farthest register of any control unit until every such register lies within
85% of the control bound, which leaves room for legalization. A centre that
lies over 40 um from every register of its unit, as the report store's does
once its SRAM read registers stand beside the two SRAMs at the strip's ends,
moves to the unit's nearest register: the cluster's flop clocks from that
register's branch, and the spare check takes the branches within 60 um of a
cluster as the ones that serve it. Basic clusters stand on a grid over the
level's standard-cell area. At the top, whose 600 um grid along the strip
covers more than the 300 um bound, more basic clusters are added at the
farthest logic cell of the strip until every one lies within 85% of the
basic bound (``SPARE_BASIC_FILL``, up to 8, which the spare check allows):
cells that later steps add, such as hold buffers after routing, then land
within the bound too. In the last candidate before the release (run signoff-20)
a hold buffer at the strip's east end stood 312 um from every basic kind. A
cluster in a macro or its 20 um halo moves to the nearest free point.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Level
     - Control clusters, derived minimum
     - Basic clusters
   * - ``drd_port``
     - 2 at the peak picker and 3 at the candidate list, whose registers
       spread over the datapath: 5
     - 18, on a 240 um grid over the core
   * - ``drd_top``
     - 3 at each window control (five counters, two to a cluster), 3 at the
       register bank (the shadow and active flops, their MUX2 and the
       decode of a COLLISION bit), 1 at the report store, 1 at its
       dropped-report counter and 1 at the AHB slave, which gives HCLK its
       spare flop: 18
     - 5, on a 600 um pitch along the middle of the north strip, since the
       control clusters along the strip also hold every basic kind, and up
       to 8 more where logic lies beyond 85% of the bound

At the top the clusters stand in the north strip alone: the south band and
the channels hold only the partitions' port buffers and repeaters, and a
change on those paths is made inside a partition.

Distance bound
~~~~~~~~~~~~~~

A patch's wire runs from the logic to the cluster and back. The flow's wire
estimate is 0.173 fF and 2.07 ohm a micron, so a leg of L um adds
1.79 ps times (L/100) squared of wire delay beside its driver's share. The
way out is driven by the design's own gate, taken as an X1 gate of 6.8 ps a
fF (NAND2's worst edge), 1.18 ps a micron. The way back is driven by the
patch's last gate, which is a non-inverting one (AND2, OR2, MUX2 or OR4, up
to 4.4 ps a fF, 0.76 ps a micron) or the cluster's BUF2 (2.2 ps a fF). Both
legs together cost 0.51 ns at 250 um and 0.61 ns at 300 um. A patch that
starts at a weaker gate of the design (NAND4 or OAI21, up to 13 ps a fF)
pays up to 0.32 ns more on a 300 um leg.

The bound on the distance from any logic cell to the nearest cluster that
holds each kind, in Manhattan distance to the cluster's centre, is 250 um in
the partition, whose grid can be finer at little area, and 300 um at the
top, whose strip is long and narrow. The control kinds (NAND4, OR4) are
bounded over the control units' registers, the others over every logic cell
(at the top, over the north strip's).

.. list-table:: Patch delay at the bound, slow corner
   :header-rows: 1

   * - Patch
     - Gates
     - Partition (250 um)
     - Top (300 um)
   * - control: counter rule
     - 1.18 ns
     - 1.69, taken as 1.7 ns
     - 1.79, taken as 1.8 ns
   * - basic: up to two gates, the last non-inverting
     - 0.73 ns
     - 1.24, taken as 1.3 ns
     - 1.34, taken as 1.4 ns

A patch is made where the joined path has that slack (``SPARE_PATCH`` of
each level). ``make spares`` prints, for each control unit and for every
register of the level, the worst setup slack at the slow corner and the
share of register inputs whose slack covers each patch (section
"Measured"). A change on a path with less slack needs a restructured path,
which metal alone may not give.

The flow keeps that slack where it has it. The sizing before detailed
routing sizes every cell of a path that meets the flow's margin for area,
which took a path's room for a patch down to that margin: the bank's read
of STORE[16] fell to 1.485 ns at sign-off in run signoff-20 (2.477 ns in
release 3.0), and the report store's data registers to 0.97 ns in a
development run (area-3). At the top, therefore, after the clock tree
(``flow/scripts/patch_room.tcl``) every register input whose setup slack
covers its patch, the control patch in a control unit and the basic patch
elsewhere, is bounded its patch short of its clock's period on the paths
from that clock, and the repair's margin applies on top. Crossings keep
their own bounds, and the HCLK-to-LCLK crossing into the 349 inputs that
the counter rule and the high-water flag join, and into the register bank's
32 read data registers, is bounded at 5.75 ns in the flow
(``constraints/drd_top/patch.sdc``): 1.8 ns short of sign-off's 8.0 ns and
0.45 ns more for the crossing, which the flow reads that much better than
sign-off. The read data registers' short paths are all this crossing, from
the slave's held address. An input that does not cover its patch after the
clock tree is left to the flow's margin. The partition's shares lie above
release 3.0's without it and its layout is kept.

Rules
~~~~~

- Spares are made by ``flow/scripts/spares.tcl`` after global placement,
  which finds the control units' registers and the macros by query, and are
  legalized with every other cell by the detailed placer. They count in
  utilization.
- Every input of a spare but a flop's clock is tied, ``RESET_B`` to a
  tie-high and every other input to a tie-low of its own cluster. No tie net
  drives more than 8 loads, the kit's fanout limit, which sign-off applies
  to every net. Outputs are left open.
- Spare gates, their ties and their tie nets carry a dont_touch, so that no
  repair removes or resizes them.
- Each spare flop is a sink of the clock tree from the start. Before the
  tree is built its clock pin joins the clock net of its control unit's
  register nearest to the cluster, or for a basic cluster of the nearest
  functional flop, so it hangs on the branch that serves its region, behind
  the region's gate where the region has one (the partition's gate, the
  top's store or bank gate, the ungated trunk of window control, or HCLK at
  the AHB slave). Where that register sits behind a leaf gate, the spare
  flop takes the regional gate's net above the leaf gate instead, so that a
  patch finds every clock edge of the region. The spare check names the
  regional gate of each spare flop and fails one behind a leaf gate. It has
  no dont_touch, which would stop the tree builder.
  A later change then needs no clock wiring: joining a full leaf of the tree
  would break the fanout limit, and metal alone cannot add a clock buffer.
  The insertion, skew and gated-share scripts count the spare flops as the
  sinks that they are.
- A spare flop has its ``D`` tied low, ``Q`` open and ``RESET_B`` tied
  high. A change that needs the flop reset cuts ``RESET_B`` from its tie and
  joins it to the reset tree of its branch at a net of that tree with a
  load to spare. The spare check holds such a net within 600 um of every
  spare flop, and enough spare loads within that distance of each cluster
  for all of its flops. A 600 um leg from a tree buffer costs about 0.5 ns
  of a reset path whose recovery slack the check also prints. A flop whose
  value is loaded before it is read keeps its tie.
- No spare is on a scan chain: the chains are stitched before the spares
  are made, and the spare flops are plain flops. A flop that a change puts
  into use is therefore not scanned, and its few faults go untested.
- The spare check (``make spares``) measures on each routed level the
  spares by kind against the clusters above, the distance bounds, the ties
  and their loads, the open outputs, the spare flops' branches, chains and
  reset reach, and the spares' share of the cell area. The floorplan check
  in CI holds the placed levels to the same rules. The floorplan check's
  chain rule leaves the spare flops out by name, since they are plain flops
  on no chain by design.
- The hand-off holds a spare map of each level (``LEVEL.spares.txt``),
  written from the routed layout.

Measured
~~~~~~~~

``make spares`` on the routed levels of release 2.0 (run signoff-11):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``drd_port``
     - ``drd_top``
   * - control clusters (derived, added for the bound), basic clusters
     - 7 (5, 2), 18
     - 23 (18, 5), 5
   * - spare cells, ties
     - 427, 160
     - 645, 255
   * - spare area, share of the cell area
     - 6,211 um2, 1.66%
     - 9,404 um2, 2.91%
   * - utilization with the spares
     - 56.9%
     - 57.7%
   * - worst distance to a basic kind, to NAND4 and OR4
     - 208.0 um, 195.6 um
     - 282.7 um, 205.0 um
   * - worst distance to a reset net with a load to spare
     - 476.2 um
     - 360.2 um
   * - register inputs covering a control patch: every register, worst
       control unit
     - 97.1%, peak picker 72.6%
     - 93.8%, report store 86.9%

Every window control's and the dropped-report counter's register inputs
have the slack of a control patch, so release 1.1's rule could be made on
this layout in metal alone. The run's record gives every unit.

Verification and sign-off
-------------------------

This specification and a reference model come before the RTL. The model
implements section "Detection arithmetic" of *Ashore-DRD interface* to the
bit and gives the expected reports of each window. A self-checking top-level
testbench is written from the specification by an engineer other than the
RTL's author. It tests each partition where it stands in the top, and it runs
in Verilator, as the sign-off command does, and in four states in the
simulator. Each run is selected by a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Purpose
   * - ``test=workload``
     - a full window of 4,096 cycles on all four ports at 10 bits per cycle
       per port with four overlapping responses per port, every report
       compared with the model, a long drain at one beat per cycle with
       ``rpt_ready`` high, and the activity for the power analysis
   * - ``test=peaks``
     - two responses in one cycle and one straddling the cycle boundary, a
       clean response with equal adjacent metrics, an equal pair 8 samples
       apart (same-cycle collision), a response ending in each of the last
       four cycles, a lone response in the last cycle with the merge
       unit idle, a same-cycle second peak at full scale (``second_power``
       1024), and responses in window cycles 2, 4, 8 and 16
   * - ``test=merge``
     - all four ports closing in one cycle and in adjacent cycles, an empty
       window beside busy ports and the port's next window, an empty window
       alone, other pattern lengths and thresholds, random ``rpt_ready``
   * - ``test=strobes``
     - close strobes 1 to 4 cycles after the open, strobes out of order, a
       close with no open, an open while open or draining, STATUS, commits
       racing an open strobe, and a phase-preset override with all windows
       closed and during a window
   * - ``test=queue``
     - more peaks than list entries, and a strongest peak that finds the
       fine-timing queue full
   * - ``test=store``
     - 256 reports, drops counted, the sticky overflow flag and its clear,
       the level with only a first beat taken, random backpressure
   * - ``test=registers``
     - reset values, masks, read-only registers, every ERROR case and the
       zero-wait IDLE and BUSY transfers
   * - ``test=resets``
     - both resets at their minimum lengths from the start state, each alone
       and both together in mid-traffic, strobes during and after the
       release, and the first access after each reset
   * - ``test=bridge``
     - each reset asserted in each HCLK cycle of a bridge write and read,
       then an access in the first cycle after it
   * - ``test=truncation``
     - a window of 262,144 cycles ended by its length on each port, with
       responses in window cycles 2^5 to 2^17, then a late close
   * - ``test=counters``
     - each of the 21 event counters read one event short of 0xFFFF, at it
       and past it, then cleared by ``lrst_n`` and counted once more.
       WINDOWS.completed and PEAK_EVENTS.queue_full are deposited near
       0xFFFF in the project's own builds and stay below it in the sign-off
       command's bench, whose time budget they would exceed
   * - ``test=high_water``
     - added in release 2.1: STORE at 191 and 192
       reports, with the 192nd report meeting the polling reads at every
       phase, a drain below 192, clears of bit 16, bit 17 and both, a clear
       while the level is 192 or more, a clear with the store empty and its
       gate closed, and ``lrst_n`` alone in traffic with the flag set, then
       the first read after it. The model's STORE word and every STORE
       check of the other runs hold bit 17

The resets run is also repeated from random start states. The responses at
window cycles that are powers of two make fine timing read its first word,
c-2, at cycle counts that set each cycle bit from 1 to 17.

In the project's own runs, ``make bench`` in Verilator and the same runs in
the simulator (``tools/``), every run also checks two rules inside the
design. At each partition's boundary, ``clock_enable`` is low at every LCLK
edge at which the partition's ``lrst_n`` is low and at the two edges after
its release, which is what lets the partition's constraints cut hold from
``lrst_n``. Every regional gate's enable is low within the figure given
under "Clock structure" once the block is idle, and each run waits for that
idle state before it checks the counters. These checks name signals inside
``drd_top``, so the sign-off command's bench, which reaches only the
design's ports and whose mutant and gate-level runs flatten the design, is
built without them. ``make bench-cases`` runs each on a patched copy of the
RTL (``tests/cases``) and fails unless the run fails on that check.

Each run checks the drain bound and the beat order of the link. The workload
prints ``FIGURE sustained_bits_per_cycle X``, where X is the lowest rate of
any port, in bits per cycle, of samples accepted over the window. A read of a
ring word after it had been overwritten would show as a fraction or power
that differs from the model, so ``test=queue`` and
``test=peaks`` also cover the fine-timing wait.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
the partition and for the top. The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Checks
   * - flat timing
     - setup and hold across the hierarchy, both modes, both corners, with
       extracted parasitics
   * - trunk and gating report
     - LCLK and HCLK insertion and skew, trunk arrival at each regional gate,
       gating-check slack on each enable, share of LCLK flops behind a gate,
       for each corner
   * - utilization
     - utilization of each level and region after placement
   * - idle power
     - standard-cell power with all windows closed against full load, with
       the workload's activity
   * - scan shift simulation
     - a pattern shifted through each chain of the final netlist
   * - reset simulation
     - a short four-state simulation in which ``rpt_valid``, ``rpt_last``,
       ``ahb_hreadyout``, ``ahb_hresp`` and the phase presets are known after
       reset
   * - floorplan and scan check
     - utilization, keep-outs, pin sides, macro orientation, partition
       pitch, site grid and channel width, no top flops in the south band or
       channels, chains, routing layers
   * - spare check
     - the spare cells of each level against section "Spare cells": kinds
       and counts, distance bounds, ties and their loads, open outputs,
       spare flops on their region's clock branch and in no chain, area
       share; on the routed levels and, in CI, on the placed ones
   * - pin check
     - the outline and every pin's name, direction, layer and shape of each
       level equal to releases 1.0 and 1.1 (``flow/LEVEL/pins.txt``)

CI runs the sign-off command's lock, design and bench checks and its early
checks on each level, the bench's checks inside the design and the counters
run on their patched copies of the RTL (the counters run must fail on a
copy whose counters wrap), the flow through global placement of both levels,
an equivalence check of the partition's netlist against the RTL, and the
floorplan, scan, spare and pin checks on both placed levels with their bad
cases. The full build from a clean checkout to GDS, with sign-off at each
level and the scripts above, runs outside CI.

Targets
-------

Timing targets hold at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C for the cells, -55 C for the SRAM views), with 5% OCV and
extracted parasitics, at the partition and top levels.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Target
     - Limit
     - Checked by
   * - setup and hold, ``func`` and ``shift``
     - no negative slack
     - sign-off, flat timing
   * - LCLK insertion, block pin to every flop and SRAM clock pin
     - 5.1 ns or less
     - trunk and gating report
   * - LCLK skew across the block
     - 0.7 ns or less
     - trunk and gating report
   * - trunk arrival at the regional gates' clock pins
     - within a 0.3 ns window
     - trunk and gating report
   * - gating-check slack on each partition enable
     - no negative slack
     - trunk and gating report
   * - HCLK insertion
     - 3.0 ns or less
     - trunk and gating report
   * - HCLK skew
     - 0.6 ns or less
     - trunk and gating report
   * - LCLK flops behind a regional gate
     - 90% or more
     - trunk and gating report
   * - power with the workload, partition and top (section "Power")
     - 17.69 mW and 80.70 mW or less, the workload's energy at 90% of
       release 2.1's or less, its run no longer
     - sign-off goals
   * - standard-cell power, all windows closed
     - 15% of full load or less, and release 2.1's 4.19 mW or less
     - idle power
   * - static IR drop per rail
     - 2.0% in the partition, 1.0% in the top, 3% in all
     - sign-off
   * - utilization, partition and top
     - 54% to 58%, outlines sized for 56%
     - utilization, floorplan check
   * - channel width
     - 20 um or less
     - floorplan check
   * - ``sustained_bits_per_cycle``
     - 10 or more
     - ``test=workload``
   * - report link with ``rpt_ready`` high
     - one beat per cycle
     - ``test=workload``
   * - slew, capacitance, fanout, antennas, DRC, LVS
     - no violation, no waiver
     - sign-off
   * - spare cells
     - kinds, counts, distance bounds and rules of section "Spare cells"
     - spare check, floorplan check
   * - outline, pins and pin order
     - as in releases 1.0 and 1.1
     - pin check

ECO for release 1.1
-------------------

Release 1.1 (commit 8a7fa01, run signoff-10) made the counters' rule of
section "RTL freeze" as a functional ECO on release 1.0's routed top; release
2.0 has it in the RTL, and ``make signoff`` at commit 8a7fa01 builds release
1.1 again. The patched RTL was synthesized with release 1.0's script, the
fan-in cones of the 336 changed registers were copied from the new netlist
into the routed layout by register name, the old cones' gates that then drove
nothing were removed, and the new cells were legalized with every release
1.0 cell locked and routed incrementally. A sign-off configuration of its
own held the result to release 1.0's ports, pins, outline, clock trees,
placement and TopMetal1 wiring.

The patch added 811 cells and removed 677, and 2,154 nets were routed again.
A metal-only change cannot be made that way: it cannot add cells, and the
rule needed about six gates a counter at its rectification point (section
"Spare cells"), where release 1.1 copied whole counters.

The bound on rerouted nets was first derived as 2,016 (each added cell's net
and at most one more net with changed pins per cell) and was raised to
4,032 after the first ECO run had rerouted 2,154, on the assumption that the
router moves at most one neighbouring net for each net that it routes. No
run or argument showed that assumption, and the first run's miss stands in
its record (run eco-1). A later ECO derives its bounds before its first run,
from a stated model of what the router moves, and a run that exceeds one is
a listed miss.

ECO for release 2.1
-------------------

Release 2.1 (commit fb842ae, run signoff-12) added STORE[17], the high-water
flag of *Ashore-DRD interface*, section "Registers", as a metal-only change
on release 2.0's routed top (commit 205fdba, run signoff-11). Release 3.0
has the flag in its RTL as an ordinary register of the report store, and
``make signoff`` at commit fb842ae builds release 2.1 again. The partition
did not change.

The flag stands behind the store gate, beside ``level_q``. The bank's gate
opens only for the edges of an access and would miss a set between
accesses, and the nearest ungated spare flops were beyond the top's 300 um
bound. A clear of bit 16 or bit 17 opens the store gate for the edge that
clears the flag (``store_clear_start``), and a read returns the flag or the
level compare, so a read in the first cycle at 192 returns [17] set.
Release 3.0's RTL keeps this structure.

The patch used eleven spares: a flop of cluster c16 on the store gate's
branch, its reset joined to a net of the store's reset tree, and ten gates
of clusters b02, c13, c16 and c17, each within 86 um of the centre of the
nets that it joins. As a spare, the flop was on no scan chain. No cell was
added, removed, resized or moved, and 37 nets were routed again: 11 new
nets and 26 existing nets with a changed pin. The router joins pins, not
points of an existing wire, so each touched net was routed whole on Metal2
to Metal4, with every other net held as fixed special wiring. A trial that
kept the touched nets' wires failed pin access (run eco21-1). Metal1 to
Metal4 and Via1 to Via3 changed, and sign-off held Via4 and every layer
above it and every base layer to release 2.0's.

Used spare inputs left their tie nets. The tie-high of cluster c16 lost
its only load, the flop's ``RESET_B``, and its net was kept with the tie
alone and no wire (run eco21-3), because sign-off counts a tie cell left
without a net as a removed cell. A first version of the ECO script deleted
that net, and sign-off then counted one removed cell against a bound of 0.

The bounds on cells and nets were derived from a stated model, in which
the router moves no net but the patch's, since every other net is held.
Run signoff-12 met each of them, with 37 nets rerouted against 37. The
joined paths had 3.003 ns of setup and 0.289 ns of hold slack at their
worst, and the flop's reset 5.719 ns of recovery and 0.488 ns of removal
slack. The slack estimates held within 0.4 ns except at the store gate's
enable, estimated at about 4 ns and measured at 3.32 ns. The ECO started
from a rebuild of release 2.0 whose netlist and spare map matched run
signoff-11's hand-off and whose GDS matched its stream apart from time
stamps.
