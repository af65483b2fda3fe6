Testbench on release 2.0's sources
==================================

Release 2.0 takes the counters' hold at 0xFFFF into ``rtl/``, and the
testbench and the model that release 1.1 kept as a patch into ``tb/`` and
``model/``. ``+test=counters`` is now one of the sign-off bench's eleven
runs on the sources themselves (``designs/drd_top.json``), and the project's
bench runs it with the other thirteen. What each counter sees in each bench
is as in run bench-3: 13 counters reach 0xFFFF by real events in both
benches, and WINDOWS.completed and PEAK_EVENTS.queue_full of each port are
deposited near it in the project's bench only, since the sign-off bench's
time budget stops short of it.

``make bench-cases`` now also applies ``tests/cases/bench_counters_wrap.patch``
to a copy of the RTL, which takes the hold out of window control and the
report store so that the counters wrap as in release 1.0, and
``+test=counters`` must fail on it. CI runs it::

   BENCH FAIL held open strobe and a peak a cycle, past the maximum: port 0 WINDOWS.dropped 199, expected 65535 after 65735 events (534575000, lclk cycle 66506)
   bench_counters_wrap: +test=counters fails as it must

Coverage and mutants
--------------------

Sign-off's bench, coverage and mutant runs on release 2.0's sources, from
run signoff-11:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants (all)
     - Mutants (control)
   * - ``drd_port``
     - 99.2%
     - 98.4%
     - 29 of 30
     - 19 of 20
   * - ``drd_top``
     - 99.3%
     - 98.6%
     - 28 of 30
     - 20 of 20

The survivors are those of release 1.0 and 1.1, with the same mutant
numbers and sites: partition 8 (the regional gate's clock inverted) and 107
(an equivalent change of the fine-timing sum's enable), and top 16 (the
bridge synchronizer's second stage without reset) and 21 (the store gate's
request term inverted, which the project's idle check catches in
``make bench-cases``). Run bench-2 gives the reason why no test at the
ports sees each of them; nothing in release 2.0 changes those reasons. No
mutant of the draw falls in the counters' new hold terms, and the wrap case
above is what shows that the counters run sees them.

The fourteen runs of the project's bench also pass in the simulator
(``tools/poppy_bench.sh``, four-state) on the release's sources, the
counters run in 9.2 s. Not run: gate-level runs of the project's own bench;
sign-off's gate-level runs include the counters run.
