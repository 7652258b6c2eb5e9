Power baseline
==============

This record is a draft. The figures below come from the release 1.2 build's
sign-off runs of the engine, the edge unit and the base top, whose logic is
release 1.0's, and they will be replaced by those of the release 1.3 step 1
``make signoff``. Every register file figure rests on the typical-only Liberty
view of the register files, so it is an estimate, and so is every sum that
holds one.

The baseline is the decoder's power at the sustained workload, the figure that
the power recovery of step 2 must lower. You write its tables from the build
of a ``make signoff`` with ``make power-baseline``, which runs
``scripts/power_baseline.py`` and leaves them in
``build/power_baseline/figures.rst``. The script stops on a missing file,
figure, section or line that it cannot read, and ``make power-baseline-test``
sees it stop on a report without ``power_mw``, a garbled line of a power
table, a power table without one of the netlist's cells and an activity
without a register file's clock (5 of 5 passed on this build).

Decoder power
-------------

Sign-off counts a partition at the top by the ``macro_mw`` of the top's
configuration: 31.3 mW for each engine and 13.1 mW for the edge unit, their
logic from their own runs plus 3 mW for each register file, the figure that
the drop limit assumes. The top's power table gives each partition 0 W, and
its macro power, 138.3 mW, is exactly 4 x 31.3 + 13.1. The top's own cells are
therefore its power less its macro power, and the decoder is four times the
engine's run, plus the edge unit's run, plus the top's own cells. No partition
is counted twice, and every register file is counted at its Liberty power. The
script stops when the macro power differs from ``macro_mw`` times the
partitions that the top holds.

.. list-table:: Decoder power on ldpc_top (mW)
   :header-rows: 1

   * - Part
     - Sign-off run
     - Copies
     - Power a copy
     - Logic
     - Register files
     - Power
   * - Window engine
     - ldpc_engine
     - 4
     - 43.957
     - 65.223
     - 110.604
     - 175.827
   * - Edge unit
     - ldpc_edge
     - 1
     - 20.641
     - 4.071
     - 16.570
     - 20.641
   * - Top's own cells
     - ldpc_top
     - 1
     - 11.128
     - 11.128
     - 0.000
     - 11.128
   * - Decoder
     -
     -
     -
     - 80.422
     - 127.174
     - 207.596
   * - ldpc_top's own figure, partitions at macro_mw
     - ldpc_top
     - 1
     - 149.428
     - 11.128
     - 138.300 (partitions)
     - 149.428


The decoder draws 207.6 mW, of which the 23 register files take 127.2 mW
(61%). The engine's figure is that of u_engine_0, the copy that its design
file names. The release 1.2 tops, whose power tables are not in this build,
recorded 149.829 mW (base) and 149.875 mW (reduced) with the same
``macro_mw``, which puts the decoder at 208.0 mW on both.

Levels
------

.. list-table:: Sign-off power at the workload (mW)
   :header-rows: 1

   * - Level
     - Verdict
     - Power
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Window (ns)
   * - ldpc_engine
     - PASS
     - 43.957
     - 36.562
     - 6.719
     - 0.676
     - 3.097
     - 7.463
     - 5.745
     - 27.651
     - 6238.4
   * - ldpc_edge
     - PASS
     - 20.641
     - 18.939
     - 1.314
     - 0.388
     - 1.077
     - 2.098
     - 0.895
     - 16.570
     - 6238.4
   * - ldpc_top
     - PASS
     - 149.428
     - 6.719
     - 4.407
     - 0.003
     - 2.281
     - 5.740
     - 3.107
     - 138.300
     - 6238.4


The engine's and the edge unit's macro power is their register files' power.
The top's split by kind covers its own cells alone, and its macro power is the
partitions' ``macro_mw``. Sign-off leaves glitches out, because the activity
comes from a run without cell delays.

Largest contributors
--------------------

