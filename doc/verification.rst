===========================
Mauritius-LDPC verification
===========================

Mauritius-LDPC is verified against a bit-exact reference model of its
specification. The model writes the cases that a self-checking top-level
testbench runs, and the installed ``signoff`` command runs that testbench on
the RTL and the netlists, with coverage and mutants, and judges equivalence,
timing and layout of each level. Short scripts of the project cover what the
command does not measure, and each was seen to fail on bad input. This
guide tells you what each part checks, how you run it, and what it has shown so
far. What is checked at the ports follows *Mauritius-LDPC interface*, and the
arithmetic and schedule *Mauritius-LDPC specification*.


Reference model and code table
==============================

The code table comes from ``scripts/gen_code_table.py``, which draws it from a
fixed seed and refuses to write a table that breaks a rule of the
specification's section Table rules. It writes
``rtl/common/ldpc_code_pkg.sv`` and ``model/code_table.json``. Run it with no
argument to write both again, or with ``--check FILE`` to judge a table and
write nothing.

The model in ``model/`` decodes a stream of soft-metric beats into decision
beats, uncorrected flags and interval counters, with the four engines stepped
as the sequencer steps them. ``model/README.rst`` lists its modules and the
choices it makes where the specification leaves one open.
``python3 -m pytest tests/test_model.py`` runs its 62 tests, which cover the
following.

* The generator accepts the committed table, writes the same package again and
  rejects tables with a parity set of rank 127, equal own rows, columns j and
  j + 18 that share their coupled row, or own rows that are not complementary.
* The encoder satisfies every check of every position of random streams.
* The quantizer, the line formats of the cases, noise-free and lightly noisy
  decoding, the flag of the first position after a reset, framing errors and
  the counters by direction and by adjacent pair.
* A scalar model of the window, written apart from the vectorized one, gives
  the same decisions and flags on three streams, each with a faded position and
  a framing error.
* The four cases of the second design review, each judged against the
  transmitted codewords and not against the model's own output. The clean
  neighbours of a faded position decode without error. A cycle of strong
  wrong metrics that satisfies all of its position's own checks leaves that
  position flagged. The positions received whole on both sides of a cut
  position decode without error, with the flags of the two positions beside
  the gap set. A faded stream counts no corrections, and a zero posterior
  takes the channel sign.
* Every committed case is what the generator writes today.

``scripts/gen_cases.py`` writes the cases in ``tests/cases/`` from the model.
Run ``python3 scripts/gen_cases.py`` to write all of them again, or name the
cases to write. ``tests/cases/README.rst`` gives the file formats and what each
case holds.


Testbench
=========

The testbench (``tb/ldpc_tb.sv``) drives the top's ports only, from the cases,
and checks every decision beat, every interval's counters and the register
port against the model. A protocol checker (``tb/ldpc_tb_protocol.sv``) watches
every run: data ports quiet during a core reset, control outputs known once a
reset has acted, a decision beat held until it is taken, the register port
cleared by its own reset, and both sides of the four-phase handshake. The bench
also fails a run in which a position leaves before five more have come in,
or its last beat before six more.
reg_clk runs at 9.97 ns from an odd phase, so that its edges sweep every phase
of clk. A run ends with BENCH PASS or BENCH FAIL.

The bench takes the value that MASK_REVISION (0x04) must read from the define
``LDPC_MASK_REVISION``, which each design file sets among its bench defines, so
that the bench text stays the same from one mask revision to the next. Without
the define every run fails at its start, before the first reset ends, and a
value with a bit set above the outline bit fails too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Design file
     - RTL define
     - Bench define
   * - ``ldpc_top.json``, ``ldpc_engine.json``, ``ldpc_edge.json``
     - none
     - ``LDPC_MASK_REVISION=32'h0000_0050``
   * - ``ldpc_top_reduced_metal.json``
     - ``LDPC_OUTLINE_REDUCED``
     - ``LDPC_MASK_REVISION=32'h0000_0150``

