====
ECOs
====

Both revisions come from one routed base top, which make rebuilds from the RTL
and scripts. The reduced outline gives up the east strip on that top by ECO,
and a metal stage then sets the reduced outline's bit of the mask revision
register on the reduced database.

Reduced outline
===============

The outer decoder east of the block takes a full-height strip of 8% of the
base width in its next revision. This ECO gives up that strip on the routed
base top. It starts from ``build/ldpc_top/route/ldpc_top.odb``, which make
rebuilds from the RTL and scripts, and writes the reduced top under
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
     - Writes the hand-off views of both revisions into
       ``build/handoff/1.3``, the reduced ones as ``ldpc_top_reduced.*`` from
       the metal stage's route folder.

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

The reduced outline's metal stage
=================================

MASK_REVISION (0x04, see *Mauritius-LDPC interface*, mask revision) reads
0x0000_0030 on the base outline and 0x0000_0130 on the reduced outline. The
RTL gives each revision bit a revision cell of one high and one low tie, and
the routed base top, which the outline ECO starts from, has bit 8 on the low
tie. The metal stage moves bit 8 to the high output of its own revision cell
on the reduced database, a few microns of wire, and changes nothing else. No
cell is added, removed, moved or resized, and M8, M9, V7 and V8 stay as they
are. ``signoff/ldpc_top_reduced_metal.toml`` holds the stage to the routed
reduced top with a ``[frozen]`` table.
