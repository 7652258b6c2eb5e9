============================
Mauritius-LDPC specification
============================

Mauritius-LDPC is the inner soft-decision decoder of a 200G coherent optical
DSP. It decodes a spatially coupled quasi-cyclic LDPC code by flooding offset
min-sum over a window of four coupled positions, at 1.1 GHz in ASAP7. One
instance decodes 13.2 Gb/s of coded bits, and the DSP carries 24 of them.
Release 1.3 is the same decoder at 1.0 GHz (12 Gb/s), built from its own
commit.

The code sits under a 7% hard-decision outer code, as in the triple
concatenation of *Soft-decision forward error correction for 100 Gb/s digital
coherent systems*, section 3. The outer decoder lies east of this block and
takes its decisions. The DSP's receiver control loops read the corrected-error
counts over the register port. The counts by direction and the count of
corrected adjacent pairs follow *Real time analysis of error statistics and FEC
schemes for DPSK transmission at 43 Gb/s*, section 5, where pairs of errors
steer a receiver control. The pair count is of overlapping pairs, n - 1 for a
run of n corrected bits, not the paper's count of runs by length.

The decoder has three sign-off levels. The window engine is placed four times
as a ring, the edge unit takes soft metrics in and sends decisions out, and the
top holds the ring links, the window sequencer and the register block. Soft
metrics enter at the west edge and decisions leave at the east edge. The ports
and registers are specified in *Mauritius-LDPC interface*, which you need
alongside this document to verify the design.


Code
====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Circulant size
     - 32
   * - Columns per position
     - 36, of which columns 0 to 31 carry information and 32 to 35 parity,
       with one bit exchanged (see `Parity set`_)
   * - Bits per position
     - 1,152 coded, 1,024 information
   * - Check rows per position
     - 4 rows of 32 checks, 128 checks
   * - Column weight
     - 3, two circulants into distinct own rows a(j) and b(j) and one into row
       d(j) of the next position
   * - Check degree
     - 27, made of 18 own edges and 9 coupled edges
   * - Overhead
     - 128 / 1,024 = 12.5%

The code is time-invariant, so one table of rows and shifts serves every
position. Lane l of column j meets check (l + s\ :sub:`a`\ (j)) mod 32 of row
a(j) and check (l + s\ :sub:`b`\ (j)) mod 32 of row b(j) of its own position.
It also meets check (l + s\ :sub:`d`\ (j)) mod 32 of row d(j) of the next
position. Check c of row r has the number 32r + c within its position. The
coded bit of column j and lane l is bit 32j + l of the position, which is also
the order in which the channel delivers it.

Table rules
-----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - a(j) and b(j) differ
     - At 32 lanes a check then receives at most one own and one coupled
       message per cycle.
   * - Columns j and j + 18 (j < 18) have complementary own rows and
       different coupled rows
     - At 64 lanes, which issue j and j + 18 together, a check still receives
       at most two messages per cycle.
   * - Every row has 18 own edges and 9 coupled edges
     - Every check has degree 27.
   * - No two columns close a cycle of length 4
     - Short cycles slow min-sum convergence.
   * - The parity set has rank 128 together with the even-parity condition
     - The encoder can satisfy every check for every information word.

Parity set
----------

Every column has two ones in its own rows, so the sum of the 128 checks of
position t holds no bit of t. It leaves the parity of all 1,152 bits of position
t - 1, since each of them meets exactly one check of t. Every position must
therefore have even overall parity. The 128 parity bits of a position must
satisfy its 128 checks and this parity condition.

Think of the parity bits as edges between the two own checks that each one
meets. Over these bits the checks alone have rank 127 when that graph is
connected, and the
parity condition adds the 128th only if the graph has a cycle of odd length.
Columns 32 to 35 give 128 edges on 128 checks, so a connected graph has exactly
one cycle. With a circulant size of 32 the graph is connected only if that cycle
passes all 32 checks of a row before it closes. It is then 32 times as long as
its loop through the rows, so its length is even, and columns 32 to 35 alone
never reach rank 128.

The parity set is 127 bits of columns 32 to 35 plus one bit of an information
column whose own checks close a cycle of odd length. The parity-column bit that
leaves the set (the freed bit) carries information in its place. The
decision output puts the 1,024 information bits in column order with this
substitution.

Table generator
---------------

The table is built by ``scripts/gen_code_table.py`` from a fixed seed. It checks
every rule above and refuses to write a table that breaks one, and it can check
a given table alone (``--check``). It writes the package ``ldpc_code_pkg`` in
``rtl/common/ldpc_code_pkg.sv`` and the same table for the reference model in
``model/code_table.json``. Both outputs are generated, and they are committed
with the generator.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Package name
     - Meaning
   * - ``CODE_ROW_A``, ``CODE_SHIFT_A``
     - a(j) and s\ :sub:`a`\ (j), indexed by column
   * - ``CODE_ROW_B``, ``CODE_SHIFT_B``
     - b(j) and s\ :sub:`b`\ (j)
   * - ``CODE_ROW_D``, ``CODE_SHIFT_D``
     - d(j) and s\ :sub:`d`\ (j), into the next position
   * - ``SUBST_COLUMN``, ``SUBST_LANE``
     - The information-column bit that serves as the 128th parity bit
   * - ``FREED_COLUMN``, ``FREED_LANE``
     - The parity-column bit that carries that information bit


Number formats
==============

