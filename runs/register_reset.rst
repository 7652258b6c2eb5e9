=====================================
Register transfers across core resets
=====================================

Release 1.4's register block cleared the request synchronizer and the
acknowledge on a core reset. When the reset began just after the core side had
performed a read, the held request was served again after the reset and
read_data was reloaded while the register port's acknowledge synchronizer was
still carrying the first acknowledge. reg_rdata was then loaded from read_data
at a reg_clk edge a few picoseconds away from that change. A simulation without
delays still loads one whole value, so the new bench watches read_data itself.

Check
=====

``make check-register-reset`` runs ``tests/register_reset/ldpc_register_reset_tb.sv``
on the whole RTL (clk 0.909 ns, reg_clk 10 ns drifting 1 ps a cycle). Core
resets of 4 to 30 clk cycles start at 82 offsets across a read and 38 across a
write, and the requester holds reg_req 0 to 3 reg_clk cycles past reg_ack.
``make check-register-reset-test`` applies three patches to a copy of the
register block and passes only when the check fails on each.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register block
     - read_data stability
     - Whole value
     - Write outcome
   * - Release 1.4's handshake (``serve_again.patch``)
     - FAIL, 39 transfers, closest 0.031 ns
     - FAIL, 1,123
     - pass
   * - Repeat that reloads read_data (``repeat_reloads.patch``)
     - FAIL, 65 transfers, closest 0.009 ns
     - FAIL, 433
     - pass
   * - No repeat (``no_repeat.patch``, resets of 4 to 6 cycles)
     - pass
     - pass
     - FAIL, 70 of 114 writes
   * - Release 1.5
     - pass, closest 20.0 ns
     - pass
     - pass

Lines from the run on release 1.4's handshake::

    register-reset: read_data changed at 10982.992 ns, 0.225 ns before the reg_clk edge at 10983.217 ns that loaded reg_rdata (transfer 44, reset of 4 clk cycles at offset 31.691 ns, rst_n low 10974.908 to 10978.544 ns)
    register-reset: read_data changed at 11423.857 ns, 0.640 ns after the reg_clk edge at 11423.217 ns that loaded reg_rdata (transfer 46, reset of 4 clk cycles at offset 33.165 ns, rst_n low 11416.382 to 11420.018 ns)
    check read_data stability: FAIL (39 transfers with read_data changing within 0.909 ns of the loading edge, closest 0.031 ns)

Fix
===

The request synchronizer and the acknowledge on clk are no longer cleared by
the core reset, which now only holds off new accesses. An access that was
acknowledged before the reset and whose request is still held after it is
performed once more for its effect, without loading read_data, so that a
write is in force as the locked testbench's registers run requires. The
first attempt, without that repeat, failed the registers run on the write met
by a core reset ("interval reads 00000400, write pending over the core
reset").

On release 1.5's RTL the check passes with 12 items: 1,818 reads returned the
value from before the reset and 396 the reset value, and of 1,026 writes 328
were performed after the reset, 328 kept by the repeat, 249 undone, and 121 fell
within the reg_clk cycle before rst_n rose (118 kept, 3 undone). It runs in
about a minute, and its test in about two.

Not checked
===========

The bench runs one seed and no delays, reads CONTROL and INTERVAL only, and
would not see a reload with an equal value. Its reset offsets step by 0.737 ns
for reads and 2.113 ns for writes.
