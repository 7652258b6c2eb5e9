Power baseline
==============

The baseline is the decoder's power at the sustained workload in release 1.3
step 1, the figure that the power recovery of step 2 must lower. Its figures
come from the sign-off runs of commit 2cdd36c of all five configurations
(ldpc_engine, ldpc_edge, ldpc_top, ldpc_top_reduced and
ldpc_top_reduced_metal), each SIGNOFF PASS, with the power window on the
workload's steady span. Each configuration was signed off on its own in the
working build, and every repository file that the five reports list as an
input equals that commit's. The clean ``make signoff`` of commit 035c557, run
release_1_3_2 (``runs/release_1_3_1.rst``), gave the same figures in all five
reports, and its ``make power-baseline`` wrote these tables byte for byte.
Every register file figure rests on the typical-only
Liberty view of the register files, so it is an estimate, and so is every sum
that holds one.

You write the tables from the build of a sign-off with ``make
power-baseline``, which runs ``scripts/power_baseline.py`` and leaves them in
``build/power_baseline/figures.rst``. The script stops on a missing file,
figure, section or line that it cannot read, and ``make power-baseline-test``
sees it stop on a report without ``power_mw``, a garbled line of a power
table, a power table without one of the netlist's cells and an activity
without a register file's clock (5 of 5 passed on this build). Run again on
this build, ``make power-baseline`` wrote the same 20 tables byte for byte.

Decoder power
-------------

Sign-off counts a partition at the top by the ``macro_mw`` of the top's
configuration: 33.3 mW for each engine and 13.0 mW for the edge unit, their
logic from their own runs over the steady span plus 3 mW for each register
file, the figure that the drop limit assumes. The top's power table gives each
partition 0 W, and its macro power, 146.2 mW, is exactly 4 x 33.3 + 13.0. The
top's own cells are therefore its power less its macro power, and the decoder
is four times the engine's run, plus the edge unit's run, plus the top's own
cells. No partition is counted twice, and every register file is counted at
its Liberty power. The script stops when the macro power differs from
``macro_mw`` times the partitions that the top holds.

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
     - 46.025
     - 73.378
     - 110.722
     - 184.100
   * - Edge unit
     - ldpc_edge
     - 1
     - 20.627
     - 4.043
     - 16.584
     - 20.627
   * - Top's own cells
     - ldpc_top
     - 1
     - 12.494
     - 12.494
     - 0.000
     - 12.494
   * - Decoder
     -
     -
     -
     - 89.915
     - 127.306
     - 217.221
   * - ldpc_top's own figure, partitions at macro_mw
     - ldpc_top
     - 1
     - 158.694
     - 12.494
     - 146.200 (partitions)
     - 158.694

.. list-table:: Decoder power on ldpc_top_reduced (mW)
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
     - 46.025
     - 73.378
     - 110.722
     - 184.100
   * - Edge unit
     - ldpc_edge
     - 1
     - 20.627
     - 4.043
     - 16.584
     - 20.627
   * - Top's own cells
     - ldpc_top_reduced
     - 1
     - 12.529
     - 12.529
     - 0.000
     - 12.529
   * - Decoder
     -
     -
     -
     - 89.951
     - 127.306
     - 217.256
   * - ldpc_top_reduced's own figure, partitions at macro_mw
     - ldpc_top_reduced
     - 1
     - 158.729
     - 12.529
     - 146.200 (partitions)
     - 158.729

.. list-table:: Decoder power on ldpc_top_reduced_metal (mW)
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
     - 46.025
     - 73.378
     - 110.722
     - 184.100
   * - Edge unit
     - ldpc_edge
     - 1
     - 20.627
     - 4.043
     - 16.584
     - 20.627
   * - Top's own cells
     - ldpc_top_reduced_metal
     - 1
     - 12.529
     - 12.529
     - 0.000
     - 12.529
   * - Decoder
     -
     -
     -
     - 89.951
     - 127.306
     - 217.256
   * - ldpc_top_reduced_metal's own figure, partitions at macro_mw
     - ldpc_top_reduced_metal
     - 1
     - 158.729
     - 12.529
     - 146.200 (partitions)
     - 158.729