Sign-off runs the twelve runs below, which is as many as it takes, and gives
them 40 seconds together. The partitions' design files run the same twelve on
the same bench. When you run the bench in the simulator yourself,
``+test=NAME`` (and ``+seed=N``) selects a run, ``+test=case +case=NAME`` runs
any case through the plain flow, and ``+cases=FOLDER`` reads the cases from
another folder. ``+test=`` may also name several tests separated by commas,
which run in turn with a core reset between them, and ``+case=`` may list
several cases for ``case`` and ``hold_sets``. Sign-off adds the design's
clock period (``+period_ns=0.909``) after each run's own plusargs, and the
bench takes the first ``+period_ns`` that it finds, so a run that names a
period runs at it. At 0.909 ns the bench's 1 ps step rounds the half period up,
and the runs without a period of their own run at 0.910 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 13 69

   * - Run
     - Case
     - Covers
   * - workload, from ``speed_grade`` at 0.908 ns
     - workload
     - Sustained input with dec_ready high, 53 positions at a bit error rate
       of 1.15e-2 in intervals of 13 positions, with corrected pairs across
       column and position boundaries. Gives the step figure and the activity
       for sign-off's power. The half period of 454 ps is exact at the bench's
       1 ps step, so the activity is never below 1.1 GHz.
   * - stalls
     - noisy
     - Input starved and withdrawn at random, dec_ready low at random, and
       bursts of over 100 cycles on both sides that stop the steps.
   * - stalls +seed=2
     - noisy
     - The same with another stall pattern.
   * - reset_core
     - reset
     - Core reset in mid-position at the input and mid-position at the
       output, a register access in the first cycle after it, the flagged first
       position and the positions after it. MASK_REVISION is read after that
       reset, and as the first access after a short core reset at the end.
   * - reset_reg
     - noisy
     - Register port reset alone in traffic: with the port idle, with a read
       held over it, with a write withdrawn in it, and with a request raised
       during it. MASK_REVISION is the first access after one of them.
   * - config,config_exact
     - config
     - CONTROL written in traffic. The output must match one of the model's
       outcomes for the first step that the ports allow to take the new offset.
       Then, after a core reset, the offset placed exactly as the interface
       describes, and the shift changed to 7 and back within one position.
   * - registers
     - none
     - Reset values, read-write fields, read-only and unmapped addresses, and
       the register port across register and core resets, including a
       request raised during each and an access in the first cycle after.
       MASK_REVISION and the read copy (0x20 to 0x27) are read at reset and
       after writes, which must return reg_rdata 0 and change nothing. The
       unmapped addresses include those one bit away from 0x04 (0x05, 0x06,
       0x0C, 0x44, 0x84) and from 0x20 (0x28, 0x30, 0x60, 0xA0), and two
       beside 0x27 (0x2F, 0x37).
   * - interval
     - workload
     - INTERVAL 0, STATUS before and after the first retire, the last beat of
       position 0 held until position 6 is in, an interval shortened below its
       count, and an interval of three positions.
   * - case
     - clean, misframe, faded, hidden_cycle, framing_break, zero_posterior,
       retired_least, erased_ones
     - The plain flow on eight cases in turn, with a core reset between them.
       clean carries -128, +127, -1, -2, +1 and 0 on a 0 bit and on a 1 bit
       at every quantizer shift. misframe has beats without sm_first after
       reset, and first beats off a position boundary before positions that
       land on each of the four engines, two of them back to back, five
       framing errors in all, with each cut position never sent whole. Then
       the second review's four cases and two mutant cases: a faded position
       between clean ones, a planted cycle of wrong bits that only the next
       position's checks see, a position cut off after 20 beats, and faded
       positions of mixed metric signs. retired_least gives every check of
       every engine, once, a retired least of 7 that alone turns a wrong own
       bit back, so a smaller stored value leaves it wrong. erased_ones counts
       over 16,384 zero to one corrections in one interval, which sets bit 14
       of the counter.
   * - hold_sets at 1.0 ns
     - hold_interval_1, hold_interval_2
     - Sets of the read copy under full-rate traffic, at INTERVAL 1 and then
       at INTERVAL 2 (see `Read copy checks`_), at release 1.3's period.
   * - hold_sets, from ``speed_grade``
     - hold_interval_1, hold_interval_2
     - The same at the design's period, with the speed grade's copy of the
       cases, in which hold_interval_1 has another noise seed. At 0.909 ns the
       locked hold_interval_1 never mixes intervals in a live set, so that run
       fails there (``runs/workload_1_1ghz.rst``).
   * - hold_resets,hold_readers
     - hold_interval_1
     - Resets in mid-set, then writes to the read copy and two readers
       whose sets interleave (see `Read copy checks`_).

The workload run prints ``FIGURE step_cycles``, the longest spacing in clk
cycles between two dec_last beats of its unstalled stream, and fails above
96. Sign-off records it as ``bench_step_cycles``, which the top's limits
hold to at most 96. It reads 96 in ``runs/signoff.csv``.

