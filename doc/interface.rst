========================
Mauritius-LDPC interface
========================

This document specifies what you see at the ports and registers of
Mauritius-LDPC, the inner soft-decision LDPC decoder. Soft metrics arrive from
the west over a valid/ready stream, decisions leave to the east over another,
and a request/acknowledge register port on its own clock sits on the south
edge. The code, the arithmetic and the window schedule behind them are given in
*Mauritius-LDPC specification*, and the reference model in ``model/`` follows
both documents bit for bit.

Every signal is active high except the resets. A stream transfers a beat at a
rising clk edge at which both valid and ready are high. Nothing else transfers
a beat.


Top-level ports
===============

The budget is the part of the period that lies outside the block. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs are loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 11 9 44

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget
   * - sm_valid
     - in
     - 1
     - clk
     - west
     - 400 ps input delay
   * - sm_first
     - in
     - 1
     - clk
     - west
     - 400 ps input delay
   * - sm_data
     - in
     - 256
     - clk
     - west
     - 400 ps input delay
   * - sm_ready
     - out
     - 1
     - clk
     - west
     - 400 ps output delay
   * - dec_valid
     - out
     - 1
     - clk
     - east
     - 450 ps output delay
   * - dec_data
     - out
     - 64
     - clk
     - east
     - 450 ps output delay
   * - dec_last
     - out
     - 1
     - clk
     - east
     - 450 ps output delay
   * - dec_uncorrected
     - out
     - 1
     - clk
     - east
     - 450 ps output delay
   * - dec_ready
     - in
     - 1
     - clk
     - east
     - 450 ps input delay
   * - reg_req
     - in
     - 1
     - reg_clk
     - south
     - 5 ns input delay
   * - reg_write
     - in
     - 1
     - reg_clk
     - south
     - 5 ns input delay
   * - reg_addr
     - in
     - 8
     - reg_clk
     - south
     - 5 ns input delay
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - south
     - 5 ns input delay
   * - reg_ack
     - out
     - 1
     - reg_clk
     - south
     - 5 ns output delay
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - south
     - 5 ns output delay
   * - clk
     - in
     - 1
     -
     - south
     - 0.909 ns period (1.1 GHz)
   * - reg_clk
     - in
     - 1
     -
     - south
     - 10 ns period, asynchronous to clk. It may stop between transfers
       while neither reset is held.
   * - rst_n
     - in
     - 1
     - none
     - south
     - Asynchronous, 0.909 ns to its synchronizer
   * - reg_rst_n
     - in
     - 1
     - none
     - south
     - Asynchronous, 0.909 ns to its synchronizer
   * - scan_en
     - in
     - 1
     - both
     - south
     - 2 ns in shift mode, held low in func mode
   * - scan_in
     - in
     - 9
     - both
     - south
     - 2 ns in shift mode
   * - scan_out
     - out
     - 9
     - both
     - south
     - 2 ns in shift mode

Inside the block, a soft-metric input therefore has 600 ps to its first
register and a decision output 550 ps from its last, less uncertainty and
derate.


Soft-metric input
=================

A position is 36 beats, and beat k carries column k. Lane l of sm_data, bits
8l + 7 to 8l, carries the soft metric of coded bit 32k + l as an 8-bit two's
complement number. sm_first is high on beat 0 of every position and low on the
other 35.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning in a beat
   * - sm_data[8l+7:8l]
     - Metric of lane l (0 to 31) of the beat's column
   * - sm_first
     - The beat is column 0 of a position

Framing
-------

After a core reset the edge unit accepts and discards beats until one arrives
with sm_first. That beat starts a position. From then on, 36 accepted beats make
a position, and the beat after them starts the next one whether or not it
carries sm_first, without a framing error. A beat with sm_first that arrives
while a position is partly received counts one framing error, drops the partial
position and starts a new one. Discarded beats after a reset are not framing
errors.

The first position completed after a core reset, and the first completed after
a framing error, start a stream. Such a position is decoded without the
positions before it, because the bits that its checks share with its
predecessor were never received. The position before it is decoded without it
for the same reason. Both have their uncorrected flag set.

