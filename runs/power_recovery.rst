Power recovery
==============

Release 1.3's second step lowers the decoder's power at the sustained
workload from the baseline of step 1 (``runs/power_baseline.rst``: 217.2 mW
over the workload's steady span, 89.9 mW of it logic) to at most 173.7 mW, and
its logic, every cell but the register files, to at most 85.4 mW, with every
port, register, reset value, scan chain count and step count unchanged.

On step 2's layouts the decoder reads 150.6 mW on the base top, 30.7% below
the baseline, and its logic 82.5 mW, 8.3% below. Both targets are met on both
revisions. Every register-file figure rests on the register files'
typical-only Liberty view, which charges each clock edge of a register file an
energy of its own, so the decoder's power, and every sum that holds a register
file, is an estimate. The logic figures hold no register file.

Why the RTL changed after the freeze
------------------------------------

The baseline's register-file table charges 59.2 mW of the decoder's 127.3 mW
in register files to clock edges in cycles without an access: the view charges
1.345 pJ at every edge of rclk and of wclk, whatever the enables, and most
ports are idle in most cycles. That record is the reason for step 2's change
to the frozen RTL, as the specification's section "Release 1.3, step 2: power
recovery" says.

Runs compared
-------------

Baseline
  Commit 035c557 (step 1), built again on 2026-12-21 by
  ``scripts/release_run.sh`` from a fresh clone with an empty build folder,
  with ``SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=1``. The script's ``make signoff``
  laid out every level and signed off the engine, the edge unit and the base
  top; its run was then stopped, and the two reduced tops were signed off in
  the same build with ``signoff run signoff/NAME.toml -j 4``, so that they ran
  side by side. All five ended in SIGNOFF PASS, and their power, setup, hold
  and cell area equal the rows of ``runs/signoff.csv`` at 035c557. The
  project's checks of 035c557 were not run in that build. Its three engine
  copies were measured there with ``signoff run
  build/power_engines/u_engine_N/ldpc_engine.toml --only power``, on design
  files and configurations that step 2's ``scripts/engine_copy.py`` wrote
  (035c557 does not hold it), and read 46.064, 46.018 and 46.020 mW, the
  figures of ``runs/power_baseline.rst``. Its register-file clock figures were
  measured on its finished partitions by ``make macro-clocks-measure
  MEASURE_BUILD=<baseline build>``, whose procedure is step 2's finishing
  stage's. The flops' mean arrivals it gives equal the baseline's own
  finishing figures: 253.8 and 139.9 ps at the engine, 191.5 and 106.0 ps at
  the edge unit, at SS and FF.

Step 2
  The working build of main, laid out from synthesis at commit 9fbbc2b and
  signed off configuration by configuration with ``signoff run
  signoff/NAME.toml --record``: the partitions, the base top and the reduced
  top at 5286dde, the metal stage at f0cdce2, which differs from 5286dde in
  the pending list and the specification's text alone. Each of the five ended
  in SIGNOFF PASS. Its engine copies come from ``make power-engines`` at
  5286dde. The release run of release 1.3 (``runs/release_1_3.rst``) built
  the same figures again from a fresh clone.

The tables of ``runs/power_recovery_figures.rst`` were written by::

  make power-recovery POWER_RECOVERY_BASELINE=<baseline build> \
    POWER_RECOVERY_BASELINE_COPIES=<baseline build>/power_engines \
    POWER_RECOVERY_BASELINE_CLOCKS=build/macro_clocks_measured

which runs ``scripts/power_recovery.py``. It stops on a missing file, figure
or line, when a run read other inputs than its build and commit hold, and when
a configuration's power window, a run's measured window or the workload run
differs from the baseline's. ``make power-recovery-test`` on the same two
builds passed 5 of 5 cases: the builds as they stand, a missing report, a
window moved in a configuration and in a report, and a wrong addition.

Decoder
-------

The decoder is four engines, each measured in its own power run, the edge
unit and the top's own cells, each from its level's sign-off run. Each side
subtracts from a partition's power exactly its register files' instances times
the ``macro_mw`` addition of its configuration.

.. list-table:: Decoder at the workload's steady span (mW)
   :header-rows: 1

   * - Figure
     - Baseline
     - Step 2
     - Saving
     - Target
   * - Decoder power, base top (estimate)
     - 217.248
     - 150.603
     - 66.644 (30.7%)
     - at most 173.7
   * - Decoder logic, base top
     - 89.941
     - 82.492
     - 7.449 (8.3%)
     - at most 85.4
   * - Register files, base top (estimate)
     - 127.307
     - 68.111
     - 59.196
     -
   * - Decoder power, reduced top (estimate)
     - 217.283
     - 150.646
     - 66.637
     - at most 173.7
   * - Decoder logic, reduced top
     - 89.976
     - 82.535
     - 7.441
     - at most 85.4

The four engines read 32.324, 32.318, 32.290 and 32.338 mW at Liberty (35.3 mW
each with the 3.0 mW of register-file additions), within 0.05 mW of each
other; their logic reads 16.630, 16.668, 16.618 and 16.620 mW. The edge unit
reads 8.817 mW, 3.441 mW of it logic, and the base top's own cells 12.515 mW
(baseline 12.494). ``make check-power-targets`` computes both figures from
the reports on every top and fails above either target; its test sees it fail
on reports above each target alone.

Savings by lever
----------------

.. list-table:: Saving by lever at the workload, the engine counted four times in the sum (mW)
   :header-rows: 1

   * - Lever
     - Engine
     - Edge unit
     - Top
     - Decoder
   * - 1. Register-file clocks (files and their clock drivers)
     - 12.062
     - 11.290
     - 0
     - 59.538
   * - 2. Logic clock gates (registers less the gates' own power)
     - 1.156
     - 0.267
     - 0
     - 4.892
   * - 3. Clock trees
     - 0.516
     - 0.253
     - 0.056
     - 2.373
   * - Other cells
     - -0.034
     - 0.000
     - -0.077
     - -0.212

The register files' own saving, 11.986 mW an engine and 11.208 mW at the edge
unit, is all an estimate on the view, and equals what the baseline charged to
idle clock edges to within 0.1 mW on the decoder. The logic saving is lever 2,
lever 3 and the register files' clock drivers, less the other cells' growth.

Lever 1: register-file clocks
-----------------------------

Each register-file wrapper gates its read clock by read_enable and its write
clock by write_enable with the project's clock-gate wrapper, 46 gates in the
decoder. The clock tree stage finds the gate on each register-file clock pin,
sizes it to ICGx8DC_ASAP7_75t_SL for the pin's 25 fF, places it beside the pin
and keeps it and its net from later changes, in the place of the buffer that
step 1 put there; nothing else hangs on its net (``runs/macro_clock_gates_1.rst``).

Every register-file clock pin rises in the power window as often as its port
is accessed, within one access at each end of the window: 16 of 16 pins, the
differences 0.0 and, on the edge unit's staging write pins, 0.5 of an access
at the window's end (``runs/power_recovery_figures.rst``, "Register file clock
edges"). In the baseline every pin rose in all 4,416 cycles against 396 to
3,312 accesses. ``make check-macro-clocks`` makes this a check, and its test
sees it fail on a pin with no activity.

Insertion delay at the finished layouts, at SS and FF:

.. list-table:: Register-file clock pins, latest pin and farthest offset from the flops' mean (ps)
   :header-rows: 1

   * - Level
     - Side
     - Driver
     - Latest pin, SS
     - Offset, SS
     - Latest pin, FF
     - Offset, FF
   * - Engine
     - baseline
     - BUFx12, BUFx12f
     - 279.8
     - +26.0
     - 156.9
     - +16.9
   * - Engine
     - step 2
     - ICGx8DC
     - 279.8
     - +26.7
     - 152.7
     - +15.9
   * - Edge unit
     - baseline
     - BUFx12f
     - 206.1
     - +14.5
     - 123.6
     - +17.6
   * - Edge unit
     - step 2
     - ICGx8DC
     - 239.1
     - +35.7
     - 137.3
     - +25.9

The engine's pins come as late as step 1's at SS and 4 ps earlier at FF. The
edge unit's come 33 ps later at SS and 14 ps later at FF, and 21 ps further
from its flops' mean at SS: its tree is 12 ps later than step 1's, mostly from
the RTL's new input and staging gates, and the gate's own delay adds to each
pin. One attempt took the edge unit's register-file gates one tree level up
(commit eadf13d, 220.6 ps at SS), and was taken back (0f96b78), since it made
the gates the partition's earliest sinks, by which the top balances the
partition's clock pin. The edge unit still closes setup at +26.2 ps and hold
at +11.3 ps.

Hold at the register-file inputs at FF needs fewer delay cells than in step 1:
at the engine 193 hold buffers stand in front of the register files, 186 of
them under the top's M7 bands, against 212 and 205 in step 1; at the edge
unit, which lies under no band, 60 against 32 (step 1's counts from
``runs/macro_clock_gates_1.rst``, by the same procedure).

In shift mode scan_en opens every gate, the register files' gates included,
and the register files' contents are undefined after a shift, as the
specification states.

Lever 2: logic clock gates
--------------------------

The groups were chosen from their enable duty at the workload, read first in
step 1's sign-off activity; the duties below are step 2's. No register that
drives an engine output port is gated, and no forward link stage is gated.

.. list-table:: Logic clock gates, duty and their groups' power (mW)
   :header-rows: 1

   * - Group, gates
     - Duty
     - Registers, baseline
     - Registers, step 2
     - Gates' own power
     - Net saving
   * - Engine new check states, four row gates
     - 0.458 to 0.474
     - 2.183
     - 1.146
     - 0.035
     - 1.002
   * - Engine load word and address, u_load_gate
     - 0.098
     - 0.189
     - 0.031
     - 0.003
     - 0.155
   * - Edge unit input beat, u_input.u_beat_gate
     - 0.364
     - 0.400
     - 0.228
     - 0.002
     - 0.169
   * - Edge unit staging write, u_input.u_stage_gate
     - 0.365
     - 0.196
     - 0.096
     - 0.003
     - 0.097

Each gate saves more than its own power. The engine's check-state banks as a
group fall from 2.372 to 1.285 mW, its link and port registers from 1.798 to
1.632 mW, and the edge unit's input register and quantizer from 1.041 to 0.775
mW. The per-gate list with every gate's duty and cycles is the table "Clock
gate enable duty" of the figures.

Lever 3: clock trees
--------------------

After levers 1 and 2, each level's tree was read again from its sign-off power
run with ``scripts/clock_tree_power.py`` (``runs/clock_tree_power_1.rst``). A
buffer's internal power goes with its count, not the registers it drives, so
the engine's and the edge unit's leaves take up to 48 registers: the engine's
tree falls from 314 to 266 buffers and from 2.909 to 2.397 mW, the edge
unit's from 0.956 to 0.704 mW. Two other settings were read and not kept
(``runs/clock_tree_power_1.rst``).

The base top's tree, read from its step 2 sign-off run, has 239 buffers and
draws 2.308 mW: 186 leaves, whose sizes drive 19 to 30 registers each on
average, and 53 upper buffers.
Its leaves are less than half as full as the partitions', so fuller leaves
might save a few tenths of a milliwatt there, but the top's tree also balances
the partitions' clock pins against the top's flops, by which the skew across
levels and the flat hold are met. Both targets are met without it, so the
top's tree settings were left as in step 1, and the change is not tried.

Drop and timing, before and after
---------------------------------

.. list-table:: Sign-off at every level, baseline and step 2
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop VDD / VSS (%)
     - Placed cells
   * - Engine
     - +30.4 / +28.3
     - +10.3 / +8.8
     - 0.778 / 0.907, then 0.800 / 0.953
     - 43,173 / 42,894
   * - Edge unit
     - +44.8 / +26.2
     - +10.0 / +11.3
     - 0.735 / 0.771, then 0.398 / 0.418
     - 10,258 / 10,260
   * - Base top
     - +185.8 / +168.7
     - +9.7 / +10.6
     - 0.788 / 0.923, then 0.887 / 0.780
     - 19,401 / 20,233
   * - Reduced top
     - +142.8 / +119.1
     - +8.2 / +5.1
     - 0.777 / 0.928, then 0.887 / 0.786
     - 19,426 / 20,237
   * - Reduced top, metal stage
     - +142.8 / +119.1
     - +8.2 / +5.1
     - 0.777 / 0.928, then 0.887 / 0.786
     - 19,426 / 20,237

Every level passes, the partitions within their 1% drop and the tops within
2%. The partitions' drop now charges each register file at least 3 mW through
``macro_mw`` (R30); the engine's VSS at 0.953% is its closest margin, at a
clock buffer beside the own-sign file, after its placement keeps the region
under each M7 band beside the register files at 40% density (commit
e14a08a; without it VSS read 1.13%). The tops' setup fell by 17 and 24 ps
and the reduced top's hold by 3.1 ps, to +5.1 ps at FF, the thinnest margin
of the release; the base top's rose by 0.9 ps. The top holds 832 more cells, 398
of them in its input pipeline, 180 in its register block and 29 in its clock
tree; where they came from was not traced.

Mutants and bench before layout
-------------------------------

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants --out
build/signoff_pre_NAME`` ran on ldpc_engine, ldpc_edge and ldpc_top with step
2's RTL (commit 8dc6917) before any step 2 layout, and was run again on the
same RTL at commit 5286dde, whose RTL, design files and cases equal 8dc6917's,
after the first run's logs were lost with its build folder. Both gave the
figures below, and every group passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants, all
     - Mutants, control
   * - ldpc_engine
     - 15 of 15
     - 100%, 100%
     - 28 of 30
     - 14 of 20, the same six survivors as step 1
   * - ldpc_edge
     - 15 of 15
     - 100% (346 of 346), 100% (144 of 144)
     - 28 of 30
     - 18 of 20
   * - ldpc_top
     - 15 of 15
     - 100% (711 of 711), 100% (291 of 291)
     - 29 of 30
     - 19 of 20

Two survivors of the draw over all modules are new in step 2: survivor 12 of
the engine and survivor 9 of the edge unit. Each inverts the test input of one
register file's read clock gate (``u_llr_low.u_read_gate`` and
``u_stage_low.u_read_gate``), which then stays open in functional mode. The
register file then sees a read clock edge in every cycle, but with
read_enable low it reads nothing and its read data holds, so no port changes.
The locked testbench ties scan_en low, so no new run or case can reach either,
and both stay listed in *Mauritius-LDPC verification*. They are not rows of
``signoff/pending``, since sign-off's mutant check passes above its bar with
them and a pending row under which nothing fails is not kept; the release
needs that list empty.

Workload, windows and runs
--------------------------

The workload case's five files, every configuration's power window and every
configuration's workload run have the same SHA-256 digests as the baseline's
(the tables "Workload case", "Power window" and "Workload run" of the
figures). Each configuration file itself differs from the baseline's only in
its ``macro_mw`` entries: the partitions' register-file additions, and the
tops' partition charges of 31.6 and 12.4 mW in place of 33.3 and 13.0 mW.

Attempts
--------

* ``runs/macro_clock_gates_1.rst``: the register-file gates as sink drivers;
  the tree builder's own buffer behind each gate was the first miss.
* Commit e14a08a: the engine's drop at VSS reached 1.13% with the gates, from
  cells under the east band beside the posterior file; a density limit there
  during global placement brought it under 1%.
* ``runs/clock_tree_power_1.rst``: leaves of up to 48 registers kept; no
  BUFx12f below the root and leaves of up to 40 were tried and not kept.
* Commit 3e33a52: the edge unit's die shrank with its gated registers and the
  top's floorplan stopped on its supply landings, so both partitions' outlines
  were frozen at their signed-off sizes.
* Commit 62d1b3c: repair at the edge unit's clock tree stage took out
  sm_valid's port buffer, which failed sign-off's electrical check; every
  partition's port nets are now kept.
* Commits eadf13d and 0f96b78: the edge unit's register-file gates one tree
  level up, taken back.
* Commit 9fbbc2b: two of the output pipe's spare sites fell between the
  reduced core's east edge and the east strip, so the outline ECO moved their
  cells; every spare site now lies 5 um inside the reduced core.

Not checked
-----------

* The register files' power is the view's, typical only, with no layout; the
  register-file saving and the decoder's power are estimates.
* The top's clock tree was not changed or tried with fuller leaves.
* The baseline's project checks were not run again; its figures were compared
  with its committed records only.
* Only the workload's steady span was measured, with one seed; reset, load
  and stalls were not measured for power.
* The two new mutant survivors are not reached by any run.
