Read copy testbench runs
========================

Release 1.1 adds a read copy of the interval snapshot at 0x20 to 0x27. The
testbench runs below were written from *Mauritius-LDPC interface* alone, as a
patch to the snapshot copy's testbench (``eco/snapshot/tb.patch``), with the
cases in ``eco/snapshot/cases``. The RTL patch was read only after they were written.
Each run was simulated in Verilator on the release 1.0 RTL (``rtl/`` with the
copy's testbench, from a hand-written file list in the build folder) and on the
patched copy, and again in the project's simulator (``SIM_RTL``).

Runs
----

Every read of 0x21 to 0x27 is held to the model's record of the interval
that the last HOLD_INTERVAL read returned, or to 0 after a core reset. Every
read of 0x10 or 0x20 must return an interval number between the positions
counted before the request and those counted at the acknowledge, as seen at
the decision port.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Plusargs
     - What it checks
   * - ``+test=hold_sets +case=hold_interval_1``
     - Sets of 0x20, 0x21 to 0x26 in a random order and 0x27, back to back at
       full rate (dec_ready high, input never starved) at INTERVAL 1. Each set
       with 0x27 equal to 0x20 is checked against the model, and sets retried
       are counted (none may be, with one reader). A live set of 0x10 to 0x16
       after every second one must show intervals that ended during it, and
       at least one must mix intervals.
   * - ``+test=hold_sets +case=hold_interval_2``
     - The same at INTERVAL 2.
   * - ``+test=hold_resets +case=hold_interval_1``
     - Interval 1 and its framing error read from the copy with the input
       held. A register-port reset in mid-set with a read cut by it, then
       HOLD_CHECK in the first cycle after it ends; a HOLD_INTERVAL read held
       through a register-port reset and served in its first cycle. A core
       reset in mid-set, then HOLD_CHECK in the first cycle after it (0, the
       set seen to change), and HOLD_INTERVAL in the first cycle after a short
       core reset. The case is then sent again with sets to its end.
   * - ``+test=hold_readers +case=hold_interval_1``
     - Writes to 0x20 to 0x27 (reg_rdata 0, no copy taken), and reads of 0x28,
       0x30, 0x00, 0x60 and 0xA0, then HOLD_CHECK unchanged after intervals
       ended. Two readers with random gaps, whose sets interleave through the
       port, three coherent sets each, with at least one set seen to change.

Release 1.0 RTL
---------------

All four runs fail on the release 1.0 RTL, where 0x20 to 0x27 read 0. The
INTERVAL 1 run ends as follows (Verilator):

.. code-block:: text

   ERROR 1343.1 ns hold_sets: address 20 reads 00000000, expected an interval number from 2 to 4 (2 to 4 positions counted)
   ERROR 2938.3 ns hold_sets: address 20 reads 00000000, expected an interval number from 19 to 21 (19 to 21 positions counted)
   ...
   ERROR 8830.6 ns hold_sets: last set reads interval 0, 54 expected
   ERROR 8830.6 ns hold_sets: only 0 coherent sets of a completed interval
   ldpc_tb hold_sets: 1118 passed, 8 failed, 0 protocol errors
   BENCH FAIL

The same run shows the fault that the copy removes: two of its three live sets
of 0x10 to 0x16 mix intervals, for example ``live set read during intervals 10
to 18 mixes them``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.0 RTL
     - Patched RTL
   * - hold_sets, hold_interval_1
     - FAIL, 8 errors, 0.20 s
     - PASS, 0.34 s
   * - hold_sets, hold_interval_2
     - FAIL, 8 errors, 0.20 s
     - PASS, 0.31 s
   * - hold_resets, hold_interval_1
     - FAIL, 15 errors, 0.37 s
     - PASS, 0.52 s
   * - hold_readers, hold_interval_1
     - FAIL, 10 errors, 0.23 s
     - PASS, 0.44 s

The times are Verilator's wall times on a loaded machine. The simulator gave
the same verdicts and error counts.

Patched RTL
-----------

On the patched RTL the INTERVAL 1 run takes seven sets, all coherent, six of
them of a completed interval, and retries none. The readers run retried three
sets. ``signoff run signoff/ldpc_top_snapshot.toml --only
design,bench,coverage,mutants``, with the four runs as a second bench, passed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - bench
     - The twelve release 1.0 runs, ``registers`` and ``interval`` among them,
       pass unchanged on the patched RTL.
   * - coverage
     - 100% of lines (710) and branches (292).
   * - mutants
     - 28 of 30 caught over all modules, 19 of 20 in control logic. The one
       mutant drawn in the copy (``hold_positions[5]`` inverted) was caught by
       hold_sets at INTERVAL 1. The three survivors are release 1.0's: the
       least-magnitude compare, the load broadcast valid and the framing error
       counter's saturation.

Since the draw put a single mutant in the copy, the copy's register block was
also changed by hand, one change at a time, and run through the four runs in
the simulator. Every change below fails at least one run. The first version of
the runs let the four address decode changes pass, since a read of 0x10 or
0x00 that took a copy was always followed by a new HOLD_INTERVAL read. The
writes test now reads those addresses between HOLD_INTERVAL and HOLD_CHECK.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Change
     - Runs that fail
   * - A write to 0x20 takes a copy
     - hold_readers
   * - The copy is taken while the request is high, not once per access
     - three of four
   * - 0x20 decoded without bit 3, 4, 5 or 7 of the address (four changes)
     - hold_readers
   * - A read of 0x27 takes the copy
     - all four
   * - The copy has no core reset
     - hold_resets
   * - HOLD_INTERVAL returns the old copy, or HOLD_CHECK the live number
     - all four
   * - The framing error counter is not copied
     - hold_sets at INTERVAL 2, hold_resets
   * - Bit 0 of the uncorrected copy, bit 0, 1 of the positions copy or bit
       5 of the interval copy held at 0 (four changes)
     - one to three runs
   * - 0x22 returns the pairs copy, or 0x21 the live counter
     - all four

Not checked
-----------

- The largest values copied are 22 corrected bits, 2 pairs, 2 uncorrected
  positions, 2 positions, 1 framing error and interval 54. A copy bit held at
  0 above those is not seen.
- The gate-level runs and the reduced outline's configuration were not run.
- The upper bound on an interval number assumes that a position's last beat,
  once formed, leaves within a reg_clk cycle while dec_ready is high. The
  interface text gives only the order, not this latency.
