Signoff-22: first release 5.0 candidate, commit b43e79e
=======================================================

``make signoff`` was run on a fresh clone of commit b43e79e (the AHB
slave's reset view, run crossing-1, and CI's early run on the placed top)
with an empty build folder beside the locked limits and testbench. It ran
76 minutes and failed at the top:

.. code-block:: text

   SIGNOFF PASS drd_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  goals        6 of 7 items passed, 0 s
           fail cell_area_um2: 3.2247e+05 (at most 3.2238e+05)
   SIGNOFF FAIL drd_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record
   FAIL flat_slow_func: setup slack 0.370 ns, below the floor of 0.402 ns
   FAIL spare_slack drd_top: u_register_bank.: 96.8% cover a control patch, release 3.0 had 97.2%
   targets: 9 passed, 2 failed
   formal: 2 passed, 0 failed

The partition's layout is byte for byte release 4.0's, and every other
check of the top passed (crossings 7 of 7 with the narrowed reset entry,
setup +0.533 ns, hold +0.082 ns, power 70.488 mW).

Causes
------

The slave's change moved the top's synthesis (11,963 cells and 223,264
um2 against 11,937 and 222,699 um2, with the merge unit and the report
store mapped differently) and so its placement and repair. Release 4.0's
top, rebuilt from commit 2104a01 in this session, came out at exactly
321,018 um2, so the difference is the change, not the machine.

* Area, 322,466 um2 (release 4.0: 321,018): repair buffers grew by 1,976
  um2, of which 1,118 um2 came from the repair after the clock tree, where
  114 register inputs did not cover their patch against 82. Logic grew by
  543 um2; hold buffers (-479), clock tree (-272) and remapped logic (-496)
  fell.
* Flat setup, 0.370 ns at ``scan_out[13]`` in function mode. Sign-off
  times that port from the top's own LCLK mean arrival (reference register
  ``u_merge.cand_data_q[131]``, 2.852 ns) and gives it 0.713 ns. The flat
  target counts the mean over the partitions' flops too (reference
  ``u_port2/u_correlator.partial_sum[197]``, 2.436 ns), 0.42 ns earlier, and
  the top's repair had left an ``inv_1`` (0.784 ns) on the long wire from
  partition 3's scan output.
* Patch reach: all 15 register bank inputs short of the control patch were
  ``read_data_q`` bits (1.114 to 1.790 ns), each limited by the
  HCLK-to-LCLK crossing from the slave's held address, which the patch
  room after the clock tree leaves to its own bounds.

Fix and development runs
------------------------

Commit 64d9deb: the flow gives every LCLK output 0.42 ns less, and the 32
``read_data_q`` inputs take the 5.75 ns crossing bound of the listed patch
inputs. The new count of those inputs in ``patch.sdc`` was seen to fail
once: on the development top's clock-tree database with one
``read_data_q`` register removed, sourcing the file stopped with
``patch.sdc: 31 read data inputs of the register bank, not 32``, and on
the unchanged database it passed. Development tops on this session's
partition (flow, then sign-off's
``size``, ``parasitics``, ``slack`` and ``crossings``, then the target
scripts):

.. list-table::
   :header-rows: 1

   * - Top
     - Cell area (um2)
     - Setup, hold (ns)
     - Flat setup (ns)
     - Bank reach
   * - signoff-22
     - 322,466
     - +0.533, +0.082
     - +0.370
     - 96.8%
   * - outputs only
     - 323,707
     - +0.517, +0.084
     - +0.653
     - not run
   * - outputs, recovery after the tree
     - 321,368
     - +0.600, +0.087
     - +0.727
     - 96.8%
   * - outputs, read data bound, recovery
     - 321,399
     - +0.471, +0.103
     - +0.484
     - 100.0%
   * - outputs, read data bound (commit 64d9deb)
     - 321,940
     - +0.503, +0.097
     - +0.652
     - 100.0%

The recovery after the tree (``repair_timing -recover_power`` with the
flow's setup margin) saved about 540 um2 more but cost 0.03 ns of setup
and 0.17 ns flat, and was left out. A recovery pass in the routed repair
changed the area by 22 um2. The chosen top passed the spare, utilization
(57.4%), clock, trunk, gated share, scan enable and idle power (3.531 mW)
targets in development.
