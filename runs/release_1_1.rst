Release 1.1
===========

The release run of commit 44bbe69. ``scripts/release_run.sh`` cloned the
repository into a new folder, checked out that commit, linked ``build/`` to an
empty folder beside the clone, and ran ``make signoff SIGNOFF_JOBS=10`` and
then ``make handoff`` in the clone, with every output line time-stamped::

  release run: commit 44bbe69d0b025b3d9802d273a61d202d87fc9c45 in /var/cache/ldpc/release_1_1/repo
  release run: 2026-12-20 18:42:39 make signoff SIGNOFF_JOBS=10
  release run: 2026-12-20 20:22:59 make signoff SIGNOFF_JOBS=10 ended with exit code 0
  release run: 2026-12-20 20:22:59 make handoff
  release run: 2026-12-20 20:23:33 make handoff ended with exit code 0

``make signoff`` synthesized and laid out every level from the RTL frozen at
commit 9ab9344 to GDS, made the reduced outline by its ECO, patched a copy of
the RTL and synthesized it, made the snapshot ECO on both routed tops, ran
``signoff`` on the six configurations one after another, and then ran
``make -k checks``::

  SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_edge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_snapshot: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS ldpc_top_reduced_snapshot: 30 passed; not applicable: lock, antenna, rebuilt, faults
  signoff: every level and every project check passed

The clone had no locked limits beside it, so each run gave ``lock`` as not
applicable; the limits that the configurations include are the committed
copies. The clone's tree was unchanged after the run. The routed DEFs of every
level are byte for byte those of the working build: those of release 1.0's
engine, edge unit, base top and reduced top, and those of snapshot_4 for the
two 1.1 tops, so every figure below equals those runs'. The pictures of the
1.1 tops are ``runs/release_1_1.png`` and ``runs/release_1_1_reduced.png``,
drawn from the run's databases afterwards by ``make
ldpc_top_snapshot-route-picture ldpc_top_reduced_snapshot-route-picture``,
which rebuilt nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ldpc_top_snapshot
     - ldpc_top_reduced_snapshot
   * - Verdict
     - PASS
     - PASS
   * - Setup, func, SS / TT / FF (ps)
     - +161.1 / +286.7 / +345.1
     - +152.7 / +279.3 / +344.6
   * - Hold, func, SS / TT / FF (ps)
     - +31.5 / +20.1 / +9.5
     - +32.5 / +20.2 / +9.9
   * - Sign-off drop, VDD / VSS
     - 0.97% / 0.81%
     - 0.82% / 0.83%
   * - Cells placed, cell area
     - 19,766, 2,935 um\ :sup:`2`
     - 19,795, 2,940 um\ :sup:`2`
   * - Cells synthesized
     - 14,668
     - 14,668
   * - Cells added, removed, resized, moved (frozen check)
     - 1,321, 203, 137, 20
     - 1,317, 203, 144, 19
   * - Nets rerouted
     - 2,373
     - 2,391
   * - Power
     - 149.8 mW
     - 149.9 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The cells added count the 240 spares and ties. The four configurations of
release 1.0 gave the figures of ``runs/release_1_0.rst`` again: setup at SS of
+30.4, +44.8, +149.2 and +144.0 ps and hold at FF of +10.3, +10.0, +10.5 and
+9.9 ps for the engine, the edge unit, the base top and the reduced top.

The project's checks all passed, 33 runs of them. On the two 1.1 tops: scan
shift through all nine chains with every scan flop in a chain (clk chains
4,252 to 4,374, 2.8% apart), the floorplan items of a final layout, every pin
at its release 1.0 revision's place with the partitions unmoved, the reduced
top's kept pins against the base, the SLVT share, flat timing (+36.4 ps setup
at SS, +9.4 ps and +9.9 ps hold at FF, 22.4 ps of boundary skew at SS), the
read copy runs on the patched RTL and their failure on the release 1.0 RTL,
the four-state run of the patched RTL, and the equivalence of the ECO's
synthesized netlist and of both routed netlists to the patched RTL. The checks
of release 1.0 passed as in its release run, the floorplan check now reading
six M7 bands of 34.4%.

Hand-off
--------

``make handoff`` wrote 30 views into ``build/handoff/1.1/``, fifteen for each
revision (``ldpc_top.*`` and ``ldpc_top_reduced.*``): GDS, LEF, Liberty, SPEF
and clock arrival for SS, TT and FF, the netlist, the SDC of the func and shift
modes, and the pin order per edge, with a log beside each view that a session
wrote. ``doc/integration.rst`` describes them. ``make handoff-1.0`` was not
run.

Step times
----------

From the run's time stamps: synthesis, layout and both ECOs took 9.4 minutes,
the six sign-off runs 87.7 minutes (9.0, 4.3, 16.7, 17.4, 20.9 and 19.5 in
the order above) and the project's checks 3.3 minutes, 100.3 minutes in all.
``make handoff`` took 0.6 minutes. ``scripts/step_times.py`` gives the times of
each step in ``signoff.times`` beside the logs.

Not checked
-----------

The project's drop estimate ran on the release 1.0 tops alone. The read copy's
runs were not simulated on netlists.
