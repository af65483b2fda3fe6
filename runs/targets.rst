Target scripts, first runs
==========================

The project's own scripts check the specification's targets that the sign-off
command does not measure, on the routed partition and top read together as
one flat design. ``make targets`` runs them all and ``make targets-cases``
shows each one failing on its bad input (``tests/cases/target_cases.rst``).
They ran first on the trial layout, whose LCLK tree was the router's stock
tree, and again on the rebuild with the planned LCLK trunk, whose files did
not change during the run.

Results
-------

Timing figures are in ns at the slow corner with 5% OCV unless a corner is
named.

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 16 16

   * - Target
     - Make target
     - Limit
     - Trial layout
     - Rebuild
   * - flat setup, func
     - ``flat-timing``
     - no negative slack
     - -0.075
     - 0.362 (fast 2.144)
   * - flat hold, func
     - ``flat-timing``
     - no negative slack
     - 0.121 (fast 0.027)
     - 0.333 (fast 0.098)
   * - flat setup, shift
     - ``flat-timing``
     - no negative slack
     - 24.174
     - 25.743 (fast 27.549)
   * - flat hold, shift
     - ``flat-timing``
     - no negative slack
     - -1.125 (fast -0.495)
     - 0.131 (fast 0.044)
   * - LCLK insertion
     - ``clock-targets``
     - 5.1
     - 2.642
     - 2.799 (fast 1.197)
   * - LCLK skew
     - ``clock-targets``
     - 0.7
     - 1.147
     - 0.456 (fast 0.191)
   * - HCLK insertion, skew
     - ``clock-targets``
     - 3.0, 0.6
     - 0.954, 0.009
     - 2.740, 0.007
   * - trunk window at the gates
     - ``trunk-report``
     - 0.3
     - 1.114
     - 0.046 (fast 0.029)
   * - gating check on the enables
     - ``trunk-report``
     - no negative slack
     - setup 5.076, hold 1.109
     - setup 4.839, hold 2.033 (fast hold 0.822)
   * - LCLK flops behind a gate
     - ``gated-share``
     - 90% or more
     - 95.0%
     - 95.2% (12,603 of 13,240)
   * - idle standard-cell power
     - ``idle-power``
     - 15% or less
     - 10.8% (model)
     - 5.8% (simulated)
   * - utilization, partition core
     - ``utilization``
     - 56%
     - 67.7%
     - 67.6%
   * - utilization, top north strip
     - ``utilization``
     - 56%
     - 40.9%
     - 44.5%
   * - scan shift, 18 chains
     - ``scan-shift``
     - every chain shifts
     - pass
     - pass
   * - four-state reset, RTL
     - ``four-state``
     - no unknown control output
     - pass
     - pass

On the rebuild every target is met except the utilization of the top's north
strip, which stands in the pending list.

Causes and fixes
----------------

On the trial layout the stock tree put the partitions' gates on leaves of the
top's tree, 0.62 ns from the pin, and the register bank's gate at 1.73 ns, so
the trunk window was 1.114 ns and the LCLK skew 1.147 ns (SRAM clock pins of
``u_port3`` at 1.494 ns against the report store at 2.642 ns). The planned
trunk brought all six gates to within 0.046 ns::

   u_bank_gate.u_cell                0.888    0.982     4.897     2.474
   u_port0/u_clock_gate.u_cell       0.886    0.979     5.381     2.048
   u_port1/u_clock_gate.u_cell       0.894    0.988     5.316     2.108
   u_port2/u_clock_gate.u_cell       0.860    0.950     5.367     2.066
   u_port3/u_clock_gate.u_cell       0.856    0.946     5.391     2.033
   u_store_gate.u_cell               0.852    0.942     4.839     2.484

   trunk window 0.046 ns, from u_store_gate.u_cell (0.942) to u_port1/u_clock_gate.u_cell (0.988), target 0.3

The columns are the early and late arrival at the gate's clock pin and the
setup and hold slack of its gating check. The full report for each corner,
with the enable paths, is ``build/reports/trunk_slow.txt`` and
``trunk_fast.txt``.

Shift hold failed at the top only. In shift, TCLK drives both the LCLK trunk
and the HCLK tree, and the HCLK tree reached its flops 1.7 ns before the LCLK
tree. The bridge's data paths from ``u_ahb_slave`` into ``u_register_bank``
(312 D pins, worst -1.514 ns in a first rebuild) failed hold, because the
scan flop's hold check on D has no condition on SCE, and so did the HCLK
outputs ``ahb_hrdata``, ``ahb_hresp``, ``ahb_hreadyout`` and ``scan_out[17]``
(35 ports), whose budgets count from the mean arrival of the LCLK tree. The
final rebuild raised the HCLK insertion to 2.740 ns, level with the LCLK
tree, and shift hold is met by 0.131 ns. The func setup miss of the trial
layout (-0.075 ns on the bounded crossing from ``u_ahb_slave.address_q`` to
``u_register_bank.read_data_q``) is gone as well.

The rebuilt top's netlist gives eight trunk buffers the names of the nets
that they drive (``lclk_tap_0`` and others). Verilog keeps both in one name
space and Verilator refuses the file, so ``scripts/sim_netlist.tcl`` renames
those instances in the copy that is simulated. The back end should name them
apart.

Idle power
----------

The activities come from simulation of the routed netlists in Verilator, with
cell models from Liberty and the kit's SRAM models. The testbench's workload
run gives full load over 4,090 cycles from the first sample of the window on
all four ports. The same run with the window strobes held low gives the idle
activity over the same span after reset. The SAIF of each run annotates every
pin of the flat design, and the timer gives standard-cell power at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Workload (mW)
     - Windows closed (mW)
   * - top
     - 3.930
     - 3.738
   * - each partition
     - 18.87 to 18.94
     - 0.21
   * - block
     - 79.536
     - 4.576

With the windows closed, the top's trunk, window control and bridge keep
running and the partitions draw only leakage and the clock pins of their
gates. The trial layout was judged with a vectorless model instead (every
cell on the ungated trunk or reachable from it at full-load power, the rest
at leakage), which gave 10.8%.

Left unchecked
--------------

* Both corners read the one SPEF that the flow extracts for each level with
  its nominal rules. The sign-off command extracts afresh with maximum RC at
  the slow corner and minimum RC at the fast one, about 11% from nominal, so
  the flat slack here lacks that margin.
* The scan simulation shifts only. Capture is not simulated, and the SRAMs
  are empty shells there.
* The four-state simulation runs on the RTL with both resets at their
  minimum lengths. A random two-state start state can leave registers behind
  a stopped gate without the reset edge that the simulator needs, so the
  power runs start from zero and apply reset after the clocks run.
* The partition's north band is at 9.6% on the rebuild, against 63.8% on the
  trial layout, which no target covers but which the floorplan check should
  look at.