The reference model in ``model/`` and the RTL must agree on every bit of this
arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Format and rule
   * - Soft metric
     - 8-bit two's complement. A positive value favours 0.
   * - Channel sign
     - 1 when the metric is negative. The corrected-bit counters compare the
       decisions against it.
   * - LLR
     - A sign and a 3-bit magnitude. The sign is the channel sign, so a metric
       that rounds to magnitude 0 keeps its hard decision.
   * - Quantizer
     - With m = \|metric\| in 9 bits (0 to 128) and the shift s (0 to 7) from
       the CONTROL register, q = m for s = 0 and q = (m + 2\ :sup:`s-1`) >> s
       otherwise. The LLR magnitude is min(q, 7).
   * - Message
     - A sign and a 4-bit magnitude (0 to 15). Sign 1 means negative.
   * - Check state
     - 14 bits made of the least magnitude m1 and the second least m2 (4 bits
       each), the index of the least edge (5 bits), and the sign product sp.
       The index is the edge's slot within its row, 0 to 17 for the own
       edges and 18 to 26 for the coupled edges, each in column order.
   * - Offset
     - o, 0 to 3, from the CONTROL register. Its reset value is 1.
   * - Check-to-variable message
     - For edge e of a check, the sign is sp XOR the v2c sign that e sent in
       the previous pass. The magnitude is max(m2 - o, 0) when the index is e,
       and max(m1 - o, 0) otherwise.
   * - Posterior
     - P = L + c2v\ :sub:`a` + c2v\ :sub:`b` + c2v\ :sub:`d`, with L the LLR
       value. \|P\| is at most 7 + 3 x 15 = 52, so P fits in 7 signed bits.
   * - Decision
     - 1 when P < 0, or when P = 0 and the channel sign is 1.
   * - Variable-to-check message
     - v = P - c2v\ :sub:`e`, saturated to -15 to 15. The sign is 1 when
       v < 0, or when v = 0 and the channel sign is 1. The magnitude is \|v\|.

A new check state starts each pass at m1 = m2 = 15 and sp = 0. Each arriving
v2c message takes part in the two least magnitudes (equal values are kept
twice) and XORs its sign into sp. When two edges share the least magnitude,
either may be the index, because m2 then equals m1 and no message changes.
The index only decides which edge of a check receives m2. Every edge of a row
has a slot of its own, so the messages are the same as with a 7-bit index made
of a coupled flag and the column number, which the reference model uses.

Three cases replace messages by zero magnitude, so their signs do not matter.

* In the first pass of a position, its old states are empty and every
  check-to-variable message from them, own or returned, has magnitude 0.
* When an engine's coupled edges are erased, every check-to-variable message
  from its checks has magnitude 0 for the whole step. This is what folding a
  zero-magnitude message into every check gives.
* The newest engine's coupled edges point at a position outside the window, so
  its successor ignores its forward messages and returns magnitude 0.

The oldest engine's rows meet the nine coupled bits of the position that has
just left the window. Those bits are decided, so their nine edges are replaced
by one edge whose sign is the parity of their decisions and whose magnitude r
is the least magnitude that they sent to the check in their last pass. Each
check records r while it takes the coupled messages of pass 1. It starts at 15
at the start of the pass and holds through the next pass 0. Erased coupled
edges leave it at 15, since only an oldest step that is not erased reads it,
and in the step before such a step the predecessor was valid. In an oldest step
whose known parity arrived, the new state of each check starts at m1 = r,
m2 = 15, sp = the known parity, with the index of the first coupled slot, 18,
which no own edge has. The known bits therefore count only as much as they were
believed. A faded predecessor, whose bits were guesses, sends magnitude 0 and
silences the checks instead of folding in a wrong parity with full weight.

At the reset value s = 3, for example, metrics -3 to 3 give magnitude 0, 4 to
11 and -4 to -11 give 1, and -128 gives min(16, 7) = 7.


Window schedule
===============

Steps and roles
---------------

The four engines u_engine_0 to u_engine_3 form a ring, and the successor of
engine k is engine (k + 1) mod 4. Steps are numbered from 0 after a core reset.
At step s the oldest engine is engine s mod 4, and during the step it loads
position s into its idle LLR bank. At the end of the step it becomes the newest
engine. Position p is therefore decoded in steps p + 1 to p + 4, is the oldest
in step p + 4 and is retired during step p + 5.

A step is two passes, and each pass is one flooding iteration of every engine,
so a position gets eight iterations. Its first pass starts from empty states,
so seven check-node updates count.

In each pass an engine issues one column per cycle. For column j it reads the
LLRs and the old edge signs and forms the two own check-to-variable messages
from its old check states. It takes the coupled message from its successor's
return link. It then forms the posterior and the three variable-to-check
messages, writes the new signs, the decisions and the channel signs, and updates
the new states of rows a(j) and b(j). It sends the coupled message forward, and
the successor folds it into the new state of its row d(j). At the end of the
pass the new states become the old ones.

Each ring link is a pair of 160-bit buses. The forward bus carries 32 lanes of
variable-to-check message. The return bus carries 32 lanes of the successor's
sign product and its selected magnitude (m1 or m2 by index, after the offset).
The return data depend only on old states, so the successor computes them ahead
of the column's issue. The top rotates forward data from lane order into the
successor's check order by s\ :sub:`d`\ (j), and rotates return data back.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Role
     - Rule
   * - Newest
     - Holds position s - 1. Its coupled edges point at position s, which is
       not in the window. Its successor (the oldest) ignores its forward
       messages and returns magnitude 0.
   * - Oldest
     - Holds position s - 4. Its rows' coupled bits come from position s - 5,
       which left the window in the previous step. Those bits are known, and
       each check stands them in as one edge, their decision parity with the
       least magnitude r that they sent in pass 1 of the previous step (see
       `Number formats`_).
   * - Known-parity beat
     - In its oldest step, a valid engine accumulates the parity of its final
       decisions into the successor's rows during pass 1. It sends it as one
       forward beat marked by fwd_out_parity. The successor latches the beat
       whatever its role, and folds it with r into the new states of its own
       oldest step, which is the next step.
   * - Empty engine
     - An engine that holds no position sends no forward messages, no parity
       beat and no retire stream. Its successor's coupled edges are erased.
   * - Stream start
     - The first position after a core reset, and the first that the edge unit
       completes after a framing error, start a stream. Their coupled edges
       are erased in every step, because the bits of the position before them
       were never received. Their successor-side effects follow from the rules
       above. The engine before a stream start gets magnitude 0 returns, and
       the stream start ignores its forward messages and its parity beat.
   * - Load
     - During step s the edge unit writes position s into the idle LLR bank of
       the oldest engine, 36 beats of 128 bits.
   * - Retire
     - During step p + 5 the engine that held position p streams its decisions
       and channel signs from its idle posterior bank to the edge unit, 36
       beats of 64 bits.

Only the states that pass 0 of an oldest step leaves are ever read again,
because pass 1's states are dropped when the engine takes a new position. The
known parity and r are therefore needed in pass 0's new states. The engine
folds them into pass 1's as well, with the same r, which changes nothing.

Role signals
------------

