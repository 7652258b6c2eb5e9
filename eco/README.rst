====
ECOs
====

Three ECOs start from routed databases that make rebuilds from the frozen RTL
and scripts. The reduced outline gives up the east strip on the base top
(release 1.0). The snapshot read copy adds a register-block change and spare
cells to the routed top of each revision (release 1.1). The mask revision
register rewires those spares in metal alone on both 1.1 tops (release 1.2).

Reduced outline
===============

The outer decoder east of the block takes a full-height strip of 8% of the
base width in its next revision. This ECO gives up that strip on the routed
base top. It starts from ``build/ldpc_top/route/ldpc_top.odb``, which make
rebuilds from the frozen RTL and scripts, and writes the reduced top under
``build/ldpc_top_reduced``. The RTL, the constraints and the tests are the
base's, so the ECO carries no patch.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make ldpc_top_reduced-outline``
     - Cuts the die, core, rows and tracks, the power grid and the supply pins
       to the new outline, moves the strip's cells west and the east pins to
       the new edge, and takes up the wires that these touch.
   * - ``make ldpc_top_reduced-route``
     - Routes the changed nets globally, repairs timing with buffers and sizes
       alone, routes them in detail, repairs on extracted wires and fills. It
       then merges the GDS, counts the changed cells against the base, writes
       the reduced bump file and holds M7 out of the reserved bands.
   * - ``make ldpc_top_reduced-ir``
     - Estimates the reduced top's static drop, as ``make ldpc_top-ir`` does
       for the base.
   * - ``make ldpc_top_reduced-route-picture``
     - Draws the reduced top.
   * - ``make check-kept-pins``
     - Holds the reduced top's pins to the base's (see below).
   * - ``make handoff``
     - Writes the hand-off views of both revisions, the reduced ones as
       ``build/handoff/ldpc_top_reduced.*``.

