Reduced metal 1
===============

The first runs of the reduced outline's metal stage, which moves bit 8 of
MASK_REVISION to its revision cell's high tie on the routed reduced top, and
of the flipped revision bit check. The base top, the reduced top and the stage
were built with ``make ldpc_top_reduced_metal-route LAYOUT_THREADS=4``, the
copies and the check with ``make check-flipped-bits``. Two base tops served:

* the base top of this branch's flow, which places the revision cells like any
  other cell, and
* a trial build with the placement scripts of this step's new base top, which
  designs in the spares and fixes the revision ties and joins beside the read
  data registers. Those scripts are not in this branch, so that build was made
  once, recorded here and then replaced by this branch's own.

Change list
-----------

``build/ldpc_top_reduced_metal/route/changes.txt``, both builds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - This branch's base
     - Trial base
   * - Components, pins and grid nets changed
     - 0
     - 0
   * - Pins moved
     - join_8 B alone
     - join_8 B alone
   * - Bit 8 moved from
     - u_revision_3.u_low
     - u_revision_8.u_low
   * - Nets rewired, with routed length
     - ``_07896_`` 1.2 um, ``_16560_`` 270.1 um
     - ``_07953_`` 0.0 um, ``_16560_`` 0.2 um
   * - Nets rerouted that the change does not touch
     - 0
     - 0
   * - GDS layers changed
     - 13: M1 to M7 and V1 to V6
     - 3: M1, M2 and V1
   * - Router markers
     - 0
     - 0

The rewiring stage held 21,724 routed nets as fixed shapes on this branch's
base. Sign-off's ``frozen`` check agrees on both builds: no cell added,
removed, moved or resized, two nets rerouted, and M8, M9, V7 and V8 unchanged.

On this branch's base, placement's repair removed three of the five low ties
(those of bits 0, 2 and 8) and hung their joins on bit 3's low tie, and it
placed the five high ties about 170 um east of their joins. So bit 8 leaves a
shared low net, whose wire only loses its stub, and its high net runs 270 um,
up to M7. On the trial base each revision cell keeps both ties beside its join,
and the change is a 0.2 um wire on M2.

The change list was seen to fail once on a real layout too: with bit 3's join
moved by one site in a copy of the final DEF, it stopped on
``components differ: u_registers.u_revision_join_3.u_gate``. Its own test,
``make check-outline-metal-changes-test``, passes a clean move and fails on
nine doctored layouts (10 passed, 0 failed).

Timing of the outline bit
-------------------------

Before the change, no path from the address runs through bit 8's join: its
input B is a constant 0. After it, the path from the address register to
``read_data[8]`` is timed under the crossing's bound of 1.0 ns. The flow's
figures (``route/ldpc_top.join_paths``, extracted wires) and sign-off's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS
     - This branch's base
     - Trial base
   * - Worst path of the reduced top, before
     - +179.1 ps
     - +145.8 ps
   * - Bit 8's join, after (flow)
     - +385.8 ps
     - +44.0 ps
   * - Worst path after, sign-off
     - +190.8 ps, a core path
     - +60.9 ps, bit 8's join
   * - Hold at FF after, sign-off
     - +1.7 ps
     - +7.5 ps

On the trial base bit 8's path becomes the reduced top's worst, as it was in
release 1.2 (+87.4 ps there). It meets the bound.

Flipped revision bits
---------------------

``make check-flipped-bits`` on the trial base passed all 38 items. Setup slack
at SS of each join's path, from ``request_address[7]`` to its read data
register, on the flow's extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Bit
     - Base copy, trial
     - Reduced copy, trial
     - Base copy, this branch
     - Reduced copy, this branch
   * - 0
     - +14.0 ps
     - +13.4 ps
     - +403.2 ps
     - not made
   * - 1
     - +62.7 ps
     - +62.1 ps
     - +337.2 ps
     - not made
   * - 2
     - +6.7 ps
     - +6.1 ps
     - +399.0 ps
     - not made
   * - 3
     - +24.4 ps
     - +23.8 ps
     - +396.3 ps
     - not made
   * - 8
     - +44.6 ps
     - low, no path
     - +385.8 ps
     - not made