Sixteen runs would be needed to give the read copy's checks runs of their own,
so clean and misframe, which use the plain flow, joined the case run, and the
read copy's four runs became two. The case run lasts about 57 us of simulated
time, under the bench's watchdog of 80,000 clk cycles.

Read copy checks
----------------

The read copy runs hold every read of 0x21 to 0x27 to the model's record of the
interval that the last read of HOLD_INTERVAL returned, or to 0 after a core
reset. Every read of 0x10 or 0x20 must return an interval number between the
positions counted before the request and those counted at the acknowledge, as
seen at the decision port. Both cases have 60 positions with one framing error
in interval 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - What it checks
   * - hold_sets
     - Sets of 0x20, 0x21 to 0x26 in a random order and 0x27, back to back at
       full rate (dec_ready high, input never starved). A set whose 0x27
       equals its 0x20 is checked against the model. With one reader and no
       reset none may be read again. A live set of 0x10 to 0x16 after every
       second one must show intervals that ended during it, and at INTERVAL 1
       at least one must mix intervals.
   * - hold_resets
     - Interval 1 and its framing error read from the copy with the input
       held. A register-port reset in mid-set, with a read cut by it and
       HOLD_CHECK in the first cycle after it ends, and a HOLD_INTERVAL read
       held through a register-port reset and served in its first cycle. A
       core reset in mid-set, then HOLD_CHECK in the first cycle after it (0,
       the set seen to change), and HOLD_INTERVAL in the first cycle after a
       short core reset. The case is then sent again with sets to its end.
   * - hold_readers
     - Writes to 0x20 to 0x27, which take no copy, and reads of 0x28, 0x30,
       0x00, 0x60 and 0xA0, which take none either, between a HOLD_INTERVAL
       and a HOLD_CHECK read during traffic. Then two readers with random
       gaps, whose sets interleave through the port, until each has three
       coherent sets, with at least one set seen to change.

``runs/bench_1_3.rst`` records the runs on the folded RTL and their failures
on release 1.0's register block and with a wrong mask revision.


Sign-off's function checks
==========================

Each level's configuration in ``signoff/`` runs the same testbench on the whole
design. The partitions are tested where they stand, as ``dut.u_engine_0`` to
``dut.u_engine_3`` and ``dut.u_edge``. The testbench ties scan_en low, and the
configurations give the register files the project's own models in
``models/``. They set no coverage exclusion, keep no module out of the mutants
and add no second bench.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it asks
   * - bench
     - All twelve runs pass on the RTL.
   * - coverage
     - The runs together reach 90% of the RTL's lines and branches.
   * - mutants
     - The runs catch 29 of 30 mutants drawn over all modules and 19 of 20 in
       control logic, in the top's configuration on the RTL of release 1.5
       (as on releases 1.3 and 1.4). The survivors left are listed under `What is not
       covered`_.
   * - gatesim
     - Every run passes on the synthesized and on the final netlist, from three
       random starts and from all ones.

Every level passed all four in its whole sign-off run of release 1.0, and
each of the four configurations ended in SIGNOFF PASS (``runs/release_1_0.rst``).
Releases 1.1 and 1.2 ran the read copy's runs as a second bench, in coverage and
mutants alone (``runs/snapshot_4.rst``, ``runs/release_1_2.rst``). On the
folded RTL of release 1.3 they are among the twelve, so bench and gatesim run
them too. The top's bench, coverage and mutants pass there with 100% of 711
lines and 293 branches, and 29 of 30 and 19 of 20 mutants caught. The engine's,
the edge unit's and the reduced outline's benches pass their twelve runs
(``runs/bench_1_3.rst``). In release 1.4's release run (``runs/release_1_4.rst``)
every level passed bench, coverage, mutants and gatesim with the speed grade's
runs: the top catches 29 of 30 and 19 of 20 mutants, the engine 28 of 30 and
14 of 20 with release 1.3's survivors, and the edge unit 28 of 30 and 18 of
20. Release 1.5's release run (``runs/release_1_5.rst``) gives the same
counts, and the top's runs cover 100% of its 716 lines and 294 branches.
CI runs the top's bench, coverage and mutants on every landing. ``runs/``
records the verdicts, and the mutant figures of every level: 90% of all and 70%
of the control mutants in the engine (engine_route_6), 96.7% and 90% in the
edge unit (edge_route_3), and 93.3% and 95% in the top (top_route_7). Run names are rows of
``runs/runs.csv``, each described in a record of the same name in ``runs/``.


Equivalence
===========