The decoder draws 217.2 mW on the base top, of which the 23 register files take
127.3 mW (59%). The engine draws 46.0 mW a copy, the edge unit 20.6 mW and the
top's own cells 12.5 mW. The reduced top gives 217.3 mW, because its own cells
draw 12.529 mW against the base top's 12.494 mW, and its metal stage gives the
reduced top's figures to the last digit. The engine's figure is that of
u_engine_0, the copy that its design file names.

Four engines measured
---------------------

Each engine copy at the top sees its own traffic, so the decoder sum now takes
each of the four from its own power run. ``make power-engines`` writes, for
u_engine_1 to u_engine_3, a design file under ``build/power_engines/`` that
differs from ``designs/ldpc_engine.json`` in its bench instance alone, and a
configuration that differs from ``signoff/ldpc_engine.toml`` in its design file
alone. It then runs ``signoff run CONFIG --only power`` on each, which exports
the engine's routed layout, extracts it, runs the workload on its netlist and
writes the power figures and ``power/instances.tsv`` in about five minutes.
u_engine_0 stays the engine's own sign-off run.

The three runs were made on the layout of the release run release_1_3_2
(commit 035c557), copied into a scratch build, from a checkout of this
branch whose RTL, bench, constraints, design files and configurations equal
035c557's. Each run's report lists the same input digests as the engine's
sign-off report of release_1_3_2, layout, netlists and RTL included, apart
from its own design file and the GDS, which a power run does not read. Every
run has the same window, 4,416 ns from 1,110 ns.

.. list-table:: Engine copies at the workload, release_1_3_2 layout (mW)
   :header-rows: 1

   * - Copy
     - Power
     - Logic
     - Register files (estimate)
     - Clock
     - Sequential
     - Combinational
   * - u_engine_0
     - 46.025
     - 18.345
     - 27.680
     - 3.108
     - 7.991
     - 7.245
   * - u_engine_1
     - 46.064
     - 18.384
     - 27.680
     - 3.108
     - 8.009
     - 7.266
   * - u_engine_2
     - 46.018
     - 18.338
     - 27.680
     - 3.107
     - 7.988
     - 7.243
   * - u_engine_3
     - 46.020
     - 18.337
     - 27.682
     - 3.107
     - 7.983
     - 7.248

The four copies lie within 0.05 mW of each other, and their register files
within 0.002 mW. With them the decoder sum becomes the figure that step 2 is
measured against:

.. list-table:: Decoder power with four engines measured (mW)
   :header-rows: 1

   * - Top
     - Logic
     - Register files (estimate)
     - Decoder
     - One engine four times
   * - ldpc_top
     - 89.941
     - 127.307
     - 217.248
     - 217.221
   * - ldpc_top_reduced
     - 89.976
     - 127.307
     - 217.283
     - 217.256
   * - ldpc_top_reduced_metal
     - 89.976
     - 127.307
     - 217.283
     - 217.256

The measured sum is 0.027 mW above the sum with u_engine_0 taken four times,
and both round to 217.2 mW of decoder and 89.9 mW of logic on the base top.
``make check-power-targets`` prints this table for each top, and on this build
it fails both targets on every top, as step 1 must (217.2 mW against 173.7 mW,
and 89.9 mW against 85.4 mW).

Register file additions
-----------------------

Step 2's gated register files draw less than the 3 mW that the drop limit
assumes, so each partition's configuration will add, with ``[power]
macro_mw.MASTER``, the smallest figure that brings the master's lowest instance
to 3 mW. A power run of the edge unit on this layout with 0.5 mW added to
fakeregfile_128x64 and 0.25 mW to fakeregfile_64x64 showed how sign-off applies
the figure. The power and the macro power grow by exactly the instances times
the addition, and the power table, the internal, switching and leakage figures
and the activity stay as they were:

.. list-table:: Edge unit power run with and without the additions (mW)
   :header-rows: 1

   * - Figure
     - Without
     - With 2 x 0.5 + 1 x 0.25
   * - power_mw
     - 20.627
     - 21.877
   * - macro_power_mw
     - 16.584
     - 17.834
   * - internal, switching and leakage
     - 18.917, 1.322, 0.388
     - the same
   * - power/instances.tsv and activity
     - as in release_1_3_2
     - equal byte for byte

Every script that adds up the decoder therefore subtracts the instances times
the addition from each partition's power and macro power, and stops when the
rest differs from the power table by more than 0.01 mW, so that a wrong or
missing addition is found. ``make power-additions`` compares each partition's
configuration with the figures that its sign-off run needs, and ``make
power-additions-update`` runs each partition's power alone and writes them into
its configuration. On this build every register file draws 5.5 mW, so no
addition is needed and none is configured, and the check passes.

