Release 1.3
===========

The clean run of release 1.3: releases 1.1 and 1.2 folded into the RTL, the
power recovery's clock gates in the partitions, every level laid out afresh
with the top's spare and revision cells designed in, the reduced outline by
the outline ECO and its metal stage. The run used ``scripts/release_run.sh``,
which cloned the repository into a new folder, checked out the commit, linked
``build/`` to an empty folder beside the clone, and ran ``make signoff`` and
then ``make handoff`` there with every output line time-stamped. The clone had
no locked limits beside it, so each sign-off run gave ``lock`` as not
applicable; the limits that the configurations include are the committed
copies, which equal the locked ones, and ``lock`` passed in the working
build's runs.

Earlier try
-----------

A first release run of commit f0cdce2 was stopped during its partitions'
sign-off, before any verdict: its ``runs/signoff.csv`` still held step 1's rows
of the three tops, whose power lies 4.6% below, so each top's ``record``
check would have failed. The working build's reduced metal stage run that
was to renew its row had been stopped by the machine running out of memory,
with three other top runs beside it. The rows were renewed at 7d89a2d.

Run release_1_3_3
-----------------

Commit 7d89a2d, with ``SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3``, from a new clone
and an empty build folder::

  release run: commit 7d89a2d34b23e6240a411ec285be3bbffd099972 in /var/cache/ldpc/release_1_3_3/repo
  release run: 2026-12-21 13:49:38 make signoff SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3
  release run: 2026-12-21 15:38:11 make signoff SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3 ended with exit code 0
  release run: 2026-12-21 15:38:11 make handoff
  release run: 2026-12-21 15:38:46 make handoff ended with exit code 0

``make signoff`` synthesized and laid out every level from the RTL to GDS,
made the reduced outline and its metal stage, synthesized the reduced
outline's reference, ran the partitions' sign-off side by side, then the three
tops side by side, then ``make -k checks``. It took 108.5 minutes::

  SIGNOFF PASS ldpc_edge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_top_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every level and every project check passed

The three engine copies' power runs of ``make checks`` took most of the time
after the sign-off runs. Every figure of the five reports equals the working
build's runs that recorded ``runs/signoff.csv``, the bench's times aside, and
the power targets read the same decoder sums as ``runs/power_recovery.rst``.
``make handoff`` wrote both revisions' 30 views into ``build/handoff/1.3``. The
pictures ``runs/release_1_3_3.png`` and ``runs/release_1_3_3_reduced.png`` were
drawn from the run's databases afterwards by ``make ldpc_top-route-picture
ldpc_top_reduced-route-picture``, which rebuilt nothing, and
``runs/top_1_3_spares.rst`` is the run's spare list.

.. list-table::
   :header-rows: 1

   * - Figure
     - ldpc_engine
     - ldpc_edge
     - ldpc_top
     - ldpc_top_reduced
     - ldpc_top_reduced_metal
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup, func, SS (ps)
     - +28.3
     - +26.2
     - +168.7
     - +119.1
     - +119.1
   * - Hold, func, FF (ps)
     - +8.8
     - +11.3
     - +10.6
     - +5.1
     - +5.1
   * - Sign-off drop, VDD / VSS
     - 0.80% / 0.95%
     - 0.40% / 0.42%
     - 0.89% / 0.78%
     - 0.89% / 0.79%
     - 0.89% / 0.79%
   * - Power over the steady span (mW)
     - 35.3
     - 12.5
     - 151.3
     - 151.4
     - 151.4
   * - Cells placed, cell area (um\ :sup:`2`)
     - 42,894, 6,177
     - 10,260, 1,388
     - 20,233, 2,987
     - 20,237, 2,987
     - the same
   * - MASK_REVISION
     - 0x030
     - 0x030
     - 0x030
     - 0x030
     - 0x130

A partition's power holds its register files' ``macro_mw`` additions (3.0 mW at
the engine, 3.65 mW at the edge unit), and a top's holds each partition at its
``macro_mw``, so none of these is the decoder's power.

Project checks
--------------

Every check of ``make -k checks`` passed (26 check scripts, each with no
failure):

* the decoder targets on every top: 150.603 mW (68.111 mW of it in register
  files, an estimate) and 82.492 mW of logic on the base top, 150.646 and
  82.535 mW on both reduced tops, against 173.7 and 85.4 mW, with each engine
  copy from its own power run (``make power-engines``);
* the register-file clock edges, 16 of 16 pins within one access of their
  ports' accesses, the partitions' register-file additions, and each top's
  partition charge (31.6 and 12.4 mW, 6 of 6);
* scan shift through all nine chains with every scan flop in a chain (clk
  chains 4,252 to 4,374, 2.8% apart), the four-state run, the schedule model;
* flat timing of both tops: setup +28.2 ps at SS, hold +9.4 ps at FF on the
  base top and +7.3 ps on the reduced one, boundary registers within 14.6 ps
  of their mean at SS and 12.0 ps at FF, level means at most 11.0 ps apart;
* the floorplan items of every level and of both final tops, the six M7 bands
  each laid once, the reduced top's kept pins (357 kept, none moved), both
  tops' pins against release 1.2's pin table, the spare and revision cells
  (239 cells, none moved in the reduced top);
* the SLVT share (4.0%, 1.1%, 0.1%), the drop estimate of both tops (at most
  1.23% and 1.37% against the 2% share);
* the flipped revision bits (reads of 0x13F and 0x03F, joins at +287.8 to
  +354.8 ps at SS), the metal stage's change list (two nets rewired), and the
  equivalence of the metal stage's routed netlist to the RTL with
  LDPC_OUTLINE_REDUCED;
* the power baseline's tables and the drop comparison, which flags three
  rails that differ from release 1.2 by more than 0.05 points, as it reports
  rather than fails.

The reduced outline's ECO moved 275 top cells, added 4 and resized 8, removed
none and moved no partition (``build/ldpc_top_reduced/route/changes.txt``).

What was not run
----------------

The clone had no locked limits beside it, so ``lock`` was not compared in this
run; it passed in the working build's runs. The power recovery's comparison
with the baseline (``make power-recovery``) is a record, not part of ``make
signoff``, and was run on the working build, whose figures equal this run's.

Continuous integration
----------------------

``bash .ci/run`` ran from a clean clone of commit 608cb79, which records this
run, with an empty home folder, its two lanes on eight cores::

  ci: signoff_mutants passed in 627 s
  ci: 13 min 42 s in all
  15 passed, 0 failed

A run of commit f0cdce2, whose design, flow and checks equal 7d89a2d's, had
passed 15 of 15 in 13 minutes 49 seconds.