The equivalence check, ``make equivalence``, proves each level's synthesized
netlist equal to its RTL (``make equivalence-LEVEL`` for one level).
``make equivalence-placed-LEVEL`` proves a placed netlist, with scan flops
swapped and stitched, equal to the RTL with scan_en held at 0 and the scan
outputs taken off both designs. Only exit 0 passes. ``runs/synthesis.rst``
records all three synthesized netlists and the placed engine proved, and a copy
of the engine's netlist with one AND gate turned into an OR seen failing.
Sign-off's own ``equiv`` and ``rtl`` checks compare each level's final netlist
with its synthesized netlist and with its RTL, also with scan_en at 0, and
passed in every level's run of the second review's RTL.


Project checks
==============

These scripts cover the targets that sign-off does not measure. Each prints
every item that it judges, ends with its counts, and fails when it cannot run.
Each but the reserved bands' has a test that feeds it bad input and passes only
when the check fails. The make targets are in ``tests/checks.mk``, and those of
the floorplan and band checks in ``flow/layout.mk``. The scan shift and SLVT
checks read the routed layouts unless you give ``CHECK_NETLIST_LEVEL=FILE`` or
``CHECK_DEF_LEVEL=FILE``, and the flat timing check reads the sign-off folders
(``CHECK_SIGNOFF_LEVEL=FOLDER``). ``make LEVEL-check-floorplan`` reads the
placed level and brings its placement up to date first.