The sequencer keeps a valid bit for each engine, cleared by a core reset and
set when the engine is loaded. It registers the roles of each step and drives
them to every engine, which samples them only in the cycle of seq_step_start.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Rule for the step
   * - seq_valid
     - The engine's valid bit. The engine decodes this step.
   * - seq_first
     - The engine was loaded in the previous step. It switches its LLR and
       posterior banks, and its old states are empty for pass 0.
   * - seq_oldest
     - The engine is the oldest and valid.
   * - seq_erased
     - The engine's position starts a stream. Otherwise, for the oldest engine,
       its predecessor was not oldest and valid in the previous step, so no
       parity beat came, and for any other engine, its predecessor is not
       valid. The edge unit marks a staged position that starts a stream, and
       the sequencer keeps that mark with the engine's valid bit.
   * - seq_retire
     - The engine was oldest and valid in the previous step.
   * - seq_offset
     - The offset for every pass of the step.

The window fills after a core reset as follows. Position 0 is erased in all of
its steps, and position 1 is the first that gets a parity beat.

.. list-table::
   :header-rows: 1
   :widths: 8 16 19 19 19 19

   * - Step
     - Loads
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
   * - 0
     - 0 into 0
     - oldest, empty
     - empty
     - empty
     - empty
   * - 1
     - 1 into 1
     - 0, newest, erased
     - oldest, empty
     - empty
     - empty
   * - 2
     - 2 into 2
     - 0, erased
     - 1, newest
     - oldest, empty
     - empty
   * - 3
     - 3 into 3
     - 0, erased
     - 1
     - 2, newest
     - oldest, empty
   * - 4
     - 4 into 0
     - 0, oldest, erased, sends parity
     - 1
     - 2
     - 3, newest
   * - 5
     - 5 into 1
     - 4, newest, retires 0
     - 1, oldest, takes parity
     - 2
     - 3

Step start and backpressure
---------------------------

A step starts only when the edge unit reports seq_step_ready and at least 96
cycles have passed since the previous step started. The edge unit reports ready
when it holds a complete staged position and a free decision slot. A started
step never stalls, and the sequencer waits only between steps. When the input
runs dry or the output is held, steps stop, the staging slots fill and sm_ready
falls, so backpressure travels from the east port to the west port without
loss. Where the top registers a ready signal, on the soft-metric input and in
the two decision output ranks, a skid buffer as deep as the round trip takes
the beat that is already on its way.

There is no flush. Step p + 5, which retires position p, needs position p + 5
staged, so the decisions of position p leave only after the last beat of
position p + 5 has been accepted. The edge unit holds the last decision beat of
p, which carries the uncorrected flag, until p + 1 has been retired and its
rows checked, so that beat needs position p + 6. To drain the last positions of
a stream, you send six more.


Pipeline and cycle budgets
==========================

Stage budget
------------

