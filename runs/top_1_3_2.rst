Release 1.3 base top, layout 2
==============================

The second layout of the release 1.3 base top changes two things against
``runs/top_1_3_1.rst``: what the placement holds together as the read
multiplexer, and the ports' buffers after the clock tree stage. Built with
``make ldpc_top-route ldpc_top_reduced-route ldpc_top_reduced_metal-route``,
checked with ``make check-flipped-bits check-spares check-release-pins`` and
signed off with ``signoff run signoff/ldpc_top.toml -j 8 --record``.

Flipped revision bits
---------------------

Layout 1 held the 32 cells that drive the read data registers' D pins in a
12 um square in the centre channel, and stood the revision cells beside them.
The flipped-bit check on that placement (``runs/reduced_metal_1.rst``, trial
base) met the 1.0 ns crossing bound by only +6.7 to +62.7 ps at SS, against
+242.7 ps for the worst real crossing path. The joins fed the multiplexer's
inner gates, which stayed at the west edge beside the address registers, so
bit 2's path ran from the address register at (4.4, 52.1) um to its decode,
east to the join at (85, 120) um, back west to the multiplexer and east again
to ``read_data[2]``. The select net that drives the five joins also had its
repair buffer at the west edge.

The placement now holds the multiplexer's whole fan-in cone, traced back to
the registers, ties, partitions and pins that it reads (615 cells after the
first placement), with the read data registers in a 16 um square around its
median place. That place is the west column at (4.9, 75.2) um, beside the
address registers, the read copy and the configuration registers. The
revision cells stand in one row at its centre, so each join feeds the gates
beside it, and a flipped bit's path is any other read bit's path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1 (trial base)
     - Layout 2
   * - Flipped joins' setup at SS, base copy
     - +6.7 to +62.7 ps
     - +312.5 to +355.8 ps
   * - Worst real crossing path at SS (flow's extraction)
     - +242.7 ps
     - +185.2 ps
   * - Revision cells from the multiplexer's centre
     - at most 1.58 um
     - at most 1.57 um
   * - Routed top, setup SS / hold FF (flow)
     - +171.3 / +11.2 ps
     - +167.3 / +11.7 ps

``make check-flipped-bits`` passes all 38 items on both copies: the base copy
reads 0x13F and the reduced copy after its metal stage 0x03F.

Port buffers
------------

The first sign-off run of the new placement failed one item::

   FAIL  electrical   12 of 13 items passed, 75 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_addr[4], reg_rst_n

The clock tree stage buffers every port, and its setup repair then removed
487 buffers, among them those of reg_addr[4], whose path to the multiplexer
now runs from the south pins to the west column, and of reg_rst_n. The top's
clock tree stage (``flow/stages/top_cts.tcl``) now buffers again each port
that repair left on logic and keeps every port's own net, so that later
repairs size a port buffer but keep it. It buffered those two ports again and
kept 423 port nets. The partitions' stages are unchanged.

Sign-off
--------

The base top ended in SIGNOFF PASS with 29 checks passed::

   figures: ... cell_area_um2=2925 wire_length_um=3.5211e+05 power_mw=158.69
            setup_slack_ns=0.18575 hold_slack_ns=0.009747 ...
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS is a return rotator's rank (u_ret_rot_3, +185.8
ps), and the register address crossing has +194.8 ps. Hold at FF is +9.7 ps.
The top's power is 158.7 mW over the workload's steady span, with the
partitions charged at 33.3 and 13.0 mW each. The outline ECO on this top moved
263 cells, added 25 and resized 3, and the metal stage rewired two nets.
