Reduced top 2
=============

The ECO to the reduced outline on top route 5, run as ``make
ldpc_top_reduced-route ldpc_top_reduced-ir ldpc_top_reduced-route-picture``
and signed off whole with ``signoff run signoff/ldpc_top_reduced.toml -j 4
--record``. The picture is ``ldpc_top_reduced_2.png``, drawn as
``top_route_5.png`` is: the east engines end at the new east edge, and the
strip is gone.

Cause
-----

The base top grew with the engine to 353.2 x 244.4 um, so the reduced outline
follows it, and the ECO of ``ldpc_top_reduced_1`` runs unchanged on the new
base. Its first run stopped because the east engines reached 24 nm into the
strip, which the base floorplan now prevents (``top_route_5.rst``).

Decision
--------

- The strip is 524 sites, 28.296 um or 8.01% of the base width, so the die is
  324.864 x 244.350 um (aspect 1.33). The east engines end 24 nm short of the
  new east edge.
- The 68 east pins keep M4 and their order from south to north. The engines
  cover the new edge but for the centre channel, so the pins stand there, from
  117.3 to 127.0 um, 0.144 um apart.
- The goals of ``signoff/ldpc_top_reduced.toml`` hold the die to 92% of the
  base width and the base height.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (top route 5)
     - Reduced
   * - Die
     - 353.16 x 244.35 um
     - 324.864 x 244.35 um
   * - Top cells moved, added, resized, removed
     -
     - 270, 0, 1, 0
   * - Taps removed with the strip
     -
     - 2,228
   * - Setup / hold slack at SS, router's
     - +150.1 / +31.9 ps
     - +32.1 / +31.8 ps
   * - Hold slack at FF, router's
     - +11.2 ps
     - +11.0 ps
   * - Router markers
     - 0
     - 0
   * - Top cells, cell area
     - 19,014, 2,814.6 um\ :sup:`2`
     - 19,014, 2,814.7 um\ :sup:`2`
   * - Drop estimate, VDD / VSS
     - 2.02% / 1.94%
     - 2.18% / 1.94%

The router's setup slack falls from +150 to +32 ps, and its worst path was
not read for this record. The drop estimate rises at the east end of the
centre channel, where the east rank's flops and output buffers now stand among
about 600 of the top's cells within 14 um of the new edge, and it stands as a
listed miss.

Sign-off
--------

The whole run ends SIGNOFF OPEN: 29 checks pass, among them DRC, LVS,
routing, slack, clocks, levels, frozen and goals, and ir is open on its two
``tool:`` rows, as at the base top. The frozen table finds no change to the
ports, the logic, the pins but the east ones, or the pin order. The goals
read a die of 324.86 x 244.35 um, aspect 1.3295, and 96 cycles a step. Setup
slack is +62.5 ps at SS and hold slack +8.1 ps at FF (+32.5 ps at SS), with
40.7 ps of clock skew, 25.1 ps at the port registers and 45.1 ps of clock
slew, all within their limits. Sign-off's drop lines::

  fail drop/VDD: 6.809 % (at most 2), 47.7 mV at u_edge (17.416, 122.252)
  fail drop/VSS: 4.6117 % (at most 2), 32.3 mV at u_edge (14.716, 121.96)

The kept-pin check passes its 9 items, and the reduced top's flat timing,
scan shift and SLVT checks pass.

Not checked
-----------

Timing, power and drop through the register files rest on their typical-only
view and are estimates.