Backpressure
------------

sm_ready is low during a core reset. A position needs a free staging slot
while it is received and holds it until it has been loaded into the window.
When both slots are full, up to three more beats wait in the input pipeline,
and sm_ready stays low from then until a slot is freed. You may hold sm_valid
low for any number of cycles, inside a position or between positions, and the
decoder then waits. You may change sm_valid, sm_first and sm_data in any cycle
in which no beat transfers.

A position is quantized with the shift in force when its first beat enters the
edge unit. That is one cycle after the beat is accepted at the port, or later
when the beat arrives while both slots are full and waits in the input
pipeline.


Decision output
===============

Each retired position gives 16 beats of 64 bits, in the order in which the
positions entered. Beat b (0 to 15) carries the decisions of columns 2b and
2b + 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning in beat b
   * - dec_data[31:0]
     - Decisions of lanes 0 to 31 of column 2b
   * - dec_data[63:32]
     - Decisions of lanes 0 to 31 of column 2b + 1
   * - dec_last
     - High on beat 15 only
   * - dec_uncorrected
     - On beat 15, the position's uncorrected flag. Low on beats 0 to 14.

One bit is exchanged. The place of the bit of column SUBST_COLUMN and lane
SUBST_LANE carries the decision of column FREED_COLUMN and lane FREED_LANE
instead, with the four values from the package ``ldpc_code_pkg``. The 1,024
bits of a position's 16 beats are then exactly its information bits in column
order.

A decision is 1 when the position's posterior is negative, or zero with a
negative metric.

Every bit of position p meets two checks of p and one check of p + 1. The
uncorrected flag of p is therefore set when the syndrome of p's own 128 checks
or that of p + 1's own 128 checks is not zero. Each syndrome is computed from
the final decisions of its position and of the position before it. A residual
error that meets each of p's checks an even number of times still fails a check
of p + 1, so it sets p's flag. Its flag is also set when p starts a stream, and
when p + 1 starts one (see `Framing`_), since a syndrome that would involve the
missing position cannot be computed. A residual error in one position can also
set the flag of a clean neighbour, before or after it.

Order and latency
-----------------

Complete positions are never reordered or skipped. Only the order
is specified, not the latency, with one rule that you need to drain a stream.
Beats 0 to 14 of position p are offered only after the last beat of position
p + 5 has been accepted, because the window has no flush. Beat 15 carries the
flag, which needs position p + 1 to be retired, so it waits until the last beat
of position p + 6 has been accepted. To drain a stream, you send six more
positions. At a sustained input with dec_ready high, one position leaves every
96 cycles.

Backpressure
------------

Once dec_valid is high, the beat and dec_valid stay as they are until the beat
transfers. A core reset is the only exception. You may hold dec_ready low for
any time. The decoder keeps two retired positions, and up to four more beats
in its output pipeline. When both positions are waiting, no step starts, the
staging slots fill and sm_ready falls. No data is lost at
either end.


Register port
=============

Handshake
---------

The port uses a four-phase handshake on reg_clk. The requester drives every
input on reg_clk.

1. The requester sets reg_write, reg_addr and, for a write, reg_wdata, and
   raises reg_req with them or later. It keeps all four unchanged until it has
   seen reg_ack high.
2. The decoder performs the access once and raises reg_ack. For a read,
   reg_rdata holds the value from the same edge on. For a write, reg_rdata is 0.
3. The requester lowers reg_req. It may change the other inputs from then on.
4. The decoder lowers reg_ack. Outside a register reset, reg_ack never falls
   while reg_req is high.
5. The requester may raise reg_req for the next transfer once it has seen
   reg_ack low.

reg_rdata keeps its value while reg_ack is high. At other times its value has no
meaning.

