Saturating event counters in the testbench
==========================================

Release 1.1 holds each of the 21 event counters at 0xFFFF until ``lrst_n``
clears it, where release 1.0 wraps to 0. The RTL change is the ECO patch
``eco/counters.patch``. The testbench and the model follow it in
``eco/counters_bench.patch``, which ``make eco-src`` applies after it to the
copy in ``build/eco``, so ``tb/`` and ``model/`` stay at release 1.0 beside
``rtl/``. The model now gives the held count (``counter_value``), and its
self-check covers 0, 0xFFFE, 0xFFFF and counts past it. Every counter check
of the bench compares against it. The queue-full range, which the bench
stopped checking once its upper bound passed 16 bits, is now checked at any
count. ``designs/drd_top_eco.json`` adds ``+test=counters`` to the sign-off
bench, which now has eleven runs.

The counters run
----------------

``+test=counters`` reads the counters over AHB, as software does, with the
events stopped for each read: one event short of the maximum, at it, and
past it. It then pulses ``lrst_n`` for 8 cycles, reads every counter at 0,
and reads them again after one event of each kind. The interface counts a
strobe held high once for each cycle, so three kinds reach 0xFFFF within a
run on every port at once.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Counter
     - Events
     - Project bench
     - Sign-off bench
   * - WINDOWS.dropped
     - open strobe held high over one window of about 66,600 cycles, one a
       cycle
     - 65,735, real
     - 65,735, real
   * - PEAK_EVENTS.lost
     - a single-tap peak in every cycle of that window, one a cycle once the
       list holds five
     - 65,735, real
     - 65,735, real
   * - STROBE_ERRORS
     - close strobe held high with no window open, one a cycle
     - 65,735, real
     - 65,735, real
   * - STORE_DROPPED
     - short windows of up to five reports on all four ports with
       ``rpt_ready`` low and the store full, each port opening its next
       window once STATUS shows the last one over
     - 65,555, real
     - 65,555, real
   * - WINDOWS.completed
     - short windows, one a window
     - deposited at 65,531, then 8 windows before the read past the
       maximum
     - about 3,300 windows, below the maximum
   * - PEAK_EVENTS.queue_full
     - four ramp windows that overflow the fine-timing queue
     - deposited at 65,531, then 172 events
     - 172 events, below the maximum

The project bench deposits ``completed_q`` and ``queue_full_count_q`` of
each port's window control at 65,531 while every port is idle, between
LCLK edges, and sets its expected counts with them. The deposit reaches
inside the design, so it is built only with ``DRD_TB_INSIDE``, like the
checks of run bench-2, and the test says so. The sign-off build runs the
same test without the deposit and checks the counts that it reaches.

Neither of the two can reach its maximum in sign-off's budget of 40 s for
all runs. An empty window takes 55 cycles a port, because the bench must
read STATUS to know that the drain is over (500 windows a port in 27,492
cycles). 65,535 windows would take 3.6 million cycles, almost five times the
751,624 cycles of the whole counters run. The bench can prove a queue-full
event only from a report with ``queue_full`` set, at most five a window.
The counter itself rose by 172 in the four ramp windows (release 1.0's
wrapped count of 167 shows it), but the interface gives no service time from
which to predict that, so a real check past 0xFFFF would need 13,107
windows.

STORE_DROPPED goes at about 20 reports in 186 cycles, limited by the fine
timing of five candidates a window and the merge. The drops take about
612,000 cycles of the run, most of its 9.1 s in sign-off's build. Sign-off's
eleven runs together take 17.0 s, the counters run 9.1 s of it and
``truncation`` 7.3 s. The run's watchdog is 1,000,000 cycles.

Release 1.0
-----------

The patched bench was run on the unpatched ``rtl/``:

.. code-block:: text

   mkdir -p build/rel10 && cp -r rtl tb model build/rel10/
   patch -s -p1 -d build/rel10 < eco/counters_bench.patch
   cd build/rel10 && bash tb/run.sh

Thirteen runs pass and ``counters`` fails, with each of the 21 counters
reported once where it wraps:

.. code-block:: text

   BENCH FAIL held open strobe and a peak a cycle, past the maximum: port 0 WINDOWS.dropped 199, expected 65535 after 65735 events (534575000, lclk cycle 66506)
   BENCH FAIL held open strobe and a peak a cycle, past the maximum: port 0 PEAK_EVENTS.lost 199, expected 65535 after 65735 events (534785000, lclk cycle 66532)
   BENCH FAIL held close strobe, past the maximum: port 0 STROBE_ERRORS 199, expected 65535 after 65735 events (1069235000, lclk cycle 133023)
   BENCH FAIL window counters after the ramp windows: port 0 WINDOWS.completed 3, expected 65535 after 65539 events (1095905000, lclk cycle 136341)
   BENCH FAIL window counters after the ramp windows: port 0 PEAK_EVENTS.queue_full 167, expected 65535 to 65535 after 65551 to 65711 events (1096115000, lclk cycle 136367)
   BENCH FAIL reports dropped, past the maximum: STORE_DROPPED 19, expected 65535 after 65555 events (6021915000, lclk cycle 749181)
   BENCH FAIL 38 mismatches in run counters

Built without ``DRD_TB_INSIDE``, as sign-off builds it, the run fails with
26 mismatches on the 13 counters that it drives past the maximum. The reads
one short of the maximum and at it pass on release 1.0, as they must.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-bench``, 14 runs
     - pass, 0.02 to 0.21 s a run, 7.50 s for ``truncation`` and 9.04 s for
       ``counters``, 2 min 55 s with the build
   * - simulator, 14 runs on ``build/eco``
     - pass, 10.1 s for ``counters``
   * - sign-off lock, design and bench, ECO level
     - pass, 11 runs, 17.0 s of simulation, 50 s with the build
   * - coverage, ECO top (lines, branches)
     - 99.3% (1,067 of 1,075), 98.6% (364 of 369)
   * - mutants, ECO top
     - 28 of 30 over all modules (one more proved equivalent), 20 of 20 in
       control logic
   * - counters run on release 1.0's RTL
     - fails, every counter reported where it wraps

The coverage and mutant figures are those of the top in run bench-2. No
mutant of the draw lies in a hold term of the ECO, so they do not measure
the new run. The run on release 1.0's RTL, which lacks all 21 hold terms,
stands for that. The two survivors are those of run bench-2, and no test at
the ports can see them.

* Top 16, the second stage of the bridge's request synchronizer without
  reset. Its first stage is held at 0 through a reset of at least six LCLK
  cycles, the second stage takes that 0 at the first edge, and everything
  that reads it is reset over the same edges. Only a reset with no LCLK
  edge in it, or test mode, could show it.
* Top 21, the request term of the merge and store gate's enable inverted.
  The gate then runs while the block is idle, which the idle check of the
  project bench catches (``make bench-cases``). Sign-off's bench is built
  without that check, and there the merge unit only takes a lone request a
  cycle earlier, a latency that the interface does not fix.

Still unchecked: sign-off's bench, mutant and gate-level runs never see
WINDOWS.completed or PEAK_EVENTS.queue_full at the maximum. PEAK_EVENTS.queue_full
is checked against the model's bounds only, so its step from 0xFFFE to
0xFFFF is not read exactly. The gate-level runs were not made here, and the
counters run adds 751,624 cycles to each of them. The simulator's run list
in ``tools/`` does not hold the counters run yet, so it was run by hand with
the same options.
