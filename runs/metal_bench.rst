Mask revision testbench runs
============================

Release 1.2 adds MASK_REVISION at 0x04. The checks below were written from
*Mauritius-LDPC interface* alone, as a patch to the metal copy's testbench
(``eco/metal/tb.patch``), before the RTL patch was read. The design file allows
twelve runs and uses them all, so the checks join existing runs. The bench
expects 0x0000_0121 when it is built with LDPC_OUTLINE_REDUCED and 0x0000_0021
otherwise.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks on 0x04
   * - ``registers``
     - Read with the reset values. Written with the inverse of its value,
       which must return reg_rdata 0, and read back unchanged. The unmapped
       addresses one bit away from it (0x06, 0x0C, 0x44, 0x84) read 0.
   * - ``reset_core``
     - Read after the mid-traffic core reset, and as the first access after a
       short core reset at the end of the run.
   * - ``reset_reg``
     - The first access after a register-port reset with the port idle.

Results
-------

Sign-off's design and bench checks of both metal configurations, with
``--only design,bench``, passed all twelve runs (16 of 16 items each, 44 s and
43 s). The logs read ``mask revision 00000021 read after both core resets`` on
the base outline and ``00000121`` on the reduced one. The project's simulator
passed the twelve runs and the four read copy runs on the base copy.

Wrong designs
-------------

The three runs were built in Verilator and in the project's simulator with two
wrong designs, and each failed in both:

* The release 1.1 RTL, where 0x04 is unmapped
  (``scripts/check_bench_runs.py --design designs/ldpc_top_snapshot.json``
  with the metal copy's bench files and ``--expect fail``, 3 of 3 failing):

  .. code-block:: text

     ERROR 545.5 ns registers: mask revision: address 04 reads 00000000, expected 00000021
     ERROR 6846.5 ns reset_core: mask revision reads 00000000 in the first access after the core reset, expected 00000021
     ERROR 1542.5 ns reset_reg: mask revision reads 00000000 in the first access after the register reset, expected 00000021

* The base RTL with the reduced expectation, the define given to the bench
  alone in a scratch copy: ``address 04 reads 00000021, expected 00000121`` in
  all three runs.

Coverage and mutants
--------------------

Sign-off's coverage and mutants checks on the base metal configuration passed:
711 of 711 lines and 293 of 293 branches, 28 of 30 mutants caught (90.0% by the
design's own bench alone) and 19 of 20 in control logic. The three survivors are
release 1.0's, none in the register block.

Not run
-------

No make target repeats the wrong-design runs, since the second needs the
define in the bench alone. The unmapped list of the ``registers`` run still
holds 0x20 and 0x21, which the 1.1 read copy maps; they pass because the copy
reads 0 before any traffic.