The tops charge each partition at its logic over the steady span plus 3 mW a
register file, which ``make check-top-macro-mw`` holds to 0.1 mW. It passes on
all three tops: 33.3 mW for the engine (18.345 mW + 5 x 3 mW) and 13.0 mW for
the edge unit (4.043 mW + 3 x 3 mW).

Register file clocks
--------------------

``make check-macro-clocks`` counts, for each register file of each
partition, the rising edges of rclk and wclk in the power window (toggle
density times window over two, from the activity of the partition's sign-off
run) against the cycles with ren_in or wen_in high (duty times the window's
cycles). They must differ by at most two, one access at each end of the
window. On this build all 16 pins fail, and the check says that every clock
pin rises in every cycle, 4,416 times, against 396 to 3,312 accesses. The
same script lists every clock gate's ENA duty with its gated clock's edges.
This build has the five check-state bank gates of the engine, whose GCLK edges
equal their enabled cycles exactly (361 for each retired row's gate and 92 for
the old-state gate), which shows that the count matches on a gated clock.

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
     - 46.025
     - 37.394
     - 7.956
     - 0.675
     - 3.108
     - 7.991
     - 7.245
     - 27.680
     - 4416.0
   * - ldpc_edge
     - PASS
     - 20.627
     - 18.917
     - 1.322
     - 0.388
     - 1.078
     - 2.084
     - 0.881
     - 16.584
     - 4416.0
   * - ldpc_top
     - PASS
     - 158.694
     - 7.236
     - 5.256
     - 0.003
     - 2.377
     - 6.344
     - 3.773
     - 146.200
     - 4416.0
   * - ldpc_top_reduced
     - PASS
     - 158.729
     - 7.239
     - 5.287
     - 0.003
     - 2.389
     - 6.355
     - 3.785
     - 146.200
     - 4416.0
   * - ldpc_top_reduced_metal
     - PASS
     - 158.729
     - 7.239
     - 5.287
     - 0.003
     - 2.389
     - 6.355
     - 3.785
     - 146.200
     - 4416.0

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
     - 27.680
     - 0.000
     - 60.1
   * - Lane logic
     - 6873
     - 4.157
     - 2.057
     - 9.0
   * - Clock tree
     - 342
     - 3.112
     - 0.000
     - 6.8
   * - Check-state banks
     - 5584
     - 2.372
     - 2.288
     - 5.2
   * - Own and return message selection
     - 5890
     - 1.975
     - 0.795
     - 4.3
   * - Link and port registers
     - 3053
     - 1.798
     - 1.154
     - 3.9
   * - Rotators
     - 4008
     - 1.790
     - 0.669
     - 3.9
   * - Check update
     - 13030
     - 1.667
     - 0.000
     - 3.6
   * - Schedule and roles
     - 1046
     - 0.751
     - 0.615
     - 1.6
   * - Retired least and known parity
     - 2989
     - 0.723
     - 0.413
     - 1.6
   * - Other
     - 0
     - 0.000
     - 0.000
     - 0.0
   * - Sum
     - 43178
     - 46.025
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

In the engine, the five register files take 27.7 mW of 46.0 mW. Of its own
logic, 18.3 mW, the lanes take 4.2 mW, the clock tree 3.1 mW and the
check-state banks 2.4 mW. The message selection takes 2.0 mW, the link and
port registers and the rotators 1.8 mW each, and the check update 1.7 mW.

.. list-table:: ldpc_edge, power by group
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it registers (mW)
     - Share (%)
   * - Register files
     - 195
     - 16.584
     - 0.000
     - 80.4
   * - Clock tree
     - 78
     - 1.078
     - 0.000
     - 5.2
   * - Input register and quantizer
     - 3338
     - 1.041
     - 0.619
     - 5.0
   * - Syndrome and uncorrected flag
     - 2591
     - 0.624
     - 0.368
     - 3.0
   * - Interval counters
     - 2289
     - 0.558
     - 0.549
     - 2.7
   * - Retire receiver
     - 713
     - 0.302
     - 0.203
     - 1.5
   * - Load master
     - 582
     - 0.286
     - 0.228
     - 1.4
   * - Decision output
     - 424
     - 0.155
     - 0.118
     - 0.7
   * - Other
     - 50
     - 0.000
     - 0.000
     - 0.0
   * - Sum
     - 10261
     - 20.627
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

