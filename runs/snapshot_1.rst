Snapshot ECO 1
==============

The first functional patch of release 1.1 on both revisions of release 1.0
(``make ldpc_top_snapshot-route ldpc_top_reduced_snapshot-route``), checked
with ``make equivalence-placed-ldpc_top_snapshot`` and
``equivalence-placed-ldpc_top_reduced_snapshot``. It failed equivalence, and
no sign-off run was made on it.

Failure
-------

Both routed netlists differed from the patched RTL at the register port's read
data: the equivalence check found a difference at output ``reg_rdata[0]`` and
ended with a verdict of not equivalent (exit code 1) on each revision.

The patch script's own functions, run on 4,096 random patterns against the
routed netlist, found four read data registers whose inputs differed from the
ECO's netlist: ``read_data[0]`` on 1 pattern, ``read_data[10]`` on 2, and
``read_data[20]`` and ``read_data[25]`` on 3,098.

Cause
-----

The patch reused a net of the routed database wherever the release 1.0
synthesis had a net of the same structure. A copied AO332 took its input A2
from gate ``_17914_``, which in the release 1.0 netlist inverts
``cfg_offset[0]``'s QN. In the routed database, rebuffering had put an
inverter and a buffer ahead of ``_17914_`` and moved its old loads onto the
inverter's output, so ``_17914_`` keeps its name and cell but now drives the
complement. The structure of the synthesized netlist no longer tells what a
routed net carries.

Fix
---

A routed net is now reused only where its net in the routed netlist takes the
new net's values on every random pattern (``eco/functional_patch.py``). Four
nets were refused for that reason, and the patch copies their gates instead
(619 gates against 615). The routed netlists of the next run were proved
equal to the patched RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Setup SS, the layout timer, after the route
     - +100.4 ps
     - +139.4 ps
   * - Hold FF, the layout timer, after the route
     - +11.1 ps
     - +11.3 ps
   * - Global route overflow, ECO stage
     - 416
     - not read
   * - Cells added, moved, resized, removed
     - 1,071, 42, 205, 203
     - 1,061, 54, 260, 203
   * - Spares and their ties
     - 180 and 60
     - 180 and 60

Not checked
-----------

Sign-off, the project's checks and the pictures were not run on this layout.