At the slow corner, a 0.909 ns cycle leaves about 700 ps for logic and wire
after clock-to-output, setup, the 30 ps setup uncertainty and the 5% derate
(about 790 ps at release 1.3's 1.0 ns). Message
selection and the variable-to-check sum each need most of that, so each gets a
stage of its own. Each check update, with up to two messages against the stored
least pair, completes in one cycle.

Port cycle timing
-----------------

Every cycle below is counted at the partition ports. T0 is the cycle in which
seq_step_start is high at the engine's port. Column j (0 to 35) of pass p (0 or
1) is issued, with its memory reads presented, in cycle

   C(p, j) = T0 + 4 + 48p + j

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - Cycle
   * - Role registers loaded (end of cycle)
     - T0
   * - New states copied to old for pass 0 (end of cycle)
     - T0 + 1
   * - New states copied to old for pass 1 (end of cycle)
     - T0 + 49
   * - Successor computes the return for column j from old states
     - C - 2
   * - ret_out_data holds it (successor's output register)
     - C - 1
   * - Top return ranks 1 and 2 hold it
     - C and C + 1
   * - Engine's ret_in register holds it (stage u = 2)
     - C + 2
   * - fwd_out_data holds column j's coupled messages, in lane order
     - C + 4
   * - Top forward ranks 1 and 2 hold them, rank 2 rotated
     - C + 5 and C + 6
   * - Successor's fwd_in register holds them, row d(j) updated at the end
     - C + 7
   * - Successor's new state holds the update (F = 8)
     - C + 8
   * - Own updates of rows a(j) and b(j) written, at the latest (end of cycle)
     - C + 8
   * - Known-parity beat on fwd_out, from a valid oldest engine
     - T0 + 92
   * - Parity beat at the successor's fwd_in port, latched whatever the role
     - T0 + 94
   * - Earliest start of the next step (T0')
     - T0 + 96

Inside an engine the nominal stages are the memory read and old-state
selection (C), the registered memory data (C + 1), own message selection with
the returned message (C + 2), and the variable-to-check sum and saturation
(C + 3). Only the port cycles above bind the partitions.

Pass boundary
-------------

The pass boundary binds the return path. Count cycles from the start of a pass,
so that column j issues at j and the next pass's column 0 at 48. Let F be the
forward latency (column j's coupled update is held by the successor from cycle
j + F), R the return latency from a final state to the predecessor's input
register (copy to old, return computation, output register, two top ranks), and
u the stage at which an engine uses the returned message.

* The old states are copied at the end of T0 + 1 and T0 + 49, and the return
  for column 0 is computed in the cycle before it is used, from states copied
  R - 1 cycles earlier. It must follow the copy, so u >= R - 3.
* Column 35's coupled update must be held by T0 + 48, a spare cycle before
  the copy, so F <= 9. Its own update follows the returned message by three
  stages, at 38 + u, and must be held by then too, so u <= 6.
* The successor takes the known-parity beat into its oldest step's states at
  the end of T0' + 1, one cycle after the beat leaves its fwd_in register, so
  the beat must be held at fwd_in by the end of T0 + 96.

With F = 8 and R = 5, u may lie between 2 and 6, and the engines use u = 2.
At most one stage can be added, on the return path (with u raised to 3 and the
known-parity beat sent one cycle later) or on the forward path before the
successor's fwd_in. A second stage of either kind holds the beat at fwd_in
only from T0 + 97. If the layout needs more, the table generator can order the
coupled rows so that the first columns of a pass read rows that its last
columns do not write.

The port cycles above meet both bounds with room. Counted from the start of
pass 0, the last coupled update is held from cycle 43 and the last own update
from 44 at the latest. The copy to old happens at the end of cycle 45, and the
return for column 0 of pass 1 is computed at 46 and used at 50. The same spacing
holds from pass 1 of one step to pass 0 of the next when steps follow each other
at 96 cycles.

The known-parity beat leaves at T0 + 92, after column 35 of pass 1 has formed
its final decisions at C(1, 35) + 3 = T0 + 90. It is latched by T0 + 95, before
the next step can start. The successor folds it into the new states of pass 0
of its oldest step, which are copied to old at the end of T0' + 49.

Step length and throughput
--------------------------

A pass issues 36 columns and drains for 12, the forward-loop limit, so a step
is 2 x (36 + 12) = 96 cycles. One position of 1,152 coded bits enters and one
leaves per step, which gives 1,152 bits per 87.3 ns at 1.1 GHz, or 13.2 Gb/s
coded and 11.7 Gb/s of information per instance (12 Gb/s coded at release
1.3's 1.0 GHz). 24 instances decode 317 Gb/s of coded bits. A 200 Gb/s payload
under the 7% outer code and the 12.5% inner overhead needs 200 x 1.07 x 1.125,
about 241 Gb/s, which leaves about 30% in hand.

At the ports a position is 36 input beats and 16 output beats per 96 cycles, so
sustained traffic uses 37.5% of the input's cycles and 17% of the output's.

Lanes
-----

LANES, the number of lanes per engine, sets the size. A step takes
2 x (1,152 / LANES + 12) cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - LANES
     - Step
     - Consequence
   * - 16
     - 168 cycles
     - Misses the 96-cycle target.
   * - 32
     - 96 cycles
     - The built size.
   * - 64
     - 60 cycles
     - Doubles the engine. Columns j and j + 18 issue together, which the
       table rules allow.

Values from 16 to 64 are accepted by this formula, but only LANES = 32 is
implemented. The package ``ldpc_pkg`` keeps LANES as a named parameter, while
the rotators, memory banks and address maps are written for LANES equal to the
circulant size, 32. Another value needs new RTL.


Memories
========

All 23 macros are the ASAP7 platform's fakeregfile two-port views, behind the
wrappers ``ldpc_ram_128x64`` and ``ldpc_ram_64x64``, each with one read and one
write per cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Instance
     - Macro
     - Macros
     - Use and address map
   * - u_llr_low, u_llr_high
     - fakeregfile_128x64
     - 8
     - LLRs of lanes 0 to 15 and 16 to 31. Two banks of 36 words (decoding,
       loading), bank b at address 64b + column.
   * - u_own_sign
     - fakeregfile_128x64
     - 4
     - Own-edge v2c signs, one word per column. Bits 31:0 are row a(j)'s
       edges and bits 63:32 row b(j)'s, in lane order.
   * - u_coupled_sign
     - fakeregfile_128x64
     - 4
     - Coupled-edge v2c signs, 32 per column in lane order.
   * - u_posterior
     - fakeregfile_128x64
     - 4
     - Decisions in bits 31:0 and channel signs in bits 63:32, one word per
       column. Two banks (decoding, retiring).
   * - u_stage_low, u_stage_high
     - fakeregfile_128x64
     - 2
     - Edge unit staging, lanes 0 to 15 and 16 to 31. Two positions, slot s
       at address 64s + column.
   * - u_decisions
     - fakeregfile_64x64
     - 1
     - Edge unit retired decisions. Two slots of 18 words, slot s at address
       32s + word, word w holding columns 2w and 2w + 1.

A read of the word that is being written in the same cycle returns undefined
data. The address maps avoid it, because every memory that is read and written
at once has its reads in one bank or slot and its writes in the other, or, for
the sign memories, writes a column only after its read.

Macro block
-----------

The LEF gives fakeregfile_128x64 as 8.36 x 33.6 um, with all pins on one
33.6 um side (fakeregfile_64x64 is 8.36 x 28.0 um). Five in a row along an
engine edge would need 168 um plus halos, more than an engine is wide.
The macros therefore stand upright in R0 and MY pairs whose pin sides face each
other across a pin channel of about 10 um. A pair is 8.36 + 10 + 8.36, about
26.7 um wide. Two pairs and a fifth macro with its own channel make
2 x 26.7 + 10 + 8.36, about 72 um, by 33.6 um plus halos, about 36 um. The five
macros cover 5 x 280.9 = 1,404 um\ :sup:`2` of each engine, and the edge unit's
three cover 2 x 280.9 + 234.1 = 796 um\ :sup:`2`.

Models and power
----------------

The shipped simulation models of these macros have the wrong ports, so the
project keeps its own in ``models/``. The single Liberty view is typical-only,
and timing through the macros takes a 10% derate either way. Every figure that
rests on that view (macro timing, macro power and the drop it causes) is an
estimate.

That Liberty gives each macro about 5.5 mW at 1 GHz with both clocks running,
and charges a clock edge as much as an access. With the clocks gated (see the
section on release 1.3, step 2), the macros draw 1.1 to 4.2 mW at the
workload, some below the 3 mW per macro that the requirements assume for the
static drop. A sign-off run gives one power for both the power figure and the
drop, so each partition's configuration adds to every instance of a master
the smallest figure that brings the master's lowest instance to 3 mW. At the
1.1 GHz workload that is 0.37 mW to the engine's 128x64 (its posterior reads in
9% of cycles), 0.68 mW to the edge unit's 128x64 and 1.80 mW to its 64x64
(0.60, 0.88 and 1.89 mW at release 1.3's 1.0 GHz). The drop analysis therefore never
assumes less than 3 mW a macro, and the decoder's power figures subtract these
additions again.


Units and levels
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 18 12 40

   * - Level
     - Module
     - Instances
     - Planned cells
     - Contents
   * - ldpc_engine
     - ldpc_engine
     - u_engine_0 to u_engine_3
     - 34,400 each
     - Old and new check-state banks in flops, read rotators, lane logic (32
       lanes, 96 edges), write rotators, check update, known-parity
       accumulator and retired least, return logic, load and retire ports,
       clock gate, 5 macros
   * - ldpc_edge
     - ldpc_edge
     - u_edge
     - 7,300
     - Input register and quantizer, staging, load master, retire receiver,
       syndrome, uncorrected flag, interval counters, decision output, 3
       macros
   * - ldpc_top
     - ldpc_top
     -
     - 14,700 own
     - Four forward and four return rotators with two register ranks each,
       window sequencer, load broadcast, retire select, register block and
       its crossing, reset synchronizers, input and output pipelines

The planned cells are the counts of the latest synthesis, rounded. Each level
was synthesized alone at the slow corner with its registers kept as written,
and the top held the partitions as black boxes. The plan's first sizes came
from the requirements.

.. list-table::
   :header-rows: 1
   :widths: 15 13 17 55

   * - Level
     - First plan
     - Synthesized
     - Run
   * - ldpc_engine
     - 25,000
     - 31,854, then 34,590, now 34,389
     - 31,854 is synthesis_1 in ``runs/runs.csv``, described in
       ``runs/synthesis.rst``. 34,590 is synthesis_2, after the retired least
       of the second review added 512 flops and their comparators. 34,389 is
       release 1.3's, whose clock gates took out the hold multiplexers of the
       gated registers.
   * - ldpc_edge
     - 19,000
     - 7,452, then 7,736, now 7,344
     - 7,452 is synthesis_1 (commit 7eea1bf). An earlier count, 7,869, came
       before the unit's slowest paths were shortened. 7,736 is synthesis_2,
       with the held last beat and the stream start mark. 7,344 is release
       1.3's, with the input and staging registers gated.
   * - ldpc_top
     - 10,000 own
     - 14,052, then 14,068, now 14,700 own
     - synthesis_1 and synthesis_2. The sequencer gained the stream start
       bits. 14,700 is release 1.3's, with release 1.1's read copy and release
       1.2's mask revision register in the register block.

The engine lies 27% above its first plan, close to the 30,000 cells that a
count of its contents gave, because ASAP7 has no two-input mux cell and each
rotator bit is an AO22. The top lies 40% above, since its eight rotators alone
are 8 x 160 x 5 = 6,400 AO22 cells and their two register ranks 2,560 flops.
The edge unit needs less than half of its first plan. The planned sizes were
therefore corrected to the counts, after the first synthesis, again after
the second review and again for release 1.3, and nothing was padded or cut to
meet a planned size. The levels now plan 159,600 cells in all, against 129,000
at first. Placement, the
clock tree and repair add buffers, so the routed engine of release 1.0 has
43,173 cells. The sign-off cell limits, set at twice the first plan (50,000,
38,000 and 20,000 cells), are unchanged.

SLVT cells make up at most 35% of the cells of each level. The first synthesis
(synthesis_1) used 2.8% in the engine, 0.7% in the edge unit and 0.5% in the
top.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - clk
     - 0.909 ns (1.1 GHz)
     - Everything but the register port
   * - reg_clk
     - 10 ns
     - Register port, asynchronous to clk

The modes are func, and shift with both clocks at 10 ns and scan_en high.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 30 ps
setup uncertainty and 10 ps hold uncertainty. Each crossing between clk and
reg_clk, and each asynchronous input, is bounded at 0.909 ns, one core period.
The clocks run during reset. A clock gate whose registers have a reset is open
while its domain is in reset, and a gate whose registers have none follows its
enable. Clock gates take scan_en as their test enable.

Resets
------

rst_n (the core reset, clk) and reg_rst_n (reg_clk) each pass a two-flop
synchronizer, and all logic resets synchronously, because no ASAP7 scan flop
has an asynchronous reset. Partitions receive the synchronized core reset.

The configuration and counter registers live in the clk domain. The reg_clk
side holds only the port, which crosses to clk by a synchronized request and
acknowledge with the address and data held stable.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - rst_n alone
     - Drops every position in flight, staged or in the window, and every
       decision not yet sent. Returns configuration and counters to their reset
       values. Holds sm_ready and dec_valid low, so the decision stream ends at
       a beat boundary. The core side serves no request until the reset has
       ended, and keeps the acknowledge of an access performed before it.
       After it, the edge unit discards input beats until one arrives with
       sm_first, and the first position retired is flagged uncorrected.
   * - reg_rst_n alone
     - Resets only the register port. reg_ack and reg_rdata are low, and no
       request is taken. Configuration, counters and decoding are untouched.
   * - Both
     - As rst_n, with the register port reset as well. A request is served once
       both resets have ended, and reg_ack rises within the later of the two
       resets' bounds, each counted from the end of its own reset. The core
       reset's bound is 5 reg_clk cycles after rst_n rises. The register-port
       reset's is the port taking the request up to 3 reg_clk edges after
       reg_rst_n rises, and reg_ack rising at most 4 reg_clk cycles after that,
       as outside a reset. When reg_rst_n ends a few ns before rst_n, reg_ack
       may therefore rise more than 5 reg_clk cycles after rst_n rises.

The outcome of a register transfer that meets either reset is given in
*Mauritius-LDPC interface*, section Where requests meet.

Configuration changes
---------------------

A new offset is applied at the next step start, and a new quantizer shift at the
next position's first beat, so no pass mixes two offsets and no position mixes
two shifts. Counters saturate, and at each interval boundary they are copied
into a snapshot that carries an interval number, so a read of several counters
can be matched to one interval.


Floorplan
=========

The die is 353.2 x 244.4 um, 1.445 times as wide as high, and the reduced
outline after the ECO is 324.9 x 244.4 um, 1.33. The plan's first estimate of
310 x 215 um (1.44) rested on the first planned cell counts. The die was
recomputed from the first synthesis (344.5 x 238.4 um), and again when the
second review's changes grew the engine, as derived below. Data enter west, the ring
turns in the middle, and decisions leave east.

::

                          north
   +--------+--------------+-------+--------------+---------+
   |        |  u_engine_0  |       |  u_engine_1  |  east   |
   |  u_    |  (R0)        | spine |  (MY)        |  strip  |
   |  edge  +------- center channel ------+-------+  (8% of |  dec_* east
   |        |  u_engine_3  | (top  |  u_engine_2  |  width) |
   |        |  (MX)        | logic)|  (R180)      |         |
   +--------+--------------+-------+--------------+---------+
   sm_* west        south: reg_*, clocks, resets, scan_*

The engines sit as a 2 x 2 ring around a vertical spine that holds the top's
rotators and sequencer, so all four links, the wrap included, are short.
Mirrored placement turns every engine's ring edge towards the spine and its
load and retire edge towards the horizontal center channel. That channel
carries the load broadcast, the retire buses and the decision path east. The
edge unit is a tall partition on the west edge, beside the soft-metric pins.
Each engine's five macros stand along its outer (north or south) edge in the
block of about 72 x 36 um derived above, pins towards the engine's logic.

Sizes
-----

The engine sets the die. Its core holds the scan-swapped cells and the five
macros at 46%, so its area follows from the netlist, and only its shape is free.
A core 0.85 times as high as wide gives a die about 1.44 times as wide as high
that still leaves room for the spine. For the 34,590 cells of synthesis_2
this makes an engine of 135.0 x 115.0 um, with a core 1.08 um inside its
outline.

The die is two engines and the 12 um center channel high, inside a margin of
1.08 um, so 2 x 115.0 + 12 + 2 x 1.08 = 244.2 um, 244.4 um on whole rows. It
is 1.33 / 0.92 times as wide as high, 353.2 um on the routing grid, so that the
outline left after the 8% east strip is gone is 1.33. The west column is as
wide as the east strip, 28.3 um, which puts the two engine columns, and with them the reserved
M7 bands, symmetric about the die's center line. The spine takes the rest of the width. The edge unit's
core is fixed at 16.74 um wide so that the unit fits the west column, and its
height follows from its cells at 54%.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Quantity
     - Value
     - Derivation
   * - Engine
     - 135.0 x 115.0 um
     - Core 132.8 x 112.9 um (aspect 0.85), cells and macros at 46%
   * - Engine macros
     - 9.0% of the engine
     - 1,404 / 15,528 um\ :sup:`2`
   * - Die
     - 353.2 x 244.4 um
     - Aspect 1.445
   * - East strip and west column
     - 28.3 um each
     - 8% of 353.2 um, full height
   * - Reduced outline
     - 324.9 x 244.4 um
     - Aspect 1.33
   * - Spine
     - 26.7 um
     - 353.16 - 2 x 28.25 - 2 x 135.0
   * - Center channel
     - 12.0 um
     - Between the engine rows
   * - Edge unit
     - 18.9 x 219.2 um
     - Core 16.74 um wide at 54% for the 7,736 cells of synthesis_2. It
       stands 2.16 um from the engines, and the top's input pipeline takes
       the 7.2 um west of it.
   * - Reserved M7 bands
     - Six of 20.25 um
     - 0.45 x 135.0 / 3 over each engine, 121.5 um in all, 34.4% of the die's
       width

The engine and the die are sized in ``runs/top_place_1.rst``, and the edge
unit in ``runs/edge_place_1.rst``. Utilization counts standard cells after the
scan-flop swap plus macros, over the core. The swap adds 0.073 um\ :sup:`2` a
flop (SDFHx1 against DFFHQNx1), which the 46% and 54% starting figures include.

Channels and layers
-------------------

Plain channels between partitions are at most 12 um. The center channel's west
half carries about 440 wires. Its 12 um hold 250 tracks of M4 (48 nm pitch) and
187 of M6 (64 nm), 437 in all, so the rest run on M6 over engines 0 and 3, which
route only up to M5.

Partitions use M1 to M5 for signals and power. The top routes signals up to M7
and runs its power mesh on M8 and M9, dropped onto the partitions' M5 straps.

One third of the M7 tracks is reserved for the chip's lane buses, as vertical
bands over the engines, away from the spine. A third of the 353.2 um width is
117.7 um, and a band is at most 25 um wide, so at least five bands are needed.
The bands are mirrored about the die's center line, so that the mirrored
engines see them alike, which makes their number even. The floorplan uses six
bands of 20.25 um, three over each engine column with equal feed gaps between
and beside them. They cover 121.5 um, 34.4% of the width. The bands stay where
they are in the ECO, where they then hold 37.4% of the reduced width. No shape
of the design, signal or power, lies on M7 inside a band.

Power and drop
--------------

The static drop limit of 3% per rail is shared, because the drops of the levels
add. The top has 2%, from the bumps to the partition pins, and each partition
1%, inside it. An engine's supply pins lie only where the top feeds them, so its
own drop analysis sees the current that flows sideways under a band. That
sideways drop grows with the square of the band's width, which is why the bands
are narrow. The engine's grid therefore carries current sideways on thin M4
cross straps every 4.32 um, which join all its M5 straps, and on short M5
straps beside each register file's pins, where its clock and hold buffers
draw current under a band. Each SRAM macro is assumed to draw at least 3 mW
(see `Models and power`_).

The top's M9 carries its straps in pairs of one net, 5.4 um apart, with a pair
of each net every 21.6 um, and each bump stands on the first strap of a pair of
its net. The pairs halve the resistance of the south band below the lowest VSS
bump row and of the north band above the highest VDD row, 46.6 um deep, which
draw their current down the M9 straps.

The top's M8 carries one 1.7 um strap of each supply every 5.4 um, and a stack
of vias drops each strap onto every partition M5 strap that it crosses. A
partition's supply pins are exactly these landings: 1.7 um lengths of its M5
straps, so that its own drop analysis feeds it where the top does, and the
top's analysis draws the partition's current there. The landings form one
lattice on the die. Because the engine rows mirror about the centre channel,
the lattice is symmetric about the channel's middle line, 122.124 um up, and
VDD lands on every engine 4.812 um plus a multiple of 5.4 um above its south
edge as built, VSS 2.7 um further. The edge unit's VDD landings start 1.692 um
above its south edge, where it stands in the west column. The top's floorplan
stops on a partition whose landings miss the lattice, and its grid stops on an
M8 strap off it.

.. list-table:: Supply landings
   :header-rows: 1

   * - Partition
     - VDD landings, from its south edge
     - Pins (VDD, VSS)
   * - ldpc_engine
     - 4.812 um + k x 5.4 um
     - 263, 302
   * - ldpc_edge
     - 1.692 um + k x 5.4 um
     - 117, 120

East strip and ECO
------------------

The east strip, 8% of the die width and full height, holds only the top cells of
the decision output path (its second register rank) and the east pins. In the
next revision the outer decoder takes the strip. The ECO works on the routed
top.

* The east pins move to the new east edge in their order. The east engines
  end at that edge, so the pins gather on M4 in the centre channel's span.
* The strip's top cells move west and may be re-buffered or resized. The top
  netlist is otherwise frozen.
* The partitions are reused as signed off. They may move, but are not rebuilt,
  and their clock trees stay untouched.
* Every other pin keeps its place exactly.

South pins therefore lie in the west 92% of the south edge, and no pin is on the
north edge. The outline is fixed at RTL freeze so that both revisions close,
and the ECO reports how many top cells moved and how many were added. The
strip is 8% of the die width rounded up to whole sites, 28.296 um, and the west
column is sized by the same rule, so the east engines end before the new edge.
``eco/README.rst`` describes the ECO's stages and ``make`` targets.

Release 1.1: snapshot read copy
-------------------------------

Release 1.1 changed the top's register block alone. A read of HOLD_INTERVAL
(0x20) copies the interval number and the six counter snapshots into a read
copy, and 0x21 to 0x27 read it back (*Mauritius-LDPC interface*, reading a
coherent set). The copy keeps only the bits that the counters can set: three
bit counters of 27 bits, two position counters of 17, the framing error
counter of 32 and the interval number of 16, 163 flops. A core reset clears it
and a register-port reset alone keeps it.

The change was a functional ECO on the routed top of each revision of release
1.0, with the RTL, model and testbench changes as patches applied to a copy.
The same ECO placed spare cells in the top of both revisions, about 1% of the
top's own cells: 30 sites of one flop, NAND2, NOR2, AOI22, inverter and buffer
each, inputs tied low, along the spine and the centre channel and beside the
register block and the output pipe. Release 1.1 is built from its own commit
(see the README).

Release 1.2: mask revision, in metal alone
-------------------------------------------

Release 1.2 added MASK_REVISION (0x04), a read-only register that tells the
mask set (*Mauritius-LDPC interface*, mask revision). It reads 0x21 on the base
outline and 0x121 on the reduced one. The change was made in metal alone on the
routed top of each revision of release 1.1, from 14 of release 1.1's spare
gates on the base outline and 16 on the reduced one, and every cell of the base
layers kept its master and place. Release 1.2 is built from its own commit.

Release 1.3, step 1: releases 1.1 and 1.2 in the RTL
------------------------------------------------------

Every later change of power, speed or area needs new base layers, and the
patches of releases 1.1 and 1.2 apply only to release 1.0's RTL and databases.
Release 1.3 therefore starts by writing both changes into the RTL, the model
and the testbench, and by laying out the top afresh from that RTL. This is the
reason for the RTL change after the freeze. The behaviour is release 1.2's
with one value changed: the base layers are revision 3 and the metal revision
is 0, so MASK_REVISION reads 0x030 on the base outline and 0x130 on the reduced
one.

Each of MASK_REVISION's bits 0 to 3 and its outline bit 8 comes from a revision
cell (``ldpc_top_revision_cell``), which holds one TIEHIx1 and one TIELOx1 side
by side, with the bit on the tie of its value. A metal change then moves a bit
to the other tie of the same cell, a few microns of wire, with no spare gate.
Each bit joins the 0x04 decode in a kit AND2 gate (``ldpc_top_revision_join``).
Synthesis keeps the ties and the join gates, so that a constant bit does not
fold its join into the read multiplexer and leave the path from the address
untimed. Bits 4 to 7 change only with the base layers and stay constants.

The partitions' RTL, scripts and limits do not change, so their layouts are
release 1.2's, rebuilt. The base top is placed, clock-tree built and routed
afresh from the new netlist, on release 1.2's floorplan: the same die,
partition places, M7 bands, power grid and pins. Spare cells are part of the
placement now, no longer added by an ECO: the 30 sites of release 1.1 with
their mix, and sites beside the register block with a NAND2, a NOR2, an AOI22,
two inverters and a buffer each, so that a change of one register's read path
can be made beside it. The revision cells stand beside the read multiplexer.
*Mauritius-LDPC integration notes* lists every site and revision cell with its
place.

The reduced outline is made as before by the outline ECO on the routed base
top. Its outline bit is then set by a metal-only stage on the reduced database
that moves bit 8 to its revision cell's high tie and changes nothing else.
``eco/README.rst`` describes both stages.

Release 1.3, step 2: power recovery
-----------------------------------

The power baseline of step 1 (``runs/power_baseline.rst``) puts the decoder at
217.2 mW over the workload's steady span, of which the 23 register files take
127.3 mW. Their Liberty view charges 1.345 pJ at every edge of rclk and of wclk,
whatever the enables, and most ports are idle in most cycles, so the baseline's
register-file table charges 59.2 mW to clock edges in cycles without an access.
That record is the reason for the RTL change after the freeze. Step 2 lowers the
decoder to at most 173.7 mW, and the decoder's logic, every cell but the
register files, to at most 85.4 mW, with the behaviour at every port and
register unchanged.

Each register-file wrapper clocks its read port through one clock gate enabled
by read_enable, and its write port through another enabled by write_enable
(46 gates). Every enable comes from registers, or from an AND of registers, so
the gate's enable is timed against its own clock pin like any register input.
Read data still follows a read and holds while read_enable is low, because the
macro then sees no read clock edge. In the layout the gate stands beside the
macro's clock pin and drives it alone, in the place of the buffer that step 1
put there, so that the tree balances the gate's clock input with the flops.

The logic gates were chosen from each register group's enable duty at the
workload, read first from step 1's sign-off activity. The duties below are
those of the gates' enables in step 2's activity:

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Registers
     - Gate enable
     - Duty
     - Why the gate changes no output
   * - New check states, one gate per row
     - the row's own a or b message, its coupled message, or a pass boundary
     - 0.46 to 0.47
     - A row without a message computes its own state again, so the gated
       flops take the value that they hold.
   * - Engine load word and address
     - load_valid
     - 0.10
     - They feed only the register files' write port, which load_write
       enables a cycle later.
   * - Edge unit input beat (data, first flag, shift setting)
     - sm_ready and sm_valid
     - 0.36
     - Nothing reads them without beat_valid.
   * - Edge unit staging write address and data
     - the next staging write
     - 0.36
     - They feed only the staging write port, enabled by the same condition
       a cycle later.

Registers that drive an engine output port are not gated, since their idle
values are seen at the port. The forward link stages (fwd_out, the top's ranks
and fwd_in) stay ungated too. A gate there would have to open for the parity
beat that follows a column's last beat as well as for the column valid.

None of the gated registers has a reset, so these gates follow their enable
alone during reset. The older gates of the check-state banks stay open while
the core is in reset. In shift mode scan_en opens every gate, the register
files' gates included. The register files' enables then come from flops that
are shifting, so a shift writes arbitrary data at arbitrary addresses, and the
register files' contents are undefined after any shift. A decode that follows a
shift starts from a reset and a fresh load, as after power-up.

Release 1.4: 1.1 GHz speed grade
--------------------------------

Release 1.4 runs the core clock at 1.1 GHz (0.909 ns), on release 1.3's
outlines, pins and power envelope, with no change of port, register, field,
reset value, scan chain count or step count. Setup is timed at SS with 5% OCV
and 30 ps uncertainty and hold at FF with 10 ps, at every level and flat
across the hierarchy. Every crossing between clk and reg_clk and every
asynchronous input is bounded at 0.909 ns.

The decoder's port budgets stay as absolute times, because they belong to the
neighbours: 400 ps on the soft metrics, 450 ps on the decisions and 5 ns on the
register port. A partition port keeps 300 ps of the cycle for its own
clock-to-output or input wiring and setup, which do not scale with the clock,
and the top's wires and registers take the other 609 ps. rst_n arrives 400 ps
into the cycle from the top's synchronizer, which leaves 509 ps for each
partition's reset tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition port
     - Release 1.3 (1.0 ns)
     - Release 1.4 (0.909 ns)
   * - Inputs and outputs, top's share
     - 700 ps
     - 609 ps
   * - Inputs and outputs, partition's share
     - 300 ps
     - 300 ps
   * - rst_n, top's share
     - 400 ps
     - 400 ps

Power is judged by release 1.3's method at the 1.1 GHz workload: the decoder
at most 173.7 mW, release 1.3's envelope, and its logic (every cell but the
register files) at most 93.9 mW, release 1.3's 85.4 mW scaled by the clock.
The register files' share rests on their typical-only view and is an estimate.
The base layers were revision 4, so MASK_REVISION read 0x040 on the base
outline and 0x140 on the reduced one.

The locked workload case cannot run at 0.909 ns, since its interval of 12
positions (1,047 ns) does not outlast a snapshot read (1,076.8 ns). The
workload runs the case ``speed_grade/workload`` of ``tests/cases``, release
1.3's with an interval of 13 positions, at 0.908 ns, whose 454 ps half period
the testbench holds exactly. Its activity gives every level's power.

Release 1.4 closes at 0.909 ns with release 1.3's RTL in the engine and the
edge unit, so no stage was added and the port cycle table stands. Synthesis
maps the same RTL for the shorter clock, which closes the groups that release
1.3's netlists miss at 0.909 ns (``runs/speed_grade.rst``). The top's RTL
changes only in the base-layer revision of MASK_REVISION.

Release 1.5: register crossing through a core reset
---------------------------------------------------

Release 1.5 is release 1.4 with the register handshake taken out of the core
reset, laid out afresh on new base layers (revision 5), so MASK_REVISION reads
0x050 on the base outline and 0x150 on the reduced one. Partitions, pins,
outlines, clocks and budgets are release 1.4's.

The request synchronizer and the acknowledge on clk belong to the register
port. A core reset leaves them as they are and only holds off new accesses.
read_data is therefore loaded once a transfer, at an access that follows a
fallen acknowledge, and never changes while the register port may be loading
it into reg_rdata. An access that was acknowledged before a core reset and
whose request is still held after it is performed once more for its effect,
so that a write lands on the reset values, and read_data keeps the value
already acknowledged. The register-port reset lowers the request, and the clk
side follows it within three cycles.

RTL freeze
----------

The RTL was first frozen at commit 130158d, with the outline of 344.5 x 238.4
um. The second design review then found three faults in the window schedule
and the edge unit (R15 to R17 in *Mauritius-LDPC design review*), whose fixes
added 512 flops to each engine. The engine, sized from its netlist at 46%,
grew to 135.0 x 115.0 um, so the die was derived again, and the RTL is frozen
anew at commit 9ab9344. From then on an RTL change needs a reason from a
report, a review finding or a failing test. The frozen outline is the die of
the table above, 353.2 x 244.4 um (aspect 1.445) for the base revision. Giving
up the 28.3 um east strip, 8.0% of its width, leaves 324.9 x 244.4 um (aspect
1.33) for the reduced revision. Both hold the same partitions in the same
places, and the east strip holds no partition or macro.

Release 1.3's first step changes the frozen RTL of the top's register block,
because the next base layers need releases 1.1 and 1.2 in the RTL (see its
section above). Its second step changes the partitions' RTL, for the reason
that the section on power recovery gives: clock gates on the register files and
on four register groups, with every port, register, reset value, scan chain
count and step count as before. Release 1.4 changes one constant of the top's
register block, the base-layer revision in MASK_REVISION, from 3 to 4, because
the speed grade is a new mask set.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Placement
   * - West
     - 259
     - sm_valid, sm_ready, sm_first and sm_data, about 0.8 um apart over the
       height
   * - East
     - 68
     - dec_valid, dec_ready, dec_data, dec_last, dec_uncorrected
   * - South
     - 98
     - Register port, clocks, resets and scan, within the west 92% of the edge
   * - North
     - 0
     -


Scan
====

Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement. Chains are balanced in length within each
level, and no chain ends on a synchronizer's first stage. scan_en reaches the
flops and clock gates through a buffer tree.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Level
     - Chains
     - Contents
   * - ldpc_engine
     - 4
     - The engine's flops, brought out as scan_in[3:0] and scan_out[3:0]
   * - ldpc_edge
     - 2
     - The edge unit's flops, scan_in[1:0] and scan_out[1:0]
   * - ldpc_top
     - 9
     - Chains 0 to 7 join the 18 partition chains and the top's own clk flops.
       Chain 8 holds the reg_clk flops alone.

In shift mode both clocks run at 10 ns, and the scan ports have 2 ns of the
period outside the block. A scan shift simulation checks every chain.
