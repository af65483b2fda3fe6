Testbench checks inside the design, and the survivors of signoff-6
==================================================================

The testbench now checks the partitions' reset exception and the regional
gates in idle, and has new stimulus for the mutants and compare points that
run signoff-6 left untested. It was run in Verilator (``make bench``), in the
simulator, on two patched copies of the RTL (``make bench-cases``) and under
the sign-off command's lock, design, bench, coverage and mutant checks at
both levels. The RTL is unchanged.

The partition's constraints cut hold from ``lrst_n`` and bound it by
``set_max_delay``, because window control holds ``clock_enable`` low across
the release. Every run now checks at each partition's boundary in the top
that ``clock_enable`` is low at every LCLK edge at which the partition's
``lrst_n`` is low, the releasing edge included, and at the two edges after
the release. Neither *Ashore-DRD specification* nor *Ashore-DRD interface*,
section "Resets", gives that figure. The specification says only that the
partitions' reset is released before their first gated edge. Two edges is
what window control does, because it registers the strobe at the first edge
after the release and sets the enable register at the second, and it agrees
with the interface's rule that strobes are ignored in the first two cycles
after ``lrst_n`` rises. *Ashore-DRD specification*, section "Resets", now
gives the rule with that figure.

Every run also checks that each regional gate's enable (the four
partitions' ``clock_enable``, the merge and store gate's and the register
bank gate's) is low within two LCLK cycles of the block becoming idle. Idle
starts at the last of a partition lowering ``busy``, the last report beat
taken and the end of the bridge handshake of an AHB access. The
specification gave no figure. With the check relaxed to 60 cycles, the last
gate to close was that of a partition whose empty window ends the activity,
two cycles after its ``busy`` falls, and ``+test=merge`` now runs such a
window alone. With a figure of one cycle that run fails. The sentence with
the figure is in *Ashore-DRD specification*, section "Clock structure". Each
run waits for the idle state before it checks the counters, so all ten
check the six gates there, on 24 to 766 edges a run.

Both checks name signals inside ``drd_top``. The sign-off command's design
check refuses a bench that reaches inside the design, and its mutant and
gate-level runs flatten the design, where those names do not exist. The
checks are therefore built only where ``tb/files.f`` defines
``DRD_TB_INSIDE``, in every run of ``make bench`` and of the simulator's
script, and not in the sign-off command's runs. Each run prints a line such
as ``NOTE inside checks: 116 partition edges in or after reset, 32 idle
edges with all six gates checked``. ``make bench-cases``, now a CI step,
builds two patched copies of the RTL and requires each run to fail on its
check:

.. code-block:: text

   BENCH FAIL partition 0: clock_enable 1 at an LCLK edge with its lrst_n low (44209, lclk cycle 5)
   bench_reset_enable: +test=resets fails as it must
   BENCH FAIL merge and store gate: enable 1 after 2 idle cycles (204969, lclk cycle 25)
   bench_store_gate_idle: +test=merge fails as it must

The wait for idle moved the LCLK phase of the later resets in
``+test=resets``, and the run failed in both simulators. After both resets
in traffic the bench planned its ignored strobes as if no edge had passed
since ``lrst_n`` rose. One had, so an open strobe fell in the third cycle
and was taken. The bench now counts the cycles from the rise itself and
drives only the strobes that are still ahead. A failing run also prints its
BENCH FAIL line before the ``$error`` at which Verilator stops.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``, 13 runs
     - pass, 0.02 to 0.27 s a run and 6.28 s for ``truncation``, 2 min 12 s
       with the build
   * - simulator, 13 runs
     - pass, 0.05 to 0.49 s a run and 3.50 s for ``truncation``, 6.1 s in all
   * - ``make bench-cases``
     - both copies fail on their check, 2 min 2 s
   * - sign-off bench, ten runs
     - pass, 52 s (partition) and 54 s (top)
   * - coverage, partition (lines, branches)
     - 99.2% (513 of 517), 98.4% (120 of 122)
   * - coverage, top (lines, branches)
     - 99.3% (1,067 of 1,075), 98.6% (364 of 369)
   * - mutants, partition
     - 29 of 30 over all modules (28 in signoff-6), 19 of 20 in control
       logic
   * - mutants, top
     - 28 of 30 over all modules (one more proved equivalent), 20 of 20 in
       control logic

