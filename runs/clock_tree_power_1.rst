Clock tree power 1
==================

The engine and the edge unit of release 1.3 step 2 (main at 3e33a52, with the
register-file clock gates and the logic clock gates) were laid out from
synthesis to the finished layout with ``make ldpc_engine-route
ldpc_edge-route`` at 6 threads, once as they stood and once with fuller leaves
in their clock trees. Each finished layout then ran sign-off's power, slack,
electrical and clocks checks (``signoff run signoff/PART.toml --only power``
and ``--only slack,electrical,clocks``). The top was neither rebuilt nor
signed off. Register files are counted at their typical-only view, so every
partition total here is an estimate. The tree figures below leave the
register files out.

You print a power run's tree by level and cell with ``python3
scripts/clock_tree_power.py FOLDER``, where FOLDER is a sign-off power run
(``build/signoff/PART``, which ``make clock-tree-power`` reads, or a folder
given with ``--out``). The script follows the tree from ``clk`` through its
buffers and clock gates, calls a buffer a leaf when it drives a register, and
calls it gated when its input toggles less often than the clock port. It stops
on a netlist without a tree, and on a buffer or gate that the power table or
the activity does not list. ``make clock-tree-power-test`` sees it read a small
made-up run and stop on five spoiled copies (7 of 7 passed).

Reading
-------

Before the change the engine's buffers drew 2.590 mW (0.884 internal, 1.706
switching) and its 20 clock gates 0.161 mW. The edge unit's buffers drew 0.802
mW and its 8 gates 0.046 mW. Split by whether a gate stands above them, the
engine's buffers read as follows:

.. list-table:: Engine tree before the change (mW)
   :header-rows: 1

   * - Level
     - Cell
     - Clock
     - Buffers
     - Registers or loads each
     - Internal
     - Switching
     - Internal each (uW)
   * - leaf
     - BUFx12f
     - free
     - 40
     - 26.7
     - 0.215
     - 0.352
     - 5.37
   * - leaf
     - BUFx12f
     - gated
     - 131
     - 28.3
     - 0.148
     - 0.281
     - 1.13
   * - leaf
     - BUFx8
     - free
     - 23
     - 25.8
     - 0.080
     - 0.183
     - 3.49
   * - leaf
     - BUFx6f
     - free
     - 56
     - 23.3
     - 0.156
     - 0.412
     - 2.79
   * - leaf
     - BUFx6f, BUFx4f
     - gated
     - 42
     - 12.5
     - 0.040
     - 0.083
     - 0.95
   * - upper
     - BUFx12f
     - free
     - 29
     - 5.5
     - 0.156
     - 0.261
     - 5.39
   * - upper
     - BUFx12f
     - gated
     - 27
     - 5.5
     - 0.036
     - 0.071
     - 1.34
   * - upper
     - BUFx8, BUFx6f, BUFx4f
     - free and gated
     - 29
     - 1.0 to 2.5
     - 0.052
     - 0.063
     - 0.5 to 3.3

A buffer's internal power follows its size once the clock runs freely: 5.4 uW
for BUFx12f, 3.5 for BUFx8, 2.8 for BUFx6f and 1.9 for BUFx4f, as the typical
Liberty gives for a rise and a fall of each cell on its two supply pins. The mean of
about 2.1 uW a leaf mixes these with the buffers behind gates, which toggle at
the gates' duty. The leaf nets' switching is mostly the registers' clock pins.
On the free leaves of the engine the extracted wires hold 4.3 fF a net against
25 registers of 0.48 fF. A register's own clock power hardly depends on the
slew at its pin (SDFHx1 draws within 2% of the same energy from 10 to 80 ps).
The tree's power can therefore be lowered by fewer buffers, and fuller leaves
cost nothing at the registers as long as the slew stays within the limit of
60 ps at the typical corner.

Attempts
--------

Each attempt was judged first at the clock tree stage. Only the last one of
each level was taken through routing and sign-off.

.. list-table:: Attempts at the clock tree stage
   :header-rows: 1

   * - Level
     - Attempt
     - Buffers (leaves)
     - Path depth
     - Registers' latency, SS
     - Worst register slew, SS
     - Tree wire
     - Setup WNS, SS
     - Outcome
   * - Engine
     - Before
     - 377 (304)
     - 6 to 8
     - 286.7 to 305.0 ps
     - 45.2 ps
     - 16,753 um
     - +16.2 ps
     -
   * - Engine
     - 1. No BUFx12f below the root
     - 602 (506)
     - 5 to 6
     - 296.4 to 324.5 ps
     - 41.3 ps
     - 17,837 um
     - +15.7 ps
     - Rejected
   * - Engine
     - 2. Leaves of up to 48 registers
     - 262 (203)
     - 5 to 7
     - 268.1 to 287.7 ps
     - 59.4 ps
     - 15,736 um
     - +19.3 ps
     - Kept
   * - Engine
     - 3. Leaves of up to 40 registers
     - 318 (255)
     - 5 to 6
     - 269.5 to 288.2 ps
     - 51.6 ps
     - 16,370 um
     - +3.6 ps
     - Not taken
   * - Edge unit
     - Before
     - 93 (59)
     - 8
     - 264.5 to 294.5 ps
     - 44.9 ps
     - 2,396 um
     - +21.1 ps
     -
   * - Edge unit
     - 1. Leaves of up to 40 registers
     - 74 (56)
     - 5 to 6
     - 216.3 to 231.6 ps
     - 43.7 ps
     - 2,327 um
     - +17.0 ps
     - Not taken
   * - Edge unit
     - 2. Leaves of up to 48 registers
     - 72 (57)
     - 5 to 6
     - 218.3 to 240.6 ps
     - 44.8 ps
     - 2,305 um
     - +27.7 ps
     - Kept

