Power of release 2.1 with the workload
======================================

This record splits the power of release 2.1's routed levels under
``+test=workload`` by unit, by class of cell and by register group, as the
baseline that release 3.0 must lower by 10% at each level. Every figure is
at the typical corner (``typ_1p20V_25C``), mode ``func``, with the activity
of a gate-level run of the workload on the routed netlist. Both runs are
taken as they were, and no sign-off check was run again for this record.

* The partition figures are from run power-1, sign-off's power check alone
  (every other check is listed as not run) on release 2.1's routed
  partition (``build/drd_port/final.def``, sha256 7742c08c..., the DEF of
  run signoff-12) with the testbench of commit 0c44ee6, which is release
  2.1's.
* The top figures are from run signoff-12, level ``drd_top_eco``. Sign-off
  counts each partition there as a macro at the power of the partition's
  own run in signoff-12 (19.660 mW, with release 2.0's testbench and a
  workload of 74,945 ns) and adds the top's own cells (11.029 mW).

Totals
------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - ``power_mw``
     - ``workload_energy_nj``
     - ``workload_ns``
     - 10% of ``power_mw``
   * - ``drd_port``
     - power-1
     - 19.624
     - 1,473.10
     - 75,065
     - 1.962
   * - ``drd_top_eco``
     - signoff-12
     - 89.671
     - 6,731.13
     - 75,065
     - 8.967

The power items of the two reports:

.. code-block:: text

   drd_port     total  19.62 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drd_top_eco  total  89.67 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drd_top_eco  note   each drd_port counts with the 19.66 mW of its own run
   both         note   activity comes from a run without cell delays, so glitch power is left out

The breakdown below is made by ``scripts/power_breakdown.py`` from each
level's per-instance power table, its activity file and its routed netlist
(``build/drd_port/final.v`` and ``build/drd_top_eco/final.v``). Flops count
in the unit named by their instance. Every other logic cell is split over
the units of the registers, SRAMs and gate enables that its output reaches
first, branch by branch, and a cell whose output reaches none of them takes
the units that drive it. Clock cells are found by tracing from the clock
pins. The unit rows and the class rows each add up to the level's
``power_mw`` to within 0.001 mW.

Power by unit
-------------

.. list-table:: ``drd_port``, run power-1
   :header-rows: 1

   * - Unit
     - Instances
     - mW
     - Share
   * - ingress and ring
     - ``u_ingress``, ``u_ring`` and its three SRAMs
     - 3.568
     - 18.2%
   * - correlator
     - ``u_correlator``
     - 8.171
     - 41.6%
   * - peak picker and list
     - ``u_picker``, ``u_list``
     - 2.004
     - 10.2%
   * - fine timing
     - ``u_fine_timing``, ``u_fine_queue``
     - 1.993
     - 10.2%
   * - control
     - ``u_control``
     - 0.634
     - 3.2%
   * - clock tree
     - regional gate and the tree below it
     - 3.143
     - 16.0%
   * - spare cells
     - ``spare_*``
     - 0.112
     - 0.6%

.. list-table:: ``drd_top_eco``, run signoff-12
   :header-rows: 1

   * - Unit
     - Instances
     - mW
     - Share
   * - merge
     - ``u_merge`` without the pair check
     - 1.871
     - 2.1%
   * - pair check
     - ``u_merge.u_pair_check``
     - 0.143
     - 0.2%
   * - report store
     - ``u_report_store`` and its two SRAMs, the store gate and its enable
       register
     - 1.639
     - 1.8%
   * - register bank
     - ``u_register_bank``
     - 0.155
     - 0.2%
   * - bridge and AHB slave
     - ``u_bridge_lclk``, ``u_ahb_slave``, reset synchronizer
     - 0.348
     - 0.4%
   * - window control
     - ``gen_window[*].u_window_control``
     - 3.220
     - 3.6%
   * - trunk
     - LCLK multiplexer, trunk and taps, HCLK multiplexer and tree
     - 0.472
     - 0.5%
   * - clock tree
     - the two regional gates and the LCLK trees below the taps
     - 2.875
     - 3.2%
   * - spare cells
     - ``spare_*``, the eleven in use among them
     - 0.117
     - 0.1%
   * - feed-throughs
     - input buffers from ``fe*_sample`` to the partitions
     - 0.188
     - 0.2%
   * - partitions
     - ``u_port0`` to ``u_port3``, 19.660 mW each
     - 78.641
     - 87.7%