In the table, edge k is the k-th rising reg_clk edge after the edge at which the
requester raised reg_req (edge 0), for a requester that reacts at the first edge
that shows it a change.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Edge
     - reg_req
     - reg_ack
     - What happens
   * - 0
     - rises
     - 0
     - The requester launches the transfer.
   * - 1
     - 1
     - 0
     - The decoder registers the request. It crosses into clk, where the
       access is performed, and the acknowledge crosses back.
   * - 4
     - 1
     - rises
     - reg_ack and reg_rdata are updated (edge 5 when a synchronizer resolves
       late).
   * - 5
     - falls
     - 1
     - The requester has seen reg_ack and lowers reg_req.
   * - 6
     - 0
     - 1
     - The decoder registers the falling request.
   * - 9
     - 0
     - falls
     - reg_ack falls (edge 10 when a synchronizer resolves late).
   * - 10
     - 0
     - 0
     - The requester has seen reg_ack low and may start the next transfer.

Outside a reset, reg_ack rises at most 4 reg_clk cycles after the decoder first
registers reg_req high, and falls at most 4 cycles after it first registers
reg_req low. A transfer therefore takes about 10 reg_clk cycles, 100 ns.

Register map
------------

reg_addr is a word index. An address not in the map reads 0 and ignores writes.
A read-only register ignores writes, and a write ignores the bits of reg_wdata
outside the register's fields. Every reset value below is restored by a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 9 24 9 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4C44_5043
     - Identifier ("LDPC" in ASCII)
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0031
     - [1:0] offset, [6:4] quantizer shift, other bits 0
   * - 0x02
     - INTERVAL
     - RW
     - 0x0000_0400
     - [15:0] positions per interval, 0 meaning 65,536
   * - 0x03
     - STATUS
     - RO
     - 0x0000_0000
     - [0] a retire has begun since the core reset. It is set before the
       first decision beat of that position leaves.
   * - 0x04
     - MASK_REVISION
     - RO
     - See content
     - [3:0] metal revision, [7:4] base-layer revision, [8] outline (0 base,
       1 reduced), other bits 0. Release 1.5 reads 0x0000_0050 on the base
       outline and 0x0000_0150 on the reduced one (see `Mask revision`_).
   * - 0x10
     - SNAP_INTERVAL
     - RO
     - 0x0000_0000
     - [15:0] number of the last completed interval
   * - 0x11
     - SNAP_ZERO_TO_ONE
     - RO
     - 0x0000_0000
     - Bits corrected from 0 to 1
   * - 0x12
     - SNAP_ONE_TO_ZERO
     - RO
     - 0x0000_0000
     - Bits corrected from 1 to 0
   * - 0x13
     - SNAP_ADJACENT_PAIRS
     - RO
     - 0x0000_0000
     - Corrected adjacent pairs
   * - 0x14
     - SNAP_UNCORRECTED
     - RO
     - 0x0000_0000
     - Positions flagged uncorrected
   * - 0x15
     - SNAP_POSITIONS
     - RO
     - 0x0000_0000
     - Positions counted
   * - 0x16
     - SNAP_FRAMING_ERRORS
     - RO
     - 0x0000_0000
     - Framing errors at the input
   * - 0x20
     - HOLD_INTERVAL
     - RO
     - 0x0000_0000
     - [15:0] SNAP_INTERVAL at the access. A read copies the snapshot into
       the read copy (see `Reading a coherent set`_).
   * - 0x21
     - HOLD_ZERO_TO_ONE
     - RO
     - 0x0000_0000
     - Read copy of SNAP_ZERO_TO_ONE
   * - 0x22
     - HOLD_ONE_TO_ZERO
     - RO
     - 0x0000_0000
     - Read copy of SNAP_ONE_TO_ZERO
   * - 0x23
     - HOLD_ADJACENT_PAIRS
     - RO
     - 0x0000_0000
     - Read copy of SNAP_ADJACENT_PAIRS
   * - 0x24
     - HOLD_UNCORRECTED
     - RO
     - 0x0000_0000
     - Read copy of SNAP_UNCORRECTED
   * - 0x25
     - HOLD_POSITIONS
     - RO
     - 0x0000_0000
     - Read copy of SNAP_POSITIONS
   * - 0x26
     - HOLD_FRAMING_ERRORS
     - RO
     - 0x0000_0000
     - Read copy of SNAP_FRAMING_ERRORS
   * - 0x27
     - HOLD_CHECK
     - RO
     - 0x0000_0000
     - [15:0] interval number of the read copy. A read takes no copy.