.. list-table::
   :header-rows: 1
   :widths: 13 19 26 21 21

   * - Check
     - Make target (test)
     - Covers
     - Seen failing on
     - Result
   * - Four-state
     - ``check-four-state`` (``check-four-state-test``)
     - The whole RTL in four states from an unknown start, through both resets
       held for 4 reg_clk cycles, eight positions of traffic and a register
       read. None of the top's and partitions' 20 control outputs may be
       unknown after reset.
     - A copy of the sequencer without its valid bits' reset, which leaves
       seq_step_ready, fwd_out_parity and retire_valid unknown
     - 24 items pass
   * - Register transfers across core resets
     - ``check-register-reset`` (``check-register-reset-test``)
     - The whole RTL with clk at 0.909 ns and reg_clk at 10 ns drifting 1 ps a
       cycle against it. 2,214 reads of CONTROL and INTERVAL and 1,026 writes
       meet core resets of 4 to 30 clk cycles at every offset across the
       transfer, the requester holding reg_req 0 to 3 cycles past reg_ack. It
       fails when read_data changes within 0.909 ns of the reg_clk edge that
       loads reg_rdata, when reg_rdata is not the whole value from before or
       after the reset that the access's time calls for, when an access is
       performed twice, when a write's outcome contradicts the interface's
       rule on reg_req at the rise of rst_n, or when reg_ack comes more than 5
       reg_clk cycles after rst_n rises.
     - Release 1.4's handshake (39 transfers within 0.031 ns of the loading
       edge), a repeat that reloads read_data (65, within 0.009 ns) and a
       block without the repeat (70 of 114 writes in a short sweep)
     - 12 items pass; 1,818 reads before and 396 after the reset, the
       closest read_data change 20.0 ns from a loading edge
   * - Scan shift
     - ``check-scan``, ``check-scan-LEVEL`` (``check-scan-test``)
     - Traces every chain of a level's netlist, through the partitions at the
       top, then shifts random bits through all chains in the simulator at
       10 ns and matches each output to its traced length and polarity.
     - An engine netlist with one scan input cut, one with the scan inputs
       of two chains swapped, and one with a spare scan flop in no chain,
       which fails the flop count alone
     - Passes on the routed engine (11 items), edge unit (7), top (21) and
       reduced top (21)
   * - Schedule
     - ``check-schedule`` (``check-schedule-test``)
     - Models the window step cycle by cycle for four engines over three
       back-to-back steps, from the package, the code table and the
       specification's port cycle table. Checks that every read sees final old
       states, that every update lands a cycle before its transfer, and the
       parity beat's timing and link use.
     - F = 10 and R = 7, while F = 9 passes
     - 17 items pass with F = 8, R = 5 and u = 2
   * - SLVT share
     - ``check-vt-share``, ``check-vt-share-LEVEL`` (``check-vt-share-test``)
     - SLVT cells of each level's netlist or DEF against the specification's
       35%.
     - An edge unit netlist doctored to 40% SLVT, and a DEF with a component
       line it cannot read
     - Routed engine 5.9%, edge unit 0.2%, top 0.0%, reduced top 0.0%
   * - Flat timing
     - ``check-flat-timing``, ``check-flat-timing-LEVEL``
       (``check-flat-timing-test``)
     - Reads every level's final netlist and parasitics from its sign-off
       folder, links them flat and times them with the top's functional
       constraints at SS and FF. In the same session it reports the
       propagated arrival of ``clk`` at the registers of the top and of each
       partition instance (min, mean and max). Boundary registers are those
       whose D is fed from a partition pin or port, or whose Q feeds one,
       through at most one cell. Fails on a missing input, an unexplained
       warning, a loaded net without parasitics, a negative slack, a boundary
       register more than 30 ps from the boundary mean, or level means more
       than 30 ps apart.
     - The edge unit with its fast-corner SPEF missing, with the engine's
       SPEF in place of its own, and with the skew limit set to 0 ps
     - Top with every partition, 30 items pass: setup +36.4 ps at SS, hold
       +9.7 ps at FF. Mean insertion at SS is top 420 ps, engines 438 to
       446 ps, edge unit 434 ps, and 4,663 boundary registers lie within
       23.8 ps of their mean. At FF it is 234, 247 to 251 and 251 ps, within
       16.1 ps. Level means differ by 26.2 and 17.2 ps. The reduced top also
       passes its 30 items, with hold +9.8 ps at FF
   * - Floorplan
     - ``LEVEL-check-floorplan`` (``check-floorplan-test``)
     - Holds the placed level to the floorplan and scan targets: utilization
       after the scan swap, macro orientation and pin sides, halos, port
       sides, channels, the M7 bands and supply pins, the east strip, routing
       layers and the chains.
     - Engine placements with a macro turned to face its back, a macro lying
       on its side, and a chain ending on a synchronizer. Final layouts of the
       top (``check-floorplan-final-test``) with a logic cell in the east
       strip, a spare scan flop in no chain, two clk chains 25% apart, a
       reduced die one site too wide, bands under a third of the width, and
       one band laid twice 1 nm apart
     - Passes on the placed engine (15 items), edge unit (14) and top (14).
       The strip's edge is 8% of the width rounded up to whole sites, as the
       ECO cuts it
   * - Reserved bands
     - ``ldpc_top-route`` (``check-bands-test``)
     - Each reserved band laid once, and every M7 shape of the merged GDS of
       the top, partitions included, outside the bands.
     - The top's floorplan with one band laid twice 1 nm apart, and a layout
       with an M7 strap inside a band
     - Passed on both revisions, with no M7 shape in a band
   * - Kept pins
     - ``check-kept-pins`` (``check-kept-pins-test``)
     - Compares the reduced top's DEF with the base's: the west, south and
       north edges, every signal pin but the east ones in place on its layer,
       the east pins on the new edge in the base's order and layer, and the
       supply pins inside the new die.
     - Six copies of the reduced DEF, each with one pin spoiled
     - 9 items pass
   * - Drop estimate
     - ``ldpc_top-ir``, ``ldpc_top_reduced-ir`` (``ldpc_top-ir-test``)
     - Solves each top's grid as sign-off's drop analysis does, and fails over
       the top's 2% share on either rail. See `Drop estimate`_.
     - Copies of the base top without one M9 strap of VDD, and spoiled power
       inputs
     - Base top 1.22% on VDD and 1.06% on VSS, reduced top 1.27% and 1.36%

The results in the last column come from the checks that ``make signoff`` ran
in release 1.0's release run (``runs/release_1_0.rst``), the floorplan results
from the placements of that run. Every one of these checks passed again on
release 1.3's tops in run release_1_3_2, whose figures ``runs/release_1_3_1.rst``
gives, and on the tops of the release run release_1_3_3
(``runs/release_1_3.rst``). The
schedule check and its test need no layout and took under a second, the
four-state check a few seconds, and each scan, SLVT and floorplan check
seconds on the routed or placed layouts.

The schedule check also narrows the specification's pass boundary. With the
transfer and parity-beat cycles fixed as the port cycle table gives, only F
has a cycle to spare. R = 6 fails, and so does every u other than 2, although
F + R - 12 <= u <= 9 allows u from 1 to 9. You can try other values with
``--forward-latency``, ``--return-latency`` and ``--use-stage``.

Release 1.3 tops
----------------

