Ashore-DRD design review
========================

The architecture was reviewed against concrete cases before design work
began, by reviewers who had no part in it and were given only the
requirements and the architecture. They worked cases through it step by step
(area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power structure, and the design's hazards),
recomputed its budgets, and reported only faults that they could show with a
failing case. Findings O cover ordinary operation, E limits, errors and mode
changes, and B budgets. Rows L1 to L10 are cases found later on the design.
L7 is the review of a change to the fine-timing unit, L8 and L9 the review
of the turned ring macros, which replace the partition outline of B4 (810 um
on an 826.56 um pitch) with 731.28 um on a 747.84 um pitch, and L10 the
move of the report SRAMs to the strip's ends, which replaces the strip of
B2. Rows P1 to P7 are a later reading of the implemented and signed-off
block (run signoff-6) as chip integration would read it, and P1 replaces
the outlines of L8 and L10. Rows S1 to S8 are the review of release 2.0's
base revision and its spare cells, for which the reviewer was given the
requirements and the specification and worked through the counter rule and
a new register bit mapped onto the nearest spares, a spare flop put to use
behind a regional gate, and utilization with the spares at both levels, on a
development placement of the partition and release 1.0's placed top.
Rows H1 to H10 are the review of release 2.1's high-water flag, made with
spare cells on release 2.0's routed top, for which the reviewer was given
the requirements, the specification and the interface and worked a set, a
read and a clear through cycle by cycle with the store's gate closed,
``lrst_n`` alone with the flag set, and the patch's wires against the held
masks. H7 to H10 are cases that the change's own derivation answers.
Rows W1 to W11 are the review of release 3.0's power recovery, for which
the reviewer was given the requirements, the specification with its section
"Power", the interface and the breakdown of run power-1, and worked a gated
group through the window-open strobe and the first sample, ``lrst_n`` alone
mid-window with a leaf gate closed, scan shift through every new gate, the
new enables' gating checks at both corners, the block idle, and the
workload's rate. W6 to W11 are cases that the plan itself answers.
Rows A1 to A9 are the review of release 4.0's area recovery, for which the
reviewer was given the specification with its section "Area", the timing
budgets, the interface, the integration notes and run area-1, and worked
scan shift with the top's ``scan_en`` as a false path and a tree of fanout
8, the partition's clock leaves at 150 ps against the clock limits and the
top's balance, the SRAM pins that share a tie, the inputs that the counter
rule and the high-water flag would join as patches, and the IR drop, gating
checks and power. The figures come from release 3.0's routed levels and
from development layouts of the partition (shared ties, 150 ps leaves) and
the top (shared ties, the new ``scan_en`` tree), timed with the flow's
extraction. A6 to A9 are cases that the section answers. Rows A10 to A12
are weaknesses that the release candidates and the development runs of
run area-3 showed, not findings of that review.
*Ashore-DRD specification* describes the design with every fix in place.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - O1
     - Two responses 4 bits apart peak in one cycle (alignments 4 and 12).
       Best-of-20 keeps one, so the closest collision of the window is
       neither listed nor flagged. A peak that straddles the cycle boundary
       gives two candidates half a bit apart.
     - serious
     - The peak test spans the cycle boundary. A second peak in the same
       cycle sets ``same_cycle`` and ``second_alignment`` on the candidate.
     - ``test=peaks``
   * - O2 (also E3)
     - The valid/ready loop of the candidate stream runs through registers on
       both sides of the boundary. The top stores the rank 0 candidate three
       times and overflows its buffer, or a port that lost arbitration keeps
       sending for four cycles.
     - serious
     - ``cand_ready`` is a grant for a whole set, raised only with room for
       every entry and held until ``cand_last``. The partition sends one
       candidate per cycle without further flow control.
     - ``test=merge``
   * - O3
     - A prefetch buffer of three beats drains 3/5 of a beat per cycle,
       because each slot is out of service for the five cycles of its refill
       loop.
     - serious
     - The buffer is as deep as the refill loop. Counting the cycle in which
       the beat is taken, the loop has six stages and the buffer six beats.
     - ``test=workload`` with ``rpt_ready`` high, ``test=store``
   * - O4
     - The drain starts four cycles after the close strobe while the last
       samples are still in the correlator and picker. A late peak is
       inserted into a list that is being streamed, so one entry is sent
       twice and another skipped.
     - serious
     - The last sample comes four cycles after the close strobe. Window end
       travels down the pipeline as a marker with it, and the list is
       streamed only after the marker has left the picker and the
       fine-timing queue is empty.
     - ``test=peaks``, a pattern ending in each of the last four words
   * - O5 (also E6)
     - A phase-preset override written between windows does not reach the
       pin, because the output register sits behind the stopped partition
       clock.
     - serious
     - The preset is formed and registered in window control on the ungated
       trunk, from the fraction of rank 0 or the override.
     - ``test=strobes``
   * - O6
     - A window that opens between two configuration writes runs with a mix
       of old and new settings.
     - minor
     - Shadow registers with a commit per port and one for the collision
       settings, copied in one LCLK cycle. The partition loads the active set
       at window start.
     - ``test=strobes``
   * - E1
     - With ``lrst_n`` and ``scan_en`` registered at the partition boundary
       on the gated clock, a reset in mid-window does not reach the
       partition, which keeps ``busy`` and stale candidates for up to 2.1 ms.
       Shift mode cannot start with all windows closed.
     - serious
     - The synchronized reset drives the asynchronous resets of the
       partitions directly, ``clock_enable`` is held low during reset, and
       ``scan_en`` and ``test_mode`` cross unregistered.
     - ``test=resets`` in mid-window at minimum length, then a window in
       the first cycle allowed, and the scan shift simulation entered with
       all windows closed
   * - E2
     - A close strobe within three cycles of the open is lost. Window control
       lowers the enable on the edge that launches ``window_end``, before its
       copy of ``busy`` has risen.
     - serious
     - The gate stays open from the open strobe until ``busy`` has risen and
       fallen. A window shorter than the minimum is delivered with
       ``short_window``.
     - ``test=strobes``, close 1 to 4 cycles after the open, strobes
       out of order
   * - E4
     - With a release synchronizer on ``hrst_n``, an AHB write in the first
       cycle after reset meets a slave still in reset and completes with
       OKAY, discarded.
     - serious
     - ``hrst_n`` is AHB HRESETn, released synchronously to HCLK by the
       system, used without a release synchronizer and timed as an HCLK
       input.
     - ``test=resets``, a write and a read in the first HCLK cycle after
       release
   * - E5
     - A reset of one side during a bridge transfer corrupts the held values.
       After ``hrst_n`` the LCLK side writes zero or a metastable mix, and
       after ``lrst_n`` a read returns 0 with OKAY.
     - serious
     - The held address, write data and read data carry no reset. A request
       already synchronized completes with its held values and one not seen
       is dropped. The HCLK side waits for a low acknowledge, and an access
       that meets an LCLK reset gets ERROR.
     - ``test=bridge`` and ``test=resets``, each reset at each cycle
       of a bridge write and read, random start state, minimum length
   * - E6
     - The synchronized LCLK reset clears both stages of the HCLK side's
       synchronizer of the acknowledge and the reset state, so the transfer
       sequence sees its fall at any time. The state, HREADYOUT and HRESP
       flops can take different sides, and an access ends with OKAY after
       one cycle of HRESP or with an ERROR of one cycle.
     - serious
     - The reset clears only the first of three stages that show the reset
       state; the two after it change on HCLK alone, and no reset clears the
       acknowledge's synchronizer. The sign-off crossing entry of the
       synchronized reset names that first stage alone.
     - sign-off's crossings check; ``test=bridge`` and ``test=resets`` at
       each cycle of a bridge transfer (a simulation without delays cannot
       show the split)
   * - B1
     - The utilization of the top, counted over the strip together with the
       south band and channels, reads 42% while the strip itself runs at 58%
       or more.
     - serious
     - The top is measured over the north strip less the report SRAMs and
       their halos. The band and the channels are reported apart.
     - utilization script at each level after placement
   * - B2
     - In a strip 215 um high, the rows under the report SRAMs hold about
       3,400 cells where about 5,900 are to be placed.
     - serious
     - The strip is about 275 um high and the outline about 3,300 by
       1,610 um (2.05:1).
     - first placement of the top, with its congestion map and utilization
       by region
   * - B3 (rejected in part)
     - ``CANDIDATE_ENTRIES`` moves a partition by only -4% to +9%, and a
       count at either end of its range changes the function.
     - serious
     - Rejected as a sizing fault. The requirements name it as the sizing
       parameter, so it stays, set within its range at the first synthesis.
       Accepted on function: a larger miss is met by correcting the estimate,
       not by adding logic, and the specification states the lowest count at
       which the four responses of the workload are resolved.
     - first synthesis at 8 entries and at the chosen count,
       ``test=workload`` at the lowest count
   * - B4
     - A partition 800 um wide leaves a 77 um spine and a placement pitch off
       the site grid.
     - minor
     - Partitions 810 um wide on an 826.56 um pitch (42 x 19.68 um), with
       channels of 16.56 um.
     - CI floorplan check of pitch, grid and channel width
   * - B5
     - The gate-enable path loses about 2.1 ns of tree latency, not 1.5 ns.
     - minor
     - The budget uses 2.1 ns, which leaves about 4.8 ns.
     - trunk and gating report at each corner
   * - B6
     - The SRAM inputs need about 1.0 ns of hold at the slow corner, so each
       driven input takes a delay cell, about 120 a partition, not counted.
     - minor
     - The delay cells are counted in the estimates. Unused bit masks and
       port-B write inputs are tied.
     - hold at both corners after routing, with the delay cells counted
   * - B7
     - Registering every partition port on the top side puts about 350 flops
       and a clock branch in the south band and adds a cycle to the samples.
     - minor
     - The samples are registered only in the partition. The clock, enable,
       reset and test ports are not registered.
     - CI floorplan check, no top flops in the south band or channels
   * - L1
     - The drain starts while the result of the last fine-timing candidate is
       still being computed. Its entry is streamed before the write-back, so
       the report lacks the result.
     - serious
     - The stream starts only after the end marker has left the picker, the
       queue is empty and no fine-timing read, result or write-back is in
       flight.
     - ``test=peaks``
   * - L2
     - A clean response gives two equal adjacent metrics. With no tie rule,
       a test strict on both sides gives no candidate and one relaxed on both
       sides gives two.
     - serious
     - A peak is M(n) > M(n-1) and M(n) >= M(n+1), so the earlier of the two
       samples is the one candidate.
     - ``test=peaks``
   * - L3
     - A window with no candidate. The partition waits for a grant and the
       merge unit for a ``cand_last`` that does not come, which hangs the
       port and the ports behind it.
     - serious
     - The partition raises a registered ``cand_request`` only for a
       non-empty list and lowers ``busy`` at once for an empty one. The merge
       unit arbitrates on ``cand_request``.
     - ``test=merge``
   * - L4
     - ``hrst_n`` is listed as asynchronous but used with no release
       synchronizer, so its release is not timed and an HCLK flop can leave
       reset a cycle late or go metastable.
     - serious
     - ``hrst_n`` is asserted asynchronously and released synchronously to
       HCLK with a 5.0 ns input delay, and recovery and removal are checked
       at every HCLK flop.
     - ``test=resets``, recovery and removal in sign-off timing at both
       corners
   * - L5
     - Two responses in one cycle are marked ``same_cycle``, but the list
       holds one candidate per cycle, so the pair never reaches the pair test
       and the collision is not flagged.
     - serious
     - ``second_power`` is measured at the same-cycle second peak, and the
       merge unit applies the same spacing and power-ratio test to that pair
       (``same_cycle_collision``).
     - ``test=peaks``
   * - L6
     - A candidate without a fine-timing result (queue full) reads fraction 0
       and power 0. As rank 0 it sets the phase preset to 0, and in the
       power-ratio test its power of 0 hides a collision.
     - serious
     - Every candidate carries ``result_valid``. The preset keeps its
       previous value when rank 0 has no result. A pair lacking a power
       collides on spacing alone, with ``power_unknown``.
     - ``test=queue``
   * - L7
     - Fine timing reading three ring words. A candidate at alignment 0 of a
       16-bit pattern needs sample 20c-31 in word c-2, and one at alignment
       19 needs sample 20c+20 in word c+1. No three words cover both, so the
       fraction or power is computed from wrong samples.
     - serious
     - Fine timing reads the four words c-2 to c+1 for each candidate. The
       service stays within 24 cycles, so the wait stays at 8 x 24 = 192
       cycles, under 200, and the 256 cycles of the ring are not reached.
     - ``test=peaks``, peaks at alignments 0 and 19 with a second
       peak at the far end of the cycle
   * - L8
     - Turned ring macros. The outline script counted 30 um of sideways halo
       for each turned 256x32, but the macros stand on the core's west and
       east edges, so 10 um of each lies outside the core. The blocked area
       was overstated by 14,457 um2, and the partition came out at
       731.28 x 1,213.60 um with the synthesized cells at 54.4%, under 56%.
     - serious
     - The outline counts only the halo inside the core (20 um sideways for
       each turned macro). The partition is 731.28 x 1,190.64 um.
     - CI floorplan check of the synthesized utilization, run outline-1
   * - L9
     - Turned ring macros. A turned macro's supply pins run east and west on
       Metal4, parallel to the Metal5 straps, and are joined only where a
       TopMetal1 strap crosses them. With the VDD straps at 20.0 um plus
       multiples of 62.32 um, no strap crossed the 32 short ``VDD!`` pins at
       the pin edge of the east macro (x 593.52 to 640.57; straps at 580.88
       and 643.20), so its periphery was fed only through the eight long
       pins, up to 316 um away. The sign-off IR analysis would not show it.
     - serious
     - The strap phase moves by nine TopMetal1 tracks to 49.52 um in the
       partition (88.88 um in the top). VDD straps at 111.84 and 610.40 um
       cross the short pins of both macros, and at 49.52 and 672.72 um their
       ``VDDARRAY!`` pins.
     - CI floorplan check that every SRAM supply pin has a via, with its
       bad case, run outline-1
   * - L10
     - Report SRAMs flanking the central gap. Every bus to the merge unit
       and register bank meets over the SRAMs' inner ends, so a strip under
       about 275 um does not route (222.70 um: 14% of the die over its
       routing supply, 250 um: 6%), and the 275 um strip of B2 fills to only
       50.2% against 56%.
     - serious
     - The SRAMs stand at the strip's west and east ends and the middle keeps
       the strip's full height. The strip is sized for 58% of the routed
       area, which measured 56.7%, and leaves 110.76 um of rows under each
       SRAM. B2's 126 um is no longer needed there: those rows hold only the
       window control of ports 0 and 3 and the SRAMs' pin registers, about
       1,000 cells against room for about 3,600.
     - routability check at placement, utilization target script, CI
       floorplan check of the SRAMs' position, run strip-2

Review of the implemented block
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - P1
     - Utilization measured two ways. The partition was sized for 56% of
       its synthesized area and routed to 67.6%, while the top's strip was
       sized for 58% of its routed area and measured without the top's
       cells in the south band (59.4% by one rule). The script failed only
       under 56%, so a level far over it passed.
     - major
     - One rule in *Ashore-DRD specification*, section "Utilization", at
       both levels, with a band of 54% to 58%. Both outlines are sized for
       56% of the routed area (growth 1.20 in the partition, 1.41 in the
       top): partition 731.28 x 1,338.24 um, block 3,053.76 x 1,626.88 um
       (1.88:1).
       The change was reviewed independently of its design against the
       documents, scripts and run outline-2, and its six minor faults were
       fixed (run outline-2).
     - utilization script at both levels with a sparse and a dense bad
       case, the die-area goals, runs outline-2 and signoff-8
   * - P2
     - Scan chains of 652 and 649 flops in the partitions, 2,820 for the
       top's LCLK flops and 71 on HCLK, so shift time is set by one chain
       4.3 times the others.
     - major
     - The top's LCLK flops nearest each partition's scan inputs are
       stitched as segments in front of its four chains, and the rest form
       chain 16: the 17 LCLK chains are 779 and 781 flops (integration
       notes, "Scan"). The step from the top's tree into a partition's
       gated tree is held by hold repair in shift (*Ashore-DRD
       specification*, section "Scan").
     - floorplan and scan check in CI (longest chain within 10% of its
       clock's mean) with a bad case, scan shift simulation through every
       chain, flat shift hold at the fast corner, run signoff-8
   * - P3
     - The partition's constraints cut hold from ``lrst_n`` because window
       control holds ``clock_enable`` low across the release, but nothing
       checked it. A change that opened a gate within the release cycles
       would pass every test and leave an untimed removal path.
     - major
     - The rule is in *Ashore-DRD specification*, section "Resets" (low at
       the releasing edge and the two after it), and every project bench
       run checks it at each partition's boundary. The sign-off command's
       bench refuses signals inside the design, so its runs are built
       without the check.
     - every run of ``make bench`` and of the simulator, ``make
       bench-cases`` on a patched copy (CI), run bench-2
   * - P4
     - Mutants left without a better test: the inverted request term of the
       store gate's enable (top 21), which runs the store's clock through
       every idle cycle, and partition mutants 8, 12 and 107.
     - major
     - Every regional gate's enable must be low within two cycles of idle
       (*Ashore-DRD specification*, section "Clock structure"), checked in
       every project bench run, which catches top 21. Fine timing is tested
       in window cycles 2^1 to 2^17, which catches 12. Mutant 8 (the
       partition clocked half a cycle early), 107 (equivalent) and top 16
       have written reasons in run bench-2. The sign-off bench cannot hold
       the idle check, so its figures still count 21 as a survivor.
     - mutant runs of both levels in run signoff-8, ``make bench-cases``,
       run bench-2
   * - P5
     - The partition listed its correlator, list, fine queue and fine
       timing registers as retimed, which synthesis never did. In run
       signoff-6, 462 of 7,412 compare points rested on random cycles, two
       of which never moved.
     - minor
     - Synthesis names the bits of unpacked arrays as sign-off's reading of
       the RTL does, and the retimed list is gone: 23 of 8,692 points are
       left to random runs, each undecided in a sum, product or count.
       ``+test=peaks`` moves ``u_control.cand_data[67]`` (full-scale
       ``second_power``) and ``u_picker.last_metric[9]``.
     - sign-off rtl and equiv checks in run signoff-8, the equivalence
       proof in CI
   * - P6
     - LCLK skew rose from 0.456 to 0.502 ns when the report SRAMs moved to
       the strip's ends, and the flat hold margin in shift was 38 ps.
     - minor
     - The SRAM clock pins arrive within the store tree's own spread, so
       that tree is balanced to them. The whole store tree came out late
       because its long wires route 0.15 ns later against their estimate
       than the tap trees, and balancing can only add delay. The store and
       bank trees are now matched to a target earlier by the measured
       amount, which the trunk plan in *Ashore-DRD specification*, section
       "Clock structure", gives with the arrivals by tree. Skew fell from
       0.459 to 0.325 ns and the flat hold margin at the fast corner from
       14 to 46 ps in shift and from 18 to 60 ps in function (runs
       signoff-7 and balance-1).
     - clock targets and flat timing in runs signoff-7, balance-1 and
       signoff-8
   * - P7
     - Outline and utilization figures in the documents came from the two
       rules and the old outline.
     - minor
     - The specification, the timing budgets, the integration notes and
       the README give the new outline and both levels' utilization by the
       one rule, each figure with its run.
     - run signoff-8
   * - S1
     - Control clusters placed by k-means alone leave outlying registers
       beyond the control bound: report store registers 363 to 369 um from
       any control cluster at the top (bound 300 um), STORE_DROPPED 506 um
       from the store's clusters, and ``u_picker.group_second_alignment[14]``
       282 um away in the partition (bound 250 um). More k-means centres do
       not help, since k-means minimizes the mean distance.
     - serious
     - After k-means, clusters are added at the farthest control-unit
       register until every one lies within 85% of the bound, the
       dropped-report counter has a cluster of its own, and the derived
       counts are minimums. The check counts registers only, not the tie
       cells named after them.
     - spare check on the placed levels in CI and on the routed levels in
       run signoff-11
   * - S2
     - The wire delay used 4.3 ps a fF, the rise arc alone. The worst edges
       of the kit's X1 gates reach 6.8 (NAND2) to 13.0 ps a fF (NAND4), so
       a one-gate OAI21 patch at the bound took 0.83 ns against a budget of
       0.8 ns, and the wire term was given as 0.09 ps instead of 1.79 ps per
       (L/100) squared. BUF and flop delays named the wrong cell or arc.
     - major
     - The budget takes the way out at NAND2's worst edge and the way back
       from a non-inverting spare or the BUF2, with the wire term corrected:
       1.7 and 1.3 ns for control and basic patches in the partition, 1.8
       and 1.4 ns at the top. A weaker start gate's extra cost is stated.
     - spare slack figures in run signoff-11
   * - S3
     - A new configuration bit was counted as 3 or 4 gates, but no global
       register without a commit exists: a per-port bit needs eight flops
       and up to 11 MUX2 behind the bank gate, a COLLISION bit six flops
       with its window-control copies, a bit acting in a partition a new
       pin, and a new address a patch of the AHB slave's address map.
     - major
     - The specification works the status bit and the COLLISION bit through,
       sizes the bank's clusters for the latter, gives the AHB slave a
       control cluster, and lists per-port committed bits, bits acting in a
       partition and pin changes as out of reach of the set.
     - spare check counts in run signoff-11
   * - S4
     - Every top cluster took an LCLK branch, so a fix in the AHB slave or
       the bridge's HCLK side had no spare flop on its clock.
     - major
     - A control cluster at the AHB slave's registers takes their HCLK
       branch.
     - spare check (flops by branch) in run signoff-11
   * - S5
     - The insertion chose a spare flop's branch from the cluster's centre
       and the check from the placed flop, so a cluster at a branch boundary
       could fail the check after legalization.
     - minor
     - A control cluster's flops take the branch of its unit's nearest
       register. The check accepts the branches of the functional flops
       within 60 um of the cluster's centre, of the nearest one, and of the
       nearest control-unit register.
     - spare check in run signoff-11
   * - S6
     - The counter patch assumed one enable net per counter. In release
       1.0's netlist 18 of 21 are, WINDOWS.dropped of port 0 takes two
       factors, and WINDOWS.completed of port 3 and STORE_DROPPED take both
       polarities, and ``drain_end`` also drives the window state.
     - minor
     - The specification states the three cases, the one extra gate each
       needs, which the clusters hold, and that the patch takes over only
       the counter's pins.
     - none (a property of synthesis, read from the netlist)
   * - S7
     - The requirements ask that every cell serve the function, and the
       spares serve none of release 2.0's.
     - minor
     - The spares are a tape-out provision for metal-only changes, made in
       the layout after synthesis and outside the RTL. The specification
       gives that reason and their area share, and the synthesized cell
       counts leave them out.
     - none
   * - S8
     - The scan section called every flop a scan flop, the utilization
       section left spares out of the counted cells, the tie rule ignored
       the flop's clock pin, and the reset reach did not allow for both
       flops of a control cluster needing a free load.
     - minor
     - The texts name the spares. The check also requires, for each cluster,
       spare reset loads within the reset bound for all of its flops.
     - spare check in run signoff-11
   * - H1
     - The read mux's select and its 1 input came from the STORE select,
       which decodes the held address alone. The bank's gate also passes
       the copy edge after an access, at which the RTL holds
       ``read_data_q[17]``, so a read of STORE at level 191 whose copy
       cycle sees 192 loads 1 at the copy edge where the RTL keeps 0, and
       equivalence fails on that register.
     - serious
     - A spare AND2 forms the access to STORE from ``access_q`` and the
       STORE select, and drives the o21ai and the mux's 1 input. The bound
       on rerouted nets became 37 with it, before any sign-off run of the
       ECO.
     - equivalence of the ECO's layout with the patched RTL
   * - H2
     - The reset leg's net was said to have five loads, ``level_q[0]`` to
       ``level_q[6]`` among them, which are seven.
     - minor
     - The text gives the net's loads from release 2.0's netlist: three
       reset-tree buffers and two registers.
     - spare slack (recovery and removal at the flag's ``RESET_B``)
   * - H3
     - The joined-paths table left out the paths from ``access_q``, from the
       held address through the STORE decode, and from the HCLK side into
       the enable, and counted only the added gates on the address path to
       the flag.
     - major
     - Every path into each joined input is listed with all of its gates,
       the existing decode included, and the spare slack script times
       every joined input at both corners.
     - spare slack on the ECO's layout
   * - H4
     - Nothing showed that release 2.0 has a path from the bank's
       ``read_data_q[17]`` to ``ahb_hrdata[17]``; bit 17 of STORE read 0,
       and a tie cannot be undone in metal.
     - major
     - The specification names the path's cells in release 2.0's netlist
       (an a22oi and an inverter into the HCLK side's ``read_data_q[17]``,
       then the output buffer); other registers' bit 17 keeps it.
     - equivalence of the ECO's layout with the patched RTL
   * - H5
     - The interface gave no outcome for a clear of the flag while the
       level crosses 192 during the write's bridge crossing.
     - minor
     - "Requests that meet" states that either outcome may occur.
     - none (an ordering that the ports cannot see)
   * - H6
     - The test ports table put every other LCLK flop of the top on chain
       16, and the flag is on no chain.
     - minor
     - The table names the flag as not scanned.
     - scan shift of the ECO's netlists
   * - H7
     - The existing STORE checks (runs ``store`` and ``counters`` and the
       quiet-state checks) fill the store past 192 or clear bit 16 alone,
       so they must expect bit 17.
     - major
     - The bench patch takes bit 17 into the model's STORE word and every
       STORE check, and on release 2.0's RTL exactly the runs that read
       STORE past 192 fail.
     - ``make eco-bench-release`` in CI of release 2.1 (commit fb842ae)
   * - H8
     - A read in the first cycle at 192 finds the flag register still
       clear, since it is set by that cycle's edge.
     - major
     - The read returns the flag or the level compare.
     - ``+test=high_water``, equivalence
   * - H9
     - Only figures of the sign-off run can be its goals, so bounds on
       masks, slack and the reset leg cannot stand as goals.
     - minor
     - Cells added, removed, resized and moved and nets rerouted are goals
       of ``drd_top_eco``, the masks are held by ``[frozen]`` layers, and
       the joined inputs and the reset leg are the spare slack script's.
     - run of ``drd_top_eco`` and ``make targets`` (commit fb842ae)
   * - H10
     - A metal-only change is only worth its masks if it starts from the
       layout that was taped out.
     - serious
     - ``make`` compares the rebuilt top's netlist and spare map with run
       signoff-11's manifest and its stream without time stamps with that
       run's, and stops the ECO on a difference.
     - ``make eco-start`` in release 2.1's run signoff-12
   * - W1
     - With the block idle, the partitions' insertion, about 0.9 ns later
       with the leaf gates, makes the top's ungated tap trees longer, since
       they are built to the partitions' latency. Those trees run in every
       idle cycle, so idle power rises above release 2.1's 4.19 mW. The
       later taps would also pull the HCLK tree, which is matched to them,
       past its 3.0 ns insertion target.
     - serious
     - The partition's sample bus is held at zero outside the cycles in
       which a sample is captured for use, so the south band's flops and
       the hold buffers on the bus stop following the front ends between
       windows. The HCLK tree follows the taps only up to a mean arrival of
       2.7 ns, and the synchronizer inputs between the two trees get the
       longer delay cell for shift.
     - ``make targets`` (idle power, clock targets), sign-off ``slack`` in
       ``shift``
   * - W2
     - A spare flop of the list's control clusters takes the clock of the
       nearest list register, which is now behind the list's leaf gate, so
       a patched flop would see an edge only on an accepted candidate.
     - moderate
     - Spare flops take the regional gate's net above any leaf gate, and
       the spare check names the regional gate of each spare flop and fails
       one behind a leaf gate.
     - spare check in ``make targets`` and CI, bad case
       ``spare_leaf_port.def``
   * - W3
     - 17.69 mW is 10% under the partition's sign-off figure of run
       signoff-12 (release 2.0's testbench), while the energy bound is 90%
       of run power-1's, which comes to 17.66 mW over the same run.
     - minor
     - Both bounds stand as the goals give them, and the specification
       states that the energy bound is the tighter one at the partition.
     - sign-off ``goals``
   * - W4
     - The division gate's group was given as 44 flops, which only fits if
       ``step``, ``running`` or ``result_valid`` were behind it. Behind a
       gate that closes with ``running``, ``result_valid`` would never
       clear and the drain would never end.
     - minor
     - The group is the 29 division flops and the 8-bit read address, 37
       flops. ``running``, ``step``, ``result_valid`` and
       ``ring_read_enable`` stay on the regional gate's clock.
     - ``+test=workload``, ``+test=queue``, equivalence
   * - W5
     - If the settings gate took the registered window-start strobe, the
       settings copy would first load one edge after the working set reads
       it, and a window would run with the previous pattern.
     - minor
     - The enable takes the strobe at the partition's input port, within
       the port's input budget, and the working set loads from the copy of
       the same edge, as in release 2.1. The list's clear acts only on the
       entries' valid flags, which are not gated.
     - ``+test=registers``, ``+test=strobes``, sign-off ``slack``
   * - W6
     - A longer workload would lower ``power_mw`` with no energy saved.
     - (answered)
     - The goals also bound the workload's energy and its run time.
     - sign-off ``goals``
   * - W7
     - A leaf gate taken as a regional gate breaks the trunk window, and
       one on the ungated trunk would raise the gated share.
     - (answered)
     - The trunk report and the gated share take the six regional gates by
       instance name and list the leaf gates apart.
     - ``make targets``, bad case ``leaf_gate_top.v``
   * - W8
     - Spare flops behind a leaf gate (as W2).
     - (answered)
     - As W2.
     - spare check
   * - W9
     - The outline-sizing check with a netlist of another size.
     - (answered)
     - The outlines and pins are kept from release 1.1, no cell is added to
       fill them, and the routed band of 54% to 58% stays the target.
     - ``utilization``, floorplan check in CI
   * - W10
     - Idle power above release 2.1's but within the 15% ratio.
     - (answered)
     - The idle power script fails above 4.19 mW as well as above 15%.
     - ``make targets``, ``make targets-cases``
   * - W11
     - Older releases checked against this release's testbench.
     - (answered)
     - An older release is rebuilt at its own commit in a clone without
       this release's testbench beside it, or with the testbench of its
       time.
     - README, section "Releases"
   * - A1
     - Sign-off holds ``scan_en`` by case analysis in both modes, so it
       propagates no slew on the net and checks none of its tree: on the
       development top a 0.3 ns slew limit flags 196 ``scan_en`` pins with
       the pin free and none with it held. With the false path only the
       flow's 1.2 ns limit is left, on the flow's extraction, which reads
       long wires at about half of sign-off's slew. The tree is deeper in
       time than "six buffer levels": from the top's pin the enable reaches
       its sinks 0.56 to 6.63 ns later at the slow corner (0.23 to 2.76 ns
       fast), the partitions' pins at 2.64 to 5.64 ns, and a partition adds
       0.69 to 3.32 ns, so about 9 ns in all. Worst slew is 0.67 ns, at
       ``u_bank_gate.u_cell/SCE``. No check holds these figures, and the
       integration notes give the tester no time for ``scan_en`` against
       ``tclk``.
     - minor
     - ``make targets`` times ``scan_en`` free at both corners on
       sign-off's parasitics and bounds its latest arrival (12 ns at the
       slow corner) and its slew (the flow's 1.2 ns). *Ashore-DRD
       integration notes*, section "Scan", states that ``scan_en`` changes
       only while ``tclk`` is low and at least 12 ns before its next rising
       edge.
     - ``make targets``, the release run
   * - A2
     - *Ashore-DRD integration notes* says that the top's Liberty views
       leave ``scan_en`` free, so that its arcs are in them. The views are
       written from the flow's final constraints, which now hold
       ``set_false_path -from [get_ports scan_en]``, so its setup and hold
       arcs are expected to drop out. The development top's views were not
       written again after the change (its abstract constraints predate the
       false path and its fast view equals release 3.0's), so this was not
       seen.
     - minor
     - The views are written from the final constraints without the false
       path, or the notes state that ``scan_en`` has no arcs and give the
       tester's time of A1 instead.
     - hand-off read-back in the release run
   * - A3
     - The development partition with 150 ps leaves has its mean LCLK
       arrival at 1.620 ns at the slow corner against release 3.0's 1.509 ns
       (flow extraction), 0.071 ns later at the typical corner and 0.043 ns
       at the fast one, with a spread of 1.350 to 1.688 ns against 1.294 to
       1.576 ns. The development top was built on release 3.0's partition
       views, so its balance and its 319,490 um2 do not include this. Its
       tap trees will follow the partitions by about 0.11 ns, but HCLK, at
       a mean of 2.667 ns in release 3.0, can follow only to 2.7 ns, so the
       two trees move about 0.08 ns apart. In shift both run on ``tclk``,
       where the top's hold margin was 0.084 ns at the fast corner and the
       flat margin 0.036 ns. The candidate outputs, launched behind the
       output gate, moved 0.19 ns later, more than the mean.
     - serious
     - The top is built and timed on the new partition's views before
       either goal is judged. The partition's tree keeps release 3.0's
       insertion (one level fewer above the wider leaves), or the section
       gives the gap between the LCLK and HCLK trees, the flat shift hold
       across them and the top's area as built on the new views.
     - clock targets and flat timing in ``shift`` in ``make targets``.
       Run signoff-16 built the whole tree of drive 4 or less and came 0.31
       ns later, and the top failed shift hold by 0.023 ns. With the leaves
       alone held (run signoff-20) the insertion is 1.644 ns, 0.144 ns
       later, the top's shift hold +0.064 ns and the flat +0.053 ns; in
       the release (run signoff-21, the top's leaves of A4 and A12 in
       place) +0.073 ns and +0.022 ns.
   * - A4
     - Release 3.0's block took 3.648 mW with all windows closed, 0.032 mW
       under the 3.68 mW cap. The ungated tap trees of the top are built to
       the partitions' latency, and section "Idle power" puts their cost at
       about 0.3 mW for 0.9 ns of added partition insertion. The 0.11 ns of
       A3 then costs about 0.037 mW, which exceeds the margin. Neither the
       development top nor any run measured it.
     - serious
     - As A3, the partition keeps release 3.0's insertion, so that the
       top's ungated trees keep their latency. Idle power is measured on
       the top built on the new partition views.
     - ``scripts/idle_power.tcl`` in ``make targets``. Run signoff-20:
       3.702 mW, over the cap, the top's clock trees 0.063 mW up, since the
       partition keeps the later insertion of A3. Fixed at the top instead:
       the trees below the taps and gates have leaves of drive 2 or less,
       which also shortens their roots' chains (run area-3). Run
       signoff-21: 3.509 mW.
   * - A5
     - The patch inputs lose slack to placement alone. In the development
       top ``gen_window[2]`` ``completed_q[15]`` has 1.948 ns at the slow
       corner, where release 3.0's layout has 2.362 ns with the same
       extraction and 2.226 ns with sign-off's. Corrected pin by pin by
       release 3.0's difference between the two extractions (-0.245 to
       +0.127 ns), it and ``completed_q[14]`` come to about 1.812 and 1.855
       ns against the control patch of 1.8 ns. Across the 349 inputs the
       slack moved by -0.81 to +0.92 ns between the two layouts. The
       nearest spare of each kind lies 119 to 151 um from every patch
       register (99 to 150 um in release 3.0), within the 300 um bound.
     - minor
     - The top's flow gives the 349 inputs of
       ``flow/drd_top/patch_inputs.txt`` a path group whose setup margin is
       the control patch and 0.25 ns for the extraction, so that repair
       holds them above the patch.
     - ``scripts/spare_slack.tcl`` in ``make targets`` and the release
       run, ``make targets-cases``. Run signoff-20: 348 of the 349 inputs
       cover the patch, ``u_register_bank.read_data_q[16]`` has 1.485 ns
       (2.477 ns in release 3.0), and a late hold buffer lies 312 um from
       the nearest basic spare against the 300 um bound. The path group
       was not made: a bound on the 349 inputs within LCLK also caught the
       report store's level from ``rpt_ready``, whose input budget cannot
       meet it (run area-3). Fixed by the crossing's bound into the 349
       inputs and the patch room of A11. Run signoff-21: 349 of 349 cover
       the patch, 2.631 ns at worst, and their registers lie within 114.7
       um of each basic kind and 121.8 um of NAND4 and OR4; the spare
       distance under A10.
   * - A6
     - A glitch on a shared tie net reaching a pin that function reads.
     - (answered)
     - The wrappers in the RTL tie ``B_WEN`` and every BIST enable, clock,
       read and write pin to 0, and only the BIST data, mask and address
       buses and port B's data and mask share a tie. ``A_BM`` (tied high
       and read in every write), ``A_DLY``, ``B_DLY`` and the enables keep
       their own. The development layouts hold 66 shared nets in the
       partition and 34 at the top, none split by repair, at a fanout of 8
       or less and 83 um of routed wire at most.
     - equivalence, sign-off's LVS
   * - A7
     - The partition's clock leaves against sign-off's limit, hold at the
       fast corner and setup at the slow corner.
     - (answered)
     - The development partition's worst clock-pin slew is 93 ps at the
       typical corner and 140 ps at the slow one, where release 3.0 read 56.7 ps
       with the flow's extraction and 55.4 ps in sign-off. Hold between
       registers is 0.149 ns at the fast corner (release 3.0 0.141 ns), and
       setup 1.365 ns at the slow corner (1.034 ns). The clock tree's
       power falls from 1.85 to 1.46 mW at the slow corner with default
       activity.
     - sign-off's timing and clocks groups
   * - A8
     - Hold on the scan paths at the fast corner with ``scan_en`` a false
       path.
     - (answered)
     - The false path starts at the port alone, so ``scan_en`` stays free
       in the flow and the shift paths into the scan inputs are timed and
       repaired as before. Sign-off times them in ``shift`` at every
       corner. The hold arc of the partition's ``scan_en`` pin (0.32 ns at
       the fast corner) times a static pin and falls under A1.
     - sign-off ``slack`` in ``shift``
   * - A9
     - Static IR drop and the gating checks with the new placement.
     - (answered)
     - The measures remove cells and clock buffers and keep the placement
       density, and release 3.0's drop was 1.44 mV in the partition and
       2.27 mV at the top. In the development partition every leaf gate
       and the regional gate keep at least 2.9 ns of setup at the slow
       corner, and their hold slacks differ from release 3.0's by at most
       0.3 ns.
     - sign-off's IR check, the trunk and gating report
   * - A10
     - Cells that later steps add land beyond the basic spares. The top's
       basic grid has a 600 um pitch along the strip, wider than the 300 um
       bound, and the control clusters cover the rest only where registers
       stand. In run signoff-20 a hold buffer that routing added at the
       strip's east end stood 312 um from every basic kind.
     - minor
     - At the top basic clusters are added at the farthest logic cell of
       the strip until every one lies within 85% of the bound, as for the
       control bound (``SPARE_BASIC_FILL``); the spare check allows up to
       8 such clusters where the level sets it, and fails otherwise (seen
       by hand on run area-3's layout).
     - spare check in ``make targets``. Run signoff-21: 3 added, 215.8 um
       at worst.
   * - A11
     - The sizing before detailed routing takes the patches' room beyond
       the 349 inputs: in a development top the report store's data
       registers fell to 0.97 ns against 2.52 ns in run signoff-20, and the
       report store's share covering the control patch to 83.0% against
       release 3.0's 86.0%.
     - serious
     - After the clock tree every register input that covers its patch
       (the control patch in a control unit, the basic patch elsewhere) is
       bounded its patch short of its clock's period in the top's flow
       (``flow/scripts/patch_room.tcl``).
     - ``scripts/spare_slack.tcl`` in ``make targets``. Run signoff-21:
       the report store 98.2%, every register 99.2% control and 99.7%
       basic.
   * - A12
     - The report store's SRAM read registers stood up to 1,300 um from
       their SRAMs, so the SRAM's access time and the wire fell on one
       path: 0.139 ns of setup at sign-off in a development top, under the
       0.402 ns floor.
     - serious
     - The registers stand beside their SRAMs' output pins after global
       placement (``flow/scripts/sram_registers.tcl``); the report store's
       control cluster then moves to the unit's nearest register, so that
       its flop stays on the branch of its neighbourhood.
     - sign-off ``slack``, spare check. Run signoff-21: setup +0.449 ns at
       the top, on ``lrst_n``'s recovery path.