Fill, antenna and unloaded tie cells add less than 0.001 mW at either
level.

Power by class
--------------

Flop internal power is one figure a cell in the power table. It is split
into a clock-pin part and a data part by a least-squares fit, over all flops
of the level, of internal power against the clock and Q toggle rates of the
activity file. The clock-pin part is the fitted energy per clock transition
times the flop's clock rate, and the rest of the flop's internal power and
all of its output switching count as register data. Switching power of the
clock nets, flop clock pins' capacitance included, is with the cell that
drives them.

.. list-table::
   :header-rows: 1

   * - Fit
     - Flops
     - Per clock transition
     - Per Q transition
     - R²
   * - ``drd_port``
     - 2,630
     - 20.27 fJ
     - 54.35 fJ
     - 0.784
   * - ``drd_top_eco``
     - 2,919
     - 20.28 fJ
     - 22.59 fJ
     - 0.966

Every flop of the partition is clocked at the same rate, so its fit cannot
tell the clock energy from a constant per flop. The top's flops run at four
rates (ungated, store gate, bank gate, HCLK) and give the same figure. A
partition flop whose D and Q never change, ``u_control.tap_negate[0]``,
shows 3.647 uW at 1.699e8 clock transitions per second, that is 21.5 fJ a
transition (its scan input toggles 13,322 times a second). Each flop clocked in every LCLK cycle thus costs about 5.0 uW.

.. list-table::
   :header-rows: 1

   * - Class
     - ``drd_port`` (mW)
     - Share
     - ``drd_top_eco`` (mW)
     - Share
   * - clock trunk
     - 
     - 
     - 0.251
     - 0.3%
   * - clock tree buffers and inverters
     - 3.139
     - 16.0%
     - 3.091
     - 3.4%
   * - clock gates
     - 0.004
     - 0.0%
     - 0.006
     - 0.0%
   * - flop clock pins
     - 9.059
     - 46.2%
     - 7.154
     - 8.0%
   * - register data
     - 2.147
     - 10.9%
     - 0.102
     - 0.1%
   * - combinational
     - 3.373
     - 17.2%
     - 0.393
     - 0.4%
   * - SRAMs
     - 1.897
     - 9.7%
     - 0.029
     - 0.0%
   * - leakage
     - 0.005
     - 0.0%
     - 0.004
     - 0.0%
   * - partitions
     - 
     - 
     - 78.641
     - 87.7%

The top's trunk is its LCLK multiplexer, trunk buffers and taps. Its HCLK
multiplexer and tree are with the tree buffers here (0.221 mW). By the
branch of the clock tree that a flop hangs on:

.. list-table::
   :header-rows: 1

   * - Level
     - Branch
     - Flops
     - Clock runs
     - Tree (mW)
     - Flop clock pins (mW)
   * - ``drd_port``
     - behind ``u_clock_gate``
     - 2,630
     - 68.3%
     - 3.139
     - 9.059
   * - ``drd_top_eco``
     - LCLK, ungated
     - 649
     - 100%
     - 1.526
     - 3.275
   * - ``drd_top_eco``
     - behind ``u_store_gate``
     - 1,723
     - 39.8%
     - 1.298
     - 3.458
   * - ``drd_top_eco``
     - behind ``u_bank_gate``
     - 475
     - 5.4%
     - 0.045
     - 0.129
   * - ``drd_top_eco``
     - HCLK
     - 72
     - 100%
     - 0.221
     - 0.292

Register groups
---------------