The base top of release 1.3 is laid out afresh with its spare and revision
cells, and the reduced outline is the outline ECO on it followed by the metal
stage that sets the outline bit. The checks above run on both, and these
check what is new. Their targets are in ``tests/checks.mk`` and
``eco/outline_metal.mk``, and ``make checks`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 13 19 26 21 21

   * - Check
     - Make target (test)
     - Covers
     - Seen failing on
     - Result
   * - Pins against release 1.2
     - ``check-release-pins`` (``check-release-pins-test``)
     - Every signal and supply pin of each top on the layer and with the shape
       of its revision in release 1.2's pin table,
       ``tests/cases/pins/release_1_2.csv``, and the same die.
     - Copies of each top's DEF with a pin moved, put on another layer,
       swapped, dropped or added, a supply shape moved or dropped, and a grown
       die
     - Both tops: 425 signal pins and every supply shape in place
   * - Spare and revision cells
     - ``check-spares`` (``check-spares-test``)
     - Lists every spare site and revision cell with its place, and fails on
       a missing cell, a revision cell more than 10 um from the read
       multiplexer's centre, fewer than two read path sites within 20 um of
       the register block, or a cell that the reduced top moved.
     - Copies with a cell removed, a revision cell moved away, a read path
       site moved away and a spare moved in the reduced top
     - 224 spare cells at 32 sites, revision cells at most 1.57 um from the
       centre
   * - Flipped revision bits
     - ``check-flipped-bits`` (``check-flipped-bits-test``)
     - Copies of the base top and of the reduced top after its metal stage
       with all five revision bits on their other ties. A gate-level read of
       0x04 must return 0x14F and 0x04F, each join's path from the address
       must meet the 0.909 ns crossing bound at SS, and each must be live at
       FF. The partitions stand in as stubs in the read.
     - The base top as routed, with no bit moved
     - 38 items pass. The joins' paths have +312 to +356 ps at SS, and the
       worst real crossing path +185.2 ps
   * - Metal stage change list
     - ``build/ldpc_top_reduced_metal/route/changes.txt``
       (``check-outline-metal-changes-test``)
     - Compares the reduced top's DEF and GDS before and after the metal
       stage: only bit 8's pin moves, only its two nets are routed, no cell,
       pin or grid net changes and M8, M9, V7 and V8 stay.
     - Nine doctored layouts, each with its own message
     - Two nets rewired, three layers changed (M1, M2, V1)

``make equivalence-placed-ldpc_top_reduced_metal`` proves the metal stage's
routed netlist equal to the RTL with LDPC_OUTLINE_REDUCED defined, and
``make power-baseline`` and ``make drop-compare`` write the power baseline's
tables and the drop comparison with release 1.2 (``runs/power_baseline.rst``).

Release 1.3 power
-----------------

The decoder's power is the sum of its four engines, its edge unit and the
top's own cells, each from a sign-off run at the workload with the register
files at their Liberty power. These checks hold the figures that step 2 of
release 1.3 must meet and the way they are added up. Their targets are in
``tests/checks.mk``, and ``make checks`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 13 19 26 21 21

   * - Check
     - Make target (test)
     - Covers
     - Seen failing on
     - Result on step 1's build, then on release 1.3's
   * - Register file additions
     - ``power-additions`` (``power-additions-test``)
     - Each partition's ``macro_mw`` for each register file master is the
       smallest figure, to 0.01 mW, that brings the master's lowest instance
       to the drop's 3 mW. ``make power-additions-update`` writes the
       figures into the configurations.
     - Copies of the edge unit's run with gated powers, and a figure too
       small, too large or missing, or unlike the run's
     - Every register file at 5.5 mW, no addition needed or configured;
       then 0.60 mW at the engine and 0.88 and 1.89 mW at the edge unit
   * - Partition charge at the tops
     - ``check-top-macro-mw`` (``check-top-macro-mw-test``)
     - Each top's ``macro_mw`` of a partition equals the partition's logic
       over the steady span plus 3 mW for each register file, to 0.1 mW.
     - A figure 0.1 mW high, a missing one, and a partition window over the
       whole run
     - 33.3 and 13.0 mW pass on all three tops; then 31.6 and 12.4 mW
   * - Decoder targets
     - ``check-power-targets`` (``check-power-targets-test``)
     - Decoder power at most 173.7 mW and decoder logic at most 85.4 mW on
       each top, with every engine copy from its own power run
       (``make power-engines``) and each partition's ``macro_mw`` subtracted.
     - Copies scaled above each target alone, and an engine copy run on
       another layout
     - Fails both on every top: 217.2 mW and 89.9 mW on the base top;
       then passes both on every top, 150.6 mW and 82.5 mW on the base top
   * - Register file clocks
     - ``check-macro-clocks`` (``check-macro-clocks-test``)
     - Rising edges of each register file's rclk and wclk in the power window
       against its cycles with ren_in or wen_in high, at most two apart, and
       each clock gate's ENA duty. Writes ``build/power_clocks/clocks.rst``.
     - Gated activity with three edges more, no toggles or no line on one pin
     - Fails all 16 pins, which rise in every cycle; then passes all 16,
       each within half an access of its port

