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
       ``build/handoff/1.5``, the reduced ones as ``ldpc_top_reduced.*`` from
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
net that these changes touch are taken up. No spare or revision cell is among
them, since the base top's placement keeps every spare site at least 5 um
inside the reduced core. The stage makes each cell that it moves placed
before moving it, so that it would also move a fixed cell.

The routing stage reroutes those nets incrementally. Its repair adds buffers
and sizes cells only: no pins are swapped, no gates copied, no buffer removed
and the clock tree is left as it stands, so the netlist keeps every cell and
connection of the base but buffers. Every repair of the ECO changes only the
paths through the cells and pins that the outline stage moved, which it lists
in ``outline/ldpc_top.moved``. Before each repair the stage holds every other
cell and net with ``set_dont_touch``, and releases them after it. On the global
routes the repair mends setup alone. Slew and hold wait for the extracted
wires, because the estimates price the ring ranks' clock later than the
extraction does. The extracted-wire repair works to a setup margin of 100 ps,
or 10 ps below the base top's worst setup slack where that is lower. The
fast-corner hold repair follows the base top's.

Checks
------

``eco/changes.py`` compares the final DEFs of both revisions by instance name
and place, and writes ``build/ldpc_top_reduced/route/changes.txt`` with the top
cells that moved, were added or resized, and the taps removed. It fails if a
top cell was removed or a partition moved. It also fails, naming the cells, if
an added or resized cell lies on no timing path through a moved cell, a moved
pin or an added cell that is itself on such a path. A path runs back to its
launching registers and ports, forward to its capturing registers and ports,
and through those registers' clock paths, with the partitions as its ends.
``make check-reduced-changes-test`` sees the check fail on small hand-made
layouts.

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