The offset (0 to 3) and the shift (0 to 7) are defined in the specification's
number formats.

Counters and snapshot
---------------------

The edge unit counts over every position and all its 1,152 coded bits.
A bit is corrected when its decision differs from its channel sign, the sign of
its metric.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Counts
   * - Zero to one
     - Bits with channel sign 0 and decision 1
   * - One to zero
     - Bits with channel sign 1 and decision 0
   * - Adjacent pairs
     - Bits that are corrected and follow a corrected bit in channel order,
       bit 32j + l after bit 32j + l - 1, and bit 0 of a position after bit
       1,151 of the position retired before it. A run of n corrected bits
       counts n - 1. A core reset breaks the chain. A framing error does not,
       so bit 0 of the position after the gap follows bit 1,151 of the position
       before it.
   * - Uncorrected
     - Positions whose uncorrected flag is set
   * - Positions
     - Positions counted
   * - Framing errors
     - Beats with sm_first that arrived while a position was partly received

A position is counted when its flag is known, that is when its last decision
beat is formed, after the next position has been retired. All its counts are
added to the running counters at that moment.

The running counters are not readable. An interval ends when a position is
counted and the count of positions in the interval, that one included, is at
least the INTERVAL value. The running counters, that position included, are
then copied into the snapshot registers, SNAP_INTERVAL increments (modulo
65,536), and the running counters restart from 0. SNAP_INTERVAL therefore
numbers the completed intervals from 1 after a core reset, and reads 0 until the
first completes. The adjacent-pair chain runs on across an interval's end.

Every counter reads as a 32-bit register. An interval holds at most 65,536
positions and 75,497,472 bits, so the edge unit keeps the three bit counters in
27 bits and the two position counters in 17 bits, whose upper bits read 0.
These counters cannot overflow. The framing error counter has 32 bits and
saturates at 2\ :sup:`32` - 1, since a stream that never completes a position
never ends an interval and its framing errors stay in the running counter.

Reading a coherent set
----------------------

A transfer takes about 100 ns, and at the sustained rate a position is counted
every 87.3 ns (96 cycles), so an interval can end between any two reads. SNAP_INTERVAL to
SNAP_FRAMING_ERRORS (0x10 to 0x16) always show the snapshot as it stands at
each read. Seven separate reads of them can therefore come from two intervals:
about 0.7% of sets at the reset INTERVAL of 1,024, and nearly every set at an
INTERVAL of 1.

To take a coherent set, you read:

1. HOLD_INTERVAL (0x20). In the clk cycle of this access the decoder copies
   SNAP_INTERVAL and the six counters into the read copy, and the read returns
   the interval number that it copied.
2. HOLD_ZERO_TO_ONE to HOLD_FRAMING_ERRORS (0x21 to 0x26), in any order. Each
   returns its counter from the read copy, in the order of 0x11 to 0x16, with the
   same upper bits at 0.
3. HOLD_CHECK (0x27). It returns the interval number of the read copy and
   takes no copy.

When HOLD_CHECK equals the value that HOLD_INTERVAL returned, every counter read
in between belongs to that interval. When they differ, the read copy changed
during the set, and you read the whole set again. Only two things change it:

- A core reset clears the read copy to 0, as it clears the snapshot. A set
  that began before the reset ends with HOLD_CHECK at 0, unless another read of
  HOLD_INTERVAL followed the reset.
- Any read of HOLD_INTERVAL takes a new copy. There is one read copy, so when
  two requesters take sets at once, the later copy replaces the earlier. The
  first requester then sees a later interval number at HOLD_CHECK, or the same
  number when no interval ended between the two copies, in which case its
  counters are still those of its interval.

A HOLD_CHECK equal to HOLD_INTERVAL is therefore a proof that the set is
coherent at any INTERVAL, whatever other requesters do. The converse does not
hold: a second requester's copy of the same interval leaves the check equal, and
the set is still coherent. When an interval number wraps past 65,535 back to a
value that a requester last read 65,536 intervals earlier, the check can pass on a
set taken across those intervals. At the shortest interval that takes about
5.7 ms, far longer than a set.