Synthesis flattens each level, so about 26,000 of the engine's cells carry no
hierarchical name. A named cell joins its group by its instance name, by the
rules below. An unnamed gate joins the group of the named registers, macros
and ports that its output reaches through other unnamed gates, with its power
split evenly among them. A gate that feeds a register file, a partition or an
output port goes instead to the groups of the named cells that drive it, since
its logic belongs to whatever produces the data. An input port counts there as
the port group (Link and port registers in the engine, Port buffers
elsewhere). In the engine, the read rotators lie between the message
selection's registers and the lanes' registers, so a gate that feeds a lane
register from a message selection register counts as a rotator. Registers are
the flip-flops of the group, whose power includes their clock pins. Each
table's groups add up to the level's power table, which is the report's power
less ``macro_mw``.

.. list-table:: ldpc_engine, power by group
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it registers (mW)
     - Share (%)
   * - Register files
     - 361
     - 27.651
     - 0.000
     - 62.9
   * - Lane logic
     - 6873
     - 3.528
     - 1.861
     - 8.0
   * - Clock tree
     - 342
     - 3.100
     - 0.000
     - 7.1
   * - Check-state banks
     - 5584
     - 2.302
     - 2.236
     - 5.2
   * - Own and return message selection
     - 5890
     - 1.680
     - 0.732
     - 3.8
   * - Link and port registers
     - 3053
     - 1.573
     - 1.070
     - 3.6
   * - Rotators
     - 4008
     - 1.493
     - 0.606
     - 3.4
   * - Check update
     - 13030
     - 1.321
     - 0.000
     - 3.0
   * - Schedule and roles
     - 1046
     - 0.685
     - 0.575
     - 1.6
   * - Retired least and known parity
     - 2989
     - 0.624
     - 0.384
     - 1.4
   * - Other
     - 0
     - 0.000
     - 0.000
     - 0.0
   * - Sum
     - 43178
     - 43.957
     -
     - 100.0


