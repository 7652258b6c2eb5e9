==========================
Mauritius-LDPC integration
==========================

Mauritius-LDPC is the inner soft-decision LDPC decoder of a 200G coherent
optical DSP, one of the 24 decoders that the DSP carries. You place it as one
hard block between the soft-metric source to the west and the outer
hard-decision decoder to the east. Inside it, four window engines and the edge
unit are hardened partitions, and the top holds the ring links, the sequencer,
the register block and the input and output pipelines. What the block does at
its ports is given in *Mauritius-LDPC interface*, and its floorplan and clocking
are derived in *Mauritius-LDPC specification*, sections Floorplan and Clocks,
resets and modes. These notes give what you need to place, connect and time
the block in a chip.

Release 1.0 (commit d4d3c2e) is signed off at every level in both revisions.
Release 1.1 added a read copy of the interval snapshot and spare cells to the
top of both revisions, by a functional ECO that moved no pin, and release 1.2
added a mask revision register in metal alone on release 1.1's base layers.
Release 1.3 (commit 7d89a2d) wrote releases 1.1 and 1.2 into the RTL, laid
out every level afresh with new base layers and the same pins (see
`Revisions`_), and gated the register files' and four register groups' clocks,
which lowered the decoder's power at the workload from 217.2 to 150.6 mW (an
estimate on the register files' view). It is the 1.0 GHz part. Release 1.4
(commit ee254c5) is the 1.1 GHz speed grade on the same outlines and pins,
with every level closed at 0.909 ns and the decoder at 165.6 mW at the 1.1 GHz
workload. Release 1.5 is the last signed-off release: release 1.4 with the
register handshake kept through a core reset, so that read_data never changes
while the register port loads it, laid out afresh on new base layers
(revision 5) with the same partitions, outlines and pins. The README says how
to build each release from its own commit.
See `Known limits and open items`_ for what the checks leave uncovered.


What you receive
================

``make handoff`` writes the views of main's two tops into
``build/handoff/1.5/``: the base as ``ldpc_top.*`` and the reduced outline after
its metal stage as ``ldpc_top_reduced.*``, whose cell is still named ldpc_top.
It reruns no layout, so run ``make ldpc_top-route
ldpc_top_reduced_metal-route`` first. Release 1.2's views come from its own
commit, built with the release script (see the README). Each corner's views
come from a session of its own, with the constraints' port driver left out,
since the timing model would count it into every arc.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Remarks
   * - GDS
     - ``ldpc_top.gds``
     - A copy of the routed top's, which takes in the partitions' own. The
       register files are empty cells, because the kit has abstracts of them
       only.
   * - LEF
     - ``ldpc_top.lef``
     - The whole block as one cell. M1 to M6, M8 and M9 are blocked over the
       whole outline, and M7 everywhere but the reserved bands of `Layers`_.
   * - Liberty
     - ``ldpc_top.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - One cell, timed on the extracted wires with the partitions' own views
       and the scan paths kept. The model leaves out the exceptions between
       clk and reg_clk, which can make it tighter than the block.
   * - Clock arrival
     - ``ldpc_top.SS.latency`` and so on
     - The mean clock arrival at the block's registers in ps, from which the
       port budgets count (see `Port timing`_).
   * - Netlist
     - ``ldpc_top.v``
     - The routed top, without taps and fillers. It instantiates the
       partitions, whose netlists are ``build/PART/route/PART.v``.
   * - SPEF
     - ``ldpc_top.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - The top's own wires, extracted by the router from the kit's single
       rules file, so the three carry the same parasitics.
   * - SDC
     - ``ldpc_top.func.sdc``, ``ldpc_top.shift.sdc``
     - Written by the timer from the committed constraints on the routed top.
       Each port budget names the register clock pin that stands at the mean
       arrival, so neither file needs the sign-off helper that the committed
       ones source.
   * - Pin order
     - ``ldpc_top.pins.csv``
     - Edge, order along it (south to north or west to east), pin, layer and
       the centre of its shape in um, read from the routed DEF.

Before it finishes, the target holds the LEF and all three Liberty files to the
netlist's ports, and fails on a pin that one of them lacks or adds, or on an
empty file. PART is ``ldpc_engine`` or ``ldpc_edge``. The partitions' own views
are ``build/PART/views/PART.lef`` and ``PART.CORNER.lib`` (``make PART-views``).
The ECO that makes the reduced outline is described in ``eco/README.rst``.
The flow's stages and files are described in ``flow/README.rst``, and
the tools that run each step in ``tools/README.rst``.


Revisions
=========

