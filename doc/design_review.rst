=============================
Mauritius-LDPC design review
=============================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through the plan,
recomputed its budgets and kept only faults that they could show with a failing
case. The plan was then fixed, and *Mauritius-LDPC specification* carries each
fix. A later change to the architecture gets the same review. R19 to R21 are
the findings of the review of release 1.1, the read copy of the snapshot and
the top's spare cells, and *Mauritius-LDPC interface* and the specification's
section on release 1.1 carry their fixes. R22 to R25 are the findings of the
review of release 1.2, the mask revision register made in metal alone, whose
fixes the same two documents carry in their sections on release 1.2. R26 to R29
are the findings of the review of release 1.3's first step, which writes
releases 1.1 and 1.2 into the RTL, lays out the top afresh and measures the
power baseline, and the specification's section on release 1.3 carries their
fixes. R30 to R35 are the findings of the review of its second step, the power
recovery, whose fixes the specification's section on that step carries. R36 to
R39 are the findings of the review of release 1.4, the 1.1 GHz speed grade,
whose fixes the specification's section on release 1.4 and
``eco/README.rst`` carry. R40 and R41 were found in release 1.4 after its
sign-off. The sign-off configurations carry R40's fix, and the specification's
section on release 1.5 carries R41's.

The last column names what covers each finding, which is testbench runs, the
model and generator tests, the project's own checks (four-state, schedule model
and floorplan check) and layout runs, and says what is still missing.
*Mauritius-LDPC verification* describes each check. The testbench has twelve
runs: workload (the speed grade's case at 0.908 ns), stalls (two seeds),
reset_core, reset_reg, config with config_exact, registers, interval, the case
run of clean, misframe and the second review's cases, and three runs of the
read copy (hold_sets on the locked cases at 1.0 ns, hold_sets on the speed
grade's cases, and hold_resets with hold_readers). Sign-off's bench check
passes all twelve on the RTL of release 1.4, and the workload run reports
FIGURE step_cycles 96.
Run names such
as synthesis_1 and engine_place_1 are rows of ``runs/runs.csv``.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 32

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With columns 32 to 35 as the parity bits, the checks and the
       even-parity condition reach rank 127 at most, so about half of all
       information words have no valid parity.
     - High
     - The parity set takes 127 bits of columns 32 to 35 and one information
       bit that closes an odd cycle. The freed bit carries that information.
       The table generator checks rank 128.
     - ``tests/test_model.py`` gives the table generator a parity set of rank
       127, which it rejects. The same tests encode 30 random positions and
       find every check of every position satisfied. clean and workload match the
       model's decisions.
   * - R2
     - Column 35's decision waits for its returned message, so the
       known-parity beat reaches the successor after the drain, when the link
       is ignored. Folding it into the second pass alone gives wrong signs.
     - High
     - A flagged parity beat that the successor latches whatever its role and
       folds into the new states of its oldest step. The engines are never held
       with a beat in flight.
     - stalls, with seeded stall bursts long enough to stop the steps,
       decisions and counters against the model. Passes with both seeds.
   * - R3
     - After a reset, engines without a position decode unwritten LLRs, send
       messages into position 0's rows, supply its known parity and retire four
       phantom positions.
     - High
     - A valid bit per engine. An empty engine sends nothing, and its
       successor treats those coupled edges as erased.
     - clean and workload start from a core reset and match the model from
       the first position. The four-state check (``make check-four-state``)
       runs the whole RTL from an unknown start and finds none of the 20
       control outputs of the top and partitions unknown after reset. It fails
       on a copy of the sequencer without its valid bits' reset
       (``make check-four-state-test``).
   * - R4
     - At shift 2, metrics -1 and -2 round to 0 and would count as channel 0,
       which skews the counters by direction about 3 to 1 at a BER of 1e-2.
     - Medium
     - The LLR keeps the metric's sign beside a 3-bit magnitude, rounded in 9
       bits.
     - clean places -128, +127, -1, -2, +1 and 0 on a 0 bit and on a 1 bit at
       every shift, decisions and counters against the model. The quantizer
       has a unit test in ``tests/test_model.py``.
   * - R5
     - A core reset in mid-position leaves the upstream sending the rest of
       that position, which would be framed as a new one and split every later
       position.
     - High
     - sm_first marks each position's first beat. After a core reset the edge
       unit discards beats until sm_first, and a first beat off a boundary is
       counted as a framing error.
     - reset_core asserts rst_n in mid-position and mid-output and accesses
       the register port in the first cycle after. misframe sends beats
       without sm_first and a first beat off a boundary. Both pass.
   * - R6
     - The first position after a reset is coupled to bits never seen.
       Folding zero parity into its rows gives the wrong sign on about half its
       checks.
     - High
     - Its coupled edges are erased and its uncorrected flag is always set.
     - reset_core checks the first position's flag and the positions after it
       against the model, and passes.
   * - R7
     - An offset written during traffic reaches the engines mid-pass, so a
       pass mixes two offsets. A register-domain reset would change clk-domain
       settings with no crossing.
     - High
     - Registers live in the clk domain behind the synchronized port. The
       offset changes at a step start and the shift at a position's first
       beat. reg_rst_n alone resets only the port.
     - config, config_exact (offset placed exactly, shift changed inside a
       position) and reset_reg pass. Sign-off's crossing check passes in the
       whole runs of both tops (top_route_7, ldpc_top_reduced_4).
   * - R8
     - The return for column 0 of a pass arrives at 36 + F + R. With the
       layout's four spare stages in F it misses its use at stage 2, each pass
       grows by three cycles and a step takes 102.
     - High
     - The engine uses the returned message at a stage u with
       F + R - 12 <= u <= 9. The table can order coupled rows if the layout
       needs more.
     - workload reports FIGURE step_cycles 96, at the limit.
       ``scripts/check_schedule.py`` (``make check-schedule``) models the
       step cycle by cycle with the built F = 8, R = 5 and u = 2, and passes.
       It fails at F = 10 or R = 7 (``make check-schedule-test``). With the
       transfer and parity-beat cycles fixed as the specification's port cycle
       table gives, only F has a cycle to spare, since R = 6 and every u other
       than 2 fail. This narrows the general bound F + R - 12 <= u <= 9.
   * - R9
     - At 64 lanes a check could receive four messages in one cycle, against
       the two that one-cycle updates allow.
     - Medium
     - Columns j and j + 18 have complementary own rows and different coupled
       rows.
     - ``tests/test_model.py`` gives the generator a table in which columns
       0 and 18 share their coupled row and one in which their own rows are
       not complementary. It rejects both.
   * - R10
     - An engine's five macros in one row along its edge need 168 um plus
       halos, more than the engine's 110 um.
     - High
     - Upright R0 and MY pairs facing each other across a pin channel of
       about 10 um, about 72 x 36 um in all.
     - The floorplan check (``scripts/check_floorplan.py``) passes all 15
       items on the placed engine (engine_place_1) and fails on copies with one
       macro turned to face away from the logic and one lying on its side
       (``make check-floorplan-test``).
   * - R11
     - A 50 um band of M7 without vias puts about 9 mV of sideways drop on the
       rails beneath it, above the partition's 1% share.
     - Medium
     - Narrow bands of at most 25 um, with the engines' supply pins only where
       the top feeds them.
     - The floorplan check of the M7 bands and of the engine's supply pins in
       the gaps between them passes on the placed top and engine. The routed
       top's band check finds no M7 shape of the merged GDS inside a band, and
       fails on a copy with one. Fed only at the top's landings, the engine
       drops 0.69% on VDD and 0.81% on VSS (engine_route_6) and the edge unit
       0.73% and 0.77% (edge_route_3), inside their 1% share, and sign-off
       reads 0.80% and 0.75% at the top (top_route_7). Not covered: no bad copy
       has been seen to fail the floorplan check's band and supply pin items.
   * - R12
     - Message selection and the variable-to-check sum in one stage take about
       860 ps of logic and 40 ps of wire against about 790 ps available at the
       slow corner.
     - Medium
     - A stage each. The forward loop is 8 cycles nominal.
     - Placed setup at SS with ideal clocks: engine +34.6 ps (engine_place_1)
       and +18.0 ps (engine_place_2), edge unit +53.1 and +54.3 ps, top
       +71.5 ps. These are estimates on placement parasitics and the
       typical-only Liberty of the macros. Routed, sign-off reads +30.4 ps at SS
       in the engine (engine_route_6), +44.8 ps in the edge unit
       (edge_route_3) and +149.2 ps in the top (top_route_7), and flat timing
       across the hierarchy +36.4 ps.
   * - R13
     - The ring alone fills the top's 10,000 cells, since ASAP7 has no
       two-input mux: 8 x 160 x 5 AO22 cells and three register ranks per link
       make 10,240.
     - Medium
     - Two register ranks per link. The die is sized from counted contents
       with slack, first estimated at 310 x 215 um.
     - synthesis_1 counts 14,052 own cells in the top and 31,854 in the
       engine, and synthesis_2, on the second review's RTL, 14,068 and
       34,590. The specification's planned sizes are corrected to 14,000 and
       34,600, and the die derived again as 353.2 x 244.4 um.
   * - R14
     - Utilization counted before the scan-flop swap understates the engine.
       The swap adds 0.073 um\ :sup:`2` a flop and takes 46% to about 50%.
     - Medium
     - The starting utilization counts the scan-swapped netlist.
     - The floorplan check counts utilization in the floorplan database after
       the scan swap, and checks that no flop is left unswapped: 46.1% in the
       engine and 54.0% in the edge unit, on their first placements
       (engine_place_1, edge_place_1) and on the current ones. Not covered: no
       bad copy has been seen to fail these items.

Second review
=============

A second review of the plan, against the requirements, worked four more cases
through the window schedule, the edge unit and the number formats. Each case
was first run as a model test against the transmitted codewords, on the model
as it stood and then on the changed one, and as a bench run on the RTL before
and after its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 32

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R15
     - The oldest position's rows took the decision parity of the position
       that had just left the window as certain. With offset 1, a faded
       position (every LLR magnitude 0) between clean ones silenced the next
       position's rows for three steps, then folded its guessed parity in at
       full weight, and bits of the clean next position flipped.
     - High
     - The nine retired bits of each check count as one edge, with their
       decision parity as its sign and, as its magnitude, the least
       magnitude that they sent to the check in their last pass. The engine
       keeps that least magnitude per check (512 flops).
     - ``test_faded_position_spares_its_neighbours`` failed on the old model
       (215 wrong bits in the clean position after the faded one, 163 in the
       one after that) and passes now. The faded case of the bench's case run
       failed on the old RTL and passes on the new.
   * - R16
     - A cycle of residual errors in position t, in the graph whose nodes are
       t's own checks and whose edges are t's bits, satisfies every own check
       of t and fails only checks of t + 1. Position t left unflagged, and
       its correct successor was flagged.
     - High
     - The flag of t covers the own checks of t and of t + 1. The edge unit
       holds t's last decision beat until t + 1 has been retired and checked,
       and counts t then. A stream needs six positions more to drain.
     - ``test_hidden_cycle_is_flagged`` plants a three-bit cycle of strong
       wrong metrics. It failed on the old model (three wrong bits, no flag)
       and passes now. hidden_cycle in the bench's case run, and the held
       last beat checked in every run.
   * - R17
     - After a position was cut off by a framing error, the next position was
       loaded directly behind the one before the cut. Its checks used the
       wrong predecessor's bits, so both neighbours of the gap, received
       whole, were corrupted.
     - High
     - The first position completed after a framing error starts a stream,
       like the first after a core reset. The sequencer erases its coupled
       edges in every step, so neither neighbour of the gap uses the other,
       and both are flagged.
     - ``test_framing_break_spares_whole_positions`` failed on the old model
       (180 and 112 wrong bits after the gap) and passes now. framing_break in
       the bench's case run.
   * - R18
     - A zero posterior was said to decide 0, which would count a 1-to-0
       correction for every negative metric of a faded position.
     - Low
     - None needed. The specification already decides a zero posterior by
       the channel sign, in the engine, the parity accumulator and the model.
     - ``test_faded_stream_counts_no_corrections`` and
       ``test_zero_posterior_takes_channel_sign`` passed on the old model and
       fail on a copy with the tie rule changed. zero_posterior in the bench's
       case run matched every decision on the old RTL.
   * - R19
     - Release 1.1's plan first turned 0x11 to 0x16 into the read copy. A loop
       that reads only SNAP_UNCORRECTED once an interval would then read 0
       forever after a core reset, or one old copy forever, and a reader that
       reads 0x11 to 0x16 before 0x10 would get the previous set under the
       current interval number.
     - Medium
     - 0x10 to 0x16 stay live as in release 1.0. A read of 0x20 takes the
       copy, which 0x21 to 0x26 read back.
     - The release 1.0 runs ``registers`` and ``interval``, with the other ten,
       pass unchanged on the patched RTL in the bench check of
       ``signoff/ldpc_top_snapshot.toml``.
   * - R20
     - A core reset or a second reader in mid-set gives a mixed set that
       nobody can detect: 0x10 returns 5, a core reset clears the copy, and
       0x12 to 0x16 read 0; reader B's copy of interval N + 1 replaces reader
       A's copy of N while A still reads. A closing read of the live 0x10 never
       matches at INTERVAL 1.
     - Medium
     - The copy keeps its interval number (16 more flops, 163 in all), read
       back at 0x27 without taking a copy. A set is 0x20, 0x21 to 0x26, 0x27,
       read again when 0x27 differs.
     - ``hold_sets`` at INTERVAL 1 and 2, ``hold_resets`` (a core reset and a
       register-port reset each alone in mid-set, and 0x20 and 0x27 in the
       first cycle after each reset) and ``hold_readers`` (two interleaved
       readers, and writes to 0x20 to 0x27) pass on the patched RTL and fail
       on the release 1.0 RTL (``make check-hold-runs check-hold-runs-test``,
       ``runs/snapshot_bench.rst``).
   * - R21
     - Spare flops and the new flops break the project's scan checks. The scan
       shift check counts every SDFH and SDFL cell as in a chain, so about 30
       unstitched spare flops fail it on both 1.1 tops, and 147 new flops on
       a 4,374-flop chain make the spread 6.7%, over the floorplan check's 5%.
     - Medium
     - Spare flops are scan flops in the chains with D tied low. The new flops
       go on the 4,220- and 4,221-flop chains.
     - The scan shift simulation through all nine chains and the floorplan
       check on both 1.1 tops (``check-scan-TOP``, ``TOP-check-floorplan``):
       3,989 of 3,989 scan flops in chains, clk chains 4,252 to 4,374, 2.8%
       apart. ``check-scan-test`` sees the check fail on a spare flop left out.
   * - R22
     - Only spare_20 stands beside the register block, and spare_21 to
       spare_24 are 45 to 110 um away. Eight tie-settable bits, an 8-bit decode
       and a high net need about 22 gates, more than the 20 logic gates of the
       five sites, with detours of 134 to 228 um a bit on a 1.0 ns path and no
       new buffer allowed.
     - High
     - Only the metal revision [3:0] is tie-settable. [7:4] and [8] are plain
       logic. Every gate is assigned to a named spare and each path is timed
       at SS on its global route before detailed routing.
     - The assignment table and the timing on global routes in
       ``runs/metal_1.rst``: 14 gates on the base outline and 16 on the
       reduced, the decode reused from two routed address nets, the joins
       beside the read multiplexer's last gates at spare_21 to spare_23.
       Setup, slew and capacitance of both metal tops in sign-off
       (``runs/release_1_2.rst``).
   * - R23
     - Release 1.1 placed 60 TIELO cells and no TIEHI, so no spare site has
       a high level at hand and no cell may be added.
     - High
     - The high net is spare_22's inverter with its input on the site's tie.
     - Equivalence of both metal tops to the patched RTL (the equivalence check and
       sign-off's equiv), the planner's simulation of all 16 metal revisions,
       and the ``registers`` run reading 0x04.
   * - R24
     - Gated by the address alone at the read data flops, the term sets bits
       0 and 5 on the clk edge after a write's access, so reg_rdata returns
       0x21 for a write, and the crossing check loses the qualifier on the
       request_address path.
     - Medium
     - The term joins where the read value is formed, ahead of the access
       enable and the write zeroing.
     - The ``registers`` run writes 0x04 and holds reg_rdata to 0, and
       sign-off's crossings check passes on both metal tops.
   * - R25
     - The base and reduced outlines are different mask sets, but both would
       read 0x21.
     - Low
     - Bit 8 is 1 in the reduced outline (0x121), from the define
       LDPC_OUTLINE_REDUCED of the patched copy.
     - The ``registers``, ``reset_core`` and ``reset_reg`` runs read 0x04 in
       each revision's configuration, and fail with the other revision's value
       and on the release 1.1 RTL (``runs/metal_bench.rst``).
   * - R26
     - Bit 8 is the decode ANDed with a tie-low. Synthesis passes the constant
       through a kept wrapper and folds the join to 0, or, if the join
       survives, timing never sees its path from the address. The reduced
       metal stage then sets bit 8 and 0x04 still reads 0x030, or the path is
       timed for the first time under the 1.0 ns bound with no cell that may
       change (in release 1.2 it was the reduced top's worst path, +87.4 ps).
     - High
     - The join gates are kept through synthesis, and a copy of each routed
       top with all five bits on their other ties is simulated and timed at
       SS and FF while cells can still change.
     - ``make check-flipped-bits``: the copies read 0x13F and 0x03F, and the
       joins' paths meet the bound by +312 to +356 ps at SS on both tops, with
       every join live at FF; its test sees it fail on the base top as
       routed. The reduced metal stage's sign-off (``runs/release_1_3_1.rst``).
   * - R27
     - The lock holds the bench text but not the workload. Power comes from
       the workload run, whose stimulus is the workload case, whose selection
       is the design files' arguments, and whose window is each
       configuration's [power] table, which set none, so reset and fill
       counted. A later window or a case regenerated at a lower error rate
       would lower the engine's 44.0 mW with no design change.
     - High
     - Every configuration sets its power window to the steady span that the
       workload run prints (steady_from_ns to steady_to_ns). The baseline
       records the case, the run's arguments and the windows with a digest of
       each file.
     - The digests in ``runs/power_baseline.rst``, which step 2's record
       compares.
   * - R28
     - The engine and edge design files build the top's bench. Without the
       revision define it fails all twelve runs, and the top's levels check
       then fails too.
     - Medium
     - Both partition design files set the base define and the merged runs,
       and their rows of ``runs/signoff.csv`` are renewed.
     - SIGNOFF PASS on ldpc_engine and ldpc_edge in step 1's ``make
       signoff`` (``runs/release_1_3_1.rst``).
   * - R29
     - Main no longer builds a release 1.2 database, so the pin comparison
       with release 1.2 has no reference in a clean ``make signoff``.
     - Medium
     - Release 1.2's pin table of both revisions, taken from its hand-off
       views by a committed script, is a committed test input.
     - ``make check-release-pins`` on both new tops against
       ``tests/cases/pins/release_1_2.csv``, and its test, which sees it fail
       on nine spoiled copies of each top.
   * - R30
     - One sign-off run gives one power, used for both the power figure and
       the drop. Gated, 15 of the 23 register files draw below 3 mW by their
       view, so the drop would be analysed below the specification's 3 mW,
       while one macro_mw of 3 mW on every instance reads about 227 mW.
     - High
     - Each partition's configuration adds, per master, the smallest figure
       that brings its lowest instance to 3 mW. The decoder's figures subtract
       exactly instances times that figure, check the rest against the
       instance power list, and treat step 1's reports the same way.
     - The partitions' ir items in sign-off, ``make power-additions`` and the
       decoder script's check against ``power/instances.tsv``, whose test sees
       it fail on a wrong addition (``runs/power_recovery.rst``).
   * - R31
     - The register files' view charges an idle clock edge as much as an
       access, so gating their clocks alone gives up to 59.2 mW against the
       43.5 mW that the 20% asks for.
     - High
     - A second target holds the decoder's logic, every cell but the register
       files, to 85.4 mW, 5% below its baseline of 89.9 mW. Every figure is
       given split into register files (an estimate on the view) and logic.
     - ``make check-power-targets`` in ``make checks``, both figures, and its
       test, which sees it fail on reports above each target.
   * - R32
     - A forward link stage gated by its column valid would hold column 35's
       bits in place of the known-parity beat that follows in the first
       column-free cycle, and the neighbour would take them as its known
       parities.
     - High
     - Any gate on a forward link stage is enabled by the stage's own column
       valid or its parity flag. Step 2 gates no forward link stage.
     - The twelve runs of the locked testbench on every level's RTL and
       netlists, the workload and case runs above all.
   * - R33
     - The engine catches 14 of 20 control mutants, exactly the bar, and the
       testbench is locked. A gated register that drives an engine port would
       change the port only in idle cycles, which no run sees and the proof
       cannot settle.
     - High
     - No register that drives an engine output port is gated, and every
       gated register either computes the value it holds when its gate is
       closed or feeds only a register file's write port. Every level's step 2
       RTL ran design, bench, coverage and mutants before layout.
     - Sign-off's mutants on ldpc_engine, ldpc_edge and ldpc_top before
       layout and in the release run. The engine's control mutants stay 14 of
       20 with the same six survivors. Two new survivors in the draw over all
       modules are listed in *Mauritius-LDPC verification*.
   * - R34
     - With a gate in the wrapper, the buffer that the flow put on each
       register-file clock pin would stand behind the gate and add the gate's
       delay to the pin, and about 640 register-file inputs would need more
       hold delay in the channel under the M7 band.
     - Medium
     - The gate itself is the pin's driver, sized for the pin and placed
       beside it, and the tree balances the gate's clock input with the
       flops. Nothing else may hang on the gate's net.
     - The clock tree and route stages' register-file clock figures at SS and
       FF against step 1's, the hold buffers in front of the register files,
       and sign-off's hold at FF on every level (``runs/macro_clock_gates_1.rst``,
       ``runs/power_recovery.rst``).
   * - R35
     - Every port has at most one burst a step, so a check of clock edges
       "within one burst a step" passes a clock pin with no activity at all.
     - Low
     - Each register file's clock pin must rise in the power window exactly
       as often as its port is accessed, within one access at each end of
       the window.
     - ``make check-macro-clocks`` in ``make checks``, and its test, which sees
       it fail on a pin with no activity.
   * - R36
     - The locked workload run fails at 0.909 ns: its interval of 12
       positions lasts 1,047 ns, shorter than a snapshot read of 1,076.8 ns,
       and the testbench's 1 ps step rounds a 454.5 ps half period.
     - High
     - A workload case of the project's own, ``speed_grade/workload``, with
       release 1.3's input, decisions, retire file and seed and an interval
       of 13 positions, run at 0.908 ns. Every design file's workload run and
       every configuration's power window use it.
     - The workload run at 0.908 ns on every level's RTL and netlists in
       sign-off, and the digest table of ``runs/workload_1_1ghz.rst``.
   * - R37
     - The plan's stage bounds admit two added stages that the schedule does
       not, since the old states are copied at the end of T0 + 1 and T0 + 49
       and the successor takes the parity beat at the end of T0' + 1.
     - Medium
     - The bounds are u >= R - 3 and the beat at fwd_in by the end of
       T0 + 96, with at most one added stage. The specification's pass
       boundary states them. Release 1.4 adds no stage.
     - ``make check-schedule check-schedule-test``: the model rejects every
       case of two added stages (``runs/schedule_bounds_1_4.rst``).
   * - R38
     - The engine's drop is first seen at its sign-off after routing, and
       at 1.1 GHz it comes to about 0.99 to 1.05% of its 1% share.
     - Medium
     - ``make ldpc_engine-ir-estimate`` runs the router's grid solver on the
       placed engine with a sign-off power table scaled by the clock. It was
       compared with release 1.3's sign-off on release 1.3's layout, and the
       grid was left unchanged on its reading.
     - ``runs/engine_drop_estimate.rst``, and the engine's drop in the release
       run's sign-off.
   * - R39
     - The outline ECO's repair margin of 100 ps lies above the base top's
       slack at 0.909 ns, so the repair would change paths that the ECO
       never moved.
     - Medium
     - Every repair of the ECO holds the cells and nets off the moved cells'
       paths, slew and hold are repaired on extracted wires only, and the
       extracted setup margin stays 10 ps below the base's worst slack.
     - ``eco/changes.py`` fails on any added or resized cell off a moved path
       (``make check-reduced-changes-test``), and sign-off's hold at FF on the
       reduced top.
   * - R40
     - Sign-off allowances named the five counter buses whole, so a live bit
       stuck constant or a live crossing would pass unjudged, while only bits
       31:27 and 31:17 are tied low.
     - Medium
     - The edge unit's constant_output allowance and the tops' static
       crossing name the 45 tied bits alone.
     - Sign-off's structure and crossings checks of the edge unit and the
       three tops with the narrowed entries.
   * - R41
     - A core reset that begins just after the core side performed a read
       cleared the acknowledge and the request synchronizer, and the core side
       served the held request again and reloaded read_data within a few
       picoseconds of the reg_clk edge that loads reg_rdata. Sign-off's
       crossing check does not judge data stability.
     - High
     - A core reset leaves the clk side of the handshake as it is and holds
       off new accesses. An acknowledged access still held after the reset is
       performed once more for its effect, without loading read_data.
     - ``make check-register-reset``: 4 to 30 clk cycles of core reset swept
       across reads and writes, failing on a read_data change within one clk
       period of the loading edge. ``make check-register-reset-test`` sees it
       fail on release 1.4's handshake, on a repeat that reloads read_data
       and on a block without the repeat (``runs/register_reset.rst``).

Noted for the specification
===========================

The review also listed points that needed only a written rule. Each now has
one.

* A core reset cuts the decision stream at a beat boundary. The interface
  states what the east side sees.
* A register acknowledge in flight when the core resets has a stated outcome,
  in the interface.
* Counters saturate and are read as a snapshot numbered by interval.
* Clock gates of registers with a reset are open while their domain is in reset.
* The uncorrected flag also fires for a clean position next to one with a
  residual error.
* The last positions of a stream leave only when more positions have entered.
* Registered ready paths need skid buffers as deep as their round trip.
* The macro Liberty gives about 5 mW a macro, above the 3 mW that the drop
  analysis assumes.