The first engine attempt took BUFx12f out of the buffer list below the root,
since a free BUFx8 had driven leaves as full as a free BUFx12f for two thirds
of its internal power. The tree builder instead filled BUFx6f leaves with 17
registers on average, so the tree grew to 602 buffers and came 10 ps later.
Filling the leaves (``clock_leaf_sinks`` in each partition's ``clock.tcl``,
which the clock tree stage passes on as the clustering size) did the reverse.
At 48 the engine lost 115 buffers, and one buffer from its
deepest path. At 40 it lost 59 buffers and
met setup by only 3.6 ps at this stage. The edge unit at 40 put BUFx12f on 34 of its
free leaves, where the tree before had BUFx8 on most of them, so it saved few
buffers at a higher cost each. At 48 it chose 39 BUFx8 leaves. Both levels therefore keep 48. The attempts that were not kept stand in
``runs/runs.csv`` as clock_tree_power_1_buffers and clock_tree_power_1_leaf40,
the layouts before the change as clock_tree_power_1_before, and the kept
layouts as clock_tree_power_1.

Results
-------

.. list-table:: Power at the workload, sign-off runs (mW)
   :header-rows: 1

   * - Figure
     - Engine before
     - Engine after
     - Edge unit before
     - Edge unit after
   * - Clock tree buffers
     - 2.590
     - 2.407
     - 0.802
     - 0.703
   * - Of that, internal
     - 0.884
     - 0.757
     - 0.295
     - 0.222
   * - Of that, switching
     - 1.706
     - 1.650
     - 0.507
     - 0.481
   * - Clock gates
     - 0.161
     - 0.160
     - 0.046
     - 0.044
   * - Sequential cells
     - 6.840
     - 6.817
     - 1.814
     - 1.804
   * - Logic (all but the register files)
     - 16.972
     - 16.769
     - 3.561
     - 3.444
   * - Partition, estimate
     - 32.656
     - 32.454
     - 8.936
     - 8.819

The engine's power before the change comes from a power run of main's layout
at 3e33a52, whose netlist equals this build's, and the edge unit's was measured
on this build. Every run counted the
same window, 1,110 to 5,526 ns. With four engines alike, the decoder's logic
falls by about 0.93 mW, from 83.9 to about 83.0 mW, as long as the top's own
cells stay as they are.

.. list-table:: Engine tree after the change (mW)
   :header-rows: 1

   * - Level
     - Cell
     - Clock
     - Buffers
     - Registers or loads each
     - Internal
     - Switching
   * - leaf
     - BUFx12f
     - free
     - 77
     - 38.2
     - 0.418
     - 0.949
   * - leaf
     - BUFx12f
     - gated
     - 112
     - 37.6
     - 0.138
     - 0.367
   * - leaf
     - BUFx8, BUFx6f
     - free and gated
     - 2
     - 21.0
     - 0.003
     - 0.008
   * - upper
     - BUFx12f
     - free
     - 23
     - 5.2
     - 0.125
     - 0.246
   * - upper
     - BUFx12f
     - gated
     - 26
     - 3.7
     - 0.036
     - 0.048
   * - upper
     - BUFx8, BUFx6f, BUFx4f
     - free and gated
     - 22
     - 1.0 to 2.2
     - 0.038
     - 0.033

.. list-table:: Edge unit tree before and after the change (mW)
   :header-rows: 1

   * - Level
     - Cell
     - Buffers before
     - Buffers after
     - Internal before
     - Internal after
     - Switching before
     - Switching after
   * - leaf
     - BUFx12f
     - 20
     - 10
     - 0.064
     - 0.020
     - 0.133
     - 0.042
   * - leaf
     - BUFx8
     - 29
     - 39
     - 0.102
     - 0.136
     - 0.239
     - 0.342
   * - leaf
     - BUFx6f
     - 2
     - 1
     - 0.006
     - 0.001
     - 0.015
     - 0.002
   * - upper
     - BUFx12f
     - 13
     - 9
     - 0.059
     - 0.038
     - 0.056
     - 0.049
   * - upper
     - BUFx8, BUFx6f, BUFx4f
     - 29
     - 13
     - 0.064
     - 0.027
     - 0.065
     - 0.046

