Engine route 5
==============

The window engine of the second review's RTL (commit 9ab9344), with the retired
least of each check, laid out with the grid of engine route 4. Run from
synthesis as ``make ldpc_engine-route ldpc_engine-views`` and signed off with
``signoff run signoff/ldpc_engine.toml --record``.

Cause
-----

The retired least adds 512 flops, four row clock gates and 32 shared
comparators, and synthesis counts 34,590 cells against 31,854. The floorplan
sizes the engine from its netlist at 46%, so it grew from 131.65 x 112.05 um
to 135.0 x 115.02 um, and the top's die follows it. The grid of engine route 4
(thin M4 cross straps and short M5 straps at the register files' pins) finds
its objects by query and came over unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4 (RTL of 130158d)
     - Route 5
   * - Verdict
     - every check but the stale drop rows
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
   * - Setup slack, func, SS / TT / FF
     - +46.0 / +121.8 / +152.0 ps
     - +35.3 / +111.9 / +142.3 ps
   * - Hold slack, func, SS / TT / FF
     - +17.4 / +17.3 / +9.8 ps
     - +16.6 / +17.9 / +8.0 ps
   * - Clock mean arrival at SS, skew, port skew
     - 235.0, 11.9, 5.9 ps
     - 251.3, 14.7, 6.3 ps
   * - Clock slew at TT
     -
     - 28.1 ps
   * - Drop on VDD / VSS
     - 0.68% / 0.79%
     - 0.65% / 0.78% (5.44 mV at a register file's clock buffer)
   * - Router markers
     - 0
     - 0
   * - Cells, cell area, utilization
     - 39,571, 5,780 um\ :sup:`2`
     - 43,050, 6,194 um\ :sup:`2`, 51.1% with the macros
   * - Power
     - 43.2 mW
     - 44.0 mW, 27.7 mW of it in the register files
   * - Lines, branches, mutants (all, control)
     -
     - 100%, 100%, 90%, 70%

Sign-off's drop lines::

  pass drop/VDD: 0.65029 % (at most 1), 4.55 mV at clkbuf_macro_u_own_sign_u_macro_rclk5245 (59.076, 112.59)
  pass drop/VSS: 0.77743 % (at most 1), 5.44 mV at clkbuf_macro_u_own_sign_u_macro_rclk5245 (59.076, 112.86)

The two drop rows of ``signoff/pending`` were removed before this run. The
views carry mean clock arrivals of 241.3 ps at SS, 172.5 ps at TT and 134.1 ps
at FF, without the port driver.

Not checked
-----------

Paths, power and drop through the register files rest on their typical-only
view and are estimates. Hold at FF is 8.0 ps after the 10 ps uncertainty, and
flat timing of the top reads hold inside a partition a few picoseconds worse
than the partition's own run.