Each stage saves ``build/ldpc_top_reduced/STAGE/ldpc_top.odb`` with its DEF,
log and figures: ``outline``, ``grt`` and ``drt`` (``route.tcl``), ``eco``
(``repair.tcl``, then the base's fast-corner hold repair) and ``route``
(``finish.tcl``). You judge the ECO at ``grt``, where the figures before and
after repair stand in ``ldpc_top.before.figures`` and ``ldpc_top.figures``.

Stages
------

The strip is the smallest whole number of sites that is at least 8% of the
base width. The west, south and north edges, the partitions and the reserved
M7 bands stay where they are. The east engines end on the new east edge, past
the core, so the finishing stage holds the partitions to the die and not to
the core.

The outline stage finds everything by query. It removes the strip's fence,
its taps and the rows past the new core edge, and lays the tracks again from
the unchanged origin. The power grid is cut as pdngen would have drawn it on
the smaller core: rails, straps and the rails' via rows end at the core edge,
and the M8 and M9 mesh at the die edge, so that the bump column over the M9
strap that the edge crosses still feeds the block. The rails of the centre
channel then end up to a strap pitch past their last VDD strap, where the
strip's straps used to feed them. A copy of that strap with its vias goes
halfway out, and the stage stops if the copy comes within spacing of the other
supply net. ``runs/ldpc_top_reduced_1.rst`` gives the drop that each of these
steps left.

The east pins keep their layer and their order from south to north. The new
east edge is free only beside the centre channel, since the east engines reach
it, so the pins spread evenly over that stretch. The cells past the new core
edge move onto the rows that reach it: a strip cell keeps its distance from the
east edge and its place in the strip's height, scaled onto those rows, and the
legalizer moves them alone while every other cell is locked. The wires of every
net that these changes touch are taken up.

The routing stage reroutes those nets incrementally. Its repair adds buffers
and sizes cells only: no pins are swapped, no gates copied, no buffer removed
and the clock tree is left as it stands, so the netlist keeps every cell and
connection of the base but buffers. The extracted-wire repair and the
fast-corner hold repair follow the base top's.

Checks
------

``eco/changes.py`` compares the final DEFs of both revisions by instance name
and place, and writes ``build/ldpc_top_reduced/route/changes.txt`` with the top
cells that moved, were added or resized, and the taps removed. It fails if a
top cell was removed or a partition moved.

``scripts/check_kept_pins.py`` fails unless every signal pin but the east ones
has the base's layer and shape, the east pins lie on the new east edge in the
base's order and on their layer, and every supply pin shape inside the new die
is the base's, cut at the new edge where the edge crosses it. Its test,
``make check-kept-pins-test``, spoils one pin at a time in a copy of the reduced
DEF and sees the check fail on each.

``signoff/ldpc_top_reduced.toml`` signs off the reduced top with the base's
limits, the reduced bump file and a ``[frozen]`` table against the routed
base. It keeps the ports, the logic, the pins but the east ones, and the pin
order, and its goals hold the die to the reduced outline.

Snapshot read copy
==================

Release 1.1 adds the read copy of the interval snapshot (0x20 to 0x27, see
*Mauritius-LDPC interface*, register map) and spare cells to the top of both
revisions, as a functional ECO on each revision's routed release 1.0 top. The
frozen RTL, model, testbench and scripts stay as they are. The changes are
patches in ``eco/snapshot/``, which make applies, in name order, to a copy in
``build/ldpc_top_snapshot/source``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make snapshot-source``
     - Copies the RTL, testbench, model and case generator and applies the
       patches.
   * - ``make snapshot-synth``
     - Synthesizes the patched RTL into the ECO's netlist,
       ``build/ldpc_top_snapshot/synth/ldpc_top.v``.
   * - ``make equivalence-ldpc_top_snapshot``
     - Proves the ECO's netlist equal to the patched RTL.
   * - ``make REVISION-patch``
     - Adds the patch and the spares to the revision's routed release 1.0 top.
   * - ``make REVISION-route``
     - Routes, repairs, fills and merges the GDS, then counts the changed cells
       and holds M7 out of the reserved bands.
   * - ``make equivalence-placed-REVISION``
     - Proves the routed netlist equal to the patched RTL, with scan_en held
       low.

REVISION is ``ldpc_top_snapshot`` for the base top, which starts from
``build/ldpc_top/route/ldpc_top.odb``, or ``ldpc_top_reduced_snapshot`` for the
reduced outline, which starts from ``build/ldpc_top_reduced/route/ldpc_top.odb``.
Each stage saves ``build/REVISION/STAGE/ldpc_top.odb`` with its DEF, log and
figures: ``patch`` (``snapshot/patch.tcl``), ``grt`` and ``drt``
(``snapshot/route.tcl``), ``eco`` (the reduced outline's ``repair.tcl``, then
the base's fast-corner hold repair) and ``route`` (the reduced outline's
``finish.tcl``).

Patch
-----

No tool computes a functional patch, so ``functional_patch.py`` finds it from
three netlists: the release 1.0 synthesis, the ECO's synthesis and the
revision's routed netlist. Registers, partition pins and ports are the leaves,
matched by name.

1. A register or partition input of the new netlist has changed when random
   patterns on the leaves (8,192 of them) tell its new function from its old
   one, or when it reads a new register. Synthesis maps unchanged logic
   differently from run to run, so a difference of structure alone does not
   count. Every output port must keep its function. For this RTL the 32 read
   data registers change, and the 163 read copy registers are new.
2. The fan-in of each changed pin is copied from the new netlist, gate by
   gate, down to the leaves or to a net of the old netlist with the same
   structure. Such a net is reused from the routed database only where its
   net in the routed netlist takes the new net's values on every pattern.
   Rebuffering in release 1.0 moved some gates' loads behind new inverters and
   left the gates' own outputs complemented, and the first patch, which
   trusted the structure alone, failed equivalence at ``reg_rdata[0]`` for
   that reason (``runs/snapshot_1.rst``).
3. New registers are placed as scan flops under their synthesized names, new
   gates and nets take the prefix ``snapshot_``, and the changed pins move to
   the new logic. Gates left with no load are removed, back to the registers.

The new cells start at the mean place of the cells that they connect, and the
global placer then spreads them at a density of 0.5 with every other cell
locked. Placed by their neighbours alone, they crowded the strip west of the
edge unit, beside the register block and the counters' pins, and the global
route overflowed there.

Spares
------

Thirty sites each hold one SDFHx1, NAND2x1, NOR2x1, AOI22x1, INVx2 and BUFx2,
with every input on the site's own TIELOx1: ten along the spine, ten along the
centre channel, and five each beside the register block and the output pipe,
found by query from the engines' outlines and the places of those blocks' own
cells, picked evenly in the order of their height. The gates
are marked dont_touch. The spare flop's D is tied low, and the flop is in a
scan chain on the clk tree like every other flop.

Clock and scan
--------------

Each new or spare flop joins the clk leaf whose buffer is nearest, among
leaves that reach the clk port through buffers alone, and at most six new
flops join one leaf. The top's clock tree keeps its buffers and places.

Each spare flop goes into the chain just ahead of the nearest top flop of the
clk chains that hold top flops (2 to 7). The new registers then fill those
chains to even lengths, each chain's share in one group, in serpentine order,
ahead of the chain's flop nearest to the group. The six chains grow from 4,220
and 4,221 flops to 4,252 and 4,253, while chains 0 and 1 keep 4,374 and 4,372.

Checks
------

``snapshot/changes.py`` compares the revision's final DEF with its release 1.0
DEF and writes ``build/REVISION/route/changes.txt`` with the top cells added,
moved, resized and removed, the spares and ties, and the place of each spare
site, and ``changes.png``, a map of them. It fails if a partition moved or a
tap changed.

``signoff/ldpc_top_snapshot.toml`` and ``signoff/ldpc_top_reduced_snapshot.toml``
sign off the two revisions with the base's limits and their own bump files.
Their ``[frozen]`` table starts from the revision's routed release 1.0 DEF.
The project's own checks on both 1.1 tops are listed in *Mauritius-LDPC
verification*.


Mask revision, in metal alone
=============================

Release 1.2 adds MASK_REVISION (0x04, see *Mauritius-LDPC interface*, mask
revision) to both revisions by rewiring release 1.1's spare gates and ties. No
cell is added, removed, moved or resized, the fill stays, and only the changed
nets are routed, below M8. The RTL and testbench changes are patches in
``eco/metal/``, which make applies after release 1.1's to a copy in
``build/ldpc_top_metal/source``. The reduced outline's copy is the same, with
the define LDPC_OUTLINE_REDUCED, which sets bit 8.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make metal-source``
     - Copies the RTL, testbench, model and case generator and applies both
       releases' patches.
   * - ``make metal-synth``
     - Synthesizes the copy once for each revision, as the reference that
       equivalence compares against.
   * - ``make REVISION-plan``
     - Finds the decode and each bit's join on the revision's routed 1.1
       netlist, assigns every gate to a named spare, and checks the patch by
       simulation.
   * - ``make REVISION-route``
     - Rewires the spares and routes the changed nets, splices them into the
       1.1 DEF, saves the database and netlist, merges the GDS and lists the
       changes.
   * - ``make REVISION-changes-picture``
     - Draws the west strip with the changed nets' wires alone.
   * - ``make equivalence-placed-REVISION``
     - Proves the routed netlist equal to the patched RTL, with scan_en held
       low.

REVISION is ``ldpc_top_metal`` for the base outline, which starts from
``build/ldpc_top_snapshot/route/ldpc_top``, or ``ldpc_top_reduced_metal``,
which starts from ``build/ldpc_top_reduced_snapshot/route/ldpc_top``. The stages
write ``build/REVISION/plan`` (``metal/plan.py``), ``rewire``
(``metal/rewire.tcl``) and ``route`` (``metal/splice.py``, then
``metal/finish.tcl``).

Plan
----

``metal/plan.py`` first checks the reference: for every read data register,
the reference's next state must be the routed netlist's with the register's
value joined to the read value of a read access, on 2,048 random patterns of
which half address 0x04. It then finds, among the routed nets that depend on
the address alone, the pair nearest spare_20 whose product is the select of
0x04: the page decode of 0x00 to 0x0F and the low nibble decode of 0x_4. Each
bit joins at an input of the read multiplexer's last gates where forcing the
input high forces the bit. Where an inverter drives that input, a NAND of the
inverter's input and the bit's inverted term replaces it, so a metal bit takes
two gates: a NAND of the select and the bit's level, and the join. The plain
bits 5 and 8 take a NOR with the select and an inverter. Every other load of
the joined nets is checked unchanged.

The assignment is a table in the script. The decode stands beside the register
block at spare_20 and drives the select to the west strip, where the read
multiplexer's last gates lie beside spare_21 to spare_23. Bits 0 and 1 join at
spare_21, bit 2 at spare_22 and bit 3 at spare_23. The term gates of bits 1 to
3, whose level input is on the tie, have constant outputs, so they stand at
spare_23 and spare_24 and take the select through spare_22's buffer, which
keeps their wire off the bit 0 path. The script simulates the patched netlist
as built and with each of the 16 metal revisions, moving the term gates' level
inputs between the tie and the high net.

Routing
-------

``metal/rewire.tcl`` moves the pins, destroys the wires of every net that gains
or loses a pin and routes those nets globally. It times them there at both
corners (``rewire/ldpc_top.grt_paths``), before any detailed routing. The
detailed router moves other nets' wires to make way even when they are marked
dont_touch: on the reduced outline it rerouted two nets that the patch does not
touch. So every other routed net is held as a special net with its shapes as
they stand, and the router then routes the changed nets alone.
``metal/splice.py`` takes the changed nets from that DEF into the revision's 1.1
DEF, and keeps every other line. ``metal/finish.tcl`` reads the result, checks
the wiring, and saves the database and netlist with extracted timing.

Checks
------

``metal/changes.py`` compares the final DEF and GDS with the revision's 1.1
DEF and GDS. It lists the nets added and rewired and the spares used by site,
and for each GDS layer the shapes and via instances that differ, which is the
list of masks that the release remakes. It fails if a component, pin or grid
net changed, if a net rerouted that the patch does not touch, if an instance
other than a via differs, if a layer changed inside a cell, or if M8, M9, V7 or
V8 changed. ``make check-metal-changes-test`` sees it fail on six doctored
layouts.

``signoff/ldpc_top_metal.toml`` and ``signoff/ldpc_top_reduced_metal.toml``
sign off the two revisions with the base's limits. Their ``[frozen]`` table
starts from the revision's routed 1.1 DEF and keeps the base layers, ports,
pins, pin order, outline and clock tree, with M8, M9, V7 and V8 held, and their
goals allow no cell added, removed, moved or resized.



Outline bit, in metal alone
===========================

From release 1.3 on, MASK_REVISION is ordinary RTL (see *Mauritius-LDPC
interface*, mask revision). Each metal revision bit and the outline bit come
from a revision cell, ``u_registers.u_revision_N`` with a high tie ``u_high``
and a low tie ``u_low``, and are joined to the decode of 0x04 by the kept gate
``u_registers.u_revision_join_N.u_gate``, whose input B is the bit. The
outline ECO keeps the base's netlist, so the reduced top still reads 0x030.
Its metal stage moves input B of bit 8's join from the low tie's net to the
high tie's net on the routed reduced top. No cell is added, removed, moved or
resized, the fill stays, only the two nets that change are routed, and M8, M9,
V7 and V8 stay as they are. The reduced top then reads 0x130.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - What it does
   * - ``make ldpc_top_reduced_metal-route``
     - Moves the bit and routes the two nets, splices them into the reduced
       top's DEF, saves the database and netlist, merges the GDS, lists the
       changes and holds M7 out of the reserved bands.
   * - ``make synth-ldpc_top_reduced_metal``
     - Synthesizes the RTL with the define LDPC_OUTLINE_REDUCED, the
       reference of the stage's sign-off.
   * - ``make equivalence-placed-ldpc_top_reduced_metal``
     - Proves the stage's routed netlist equal to the RTL with the define,
       with scan_en held low.
   * - ``make check-flipped-bits``
     - Reads and times copies of both routed tops with every revision bit on
       its other tie (see below).
   * - ``make check-flipped-bits-test``
     - Sees that check fail on the base top as routed.
   * - ``make check-outline-metal-changes-test``
     - Sees the change list fail on small doctored layouts.

Stages
------

The stages write ``build/ldpc_top_reduced_metal/rewire`` and ``route``.
``outline_metal/rewire.tcl`` reads the routed reduced top and finds the join
and the tie by name, so it does not depend on their places. It stops if the
join's input is not on a tie of the other value or if the revision cell has
lost the tie that the bit moves to. It moves the pin, takes up the wires of
the net that the pin leaves and of the net that it joins, and routes those two
nets globally, where it times the joins (``rewire/ldpc_top.grt_paths``). The
detailed router moves other nets' wires to make way even under dont_touch, so
every other routed net is held as a special net with its shapes as they stand
while the two nets are routed. ``outline_metal/splice.py`` takes those two
nets into the reduced top's DEF and keeps every other line.
``outline_metal/finish.tcl`` reads the result, checks the placement and that
each changed net with a load has its wires, saves the database and netlist,
and times the joins on extracted wires (``route/ldpc_top.join_paths``).

Checks
------

``outline_metal/changes.py`` compares the stage's DEF and GDS with the
reduced top's and writes ``build/ldpc_top_reduced_metal/route/changes.txt``:
the pins that moved, the bits and the ties they moved between, the nets
rewired, and for each GDS layer the shapes and vias that differ. It fails if a
component, pin or grid net changed, if any pin but a join's input B moved, if
the bits moved are not exactly bit 8 to its high tie, if a net rerouted whose
pins did not change, if a layer changed inside a cell or if M8, M9, V7 or V8
changed.

``signoff/ldpc_top_reduced_metal.toml`` signs off the stage with the base's
limits and the reduced bump file. Its reference is the RTL with the define,
synthesized by the level above. Its ``[frozen]`` table starts from the routed
reduced top and keeps the base layers, ports, pins, pin order, outline and
clock tree with M8, M9, V7 and V8 held, and its goals allow no cell added,
removed, moved or resized and two nets rerouted.

Flipped revision bits
---------------------

With a bit on its low tie, the timer sees a constant at the join and times no
path from the address through it. ``make check-flipped-bits`` therefore makes
a copy of the routed base top with bits 0 to 3 and 8 on their high ties, and a
copy of the reduced top after its metal stage with bits 0 to 3 on their high
ties and bit 8 back on its low tie, by the same three stages under
``build/flipped_bits``. ``scripts/check_flipped_bits.py`` then checks each
copy:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Passes when
   * - Read
     - A read of 0x04 on the copy's routed netlist, with the kit's cell
       models, gives 0x13F on the base copy and 0x03F on the reduced copy.
       The partitions stand in as stubs with every output at 0, since the
       read passes through the top alone.
   * - Tie
     - Each join's input B is on its own revision cell's tie of the bit's
       value.
   * - Setup at SS
     - Each join of a high bit has a timed path, from the address register
       on reg_clk to a read data register on clk, that meets the crossing's
       bound of 1.0 ns, with the functional constraints and extracted wires.
   * - Hold at FF
     - Each join of a high bit has a hold check that meets, or, since the
       constraints leave out hold on the whole crossing from reg_clk to clk,
       an arrival at its output. A join of a low bit has no path.

The check also prints the worst path of the crossing in each copy. Its test,
``make check-flipped-bits-test``, runs it on the base top as routed, whose
bits are all low, and sees the read, every tie and every bit's timing fail.
