Power of release 1.0
====================

The release-1.0 layout (commit 96135d1) takes 132.0 mW at tt_025C_1v80 in the
testbench's workload. Of this, 80.6 mW is the nine macros, and 42.0 mW of that
is the stated macro power of the limits, which nothing in the layout changes.
The flip-flops take 24.7 mW, the clock trees 18.1 mW and the rest of the logic
8.7 mW. Almost all of the flip-flop power is clock-pin power of registers that
reach the clock port without a gate, and the Liberty power of the macros is
counted on clock edges alone, whether a port is selected or not.

The figures come from sign-off's power check alone, run on the release build.

.. code-block:: text

   signoff run signoff/egret_cet.toml --only power -j 4 --out build/signoff/power_base
   PASS  power        4 of 4 items passed, 569 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=132.04

The check simulates the workload (``test=workload,sink=workload``) on the
final netlist for 3,432.7 us, with core_clk at 12.5 ns and in_clk at 13.672 ns,
and annotates 100% of 332,667 pins. Its activity is neither SAIF nor VCD. The
simulation counts each net's toggles and time high itself, and the check writes
them as a Tcl table of rate and duty for every pin (activity/activity.tcl),
which the timer reads. The enable duties below are those duties.

``make power-report POWER_RUN=build/signoff/power_base`` (power.mk) prints the
tables. scripts/power_report.tcl first takes the clock-pin internal power of
every flip-flop from the run's own database, parasitics, Liberty and activity,
with every other pin of the flip-flop held still at its duty.
scripts/power_report.py then reads the run's instances.tsv, its clock script's
groups, the activity table, the final netlist and DEF, and the macros' typical
Liberty. It fails on a missing file or section and on a line that it can't
read. It stops when its sums differ from the run's total by more than 0.1%, or
when instances.tsv holds fewer instances than the DEF. The same target cuts
instances.tsv short twice and requires both copies to fail:

.. code-block:: text

   power_report: build/power_report/cut_run/power/instances.tsv:357973: line cut short
   power_report: instances.tsv holds 299999 instances, the layout's DEF 635923

Groups and units
----------------

.. code-block:: text

   group                cells  internal mW  switching mW  leakage mW  total mW  run figure mW
   clock                 3628        7.197        10.875       0.000    18.072         18.072
   sequential           12958       23.976         0.740       0.000    24.716         24.716
   combinational       619328        2.833         5.843       0.000     8.677          8.677
   macro                    9       38.418         0.002       0.151    38.571
   stated macro power       9                                           42.000
   macro with stated        9                                           80.571         80.571
   total               635923       72.424        17.461       0.152   132.036        132.036

Synthesis leaves most logic cells without a hierarchical name, so each such
cell is counted with the unit of the nearest named cell that it feeds. Clock
tree cells stand in their own row, and the macros are at their Liberty power.

.. code-block:: text

   unit                            named cells  attributed cells   clock  sequential  combinational   macro  total mW
   u_core.u_equalizer                     1187              9760   0.000       3.945          0.813   0.000     4.759
   u_core.u_former                         312              4594   0.000       1.121          0.753   0.000     1.874
   u_core.u_interpolator                  4291             32924   0.055       8.386          3.301   0.000    11.741
   u_core.u_predictor                     2212             10672   0.071       5.718          2.211   0.000     8.000
   u_core.u_predictor grid macros            8                 0   0.000       0.000          0.000  35.493    35.493
   u_core.u_estimator                      815              6923   0.007       2.277          0.730   0.000     3.014
   u_fifo                                  744               366   0.034       0.234          0.094   0.000     0.362
   u_front                                 507              2227   0.000       1.673          0.235   0.000     1.907
   u_config                               1997              2236   0.229       0.307          0.141   3.078     3.754
   u_output                                877              2858   0.037       0.236          0.171   0.000     0.443
   u_core                                  633               775   0.029       0.820          0.157   0.000     1.006
   clock tree                             3453                 0  17.610       0.000          0.000   0.000    17.610
   the rest                                986                 0   0.000       0.000          0.073   0.000     0.073

Registers and clock gates
-------------------------

Traced back through buffers and inverters, the clock pins of 7,109 flip-flops
reach a clock port and those of 5,849 a clock gate, and none reaches anything
else. The netlist holds no edfxtp or sedfxtp, because the synthesis settings
withhold enable flip-flops (their scan version adds its select to every path).
An enable register is therefore a scan flip-flop with hold logic in front of D,
and synthesis marks it in the instance name ($_DFFE_). Such a flop costs about
as much as a plain one, and its clock pin is 97% of it (92% for a plain
flip-flop, whose data toggles more).

