Engine route 4
==============

The window engine with thin M4 cross straps and short M5 straps beside the register
files' pins, run from synthesis as ``make LAYOUT_THREADS=4 ldpc_engine-route
ldpc_engine-views`` and signed off whole with ``signoff run signoff/ldpc_engine.toml``.

Cause
-----

Engine route 3 left the static drop at 1.69% on VDD and 2.13% on VSS, against the
partition's 1% share. A rerun of route 3's scripts gave the same figures. The worst
places were the register files' clock buffers. Each register file's two clock buffers,
the leaf clock buffer that drives them and the hold buffers on its inputs stand at its
pins, under a band. There the halo cuts the nearest strap of one supply, and the rails
run about 5 um to the next one, which is unfed. The current of the macro channel under
the second band climbs down 33 um of unfed straps to the rows below the macro row.

M4 straps as wide as the M5 straps did not fit beside the rails. The grid joins each rail
to every M5 strap of its net through a stack whose M4 pad is a 24 nm bar on the rail, and
a wide M4 strap needs 72 nm to it, which no 270 nm gap between two rails leaves. Laid
across that gap, the strap cut the stacks of the rail beside it, and the generator
stopped::

  [WARNING PDN-0178] Remaining channel (1.0800, 1.6110) - (130.5720, 2.7090) on M2 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

Laid on a rail of its own net, the strap left that rail without vias, because the
generator makes none between M2 and M4 along parallel wires::

  [WARNING PDN-0110] No via inserted between M2 and M4 at (1.0800, 1.6120) - (130.5720, 1.6280) on VSS

A static solve outside the flow, on route 3's placement with sign-off's instance power,
showed that sideways metal alone cannot close the drop. With every M5 strap fed as a pin
it still read 7.5 mV on VDD and 7.7 mV on VSS at the clock buffers, where the rails
between them and the next strap set the drop.

Fix
---

The grid gains two parts, both found by query from the rows, tracks, macros, blockages
and straps, so that they follow a larger netlist.

- Cross straps. A bus of two minimum-width M4 wires for each supply repeats every
  4.32 um, on the tracks that keep 58 nm to the rails, and joins every M5 strap that it
  crosses. The first try kept 48 nm, the M4 spacing to the pads. The router then found
  1,562 V4 cut spacing markers between the wires' cuts and those of the rail stacks.
- Pin strips. Short M5 straps 0.312 um wide stand every 0.675 um, alternating between the
  supplies, across the first 3.5 um beside each register file's pins and across the
  channel that no fed strap reaches. They run from 11 um below the macro row to the top
  of the grid, and an extra pass of the generator joins them to the rails and cross
  straps. Those in a feed gap become supply pins.

The edge unit's grid is built as before, and its floorplan DEF has the same supply wires
and pins as before this change.

The static solve, on this run's placement, read 13.5 / 18.3 mV for the old grid,
12.2 / 16.3 mV with the cross straps alone and 5.6 / 6.3 mV with the pin strips as well.
It reads 10 to 17% above sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Drop on VDD / VSS, sign-off
     - 1.69% / 2.13% (11.9 / 14.9 mV)
     - 0.68% / 0.79% (4.8 / 5.5 mV)
   * - Setup slack, func, SS / TT / FF
     - +44.1 / +117.4 / +151.0 ps
     - +46.0 / +121.8 / +152.0 ps
   * - Hold slack, func, SS / TT / FF
     - +17.9 / +17.5 / +10.2 ps
     - +17.4 / +17.3 / +9.8 ps
   * - Clock mean arrival at SS, skew, port skew
     - 260.9 ps, 18.4 ps, 7.8 ps
     - 235.0 ps, 11.9 ps, 5.9 ps
   * - Clock slew at TT
     - 28.1 ps
     - 32.5 ps
   * - Router markers / global-route overflow
     - 0 / 0 (31 tracks over the adjusted capacity)
     - 0 / 0 (99 tracks over the adjusted capacity, all on free tracks)
   * - Cells, cell area, utilization
     - 40,270, 5,837 um\ :sup:`2`, 51.3%
     - 39,571, 5,780 um\ :sup:`2`, 50.9%
   * - Supply pin shapes, VDD / VSS
     - 12 / 12
     - 14 / 13
   * - Power
     - 43.0 mW
     - 43.2 mW, 27.6 mW of it in the register files

Most of the added global-route congestion lies under the second band just below the
macro row, where the pin strips reach down. The whole run passed 27 checks, DRC, LVS,
grid, routing, slack, clocks and electrical among them. It failed only on the two rows
that signoff/pending still holds for the drop::

  pass drop/VDD: 0.68443 % (at most 1), 4.79 mV at clkbuf_macro_u_coupled_sign_u_macro_rclk5403 (73.71, 108.81)
  pass drop/VSS: 0.78857 % (at most 1), 5.52 mV at clkbuf_macro_u_coupled_sign_u_macro_wclk5404 (74.682, 109.08)
  fail pending/drop/VDD: nothing fails under the pending row ldpc_engine:ir:drop/VDD: remove the row
  fail pending/drop/VSS: nothing fails under the pending row ldpc_engine:ir:drop/VSS: remove the row

Not checked
-----------

The run was not recorded (``--record``), and the two rows of signoff/pending stay until
they are removed. The top was not rebuilt on the new views, whose abstract has three
more supply pin shapes. Paths and power through the register files rest on their
typical-only view and are estimates, so the drop is one too.
