Release 1.5
===========

Release 1.5 is release 1.4 with the register handshake kept through a core
reset (``runs/register_reset.rst``) and the sign-off allowances narrowed to the
45 tied counter bits. The partitions' RTL and layouts are release 1.4's. The
top, the reduced outline and its metal stage are laid out afresh on base
layers 5. This record gives the working build that recorded
``runs/signoff.csv`` and the clean run of the release commit.

Working build, run register_handshake_route_1
---------------------------------------------

The top was laid out twice in the working build. The first layout held the
handshake without the repeat of an acknowledged access. The edge unit's
sign-off bench then failed the locked registers run on a write met by a core
reset, which must be in force when reg_req is still high after the reset::

  ERROR 13506.5 ns registers: interval reads 00000400, write pending over the core reset

With the repeat, every level was laid out again from synthesis, the outline
ECO and the metal stage included. The router's figures at the end of the flow:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow at global route
     - Cells
   * - ldpc_top
     - +114.0
     - +10.9
     - 26
     - 19,558
   * - ldpc_top_reduced
     - +109.0
     - +10.9
     - 12
     - 19,559

The outline ECO moved 314 top cells, added 1 and resized 28, all of them on
paths through a moved cell (release 1.4: 346, 2 and 86). The five sign-off
runs passed, the tops with ``--record``, and ``make -k checks`` passed.

Run release_1_5_1
-----------------

Commit b4c7a61, with ``SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3``, from a new clone
and an empty build folder, by ``scripts/release_run.sh``::

  release run: commit b4c7a616fadd7c23a21b0522334d15ceb10b3df6 in /var/cache/ldpc/release_1_5_1/repo
  release run: 2026-12-22 06:37:40 make signoff SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3
  release run: 2026-12-22 08:05:43 make signoff SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3 ended with exit code 0
  release run: 2026-12-22 08:05:43 make handoff
  release run: 2026-12-22 08:06:11 make handoff ended with exit code 0

``make signoff`` took 88.0 minutes::

  SIGNOFF PASS ldpc_edge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_top_reduced_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every level and every project check passed

Every figure of the five runs equals the working build's, the bench's times
aside. ``make handoff`` wrote both revisions' 30 views into
``build/handoff/1.5``. The pictures ``runs/release_1_5.png`` and
``runs/release_1_5_reduced.png`` were drawn from the run's databases
afterwards by ``make ldpc_top-route-picture ldpc_top_reduced-route-picture``,
and ``runs/top_1_5_spares.rst`` is the run's spare list.

.. list-table::
   :header-rows: 1

   * - Figure
     - ldpc_engine
     - ldpc_edge
     - ldpc_top
     - ldpc_top_reduced
     - ldpc_top_reduced_metal
   * - Setup, func, SS (ps)
     - +18.4
     - +38.6
     - +133.0
     - +131.8
     - +131.8
   * - Hold, func, FF (ps)
     - +8.3
     - +9.4
     - +9.0
     - +8.8
     - +8.8
   * - Sign-off drop, VDD / VSS
     - 0.90% / 0.98%
     - 0.40% / 0.42%
     - 0.95% / 0.83%
     - 0.95% / 0.83%
     - 0.95% / 0.83%
   * - Power over the steady span (mW)
     - 37.4
     - 12.8
     - 159.8
     - 159.9
     - 159.9
   * - Cells placed, cell area (um\ :sup:`2`)
     - 42,582, 6,181
     - 10,314, 1,384
     - 19,558, 2,941
     - 19,559, 2,941
     - the same
   * - Mutants caught, all / control
     - 28 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - MASK_REVISION
     - 0x050
     - 0x050
     - 0x050
     - 0x050
     - 0x150

Project checks
--------------

Every check of ``make -k checks`` passed, with no failure in any of its 26
summaries:

* the register reset check: 2,214 reads and 1,026 writes, read_data no closer
  than 20.0 ns to a loading edge (``runs/register_reset.rst``);
* the decoder targets: 165.490 mW (74.698 mW of it in register files, an
  estimate) and 90.792 mW of logic on the base top, 165.532 and 90.834 mW on
  both reduced tops, against 173.7 and 93.9 mW;
* the partitions' register-file additions (0.37, 0.68 and 1.80 mW) and the
  tops' partition charges (33.3 and 12.8 mW);
* flat timing of both tops: setup +39.9 ps at SS, hold +8.9 ps (base) and
  +8.7 ps (reduced) at FF, boundary registers within 25.2 ps of their mean at
  SS and 16.4 ps at FF, level means 27.6 ps apart at SS and 17.4 ps at FF
  (27.1 and 17.2 on the reduced top), against 30 ps;
* scan shift through all nine chains (34,327 scan flops at the top), the
  four-state run and the schedule model;
* the floorplan items, the reduced top's kept pins, both tops' pins against
  release 1.2's pin table (425 signal pins), the spare and revision cells;
* the SLVT share (7.0%, 1.6%, 0.1%) and the drop estimate (at most 1.29% on
  the base top and 1.45% on the reduced one at a partition's pins);
* the flipped revision bits (reads of 0x15F and 0x05F, joins at +231.4 ps or
  more at SS against +159.3 ps for the worst real crossing) and the metal
  stage's change list (two nets rewired).

The clock skew across levels passed with less room than in release 1.4
(10.7 ps between level means at SS there). The top's own registers are
clocked 27.6 ps ahead of the partitions' at SS: the flow's tree estimate put
them at 448.1 ps, and they came to 420.0 ps once routed. The top's tree
settings were left as release 1.4 had them, and the margin is listed as open.

Continuous integration
----------------------

``bash .ci/run`` ran from a clean clone of commit 903ccc6, with an empty home
folder. That commit adds to b4c7a61 this record, the pictures, the spare list
and documents::

  ci: signoff_mutants passed in 565 s
  ci: checks_quick passed in 145 s
  ci: 13 min 55 s in all
  15 passed, 0 failed

What was not run
----------------

The clone had no locked limits beside it, so ``lock`` was not compared in this
run; ``signoff lock`` passed in the working checkout.