.. code-block:: text

   unit                   gated     mW  plain      mW  enable      mW  gated uW  plain uW  enable uW  enable clock uW
   u_core.u_interpolator   1856  0.175   1835   6.304     577   1.907      0.09      3.44       3.31             3.18
   u_core.u_predictor       112  0.000    305   1.184    1386   4.534      0.00      3.88       3.27             3.19
   u_core.u_equalizer         0  0.000    952   3.175     235   0.770         -      3.34       3.28             3.18
   u_core.u_estimator       170  0.065    153   0.552     490   1.660      0.38      3.61       3.39             3.33
   u_front                    0  0.000     38   0.129     469   1.544         -      3.39       3.29             3.21
   all                     5849  0.561   3707  12.931    3402  11.224      0.10      3.49       3.30             3.21

The 166 existing gates take 0.38 mW together. Behind the gates that open once a
slot (duty 0.114) a flip-flop costs about 0.43 uW, against 3.3 uW without a
gate. The gates of the class tables, thresholds, taps and waiting buffers open
in fewer than 1 in 10,000 cycles.

.. code-block:: text

   gate                                          cell  flops  enable duty  gate uW  flops uW
   u_core.u_interpolator.u_taps_gate.u_gate   sdlclkp_2    384      0.00003     2.21      0.05
   u_core.u_interpolator.u_ahead_gate.u_gate  sdlclkp_4    224      0.05588     2.99     60.07
   u_core.u_interpolator.u_behind_gate.u_gate sdlclkp_4    160      0.16750     5.56    102.99
   u_core.u_prepared_gate.u_gate              sdlclkp_4    104      0.11413     4.39     44.42
   u_core.u_estimator.u_carrier_gate.u_gate   sdlclkp_4     85      0.11172     3.66     34.28

Enable groups
-------------

