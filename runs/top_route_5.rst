Top route 5
===========

The top of the second review's RTL (commit 9ab9344) on the views of engine
route 5 and edge route 2, run as ``make ldpc_top-route ldpc_top-ir
ldpc_top-route-picture`` and signed off whole with ``signoff run
signoff/ldpc_top.toml -j 6 --record``. The picture is ``top_route_5.png``: the
partitions, the top's wires on M6 (blue) and M7 (pink), and the six reserved
M7 bands, which hold none of them.

Cause
-----

The engine grew to 135.0 x 115.0 um with the retired least, so the floorplan
derived a die of 353.2 x 244.4 um from it. Three faults then showed on the
grown die.

- The ECO to the reduced outline stopped at once: its strip, 8% of the width
  rounded up to whole sites (28.296 um), reached 24 nm into u_engine_1. The
  floorplan had placed the west engines at 8% of the width without rounding,
  28.272 um on the track grid, and the east engines mirror them.
- The flat timing check found the top's registers 50.8 ps after the
  partitions' at SS (limit 30 ps), and a hold miss of -8.2 ps at FF on the
  input pipeline. The two delay buffers that the clock stage puts ahead of the
  top's registers had balanced the tree on the old die, and on the grown die
  they overshot.
- The drop estimate, ``make ldpc_top-ir``, read 2.29% on VDD and 2.65% on VSS
  against the top's 2% share (1.65% on the old die). The top's own cells in
  the south-west corner lie up to 40 um from a VSS bump, and the engines' new
  pin strips draw current at their outer edges.

Fix
---

- The west column takes the strip's width as the ECO cuts it, and the west
  engines start on the next track (``flow/ldpc_top/floorplan.tcl``), which
  stops on an engine in the strip. The east engines now end 24 nm short of the
  reduced edge.
- The clock stage puts no delay buffer ahead of the top's registers
  (``flow/ldpc_top/clock.tcl``).
- Three changes to the mesh were tried against the drop estimate. M8 and M9
  straps of 4 um stopped the grid generator (PDN-0107: M8 is at most 2 um
  wide). M8 straps of 2 um every 5.4 um in place of 10.8 read 1.87% and
  1.99%, but left 88 router markers, since M8 wider than 1 um needs 1 um of
  spacing along its runs. M8 straps of 1.7 um every 5.4 um route clean and
  read 2.02% on VDD and 1.94% on VSS, which stands as the best figure. The
  worst place is the clock tree's root buffer in the spine, and the south-west
  corner for VSS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Route 5
   * - Die
     - 344.5 x 238.4 um
     - 353.2 x 244.4 um
   * - Setup / hold slack at SS, router's
     - +153.7 / +29.4 ps
     - +150.1 / +31.9 ps
   * - Hold slack at FF, router's
     - +11.1 ps
     - +11.2 ps
   * - Flat timing, SS setup / FF hold
     - +48.7 / +10.2 ps (route 1)
     - +50.9 / +8.1 ps
   * - Skew between boundary registers, SS / FF
     - 27.8 / 17.5 ps (route 1)
     - 20.9 / 16.3 ps
   * - Global route overflow / router markers
     - 2 tracks / 0
     - 7 tracks / 0
   * - Top cells, cell area
     - 18,798, 2,804.9 um\ :sup:`2`
     - 19,014, 2,814.6 um\ :sup:`2`
   * - Drop estimate, VDD / VSS
     - 1.65% / 1.61%
     - 2.02% / 1.94%

Sign-off
--------

The whole run took about 29 minutes and ends SIGNOFF OPEN: 28 checks pass,
among them DRC, LVS, routing, slack, clocks, levels and the bench, and ir is
open on its two ``tool:`` rows. Setup slack is +147.8 ps at SS and hold slack
+8.1 ps at FF (+31.3 ps at SS), with 27.0 ps of clock skew, 15.2 ps at the
port registers and 27.3 ps of clock slew. Power is 144.5 mW. Sign-off's drop
lines::

  fail drop/VDD: 6.8071 % (at most 2), 47.6 mV at u_edge (17.416, 122.252)
  fail drop/VSS: 4.6116 % (at most 2), 32.3 mV at u_edge (14.716, 121.96)

The top's own cells drop 1.29% on VDD and 0.83% on VSS in the same run, read
from its voltage files. The flat timing check on this run passes its 30 items.

Not checked
-----------

Timing, power and drop through the register files rest on their typical-only
view and are estimates. Only one extraction rule set exists, so the SS, TT and
FF parasitics are the same.