In the edge unit, the three register files take 16.6 mW of 20.6 mW. Of its
own logic, 4.0 mW, the clock tree takes 1.1 mW and the input register and
quantizer 1.0 mW.

.. list-table:: ldpc_top, power by group
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it registers (mW)
     - Share (%)
   * - Clock tree
     - 226
     - 2.377
     - 0.000
     - 19.0
   * - Forward rotator 1
     - 1481
     - 1.184
     - 0.693
     - 9.5
   * - Forward rotator 3
     - 1512
     - 1.174
     - 0.651
     - 9.4
   * - Forward rotator 2
     - 1479
     - 1.039
     - 0.611
     - 8.3
   * - Forward rotator 0
     - 1495
     - 1.031
     - 0.605
     - 8.3
   * - Input pipeline
     - 2443
     - 1.028
     - 0.749
     - 8.2
   * - Return rotator 3
     - 1550
     - 0.807
     - 0.519
     - 6.5
   * - Return rotator 1
     - 1608
     - 0.798
     - 0.486
     - 6.4
   * - Return rotator 0
     - 1469
     - 0.731
     - 0.474
     - 5.9
   * - Return rotator 2
     - 1435
     - 0.721
     - 0.472
     - 5.8
   * - Load broadcast
     - 673
     - 0.469
     - 0.209
     - 3.8
   * - Output pipeline
     - 1192
     - 0.467
     - 0.341
     - 3.7
   * - Register block
     - 1699
     - 0.309
     - 0.278
     - 2.5
   * - Retire select
     - 525
     - 0.190
     - 0.104
     - 1.5
   * - Sequencer
     - 314
     - 0.129
     - 0.113
     - 1.0
   * - Reset synchronizers
     - 20
     - 0.004
     - 0.004
     - 0.0
   * - Port buffers
     - 21
     - 0.000
     - 0.000
     - 0.0
   * - Partitions, counted by macro_mw
     - 15
     - 0.000
     - 0.000
     - 0.0
   * - Other
     - 248
     - 0.036
     - 0.036
     - 0.3
   * - Sum
     - 19406
     - 12.494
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

The top's own 12.5 mW is mostly its eight rotators with their two register
ranks, 7.5 mW together, of which 4.5 mW is the ranks, and its clock tree, 2.4
mW. The partitions' row holds the five partitions, which the top's table gives
no power, and ten buffers and inverters that carry partition outputs to other
partitions or to the top's ports and draw only leakage. Other holds mostly the
224 spare cells, whose 30 spare flip-flops draw 0.036 mW.

.. list-table:: ldpc_top_reduced, power by group
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it registers (mW)
     - Share (%)
   * - Clock tree
     - 226
     - 2.389
     - 0.000
     - 19.1
   * - Forward rotator 1
     - 1481
     - 1.184
     - 0.693
     - 9.5
   * - Forward rotator 3
     - 1516
     - 1.176
     - 0.651
     - 9.4
   * - Forward rotator 2
     - 1481
     - 1.039
     - 0.611
     - 8.3
   * - Forward rotator 0
     - 1495
     - 1.031
     - 0.605
     - 8.2
   * - Input pipeline
     - 2459
     - 1.030
     - 0.749
     - 8.2
   * - Return rotator 3
     - 1550
     - 0.807
     - 0.519
     - 6.4
   * - Return rotator 1
     - 1608
     - 0.798
     - 0.486
     - 6.4
   * - Return rotator 0
     - 1469
     - 0.731
     - 0.474
     - 5.8
   * - Return rotator 2
     - 1438
     - 0.721
     - 0.472
     - 5.8
   * - Output pipeline
     - 1192
     - 0.484
     - 0.352
     - 3.9
   * - Load broadcast
     - 673
     - 0.470
     - 0.209
     - 3.7
   * - Register block
     - 1699
     - 0.309
     - 0.278
     - 2.5
   * - Retire select
     - 525
     - 0.190
     - 0.104
     - 1.5
   * - Sequencer
     - 314
     - 0.129
     - 0.113
     - 1.0
   * - Reset synchronizers
     - 20
     - 0.004
     - 0.004
     - 0.0
   * - Port buffers
     - 21
     - 0.000
     - 0.000
     - 0.0
   * - Partitions, counted by macro_mw
     - 15
     - 0.000
     - 0.000
     - 0.0
   * - Other
     - 248
     - 0.036
     - 0.036
     - 0.3
   * - Sum
     - 19431
     - 12.529
     -
     - 100.0