Every decoder sum subtracts from a partition's power and macro power the
instances of each master times its ``macro_mw``, because sign-off adds the
figure to both but not to ``power/instances.tsv``, and stops when the rest
differs from the power table by more than 0.01 mW. ``make power-baseline``
does the same, and its test sees it stop on an addition in the report or in
the configuration alone.

``make power-recovery`` writes the tables of step 2's record against the
baseline's sign-off build: the decoder on each top with four engines measured
on both sides, each level's groups and levers, the clock gates' duties and the
register file clock edges, the workload compared by digest, and timing, drop
and register file clock insertion at every level. It is a record, not a check,
so ``make checks`` does not run it. It stops on a missing file, figure or line
that it cannot read, when a run read other inputs than its build and commit
hold, and when a configuration's power window, a run's measured window or the
workload run differs from the baseline's. ``make power-recovery-test`` sees it
stop on a missing report, a window moved in a configuration or in a report, and
a wrong ``macro_mw`` addition.

Drop estimate
-------------

The estimate repeats sign-off's static drop analysis of a top with the
place-and-route tool's own solver, which lays a partition's current over all
of its supply pin shapes in proportion to their area. It takes the same inputs
as sign-off:

* Each instance's power from ``power/instances.tsv`` of sign-off's run of the
  same top (``build/signoff/ldpc_top/`` or ``build/signoff/ldpc_top_reduced/``),
  with each partition's ``macro_mw`` from the top's configuration added, as
  sign-off adds it. You must run sign-off on the top first.
* The kit's wire and via resistances, read from the platform's RC script at
  run time. M8, M9 and V9, which it leaves out, take the values of M7 and V8.