A group is an RTL register, its bit indices stripped (``u_list.entry_cycle[*]``
covers every entry and bit). "Clock runs" is the share of the workload's
LCLK cycles in which the group's clock has an edge, from the clock pins'
toggle rates in the activity file. "Holds" is the share of cycles in which
no bit of the group changes, and "Holds, clocked" the share in which the
clock runs and no bit changes. Both come from an RTL simulation of
``+test=workload`` with a VCD of the design, counted at every LCLK edge
for LCLK groups and every HCLK edge for HCLK groups (marked), with the
gated edges taken from the regional gates' outputs. The partition's groups
are averaged over the four ports, and window control's over its four
instances. The groups are sorted by power times hold share, the power that
a group would save if it took none in the cycles in which it holds.

The RTL run has 9,221 LCLK cycles. The gate-level run behind the activity
counts 9,339 in the same bench, and the cause of the 118 cycles was not
traced. The partition gate is open in 70.5% of the RTL run's cycles and in
68.3% of the gate-level run's, the store gate in 39.6% and 39.8%, the bank
gate in 5.3% and 5.4%.

======================================  =====  ======  ==========  ======  ==============  ==========
Register group                          Flops  mW      Clock runs  Holds   Holds, clocked  mW x holds
======================================  =====  ======  ==========  ======  ==============  ==========
``u_correlator.partial_sum``            560    2.938   68.3%       50.9%   21.4%           1.495
``u_fine_timing.buffer``                188    0.754   68.3%       82.5%   53.0%           0.622
``u_correlator.correlation``            180    0.936   68.3%       50.9%   21.4%           0.476
``u_correlator.metric``                 200    0.754   68.3%       56.8%   27.3%           0.428
``u_fine_queue.slot_cycle``             126    0.416   68.3%       97.7%   68.2%           0.407
``u_correlator.history``                120    0.650   68.3%       51.0%   21.5%           0.331
``u_list.entry_cycle[*]``               90     0.302   68.3%       98.7%   69.2%           0.298
``u_control.cand_data``                 74     0.272   68.3%       99.3%   69.8%           0.270
``u_ring.read_data``                    80     0.260   68.3%       95.3%   65.8%           0.248
``u_ingress.ingress_sample``            80     0.459   68.3%       51.1%   21.6%           0.235
``u_ingress.south_sample``              80     0.449   68.3%       50.4%   20.8%           0.226
``u_list.entry_second_power[*]``        55     0.174   68.3%       98.8%   69.3%           0.172
``u_list.entry_power[*]``               55     0.172   68.3%       98.7%   69.2%           0.170
``u_list.entry_metric[*]``              50     0.154   68.3%       98.7%   69.2%           0.152
``u_picker.group_second_metric``        40     0.149   68.3%       96.9%   67.4%           0.145
``u_list.entry_fraction[*]``            40     0.118   68.3%       98.7%   69.2%           0.117
``u_fine_queue.slot_second_alignment``  35     0.114   68.3%       97.9%   68.4%           0.111
``u_fine_queue.slot_alignment``         35     0.109   68.3%       97.8%   68.3%           0.106
``u_picker.group_best_metric``          40     0.163   68.3%       57.6%   28.1%           0.094
``u_list.entry_second_alignment[*]``    25     0.079   68.3%       98.7%   69.2%           0.078
``u_list.entry_alignment[*]``           25     0.075   68.3%       98.7%   69.2%           0.074
``u_control.tap_negate``                16     0.061   68.3%       100.0%  70.5%           0.061
``u_control.tap_enable``                16     0.060   68.3%       100.0%  70.5%           0.060
``u_control.cfg_pattern_registered``    16     0.060   68.3%       100.0%  70.5%           0.060
``u_fine_queue.head_cycle``             18     0.060   68.3%       98.7%   69.2%           0.059
======================================  =====  ======  ==========  ======  ==============  ==========

In the partition, 73 of the 105 groups (929 flops, 3.10 mW) hold in at
least 95% of the cycles. Of the 9.059 mW of flop clock pins, 5.457 mW is
spent in clocked cycles in which the flop's group holds.