.. list-table:: ldpc_top_reduced_metal, power by group
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it registers (mW)
     - Share (%)
   * - Clock tree
     - 226
     - 2.389
     - 0.000
     - 19.1
   * - Forward rotator 1
     - 1481
     - 1.184
     - 0.693
     - 9.5
   * - Forward rotator 3
     - 1516
     - 1.176
     - 0.651
     - 9.4
   * - Forward rotator 2
     - 1481
     - 1.039
     - 0.611
     - 8.3
   * - Forward rotator 0
     - 1495
     - 1.031
     - 0.605
     - 8.2
   * - Input pipeline
     - 2459
     - 1.030
     - 0.749
     - 8.2
   * - Return rotator 3
     - 1550
     - 0.807
     - 0.519
     - 6.4
   * - Return rotator 1
     - 1608
     - 0.798
     - 0.486
     - 6.4
   * - Return rotator 0
     - 1469
     - 0.731
     - 0.474
     - 5.8
   * - Return rotator 2
     - 1438
     - 0.721
     - 0.472
     - 5.8
   * - Output pipeline
     - 1192
     - 0.484
     - 0.352
     - 3.9
   * - Load broadcast
     - 673
     - 0.470
     - 0.209
     - 3.7
   * - Register block
     - 1699
     - 0.309
     - 0.278
     - 2.5
   * - Retire select
     - 525
     - 0.190
     - 0.104
     - 1.5
   * - Sequencer
     - 314
     - 0.129
     - 0.113
     - 1.0
   * - Reset synchronizers
     - 20
     - 0.004
     - 0.004
     - 0.0
   * - Port buffers
     - 21
     - 0.000
     - 0.000
     - 0.0
   * - Partitions, counted by macro_mw
     - 15
     - 0.000
     - 0.000
     - 0.0
   * - Other
     - 248
     - 0.036
     - 0.036
     - 0.3
   * - Sum
     - 19431
     - 12.529
     -
     - 100.0

The reduced top's groups lie within 0.017 mW of the base top's, and its metal
stage's table equals the reduced top's.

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
data and mask buses, 0.088 to 0.365 mW a macro at this activity, listed in the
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
     - 0.023
     - 0.129
     - 5.533
     - 0.208
   * - ldpc_engine
     - u_llr_high.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.020
     - 0.129
     - 5.530
     - 0.134
   * - ldpc_engine
     - u_llr_low.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.045
     - 0.129
     - 5.555
     - 0.133
   * - ldpc_engine
     - u_own_sign.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.029
     - 0.129
     - 5.539
     - 0.365
   * - ldpc_engine
     - u_posterior.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.015
     - 0.129
     - 5.525
     - 0.365
   * - ldpc_edge
     - u_decisions.u_macro
     - fakeregfile_64x64
     - 2.690
     - 2.690
     - 0.009
     - 0.019
     - 0.129
     - 5.537
     - 0.088
   * - ldpc_edge
     - u_stage_high.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.007
     - 0.129
     - 5.517
     - 0.123
   * - ldpc_edge
     - u_stage_low.u_macro
     - fakeregfile_128x64
     - 2.690
     - 2.690
     - 0.001
     - 0.020
     - 0.129
     - 5.530
     - 0.122