* A 2 um square on M9 at each bump of ``signoff/ldpc_top.bumps.toml`` (or the
  reduced top's file).

It stops when the power table is missing, has a line it cannot read, or gives
no power to a cell or partition that draws current, and when a bump touches no
M9 wire of its net, because the solver would feed such a bump anyway. It
reports the worst drop of the top's own cells, with the cell and its place, and
of each partition's pins on each rail, and writes ``ir_drop_vdd_pct`` and
``ir_drop_vss_pct`` to ``build/ldpc_top/route/ldpc_top.ir``.

Apart from the way a partition's current is laid on its pins, the estimate
differs from sign-off in the solver, which is the place-and-route tool's own.
Sign-off's solver joins all supply pins of a partition at one node, and gives
that node's voltage as the partition's, so the estimate reads the partitions
higher. On top_route_7 and ldpc_top_reduced_4:

.. list-table::
   :header-rows: 1

   * - Top, rail
     - Top's cells, estimate (sign-off)
     - Worst partition, estimate
     - Worst partition, sign-off
   * - Base, VDD
     - 0.97% (0.80%)
     - 1.22% at u_engine_0
     - 0.35% at u_engine_0
   * - Base, VSS
     - 1.06% (0.75%)
     - 0.98% at u_engine_3
     - 0.34% at u_engine_3
   * - Reduced, VDD
     - 0.97% (0.82%)
     - 1.27% at u_engine_1
     - 0.35% at u_engine_0
   * - Reduced, VSS
     - 1.06% (0.74%)
     - 1.36% at u_engine_2
     - 0.36% at u_engine_2

To see where an estimate's drop lies, write its network as a SPICE deck with
``write_pg_spice`` after ``analyze_power_grid``, solve the deck's operating
point with ngspice into an ASCII raw file, and map it with
``scripts/drop_map.py``. This is not part of make; runs/ldpc_top_reduced_4.rst
shows such maps.

``make ldpc_top-ir-test`` runs the estimate on a copy of the base top without
the VDD strap at x = 78.68 um, which carries no bump, and reads 8.8 mV
against 8.6 mV on top_route_7. A copy without the strap at 100.28 um, whose bumps then
touch no wire, and four spoiled power inputs each stop it. The test takes
about 15 seconds on a routed top and sign-off's power table, which CI does not
build.


Continuous integration
======================

``make ci`` runs ``.ci/run``, which logs each step in ``build/ci/`` and fails
when any step fails or a tool is missing. It runs two lanes side by side on
eight cores, simulation on six and synthesis and layout on two.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What it runs
   * - tools, pytest, model
     - Checks that the sign-off command, the four flow tools and Verilator are
       installed, installs python3 and make if they are missing, and runs the
       model's tests.
   * - signoff_bench
     - ``signoff run signoff/ldpc_top.toml --only lock,design,bench``, the
       folded RTL with the base mask revision
   * - signoff_mutants
     - Mutants and coverage of the same configuration
   * - signoff_bench_reduced
     - The bench of ``signoff/ldpc_top_reduced_metal.toml``, with the reduced
       outline's defines
   * - checks_quick
     - The four-state, schedule and register reset checks and their tests
   * - synth
     - ``make synth synth-ldpc_top_reduced_metal``, every level and the
       reduced outline's reference
   * - early_engine, early_edge, early_top
     - ``signoff run --early`` on the placed engine's DEF and the other
       levels' synthesized netlists
   * - place_engine, equivalence_engine
     - ``make ldpc_engine-place``, which stops on an unconstrained endpoint, a
       constraint that matches nothing, an illegal macro or an unconnected
       supply, and the equivalence check of the placed engine
   * - floorplan_engine, checks_engine
     - The floorplan, scan shift and SLVT share checks on the placed engine,
       and the scan shift test

A whole run from a clean clone of commit 903ccc6 with an empty home folder
passed all 15 steps in 13 minutes 55 seconds, against the 20-minute aim
(``runs/release_1_5.rst``). Its quick project checks, the register reset check
and its test included, took 145 seconds. The top's mutants and coverage take most
of it.


What is not covered
===================

* Both drop analyses of a top treat each partition as its supply pins alone:
  sign-off joins them at one node, the estimate loads each pin in proportion
  to its area. The partitions' own drop runs, fed at the same landings, cover
  the drop inside them, and the two shares add. No analysis solves the top and
  the partitions' grids together.
* The register files run on the project's own models, and their Liberty view is
  typical-only, so timing, power and drop through them are estimates.
* Only the scan shift is simulated. No capture or test pattern is checked, and
  equivalence holds scan_en at 0.
* The four-state check runs on the RTL only, not on netlists.
* The register reset check runs on the RTL only and without delays, so it
  watches read_data for changes near the loading edge rather than modelling
  metastability. It reads CONTROL and INTERVAL, not the snapshot or the read
  copy, which read 0 on both sides of a reset without traffic, and a reload
  with an equal value would not show. It runs one seed, and a write that the
  reset undoes within the last reg_clk cycle before rst_n rises came up only 3
  times in 121 such writes.
* The flipped revision bit check reads 0x04 with the partitions as stubs, and
  times the copies on the router's extracted wires, not sign-off's.
* The read copy's runs copy counts of at most 22 corrected bits, 2 adjacent
  pairs and interval 54, so a copy bit held at 0 above those is not seen.
  Equivalence covers those bits in the netlists.
* No case reaches a saturated counter, and INTERVAL 0 is run for seven
  positions, not for a whole interval of 65,536.
* Four mutants survive that no bench run can reach within its budget or see
  at the ports. Bit 15 of the position count needs 32,768 positions in one
  interval, about 68 seconds of simulation against 40 for all runs. The
  framing error counter's saturation needs 2\ :sup:`32` - 1 errors. A load
  broadcast valid stuck at 1 only rewrites a column with the data it holds or
  writes an idle bank that the real load then overwrites. A least-magnitude
  compare that takes an equal magnitude as new changes only the index of two
  equal least magnitudes, which sends the same messages. The last two rest on
  reasoning, and sign-off's own proof did not finish on them.
* Two mutants of release 1.3 step 2 survive in the draw over all modules, one
  in the engine (survivor 12) and one in the edge unit (survivor 9), and no
  run can reach them. Each inverts the test input of one register file's
  read clock gate, which then stays open in functional mode. The register
  file then sees a read clock edge in every cycle, but with read_enable low it
  reads nothing and its read data holds, so no port changes. The testbench
  ties scan_en low and is locked, so no new run or case can raise the test
  input either. Sign-off's proof cuts the register file out and counts its
  clock pin as an output, so it cannot settle them, and they were not set
  aside as a change of a register file's pins while idle. The engine still
  catches 28 of 30 and 14 of 20, with the same six control survivors as step
  1, and the edge unit 28 of 30 and 18 of 20 (``runs/power_recovery.rst``).
* The retired_least case catches a retired least that is stored too small, not
  one stored too large.
* Only LANES = 32 is built and tested.
* The schedule check models the port cycle table and the package, not the RTL.
  The workload run's step figure covers the RTL.
