Overflow of route 6
===================

The run table shows the global route overflow rising from engine_route_5 to
engine_route_6 (0 to 73 tracks) and from top_route_5 to top_route_6 (7 to 54
tracks). Detailed routing cleared both. This record finds where the overflow
sits and why it changed. It is a diagnosis only, so no design file was changed
and no partition was rebuilt.

Runs
----

Each route was built again from synthesis in a checkout of its own commit,
with a build folder of its own, as ``make LAYOUT_THREADS=4 SYNTH_THREADS=4
ldpc_engine-grt ldpc_top-grt``. That routes both partitions to their views
before the top reaches its global routing stage.

- Route 5: commit 99b8a9d, which records top_route_5. The engine's flow and RTL
  are those of b6761b3, which records engine_route_5.
- Route 6: commit ba16342, which records top_route_6. The engine's flow is that
  of 63ef440, which records engine_route_6.

Both rebuilds match their records. The routed engines have 43,050 and 43,173
cells (6,194.4 and 6,208.3 um\ :sup:`2`), the edge units 10,226 and 10,258, and
the top's global routing stage reads 7 and 54 tracks. The engine reads 112
tracks in route 5 and 73 in route 6.

Two more checkouts of ba16342 rebuilt only the top, from its floorplan to its
global routing stage, on other partition views (``make -o`` on the top's
netlist and the partitions' views). Run A used every view of route 5. Run B
used route 5's timing views with route 6's abstracts.

On each global routing database, ``scripts/congestion_layers.tcl`` wrote the
stage's route guides and routed the same placement a second time without
timing, which gives the router's table of overflow by layer. It runs in the
place-and-route tool with ``LEVEL``, ``FLOW_DIR``, ``BUILD_DIR``, ``THREADS``
and ``CONGESTION_OUT`` set. ``scripts/congestion_map.py`` then read each
congestion report, the stage's DEF, the LEF files and the guides, as in::

  python3 scripts/congestion_map.py build/ldpc_top/grt/ldpc_top.congestion \
    --def build/ldpc_top/grt/ldpc_top.def --lef TECH.lef --lef CELLS.lef ... \
    --lef build/ldpc_engine/views/ldpc_engine.lef \
    --lef build/ldpc_edge/views/ldpc_edge.lef \
    --guides build/congestion/ldpc_top.guide

Its tests (``tests/test_congestion_map.py --report REPORT``) passed on the
reports of both levels, and the map stopped on each spoiled copy: a gcell cut
short, a missing usage field, an empty box and a missing report.

Where the overflow sits
-----------------------

Every figure counts tracks over the adjusted capacity, which holds back 20% to
25% of each layer's tracks for pin access. In all of these runs no gcell edge
held more wires than its full track count, except one edge in the top of
route 6.

.. list-table:: Overflow by place, global routing stage
   :header-rows: 1

   * - Level
     - Place
     - Direction
     - Route 5
     - Route 6
   * - Engine
     - Logic south of the register file row, x 50 to 100 um, y 40 to 80 um
     - H (M2, M4)
     - 86
     - 44
   * - Engine
     - Same place
     - V (M3, M5)
     - 7
     - 9
   * - Engine
     - Register file row and its pin side, y over 80 um
     - H / V
     - 7 / 11
     - 9 / 10
   * - Engine
     - Elsewhere
     - H
     - 1
     - 1
   * - Engine
     - Total (gcells)
     -
     - 112 (96)
     - 73 (63)
   * - Top
     - Centre channel by the west engines, x 130 to 150 um, y 110 to 130 um
     - H / V
     - 6 / 0
     - 34 / 3
   * - Top
     - Centre channel by the east engines, x 195 to 220 um, y 110 to 130 um
     - H / V
     - 1 / 0
     - 16 / 1
   * - Top
     - Elsewhere
     -
     - 0
     - 0
   * - Top
     - Total (gcells)
     -
     - 7 (7)
     - 54 (50)

The stage's guides split the nets that cross each congested gcell by layer.
In the engine, horizontal gcells carry 46% of them on M2 and 54% on M4 in both
runs. In the top, horizontal gcells carry 34%, 41% and 26% on M2, M4 and M6 in
route 5, and 35%, 37% and 28% in route 6. The second route without timing
gives this table by layer:

.. list-table:: Overflow by layer, second route without timing
   :header-rows: 1

   * - Layer
     - Engine, route 5
     - Engine, route 6
     - Top, route 5
     - Top, route 6
   * - M2
     - 49
     - 32
     - 4
     - 11
   * - M3
     - 19
     - 14
     - 0
     - 0
   * - M4
     - 37
     - 24
     - 7
     - 14
   * - M5
     - 3
     - 1
     - 0
     - 0
   * - M6
     -
     -
     - 12
     - 5
   * - M7
     -
     -
     - 2
     - 3
   * - Total
     - 108
     - 71
     - 25
     - 33

The map's summary of top route 6::

  dir place         under    gcells tracks  crossing nets by layer
  H   own cells     M7           33     34  M2:257 M4:284 M6:207
  H   own cells     -            11     14  M2:98 M4:96 M6:74
  H   u_engine_3    M7            2      2  M2:6 M4:2 M6:14
  V   u_engine_3    -             2      2  M7:15
  V   own cells     -             1      1  M5:2 M7:2
  V   own cells     M7            1      1  M5:1

``runs/overflow_route_6.png`` shows the centre channel from x = 100 to 253 um:
the top cells' density in grey, the reserved M7 bands in violet, the
partitions' outlines in blue, and the congested gcells of route 6 (red
horizontal, orange vertical) with those of route 5 outlined in green. It was
drawn by ``scripts/congestion_map.py`` with ``--png runs/overflow_route_6.png
--outline ROUTE5_REPORT --window 100 100 253.16 144.35 --width 900``.