The accesses come from the workload's activity in the sign-off run's window:
the fraction of cycles in which ren_in or wen_in is high, times the window's
cycles. They are cross-checked against the schedule in the RTL and in the
specification's section Window schedule. The window holds 4,416 cycles, exactly
46 steps, and the engine's counts are whole numbers of the schedule's bursts:
46 issue bursts of 72 in u_engine_0, 12 loads and 11 retires of 36. In the
edge unit, 46 positions were loaded, retired and sent out. The stage macros'
writes, 44.74 bursts of 36, are the one count that is not whole, so the
window's edges cut input bursts. The run's rates therefore match a steady
step's to within one access a step. The clock in idle cycles is each clock
pin's power in the cycles in which its enable is low, at the window's rates and
at the steady schedule's.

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
     - 72.0
     - 72
     - 46.00 x 72
     - 72.0
     - 72
     - 46.00 x 72
     - 1.345
     - 1.345
   * - ldpc_engine
     - u_llr_high.u_macro
     - 72.0
     - 72
     - 46.00 x 72
     - 9.4
     - 9
     - 12.00 x 36
     - 3.099
     - 3.110
   * - ldpc_engine
     - u_llr_low.u_macro
     - 72.0
     - 72
     - 46.00 x 72
     - 9.4
     - 9
     - 12.00 x 36
     - 3.099
     - 3.110
   * - ldpc_engine
     - u_own_sign.u_macro
     - 72.0
     - 72
     - 46.00 x 72
     - 72.0
     - 72
     - 46.00 x 72
     - 1.345
     - 1.345
   * - ldpc_engine
     - u_posterior.u_macro
     - 8.6
     - 9
     - 11.00 x 36
     - 72.0
     - 72
     - 46.00 x 72
     - 3.121
     - 3.110
   * - ldpc_edge
     - u_decisions.u_macro
     - 16.0
     - 16
     - 46.00 x 16
     - 18.0
     - 18
     - 46.00 x 18
     - 4.427
     - 4.427
   * - ldpc_edge
     - u_stage_high.u_macro
     - 36.0
     - 36
     - 46.00 x 36
     - 35.0
     - 36
     - 44.74 x 36
     - 3.390
     - 3.362
   * - ldpc_edge
     - u_stage_low.u_macro
     - 36.0
     - 36
     - 46.00 x 36
     - 35.0
     - 36
     - 44.74 x 36
     - 3.390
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
     - 110.722
     - 48.040
     - 48.084
   * - ldpc_edge
     - 1
     - 3
     - 16.584
     - 11.208
     - 11.152
   * - Decoder
     -
     - 23
     - 127.306
     - 59.248
     - 59.236

Of the decoder's 127.3 mW in register files, the views charge 59.2 mW to clock
edges in cycles without an access, at the window's rates as at the steady
schedule. That is the most that gating a macro's clocks by its enables can
save as these views charge it. Gating the enables alone saves nothing, since
the clock pins carry the energy in every state. The llr and posterior macros
write or read in one step of four, and the edge unit's macros use at most 36
cycles of 96, so most of that energy lies there.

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
     - LDPC_MASK_REVISION=32'h0000_0030
     - ``14b7348ba079176966005706fc836faed4831b70841714c4e96eb2167224b495``
   * - ``designs/ldpc_engine.json``
     - ``+test=workload``
     - LDPC_MASK_REVISION=32'h0000_0030
     - ``b8dd4cbaee6a711398271b82fded352ee4b1dd137581ab31395268f826553a88``
   * - ``designs/ldpc_top.json``
     - ``+test=workload``
     - LDPC_MASK_REVISION=32'h0000_0030
     - ``7a1cd730e996de7e38605c006a083fc8721caf611940f0616057a75830f114f0``
   * - ``designs/ldpc_top_reduced_metal.json``
     - ``+test=workload``
     - LDPC_MASK_REVISION=32'h0000_0130
     - ``2a6440317e89620e75176aa344bc568f6c7fd521a5f5f8f330d170066f13deaa``

Every design file now sets LDPC_MASK_REVISION, to 0x30 for the partitions and
the base top and to 0x130 for the reduced top's metal stage. The reduced top
signs off with the base top's design file.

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
     - FIGURE steady_from_ns (1110 ns in this build)
     - FIGURE steady_to_ns (5526 ns in this build)
     - ``ea2e81d12b7c6930ba4541a9b0c565039c6b3818dc1e390ad17ab205ff8af6b3``
   * - ``signoff/ldpc_engine.toml``
     - ``designs/ldpc_engine.json``
     - ``+test=workload``
     - FIGURE steady_from_ns (1110 ns in this build)
     - FIGURE steady_to_ns (5526 ns in this build)
     - ``7f727b61e28273d9581613db4c0000297c337e2faa5621127f042785882a2eca``
   * - ``signoff/ldpc_top.toml``
     - ``designs/ldpc_top.json``
     - ``+test=workload``
     - FIGURE steady_from_ns (1110 ns in this build)
     - FIGURE steady_to_ns (5526 ns in this build)
     - ``d0244d43417afa04f0de986381dd08402a10e5267952a7c8514e83f681e71e6d``
   * - ``signoff/ldpc_top_reduced.toml``
     - ``designs/ldpc_top.json``
     - ``+test=workload``
     - FIGURE steady_from_ns (1110 ns in this build)
     - FIGURE steady_to_ns (5526 ns in this build)
     - ``f4efcf7fbafbc03625310ed5c2d2e90429752485c6858c44518c3837b0809aa2``
   * - ``signoff/ldpc_top_reduced_metal.toml``
     - ``designs/ldpc_top_reduced_metal.json``
     - ``+test=workload``
     - FIGURE steady_from_ns (1110 ns in this build)
     - FIGURE steady_to_ns (5526 ns in this build)
     - ``2a7aeef89b30e705381e5597cd67bc99f99b8fe7c255b91a9ec855912e27bf1f``

