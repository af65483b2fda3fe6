First testbench runs
====================

The self-checking testbench was run against the first complete RTL in both
simulators, then under the sign-off command's bench, coverage and mutant
checks at the top.

Two runs failed at first. ``test=resets`` saw an open strobe in the third
cycle after ``lrst_n`` rose taken as a window, where the interface had said
that strobes are ignored for three cycles. The two-stage release synchronizer
takes two or three edges depending on where the rise falls, so the interface
was wrong for a release near an edge: it now leaves the third cycle free, and
the run drives no strobe there. ``test=store`` assumed that 256 reports come
in whole rounds of four ports times the entry count, which held at four
entries and not at five; its expected counts are now derived from the entry
count.

At four entries the workload lists only three of port 0's four responses, so
``CANDIDATE_ENTRIES`` was raised to five, the lowest count that resolves them
(``FIGURE lowest_resolving_entries 5``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, ten runs
     - pass, 30 s under the sign-off command
   * - ``bench_sustained_bits_per_cycle``
     - 10.00
   * - ``bench_drain_beats_per_cycle``
     - 1.000
   * - coverage (lines, branches)
     - pass
   * - mutants, all modules
     - 25 of 30 caught (83.3%, bar 85%), miss
   * - mutants, control logic
     - pass

The survivors were a fine-timing queue flag, the picker's tie rule, one
state constant of the partition's stream control, the reset of the bridge's
request synchronizer, the merge gate's enable and one bit of window
control's length count.

Better tests followed: ``test=peaks`` fills the fine-timing queue with eight
rising candidates that end in the window's last sample and checks the tie
rule with three peaks in one group of alignments, ``test=store`` checks the
round-robin order of two ports at the last free report slot, and
``test=truncation`` runs every port to the length limit. The second run
caught 28 of 30 mutants over all modules and all 20 in control logic, with
99.3% of lines and 98.6% of branches covered.

Two survivors remain. The missing reset on the second stage of the bridge's
request synchronizer cannot be seen, because its first stage is held at 0
through a reset of at least six cycles and everything that reads the second
stage is in reset over the same edge. The inverted request term in the merge
gate's enable only opens the gate one cycle earlier with the store empty and
the merge idle, which moves a report by at most a cycle or swaps two ports'
windows, and the interface leaves both free.