A register-port reset alone keeps the read copy. A write to 0x20 to 0x27 is
acknowledged with reg_rdata at 0, like every other write, and changes nothing:
it takes no copy.

Release 1.0 has no read copy: 0x20 to 0x27 read 0 there, like every address
outside its map. A reader written for release 1.0 reads 0x10 to 0x16 and sees
exactly the behaviour that it saw there.

Mask revision
-------------

MASK_REVISION tells software which mask set it runs on. The base layers (cells
and their places) are revision 1 in release 1.0, 2 in releases 1.1 and 1.2, 3
in release 1.3 and 4 in release 1.4, the 1.1 GHz part. The metal revision
counts the changes made in metal alone on those base layers, from 0, so release
1.2, the first such change on base layers 2, reads metal revision 1, and
releases 1.3 and 1.4 read 0 again. Bit 8
tells the reduced outline, which is a mask set of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Base outline
     - Reduced outline
     - Base layers
   * - 1.0
     - 0x0000_0000 (unmapped)
     - 0x0000_0000 (unmapped)
     - 1
   * - 1.1
     - 0x0000_0000 (unmapped)
     - 0x0000_0000 (unmapped)
     - 2
   * - 1.2
     - 0x0000_0021
     - 0x0000_0121
     - 2
   * - 1.3
     - 0x0000_0030
     - 0x0000_0130
     - 3
   * - 1.4
     - 0x0000_0040
     - 0x0000_0140
     - 4
   * - 1.5
     - 0x0000_0050
     - 0x0000_0150
     - 5

The value is a constant of the masks. No reset changes it, so it reads the
same in the first access after either reset as at any other time. A write to
0x04 is acknowledged with reg_rdata at 0, like every other write, and changes
nothing. From release 1.3 on, each of bits 0 to 3 and bit 8 comes from a
revision cell that holds a tie-high and a tie-low cell side by side, so a later
change in metal alone sets a bit by moving it to the other tie of its own cell,
with no other logic change. Bits 4 to 7 change only with the base layers.


Resets at the ports
===================

Hold rst_n low for at least 4 clk cycles and reg_rst_n for at least 4 reg_clk
cycles, with both clocks running. Each reset passes a two-flop synchronizer, so
it acts at the ports a few cycles after the pin changes. At power-up, hold both
resets and release rst_n no earlier than reg_rst_n, because the register
handshake takes its initial state from the register-port reset alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During rst_n
     - During reg_rst_n alone
   * - sm_ready
     - Low from at most 4 clk cycles after rst_n falls. Rises at most 4 clk
       cycles after rst_n rises.
     - Unaffected
   * - dec_valid
     - Low from at most 4 clk cycles after rst_n falls, even with a beat not
       yet taken
     - Unaffected
   * - reg_ack
     - Rises only for an access that the core performed before the reset (see
       below). A high reg_ack falls as usual once reg_req is low.
     - Low from at most 4 reg_clk cycles after reg_rst_n falls
   * - reg_rdata
     - Unaffected
     - 0 from at most 4 reg_clk cycles after reg_rst_n falls
   * - Registers
     - Reset values, running counters, snapshot and read copy cleared
     - Unaffected