Every configuration now sets its power window from the bench's FIGURE lines,
from steady_from_ns to steady_to_ns, which were 1,110 and 5,526 ns in every
level's run of this build. The figures therefore cover 4,416 ns of steady
steps, without reset or the decoding window's fill and drain. Release 1.2 set
no window, so its power averaged the whole run of 6,238 ns, and its decoder
figure of 208.0 mW on its tops is not directly comparable with these.

Drop against release 1.2
------------------------

``make drop-compare`` runs ``scripts/drop_compare.py``, which reads each top's
``ir`` items in its ``report.json`` and its drop map in
``build/signoff/TOP/ir/``. It prints each rail's drop against release 1.2's
(0.97% / 0.81% on the base top, 0.82% / 0.83% on the reduced top), flags a
difference above 0.05 points, and lists each partition's node and the worst
cells of the map. On this build it printed::

  drop: ldpc_top VDD 0.788% (5.52 mV) at clkbuf_leaf_144_clk, release 1.2 0.97% (1.0 0.80%), -0.182 points FLAG
  drop: ldpc_top VSS 0.923% (6.46 mV) at u_fwd_rot_0.rank_data[107]$_DFF_P_, release 1.2 0.81% (1.0 0.75%), +0.113 points FLAG
  drop: ldpc_top_reduced VDD 0.777% (5.44 mV) at clkbuf_leaf_144_clk, release 1.2 0.82% (1.0 0.82%), -0.043 points
  drop: ldpc_top_reduced VSS 0.928% (6.49 mV) at u_fwd_rot_0.rank_data[107]$_DFF_P_, release 1.2 0.83% (1.0 0.74%), +0.098 points FLAG
  drop compare: 4 rails differ from release 1.2 by more than 0.05 points

The reduced top's metal stage printed the reduced top's figures again. VDD is
lower than in release 1.2 on both tops, and VSS is higher.

Release 1.2's worst VDD, 0.97% at clkbuf_leaf_22_clk (28.5, 120.7), was a
single hot spot at the centre channel's west end, beside the edge unit, where
the release 1.1 ECO had placed part of the read copy. The new top is placed
afresh with the read copy in its RTL, and that region now reads 0.67% at worst.
Release 1.2's worst VSS, 0.81% at clkbuf_leaf_5_clk (5.6, 20.0) in the
south-west corner, now reads 0.56%. The new worst places lie elsewhere. On VDD
it is the centre channel east of the spine, at clkbuf_leaf_144_clk (213.6,
122.9). On VSS it is the spine, at a forward rotator's rank register beside
clkbuf_8_8__f_clk (165.6, 203.6) at its north end and at clkbuf_6_2_0_clk
(165.2, 69.1) at its south end. Buffers of the new clock tree stand there
beside the forward and return rotators' ranks, and the worst VSS pins are
mostly those buffers and rank registers.

The table gives the worst and the mean drop over the M1 cell pins of each
region in the base top's drop maps, against release 1.2's base top. It was
measured from the maps by hand.

.. list-table:: Sign-off drop of the base top by region (%)
   :header-rows: 1

   * - Region
     - Bounds (um)
     - Rail
     - Worst, 1.3
     - Mean, 1.3
     - Worst, 1.2
     - Mean, 1.2
   * - Centre channel, west end
     - 26 to 37 x 112 to 130
     - VDD
     - 0.67
     - 0.51
     - 0.97
     - 0.53
   * - Centre channel, east of the spine
     - 205 to 220 x 115 to 130
     - VDD
     - 0.79
     - 0.61
     - 0.68
     - 0.49
   * - Spine, north
     - 160 to 172 x 195 to 210
     - VSS
     - 0.92
     - 0.44
     - 0.62
     - 0.40
   * - Spine, south
     - 160 to 172 x 45 to 75
     - VSS
     - 0.91
     - 0.51
     - 0.69
     - 0.44
   * - South-west corner
     - 0 to 12 x 12 to 28
     - VSS
     - 0.56
     - 0.40
     - 0.81
     - 0.40
   * - Whole die
     -
     - VDD
     - 0.79
     - 0.26
     - 0.97
     - 0.24
   * - Whole die
     -
     - VSS
     - 0.92
     - 0.24
     - 0.81
     - 0.22

