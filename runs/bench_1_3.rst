Testbench of release 1.3, step 1
================================

Release 1.3 folds the read copy of release 1.1 (0x20 to 0x27) and
MASK_REVISION of release 1.2 (0x04) into the RTL. The testbench takes the same
changes as ordinary bench code: the read copy's runs and cases, which were a
patch to a copy of the bench and a patch to the case generator, and the mask
revision checks, which were a second patch. The two read copy cases are now
written by ``scripts/gen_cases.py`` into ``tests/cases``, and regenerating them
gave the committed files byte for byte. The model needs no change, since the
read copy only holds the interval records that the model already writes and
the model has no register map.

The bench now expects the MASK_REVISION value of the define
``LDPC_MASK_REVISION``, which the design files set: 0x0000_0030 for the top,
engine and edge unit, and 0x0000_0130 for the reduced outline after its metal
stage, whose design file also defines ``LDPC_OUTLINE_REDUCED`` for the RTL.

Merged runs
-----------

Sign-off takes at most twelve runs, and the read copy's four runs would have
made sixteen. Two runs that use the plain case flow joined the case run, and
the read copy's runs became two, each chaining tests or cases with a core reset
between them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Before (release 1.2 and its extra bench)
     - Now
   * - ``+test=clean``, ``+test=misframe``,
       ``+test=case +case=faded,...,erased_ones``
     - ``+test=case +case=clean,misframe,faded,hidden_cycle,framing_break,zero_posterior,retired_least,erased_ones``
   * - ``+test=hold_sets +case=hold_interval_1``,
       ``+test=hold_sets +case=hold_interval_2``
     - ``+test=hold_sets +case=hold_interval_1,hold_interval_2``
   * - ``+test=hold_resets +case=hold_interval_1``,
       ``+test=hold_readers +case=hold_interval_1``
     - ``+test=hold_resets,hold_readers +case=hold_interval_1``

The other nine runs are unchanged, the workload run among them, and the
workload's figures are the same as before: 96 cycles a step, 6,238 cycles,
steady from 1,110 ns to 5,526 ns.

The unmapped address list of the ``registers`` run no longer holds 0x20 and
0x21, which the read copy maps. It now holds 0x28, 0x30, 0x60 and 0xA0, one bit
away from 0x20, and 0x2F and 0x37, beside 0x27. The same run reads the read
copy's reset values and writes every one of its addresses.

Sign-off of the top
-------------------

``signoff run signoff/ldpc_top.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff_bench13`` took 12.0
minutes and ended in SIGNOFF PARTIAL with every check that ran passing. The
working copy had no locked limits beside it, so ``lock`` was not applicable:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 719 s

The lock check had nothing to compare, since the locked limits do not stand
beside the worktree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - All twelve runs pass, 3.99 s of simulation together against 40 s
       allowed. The longest are the case run (1.15 s, 57 us simulated, under
       the watchdog's 80 us), hold_resets with hold_readers (0.60 s) and
       hold_sets on both cases (0.39 s).
   * - coverage
     - 100% of lines (711 of 711) and of branches (293 of 293)
   * - mutants
     - 29 of 30 caught over all modules (96.7%) and 19 of 20 in control logic
       (95%). Two of the draw fell in the new register logic: bit 5 of the
       positions copy inverted, caught by ``registers``, which reads the
       copy's reset values, and the low tie of metal revision bit 3 stuck at
       1, caught by ``reset_reg``.

Both survivors are release 1.0's, listed in *Mauritius-LDPC verification*
under What is not covered: the least-magnitude compare that takes an equal
magnitude as new (``ldpc_engine_check_update.sv`` line 40) and the framing
error counter's saturation (``framing_full`` stuck at 0). No new survivor
appeared, so no test was added for one.

Other configurations
--------------------

Each was run with ``--only design,bench`` into its own folder.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Configuration
     - Bench
     - Simulation
     - MASK_REVISION read
   * - ``signoff/ldpc_engine.toml``
     - 15 of 15 items
     - 5.98 s
     - 0x0000_0030
   * - ``signoff/ldpc_edge.toml``
     - 15 of 15 items
     - 4.06 s
     - 0x0000_0030
   * - reduced metal (scratch copy of ``signoff/ldpc_top.toml`` naming
       ``designs/ldpc_top_reduced_metal.json``, not committed)
     - 16 of 16 items
     - 3.79 s
     - 0x0000_0130

The project's simulator also passed all twelve runs of the top's design file,
with the base define given on its command line, in 34 s including a build for
each run.

Failures seen
-------------

Three scratch design files under the build folder changed one thing each, and
each was run through sign-off's bench check.

Without the define, every run fails at its start (12 of 12):

.. code-block:: text

   ERROR 0.0 ns workload: LDPC_MASK_REVISION is not defined, so the bench has no mask revision to expect
   ldpc_tb workload: 0 passed, 1 failed, 0 protocol errors
   BENCH FAIL

The project's simulator gives the same lines.

With release 1.0's register block (from commit 9ab9344) in a copy of the RTL,
where 0x04 and 0x20 to 0x27 are unmapped and read 0, five runs fail and seven
pass:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Run
     - Errors
     - First failing line
   * - hold_sets, hold_interval_1 and 2
     - 16
     - ``address 20 reads 00000000, expected an interval number from 2 to 4``
   * - hold_resets,hold_readers
     - 25
     - ``address 20 reads 00000000, expected an interval number from 1 to 2``
   * - registers
     - 2
     - ``mask revision: address 04 reads 00000000, expected 00000030``
   * - reset_core
     - 2
     - ``mask revision reads 00000000 in the first access after the core reset``
   * - reset_reg
     - 1
     - ``mask revision reads 00000000 in the first access after the register reset``

With release 1.2's base value, ``LDPC_MASK_REVISION=32'h0000_0021``, on the
folded RTL, the three runs that read 0x04 fail and the other nine pass:

.. code-block:: text

   ERROR 545.5 ns registers: mask revision: address 04 reads 00000030, expected 00000021
   ERROR 3835.6 ns registers: mask revision after a write: address 04 reads 00000030, expected 00000021
   ERROR 2140.7 ns reset_core: mask revision after the core reset: address 04 reads 00000030, expected 00000021
   ERROR 6846.5 ns reset_core: mask revision reads 00000030 in the first access after the core reset, expected 00000021
   ERROR 1542.5 ns reset_reg: mask revision reads 00000030 in the first access after the register reset, expected 00000021

Project checks
--------------

The four-state check failed to build on the folded RTL, because the revision
cells and joins instantiate kit cells that its simulation did not load. Its
make include now gives the RTL's simulations the kit's simple cells as well,
and the check passes 24 of 24. Its test still sees the sequencer without its
valid bits' reset fail. The scan shift bench drives no register access, so the
folded register block does not change it, and it was not run here.

Not run
-------

- Gate-level simulation, since no netlist of the folded top has been built
  yet.
- Coverage and mutants of the reduced, engine and edge configurations.
- The flipped revision bits (0x13F on the base outline, 0x3F on the reduced
  outline), which need the routed tops. The define takes those values without
  a bench change.
- The four-state check on the reduced outline's RTL, which its script builds
  without defines.