Both revisions ship. The reduced one is made from the routed base by the
scripted outline ECO in ``eco/``, which keeps the partitions, their places, the
west, south and north pins, and the reserved bands, and a metal stage then sets
its outline bit of MASK_REVISION. The figures below are release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base (``ldpc_top.*``)
     - Reduced (``ldpc_top_reduced.*``)
   * - Outline
     - 353.16 x 244.35 um, 86,295 um\ :sup:`2`
     - 324.864 x 244.35 um, 79,381 um\ :sup:`2`; the east strip, 28.296 um
       of whole sites, is given up
   * - East pins
     - 68 on M4, from 92.6 to 151.7 um
     - The same 68 on M4, in the same order, on the new east edge from 117.3
       to 127.0 um, the centre channel's span
   * - Bumps assumed
     - 40 of VDD, 45 of VSS
     - 40 of each; the VSS column at 348.7 um lies past the new edge
   * - Top cells
     - 19,558 placed, 239 of them spare and revision cells
     - 314 moved, 1 added, 28 resized and none removed against the base:
       the output pipeline's east rank, its select and repair gates, and the
       buffers that repair timing added, all on paths through a moved cell.
       The partitions and the spare and revision cells did not move. The
       metal stage then changes two nets and no cell.
   * - Power grid
     - As in `Power`_
     - Cut at the new core and die edges; taps of the strip removed

``build/ldpc_top_reduced/route/changes.txt`` names every moved cell and counts
the added and resized ones. The netlist of the reduced revision keeps every
cell and connection of the base but buffers and sizes.

Release 1.3, step 1
-------------------

Release 1.3 begins with new base layers. Its RTL holds the read copy of release
1.1 (0x20 to 0x27) and MASK_REVISION of release 1.2 (0x04), which reads
0x0000_0030 on the base outline and 0x0000_0130 on the reduced one. The
partitions are release 1.2's, rebuilt byte for byte, and the top is placed,
clock-tree built and routed afresh on release 1.2's floorplan. Every pin of
each revision, supply shapes included, stands on the layer and at the place
that it has in release 1.2, so a chip floorplanned for release 1.2 takes the
new tops as they are. This step is not a release.

Release 1.3
-----------

