Snapshot ECO 3
==============

Both revisions with the fixes of ``runs/snapshot_2.rst``: the old guides
cleared, the new registers named with escaped brackets, each new flop on the
leaf whose buffer is nearest, and the patch spread by the global placer at a
density of 0.5. The spares beside the register block and the output pipe
stand at those blocks' own cells. Signed off with ``signoff run`` at -j 7 each.
Both runs were stopped after the ir and lvs checks, once the reduced top's
clock check had failed.

Result
------

Parasitics, power and ir now pass on both tops, and every other check that
ran passed on the base top::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.745 ps (at most 60),
         u_registers.hold_framing_errors[17]$_DFFE_PP_/CLK; 1 of 3989 pins over
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 200 points of
         power.sources; VSS at the 200 points of power.sources

Cause and fix
-------------

``hold_framing_errors[17]`` stood at (4.7, 56.7) um on a leaf whose buffer
stands at (43.8, 124.2) um. The global placer had put it in the centre
channel's west end, where it took that leaf, and the legalizer, run after the
clock and scan changes, carried it 70 um into the strip west of the edge unit.
The patch stage now legalizes the patch and then the spares before it picks
any clock leaf or chain place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Global route overflow, ECO stage
     - 19
     - 39
   * - Setup SS, sign-off
     - +182.8 ps
     - +167.5 ps
   * - Hold FF, sign-off (10 ps of uncertainty)
     - +9.7 ps
     - +9.9 ps
   * - Cells added, moved, resized, removed (``changes.txt``)
     - 1,091, 18, 145, 203
     - 1,088, 20, 147, 203

The sign-off figures are the worst paths of the reports that the stopped runs
left. The drc, mutants, levels, goals and record checks did not run.
