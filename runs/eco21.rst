Release 2.1 ECO: start, routing trials and the first sign-off
==============================================================

Release 2.1 puts STORE[17] on release 2.0's routed top with its spare cells
(*Ashore-DRD specification*, "ECO for release 2.1"). These runs decided how
the patch is routed, what it starts from and what it may change. They were
made on a copy of run signoff-11's build folder, so their start is release
2.0 as handed off.

start-1: a rebuild of release 2.0
---------------------------------

``make final-port signoff-port abstract-port final-top`` on a fresh clone of
commit 42d43bb (release 2.0's sources, later commits holding documents and
one of CI's bad cases) rebuilt both levels in another folder. Both final
DEFs are byte for byte those of run signoff-11, and the start check passed:

.. code-block:: text

   eco_start drd_top.v: same sha256 20374a1f... (release 2.0, commit 205fdba)
   eco_start drd_top.spares.txt: same sha256 00d1a63e... (release 2.0, commit 205fdba)
   eco_start drd_top.gds: same stream without time stamps (6e15a018...); file differs in its time stamps only
   eco_start: PASS the rebuilt top is release 2.0

The GDS stream is stable apart from the two dates (BGNLIB and BGNSTR) that
each streaming writes, so the start check compares the stream with those
dates set to zero. The check failed as it must on a development build of
an earlier commit, whose netlist, spare map and stream all differ.

eco21-1: branches to a kept wire
--------------------------------

The first draft of the patch kept the wires of the nets that only gain
loads, as fixed special wiring of the same net, and asked the router to
join the new loads to one pin of each net. Five of the nine pins had no
access point left, because the kept wire's own via covered them, and the
router stopped (``tools/logs/eco_anchor_access.txt``). The router joins
pins, never a point of a wire, so every touched net is now routed whole.

eco21-2: whole nets on Metal2 to Metal4
---------------------------------------

Held as special wiring, the 18,326 other nets (353,320 shapes) stayed put,
and the 32 nets of that draft routed with no violation on Metal2 to
Metal4 in about two seconds. Five of the touched nets had Metal4 wires in
release 2.0, which fixed the changed masks at Metal1 to Metal4 and Via1 to
Via3. This draft's read mux was later found to load ``read_data_q[17]`` at
the bank's copy edge (review row H1), and the final patch adds an AND2 of
the access and the STORE select.

eco21-3: the patch as reviewed
------------------------------

``make final-eco`` made the patch of ``eco/high_water.tsv`` (eleven spares,
37 nets) after the review. Partial sign-off runs found two faults of the
ECO script, not of the design:

* ``equiv`` and ``rtl`` found no partner for the spare flop, since the
  checks pair registers by instance or output net name, and failed on
  ``read_data_q[17]`` through it. The flop's output net now takes the RTL
  register's name, ``u_report_store.high_water_q``, and both checks pass.
* ``cells_removed`` was 1 against a bound of 0: the script had deleted the
  tie-high net of cluster c16, whose only load the flop's ``RESET_B`` had
  been, and sign-off counts a tie cell left with no net as removed. The net
  now stays with its tie alone and no wire.

A whole run on the development build then passed every group but those
that build the bench (bench, coverage, mutants, gatesim, power, ir) and the
goals and record that take their figures: the design file still pointed the
bench's include folder at release 2.0's ``tb``, whose tests lack
``test_high_water``. With that fixed, a run of those groups alone passed.
Frozen gave 0 cells added, removed, resized or moved and 37 nets rerouted
against the bound of 37, and DRC, LVS, equivalence, rtl and timing at both
corners in both modes passed. Every target script passed on that layout.
The release run gives the figures that stand (run signoff-12).

Own mutants of the new logic
----------------------------

No mutant of sign-off's draw falls in the new logic. Six hand-made mutants
of the patched RTL were each run through ``high_water`` and ``store``, and
every one was caught by ``high_water``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - threshold 193 instead of 192
     - caught (high_water)
   * - no hold term (the flag follows the level)
     - caught (high_water, store)
   * - clear ignored
     - caught (high_water)
   * - read without the level compare (a lagging read)
     - caught (high_water)
   * - a clear of bit 17 alone does not open the store gate
     - caught (high_water)
   * - bit 16 clears the high-water flag
     - caught (high_water, store)