.. list-table:: Group rules of ldpc_engine
   :header-rows: 1

   * - Group
     - Instance names
     - Unnamed gates feeding it go to
   * - Register files
     - ``^u_\w+\.u_macro(_\d+)?$``
     - its sources
   * - Clock tree
     - ``^clkbuf_|_gate\.u_cell$``
     - Clock tree
   * - Check-state banks
     - ``^u_check_bank\.old_state``
     - Check-state banks
   * - Check-state banks
     - ``^u_check_bank\.new_state``
     - Check update
   * - Retired least and known parity
     - ``^u_check_bank\.g_retired_row|^u_parity\.``
     - Retired least and known parity
   * - Rotators
     - ``^u_own_write\.``
     - Rotators
   * - Own and return message selection
     - ``^u_(own|return)_read\.``
     - Own and return message selection
   * - Lane logic
     - ``^g_lane\[\d+\]\.u_lane\.``
     - Lane logic
   * - Schedule and roles
     - ``^u_schedule\.|^(step_start|valid|first|oldest|erased|retire|offset|bank|in_\w+|own_row_[ab]|coupled_row)[\[$]``
     - Schedule and roles
   * - Link and port registers
     - ``^(fwd_in_word|fwd_in_beat|fwd_out_\w+|ret_in|load_(word|address|write)|retire_\w+)[\[$]``
     - Link and port registers
   * - Rotators
     - gates feeding Lane logic from Own and return message selection
     - Rotators
   * - Link and port registers
     - input ports, where a gate's sources count
     - its sources


In the engine, the five register files take 27.7 mW of 44.0 mW. Of its own
logic, 16.3 mW, the lanes take 3.5 mW, the clock tree 3.1 mW and the
check-state registers 2.3 mW. The rotators take 1.5 mW and the check update
1.3 mW.

.. list-table:: ldpc_edge, power by group
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it registers (mW)
     - Share (%)
   * - Register files
     - 195
     - 16.570
     - 0.000
     - 80.3
   * - Input register and quantizer
     - 3338
     - 1.216
     - 0.665
     - 5.9
   * - Clock tree
     - 78
     - 1.077
     - 0.000
     - 5.2
   * - Interval counters
     - 2289
     - 0.555
     - 0.548
     - 2.7
   * - Syndrome and uncorrected flag
     - 2591
     - 0.547
     - 0.357
     - 2.6
   * - Load master
     - 582
     - 0.267
     - 0.220
     - 1.3
   * - Retire receiver
     - 713
     - 0.267
     - 0.194
     - 1.3
   * - Decision output
     - 424
     - 0.141
     - 0.114
     - 0.7
   * - Other
     - 50
     - 0.000
     - 0.000
     - 0.0
   * - Sum
     - 10261
     - 20.641
     -
     - 100.0


.. list-table:: Group rules of ldpc_edge
   :header-rows: 1

   * - Group
     - Instance names
     - Unnamed gates feeding it go to
   * - Register files
     - ``^u_\w+\.u_macro(_\d+)?$``
     - its sources
   * - Clock tree
     - ``^clkbuf_|_gate\.u_cell$``
     - Clock tree
   * - Input register and quantizer
     - ``^u_input\.``
     - Input register and quantizer
   * - Load master
     - ``^u_load\.``
     - Load master
   * - Retire receiver
     - ``^u_retire\.``
     - Retire receiver
   * - Syndrome and uncorrected flag
     - ``^u_syndrome\.``
     - Syndrome and uncorrected flag
   * - Interval counters
     - ``^u_counters\.``
     - Interval counters
   * - Decision output
     - ``^u_output\.``
     - Decision output
   * - Port buffers
     - input ports, where a gate's sources count
     - its sources


.. list-table:: ldpc_top, power by group
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it registers (mW)
     - Share (%)
   * - Clock tree
     - 265
     - 2.281
     - 0.000
     - 20.5
   * - Input pipeline
     - 2611
     - 1.144
     - 0.805
     - 10.3
   * - Forward rotator 1
     - 1505
     - 1.028
     - 0.631
     - 9.2
   * - Forward rotator 3
     - 1528
     - 0.969
     - 0.558
     - 8.7
   * - Forward rotator 2
     - 1458
     - 0.894
     - 0.551
     - 8.0
   * - Forward rotator 0
     - 1496
     - 0.883
     - 0.550
     - 7.9
   * - Return rotator 1
     - 1612
     - 0.717
     - 0.471
     - 6.4
   * - Return rotator 3
     - 1630
     - 0.701
     - 0.459
     - 6.3
   * - Return rotator 0
     - 1445
     - 0.662
     - 0.461
     - 5.9
   * - Return rotator 2
     - 1486
     - 0.650
     - 0.450
     - 5.8
   * - Output pipeline
     - 1198
     - 0.429
     - 0.331
     - 3.9
   * - Load broadcast
     - 689
     - 0.397
     - 0.187
     - 3.6
   * - Retire select
     - 521
     - 0.163
     - 0.096
     - 1.5
   * - Sequencer
     - 311
     - 0.121
     - 0.108
     - 1.1
   * - Register block
     - 843
     - 0.087
     - 0.080
     - 0.8
   * - Reset synchronizers
     - 20
     - 0.004
     - 0.004
     - 0.0
   * - Port buffers
     - 18
     - 0.000
     - 0.000
     - 0.0
   * - Partitions, counted by macro_mw
     - 16
     - 0.000
     - 0.000
     - 0.0
   * - Other
     - 1
     - 0.000
     - 0.000
     - 0.0
   * - Sum
     - 18653
     - 11.128
     -
     - 100.0


.. list-table:: Group rules of ldpc_top
   :header-rows: 1

   * - Group
     - Instance names
     - Unnamed gates feeding it go to
   * - Partitions, counted by macro_mw
     - ``^u_engine_\d+$|^u_edge$``
     - its sources
   * - Clock tree
     - ``^clkbuf_|_gate\.u_cell$``
     - Clock tree
   * - Forward rotator 0
     - ``^u_fwd_rot_0\.``
     - Forward rotator 0
   * - Forward rotator 1
     - ``^u_fwd_rot_1\.``
     - Forward rotator 1
   * - Forward rotator 2
     - ``^u_fwd_rot_2\.``
     - Forward rotator 2
   * - Forward rotator 3
     - ``^u_fwd_rot_3\.``
     - Forward rotator 3
   * - Return rotator 0
     - ``^u_ret_rot_0\.``
     - Return rotator 0
   * - Return rotator 1
     - ``^u_ret_rot_1\.``
     - Return rotator 1
   * - Return rotator 2
     - ``^u_ret_rot_2\.``
     - Return rotator 2
   * - Return rotator 3
     - ``^u_ret_rot_3\.``
     - Return rotator 3
   * - Sequencer
     - ``^u_sequencer\.``
     - Sequencer
   * - Input pipeline
     - ``^u_input_pipe\.``
     - Input pipeline
   * - Output pipeline
     - ``^u_output_pipe\.``
     - Output pipeline
   * - Load broadcast
     - ``^u_load_broadcast\.``
     - Load broadcast
   * - Retire select
     - ``^u_retire_select\.``
     - Retire select
   * - Register block
     - ``^u_register(s|_port)\.``
     - Register block
   * - Reset synchronizers
     - ``^u_(reg_)?rst_sync\.``
     - Reset synchronizers
   * - Port buffers
     - input ports, where a gate's sources count
     - its sources


The top's own 11.1 mW is mostly its eight rotators with their two register
ranks, 6.5 mW together, of which 4.1 mW is the ranks, and its clock tree, 2.3
mW. The partitions' row holds the five partitions, which the top's table gives
no power, and eleven buffers that carry partition outputs to other partitions
or to the top's ports.

Register files
--------------

The two Liberty views charge energy as below. Each view charges 1.345 pJ at
every edge of rclk and of wclk, in every state, so each clock pin draws 2.69
mW at 1 GHz whether or not its port is enabled, and a macro draws 5.38 mW with
both clocks running. The enables, addresses, data and mask bits each take
0.013 pJ a transition, and leakage is 128.9 uW in every state. The two views
give the same energies. The project's models in ``models/`` hold no power.

.. list-table:: Register file energy as the Liberty views charge it
   :header-rows: 1

   * - View
     - Pin
     - Kind
     - Energy a transition (pJ)
     - Condition
   * - fakeregfile_128x64
     - rclk
     - clock
     - 1.345
     - every state
   * - fakeregfile_128x64
     - wclk
     - clock
     - 1.345
     - every state
   * - fakeregfile_128x64
     - wen_in
     - input
     - 0.013
     - every state
   * - fakeregfile_128x64
     - ren_in
     - input
     - 0.013
     - every state
   * - fakeregfile_128x64
     - raddr_in[]
     - input
     - 0.013
     - every state
   * - fakeregfile_128x64
     - waddr_in[]
     - input
     - 0.013
     - every state
   * - fakeregfile_128x64
     - wdata_in[]
     - input
     - 0.013
     - (! (wen_in) )
   * - fakeregfile_128x64
     - wdata_in[]
     - input
     - 0.013
     - (wen_in)
   * - fakeregfile_128x64
     - wmask_in[]
     - input
     - 0.013
     - every state
   * - fakeregfile_128x64
     - whole cell
     - leakage
     - 128.9 uW
     - every state
   * - fakeregfile_64x64
     - rclk
     - clock
     - 1.345
     - every state
   * - fakeregfile_64x64
     - wclk
     - clock
     - 1.345
     - every state
   * - fakeregfile_64x64
     - wen_in
     - input
     - 0.013
     - every state
   * - fakeregfile_64x64
     - ren_in
     - input
     - 0.013
     - every state
   * - fakeregfile_64x64
     - raddr_in[]
     - input
     - 0.013
     - every state
   * - fakeregfile_64x64
     - waddr_in[]
     - input
     - 0.013
     - every state
   * - fakeregfile_64x64
     - wdata_in[]
     - input
     - 0.013
     - (! (wen_in) )
   * - fakeregfile_64x64
     - wdata_in[]
     - input
     - 0.013
     - (wen_in)
   * - fakeregfile_64x64
     - wmask_in[]
     - input
     - 0.013
     - every state
   * - fakeregfile_64x64
     - whole cell
     - leakage
     - 128.9 uW
     - every state


At the workload, sign-off's internal power of each macro is its two clocks'
energy plus that of ren_in and wen_in, to within 1%, which the script checks.
Sign-off's figure holds none of the energy that the views give the address,
data and mask buses, 0.065 to 0.294 mW a macro at this activity, listed in the
last column.

.. list-table:: Register file power at the workload, one copy of each level (mW)
   :header-rows: 1

   * - Level
     - Instance
     - View
     - rclk
     - wclk
     - Enables
     - Output nets
     - Leakage
     - Sign-off total
     - Address and data pins, not in sign-off's figure
   * - ldpc_engine
     - u_coupled_sign.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.018
     - 0.129
     - 5.528
     - 0.168
   * - ldpc_engine
     - u_llr_high.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.000
     - 0.016
     - 0.129
     - 5.525
     - 0.110
   * - ldpc_engine
     - u_llr_low.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.000
     - 0.036
     - 0.129
     - 5.545
     - 0.109
   * - ldpc_engine
     - u_own_sign.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.023
     - 0.129
     - 5.532
     - 0.294
   * - ldpc_engine
     - u_posterior.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.000
     - 0.012
     - 0.129
     - 5.521
     - 0.294
   * - ldpc_edge
     - u_decisions.u_macro
     - fakeregfile_64x64
     - 2.690
     - 2.690
     - 0.007
     - 0.014
     - 0.129
     - 5.529
     - 0.065
   * - ldpc_edge
     - u_stage_high.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.000
     - 0.006
     - 0.129
     - 5.515
     - 0.154
   * - ldpc_edge
     - u_stage_low.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.000
     - 0.017
     - 0.129
     - 5.526
     - 0.153


The accesses come from the workload's activity in the sign-off run: the
fraction of cycles in which ren_in or wen_in is high, times the run's cycles.
They are cross-checked against the schedule in the RTL and in the
specification's section Window schedule. Every count is a whole number of the
schedule's bursts: 52 issue bursts of 72 in u_engine_0, 14 loads and 12
retires of 36, and in the edge unit 53 positions staged and 48 retired and
sent out. The run's rates lie below a steady step's because the 1.2 run had no
power window, so the run's 6,238 cycles, about 65 steps, include reset, the
window's fill and its drain. The clock in idle cycles is each clock pin's
power in the cycles in which its enable is low, at the run's rates and at the
steady schedule's.

.. list-table:: Register file accesses at the workload, one copy of each level
   :header-rows: 1

   * - Level
     - Instance
     - Reads a step, run
     - Reads a step, schedule
     - Read bursts in the run
     - Writes a step, run
     - Writes a step, schedule
     - Write bursts in the run
     - Clock in idle cycles, run (mW)
     - Clock in idle cycles, schedule (mW)
   * - ldpc_engine
     - u_coupled_sign.u_macro
     - 57.6
     - 72
     - 52.00 x 72
     - 57.6
     - 72
     - 52.00 x 72
     - 2.151
     - 1.345
   * - ldpc_engine
     - u_llr_high.u_macro
     - 57.6
     - 72
     - 52.00 x 72
     - 7.8
     - 9
     - 14.00 x 36
     - 3.548
     - 3.110
   * - ldpc_engine
     - u_llr_low.u_macro
     - 57.6
     - 72
     - 52.00 x 72
     - 7.8
     - 9
     - 14.00 x 36
     - 3.548
     - 3.110
   * - ldpc_engine
     - u_own_sign.u_macro
     - 57.6
     - 72
     - 52.00 x 72
     - 57.6
     - 72
     - 52.00 x 72
     - 2.151
     - 1.345
   * - ldpc_engine
     - u_posterior.u_macro
     - 6.6
     - 9
     - 12.00 x 36
     - 57.6
     - 72
     - 52.00 x 72
     - 3.579
     - 3.110
   * - ldpc_edge
     - u_decisions.u_macro
     - 11.8
     - 16
     - 48.00 x 16
     - 13.3
     - 18
     - 48.00 x 18
     - 4.676
     - 4.427
   * - ldpc_edge
     - u_stage_high.u_macro
     - 29.4
     - 36
     - 53.00 x 36
     - 29.4
     - 36
     - 53.00 x 36
     - 3.734
     - 3.362
   * - ldpc_edge
     - u_stage_low.u_macro
     - 29.4
     - 36
     - 53.00 x 36
     - 29.4
     - 36
     - 53.00 x 36
     - 3.734
     - 3.362


.. list-table:: Register file bursts, from the RTL's schedule
   :header-rows: 1

   * - Macro
     - Read burst
     - Write burst
   * - ldpc_engine.u_llr_low
     - 72 accesses, issue, 2 passes of 36 columns, 1 a step
     - 36 accesses, a position's load, 0.25 a step
   * - ldpc_engine.u_llr_high
     - 72 accesses, issue, 2 passes of 36 columns, 1 a step
     - 36 accesses, a position's load, 0.25 a step
   * - ldpc_engine.u_own_sign
     - 72 accesses, issue, 2 passes of 36 columns, 1 a step
     - 72 accesses, sign write, 2 passes, 1 a step
   * - ldpc_engine.u_coupled_sign
     - 72 accesses, issue, 2 passes of 36 columns, 1 a step
     - 72 accesses, sign write, 2 passes, 1 a step
   * - ldpc_engine.u_posterior
     - 36 accesses, a position's retire, 0.25 a step
     - 72 accesses, decision write, 2 passes, 1 a step
   * - ldpc_edge.u_stage_low
     - 36 accesses, a position's load, 1 a step
     - 36 accesses, a position's input beats, 1 a step
   * - ldpc_edge.u_stage_high
     - 36 accesses, a position's load, 1 a step
     - 36 accesses, a position's input beats, 1 a step
   * - ldpc_edge.u_decisions
     - 16 accesses, a position's output beats, 1 a step
     - 18 accesses, a retire, 2 columns a word, 1 a step


.. list-table:: Register files in the decoder (mW)
   :header-rows: 1

   * - Level
     - Copies
     - Macros
     - Sign-off power
     - Clock in idle cycles, run
     - Clock in idle cycles, schedule
   * - ldpc_engine
     - 4
     - 20
     - 110.604
     - 59.909
     - 48.081
   * - ldpc_edge
     - 1
     - 3
     - 16.570
     - 12.145
     - 11.152
   * - Decoder
     -
     - 23
     - 127.174
     - 72.054
     - 59.233


Of the decoder's 127.2 mW in register files, the views charge 72.1 mW at the
run's rates, and 59.2 mW at the steady schedule, to clock edges in cycles
without an access. That is the most that gating a macro's clocks by its
enables can save as these views charge it. Gating the enables alone saves
nothing, since the clock pins carry the energy in every state. The llr and
posterior macros write or read in one step of four, and the edge unit's macros
use at most 36 cycles of 96, so most of that energy lies there.

Workload
--------

The workload is the case in ``tests/cases/workload``, the run that each design
file selects and each configuration's power window. Step 2 keeps all three
unchanged, and its record compares their digests with these.

.. list-table:: Workload case
   :header-rows: 1

   * - File
     - Lines
     - SHA-256
   * - ``tests/cases/workload/config.hex``
     - 8
     - ``67e474f1f5e4cecb144d7c98dea2e7531d08da96312cbe5910900fa80c2920cb``
   * - ``tests/cases/workload/counters.hex``
     - 21
     - ``662ea1cb6d72d183855f22bf3342f6d861327ce95ac2a127552061923992aa4d``
   * - ``tests/cases/workload/expected.hex``
     - 767
     - ``d0d706d2d1cbd6f141872021fb1af127db6e728b5fc422e77c0bdb272212348a``
   * - ``tests/cases/workload/input.hex``
     - 1908
     - ``dde851cdd8492c67c2d46139536c09ffd52c8c28ab1221d8f235c7f7366d53fd``
   * - ``tests/cases/workload/retire.hex``
     - 1728
     - ``d86fbf54b06580426c753ada7c2c68ace8ecc9ba41a0bc885dcff0dfcc4dc97b``


.. list-table:: Workload run in each design file
   :header-rows: 1

   * - Design file
     - Run
     - Defines
     - SHA-256
   * - ``designs/ldpc_edge.json``
     - ``+test=workload``
     - none
     - ``572c9350f8fc3c7f559f287e3933c54edfa3a298449ecc18e5b8622b33afd86e``
   * - ``designs/ldpc_engine.json``
     - ``+test=workload``
     - none
     - ``c18b9598ac13ff692b15b74be17cfde12509cf4776a586d0405892b9936593c9``
   * - ``designs/ldpc_top.json``
     - ``+test=workload``
     - none
     - ``a420f423791c24addfb2287c7a77db1b5b90732c4e343c927482d7d82e3f5495``
   * - ``designs/ldpc_top_metal.json``
     - ``+test=workload``
     - none
     - ``497dbc0255e31d60dd9dd60bb0b0644acd77affeee6f8e3b9392649473e95112``
   * - ``designs/ldpc_top_reduced_metal.json``
     - ``+test=workload``
     - LDPC_OUTLINE_REDUCED
     - ``79e98c18b6132dde3f2f2bde867c73e1272e7c806a44bde4171a8a23d3ef767d``
   * - ``designs/ldpc_top_snapshot.json``
     - ``+test=workload``
     - none
     - ``d96eef7ac027dea4c4ba7767506efeac21e33e316913b8a7cc0084a1d30f50fb``


.. list-table:: Power window of each configuration
   :header-rows: 1

   * - Configuration
     - Design file
     - Run
     - From
     - To
     - SHA-256
   * - ``signoff/ldpc_edge.toml``
     - ``designs/ldpc_edge.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``a5c8afc0a7f017701fe919ecc3ca88b510fbc3494fc3a8479a9c6a77e369ab11``
   * - ``signoff/ldpc_engine.toml``
     - ``designs/ldpc_engine.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``fc54f0bb165f88e500c12982b5eea5285daf36358d4e33e287cd3548d535fd80``
   * - ``signoff/ldpc_top.toml``
     - ``designs/ldpc_top.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``f41656c0183f4b9f3d68e83b5853e3a681ae4b0f6f80f31a64f358443640d126``
   * - ``signoff/ldpc_top_metal.toml``
     - ``designs/ldpc_top_metal.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``2162c134e86bcfc199fa44de127c58033f0ccb444059a14f75385ffe7e7a0e69``
   * - ``signoff/ldpc_top_reduced.toml``
     - ``designs/ldpc_top.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``7968f44363adc6d5a9e2e7795023d2148e213264bb67b103371983e066b18c8c``
   * - ``signoff/ldpc_top_reduced_metal.toml``
     - ``designs/ldpc_top_reduced_metal.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``6cedf90a31f75ccd89d93d289aa86cda4c9dfe24757594f223c4ddc4b61e6da7``
   * - ``signoff/ldpc_top_reduced_snapshot.toml``
     - ``designs/ldpc_top_snapshot.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``c08d5837899ee7a5a0229123d54d2b2acc9533b75317bc305025c573dc909d59``
   * - ``signoff/ldpc_top_snapshot.toml``
     - ``designs/ldpc_top_snapshot.json``
     - ``+test=workload``
     - none, the whole run
     - none, the whole run
     - ``da0c3e39a57da33291965592d056bf2c75782f06b59b0375a8be6b6af0e75679``


No configuration of release 1.2 sets a window, so its power averages the whole
run of 6,238 ns with reset and the window's fill. The bench prints its steady
span as FIGURE lines, 1,110 to 5,526 ns in every level's run, and step 1 sets
every window to it, so its figures will cover 4,416 ns of steady steps.

Drop against release 1.2
------------------------

``make drop-compare`` runs ``scripts/drop_compare.py``, which reads each top's
``ir`` items in its ``report.json`` and its drop map in
``build/signoff/TOP/ir/``. It prints each rail's drop against release 1.2's
(0.97% / 0.81% on the base top, 0.82% / 0.83% on the reduced top), flags a
difference above 0.05 points, and lists each partition's node and the worst
cells of the map. It stops when the base or the reduced top is missing, and
``make drop-compare-test`` sees it flag and stop (4 of 4 passed). On this
build only the base top is present, so ``--tops ldpc_top`` was run::

  drop: ldpc_top VDD 0.802% (5.61 mV) at clkbuf_1_0_0_clk, release 1.2 0.97% (1.0 0.80%), -0.168 points FLAG
  drop: ldpc_top VSS 0.747% (5.23 mV) at clkbuf_1_0_0_clk, release 1.2 0.81% (1.0 0.75%), -0.063 points FLAG

Both flags are expected here, because this base top is release 1.0's layout,
and release 1.2's figures are those of its metal tops.

Not checked
-----------

The reduced tops are not in this build, so neither their decoder sums nor
their drop were produced. Only u_engine_0's power is measured, and the other
three engines are taken to draw the same. The register file figures rest on a
typical-only view and are estimates, and sign-off's figure leaves out the
views' bus pin energy. The groups of unnamed gates follow the rule above and
are not a synthesis of each unit alone.
