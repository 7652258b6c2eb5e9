Snapshot ECO 4
==============

Both revisions with the patch and the spares legalized before their clock
leaves and chain places were chosen (``runs/snapshot_3.rst``), built with
``make ldpc_top_snapshot-route ldpc_top_reduced_snapshot-route`` and signed off
with ``signoff run signoff/ldpc_top_snapshot.toml --record`` and
``signoff/ldpc_top_reduced_snapshot.toml --record``. Both ended in SIGNOFF
PASS, and this layout is the one that release 1.1 rebuilds.

Result
------

From the base top's report, the reduced top's alike::

   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 193 changes
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 90.0% by the design's own bench alone, which is what binds
         at a release
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS ldpc_top_snapshot

``make equivalence-placed-ldpc_top_snapshot`` and
``equivalence-placed-ldpc_top_reduced_snapshot`` proved both routed netlists
equal to the patched RTL. Every project check of the 1.1 tops passed: scan
shift through all nine chains (21 of 21 items each, 3,989 scan flops in
chains), the floorplan items of a final layout (14 of 14, clk chains 4,252 to
4,374, 2.8% apart), the pins against each revision's release 1.0 top (5 of 5)
and the reduced top's kept pins against the base (9 of 9), the SLVT share,
the four-state run of the patched RTL (24 of 24), the read copy runs (4 of 4,
and 4 of 4 seen failing on the release 1.0 RTL) and flat timing (30 of 30 each).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Reduced 1.0
     - Reduced 1.1
   * - Setup SS, sign-off
     - +149.2 ps
     - +161.1 ps
     - +144.0 ps
     - +152.7 ps
   * - Hold FF, sign-off (10 ps of uncertainty)
     - +10.5 ps
     - +9.5 ps
     - +9.9 ps
     - +9.9 ps
   * - Flat setup SS / hold FF
     - +36.4 / +9.7 ps
     - +36.4 / +9.4 ps
     - +36.4 / +9.8 ps
     - +36.4 / +9.9 ps
   * - Boundary skew SS / FF
     - 23.8 / 16.1 ps
     - 22.4 / 15.6 ps
     - 23.8 / 16.1 ps
     - 22.4 / 15.5 ps
   * - Static drop VDD / VSS
     - 0.80% / 0.75%
     - 0.97% / 0.81%
     - 0.82% / 0.74%
     - 0.82% / 0.83%
   * - Top cells placed
     - 18,648
     - 19,766
     - 18,681
     - 19,795
   * - Top cell area
     - 2,785.3 um\ :sup:`2`
     - 2,935.5 um\ :sup:`2`
     - 2,790.6 um\ :sup:`2`
     - 2,940.2 um\ :sup:`2`
   * - Global route overflow, ECO stage
     -
     - 1
     -
     - 26
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The worst drop of the base top
moved to a clock buffer at the centre channel's west end, (28.5, 120.7) um,
where the global placer put part of the patch. Both stay within the 2% share.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cells (``changes.txt``)
     - Base
     - Reduced
   * - Added (read copy, its multiplexer, repair buffers)
     - 1,081
     - 1,077
   * - Spares and their ties
     - 180 and 60
     - 180 and 60
   * - Removed (the old read multiplexer)
     - 203
     - 203
   * - Resized
     - 137
     - 144
   * - Moved
     - 20
     - 19
   * - Nets rerouted (sign-off's frozen check)
     - 2,373
     - 2,391
   * - Partitions moved, taps changed
     - 0, 0
     - 0, 0

The patch reused 281 nets of each routed database and refused 4 for their
values, and copied 619 gates and 163 registers. ``snapshot_4_changes.png`` and
``snapshot_4_reduced_changes.png`` map the changes, drawn by
``eco/snapshot/changes.py --png`` from this run's DEFs: kept cells grey, added
cells red, spares green, moved or resized cells blue. The read copy sits in the
strip west of the edge unit, beside its counter pins, and along the south side
of the edge unit, with a few cells at the centre channel's west end.

Not checked
-----------

The project's drop estimate was not run on the 1.1 tops, whose grid is their
release 1.0 top's. Gate-level runs of the read copy's four runs were not made
outside sign-off's gatesim check, which runs only the design file's twelve.
