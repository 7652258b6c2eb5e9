Release 1.2
===========

The release run of commit 364a821. ``scripts/release_run.sh`` cloned the
repository into a new folder, checked out that commit, linked ``build/`` to an
empty folder beside the clone, and ran ``make signoff SIGNOFF_JOBS=8`` and then
``make handoff`` in the clone, with every output line time-stamped::

  release run: commit 364a821e5861542956b6db95da7bd3610b5e2dae in /var/cache/ldpc/release_1_2/repo
  release run: 2026-12-20 22:12:49 make signoff SIGNOFF_JOBS=8
  release run: 2026-12-21 00:56:27 make signoff SIGNOFF_JOBS=8 ended with exit code 2
  release run: 2026-12-21 00:56:27 make handoff
  release run: 2026-12-21 00:56:47 make handoff ended with exit code 0

``make signoff`` synthesized and laid out every level from the RTL frozen at
commit 9ab9344 to GDS, made the reduced outline, patched the release 1.1 and
1.2 copies of the RTL and synthesized them, made the snapshot ECO and then the
metal change on both routed tops, ran ``signoff`` on the eight configurations
one after another, and then ran ``make -k checks``::

  SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_edge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_snapshot: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced_snapshot: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF FAIL ldpc_top_reduced_metal (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
  signoff: failed: ldpc_top_reduced_metal

The one failure was sign-off's comparison with the recorded figures::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ldpc_top_reduced_metal: run once with --record, and commit it

That configuration's first run with ``--record`` ended after 364a821 was
committed, and its row went in with commit fe3a692, which changes only
``runs/`` and ``doc/``. The clone was moved to fe3a692 and
``signoff run signoff/ldpc_top_reduced_metal.toml -j 8`` run again on the same
build::

  SIGNOFF PASS ldpc_top_reduced_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

Release 1.2 is therefore commit fe3a692: the code of 364a821, which the clean
run built and signed off, with the reduced metal top's recorded figures. Every
project check in ``make -k checks`` passed, 46 runs of them. The routed
DEFs of both 1.2 tops are byte for byte those of the working build that
``runs/metal_1.rst`` describes, and their change lists are equal. The clone had
no locked limits beside it, so each run gave ``lock`` as not applicable; the
limits that the configurations include are the committed copies. The pictures
are ``runs/release_1_2.png`` and ``runs/release_1_2_reduced.png``, and the
changed nets alone ``runs/release_1_2_changes.png`` and
``runs/release_1_2_reduced_changes.png``, drawn from the run's databases
afterwards by ``make REVISION-route-picture REVISION-changes-picture``, which
rebuilt nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ldpc_top_metal
     - ldpc_top_reduced_metal
   * - Verdict
     - PASS
     - PASS (at fe3a692)
   * - Setup, func, SS / TT / FF (ps)
     - +130.9 / +285.9 / +345.4
     - +87.4 / +279.0 / +344.6
   * - Worst setup path at SS
     - request_address to read_data[3], through bit 3's join
     - request_address to read_data[8], through bit 8's NOR and inverter
   * - Hold, func, SS / TT / FF (ps)
     - +31.5 / +20.1 / +9.5
     - +32.1 / +19.9 / +9.9
   * - Sign-off drop, VDD / VSS
     - 0.97% / 0.81%
     - 0.82% / 0.83%
   * - Frozen: base layers, ports, pins, pin order, outline, clock tree, M8,
       M9, V7, V8
     - 0 changes each
     - 0 changes each
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 30
     - 33
   * - Cells placed, cell area
     - 19,766, 2,935 um\ :sup:`2`
     - 19,795, 2,940 um\ :sup:`2`
   * - Power
     - 149.8 mW
     - 149.9 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The six earlier configurations gave the figures of ``runs/release_1_1.rst``
again: setup at SS of +30.4, +44.8, +149.2, +144.0, +161.1 and +152.7 ps and
hold at FF of +10.3, +10.0, +10.5, +9.9, +9.5 and +9.9 ps.

On the two 1.2 tops the project's checks found: scan shift through all nine
chains with every scan flop in a chain (21 of 21 each), the floorplan items of
a final layout (14 of 14), every pin at its 1.1 revision's place with the
partitions unmoved (5 of 5), the reduced top's kept pins against the base
(9 of 9), the SLVT share, flat timing (+36.4 ps setup at SS, +9.4 ps and
+9.9 ps hold at FF, 22.4 ps of boundary skew at SS, 30 of 30 each), the
four-state run of the metal copy (24 of 24), and the equivalence of both
revisions' synthesized and routed netlists to their patched RTL. The change
lists show 30 and 33 changed nets, none rerouted alone, and 13 layers changed,
M1 to M7 and V1 to V6.

Hand-off
--------

``make handoff`` wrote 30 views into ``build/handoff/1.2/``, fifteen for each
revision (``ldpc_top.*`` and ``ldpc_top_reduced.*``): GDS, LEF, Liberty, SPEF
and clock arrival for SS, TT and FF, the netlist, the SDC of the func and shift
modes, and the pin order per edge, with a log beside each view that a session
wrote. ``make handoff-1.1`` and ``make handoff-1.0`` were not run.

Step times
----------

From the run's time stamps: the eight sign-off runs took 146 minutes (14.2,
6.6, 22.2, 20.5, 23.0, 20.1, 20.2 and 18.9 in the order above), and the
release's synthesis, layout, ECOs and project checks the rest of 163.6
minutes. ``make handoff`` took 0.3 minutes. ``scripts/step_times.py`` gives the
times of each step in ``signoff.times`` beside the logs. The second run of
ldpc_top_reduced_metal is not in those times.

Not checked
-----------

The project's drop estimate ran on the release 1.0 tops alone. The mask
revision and read copy runs were not simulated on netlists beyond sign-off's
gatesim of the twelve runs. No release commit held every ``runs/signoff.csv``
row before its run: record a new configuration's row before the release run.