The worst path of the crossing on the trial base top as routed, with every bit
low, has +242.7 ps, so the flipped paths meet the bound with far less margin
than the real ones. No hold check applies to them: the constraints leave out
hold on the whole crossing from reg_clk to clk, which the handshake holds
stable. Their earliest arrival at the join's output at FF is 359.5 to 362.8 ps
on the trial base and 287.7 to 289.5 ps on this branch's. The read of 0x04
gave 0x13F on both base copies and 0x03F on the trial reduced copy.

On the trial base the joins and ties stand at x = 83.4 to 86.3 um, y = 119.6
um, beside the read data registers, but the read multiplexer's inner gates
that the joins feed stand at the west edge beside the address registers
(``_18611_`` at 3.4, 49.4 um for bit 2). Bit 2's path runs from the address
register at (4.4, 52.1) um to its decode at (26.3, 11.1) um, out to the join,
back west to the multiplexer and east again to ``read_data[2]`` at (90.5, 117.7)
um. The join drives 21.7 fF with a 180 ps slope, and a repair buffer at the
west edge drives all five joins. The cure is in the base top's placement:
keep the joins beside the gates that they feed, or hold the multiplexer's
whole cone with the read data registers.

On this branch's base the reduced copy cannot be made, and ``make
check-flipped-bits`` fails there: the rewiring stage stops because
``u_registers.u_revision_8.u_low`` no longer exists, so bit 8 has no low tie
of its own to return to. That is the same removal of ties by placement's
repair, which the trial base's placement prevents.

``make check-flipped-bits-test`` runs the check on the base top as routed,
with every bit low, and told that every bit is high. The read (0x030 for
0x13F), all five ties and all five bits at both corners fail, each because no
path runs through the join (17 passed, 0 failed).

Sign-off
--------

Groups were run one at a time on this branch's build while the stage was
made: ``frozen,equiv,goals``, ``slack,clocks,electrical,parasitics`` and
``routing,antenna,placement`` passed, but for goals that need figures of other
groups, and ``slack,frozen,goals`` on the trial build gave the figures above.
Equivalence of the stage's routed netlist to the RTL with the define passed,
and the reduced top's netlist before the change failed it, as it must.

The whole run, ``signoff run`` of the configuration with ``-j 4``, took 37
minutes on this branch's build. It used a scratch copy of the design file (the
main RTL with LDPC_OUTLINE_REDUCED and the folded testbench, which expects
0x0000_0130 and reads its cases from a scratch folder), since that design file
is written in parallel::

  FAIL  levels       0 of 2 items passed, 0 s
          fail ldpc_engine: build/signoff/ldpc_engine/report.json says PASS, but changed since: rtl/top/ldpc_top_registers.sv
          fail ldpc_edge: build/signoff/ldpc_edge/report.json says PASS, but changed since: rtl/top/ldpc_top_registers.sv
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
          fail setup_slack_ns: 0.19081, recorded as 0.087353 (within 0.02)
  SIGNOFF FAIL ldpc_top_reduced_metal (not signed off): 28 passed; failed: levels, record; not applicable: lock, antenna, rebuilt, faults

Every check of the stage's own passed: bench and gate-level runs with
0x0000_0130, equivalence and the RTL check, frozen (no cell added, removed,
moved or resized, two nets rerouted), timing (+190.8 ps setup, +1.7 ps hold),
routing, DRC, LVS, power (150.66 mW over the window from 1,110 to 5,526 ns) and
drop. ``levels`` fails because the partitions' sign-off runs in this build
predate the folded register block, which their design files simulate. The
partitions' runs must be renewed on the folded RTL and bench. ``record``
compares with release 1.2's row of this configuration, whose worst path was
bit 8's join at +87.4 ps. The row is not renewed here, since this branch's base
top will give way to the new base top, on which the trial gave +60.9 ps.

What is open
------------

* The flipped revision bit check fails on this branch's base top, because
  placement removes the low ties of bits 0, 2 and 8. The new base top's
  placement keeps them, and the check then passes.
* On that base the flipped paths meet the crossing's bound by 6.1 to 62.7 ps,
  against +242.7 ps for the real paths, and bit 8's path is the reduced top's
  worst after the metal stage (+60.9 ps in sign-off). The joins stand beside
  the read data registers, away from the multiplexer gates that they feed.
* ``levels`` and ``record`` of this configuration, as above.