A core reset drops every position in flight and every decision not yet sent. A
register reset leaves configuration, counters and decoding untouched, and takes
no request while it lasts.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Situation
     - Outcome
   * - You read several snapshot registers while an interval ends
     - Each read of 0x10 to 0x16 returns one whole 32-bit value of the
       snapshot as it stands at that access, so a set read there may mix two
       intervals. Read a coherent set from the read copy (see `Reading a
       coherent set`_).
   * - An interval ends in the clk cycle of a HOLD_INTERVAL access
     - The read copy takes the snapshot from before that edge, the completed
       interval before the one that ends, and HOLD_INTERVAL returns its number.
       The snapshot registers change at the same edge, all together.
   * - A core reset comes between HOLD_INTERVAL and HOLD_CHECK
     - The reset clears the read copy. HOLD_CHECK reads 0, or the number of a
       later copy, and differs from the HOLD_INTERVAL value unless that value
       was 0, in which case every counter in the set was 0 too and the set is
       coherent.
   * - A register-port reset comes between HOLD_INTERVAL and HOLD_CHECK
     - The read copy is kept. A transfer cut by the reset may have been
       performed, and a read of HOLD_INTERVAL that was performed took a copy.
       HOLD_CHECK tells whether the set is still coherent.
   * - Two requesters take sets at once
     - The register port serves one transfer at a time, so the reads of both
       sets interleave in some order. Each read of HOLD_INTERVAL replaces the
       read copy. A requester whose HOLD_CHECK equals its HOLD_INTERVAL value
       has a coherent set.
   * - You read HOLD_INTERVAL or HOLD_CHECK in the first cycle after a reset
     - After a core reset, HOLD_INTERVAL reads 0 until the first interval
       completes, and HOLD_CHECK reads 0 until a read of HOLD_INTERVAL copies
       a completed interval. After a register-port reset alone, HOLD_CHECK
       returns the copy taken before it.
   * - A framing error and an interval end fall close together
     - Framing errors are counted as the beats arrive, six positions or more
       ahead of the position that ends an interval. Which of two neighbouring
       intervals holds such an error is not specified. Their sum is exact.
   * - You write CONTROL's offset during traffic
     - The offset changes at the first step that starts after the access, and
       applies to all passes of that step. The access lies between the rise of
       reg_req and the rise of reg_ack, so a step that starts in that window may
       use either value. To place the change exactly, hold the input with
       position q incomplete, keep dec_ready high for at least 300 clk cycles
       so that the steps of all complete positions have started, and then
       write. Step q, which loads position q, is then the first with the new
       offset.
   * - You write CONTROL's shift during traffic
     - A position whose first beat is accepted after reg_ack has risen uses the
       new shift. One whose first beat was accepted before reg_req rose uses the
       old one, unless that beat was still waiting in the input pipeline
       because both staging slots were full. Any other position may use
       either.
   * - You write INTERVAL during traffic
     - The new value is in force for the running interval by the time reg_ack
       rises. If it is at or below the count of positions already in that
       interval, the interval ends with the next counted position.
   * - You write a read-only or unmapped address
     - The write is acknowledged and has no effect. reg_rdata is 0.
   * - You raise reg_req during a core reset
     - No acknowledge while the core is in reset. The request is served after
       the reset ends, so a write lands on top of the reset values and a read
       returns a value from after the reset. reg_ack rises at most 5 reg_clk
       cycles after rst_n rises. If reg_rst_n is held too, reg_ack rises
       within the later of the two resets' bounds (*Mauritius-LDPC
       specification*, Clocks, resets and modes).
   * - A core reset begins after you raised reg_req
     - The core side performs the access before or after the reset, and which
       one is not specified. If it performed the access before the reset
       acted, reg_ack rises as outside a reset, with the data read before the
       reset. Otherwise reg_ack stays low until the reset has ended, the core
       side then performs the access, and reg_ack rises at most 5 reg_clk
       cycles after rst_n rises, with the data read after the reset. Either
       way reg_rdata holds one whole value. A write performed before the reset
       is undone by it, unless reg_req is still high when rst_n rises, in which
       case the core side performs it once more, and a read of HOLD_INTERVAL
       then takes its copy once more. If reg_req fell less than one reg_clk
       cycle before rst_n rose, either can happen. Read back a register that
       you wrote across a core reset.
   * - You raise reg_req in the first cycle after rst_n rises
     - The transfer completes normally, a few cycles later than outside a
       reset, and sees the reset values.
   * - You raise reg_req from 4 reg_clk cycles after reg_rst_n falls until
       it rises
     - The request is not taken and nothing is accessed. If reg_req is still
       high when the port's reset ends, it is served as a new transfer. A
       request raised earlier is a transfer that the reset cuts (see the next
       row).
   * - reg_rst_n falls during a transfer
     - reg_ack and reg_rdata go low. The core side may already have performed
       the access, so a write may be in force. If reg_req is still high when the
       port's reset ends, the transfer is served again, a write repeated and a
       read read again.
   * - You raise reg_req in the first cycle after reg_rst_n rises
     - The port takes it up to 3 reg_clk edges later, after its synchronized
       reset has ended, and the transfer completes normally.
   * - sm_first arrives off a position boundary
     - One framing error is counted. The partial position is dropped, and the
       beat starts a new position, which starts a stream. The decisions of the
       dropped position never appear, and the positions after it follow in
       order. The flags of the positions on both sides of the gap are set.
   * - A core reset arrives in mid-position at the input
     - The partial position and every staged one are dropped. The upstream
       source, which is not reset, keeps sending. The edge unit discards its
       beats until one carries sm_first, and frames from there. No framing
       error is counted for the discarded beats.
   * - A core reset arrives in mid-output
     - The decision stream stops at a beat boundary. Beats already transferred
       stay transferred, the rest of that position is never sent, and it has no
       dec_last. The next beat after the reset is beat 0 of the first position
       retired after it, whose dec_uncorrected is set. A receiver that keeps
       running through the reset and frames by dec_last sees the cut position
       joined to that one, more than 16 beats ending in a flagged beat.
   * - dec_ready stays low
     - Beats wait at the east port. After two retired positions are waiting,
       steps stop and sm_ready falls once the two staging slots are full.
       Nothing is lost.
   * - sm_valid stays low
     - Steps stop when no complete position is staged. Positions already in the
       window wait, and their decisions leave only after six more positions
       have been received.