Cause
-----

The engine did not get worse. Its earlier records give the overflow over the
full track count, which was 0, and name the count over the adjusted capacity
beside it (engine_route_4: 99 tracks). The run table took the first for
engine_route_5, as for the engine rows before it, and the second for
engine_route_6. Counted alike, the engine went from 112 tracks to 73, and in
both runs the overflow lies in the logic just south of the register file row,
which starts at y = 80.2 um. The cell density there is 48% to 60% in both runs.
The engine_route_5 row of the run table is left as it stands. Counted as the
later rows count, it would read 112.

The placement stage gave the same engine placement in both runs. The repair in
the clock tree stage then moved a few cells off the most sagging rails, 6 in
route 5 and 5 in route 6. The supply pins are the only input that differs, so
this step must depend on them. Repair and routing take different courses from
there.

The top's overflow sits where it sat in route 5 and in the second routes. This
is the centre channel where the third M7 band of the west engines ends (x =
144.76 um) and where its mirror starts on the east side (x = 208.40 um), 19 um
from the spine. There the top's own cells fill the channel from the spine
outwards. The west engines' lane and control ports face the channel up to
x = 132.8 um, and their clock, reset and scan ports from 134.3 to 159.9 um. At
the band end 467 nets (route 5) and 487 nets (route 6) run along the channel on
M2, M4 and M6. In both runs 396 of them join top cells to each other, and most
of the rest join them to the engines' load, ring and retire ports. The
overflow is horizontal and spread over those three layers, and the reserved M7
bands take no horizontal track.

The rise comes with a placement that put more top cells into the channel under
the bands. Their share of the channel under the west band went from 36% to 41%,
and under the east band from 20% to 24%. Runs A and B fall between these in
both figures and in overflow:

.. list-table:: Top placement inputs against overflow
   :header-rows: 1

   * - Run
     - Top flow
     - Partition abstracts
     - Partition timing views
     - Overflow, stage
     - Overflow, second route
     - Cell share under west / east band
   * - Route 5
     - 99b8a9d
     - route 5
     - route 5
     - 7
     - 25
     - 36% / 20%
   * - A
     - ba16342
     - route 5
     - route 5
     - 24
     - 19
     - 39% / 22%
   * - B
     - ba16342
     - route 6
     - route 5
     - 31
     - 41
     - 40% / 22%
   * - Route 6
     - ba16342
     - route 6
     - route 6
     - 54
     - 33
     - 41% / 24%

Each step changes one input to the top: the phase of its M8 straps (route 5
to A), the partitions' supply pin shapes (A to B), and the partitions' timing
views from their new placements (B to route 6). The floorplan stays the same,
but each step moves most of the top's 17,600 placed cells. No single input
accounts for the rise. The stage's figure varies from 7 to 54 tracks over
these small changes, and the second route from 19 to 41, which shows how
widely this place varies.

The supply landing stacks are not the cause. Route 5 already had the M8 straps
every 5.4 um, 1.7 um wide, and the mesh already dropped a stack from M8 to M5
wherever an M8 strap crossed a partition's whole-strap pin of its net. Route 6
has 2,497 such stacks through M6 and M7 over the partitions, and route 5 had
2,507, 68 of them cut short by a partial crossing. None stands in the centre
channel, where the top's own grid differs only in the place of its M8 straps
and their vias. Over the whole die the router's M7 capacity fell by 381 of
1,147,532 gcell tracks (0.03%), and M6 gained 53. The overflow is horizontal
in any case, while M7 runs vertically.

Nothing was changed. The overflow stays within the tracks that the
adjustment holds back, and detailed routing cleared it in both records. If the
top's overflow must come down, the place to work on is the top cells'
spread into the channel under the two bands nearest the spine. This was not
tried.

Not checked
-----------

- Detailed routing, the ECO and sign-off were not run on these builds, so
  their figures rest on the runs' own records.
- The guides give the layers of the nets that cross a congested gcell. They do
  not give each layer's capacity at that gcell, which the report does not hold
  either. The table by layer comes from a second route without timing, whose
  totals differ from the stage's.
- How each changed input moves the top's placement was not traced inside the
  placer. No placement seed was varied, so the four top runs are the only
  measure of the spread.
- In route 6 the router noted one gcell edge with more wires than it has
  tracks. Which edge this was was not found.
- Top route 7 was not rebuilt. Its record gives it the signal wiring of
  route 6, and the run table gives both 54 tracks.
- The floorplan lays two of the east bands twice, 1 nm apart (from 208.402 and
  208.403 um, and from 286.027 and 286.028 um). This has no effect on the
  overflow and was not pursued.
