Release 1.1 candidate: clean checkout of commit 4730af8
=======================================================

``make signoff`` was run on a fresh clone of commit 4730af8 with an empty
build folder, beside the locked limits. It rebuilt release 1.0's two levels
to GDS and signed them off, made the ECO of the saturating counters on the
routed top, signed off the ECO level ``drd_top_eco``, and ran the project's
eight target scripts on the ECO's database and release 1.0's flat timing.
All of these passed. The hand-off failed: the ECO's top abstract is compared
with release 1.0's, which only a hand-off of release 1.0 had written, and a
clean build has none. The sign-off reports are in ``signoff-9-drd_port.txt``,
``signoff-9-drd_top.txt`` and ``signoff-9-drd_top_eco.txt``.

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco_cones: 336 registers, 811 cells copied, 677 of 722 old cone cells swept, 385 leaves
   eco: 1219 nets rerouted
   eco_except: the 677 removed cells are listed
   SIGNOFF PASS drd_top_eco: 31 passed; not applicable: rebuilt, faults, record
   targets: 8 passed, 0 failed
   couldn't open "/work/rel11/build/drd_top/abstract/drd_top.lef": no such file or directory
   signoff: failed: handoff handoff-cases

Release 1.0's final DEF of the top came out byte for byte as in run
signoff-8, and the ECO's final DEF as in run eco-1. The fix (commit 8a7fa01)
has the hand-off write release 1.0's top views in a make of its own before
it compares. With it, ``make handoff handoff-readback handoff-cases`` was run
again in this run's build folder and passed:

.. code-block:: text

   handoff_lef_pins drd_top.lef: outline 3053.760 x 1626.880 and 585 pins as in build/drd_top/abstract/drd_top.lef
   handoff: 40 views and MANIFEST.tsv
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   readback: 2 of 2 levels' Liberty files read at every corner in one session with distinct library names
   handoff_readback: fails as it must
   handoff_liberty: fails as it must
   handoff_lef_pins: fails as it must

The stricter antenna deck of the sign-off notes was run by hand on the
ECO's GDS streamed from the same final DEF (in this session's build) and
found no violation in 13 minutes.

Release 1.0 against release 1.1, both from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 top
     - release 1.1 (ECO)
   * - setup, sign-off, slow (func / shift)
     - +0.584 / +26.059 ns
     - +0.494 / +26.055 ns
   * - hold, sign-off, fast (func / shift)
     - +0.102 / +0.088 ns
     - +0.103 / +0.088 ns
   * - flat setup, slow func
     - +0.583 ns
     - +0.495 ns
   * - flat hold, fast (func / shift)
     - +0.060 / +0.046 ns
     - +0.061 / +0.046 ns
   * - cells synthesized
     - 11,794
     - 11,942
   * - placed cells, cell area
     - 17,595, 311,023 um2
     - 17,729, 312,305 um2
   * - patch: cells added / removed / moved
     -
     - 811 / 677 / 0 (bounds 1,008 each)
   * - nets rerouted
     -
     - 2,154 (bound 4,032)
   * - wire length
     - 1,925,893 um
     - 1,968,102 um
   * - power (workload)
     - 89.10 mW
     - 89.12 mW
   * - static IR drop
     - 0.205%
     - 0.205%
   * - LCLK insertion / skew, slow
     - 2.487 / 0.325 ns (signoff-8)
     - 2.495 / 0.333 ns
   * - trunk window, slow / fast
     - 0.026 / 0.017 ns (signoff-8)
     - 0.025 / 0.017 ns
   * - gating slack, setup slow / hold fast
     - 5.35 / 0.75 ns (signoff-8)
     - 5.34 / 0.75 ns
   * - gated share, idle power
     - 95.2%, 5.5% (signoff-8)
     - 95.2%, 5.5% (4.21 of 76.45 mW)
   * - top strip utilization
     - 55.5%
     - 55.7%

The ECO's worst setup path is 0.09 ns shorter of slack than release 1.0's;
it stays above the specification's 0 with the same margin structure, and
the worst hold, in shift, is unchanged. The clock tree is frozen and passed
sign-off's comparison, so the small changes of insertion and skew come from
the extraction of the rerouted neighbours. Release 1.0's clock, trunk,
gating and power figures were not measured again in this run; the table
takes them from run signoff-8, whose layout this run reproduced exactly.