Release 1.3's second step, the power recovery, changes the partitions' RTL
and every layout but no port, register, reset value, scan chain count or step
count. Each register file's read and write clocks pass through clock gates
enabled by the port's enable, and the engine's new check states, its load word
and address and the edge unit's input beat and staging write are gated by
their loads (*Mauritius-LDPC specification*, section "Release 1.3, step 2:
power recovery"). The partitions keep their outlines, macro places and pins,
and the top keeps release 1.2's pins on both revisions. What an integrator
sees changed:

* The register files' contents are undefined after any scan shift, since
  scan_en opens every gate while their enables come from shifting flops. A
  decode after a shift starts from a reset and a fresh load.
* The partitions' timing views and the tops' SPEF are new, and the edge unit's
  register-file clock pins come 33 ps later at SS than in step 1. Flat timing
  across the hierarchy passes on both tops.
* The decoder draws 150.6 mW at the workload (estimate), its logic 82.5 mW.

Spare cells
~~~~~~~~~~~

The spare cells are part of the placement. Thirty sites have release 1.1's mix,
one SDFHx1_ASAP7_75t_R, NAND2x1, NOR2x1, AOI22x1, INVx2 and BUFx2 each, and
two sites beside the register block's read multiplexer hold a NAND2x1, NOR2x1,
AOI22x1, two INVx2 and a BUFx2 each, for a change of one register's read path.
All are RVT, with every gate input on a TIELOx1 of the site. The spare flop's D
has a tie of its own, its clock is a clk leaf and its scan input and output are
in a clk chain, so you rewire a spare flop by its D and QN alone. The gates are
marked dont_touch, and the reduced top keeps every spare at its base place.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Sites
     - Place (um)
   * - spare_0 to spare_9
     - Along the spine at x 176.6 to 176.9, from y 10.2 to 234.5, 25 um apart
   * - spare_10 to spare_19
     - Along the centre channel at y 121.8 to 122.3, from x 38.6 to 315.3,
       30.7 um apart
   * - spare_20 to spare_24
     - Beside the register block: (4.2, 38.7), (3.8, 53.5), (3.9, 83.1),
       (3.9, 97.0), (28.0, 118.7)
   * - spare_25 to spare_29
     - Beside the output pipe: (318.9, 117.7), (301.8, 119.9), (297.3, 121.6),
       (319.0, 123.5), (318.8, 126.8)
   * - spare_30, spare_31
     - Beside the read multiplexer, one on each side: (1.5, 73.1) and
       (5.4, 65.6)

Each place is the mean of the site's cells, in um from the die's south-west
corner, in release 1.5's layout. The sites beside a block follow that block's
cells, so they move when the top is laid out afresh, and a site that
would stand within 5 um of the reduced core's east edge, or east of it, is
moved west to that distance, so that the reduced outline keeps every spare
where the base has it. ``runs/top_1_5_spares.rst``, written by ``make check-spares``
for this layout, lists every site with its cells and every revision cell with
its place.

Revision cells
~~~~~~~~~~~~~~

Bits 0 to 3 and bit 8 of MASK_REVISION each come from a revision cell,
``u_registers.u_revision_N``, which holds a TIEHIx1 (``u_high``) and a TIELOx1
(``u_low``) side by side, and each bit joins the decode of 0x04 at input B of
the AND2x2 ``u_registers.u_revision_join_N.u_gate``. In release 1.5 every bit
of the base outline is on its low tie, and the reduced outline's metal stage
has moved bit 8 to its high tie. A later change in metal alone sets a bit by
moving input B of its join to the other tie of its cell, a few microns of wire
on M1 and M2. The fifteen cells stand in one row at y 73.9 um, from x 2.8 to
5.8 um, within 2.0 um of the read multiplexer's centre. Copies of both tops
with every bit on its other tie read 0x15F and 0x05F, and their paths from the
address meet the register port's 0.909 ns crossing bound with 231 ps or more
to spare at SS, against 159 ps for the worst real crossing.

Releases 1.1 and 1.2
--------------------

Release 1.1 added the read copy and 30 spare sites to each revision's routed
release 1.0 top by a functional ECO, and release 1.2 added MASK_REVISION in
metal alone on release 1.1's base layers, from 14 of those spare gates on the
base outline and 16 on the reduced one. Both kept every pin of release 1.0.
Their hand-off views, spare places and change lists come from their own
commits (44bbe69 and fe3a692), whose integration notes describe them.


Outline and pins
================

The die is 353.2 x 244.4 um. In the next revision the outer decoder takes a
full-height strip of 8% of the width at the east edge, and the block shrinks to
324.9 x 244.4 um. The strip holds only the decision output's second register
rank and the east pins. Every other pin and the reserved M7 bands stay where
they are, so you can plan both revisions from one floorplan.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - 259
     - M4
     - sm_valid, sm_ready, sm_first and sm_data, from 14.9 to 229.2 um above
       the south edge, about 0.8 um apart, each beside the edge unit's pin of
       the same name. sm_data[0] is the southernmost.
   * - East
     - 68
     - M4
     - From south to north: dec_valid, dec_ready, dec_data[0] to
       dec_data[63], dec_last, dec_uncorrected, from 92.6 to 151.7 um, which
       is 60 um centred on the die's height. In the reduced outline they move
       to the new east edge in this order. The east engines end 24 nm short of
       that edge, so the pins keep M4 and stand in the centre channel's span,
       from 117.3 to 127.0 um, 0.144 um apart.
   * - South
     - 98
     - M5
     - From 164.3 to 188.6 um east of the west edge, under the spine: the
       register port (reg_req, reg_ack, reg_write, reg_addr, reg_wdata,
       reg_rdata, reg_clk, reg_rst_n), then clk and rst_n at the die's centre
       line, then scan_en, scan_in and scan_out. All lie in the west 92% of the
       edge, so none moves in the reduced outline.
   * - North
     - 0
     -
     -

The supply pins are the block's M9 straps (see `Power`_). Every pin is fixed
in the routed DEF, from which the positions above are taken.


Layers
======

The partitions use M1 to M5 for signals and power, and their abstracts block
M1 to M5 over their whole outline. The top routes signals on M2 to M7 and runs
its power mesh on M8 and M9. Over the block, only the reserved M7 bands below
are free for your wires.

One third of the M7 tracks is reserved for the chip's lane buses as six
full-height bands, three over each engine column and symmetric about the die's
vertical centre line. The bands keep their place in the reduced outline, where
they hold 37.4% of its width.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - From (um east of the west edge)
     - To
   * - 1
     - 46.88
     - 67.13
   * - 2
     - 85.70
     - 105.95
   * - 3
     - 124.51
     - 144.76
   * - 4
     - 208.40
     - 228.65
   * - 5
     - 247.22
     - 267.47
   * - 6
     - 286.03
     - 306.28

No shape of the block, signal or power, lies on M7 inside a band. The top's
floorplan places a routing obstruction over each band, the power grid keeps its
M7 straps outside them, and the partitions end at M5. ``make ldpc_top-route``
then reads every M7 shape of the merged GDS and fails if one reaches into a
band. You can route the lane buses through the bands without any keep-out
from the block, and the hand-off LEF leaves them open.


Power
=====

The supply nets are VDD and VSS. The top's mesh is M9 straps 2 um wide in
the north-south direction, in pairs of one net 5.4 um apart, with a pair of
each net every 21.6 um (32 VDD and 33 VSS straps on the base die), over M8
straps 1.7 um wide in the east-west direction, each net every 5.4 um. The mesh
drops a stack of vias onto every partition M5 strap that an M8 strap crosses,
and these landings are the partitions' supply pins. An engine is fed only in
the feed gaps between the reserved bands, and the top's rows in the centre
channel under a band reach M7 along M6 straps that run out to the feed gaps.
The M9 straps are the block's supply pins.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top has 2%, from the bumps to the partition pins, and
each partition 1% inside it. The analysis at the top assumes the following.

* Bumps on a square lattice of 43.2 um for each rail, 40 of VDD and 45 of
  VSS on the base die (40 of each on the reduced one), each on the first M9
  strap of a pair of its own net and feeding it over a 12 um pad. The VSS lattice lies
  32.4 um east and 21.6 um north of the VDD one. ``make ldpc_top-route``
  writes the feed points into ``signoff/ldpc_top.bumps.toml``. If your bumps
  are sparser or lie elsewhere, the top's drop has to be analysed again.
* Each register file draws 3 mW, as the requirements assume. With their clocks
  gated by their enables, their typical Liberty gives 1.1 to 4.2 mW each at
  the sustained workload. Each partition's configuration therefore adds to
  each master the smallest figure that brings its lowest instance to 3 mW
  (``macro_mw``: 0.37 mW to the engine's 128x64 files, 0.68 and 1.80 mW to the
  edge unit's 128x64 and 64x64 files), so that the partitions' own drop runs
  charge every register file at least 3 mW.
* Each engine counts as 33.3 mW and the edge unit as 12.8 mW, their own logic
  plus 3 mW a register file. The logic is taken from each partition's sign-off
  run over the 1.1 GHz workload's steady span: 18.3 mW of the engine's 35.5 mW
  at Liberty, whose five register files take 17.2 mW, and 3.8 mW of the edge
  unit's 9.6 mW, whose three take 5.9 mW (release 1.5's release run).

Both partition figures are estimates on the register files' typical-only view.
The top's own cells take their power from the top's sign-off workload. Run
names are rows of
``runs/runs.csv``, each described in a record of the same name in ``runs/``.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - What the block expects
   * - clk
     - 1.1 GHz (0.909 ns). The core clock, for everything but the register port. It
       enters at the die's centre line, the same distance from all four
       engines, and the top's tree balances the partitions' clock pins by their
       views' insertion delay.
   * - reg_clk
     - 100 MHz, asynchronous to clk. The register port alone runs on it.
   * - rst_n
     - Core reset, active low, asynchronous. A two-flop synchronizer on clk
       inside the block turns it into the synchronous reset of all core logic.
       Hold it low for at least 4 clk cycles.
   * - reg_rst_n
     - Register port reset, active low, asynchronous, synchronized on reg_clk
       inside. Hold it low for at least 4 reg_clk cycles.

Both clocks must run while either reset is held, since the logic resets
synchronously and the clock gates stay open during reset. A reset of one domain
alone does what *Mauritius-LDPC interface*, section Resets at the ports, states.
Each reset wire is bounded at 0.909 ns, one core period, from its pin to its
synchronizer, with no hold check, and so are the paths between the two clocks.

Timing uses 30 ps of setup and 10 ps of hold uncertainty and a 5% derate either
way. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. In shift mode
both clocks run at 10 ns.


Port timing
===========

Each budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's own registers, not from the clock
pin. Your chip-level timing must therefore count the block's clock insertion
delay, which no view of the top gives yet. Every input, clocks and resets
included, is driven by BUFx4_ASAP7_75t_R, and every output drives 4 fF. The
minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 18 36 12 17 17

   * - Interface
     - Pins
     - Clock
     - Input delay
     - Output delay
   * - Soft metrics
     - sm_valid, sm_first, sm_data in, sm_ready out
     - clk
     - 400 ps
     - 400 ps
   * - Decisions
     - dec_ready in, dec_valid, dec_data, dec_last, dec_uncorrected out
     - clk
     - 450 ps
     - 450 ps
   * - Register port
     - reg_req, reg_write, reg_addr, reg_wdata in, reg_ack, reg_rdata out
     - reg_clk
     - 5 ns
     - 5 ns
   * - Scan, shift mode
     - scan_en, scan_in in, scan_out out
     - clk, chain 8 on reg_clk
     - 2 ns
     - 2 ns
   * - Scan, functional mode
     - scan_in in, scan_out out, scan_en held low
     - clk, chain 8 on reg_clk
     - 400 ps
     - 400 ps
   * - Resets
     - rst_n, reg_rst_n
     - none
     - 0.909 ns to the synchronizer
     -

In shift mode the functional pins keep their functional budgets. The top
registers the soft-metric and decision streams next to their pins, with a skid
buffer behind each registered ready.


Scan
====

The block has nine chains. Chains 0 to 7 run on clk through the 16 engine
chains, the edge unit's two and the top's own clk flops. Chain 8 holds the
register port's reg_clk flops alone. Chains are stitched by location after
placement, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chain
     - Flops
     - Polarity at the pins
   * - 0
     - 4,374
     - Not inverting
   * - 1
     - 4,372
     - Not inverting
   * - 2 and 3
     - 4,220 each
     - Not inverting
   * - 4 to 7
     - 4,221 each
     - Inverting: scan_out gives the complement of what entered scan_in
   * - 8
     - 63
     - Inverting: scan_out[8] gives the complement of what entered scan_in[8]

The lengths and polarities are those that the scan shift check traced in the
routed top (see *Mauritius-LDPC verification*). scan_en high puts every flop
and every clock gate into shift, through a buffer tree inside the block. Shift
with both clocks at 10 ns (100 MHz). The longest chain then loads in 4,374 cycles,
about 44 us. Hold scan_en low in functional operation. Only the shift is
verified, and the block comes with no test patterns.


Known limits and open items
===========================

Release 1.5 is the last signed-off release. It passed sign-off on all five
of its configurations, with every project check and both power targets, in one
clean ``make signoff`` (``runs/release_1_5.rst``), and ``signoff/pending`` is
empty. The rest of this list comes from ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Top static drop
     - Sign-off reads 0.95% on VDD and 0.83% on VSS at the base top and at
       the reduced one, against the top's 2% share, with 3 mW for each
       register file and the bumps of `Power`_. Its solver joins a
       partition's supply pins at one node. The project's estimate, which
       loads each pin alone, reads up to 1.29% on the base top and 1.45% on
       the reduced one.
   * - Engine static drop
     - Sign-off reads 0.90% on VDD and 0.98% on VSS inside the engine, against
       its 1% share. The VSS margin is thin.
   * - Flat timing
     - Setup +39.9 ps at SS across the hierarchy of both tops, and hold at FF
       +8.9 ps on the base top and +8.7 ps on the reduced one. Boundary
       registers lie within 25.2 ps of their mean at SS and 16.4 ps at FF,
       against 30 ps, and the top's own registers are clocked 27.6 ps ahead of
       the partitions' at SS on average. The margin is thin.
   * - Hold margin
     - Hold at FF is met by +9.0 ps on the base top, +8.8 ps on the reduced
       one and +8.3 to +9.4 ps at the partitions after the 10 ps uncertainty.
       The margin is thin, and rests on the extraction's single rule set.
   * - Revision bits
     - Only the real tops are signed off. The copies with every bit on its
       other tie are read with the partitions as stubs and timed on the
       router's extraction (``make check-flipped-bits``).
   * - Spare cells
     - The 224 spare cells are checked for layout, place and scan alone; none
       is used yet.
   * - Reserved M7 bands
     - Each band is laid once, 20.25 um wide, and mirrors its partner about
       the centre line to the nanometre. Release 1.3 step 1's tops laid two
       east bands twice, 1 nm apart; release 1.3's lay each once.
   * - Extraction
     - The kit has one set of extraction rules, so the three SPEF files carry
       the same parasitics and only the cells differ between corners.
   * - Reduced outline
     - The east pins keep their order and layer on the new east edge, but not
       their heights: they stand in the centre channel's span, from 117.3 to
       127.0 um.
   * - Register files
     - The kit has abstracts of them only, so the GDS leaves them empty. Their
       single Liberty view is typical-only, so every timing, power and drop
       figure through them is an estimate.
   * - Draining a stream
     - The last decision beat of a position leaves only after six more
       positions have entered. The first position after a core reset or after a
       framing error, and the position before a framing error, are always
       flagged uncorrected (*Mauritius-LDPC interface*, section Decision output).
