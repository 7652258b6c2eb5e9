Register-file clock gates 1
===========================

The engine and the edge unit of release 1.3 step 2's RTL (main at 8dc6917, with
a clock gate on each register-file clock pin) laid out from synthesis to the
finished layout with ``make ldpc_engine-route ldpc_edge-route`` at 6 threads.
Neither was signed off, no views were written and the top was not rebuilt.
Step 1's figures were measured on the databases of the release 1.3 step 1 build
(release_1_3_2) by the same procedures that the stages now use, and they equal
that build's own figures where both give one.

Cause
-----

Each register file's wrapper now clocks rclk and wclk through a clock gate of
its own. Step 1's clock tree stage put a BUFx6f on each register-file clock pin,
which would now stand behind the gate and add its delay to the pin. The stage
now finds the gate on each pin, stops if anything else hangs on the gate's net,
sizes the gate and places it beside the pin. The tree builder balances the
gate's clock input with the flops, as it did the buffer's.

Left to itself, the tree builder also put a BUFx12f behind each gate
(``clkbuf_0__07146_`` on ``u_llr_low.u_macro/rclk``). The gate's net is therefore
kept from changes, and the gate too, so that repair does not size it down.

Gate size
---------

Into the pin's 25 fF the gate's delay adds to the pin's insertion delay. At the
engine's clock tree stage:

.. list-table::
   :header-rows: 1

   * - Gate
     - Delay into 26 fF, SS / FF
     - Latest pin, SS / FF
     - Farthest offset, SS / FF
     - Registers' mean, SS
   * - Step 1 (BUFx12f after repair)
     - 28 to 35 / 16 to 18 ps
     - 301.7 / 174.0 ps
     - +32.3 / +22.7 ps
     - 269.4 ps
   * - ICGx8DC RVT
     - 49 / 22 ps
     - 311.8 / 172.1 ps
     - +36.8 / +15.8 ps
     - 275.0 ps
   * - ICGx8DC LVT
     - 37 / 18 ps
     - 300.3 / 172.3 ps
     - +36.2 / +23.8 ps
     - 264.1 ps
   * - ICGx8DC SLVT
     - 30 / 16 ps
     - 318.7 / 186.5 ps
     - +33.9 / +24.8 ps
     - 284.8 ps

The tree's own mean moves by up to 20 ps from one gate cell to another, which
is more than the gates differ by. SLVT was chosen as the fastest gate for the
load. Through to the finished layout, LVT gave the engine's pins up to 280.5 ps
at SS and 154.7 ps at FF, and the edge unit's 259.1 and 148.0 ps on a tree 63 ps
later than step 1's. SLVT gave the figures below.

Figures
-------

Finished layouts (``build/PART/route``), timed on extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, step 1
     - Engine, gates
     - Edge unit, step 1
     - Edge unit, gates
   * - Setup WNS at SS
     - +28.7 ps
     - +19.0 ps
     - +45.0 ps
     - +21.5 ps
   * - Hold WNS at FF
     - +9.8 ps
     - +9.3 ps
     - +11.2 ps
     - +11.2 ps
   * - Registers' mean arrival, SS / FF
     - 253.8 / 139.9 ps
     - 266.2 / 148.1 ps
     - 191.5 / 106.0 ps
     - 217.6 / 119.0 ps
   * - Latest register-file clock pin, SS / FF
     - 279.8 / 156.9 ps
     - 288.0 / 168.4 ps
     - 206.1 / 123.6 ps
     - 225.9 / 131.1 ps
   * - Farthest pin from the mean, SS / FF
     - +26.0 / +16.9 ps
     - +21.8 / +20.3 ps
     - +14.5 / +17.6 ps
     - +8.3 / +12.1 ps
   * - Hold buffers (cts, grt, eco inserted)
     - 4,253 (2,988, 695, 575)
     - 4,178 (2,769, 824, 598)
     - 1,003 (913, 60, 32)
     - 1,582 (1,446, 101, 35)
   * - Hold buffers in front of register files
     - 212
     - 118
     - 32
     - 18
   * - Of those, under the top's M7 bands
     - 205
     - 110
     -
     -
   * - Tree skew at the clock tree stage
     - 13.1 ps
     - 18.3 ps
     - 20.8 ps
     - 28.1 ps
   * - Router markers, cells
     - 0, 43,173
     - 0, 43,190
     - 0, 10,258
     - 0, 10,424

At the clock tree stage the engine's pins reach 318.7 ps at SS and 186.5 ps at
FF (step 1 301.7 and 174.0), and the edge unit's 239.2 and 140.9 ps (219.2 and
133.5).

Hold in front of the register files needs fewer delay cells than in step 1 at
both levels, and under the bands about half as many. The pins' insertion delay
is not within step 1's. At the engine every pin lies closer to the registers'
mean at SS than step 1's farthest, and at FF all but the coupled-sign file's
two, but the whole tree came 12 ps later. At the
edge unit the tree is 26 ps later, and most of that comes from the RTL's new
gates on the input and staging registers, not from the register files' gates: a
run that left the register files' gates to the tree builder (``macro_clock_pins``
empty, with the buffer behind each gate) gave a mean of 216.0 ps at SS, against
217.6 ps here and 191.5 ps in step 1. The same run on the engine gave 254.2 ps.
The edge unit's setup margin fell from +45.0 to +21.5 ps with the later tree.

Not run
-------

Sign-off, the views and the top's layout were not run, so hold at FF across the
hierarchy, flat timing and the top's hold repair under the bands are unchecked.
``u_load_gate``'s enable missed setup by 6.2 ps at the engine's clock tree
stage with RVT macro gates, and met with the others.