=====================================================  =====  ======  ==========  ======  ==============  ==========
Register group                                         Flops  mW      Clock runs  Holds   Holds, clocked  mW x holds
=====================================================  =====  ======  ==========  ======  ==============  ==========
``u_merge.entry_q[*]``                                 370    0.696   39.8%       97.6%   37.2%           0.679
``u_merge.cand_data_q``                                296    0.637   39.8%       97.1%   36.8%           0.619
``u_report_store.hold_data_q[*]``                      320    0.639   39.8%       95.2%   34.8%           0.608
``gen_window[*].u_window_control.dropped_q``           64     0.342   100.0%      100.0%  100.0%          0.342
``gen_window[*].u_window_control.strobe_errors_q``     64     0.342   100.0%      100.0%  100.0%          0.342
``gen_window[*].u_window_control.queue_full_count_q``  64     0.330   100.0%      99.9%   99.9%           0.330
``gen_window[*].u_window_control.completed_q``         64     0.327   100.0%      99.9%   99.9%           0.327
``gen_window[*].u_window_control.sequence_q``          48     0.242   100.0%      99.9%   99.9%           0.242
``gen_window[*].u_window_control.list_lost_q``         64     0.317   100.0%      68.1%   68.1%           0.216
``gen_window[*].u_window_control.age_q``               72     0.374   100.0%      51.1%   51.1%           0.191
``gen_window[*].u_window_control.spacing_q``           32     0.171   100.0%      100.0%  100.0%          0.171
``gen_window[*].u_window_control.ratio_q``             32     0.171   100.0%      100.0%  100.0%          0.171
``gen_window[*].u_window_control.phase_preset_q``      32     0.141   100.0%      99.9%   99.9%           0.141
``gen_window[*].u_window_control.fraction_q``          32     0.141   100.0%      99.9%   99.9%           0.141
``u_ahb_slave.read_data_q`` (HCLK)                     32     0.136   100.0%      98.3%   98.3%           0.133
``u_report_store.rpt_data_q``                          64     0.139   39.8%       95.2%   34.8%           0.132
``u_report_store.high_pin_q``                          64     0.131   39.8%       97.6%   37.2%           0.128
``u_report_store.high_data_q``                         64     0.130   39.8%       97.6%   37.2%           0.127
``u_report_store.low_pin_q``                           64     0.128   39.8%       97.6%   37.2%           0.125
``u_report_store.low_data_q``                          64     0.126   39.8%       97.6%   37.2%           0.123
``u_ahb_slave.write_data_q`` (HCLK)                    20     0.087   100.0%      100.0%  100.0%          0.087
``u_merge.best_spacing_q[*]``                          40     0.077   39.8%       99.8%   39.4%           0.077
``u_merge.operand_cycle_a_q``                          18     0.037   39.8%       95.3%   34.9%           0.035
``u_merge.operand_cycle_b_q``                          18     0.037   39.8%       92.9%   32.5%           0.035
``u_report_store.dropped_q``                           16     0.034   39.8%       100.0%  39.6%           0.034
=====================================================  =====  ======  ==========  ======  ==============  ==========

In the top, 127 of the 156 groups (2,634 flops, 6.14 mW) hold in at least
95% of the cycles. Of the 7.154 mW of flop clock pins, 6.493 mW is spent in
clocked cycles in which the flop's group holds.

What the figures mean
---------------------

The partition spends 12.2 mW of its 19.6 mW in its clock network: 3.14 mW
in the tree below the regional gate and 9.06 mW in the flops' clock pins.
The gate is already closed outside windows, so this is power in the 68% of
cycles in which a window or drain runs. The correlator's datapath
(``partial_sum``, ``correlation``, ``metric``, ``history`` and the two
sample registers) changes in about half of all cycles, that is in about
seven of ten clocked cycles, and carries most of the register data and
combinational power. The candidate list, the fine-timing queue slots, the
candidate stream register ``u_control.cand_data``, the ring's read data
register and the configuration copies in ``u_control`` hold in 95% to 100%
of the cycles while they are clocked in 68%.