Partition ports
===============

Every output of a partition comes straight from a register, and every input
except clk, rst_n and the scan ports goes into a register before any logic.
Each such port keeps 300 ps of the cycle inside the partition, and the top's
wires and registers take the other 609 ps of the 909 ps cycle. The partition's
share is clock-to-output, wiring and setup, which do not scale with the clock,
so it stayed at 300 ps when the clock went from 1.0 ns to 0.909 ns. rst_n is the synchronized core reset,
synchronous and active low, and it arrives 400 ps into the cycle. Every port is
on clk. The cycle at which each ring port carries its data is given in the
specification's port cycle timing, and that of each load and retire beat in the
tables below.

A message lane is 5 bits, a sign and a 4-bit magnitude, and lane l of a 160-bit
bus is bits 5l + 4 to 5l. An LLR lane is 4 bits, a sign and a 3-bit magnitude,
and lane l of load_data is bits 4l + 3 to 4l.

ldpc_engine
-----------

The engine's ring ports face the spine and its load and retire ports face the
center channel.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Content
   * - clk, rst_n, scan_en
     - in
     - 1
     -
   * - scan_in, scan_out
     - in, out
     - 4
     - Scan chains. scan_out is tied low in the RTL until the chains are
       stitched.
   * - seq_step_start
     - in
     - 1
     - One-cycle pulse in cycle T0 of a step
   * - seq_valid, seq_first, seq_oldest, seq_erased, seq_retire
     - in
     - 1 each
     - Roles of the step, sampled in the cycle of seq_step_start
   * - seq_offset
     - in
     - 2
     - Offset of the step, sampled likewise
   * - fwd_out_data
     - out
     - 160
     - Column j's coupled v2c messages, in lane order. In a parity beat, bit
       32r + c is the known parity of check c of row r of the successor's
       position, and bits 159:128 carry no meaning.
   * - fwd_out_parity
     - out
     - 1
     - Marks a parity beat
   * - fwd_in_data
     - in
     - 160
     - The predecessor's messages, rotated into this engine's check order of
       row d(j): lane c is check c. A parity beat arrives unrotated.
   * - fwd_in_parity
     - in
     - 1
     - Marks a parity beat
   * - ret_out_data
     - out
     - 160
     - For the predecessor's column j, lane c carries check c of row d(j):
       the sign product and the selected magnitude after the offset. The
       magnitude is 0 when the engine is oldest or empty, or in pass 0 of its
       first step.
   * - ret_in_data
     - in
     - 160
     - The successor's return data rotated into lane order. The engine XORs
       each sign with the coupled v2c sign that its own lane sent in the
       previous pass.
   * - load_valid
     - in
     - 1
     - A load beat. Only the oldest engine sees it high, in the 36 cycles
       from T0 + 6 to T0 + 41 of a step.
   * - load_column
     - in
     - 6
     - Column of the load beat
   * - load_data
     - in
     - 128
     - LLRs of lanes 0 to 31 of that column
   * - retire_valid
     - out
     - 1
     - A retire beat. In a step with seq_retire, beat k carries column k and
       leaves in cycle T0 + 4 + k.
   * - retire_data
     - out
     - 64
     - [31:0] decisions of lanes 0 to 31, [63:32] their channel signs

