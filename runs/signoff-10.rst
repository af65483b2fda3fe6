Release 1.1: clean checkout of commit 8a7fa01
=============================================

``make signoff`` was run on a fresh clone of commit 8a7fa01 with an empty
build folder, beside the locked limits. It rebuilt release 1.0's two levels
to GDS and signed them off, made the ECO of the saturating counters on the
routed top and signed off the ECO level ``drd_top_eco``, ran the project's
eight target scripts on the ECO's database and release 1.0's flat timing,
wrote the hand-off (with release 1.0's top views, which the ECO's abstract
is compared with) and read it back. Every step passed. The sign-off reports
are in ``signoff-10-drd_port.txt``, ``signoff-10-drd_top.txt`` and
``signoff-10-drd_top_eco.txt``, and the hand-off manifest in
``signoff-10-manifest.tsv``.

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco_cones: 336 registers, 811 cells copied, 677 of 722 old cone cells swept, 385 leaves
   eco: 811 cells added, 336 registers rewired (0 s)
   eco: 677 gates swept, 0 antenna diodes with them (0 s)
   eco: 1219 nets rerouted (3 s)
   eco_except: the 677 removed cells are listed
   SIGNOFF PASS drd_top_eco: 31 passed; not applicable: rebuilt, faults, record
   check flat_slow_func: PASS
   check flat_slow_shift: PASS
   check flat_fast_func: PASS
   check flat_fast_shift: PASS
   lclk slow insertion 2.495 skew 0.333 pins 13266
   trunk slow window 0.025 gates 6
   trunk fast window 0.017 gates 6
   gated_share lclk flops 13240 gated 12603 share 95.2%
   idle_power workload 76.453 mW idle 4.206 mW ratio 5.5% annotated 99.8% 99.8%
   utilization drd_top north_strip 55.7% cells 312305 um2 free 560660 um2
   scan_shift chain lengths 779 779 779 779 779 779 779 779 779 779 779 779 779 779 779 779 776 71 
   targets: 8 passed, 0 failed
   check flat_slow_func: PASS
   check flat_slow_shift: PASS
   check flat_fast_func: PASS
   check flat_fast_shift: PASS
   handoff_lef_pins drd_top.lef: outline 3053.760 x 1626.880 and 585 pins as in /work/rel11b/build/drd_top/abstract/drd_top.lef
   handoff: 40 views and MANIFEST.tsv in /work/rel11b/build/handoff
   readback: 12 of 12 hand-off SDC files read back clean in plain OpenSTA
   readback: 2 of 2 levels' Liberty files read at every corner in one session with distinct library names
   readback: 0 of 0 hand-off SDC files read back clean in plain OpenSTA
   readback: 0 of 2 levels' Liberty files read at every corner in one session with distinct library names
   handoff_lef_pins: fails as it must
   signoff: every level and target script passed

The final DEFs of release 1.0's top and of the ECO came out byte for byte
as in run signoff-9, so the figures and the before-and-after table of
``signoff-9.rst`` hold for this run too, and the stricter antenna deck's
result on that ECO GDS stands.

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
   * - cells synthesized, placed
     - 11,794, 17,595
     - 11,942, 17,729
   * - patch: cells added / removed
     -
     - 811 / 677 (bounds 1,008 each)
   * - nets rerouted
     -
     - 2,154 (bound 4,032)
   * - power (workload), static IR drop
     - 89.10 mW, 0.205%
     - 89.12 mW, 0.205%

Not run: gate-level runs of the project's own bench (sign-off's gate-level
runs include the counters run), and a fresh CI on this commit, whose
changes since commit 4730af8 are the hand-off's make rules, documents and
records.