Partition mutant 12 (bit 6 of the fine-timing head cycle stuck at 0 in the
test that word c-2 lies in the window) is now caught by
``+test=truncation``. It changes the result only of a candidate in window
cycle 64 or 65, where clearing bit 6 leaves a cycle below 2, and no run had
one there. ``+test=peaks`` now has responses at alignment 3 of window cycles
2, 4, 8 and 16, and each port's 262,144-cycle window in ``+test=truncation``
has them at cycles 2^5 to 2^17. Fine timing thus reads word c-2 with each
cycle bit from 1 to 17 set, and each of these candidates must have a result
that matches the model.

The two compare points that the random cycles of the rtl check never moved
are report fields. ``u_control.cand_data[67]`` is the top bit of
``second_power`` in the candidate stream, which only a power of 1024 sets,
with all 16 taps of a same-cycle second peak at -8. ``u_picker.last_metric[9]``
is bit 9 of the metric at alignment 19, kept for the peak test across the
cycle boundary. ``+test=peaks`` now drives every other sample at -8 against
an all-zero pattern. Alignments 15 and 17 of one cycle then both reach the
metric's limit with every tap at -8, and rank 0 must carry ``second_power``
1024 at alignment 17. A probe counted the rises in the ten runs.
``cand_data[67]`` rose once on port 0, where it had never risen, and
``last_metric[9]`` four times, three of them from the existing metric-limit
window. The rtl check draws its own random cycles, so its note will still
name both points. The bench now covers both values against the model, and
sign-off's gate-level runs repeat that on the final netlist.

Four survivors remain, and no test at the ports can see them.

* Partition 8, the regional gate's clock inverted. The partition then runs
  on the falling edge of LCLK. Each input from the top is launched at a
  rising edge and held for the cycle, and the samples settle within 3.6 ns
  of the edge (the port budget), before the falling edge at 4.02 ns. The
  partition thus takes the same values half a cycle early, and the top sees
  its outputs one cycle sooner. Reports, events and registers are
  unchanged, and only the candidate handshake and the gate's closing come a
  cycle earlier, which the interface does not fix. On a copy in the
  simulator the ten runs pass, and ``+test=peaks`` and ``+test=merge`` fail
  only when the samples change 1 ns after the falling edge, outside the
  budget. It is a fault of timing, which makes every path into the
  partition a half-cycle path.
* Partition 107, ``running && (step >= STEP_SUM_FIRST)`` stuck at 1 in the
  sum of C(n+1). The sum then also adds while the unit is idle and in steps
  0 to 3, but step 4 of every service clears it with priority, before the
  sums of steps 5 to 12 and its first use in step 13. The change is
  equivalent, and a proof would need an invariant over ``step``. The ten
  runs pass on a copy in the simulator.
* Top 16, the second stage of the bridge's request synchronizer without
  reset, as in run bench-1. Its first stage is held at 0 through a reset of
  at least six LCLK cycles, the second stage takes that 0 at the first edge,
  and everything that reads it is reset over the same edges. Only a reset
  with no LCLK edge in it, or test mode, could show it.
* Top 21, the request term of the merge and store gate's enable inverted.
  The gate then runs while the block is idle, which the idle check catches
  (``make bench-cases``). The sign-off bench is built without that check
  and sees only the ports. There the merge unit, already clocked, takes a
  lone request one cycle earlier, and its reports reach the link one cycle
  sooner. Compared beat by beat in the simulator, the ten runs send the same
  reports in the same order with and without the change, and the interface
  fixes no such latency.

Still unchecked: the sign-off command's bench, gate-level and mutant runs
hold neither check inside the design, so its mutant figures cannot count
them. No run drives a strobe in the third cycle after ``lrst_n`` rises,
which the interface leaves open, so no run raises ``clock_enable`` at the
earliest edge that the reset figure allows. Idle starts from what the bench
sees (its expected reports, its AHB transfers, the partitions' ``busy`` and
the bridge handshake), so a gate that closes before that point is not
timed, and only the empty window alone reaches the figure exactly.
