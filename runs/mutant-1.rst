Survivor 107 of the partition, the sums' lower bound stuck at 1
===============================================================

In release 3.0 the fine-timing unit's buffer and its five sum registers
(``correlation_before``, ``correlation_center``, ``correlation_after``,
``power_center`` and ``power_second``) are clocked by the leaf gate
``u_sum_gate``. Its enable is ``running`` in steps 3 (``STEP_LOAD_FIRST``)
to 12 (``STEP_SUM_LAST``), and ``scan_en`` is its test enable. The sign-off
command's mutant check on the partition left one survivor in the sums'
logic, and its own proof did not decide it:

.. code-block:: text

   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note     survivor 107 (control): rtl/port/drd_port_fine_timing.sv:216: 'running && (step >= STEP_SUM_FIRST)' stuck at 1 in 'running && (step >= STEP_SUM_FIRST) && (step <= STEP_SUM_LAST)', in the logic of u_fine_timing.correlation_after

The same mutant survived in releases 1.0 to 2.1, where the clear at step 4
also made it equivalent and a proof needed an invariant over ``step`` (run
bench-2). It is not in the new logic, but the leaf gate changes the steps
at which the sums are clocked, so the reason is given again here for
release 3.0, and an own check outside the testbench now proves it.

Why it cannot reach an output
-----------------------------

With the mutation, ``correlation_after`` adds at every edge of the sum clock
up to step 12, where the unit adds from step 5 (``STEP_SUM_FIRST``). Below
step 5 the gate passes only the edges at steps 3 and 4, and the edge at
step 4 (``STEP_CLEAR``) clears the sum with priority over the addition. The
one extra addition, at step 3, is therefore gone one edge later. The sum
leaves the unit only through the division, which takes it at step 13. A
reset between the edges at steps 3 and 4 leaves the difference in idle,
because the sums have no reset, but the next entry clears it again at
step 4 before it is read.

The mutation touches only the logic of ``correlation_after``. The same term
stuck at 1 in the whole branch is not harmless: ``power_center`` then adds
at step 3 too, and ``result_power`` follows it during step 4. A run of the
own check on such a copy, outside ``tests/formal/run.sh``,
failed at ``output_power`` in 8 s.

The own check
-------------

``tests/formal/run.sh`` makes the mutated copy from the RTL at run time,
places the original unit and the copy side by side with the same inputs and
proves with SymbiYosys that every output is equal in every cycle. The
equivalence checker compares registers one to one and cannot prove this
sequential equivalence, so SymbiYosys stands in for it here.

.. list-table::
   :header-rows: 1

   * - File
     - Contains
   * - ``tests/formal/run.sh``
     - the entry point, which writes under ``build/formal`` and exits 1 on
       any result other than those below
   * - ``tests/formal/mutate.py``
     - the mutation rule. It renames the module, splits the always block of
       the named register in two and replaces the term in that register's
       copy only, and it fails unless the header, the block and the term are
       each found exactly once
   * - ``tests/formal/fine_timing_sum_miter.sv``
     - both copies, the common start state, the output assertions and the
       invariants that relate the copies
   * - ``tests/formal/fine_timing_sum_clock.v``
     - the clock, which toggles at every step of the global clock, and the
       first-step flag
   * - ``tests/formal/drd_clock_gate.sv``
     - the gate model in place of the kit cell ``sg13g2_slgcp_1``, whose
       latch takes ``enable`` or ``test_enable`` while ``clk`` is low, with
       ``gated_clk`` as ``clk`` and the latch
   * - ``tests/formal/fine_timing_sum.sby``
     - the two tasks, ``survivor`` and ``clear``

The gated clocks run under ``multiclock on``, so both gates' latches are in
the model. ``scan_en`` is tied to 0 in both copies. Every register of both
copies and both gate latches are free at the first step but equal in both
copies. ``rst_n`` and the other inputs are free at every step of the global
clock, which covers every input sequence of the cycle-based unit.

Beyond the outputs the miter asserts that every register and gate latch is
equal in both copies, except ``correlation_after`` while ``step`` is at
most 4 and the unit is running or idle at step 0. The exception for a reset
between steps 3 and 4 was found by the proof's first run. x bits, which
stand only on branches that no enable selects, are tied to 0 for the AIGER
model.

The proof is made by ABC's property-directed reachability (``abc pdr``, mode
``prove``), which is unbounded and has no depth. k-induction with
``smtbmc`` and Yices was tried first at a depth of 52 steps of the global
clock (26 clock cycles). With the invariants its induction closed at one
step (8 s at depth 12), but its base case took 10 s to 20 s a step, reached
step 14 after 30 min 16 s and was stopped.

Result
------

.. list-table::
   :header-rows: 1

   * - Task
     - Mutation in the copy
     - Required
     - Result
     - Time
   * - ``survivor``
     - ``running && (step >= STEP_SUM_FIRST)`` to ``1'b1`` in the logic of
       ``correlation_after``
     - proved equal
     - PASS
     - 215 s, 260 s
   * - ``clear``
     - ``running && (step == STEP_CLEAR)`` to ``1'b0`` in the logic of
       ``power_center``
     - a counterexample at an output
     - FAIL at ``output_power``, step 1
     - 7 s, 9 s

.. code-block:: text

   summary: engine_0 (abc pdr) returned PASS
   survivor: proved equal in 215 s
   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion fine_timing_sum_miter.output_power at fine_timing_sum_miter.sv:115.5-115.59 step 1
   clear: fails at an output as it must, in 7 s
   formal: 2 passed, 0 failed

The times are from two runs of the whole script, which took 3 min 42 s and
4 min 29 s on one thread, with SymbiYosys 0.68 and Yosys 0.69. The proof
covers function mode only. Scan mode and the kit cell itself, which the
model replaces, are not checked, and the sign-off command was not run again
for this record.