The top's own cells take 11.03 mW, of which 10.50 mW is the clock network:
0.25 mW of trunk, 3.09 mW of tree and 7.15 mW of flop clock pins. Of this,
4.80 mW is on the ungated LCLK branch, where window control's 628 flops
sit. Its counters and window settings (``dropped_q``,
``strobe_errors_q``, ``queue_full_count_q``, ``completed_q``,
``sequence_q``, ``spacing_q``, ``ratio_q``, ``phase_preset_q`` and
``fraction_q``, 2.21 mW) hold in at least 99.9% of the cycles and are
clocked in every one. The store branch takes 4.76 mW. There the merge
buffer ``entry_q``, ``cand_data_q``, and the store's ``hold_data_q``,
``rpt_data_q`` and four SRAM pin and data registers (2.63 mW) hold in 95%
to 98% of the cycles and are clocked in 40%.

The partitions are 78.64 mW of the top's 89.67 mW. A saving in the
partition counts four times at the top, once the top counts the new
partition's own run. A 10% saving in the partition alone gives 7.86 mW at
the top, and the top's own cells must give the remaining 1.10 mW (10% of
their 11.03 mW).

Misses and limits
-----------------

* The activity is from a run without cell delays, so glitch power in the
  correlator's adders is not in any figure.
* The top counts the partition at 19.660 mW from release 2.0's testbench,
  where run power-1 gives 19.624 mW with release 2.1's. The energies differ
  by 0.02%, the workloads by 120 ns.
* Hold shares come from the RTL run, clock shares from the gate-level run,
  which counts 118 cycles more. The spare flops are in no RTL register and
  have no hold share.
* The split of logic cells over units follows the netlist's structure. It
  was not checked against a run with per-unit activity.

Rerunning
---------

The breakdown of each level, with the hold counts (``BUILD`` is release
2.1's build folder and ``POWER`` the sign-off folder of run power-1):

.. code-block:: text

   python3 scripts/hold_share.py --level port --simulate DIR --output port_hold.tsv
   python3 scripts/hold_share.py --level top --vcd DIR/workload.vcd --output top_hold.tsv
   python3 scripts/power_breakdown.py --instances POWER/power/instances.tsv \
       --activity POWER/activity/activity.tcl --netlist BUILD/drd_port/final.v \
       --report POWER/report.json --hold port_hold.tsv
   python3 scripts/power_breakdown.py --instances BUILD/signoff/drd_top_eco/power/instances.tsv \
       --activity BUILD/signoff/drd_top_eco/activity/activity.tcl --netlist BUILD/drd_top_eco/final.v \
       --report BUILD/signoff/drd_top_eco/report.json \
       --macro drd_port=BUILD/signoff/drd_port/report.json --hold top_hold.tsv

``--simulate`` builds the testbench as ``tb/run.sh`` does, with tracing on
and a dump module bound into ``drd_tb`` that writes the VCD of
``drd_tb.dut`` (88 MB, outside the repository), and runs ``+test=workload``
with seed 1. The breakdown exits 1 when the unit or class rows miss the
level's ``power_mw`` by more than 0.5%, and 2 when an input line cannot be
read.

Observations for the power specification
----------------------------------------

* Baselines: ``drd_port`` 19.624 mW, 1,473.10 nJ over 75,065 ns (run
  power-1), ``drd_top_eco`` 89.671 mW, 6,731.13 nJ over 75,065 ns (run
  signoff-12). 10% is 1.962 mW and 8.967 mW.
* The clock network is 62% of the partition's power (tree 16.0%, flop clock
  pins 46.2%) and 95% of the top's own.
* A flop costs 20.3 fJ per clock transition at both levels, about 5.0 uW
  when clocked in every LCLK cycle.
* Flop clock pins in clocked cycles in which the group holds: 5.46 mW in the
  partition, 6.49 mW in the top.
* Window control's ungated counters and settings, 2.21 mW, hold in at least
  99.9% of the cycles.
* The merge buffer, ``cand_data_q`` and the store's buffer, read and pin
  registers, 2.63 mW, hold in 95% to 98% of the cycles and are clocked in
  40%.
* In the partition the list, fine-timing queue, candidate stream, ring read
  and configuration registers hold in 95% to 100% of the cycles and are
  clocked in 68%. The correlator datapath changes in about half of all
  cycles.
* The partitions are 87.7% of the top's figure, so the top's 10% needs
  about 10% from both the partition and the top's own cells.
