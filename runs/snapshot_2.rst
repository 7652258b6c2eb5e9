Snapshot ECO 2
==============

The patch with reused nets checked by their values (``runs/snapshot_1.rst``),
on both revisions, signed off with ``signoff run
signoff/ldpc_top_snapshot.toml`` and ``signoff/ldpc_top_reduced_snapshot.toml``
at -j 6 each. Both routed netlists were proved equal to the patched RTL by
``make equivalence-placed-...``, and sign-off's equiv, rtl, structure,
slack, electrical, routing, frozen, bench, gatesim, coverage, mutants, drc
(reduced) and lvs passed. Sign-off failed on three counts. The base top's run
was stopped in its DRC check once the causes were known.

Failures
--------

From the base top's report, with the reduced top's alike::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 383 of 21855 loaded nets have no or partial parasitics
         (unrouted or open?): _00051_, _00159_, _00216_, clknet_leaf_10_clk,
         clknet_leaf_11_clk and 378 more
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 90.805 ps (at most 60), spare_24_SDFHx1/CLK;
         5 of 3989 pins over
   ERROR power        the parasitics do not fit the layout (net
         u_registers.hold_positions\[8\]$_DFFE_PP_ not found)

The reduced top read 94.6 ps of clock slew at ``spare_23_SDFHx1`` with 26 pins
over. Its DRC passed, on 165 of 825 windows as sign-off draws them. Its levels
check failed because the partitions' GDS had been merged again since their own
runs, and its record check because ``runs/signoff.csv`` had no row for it yet.

Causes and fixes
----------------

1. **Parasitics.** The patch stage took up the wires of every changed net but
   kept its old route guides, and the router followed them and left the new
   pins unconnected. ``_00051_`` reached its old loads and not the new
   register's scan input. The stage now clears the guides too.
2. **Power.** The new registers were created under names with bare brackets,
   which the DEF then writes as a bus bit. The database keeps the netlist's
   registers with escaped brackets, and the patch now names the new ones the
   same way.
3. **Clock slew.** Each new flop joined the leaf of the nearest clk flop. West
   of the edge unit one leaf spreads its flops over 110 um of the strip, and
   the spare flops at (4.7, 42.9) um joined a leaf whose buffer stands at
   (3.6, 155.0) um. A flop now joins the leaf whose buffer is nearest, among
   leaves that reach the clk port through buffers alone.
4. **Overflow.** The global route of the changed nets overflowed by 246 tracks
   on the base top and 751 on the reduced top, in the strip west of the edge
   unit at 0 to 10 um east and 50 to 90 um north, where the new cells were
   crowded (``scripts/congestion_map.py``: 563 of the reduced top's tracks
   vertical, and 43% to 66% cell density in tiles of 7 x 12 um of that strip
   from 36 to 96 um north, against 24% to 41% in release 1.0). Detailed routing cleared it. The new cells are now
   spread by the global placer at a density of 0.5 with every other cell
   locked. On the reduced top's patched database, a global route of the whole
   design then overflowed by 4 tracks, against 165 with the old placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Setup SS, the layout timer, after the route
     - +127.8 ps
     - +102.4 ps
   * - Hold FF, the layout timer, after the route
     - +11.3 ps
     - +11.3 ps
   * - Setup SS, sign-off
     - not read
     - +117.3 ps
   * - Hold FF, sign-off (10 ps of uncertainty)
     - not read
     - +2.3 ps
   * - Global route overflow, ECO stage
     - 246
     - 751
   * - Cells added, moved, resized, removed (sign-off's frozen check)
     - not read
     - 1,288, 55, 247, 203

The hold figure rests on the partial parasitics above.
