Reduced top 1
=============

The first ECO to the reduced outline, run as ``make ldpc_top_reduced-route
ldpc_top_reduced-ir ldpc_top_reduced-route-picture`` on top route 4 as make
rebuilds it, and signed off whole twice with ``signoff run
signoff/ldpc_top_reduced.toml -j 4``, the first time with ``--record``. The
picture is ``ldpc_top_reduced_1.png``, drawn as ``top_route_4.png`` is: the
east engines now end on the east edge, and the east strip is gone.

Cause
-----

The outer decoder takes the 27.6 um east strip in its next revision, and both
revisions ship. The ECO gives up the strip on the routed base top with the
base's RTL and scripts, as ``eco/README.rst`` describes.

Decision
--------

- The strip is 511 sites, 27.594 um or 8.01% of the base width, so the die is
  316.926 x 238.410 um (aspect 1.329). The east engines end 6 nm inside the
  new east edge and past the core, so the partitions are held to the die.
- The free stretch of the new east edge is the centre channel, 114.24 to
  124.06 um, since the engines cover the rest. The 68 east pins keep M4 and
  their order and spread over it, 0.144 um apart. At their old heights they
  would lie inside the engines' abstracts.
- 144 cells of the strip (135 flops of the east rank) and 131 cells within the
  last 1.1 um of the centre channel moved onto the channel's rows by the edge.
- The first try cut every supply shape at the new core edge. The drop estimate
  then read 3.41% on VDD at the channel's east end, since the VDD bump column
  at x = 316.28 um lost its M9 strap, which the edge crosses. Cutting the M8 and
  M9 mesh at the die edge instead kept that column's 5 bumps and gave 2.51%.
  The rails of the channel still ended 3.2 um past their last VDD strap, where
  the strip's straps used to feed them, so a copy of that strap with its 73
  vias and pads goes halfway out, which gave 1.76%.

Figures
-------

Timing is the router's, on extracted wires but at the global-route stage,
which uses estimates. The base column is top route 4 as rebuilt here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Die
     - 344.52 x 238.41 um
     - 316.926 x 238.41 um
   * - Top cells moved, added, resized, removed
     -
     - 314, 41, 62, 0
   * - Taps removed with the strip
     -
     - 2,154
   * - Nets rerouted (sign-off's count)
     -
     - 723 of 21,128
   * - Setup SS / hold FF at global route, before repair
     - +121.7 / -36.1 ps
     - -37.9 / -27.6 ps
   * - Setup SS / hold FF at global route, after repair
     -
     - +121.4 / -27.6 ps
   * - Global route overflow
     - 2 tracks
     - 3 tracks
   * - Setup SS / hold SS / hold FF, routed and filled
     - +153.7 / +29.4 / +11.1 ps
     - +153.7 / +29.4 / +11.1 ps
   * - Router markers
     - 0
     - 0
   * - Cells, cell area
     - 18,798, 2,804.9 um2
     - 18,839, 2,810.1 um2
   * - Drop, ``make ldpc_top-ir``, VDD / VSS
     - 1.65% / 1.61%
     - 1.76% / 1.61%

Of the 314 moved cells, 275 moved in the outline stage, 24 more moved when
repair on global routes resized them, and 15 moved a site or two beside those.
The added cells are 4 setup buffers and 30 hold buffers on global routes, and 7
hold buffers at the fast corner. The setup miss before repair lay at the
inputs of the east rank's flops (``u_output_pipe.u_east_rank.out_data[58]``,
-37.9 ps, 13 ends), timed on estimated wires, and 52 cells sized up and 4
buffers mended it. Hold at global route is the estimate's, as at the base top,
where repair there mends only misses beyond 40 ps.

Sign-off
--------

The first whole run took 36 minutes and ended SIGNOFF FAIL: 27 checks passed,
and power, ir and levels stopped because the configuration, copied from the
base top's, named the edge unit's run report at a folder that this build had
not written (``build/signoff_edge_full1``). With that line taken out, the edge
unit's own whole run (``signoff run signoff/ldpc_edge.toml -j 4``) gave SIGNOFF
PASS, and ``--only power,ir,levels`` passed power and left the two misses
below, which now stand in ``signoff/pending`` as they do for the base top. The
second whole run, ``signoff run signoff/ldpc_top_reduced.toml -j 4 --out
build/signoff_reduced``, took 31 minutes and ended SIGNOFF OPEN: 29 checks
passed, and ir and levels are open. The base column is ``signoff run
signoff/ldpc_top.toml --only timing,layout -j 4`` on the same build, whose
power and ir stopped on the same missing report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, timing and layout
     - Reduced, whole run
   * - Setup slack, func SS
     - +162.4 ps (``scan_in[0]`` into the edge unit)
     - +158.8 ps (the same path)
   * - Output setup slack, func SS
     - +214.6 ps (``u_fwd_rot_0`` to ``scan_out[2]``)
     - +214.9 ps (east rank to ``dec_data[2]``)
   * - Hold slack, func FF
     - +6.2 ps (``reg_addr[6]`` into the register port)
     - +6.2 ps (the same path)
   * - Clock latency, skew, port skew, SS
     - 423 ps, 22 ps, 11.1 ps
     - 423 ps, 26 ps, 14.3 ps (limit 50, at the east rank)
   * - Clock slew at registers, TT
     - 28.1 ps
     - 39.8 ps (limit 60, at the east rank)
   * - Wire, of it on M7
     - 318,510 um, 50,348 um
     - 321,203 um, 49,940 um, none in the bands
   * - Router markers, opens, shorts
     - 0
     - 0
   * - Frozen against the routed base
     - not run
     - ports, logic, pins but the east ones, pin order: no change
   * - DRC beyond the stock classes, LVS
     - not run
     - none (67,951 stock markers in 154 of 768 windows), pass
   * - Power, TT, on the workload
     - not run
     - 144.1 mW
   * - Drop, sign-off, VDD / VSS
     - not run
     - 10.1% / 10.2% at ``u_edge``, as at the base top
   * - Goals: die width, height, aspect, step cycles
     -
     - 316.926 um, 238.41 um, 1.329, 96: pass

::

  OPEN  ir      fail drop/VDD: 10.114 % (at most 2), 70.8 mV at u_edge (16.682, 119.462)
                fail drop/VSS: 10.193 % (at most 2), 71.3 mV at u_edge (13.982, 119.032)
  OPEN  levels  fail ldpc_engine: no run of its own has judged this GDS

The top's own cells drop 1.20% on VDD and 0.96% on VSS in sign-off's
analysis, against 1.19% and 0.95% at the base top. Sign-off counts 314 cells
moved, 41 added, 62 resized, none removed, and 723 nets rerouted. The kept pin
check (``make check-kept-pins``) passes its 9 checks, and its test fails each
of six spoiled copies. The scan shift check on the reduced netlist
(``make check-scan-ldpc_top_reduced``) passes all nine chains, and the SLVT
share is 0.1%.

Not checked
-----------

No engine run was made in this build, so levels stays open on the engine, as
it does at the base top. The partitions are timed by their views, not flat, and
the flat timing check of the reduced top was not run. Power and drop rest on
3 mW a register file and are estimates. DRC is sign-off's sample of a fifth of
the die's windows.
