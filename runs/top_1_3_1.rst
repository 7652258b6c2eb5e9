Release 1.3 base top, layout 1
==============================

The first layout of the base top from the folded netlist (the read copy and
MASK_REVISION in the RTL, with the revision cells and join gates kept through
synthesis), with the floorplan of release 1.2 and the spare cells designed into
the placement. The partitions are release 1.2's layouts and views, not rebuilt.
Built with ``make ldpc_top-route``, the reduced outline with ``make
ldpc_top_reduced-route``, and judged with sign-off groups and the project's
checks listed below.

The unchanged flow
------------------

The top was first laid out by the unchanged flow. It closed (+153.0 ps setup at
SS, +11.2 ps hold at FF on the routed top's extracted wires), but the revision
cells did not survive placement. The repair after the second global placement
took out three tie cells whose loads a neighbouring tie could serve, and these
were the low ties of bits 0, 2 and 8::

   floorplan: 10 revision ties      place: 7 revision ties
   _07896_ ( u_registers.u_revision_join_3.u_gate B ) ( u_registers.u_revision_3.u_low L )
           ( u_registers.u_revision_join_2.u_gate B ) ( u_registers.u_revision_join_0.u_gate B )
           ( u_registers.u_revision_join_8.u_gate B )

Bits 0, 2 and 8 then had no tie pair of their own, so a later change in metal
alone could not set one of them without also setting bit 3. Nothing else took
ties out: the scan stitching's removal of dead drivers starts only from the
scan output ports' old nets, which no revision tie drives, and every high tie,
which drives nothing, stood until the end.

The placer also had no reason to keep the revision cells together. The high
ties drive nothing and stood in the spine, about x = 175 um, while the join
gates went to the west column, x = 3 to 5 um, beside bit 0's multiplexer cell. The
read multiplexer itself, the 32 cells that drive the read data registers' D
pins, spread over 160 um: 26 bits in the centre channel around x = 80 um,
bits 0, 1 and 5 in the west column and bits 2, 3 and 8 in the spine, each
beside the registers that feed it.

Fix
---

The top's placement now designs in both kinds of cell
(``flow/ldpc_top/place.tcl``, ``flow/ldpc_top/spares.tcl``):

- The revision cells and join gates are kept from repair from the start.
- After the first placement, the read multiplexer and the read data registers
  are held inside a 12 um square around the multiplexer's median place, in the
  centre channel at 88.2, 117.9 um.
- Release 1.1's thirty spare sites, with their mix, and two read path sites
  beside the square are added, legalized alone and fixed before the chains are
  stitched, so that the 30 spare flops join the chains and the clock tree as
  any other flop.
- After the second placement and repair, each bit's two ties and its join gate
  take the free row spot nearest the multiplexer's centre, and the rest is
  legalized around them.

A first try held a 16 um square and legalized the revision cells among the
placed cells at the square's centre. The legalizer pulled bits apart, bit 2's
low tie 16.6 um from its high tie, and the stage's own check stopped it::

   Revision cells: at most 14.48 um from the read multiplexer's centre
   a revision cell lies 14.48 um from the read multiplexer, beyond 10.0 um

With the free-spot placement all 15 cells stand in one row, each bit's three
cells side by side, at most 1.58 um from the centre. Every revision cell and
spare keeps its place and its keep from placement to the routed base top and
on through the outline ECO. The full list is ``runs/top_1_3_spares.rst``.

Before and after
----------------

The flow's own figures, on extracted wires for the routed stages. Release 1.2's
columns are its sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged flow
     - This layout
     - Release 1.2 base
   * - Placement WNS
     - -78.5 ps
     - +37.3 ps
     -
   * - Global route: setup SS, hold SS / FF (repaired later)
     - +122.5, -38.2 / -25.9 ps
     - +111.6, -28.0 / -27.7 ps
     -
   * - Global route overflow
     - 51 tracks in 46 gcells
     - 35 tracks in 32 gcells
     -
   * - Routed: setup SS
     - +153.0 ps
     - +171.3 ps
     - +130.9 ps
   * - Routed: hold SS / FF
     - +25.1 / +11.2 ps
     - +20.3 / +11.2 ps
     - +31.5 / +9.5 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Mean clock arrival SS / FF
     - 403.2 / 225.4 ps
     - 439.5 / 237.7 ps
     -
   * - Top cells, cell area
     - 19,447, 2,900.0 um\ :sup:`2`
     - 19,702, 2,941.6 um\ :sup:`2`
     - 19,766, 2,935 um\ :sup:`2`
   * - Revision ties kept
     - 7 of 10
     - 10 of 10
     - none, spare gates rewired
   * - Spare cells, sites
     - none
     - 224 at 32 sites, 30 flops
     - 210 at 30 sites, 30 flops
   * - SLVT share
     - 0.8%
     - 0.0%
     -

The tree's mean arrival rose 36 ps at SS with the 30 spare flops spread over the
spine, the channel and the west column, and the partitions' clock pins moved
with it: flat timing shows the top's registers and the partitions' within
13.6 ps of each other's means at SS and 18.5 ps at FF, against the limit of
30 ps.

Sign-off groups
---------------

Each group ran on its own with ``signoff run ... --only GROUPS --out
build/signoff_layout_*``. From the base top's runs::

   PASS  placement    4 of 4 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  routing      6 of 6 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 341 s
   figures: ... setup_slack_ns=0.17804 hold_slack_ns=0.007665
   PASS  structure    7 of 7 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  crossings    6 of 6 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  macros       11 of 11 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  drc          3 of 3 items passed, 1662 s
         note: the deck ran on 180 of the die's 900 windows; --seed draws others
         note: 105404 markers lie in 14 rules that stock blocks break too, and are not judged

and from the reduced top's::

   PASS  frozen       5 of 5 items passed, 130 s
         note: pins: frozen.except allows 68 changes
   PASS  slack        36 of 36 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 381 s
   figures: ... setup_slack_ns=0.13279 hold_slack_ns=0.007465

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - Reduced
   * - Setup SS / TT / FF
     - +178.0 / +287.2 / +346.5 ps
     - +132.8 / +257.2 / +330.5 ps
   * - Hold SS / TT / FF (10 ps of uncertainty)
     - +25.0 / +15.0 / +7.7 ps
     - +24.5 / +15.0 / +7.5 ps
   * - Clock skew, port skew
     - 35.4, 18.5 ps
     - 35.3, 19.1 ps
   * - Placed cells, cell area
     - 19,702, 2,941.6 um\ :sup:`2`
     - 19,767, 2,950.7 um\ :sup:`2`

The base top's worst setup path at SS runs from the dec_ready input, 450 ps
after the clock, to the east rank's in_ready register (+178.0 ps). The address
crossings into the read data registers, bounded at 1.0 ns, follow at +247.8 ps
in sign-off (+209.0 ps in the flow's report, against +258.6 ps with the read
multiplexer spread out). Hold at FF binds inside a return rotator
(u_ret_rot_1.rank_data to rank_data) at +7.7 ps, where the flow's own report
read +11.2 ps at its worst end.

The outline ECO on this base moved 357 top cells, added 65 buffers, resized
103 cells and removed no cell (``build/ldpc_top_reduced/route/changes.txt``),
and left every spare and revision cell where the base has it.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-release-pins``, both tops against release 1.2's pin table
     - 4 of 4 each: same die, 427 pins, 425 signal pins and 65 (base) or 60
       (reduced) supply shapes in place
   * - ``make check-release-pins-test``
     - 10 of 10 each, every spoiled copy failed
   * - ``make check-spares`` and its test
     - 6 of 6, and 6 of 6 spoiled copies failed as expected
   * - ``make check-scan-ldpc_top``, ``check-scan-ldpc_top_reduced``
     - 21 of 21 each, every chain shifts, spare flops included
   * - ``make check-kept-pins``
     - 9 of 9
   * - ``make check-vt-share-ldpc_top``, and the reduced top's
     - 0.0% SLVT each
   * - ``make check-flat-timing-ldpc_top``, on the sign-off group run's folder
     - 30 of 30: setup SS +36.4 ps (inside an engine, as in release 1.2), hold
       FF +7.7 ps, boundary skew 18.4 ps SS and 19.3 ps FF
   * - ``make equivalence-placed-ldpc_top``
     - equivalent, spare cells included
   * - ``make ldpc_top-check-floorplan``
     - 10 of 11: scan chains FAIL, see below

What failed or was not run
--------------------------

The floorplan check's chain tracer fails on both this placement (chain 3) and
the unchanged flow's (chain 6). The placement's repair buffers some chain links
with a clock inverter cell (CKINVDCx20), which the tracer does not take for a
repeater, so it stops inside an intact chain. The scan shift simulation passes
every chain. The tracer is not part of this work and stays as it is.

No whole sign-off run was made. Not run on either top: lock, design, bench,
coverage, mutants, gatesim, size, rtl, power, ir, sdc, exceptions, levels,
goals, record; antenna has no rules in the kit. The reduced top also ran
without equiv, structure, crossings, parasitics, grid, macros, constrained,
drc and lvs. The record check will
fail until ``runs/signoff.csv`` takes this layout's figures. The drop
estimates were not renewed, and the flipped copies of each top that time the
revision bits' paths with all five bits moved to their other ties were not
made.