Across the die the mean drop rose by 0.02 points on each rail, and by 0.04 to
0.12 points in the three regions of the new worst places. The new top draws
more current than release 1.2's did. The partitions are charged 33.3 and 13.0
mW, against 31.3 and 13.1 mW in release 1.2, and the top's own cells draw 12.5
mW over the steady span against 11.5 mW over the whole run of release 1.2's
base top. Over the steady span, the cells placed in the two spine regions draw
19% and 16% more than release 1.2's cells there over its whole run. Every rail
stays well under the top's 2% share of the drop limit. The reduced top's
regions read within 0.01 points of the base top's.

``make drop-compare-test`` first passed 2 of 4 cases on this build. Its first
case expected the base top to flag VDD alone at a margin of 0.1 points, as
the release 1.0 top did, and both rails now differ by more (-0.182 and +0.113
points). Its last case deleted the map's lowest line and expected the script
to stop, but three pins share the worst VDD voltage here (a filler,
clkbuf_leaf_144_clk and rebuffer3343), so the report's figure stayed in the
map. Both misses lay in the test's inputs. The test now takes a margin between
the two rails' differences and removes every place within 0.05% of the worst
drop, and passes 4 of 4 (commit 8da3cc0).

The project's drop estimate (``make ldpc_top-ir ldpc_top_reduced-ir``) solves
the grid with sign-off's power of the top's cells and each partition at its
``macro_mw``, and gives the worst node of the top's cells and of each
partition's supply pins, as the record Drop estimate on sign-off's power
describes. It read the following, 1.29% at worst on the base top and 1.45% on
the reduced top.

.. list-table:: Drop estimate by group (% and mV)
   :header-rows: 1

   * - Group
     - Base, VDD
     - Base, VSS
     - Reduced, VDD
     - Reduced, VSS
   * - Top's cells
     - 0.97 (6.8)
     - 1.02 (7.1)
     - 0.97 (6.8)
     - 1.02 (7.1)
   * - u_edge
     - 1.01 (7.0)
     - 0.85 (6.0)
     - 1.01 (7.0)
     - 0.85 (6.0)
   * - u_engine_0
     - 1.29 (9.0)
     - 0.44 (3.1)
     - 1.29 (9.0)
     - 0.44 (3.1)
   * - u_engine_1
     - 1.16 (8.1)
     - 0.39 (2.7)
     - 1.36 (9.5)
     - 0.59 (4.1)
   * - u_engine_2
     - 0.52 (3.6)
     - 0.90 (6.3)
     - 0.54 (3.8)
     - 1.45 (10.1)
   * - u_engine_3
     - 0.62 (4.3)
     - 1.03 (7.2)
     - 0.62 (4.3)
     - 1.03 (7.2)

The estimate's worst top cell on VDD is clkbuf_leaf_36_clk (4.05, 224.37) at
the north-west corner, and on VSS clkbuf_6_2_0_clk (165.19, 69.12) in the
spine, on both tops. Every group stays under the 2% share.

Not checked
-----------

Only u_engine_0's power is measured, and the other
three engines are taken to draw the same. The other three were later measured
on the same layout (section Four engines measured), within 0.05 mW of
u_engine_0, and the baseline's own tables keep u_engine_0 four times. The
register file figures rest on a typical-only view and are estimates, and
sign-off's figure leaves out the views' bus pin energy. The groups of unnamed
gates follow the rule above and are not a synthesis of each unit alone. The drop estimate was not run on the
reduced top's metal stage, and the drop regions were measured by hand on the
base top and checked on the reduced top, with no script of the project.
The checks of the additions, the tops' charge, the targets and the register
file clocks have run on this build alone. Their count of a gated register
file clock has been seen on the check-state bank's gates and on doctored
activity, not yet on a gated register file.
