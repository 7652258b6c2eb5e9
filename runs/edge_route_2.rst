Edge unit route 2
=================

The edge unit of the second review's RTL (commit 9ab9344), which holds each
position's last decision beat until the next position is checked and marks the
position after a framing error as a stream start. Run from synthesis as
``make ldpc_edge-route ldpc_edge-views`` with the scripts of edge route 1, and
signed off with ``signoff run signoff/ldpc_edge.toml --record``.

Cause
-----

The RTL grew by 284 synthesized cells: the held beat's flag and counts, a
six-entry record of stream start marks, and the new output seq_stream_start,
which takes the output budget of seq_step_ready. The core stays 16.74 um wide
at 54%, so the unit grew 0.8 um in height. The new worst path at placement was
the add of a position's held count into a 27-bit running counter.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - Setup / hold slack, func
     - +46.1 ps at SS, +12.0 ps at FF
     - +45.5 ps at SS, +9.0 ps at FF (+39.5 ps hold at SS)
   * - Clock tree, sign-off
     - 192.6 ps at SS, 18.7 ps of skew
     - 194.6 ps at SS, 139.6 at TT, 108.7 at FF; 17.6 ps of skew
   * - Port registers against the mean, clock slew at TT
     - 10.3 ps, 26.0 ps
     - 11.4 ps, 25.7 ps
   * - Router markers
     - 0
     - 0
   * - Cells, cell area, die
     - 9,893, 1,339 um\ :sup:`2`, 18.9 x 218.4 um
     - 10,226, 1,381 um\ :sup:`2`, 18.9 x 219.2 um
   * - Power, static drop
     - 20.6 mW, 0.59%
     - 20.6 mW, 0.59% (4.1 mV)
   * - Lines, branches, mutants (all, control)
     -
     - 100%, 100%, 96.7%, 90%

A first whole run on this layout, started before make had written the new GDS,
failed its drc and lvs checks because the GDS was the old one (``gds/wires``
and ``gds/cells`` differ). The run above came after the GDS was written, and
``make signoff`` has the GDS as a prerequisite of every level.

Not checked
-----------

Paths and power through the register files rest on their typical-only view and
are estimates. Hold at FF is 9.0 ps after the 10 ps uncertainty, so flat timing
of the top must leave it that margin.
