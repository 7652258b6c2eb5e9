Release 1.3, step 1
===================

The clean runs of release 1.3's first step: releases 1.1 and 1.2 folded into
the RTL, the top laid out afresh with its spare and revision cells, the
reduced outline by the outline ECO and its metal stage. Each run used
``scripts/release_run.sh``, which cloned the repository into a new folder,
checked out the commit, linked ``build/`` to an empty folder beside the clone,
and ran ``make signoff`` and then ``make handoff`` there with every output
line time-stamped. The clone had no locked limits beside it, so each sign-off
run gave ``lock`` as not applicable; the limits that the configurations
include are the committed copies, which equal the locked ones. This step is
not a release, and release 1.2 (fe3a692) stays the last signed-off release.

First run, release_1_3_1
------------------------

Commit 2cdd36c, with ``SIGNOFF_JOBS=7 SIGNOFF_PARALLEL=2``::

  release run: 2026-12-21 05:27:47 make signoff SIGNOFF_JOBS=7 SIGNOFF_PARALLEL=2
  release run: 2026-12-21 06:36:15 make signoff SIGNOFF_JOBS=7 SIGNOFF_PARALLEL=2 ended with exit code 2

Four configurations passed, and the reduced outline's metal stage failed::

  SIGNOFF PASS ldpc_edge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF FAIL ldpc_top_reduced_metal (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: lock, antenna, rebuilt, faults

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/ldpc_top_reduced_metal/synth/ldpc_top.v

The configuration's reference, the RTL with LDPC_OUTLINE_REDUCED synthesized
as a level of its own, was not a prerequisite of ``make signoff``. The working
build had it from an earlier ``make``, so the runs that recorded the
configuration's figures did not show the gap. The project checks then failed
only on the same missing synthesis, in the placed equivalence of that
configuration, whose hints come from it. Every other check passed.

The fix (commits 756df64 and 035c557) makes ``make signoff`` build every ECO
stage's synthesis level, and makes a placed netlist's equivalence follow its
level's synthesis. Commit 8da3cc0, between the two runs, gave the drop
comparison's test inputs of its own, which no step of ``make signoff`` runs.

Second run, release_1_3_2
-------------------------

Commit 035c557, with ``SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3``, from a new clone
and an empty build folder::

  release run: commit 035c55725fc7eb22f5cfed79663b4ecf42ac9239 in /var/cache/ldpc/release_1_3_2/repo
  release run: 2026-12-21 06:39:12 make signoff SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3
  release run: 2026-12-21 07:41:37 make signoff SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3 ended with exit code 0
  release run: 2026-12-21 07:41:37 make handoff
  release run: 2026-12-21 07:42:08 make handoff ended with exit code 0

``make signoff`` synthesized and laid out every level from the folded RTL to
GDS, made the reduced outline and its metal stage, synthesized the reduced
outline's reference, and ran the partitions' sign-off side by side, then the
three tops side by side, then ``make -k checks``. It took 62.4 minutes::

  SIGNOFF PASS ldpc_edge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_top_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every level and every project check passed

Every figure of the five reports equals the working build's runs that
recorded ``runs/signoff.csv``, the RTL simulation times aside, and the power
baseline's tables came out byte for byte as ``runs/power_baseline.rst`` holds
them. ``make handoff`` wrote both revisions' 30 views into
``build/handoff/1.3``. The pictures ``runs/release_1_3_2.png`` and
``runs/release_1_3_2_reduced.png`` were drawn from the run's databases
afterwards by ``make ldpc_top-route-picture ldpc_top_reduced-route-picture``,
which rebuilt nothing, and ``runs/top_1_3_spares.rst`` is the run's spare list.

.. list-table::
   :header-rows: 1

   * - Figure
     - ldpc_top
     - ldpc_top_reduced
     - ldpc_top_reduced_metal
   * - Verdict
     - PASS
     - PASS
     - PASS
   * - Setup, func, SS (ps)
     - +185.8, a return rotator's rank
     - +142.8
     - +142.8
   * - Hold, func, FF (ps)
     - +9.7
     - +8.2
     - +8.2
   * - Sign-off drop, VDD / VSS
     - 0.79% / 0.92%
     - 0.78% / 0.93%
     - 0.78% / 0.93%
   * - Power over the steady span
     - 158.7 mW
     - 158.7 mW
     - 158.7 mW
   * - Cells placed, cell area
     - 19,401, 2,925 um\ :sup:`2`
     - 19,426, 2,927 um\ :sup:`2`
     - the same
   * - MASK_REVISION
     - 0x030
     - 0x030
     - 0x130

The partitions passed with setup +30.4 ps (engine) and +44.8 ps (edge unit),
hold +10.3 and +10.0 ps, drop 0.78% / 0.91% and 0.73% / 0.77% against their
1% share, and 46.0 and 20.6 mW over the steady span.

Project checks
--------------

Every check of ``make -k checks`` passed: scan shift through all nine chains
with every scan flop in a chain (34,326 of 34,326 at the top, 21 of 21 items
on each top), the four-state run (24 of 24), the schedule model (17 of 17),
flat timing of both tops (30 of 30 each: setup +36.4 ps at SS, hold +10.3 ps
at FF, boundary registers within 18.6 and 19.8 ps of their mean), the floorplan
items of every level and of both final tops, the reduced top's kept pins (9 of
9), the SLVT share (4.8%, 0.1%, 0.1%), the drop estimate of both tops (at most
1.29% and 1.45%, against the 2% share), both tops' pins against release 1.2's
pin table (4 of 4), the spare and revision cells (6 of 6), the flipped revision
bits (38 of 38: reads of 0x13F and 0x03F, joins at +312.5 to +355.8 ps at SS),
the metal stage's change list (two nets rewired, M1, M2 and V1 changed), the
equivalence of the metal stage's routed netlist to the RTL with
LDPC_OUTLINE_REDUCED, the power baseline's tables and the drop comparison.

The drop comparison flags the base top's VDD (-0.182 points) and VSS (+0.113)
and the reduced top's VSS (+0.098) against release 1.2. The cause, read from
the drop maps, is in ``runs/power_baseline.rst``.

Partitions against release 1.2
------------------------------

``scripts/compare_layouts.py`` held each partition's routed DEF, netlist,
GDS, abstract and three timing views to release 1.2's clean run::

  compare ldpc_engine route/ldpc_engine.def: PASS (byte for byte)
  compare ldpc_engine route/ldpc_engine.gds: PASS (7959823 records equal, time stamps aside)
  compare ldpc_edge route/ldpc_edge.gds: PASS (1636535 records equal, time stamps aside)
  14 passed, 0 failed

Every file is byte for byte release 1.2's but the GDS files, whose records are
equal except for the time stamps of the library and its cells. The script
fails on a GDS with one bit changed elsewhere.

What was not run
----------------

The clones had no locked limits beside them, so ``lock`` was not compared in
these runs; it passed in the working build's runs. The figures ``runs/`` gives
for release 1.2 come from its own records, not from a new run of that release.

Continuous integration
----------------------

``bash .ci/run`` ran from a clean clone of commit 035c557 with an empty home
folder, its two lanes on eight cores::

  ci: signoff_mutants passed in 559 s
  ci: 11 min 24 s in all
  15 passed, 0 failed

The mutants and coverage of the top's configuration take most of it, within
the 20-minute aim.