For each enable flip-flop the report looks for a net within three cells of D,
taken back through buffers and inverters, that alone makes D equal Q at one
value. Where several do, the net with the lowest duty is kept, so the duty
bounds the register's own load rate from above and the saving from below. The
3,615 enable flip-flops form 117 groups, and 366 (1.1 mW of clock pins) have no
single such net, mostly because their load is an OR of selects spread over the
data multiplexer (u_front.stage_entry[0], the estimator's time_start sums and
the predictor's bank_data). The saving is the group's clock-pin power times one
minus the duty, less 2.32 uW for a gate. The largest groups are these.

.. code-block:: text

   unit                             main register                         enable                flops  enable duty  clock pins uW  saving uW
   u_core.u_equalizer               cell_estimate and 10 more             u_core.cell_slot[9]     209       0.1117         664.60     588.03
   u_core.u_predictor               span[0] and 8 more                    !_050236_               185       0.0000         588.09     585.78
   u_core.u_interpolator            base and 9 more                       u_core.cell_slot[18]    169       0.1117         537.23     474.89
   u_core.u_predictor and 1 more    u_core.u_estimator.lag_correlation    u_core.cell_slot[20]    157       0.1117         500.32     442.10
   u_core.u_predictor and 2 more    u_core.u_former.sample and 9 more     u_core.cell_slot[17]    131       0.1117         417.21     368.29
   u_core.u_predictor and 1 more    newer_grid and 4 more                 u_core.cell_slot[23]    124       0.1117         394.32     347.95
   u_core.u_predictor               lattice_value[0] and 4 more           _050230_                118       0.0000         375.16     372.85
   u_front                          stage_entry[1] and 1 more             !_012245_               114       0.9999         362.97      -2.29
   u_front                          entry                                 !_012117_               113       0.1141         359.26     315.94
   u_core.u_predictor               waiting_class and 3 more              u_core.cell_slot[30]    100       0.1117         317.93     280.09
   u_core.u_estimator               partner_power and 7 more              u_core.cell_slot[21]     99       0.1117         316.50     278.82
   u_core                           result                                u_core.entry_slot[48]    77       0.1141         244.87     214.61
   u_output                         co_data and 4 more                    !_001662_                51       0.1119         162.83     142.30
   u_core.u_predictor               u_grid_bank0_even.read_data           ...read_pending          32       0.0168         101.86      97.84

The report lists 63 groups, which save 8.34 mW, and all 117 groups save
8.46 mW. Most of it is in registers that load in one cycle of the eight-cycle
slot, on one bit of the core's slot counters (cell_slot, entry_slot). A duty
of 0.112 is one cycle in eight in the 89% of slots that carry a cell, and the
entry stages' 0.114 equals the 31,341 input words over the 274,614 core cycles
of the run. Ten groups with 1.7 mW of savings load
in fewer than 1 in 20,000 cycles of this workload (the predictor's lattice and
span registers and the estimator's carrier_ratio and report_data). A workload
with more pilots-only symbols loads them more often.

Clock trees
-----------

The level of a cell is the number of clock buffers, inverters and gates from
the port, the cell included. Sinks are clock pins of flip-flops and macros.

.. code-block:: text

   core_clk: 3338 cells, 17.743 mW, 12266 registers
   level  cells  gates  sinks     mW  main cells
   1-6        6      0      0  0.139  trunk, one clkbuf_8 and clkinv_8/clkinv_4 per level
   7-11      29      0      0  0.623  clkinv_8, clkinv_4
   12-13     50      0      0  0.748  clkbuf_8, clkbuf_4
   14        67     17      0  1.157  37 clkbuf_8, 13 clkbuf_4, 13 sdlclkp_4
   15       307    123     68  2.536  98 clkbuf_4, 62 sdlclkp_2, 52 sdlclkp_4
   16      1204     10   5011  7.195  947 clkbuf_4, 194 clkinv_4, 37 clkbuf_8
   17      1040      0   4349  4.161  691 clkbuf_4, 313 clkinv_4, 19 clkbuf_8
   18       635      0   2847  1.186  427 clkbuf_4, 200 clkinv_4, 8 clkbuf_8

   in_clk: 290 cells, 0.329 mW, 701 registers
   level  cells  gates  sinks     mW
   1-6        8      0      0  0.163
   7         19     16      0  0.060
   8-10     263      0    701  0.106

Every core_clk sink is 15 to 18 cells from the port. The first 13 levels are
85 cells and take 1.5 mW, and levels 16 to 18 take 12.5 mW, because that is
where the tree fans out to 12,207 clock pins. A shallower tree removes latency
more than power, and the power falls with the leaf load that gating removes.

Macros
------

The macros' typical Liberty (the kit's _TT_1p8V_25C views, which the run read
with only its output arcs changed) gives clk0 four internal_power groups, one
for each state of csb0 and web0, and clk1 two, for csb1. Every group holds the
same energy, so the power follows the clock edges alone, selected or not.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Conditions
     - Energy per edge (pJ)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - clk0
     - !csb0 & !web0, csb0 & !web0, !csb0 & web0, csb0 & web0
     - 13.8084 rise and fall
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - clk1
     - !csb1, csb1
     - 13.8084 rise and fall
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - clk0
     - as for the grid macro
     - 9.589466 rise and fall
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - clk1
     - as for the grid macro
     - 9.589466 rise and fall

Each energy times the pin's 160 million edges a second accounts for the whole
internal power of each macro, half on clk0 and half on clk1. Port 1 is never
selected, yet clk1 stays on core_clk. Port 0 of a grid macro is selected in
1.7% to 2.6% of cycles, and that of the coefficient macro in 0.15%. These
figures rest on typical-only SRAM views and are estimates.

.. code-block:: text

   instance                                    internal   clk0   clk1  Liberty mW  stated mW  csb0 low  web0 low  csb1 low
   u_config.u_coef_ram.u_ram                      3.069  1.534  1.534       3.078        2.0    0.0015    0.0009    0.0000
   u_core.u_predictor.u_grid_bank0_even.u_ram     4.419  2.209  2.209       4.437        5.0    0.0242    0.0075    0.0000
   u_core.u_predictor.u_grid_bank3_odd.u_ram      4.419  2.209  2.209       4.437        5.0    0.0180    0.0083    0.0000

What the figures support
------------------------

The macros' clocks are the largest single item. Because their Liberty follows
the clock, holding clk1 still on all nine macros would remove 19.2 mW, and
gating clk0 to the cycles that select port 0 would remove most of the other
19.2 mW (estimates, typical-only views). The read registers beside each macro
would then need their own balance against a gated clk0. Next come the enable
groups: gates on the slot-phase groups and on the groups that load rarely would
save up to 8.5 mW of the 11.2 mW that ungated enable flip-flops take, together
with part of the leaf buffers of the core_clk tree (levels 16 to 18, 12.5 mW),
which this report does not count. The 3,707 plain flip-flops (12.9 mW) load in
every cycle and need an RTL reason to be gated. The tree's depth costs little
power of its own.

Not checked
-----------

Glitch power is left out, as sign-off's note says, and only the tt corner and
the one workload were read. A duty is a fraction of time high from a simulation
without cell delays. The savings count only flip-flop clock pins, less a mean
gate, and leave out the hold logic that a gate removes and the tree cells
behind it. The enable of 366 enable flip-flops was not found, and a unit's
share of unnamed logic follows the nearest-sink rule. No change was built or
run through sign-off.