An empty engine keeps fwd_out_parity and retire_valid low.

ldpc_edge
---------

The edge unit's soft-metric ports face the west edge. Its load, retire,
decision, sequencer and register ports face east.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Content
   * - clk, rst_n, scan_en
     - in
     - 1
     -
   * - scan_in, scan_out
     - in, out
     - 2
     - Scan chains, scan_out tied low in the RTL until stitched
   * - sm_valid, sm_first
     - in
     - 1 each
     - From the top's input register, as at the top's ports
   * - sm_data
     - in
     - 256
     - As at the top's ports
   * - sm_ready
     - out
     - 1
     - Registered. A beat transfers when sm_valid and sm_ready are both
       high, as at the top's ports.
   * - dec_valid, dec_last, dec_uncorrected
     - out
     - 1 each
     - Beat layout as at the top's ports, but each beat is shown for one cycle
       (see below)
   * - dec_data
     - out
     - 64
     - As at the top's ports
   * - dec_ready
     - in
     - 1
     - From the top's output pipeline, registered on entry
   * - load_valid
     - out
     - 1
     - A load beat. Beat k carries column k of the staged position and leaves
       in cycle T0 + 5 + k. The top's load register delays it by one cycle.
   * - load_column
     - out
     - 6
     - Column of the load beat
   * - load_data
     - out
     - 128
     - LLRs of lanes 0 to 31 of that column
   * - retire_valid
     - in
     - 1
     - A retire beat, always accepted. Beat k arrives in cycle T0 + 5 + k,
       one cycle after it left the engine.
   * - retire_data
     - in
     - 64
     - As at the engine
   * - seq_step_start, seq_retire
     - in
     - 1 each
     - Step pulse, and whether the step retires a position
   * - seq_step_ready
     - out
     - 1
     - A complete position is staged and a decision slot is free
   * - seq_stream_start
     - out
     - 1
     - The staged position that the next step loads starts a stream. The
       sequencer samples it with seq_step_ready when it starts a step.
   * - cfg_shift
     - in
     - 3
     - Quantizer shift
   * - cfg_interval
     - in
     - 16
     - Positions per interval, 0 meaning 65,536
   * - stat_interval
     - out
     - 16
     - SNAP_INTERVAL
   * - stat_zero_to_one, stat_one_to_zero, stat_adjacent_pairs,
       stat_uncorrected, stat_positions, stat_framing_errors
     - out
     - 32 each
     - The snapshot registers of the same names

The edge unit's decision port differs from the top's. Because dec_ready is
registered on entry, the edge unit shows each beat with dec_valid high for one
cycle and holds dec_valid low in the next, while it learns whether the beat
transferred. A beat that did not transfer is shown again, unchanged. The port
therefore carries at most one beat every two cycles, so a position takes at
least 32 of the 96 cycles of a step. The top's output pipeline turns this into
the rule of the top-level port, where dec_valid and the beat stay until the
beat transfers.

ldpc_top
--------

The top's ports are the top-level ports above. It connects forward link k from
engine k to engine (k + 1) mod 4 and return link k from engine (k + 1) mod 4
back to engine k, each through two register ranks. It rotates forward data by
out[c] = in[(c - s\ :sub:`d`\ (j)) mod 32] and return data by
out[l] = in[(l + s\ :sub:`d`\ (j)) mod 32], and passes a parity beat through
both forward ranks unrotated, with its flag. It registers the edge unit's load
beats once and sends them to every engine, with load_valid only to the oldest,
and ORs the engines' retire buses into one register rank for the edge unit.
