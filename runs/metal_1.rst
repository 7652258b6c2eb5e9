Metal ECO 1
===========

The first layouts of release 1.2 on both routed 1.1 tops, built with ``make
ldpc_top_metal-route ldpc_top_reduced_metal-route`` at four threads. Three
routed layouts were made. The third is the one that release 1.2 builds and
signs off (``runs/release_1_2.rst``).

Plan
----

``make REVISION-plan`` read each revision's routed 1.1 netlist. The reference
netlist of the patched RTL matched the routed one on every read data register
with the register joined to a read access, on 2,048 patterns. Among the routed
nets that depend on the address alone, exactly two pairs decode 0x04; the one
nearest spare_20 is ``_07654_`` (0x00 to 0x0F) and ``snapshot__07822_`` (0x_4),
beside the register block at (19.4, 9.2) and (16.9, 11.1) um. Every bit found an
inverter-driven input of the read multiplexer's last gates, except bit 5, whose
join is the read value itself at the read data flop's AO32. Those last gates lie
in the west strip, from y = 50 to 80 um, beside spare_21 to spare_23, and their
outputs already run about 60 um south to the read data flops. Both revisions
have the same gate names there.

The assignment of the base outline, with the half perimeter of each output net
from the cells' places and its routed length (``rewire/ldpc_top.lengths``); the
reduced outline's differs by its places and by ``plain_8`` and
``plain_8_inverse`` (spare_22's NOR2 and spare_23's inverter):

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 30 18

   * - Function
     - Spare gate
     - Place (um)
     - Inputs
     - Output, span / routed
   * - select_n
     - spare_20 NAND2x1
     - 22.7, 8.9
     - the two decode nets
     - 0.8 / 1.0 um
   * - select
     - spare_20 INVx2
     - 22.5, 9.4
     - select_n
     - 83.4 / 84.6 um
   * - join_0
     - spare_21 AOI22x1
     - 5.4, 54.5
     - bit 0's inverter input, term_0
     - 4.7 / 4.9 um
   * - join_1
     - spare_21 NAND2x1
     - 5.6, 54.8
     - bit 1's inverter input, term_1
     - 2.0 / 2.5 um
   * - plain_5
     - spare_21 NOR2x1
     - 5.1, 54.5
     - bit 5's read value, select
     - 0.7 / 1.1 um
   * - plain_5_inverse
     - spare_21 INVx2
     - 4.9, 55.1
     - plain_5
     - 61.1 / 61.2 um
   * - term_0
     - spare_22 AOI22x1
     - 3.0, 73.4
     - select, high
     - 21.3 / 21.2 um
   * - join_2
     - spare_22 NAND2x1
     - 5.7, 72.9
     - bit 2's inverter input, term_2
     - 3.6 / 3.6 um
   * - high
     - spare_22 INVx2
     - 5.8, 72.4
     - spare_22's tie
     - 3.9 / 3.4 um
   * - select_far
     - spare_22 BUFx2
     - 5.3, 73.4
     - select
     - 74.7 / 76.5 um
   * - join_3
     - spare_23 NAND2x1
     - 1.2, 93.2
     - bit 3's inverter input, term_3
     - 24.9 / 25.0 um
   * - term_3
     - spare_23 AOI22x1
     - 1.2, 93.4
     - select_far, spare_23's tie
     - 0.3 / 0.4 um
   * - term_1
     - spare_24 AOI22x1
     - 28.4, 120.2
     - select_far, spare_24's tie
     - 88.1 / 88.7 um
   * - term_2
     - spare_24 NAND2x1
     - 28.9, 120.4
     - select_far, spare_24's tie
     - 70.7 / 72.0 um

An AOI22 serves as a NAND with its B inputs left on the tie. 14 gates and 14 new
nets (440 um of half perimeter) on the base outline, 16 and 16 (523 um) on the
reduced. The planner simulated the patched netlist as built and with each of
the 16 metal revisions; every one read back.

Timing before detailed routing
------------------------------

``rewire/ldpc_top.grt_paths`` times each changed net on its global route at SS
and FF. The read value's paths through the joins carry the address of a read
and are held to 1.0 ns by the crossing's maximum delay. The term gates of bits
1 to 3 and the high net are constant, so no path runs through them. Setup slack
at SS of the worst path through each joined bit:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Bit
     - Base, global
     - Base, routed
     - Reduced, global
     - Reduced, routed
   * - 0
     - +133.1 ps
     - +154.7 ps
     - +192.7 ps
     - +168.2 ps
   * - 1
     - +132.7 ps
     - +160.9 ps
     - +185.4 ps
     - +163.7 ps
   * - 2
     - +132.2 ps
     - +147.6 ps
     - +198.4 ps
     - +172.2 ps
   * - 3
     - +80.1 ps
     - +118.2 ps
     - +137.2 ps
     - +115.4 ps
   * - 5
     - +219.1 ps
     - +208.8 ps
     - +223.6 ps
     - +257.4 ps
   * - 8
     -
     -
     - +118.0 ps
     - +71.7 ps

Routed figures are the flow's own, on extracted wires. Hold at FF through the
joins is at least +114.6 ps. No new net breaks a slew or capacitance limit, so
no spare buffer was needed on a long wire beyond select_far.

What failed first
-----------------

The first routed layouts joined bit 1 at spare_22's AOI22, a site away from its
multiplexer, and took bit 0's term at spare_21. Bit 1's address path then ran
about 40 um to spare_22 and back and was the worst of the change: +57.5 ps on
its global route and +66.6 ps routed on the base outline, +53.7 ps routed on the
reduced one. Joining bits 0 and 1 at spare_21 and moving bit 0's term to
spare_22 put the detour on bit 0's term instead, off the inverter input's data
path, and the worst path through the change rose to +118.2 ps (base, bit 3) and
+71.7 ps (reduced, bit 8).

Before that, the detailed router had routed the changed nets among the others'
wires as they stood. It met six violations in its first pass on the reduced
outline (two cut spacing on V3, a spacing on M2 and M4, two shorts on M4) and
cleared them by moving the wires of two nets that the patch does not touch,
``net6768`` and ``snapshot__00065_``. Marking every other net dont_touch for the
route changed nothing. ``metal/rewire.tcl`` now holds every other routed net as
a special net with its shapes as they stand, 21,873 on the base and 21,901 on
the reduced outline, routes the changed nets alone with no violation, and
``metal/splice.py`` takes only those into the 1.1 DEF.

Changes
-------

``build/REVISION/route/changes.txt`` of the third layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Reduced
   * - Components, pins and grid nets changed
     - 0
     - 0
   * - Nets added (mask_*)
     - 14
     - 16
   * - Nets rewired (joined, decode, spare ties)
     - 16
     - 17
   * - Nets rerouted that the patch does not touch
     - 0
     - 0
   * - GDS layers changed
     - 13: M1 to M7 and V1 to V6
     - The same

M1 changes only where a changed net enters a cell pin through V1. V0, M8, M9,
V7, V8 and every layer of the cells and partitions are unchanged. The maps are
``runs/release_1_2_changes.png`` and ``runs/release_1_2_reduced_changes.png``.