Most of the engine's saving is internal power of the buffers that are gone.
The fuller leaves add wire, so switching falls less, by 0.056 mW. At the edge
unit the tree lost 20 of its 42 upper buffers, and two buffers from its
deepest path.

Timing and insertion
--------------------

Finished layouts (``build/PART/route``), timed on extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine before
     - Engine after
     - Edge unit before
     - Edge unit after
   * - Setup WNS at SS
     - +19.0 ps
     - +28.6 ps
     - +15.8 ps
     - +35.5 ps
   * - Hold WNS at FF
     - +9.3 ps
     - +9.9 ps
     - +11.0 ps
     - +11.1 ps
   * - Registers' mean arrival, SS / FF
     - 266.2 / 148.1 ps
     - 246.7 / 133.6 ps
     - 264.4 / 145.6 ps
     - 202.7 / 111.1 ps
   * - Latest register-file clock pin, SS / FF
     - 288.0 / 168.4 ps
     - 270.6 / 149.7 ps
     - 271.8 / 151.3 ps
     - 236.3 / 135.8 ps
   * - Farthest pin from the mean, SS / FF
     - +21.8 / +20.3 ps
     - +23.9 / +16.1 ps
     - +7.5 / +5.7 ps
     - +33.6 / +24.7 ps
   * - Hold buffers
     - 4,178
     - 3,727
     - 1,386
     - 1,551
   * - Hold buffers in front of register files
     - 118
     - 98
     - 9
     - 60
   * - Of those, under the top's M7 bands
     - 110
     - 95
     -
     -
   * - Cells
     - 43,190
     - 42,631
     - 10,234
     - 10,307
   * - Cell area
     - 6,219.5 um2
     - 6,172.3 um2
     - 1,391.9 um2
     - 1,392.0 um2
   * - Router markers
     - 0
     - 0
     - 0
     - 0

Step 1's register-file pins stood at 279.8 / 156.9 ps at the engine and 206.1 /
123.6 ps at the edge unit. The engine's pins are now within step 1's at both
corners, and the edge unit's are 36 ps earlier than before but still 30 / 12
ps later than step 1's. At the edge unit the whole tree came 62 ps earlier
while the register-file gates' inputs stayed balanced with the registers, so
the gates' own delay now shows as an offset of up to +33.6 ps at SS, and hold
repair put 60 buffers in front of the register files against 9. The edge unit
lies under no M7 band, so these do not add to the drop in the band channels.

.. list-table:: Sign-off checks on the finished layouts
   :header-rows: 1

   * - Figure
     - Engine before
     - Engine after
     - Edge unit before
     - Edge unit after
   * - slack, worst setup / hold
     - +17.4 / +9.2 ps
     - +36.0 / +9.5 ps
     - +14.8 / +10.7 ps
     - +33.1 / +11.2 ps
   * - clocks, worst register slew at TT (limit 60 ps)
     - 33.1 ps
     - 40.0 ps
     - 31.8 ps
     - 31.9 ps
   * - clocks, port register skew at SS (limit 50 ps)
     - 13.2 ps
     - 12.4 ps
     - 11.4 ps
     - 9.3 ps
   * - electrical, worst slew at SS (limit 320 ps)
     - 219.6 ps
     - 280.3 ps
     - 204.9 ps
     - 234.7 ps
   * - electrical
     - pass, 13 of 13
     - pass, 13 of 13
     - pass, 13 of 13
     - pass, 13 of 13

Every sign-off check that was run passed on both layouts. The fuller leaves
raised the engine's worst register clock slew at the typical corner from 33.1
to 40.0 ps, against the limit of 60 ps. The worst slew of any pin at SS is a
data pin on both layouts, and it rose at both, at the engine from 219.6 to
280.3 ps on a repair buffer's input (``rebuffer2933/A``).

The top
-------

Main's top (``build/ldpc_top`` at 3e33a52) was read but not changed, since its
clock settings belong to the top's own scripts, and no power run of it was
made. Its tree has 326 buffers for 3,931 sinks: 241 BUFx4f leaves at 13.4
registers each, 47 more leaves of other sizes, and 38 upper buffers, with
paths of 4 to 10 buffers. Its leaves are half as full as the partitions' were, so the same change
may pay there too, but it was not tried. The top leaves ``clock_leaf_sinks``
unset, so its clock tree stage gives the tree builder the same options as
before. The top was not rebuilt to confirm that it builds the same tree.

Not run
-------

The top, the partitions' views, flat timing across the hierarchy, the drop,
DRC, LVS and whole sign-off runs were not run. The four engine copies were not
measured one by one, and the decoder figure above takes the engine's change
four times. The top's configurations still charge each partition by its
earlier logic power (``macro_mw``), and they follow the partitions' new figures
only when they are renewed.
