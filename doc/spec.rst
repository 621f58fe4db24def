.. ---------------------------------------------------------------------------
.. spec.rst
.. Specification of the tier placement engine
.. ---------------------------------------------------------------------------

==============================
Otsego-TPE specification
==============================

1. Design
=========

Otsego-TPE is the tier placement engine of a CXL memory-expansion controller.
It watches the host accesses of one x16 port, keeps the frequency and recency
of 4,096 tracked pages, measures the reuse distance of a sample of the
accesses, and once per epoch works out how much fast capacity each of 64
regions needs to reach its target hit share. Pages of regions that hold more
than their budget are demoted, and each demotion is sent to the migration
engine as a 64-bit command.

The block is one flat ASAP7 level, ``tpe``, with about 50,000 standard cells
with scan and 24 SRAM macros, clocked at 850 MHz. Its ports, protocols and
registers are given in the Otsego-TPE interface specification, which this
document does not repeat.

.. table:: Units

   ==================== ====== ==========================================================
   Unit                 Copies Function
   ==================== ====== ==========================================================
   ``tpe_lane_rx``      2      capture flops at the pins, eight-entry lane queue, credits
   ``tpe_access_arb``   1      lane merge, hashes, sample decision, sample queues
   ``tpe_tracker_bank`` 2      fold buffer, tag and meta update, queues, walker, demotion pops
   ``tpe_shadow_bank``  2      16-way tag lookup, LRU stack update, bucket
   ``tpe_hist_bank``    8      counter increment with forwarding, read and clear
   ``tpe_resident``     1      resident deltas folded into the count macro, budget macro
   ``tpe_selector``     1      epoch timer, targets, capacity search, budgets, excess
   ``tpe_grant``        1      excess, grants, queue credits, demotion limit, command build
   ``tpe_demote``       1      command stage, migration queue and pins, credit return
   ``tpe_regs``         1      register port, crossing, configuration and status
   ==================== ====== ==========================================================

Every SRAM is reached through a wrapper (``tpe_sram_2048x39``,
``tpe_sram_256x128``, ``tpe_sram_256x64``, ``tpe_rf_128x64``,
``tpe_sram_64x28``), as are clock gates (``tpe_clock_gate``), synchronizers
(``tpe_sync``) and reset synchronizers (``tpe_reset_sync``).

2. Clocks, resets and modes
===========================

``clk_core`` (1.176 ns) clocks every unit except the front end of
``tpe_regs``, which runs on ``clk_reg`` (5.0 ns). The clocks are
asynchronous. Each reset enters a two-stage reset synchronizer of its own
domain, which asserts at once and releases on the second clock edge. These
are the only flip-flops with an asynchronous reset. All others have a
synchronous reset or none, because no ASAP7 scan flip-flop has an
asynchronous reset.

After the core reset is released, an initialization sweep runs for 2,048
cycles. In sweep cycle i it writes tracker row i of both banks (tag word
zero, meta word with next link i + 1), and for i below each macro's depth it
writes shadow-tag set i with every way invalid, LRU set i with way w at stack
position w, and histogram row i and budget and resident row i with zero. At the
end of the sweep, queue 0 of each bank holds all 2,048 rows in order (head
0, tail 2047), queues 1 to 7 are empty, and the block is ready (interface
specification, section 2.1).

The crossing from ``clk_reg`` to ``clk_core`` carries a request level, and
the one back an acknowledge level and the core-ready bit, each through a
two-stage synchronizer. The request's address and data are held by the
register side and sampled by the core only after the synchronized request
is seen, so they are stable for at least two ``clk_core`` cycles. Read data
is held by the core until the acknowledge level has been seen by the register
side. Both crossings are timed with ``set_max_delay`` of one core period.

On the core side the register unit decodes each request in a decode cycle.
Configuration writes leave it over the register access bus, which reaches
every unit, and status and read values come back to it over the register
status bus.

The minimum reset length of 20 ns (interface specification, section 2) is
four ``clk_reg`` cycles, 17 ``clk_core`` cycles at 850 MHz and 20 at 1 GHz.
The table gives, for each reset, what must be cleared while its pin is low
and the longest time that takes at either grade. A synchronized reset
asserts at once, but a register or clock gate that it reaches just before
an edge may only act on the next one, so each clocked step is counted as
two edges of its clock. A level crossing is seen after at most three edges
of the receiving clock, the first of which may resolve to the old value.

.. table:: Reset length at both grades

   ============ ======================================================== ====================== ======== =========
   Reset        Cleared while the pin is low                             Edges                  1 GHz    850 MHz
   ============ ======================================================== ====================== ======== =========
   either       reset synchronizer output, asynchronous assert           none                   0 ns     0 ns
   core         registers with a synchronous reset, ``u_req_sync``       2 ``clk_core``         2.0 ns   2.4 ns
   core         clock gates whose enable holds the reset                 2 ``clk_core``         2.0 ns   2.4 ns
   core         core ready of the sequencer                              2 ``clk_core``         2.0 ns   2.4 ns
   core         credit counter of ``tpe_grant`` loaded with 8            2 ``clk_core``         2.0 ns   2.4 ns
   core         acknowledge level and core ready seen at ``clk_reg``     2 ``clk_core``, 3 reg  17.0 ns  17.4 ns
   register     ``reg_ack`` and ``reg_rdata`` masked                     none                   0 ns     0 ns
   register     request level, acknowledge pulse, both synchronizers     2 ``clk_reg``          10.0 ns  10.0 ns
   register     withdrawn request seen at ``clk_core``                   2 reg, 3 ``clk_core``  13.0 ns  13.5 ns
   ============ ======================================================== ====================== ======== =========

The longest item is the acknowledge level and core ready, which the core
clears behind the register unit's clock gate and the register side then
synchronizes. It leaves 3.0 ns at 1 GHz and 2.6 ns at 850 MHz, less than
one ``clk_reg`` cycle. Data registers without a reset, such as the lane
capture flops, are masked by a valid or ready bit that clears in one edge.
The core's acknowledge level falling after a register reset is seen only
after the release, because ``u_ack_sync`` is held in reset. It is covered
by the eight ``clk_reg`` cycles of interface section 2.2, not by the reset
length.

There are two sign-off modes. ``func`` is the mission mode with ``scan_en``
at 0. ``shift`` holds ``scan_en`` at 1 and runs both clocks at 100 MHz.
Capture and at-speed test are not planned.

3. Pipeline
===========

Both paths are timed from the capture edge E0 at the west pins. The table
gives the edge at which each step's result is registered, or at which a
macro samples its address or write.

.. table:: Cycle table without waits

   ===== ======================================== ================================================
   Edge  Tracker path                             Shadow-tag and histogram path
   ===== ======================================== ================================================
   E0    capture at the pins                      capture at the pins
   E1    lane merge, tracker hash, arbiter        lane merge, shadow hash, sample decision,
         register                                 shadow request register
   E2    fold buffer entry in the bank            shadow macros read, request registered in
                                                  the bank
   E3    tag and meta macros read                 16-way compare, LRU and tag write, bucket
                                                  register
   E4    tag and meta write                       histogram read
   E5                                             counter write
   ===== ======================================== ================================================

Two waits can add to this. A lane-merge wait of one cycle comes when both
lanes capture in one cycle, for the lane 1 access. A phase wait of one cycle
comes when an access reaches its bank on the other bank's read edge. Tracker
bank b and shadow-tag bank b read on edges whose cycle number has parity b,
counted from the end of the sweep. With both waits the tracker write is at
E6 and the histogram write at E7, which are the bounds. The shadow-tag path
has no register stage between the arbiter and the shadow macros, so there is
no room for another one.

4. Lanes and arbiter
====================

Each lane captures ``valid``, address, region and write in flip-flops at the
pins, with no logic in front of them. The captured access enters an
eight-entry queue, which the arbiter reads from its head, or from the
capture register directly when the queue is empty. The credit pulse is
registered at the pins in the cycle that the Otsego-TPE interface
specification, section 3.1, gives.

The arbiter grants one access per cycle. It takes the lane whose head was
captured earlier, and lane 0 when both were captured in the same cycle. It
grants only when the target tracker bank's fold buffer has room for the
access and the one already in the arbiter register. The grant registers the
access at E1 with its page, region, write flag, capture tick, tracker bank,
row and tag, and the sample decision.

A sampled access also goes to the shadow-tag path. There is one sample queue
of four entries for each shadow bank. At each edge the arbiter registers a
shadow request for the bank that reads on the next edge, taking the head of
that bank's sample queue, or else the newly granted access if it is sampled
for that bank. A sampled access for the other bank enters its queue. A
sample that finds its queue full is dropped and counted in ``DROPS``.

Each sampled access adds one to an in-flight count for its histogram macro
(region bits [5:3]), which drops by one when its counter is written or the
sample is dropped. The selector uses these counts (section 8).

5. Hashes and sampling
======================

A page number p is 34 bits (``addr[45:12]``). Bits are numbered from 0.

.. table:: Hashes

   ============== ============================================================ ============================
   Hash           Value                                                        Use
   ============== ============================================================ ============================
   tracker, 12 b  p[11:0] xor p[23:12] xor {00, p[33:24]}                      bit 0 bank, bits [11:1] row
   shadow, 9 b    p[8:0] xor p[17:9] xor p[26:18] xor {00, p[33:27]}           bit 0 bank, bits [8:1] set
   sample, 7 b    p[6:0] xor p[29:23]                                          sampling
   ============== ============================================================ ============================

The tracker tag is p[33:12] and the shadow tag p[33:9]. Both determine the
page together with the bank and row or set. An access is sampled when the
low s bits of the sample hash are zero, where s is ``SAMPLE[2:0]``, so one
page in 2^s is sampled, and always the same pages. A sample for a region
whose histogram macro is inside the selector's window (section 8) is not
sampled but counted in ``SKIPS``.

6. Page tracker
===============

6.1 Rows
--------

Each tracker bank has 2,048 rows, direct mapped, in two 2048x39 macros.

.. table:: Tag word

   ======= ==============================================
   Bits    Field
   ======= ==============================================
   [0]     valid
   [22:1]  tag, p[33:12]
   [28:23] region
   [29]    write seen since the page was tracked
   [38:30] zero
   ======= ==============================================

.. table:: Meta word

   ======= ==============================================
   Bits    Field
   ======= ==============================================
   [7:0]   frequency, saturating at 255
   [15:8]  expiry tick
   [18:16] level
   [29:19] next row on the same queue
   [38:30] zero
   ======= ==============================================

The level of a frequency f is 0 for f of 0 or 1, and otherwise the position
of its highest set bit, at most 7. The time tick is an 8-bit count that
advances every 2^``TICK[3:0]`` cycles. A row is expired when the tick minus
its expiry tick, modulo 256, is below 128. Every access carries the tick of
its capture. A row that is left alone for more than 128 ticks past its
expiry reads as not expired again until the walker or an access renews it.

6.2 Fold buffer and slots
-------------------------

A bank serves one operation per slot pair: it reads both macros on its read
edge and writes on the next edge. The fold buffer holds up to eight
waiting accesses in capture order. An arriving access is merged into a
waiting entry for the same page if no younger entry uses the same row. The
merged entry then counts one more access, and its write flag is the OR of
both. Otherwise the access takes a new entry. Entries are served strictly
in order, so entries for one row are served in capture order. An entry being
read is no longer in the buffer and takes no merge.

A slot pair in which the fold buffer is empty at the read edge is free. The
walker and the demotion pops use free pairs only.

6.3 Access update
-----------------

An entry with n folded accesses, tick t and write flag w reads row r.

* Hit (valid and tag equal): if expired, the frequency is first halved. The
  frequency then grows by n, saturating. The level is recomputed, the expiry
  becomes t plus the lifetime ``TICK[15:8]``, and write seen is ORed with w.
* Miss: the row takes the new page with frequency n, its level, expiry t
  plus the lifetime, and write seen w. The row keeps its queue place and next
  link. If the old page was valid, its region loses one resident page, and
  the new region gains one.

The row's meta fields are taken from the tail register of the queue whose
tail it is, when it is one, instead of from the macro read, and the result
is written to the macro and to that tail register. The next link always
comes from the macro.

6.4 Queues
----------

Each bank has eight recency queues, singly linked through the next field. A
queue has a head row, a count, and a tail register that holds the tail row
number and its frequency, expiry and level. Every row is always on exactly
one queue.

The walker, in a free pair, pops the head of the next non-empty queue in
round-robin order. It reads the head's meta word (taking the fields from the
tail register when the head is also the tail). If the row is expired it
halves the frequency, recomputes the level and renews the expiry. The row is
then appended to the queue of its level: the old tail's word is written with
the tail register's fields and next link set to the row, and the tail
register takes the row. A queue whose last row is popped is empty and its
tail register writes nothing. A row popped and appended to the same
single-entry queue stays as it was.

6.5 Demotion pops
-----------------

While the demotion unit holds excess that it may grant, the demotion limit
is not reached and a queue credit is left (section 10.3), each bank scans
its queues in free pairs, from queue 0 upward. It pops at most the number
of rows that the queue held when its scan began, then moves on, and ends
after queue 7. An empty or finished queue is passed in one cycle, and a
pair read in that cycle goes to the walker. A new excess from the selector starts the scan again at
queue 0, and so does every end of a pause. While the scans pause, the
walker pops every row and appends the level-0 rows behind those that the
scan has passed, so a scan that went on where it stopped would miss them.
A popped row is demoted when it is valid, its region holds excess that may
be granted, its level after the expiry rule is at most the queue number,
and the migration queue has room. A demoted row has
its tag word cleared, its frequency, level and expiry set to zero, and is
appended to queue 0. Its region loses one resident page and one unit of
excess, and the command goes to the migration queue. A popped row that is
not demoted is appended as the walker would do it. This way a hot page that
still sits on a low queue is moved to its own queue and not demoted.

6.6 Outcomes left open
----------------------

The testbench compares the frequency, level and expiry of every tracked-page
write, and of every old tail's word that an append writes, with its model.
It follows each queue's tail register, so fields renewed there without a
macro write are predicted too. An access's expiry is judged with the
entry's tick t, and the walker's with the running tick. The outcomes in the
table below are not fixed by this document or the interface specification,
so the testbench accepts each value listed.

.. table:: Tick and expiry outcomes accepted by the testbench

   ========================================= =============================================== ======================================================
   Outcome                                   Values accepted                                 Reason
   ========================================= =============================================== ======================================================
   tick value and phase after a core reset   any, learned from the first renewed expiry of   section 6.1 gives the rate of the count, not its start
   or a ``TICK`` write                       an old tail's word or the first tracked-page
                                             write, and then predicted to the cycle
   tick of a folded entry                    the capture tick of any of its accesses         section 6.2 gives the entry one tick, not whose
   tick of the walker's expiry rule          the tick at the pair's read or write edge       section 6.4 names no edge
   a single row popped onto its own queue    its fields unchanged or after the expiry rule   section 6.4 says only that it stays as it was
   updates while a ``TICK`` write lands      either lifetime; no tick compare for entries    the write lands in a core cycle before its
                                             captured before the acknowledge and written     acknowledge that is not given (interface
                                             after the request; any renewed expiry           specification, section 5.1)
   walker renewals before the phase is known any renewed expiry                              the tick cannot be predicted yet
   a hit on a tail renewed at such a time    the frequency halved or not                     its expiry was never written
   a saturated frequency                     any count of folded accesses that could merge   the frequency no longer shows the count
   ========================================= =============================================== ======================================================

7. Shadow tags and buckets
==========================

Each shadow-tag bank holds 256 sets of 16 ways. Four 256x128 macros hold four
32-bit way slots each (way 4m + j in macro m, bits [32j+31:32j]), and one
256x64 macro holds the LRU word with the 4-bit stack position of way w at
bits [4w+3:4w]. A way slot holds the valid bit at bit 25 and the tag at bits
[24:0], and its bits [31:26] are zero. Position 0 is the most recent.

On its read edge a bank reads all five macros of the set. On the next edge it
writes the LRU word and, for a miss, the tag macro of the replaced way. A hit
at position p moves that way to position 0, and every way at a position below
p moves one position up. A miss replaces the lowest-numbered invalid way, or
the way at position 15 when all are valid, in the same way. Invalid ways
always hold the highest positions. The bucket is min(30, ((p + 1) << s) - 1) for a hit and 31 for
a miss. Bucket b stands for a capacity of (b + 1) x 512 pages whatever the
sampling shift. Because each bank takes one access per two cycles, the
next read of a set sees the last write.

8. Histograms
=============

Histogram macro k (``fakeregfile_128x64``) holds regions 8k to 8k + 7. Row
16 x (region mod 8) + (bucket / 2) holds bucket 2i in bits [31:0] and bucket
2i + 1 in bits [63:32]. At most one bucket update arrives per cycle, from the
shadow bank that wrote on that edge.

An update reads its row at E4 and writes the incremented word at E5. When the
previous edge wrote the same row, the word is taken from a forward register
that holds the last written row and word, instead of from the stale macro
read. The increment and the forward close in one cycle. Counters saturate at
2^32 - 1.

A read-and-clear from the selector uses the same pipeline: it reads the row
with forwarding, writes zero and loads zero into the forward register, and
returns the word to the selector.

9. Selector and epoch
=====================

When ``CTRL[0]`` is set, the selector counts ``EPOCH`` cycles and then walks
the 64 regions in order. At the start of the walk it copies the 64 target
shares. For each histogram macro k it raises the window flag k, waits until
the in-flight count of macro k is zero, reads and clears the 128 rows of its
eight regions, and lowers the flag after the last read. Samples captured
while flag k is up are skipped (section 5). Then for each region r:

1. The 32 counters are summed to a total T.
2. The threshold is (share x T) >> 8, with the share taken from the copy.
3. The bucket b is the first at which the running sum from bucket 0 reaches
   the threshold. If T is zero the budget is the largest value, 2^28 - 1,
   and no excess follows.
4. The budget is ((b + 1) x 512) >> r tracker rows, with r from ``RATIO``,
   and is written to the budget macro.
5. The resident count of the region (macro value plus pending delta, read
   in one cycle) gives the excess, the count minus the budget or zero.
6. The excess goes to the demotion unit and replaces what the region still
   owed, including with zero.

The region's demotions are not granted from the third cycle of step 2 up
to and including the cycle after the one in which its new excess is
written. A grant takes its unit
of excess one edge later and its loss reaches the count two edges after
that, so a grant within two cycles of the count read would be counted in
the new excess after its unit was taken from the old one, and the page
would be owed again. A walk holds each region back for 14 to 45 cycles.
The selector registers the hold and the grant unit registers it again, so
that no path runs from the selector through the grant logic to the banks.
A walk takes under 8,192 cycles. ``EPOCHS`` counts completed walks. The
capacity is measured in pages of the tracked sample and compared with the
count of tracked pages, so the ratio shift converts fast-tier pages into
tracker rows.

Neither this document nor the interface specification fixes some cycles
of the walk, so the testbench accepts every outcome listed in the table
below.

.. table:: Walk and count outcomes accepted by the testbench

   ========================================= ================================================ ===============================================
   Outcome                                   Values accepted                                  Reason
   ========================================= ================================================ ===============================================
   clearing cycle of the demotion count      any cycle between the last ``STATUS`` read of    a read samples one cycle, and the walk's
                                             ``STATUS[1]`` = 1 and the first of 0, narrowed   length is not fixed
                                             by ``EPOCHS`` and the next walk start
   a sample in the first two or last eight   counted or skipped                               the cycles at which window flag k rises and
   cycles of macro k's reads, or between                                                      falls against its reads are not given
   two windows
   the resident count read for the excess    the count before or after a gain within 16       step 5 does not fix when the count is read
                                             cycles of the budget write, so ``STATUS[2]``     against the budget write
                                             is not compared while only that unit is owed
   ========================================= ================================================ ===============================================

10. Resident counts and demotion
================================

10.1 Resident counts
--------------------

The resident count of a region is the number of valid tracker rows of that
region. Tracker writes report a gain or a loss for a region at most once per
bank write. Each region keeps a pending signed delta in flip-flops, which a
fold engine adds into the count macro one region at a time (read, then write
one cycle later, the delta reduced by what was written at the same edge).
The selector's read and the ``RESIDENT`` read take precedence over the fold.

10.2 Demotion grants
--------------------

The grant unit (``u_grant``) stands in the north band between the two
tracker channels, beside the banks' demotion requests, and holds the excess
of each region. A bank's demotion pop asks for a region on its write edge,
and the unit grants when the grant enable is set (section 10.3), the
region's excess is not zero, the walk does not hold the region (section 9)
and the unit holds a queue credit. The grant
sets the command build register (``u_grant.build_valid``), which takes one
from the excess on the next edge. Banks write on edges of different parity,
so grants never meet. ``DEMOTIONS`` counts commands built.

The build register drives the command bus to the migration queue
(``u_dem``) at the south end of the east strip. A stage register at the
queue's input (``u_dem.stage_valid``) takes the command one edge later and
passes it on, so the long wire has a cycle of its own. The queue holds
eight commands, seven in a store and one in the pin register, and drives
the east ports from registers. A command granted in cycle *c* is in the
build register in cycle *c* + 1, in the stage register in *c* + 2 and at
the pins from *c* + 3 at the earliest, one cycle later than in release
1.2.1. ``mig_ready`` only selects between next states of the pin register,
the store pointers and the store count that are prepared without it, and
enters the return register of the credits through one gate.

.. table:: Grant and queue cycles

   ===== ==========================================================================
   Cycle Step
   ===== ==========================================================================
   c     request from a bank's pop, grant in ``u_grant``, one credit taken
   c + 1 build register, one unit of excess taken
   c + 2 stage register at the queue's input, ``DEMOTIONS`` counts the grant
   c + 3 pin register and ``mig_valid``, or the store behind a full pin register
   ===== ==========================================================================

The grant unit keeps a credit count (``u_grant.credit``, 4 bits) that the
core reset loads with the queue depth D = 8. Each grant takes one credit,
and a grant is made only while the count is not zero, so a count of zero
stops the grants as a full queue did before. Each command taken at the pins
(``mig_valid`` and ``mig_ready`` high at one edge) sets the return register
``u_dem.credit_return`` at that edge, and the count takes the credit back at
the next edge. Both next counts, with and without the grant, are prepared
from the count and the return, and the grant only selects one.

The queue cannot overflow. Every command holds one credit from its grant to
its exit at the pins, first in the build register, then in the stage
register, then in the store or the pin register, and a credit held by no
command and not in the count is in the return register. In every cycle
after a core reset, therefore,

   credit + credit_return + build_valid + stage_valid + store_count + mig_valid = D.

The core reset sets the count to D and every other term to zero. A grant
moves one unit from the count to the build register. The build register
always passes its command to the stage register, and the stage register
always passes it to the pin register or to the store, because neither of
them can refuse it. A command taken at the pins moves one unit to the
return register, whatever refills the pin register, and the return register
moves it back to the count at the next edge. Every edge keeps the sum.

The store holds a command only while the pin register holds one too,
because a command enters the store only behind a full pin register or
behind older commands in the store, and the pin register refills from the
store whenever it is free. With the sum above the store therefore holds at
most D - 1 = 7 commands, its size, and the count can never exceed D. An
assertion in the migration queue checks that the store never takes a
command while it holds seven, and one in the grant unit checks that the
count stays at or below D.

10.3 Demotion limit
-------------------

The demotion limit (interface specification, section 5.5), the grant count
and their compare sit in the grant unit. The register unit raises a strobe
for a ``DEMOTE_LIMIT`` write in its decode cycle and sends it with the 16
low write-data bits over the register access bus to the north band, with no
register stage. The grant unit registers the strobe and copies the data bits
in every cycle, so its strobe register is high in the cycle after the decode
and its data register then holds the written value. Both registers are kept
in the grant unit so that every compare starts from that unit's registers
and none runs over the register access bus. The limit, the reached flag and
``STATUS[2]`` go back over the register status bus.

The grant unit rebuilds the epoch pulse from the excess bus, because the
selector's pulse register lay 205 um from the limit in the release 1.0.1
layout, twice the excess bus's planned length. The pulse is a register set
by the excess of region 63, which the selector sends in the cycle before its
own pulse and only at the end of a walk. The excess bus reaches the north
band with no register stage.

No register stage stands on any path into the limit, the count, the epoch
pulse or the scan enables, because the cycle of each is part of an outcome
that the interface specification states. A ``DEMOTE_LIMIT`` write takes
effect in the cycle in which it lands, and at most one pop per bank that is
under way when the limit is reached is refused, as before.

The count register holds the grants of the epoch up to the cycle before
last, and the command build register adds the last one, so no grant reaches
the count's flip-flops. A grant in the cycle of the epoch pulse counts in
the new epoch. Two more registers hold the count plus one and plus two, and
load with the count, so the count with none, one or two more grants is
compared with the held limit, or the written one in the cycle of the strobe,
straight from registers. The build register and the epoch pulse select
among these compares whether the limit is reached in the next cycle for
both outcomes of the current grant, and the grant then selects one of them
("reached next"). In the cycle of the pulse the count starts from zero, so
the limit is then reached only by a grant under a limit of one. The limit
acts on the rest of the block through two flip-flops only:

* the grant enable (``u_grant.grant_enable``), which holds ``CTRL[1]`` and
  not "reached next", and enables every grant, and
* the banks' scan enable (``u_grant.demote_active``), which holds
  ``CTRL[1]``, some region available to a grant, not "reached next" and a
  credit left after the current grant, so the demotion scans pause while
  the limit is reached, while ``CTRL[1]`` is clear and while the migration
  queue holds every credit.

The restart to the banks (``u_grant.demote_restart``) is set by a nonzero
excess from the selector and in the cycle in which the scan enable rises,
so every scan starts again at queue 0 when a pause ends (section 6.5).
``STATUS[2]`` is read from a separate flip-flop that holds ``CTRL[1]`` and
some region owing excess, without the limit, the credit or the walk's hold,
so it stays 1 while any of them holds owed demotions back. The table lists the limit's 85 flip-flops.

.. table:: Demotion limit registers

   ================================== ==== ==============================================
   Register                           Bits Content
   ================================== ==== ==============================================
   ``u_grant.demote_limit``           16   the limit *L*
   ``u_grant.limit_data``             16   write data, one cycle behind the register unit
   ``u_grant.limit_wr_valid``         1    write strobe of ``DEMOTE_LIMIT``
   ``u_grant.epoch_pulse``            1    the epoch pulse, from the excess of region 63
   ``u_grant.grant_count``            16   grants of the epoch, less the last one
   ``u_grant.count_plus_one``         16   the grant count plus one
   ``u_grant.count_plus_two``         16   the grant count plus two
   ``u_grant.limit_reached``          1    ``STATUS[3]``
   ``u_grant.grant_enable``           1    enable of every grant
   ``u_grant.demote_owed``            1    ``STATUS[2]``
   ================================== ==== ==============================================

11. Memories
============

All macros are the platform's abstract SRAMs with a single typical Liberty
view, so their timing carries a 10% derate. Each has its pins on its west
edge on M4 and obstructs M1 to M4.

.. table:: Macros

   ================== =================== ============== ===== ============================
   Use                Macro               Size (um)      Count Contents
   ================== =================== ============== ===== ============================
   tracker tag        fakeram7_2048x39    20.33 x 166.60 2     tag word
   tracker meta       fakeram7_2048x39    20.33 x 166.60 2     meta word
   shadow tags        fakeram_256x128     16.72 x 84.00  8     four way slots
   shadow LRU         fakeram_256x64      16.72 x 42.00  2     sixteen stack positions
   histograms         fakeregfile_128x64  8.36 x 33.60   8     two counters
   budgets            fakeram7_64x28      14.63 x 6.00   1     budget in tracker rows
   resident counts    fakeram7_64x28      14.63 x 6.00   1     resident count in [12:0]
   ================== =================== ============== ===== ============================

The single-port macros write without a mask, so every write carries the
whole word. The register file's read and write ports are both clocked by
``clk_core``. Its write mask is driven all ones.

The testbench identifies each macro by its instance path, which is fixed.

.. table:: Macro instances

   ================================================ ==================
   Instance                                         Macro
   ================================================ ==================
   ``u_trkB.u_tag_ram.u_macro``                     tracker tag, bank B
   ``u_trkB.u_meta_ram.u_macro``                    tracker meta, bank B
   ``u_shdB.gen_tag[m].u_tag_ram.u_macro``          shadow tags, ways 4m to 4m + 3
   ``u_shdB.u_lru_ram.u_macro``                     shadow LRU, bank B
   ``gen_hist[k].u_hist.u_ram.u_macro``             histogram macro k
   ``u_res.u_budget_ram.u_macro``                   budgets
   ``u_res.u_count_ram.u_macro``                    resident counts
   ================================================ ==================


12. Floorplan
=============

The outline is a rectangle 1.3 times as wide as tall, sized so that standard
cells and macros fill 50% of the core at the floorplan. The flow computes it
from the synthesized netlist. With the netlist of the RTL freeze the
figures are as follows.

.. table:: Outline derivation

   ============================== ============
   Quantity                       Value
   ============================== ============
   standard-cell area, synthesis  6,365 um2
   macro area                     28,611 um2
   core area at 50%               69,952 um2
   core height, area / 1.3        232.0 um
   core width, 1.3 x height       301.6 um
   core as built, rows x sites    859 x 5,584
   core as built                  301.54 x 231.93 um
   margin on each side            2.16 um
   die                            305.86 x 236.25 um
   die area                       72,260 um2
   ============================== ============

Data flows from west to east, and the macro columns follow it. Every macro's
pins face the channel that holds its logic. Macros sit on a 0.432 um by
2.16 um grid, on which rows, M4 tracks and M5 tracks meet, with a 1.08 um
halo, and soft blockages 6 um deep keep the placer out of the channel mouths.

.. table:: Columns, west to east

   ================ ======= ===========================================================
   Column           Width   Contents
   ================ ======= ===========================================================
   west strip       20 um   lane capture and credit flip-flops at the pins, lane queues,
                            arbiter, sample queues
   tracker field    116 um  per bank a tag macro mirrored with pins east, a 14 um channel
                            with the bank logic, a meta macro with pins west, 3.6 um gap
   shadow field     106 um  per bank two stacks of tag macros facing a 16 um channel, the
                            LRU macro on the west stack, 3.6 um gap
   east strip       58 um   histogram macros in two stacks of four beside a 10 um channel,
                            budget and count macros, selector, demotion, migration outputs
   ================ ======= ===========================================================

The tracker macros stand upright and span 166.6 um of the 232 um core. A
north band of 16 um above them carries the east-west buses, and the south
band of about 49 um below them holds the register port and its crossing.
The east strip keeps more than its 35 um minimum, so the columns fit with
the 16 ways that the cell count chose (section 14).

Pins are grouped by edge: the lanes on the west edge, the migration port on
the east edge, and the register port, clocks, resets and scan on the south
edge, with ``clk_core`` near the south-west corner. Signals are routed on M1
to M7, and M8 and M9 carry power only. The lane capture and credit
flip-flops and the migration output flip-flops are steered into bands along
their edges during global placement.

The grant unit (section 10.2), with the demotion limit and the credit
count, is held in a region of the north band that spans both tracker
channels and the two macros between them, from the tracker macros' top edge
to the core's. The banks' demotion requests and grants then run only
between the channels' north ends and the band, and the long wires of the
demotion path are the command bus with its stage and the credit return.

13. Clocking, power and test
============================

Each clock has one tree of LVT buffers, with clock wires estimated on M5.
The SRAM clock pins are taken off the tree while it is built. Each then gets
a buffer of its own beside the nearest leaf net that drives only registers,
driven from that leaf's parent, so that the macros are clocked with their
flip-flops and their pin load does not slow the leaf. Port budgets count
from the mean clock arrival at the registers, so the port flip-flops must
stay within 5% of the period (58.8 ps) of that mean.

Every SRAM input needs 50 ps of hold at every corner, because the macros
have typical views only, and a flip-flop in the facing channel misses it at
FF through a short wire. An SRAM whose inputs miss hold at FF after the
tree's setup repair is therefore clocked from a net higher in the tree, one
level at a time, until its inputs hold 10 ps, as long as its input setup at
SS stays above the guard. Its output paths gain what its inputs give up,
and its own read-to-write paths move with its clock. Both clock pins of a
histogram register file move together.

A moved buffer stays beside its macro, so the move hangs the wire from the
higher net's driver to the buffer on that net, and every register below
that net is clocked later. All macros are therefore judged before any
move, and they move one level a round, the worst hold first. A move that
takes the spread of the register clock arrivals at SS past the tree
builder's skew bound of 40 ps is taken back. In release 1.3, three moves of
the bank 0 shadow tag macros put 97 to 114 um of wire on the branch of the
shadow banks and the sequencer, and the spread rose from 17.3 ps after the
tree builder to 66.0 ps at the sign-off (run 38).

Clock gates stop the groups of flip-flops that the workload loads in a
minority of its cycles. The table lists them. Every gate's test enable is
``scan_en``, so all flip-flops are clocked during shift. Every gate of a
group with a synchronous reset has the domain's reset in its enable, so a
reset of at least the stated length loads the group's reset value. Each
enable comes from registers through at most four gates, because the gate's
latch closes at the rising edge at the gate, ahead of the leaf buffers. The
histogram counters' increment and forward loop, the resident deltas, the
arbiter's sample queues and the grant unit's credit count, whose enables
come from deep logic, stay on the free clock, and so do the migration
queue's pointers, count and pin register, which ``mig_ready`` steers
(section 10.2). The tree is built with the gates in it, and each gated
flip-flop's clock must arrive at SS within the skew of the ungated sinks of
every flip-flop that feeds it.

The grant unit's excess gate clocks the excess table, the build register
and its command, and its limit gate the limit, the grant count and the
count plus one and plus two. The queue's store gate clocks the stage
register and the seven-entry store. Its enable takes the build register
over the command bus from the north band, so that wire ends at the gate's
enable pin as well as at the stage register.

.. table:: Clock gates

   ================================= ======= ==============================================
   Gate                                Flops Enable
   ================================= ======= ==============================================
   ``u_sel.u_target_gate``               512 reset or a target share write
   ``u_sel.u_share_gate``                512 walk start
   ``u_sel.u_walk_gate``                 232 reset, walk start or walk active
   ``u_sel.gen_row[*].u_row_gate``   16 x 64 the row's clear word arriving
   ``u_grant.u_excess_gate``             874 reset, excess, a bank's request, command build
   ``u_grant.u_limit_gate``               64 reset, limit write, epoch pulse, command build
   ``u_dem.u_store_gate``                329 reset, command build or command stage
   ``u_regs.u_core_gate``                153 reset, request seen or core side busy
   ``u_regs.u_*_gate``, six counters  6 x 32 reset or the counter's event
   ``u_lane0/1.u_entry_gate``        2 x 456 a kept capture
   ``u_trk0/1.u_fold.u_buffer_gate`` 2 x 432 reset, access or pop
   ``u_trk0/1.u_serve_gate``          2 x 96 the bank's read cycle
   ``u_trk0/1.u_queue_gate``         2 x 432 reset, sweep, serve access or serve pop
   ``u_res.u_result_gate``                41 a count or budget read done
   ================================= ======= ==============================================

Every flip-flop except the four reset-synchronizer stages, which have an
asynchronous reset and no scan twin, is replaced by a scan flip-flop after
the floorplan. After the first global placement the flip-flops are stitched
by location into eight chains. Once the tree is built, each chain's
core-clock flip-flops are reordered so that the flip-flops of one leaf
follow each other, because a scan link holds only the clock-to-output less
the skew between its two flip-flops. A chain crosses from one clock domain
into the other only through a lockup latch, and never ends on a
synchronizer's first stage. ``scan_en`` gets its own buffer tree.

Hold is repaired once, after routing, and only where a path misses the
margin. The margin is the layout tool's largest optimism against the
sign-off at FF over the endpoints under 30 ps of the two routed layouts of
releases 1.0.1 and 1.1.1 (4.4 ps), rounded up to 5 ps, on top of the
constraints' 8 ps uncertainty. A hold buffer may not take a path's setup
slack at SS below the setup goal of the grade that the flow closes, 0 ps at
1 GHz (section 15).

13.1 Power with demotion activity
---------------------------------

The power goal is judged on the activity of the ``workload`` run, which
makes no demotion, so the grant unit's excess and limit gates and the
demotion queue's store gate open only under reset. A second estimate of
standard-cell power takes its activity from the ``limit_epoch`` run, which
demotes the pages of one region under a changing limit through many epochs.
It is an estimate and has no goal.

At each grade the sign-off's own power check runs alone on the routed
layout, with a configuration that includes the grade's release
configuration and sets only the power workload. Power is computed at SS in
mode ``func``, over the whole run at the grade's period. Standard-cell power
is the total less the macros' power, as the goal computes it. A gate's duty
is the share of the cycles after reset in which its enable is high, counted
by the enable probe on the RTL in the four-state simulator at the same
period.

The figures of the release 1.4 build, run 40, beside its release runs on
the workload, are as follows.

.. table:: Standard-cell power with demotion activity, estimate (release 1.4 build, run 40)

   ======= ============= ========= ========= ============== ====== ====== ======
   Grade   Run           Total     Macros    Standard cells Excess Limit  Store
                         (mW)      (mW)      (mW)           duty   duty   duty
   ======= ============= ========= ========= ============== ====== ====== ======
   850 MHz workload        148.282   138.212         10.070 0.0000 0.0000 0.0000
   850 MHz limit_epoch     143.862   137.469          6.393 0.0311 0.0144 0.0158
   1 GHz   workload        163.437   151.248         12.189 0.0000 0.0000 0.0000
   1 GHz   limit_epoch     157.816   150.381          7.435 0.0316 0.0145 0.0160
   ======= ============= ========= ========= ============== ====== ====== ======

The same estimate on the release 1.3 build, run 39, gave the figures below.

.. table:: Standard-cell power with demotion activity, estimate (release 1.3 build, run 39)

   ======= ============= ========= ========= ============== ====== ====== ======
   Grade   Run           Total     Macros    Standard cells Excess Limit  Store
                         (mW)      (mW)      (mW)           duty   duty   duty
   ======= ============= ========= ========= ============== ====== ====== ======
   850 MHz workload        148.170   138.235          9.935 0.0000 0.0000 0.0000
   850 MHz limit_epoch     143.693   137.473          6.221 0.0311 0.0144 0.0158
   1 GHz   workload        163.290   151.275         12.015 0.0000 0.0000 0.0000
   1 GHz   limit_epoch     157.616   150.385          7.231 0.0316 0.0145 0.0160
   ======= ============= ========= ========= ============== ====== ====== ======

The demotion run draws less standard-cell power than the workload at both
grades, 37% less at 850 MHz and 40% less at 1 GHz. Most of its cycles wait
for the selector's walks and the clearing cycles, and each lane's
``valid`` is high in 1.1% of the run against 40% in the workload. Its
combinational power is therefore 0.72 mW against the workload's 3.27 mW at
850 MHz. The grant and queue gates do switch in it, in 1.4% to 3.2% of its
cycles, but the run is no peak demotion load and does not bound the power
of one.

The enable pins of the three gates in the sign-off's own activity are high
for the same shares within 0.0011. The run repeats its clearing-cycle case
until ten grants have landed in a clearing cycle, so its length depends on
the traffic. At 850 MHz the probe's run repeats the case 29 times in
430,154 cycles after reset, and the sign-off's run 25 times in 388,980
cycles in all, which the sign-off's bench run on the RTL also gives. The
cause of that difference between the two simulators was not traced. At
1 GHz both runs repeat the case 28 times in about 441,400 cycles.

14. Size
========

The requirements estimate the block at about 50,000 cells with scan. The
sign-off plans 50,000 cells at both grades, and its size check passes a
synthesized netlist of at most 1.5 times that, 75,000 cells. At 16
shadow-tag ways it synthesizes to 43,379 standard cells and 24 macros, 13%
under the estimate, and the placed block holds 54,591 cells with the scan
flops, the clock tree and the repair buffers (run 17). The RTL of release
1.2, with the demotion limit and the clock gates, synthesizes to 43,653
cells, and its placed block holds 49,467, fewer than release 1.1.1's
54,926 because hold is repaired once and only where a path misses
(run 29). The RTL of release 1.5 synthesizes to 45,390 cells, as the
sign-off's size check counts them (run 42).

The shadow-tag way count W is the sizing parameter (``SHD_WAYS``). Both 12
and 16 ways were synthesized from the same RTL, and 16 ways, which come
nearest the estimate, were kept. Four ways move about 900 cells, so the count
cannot be steered further by W. The block is neither padded nor cut.

15. Speed grades
================

One layout serves two grades of the core clock. It is built with the
constraints of the 1 GHz grade and signed off at both, from the same
netlist, DEF and GDS. The constraints of both grades are the same files,
and a grade variable sets the core period and the edge budgets. Only these
figures differ between the grades.

.. table:: Grades

   ========================================= ============ ============
   Figure                                    850 MHz      1 GHz
   ========================================= ============ ============
   ``clk_core`` period in ``func``           1.176 ns     1.000 ns
   west edge, in and out (65%)               765 ps       650 ps
   time left inside at the west edge         411 ps       350 ps
   east edge, in and out (40%)               470 ps       400 ps
   scan ports in ``func`` (half a period)    588 ps       500 ps
   crossings and resets, ``set_max_delay``   1.176 ns     1.000 ns
   ========================================= ============ ============

The register clock (5.0 ns), the shift clock (10 ns), the south edge
budget (2.0 ns of ``clk_reg``), the uncertainties, the derates and the
corners are the same at both grades. The latency bounds are counted in
cycles (sections 3 and 9), so they are met at both grades by the same RTL.
At 1 GHz the register clock spans exactly five core cycles.

A macro loop leaves about 725 ps at 1 GHz for the logic and wire between
the macro's clock-to-output with its derate (240 ps) and the 35 ps of
uncertainty. The release 1.2.1 layout, timed at 1 GHz before its leakage
recovery, missed by up to 132 ps on 246 endpoints, all of it cell logic.
The RTL revision of release 1.3 shortens the logic of those paths without a
new cycle on any path whose cycle an outcome states: the latency-bound
buses, the limit count, the epoch pulse, the resident counts and their
deltas, the selector's walk and the landing of a register write. Register
stages stand only on the demotion command bus and the credit return
(section 10.2).

SLVT cells stand only on the paths that the RTL revision could not shorten.
The layout flow names them as classes by their start and end instances, and
after each setup repair it swaps every cell of a failing path of those
classes to its SLVT twin, the path's flip-flops included. No repair chooses
SLVT on its own, and the share stays within 28% of the cells. The
flip-flops of every other path stay on LVT.

Hold repair and the leakage recovery work to the setup goal of the 1 GHz
grade, 0 ps at SS, which leaves every path at least 176 ps more at
850 MHz.

16. Releases
============

The releases and the commits that hold their build inputs are as follows.

.. table:: Releases

   ======= ============= ====================================================
   Release Build inputs  Change
   ======= ============= ====================================================
   1.0     26489ef       first release
   1.0.1   fbfd944       hand-off views corrected
   1.1     a7ba183       demotion limit by functional ECO on the 1.0.1
                         database, not signed off
   1.1.1   5a1ea91       the same function, signed off
   1.2     68e4bf2       demotion limit in the RTL, clock gates, hold repaired
                         at its causes, leakage and size recovery
   1.2.1   8f17a7b       the release 1.2 RTL and layout, testbench completed
   1.3     b2cc99b       1 GHz grade on the same pins and outline, grant beside
                         the requests
   1.4     efd954f       spare cells and a metal revision field in the base
                         layers (section 17)
   1.5     this revision demotion goes on after every pause, and the walk
                         holds a region's grants while it makes its excess;
                         a new layout with the spare stage of release 1.4
   ======= ============= ====================================================

Releases 1.0.1 and 1.1.1 are rebuilt from commit 5a1ea91, which signed both
off.

17. Spare cells and metal revision
==================================

Release 1.4 puts spare cells and a metal-programmable revision field into
the base layers, so that a later change of function can be made in the
metal layers alone. The function, pins, outline and grades are those of
release 1.3. Release 1.5 changes the demotion path in the RTL (sections 6.5,
9 and 10.3) and is laid out anew, so its base layers are new. The spare
stage places its groups by the same rules, and its revision field starts
again at 1.

17.1 Revision field
-------------------

``ID[3:0]`` is the metal revision (Otsego-TPE interface specification,
section 5.3). Each bit is driven by one of two cells that the wrapper
``tpe_metal_rev`` places side by side, a tie-high and a tie-low, and the
wrapper's parameter joins the bit's net to one of them. Releases 1.4 and
1.5 have revision 1, so ``ID`` reads 0x7E500001. Both cells and the bit's
net are kept through synthesis, and the open cell of each bit, which drives
nothing, is put back under its netlist name by the spare stage, because
global placement drops it. The eight cells stand next to the cells of the
register unit's read multiplexer that read them, are fixed and dont_touch,
and no later stage moves them.

17.2 Group mix
--------------

Spare cells come in groups of one mix. The mix follows the release 1.3
netlist's use of cells by function and drive, in which flip-flops are
scan flip-flops and the repair steps buffer with BUFx2 to BUFx6f. The
library has no two-input mux cell, and the netlist builds its muxes from
AND-OR cells, so AO22x1 stands in for it, with a spare inverter for the
select. The table gives the mix with the release 1.3 counts (both flavors)
that chose it.

.. table:: Spare group mix

   =============== ========= ======= ==============================================
   Function        Cell      Count   Release 1.3 use
   =============== ========= ======= ==============================================
   NAND2           NAND2x1   2       NAND2x1 390, NAND2x2 29
   NOR2            NOR2x1    2       NOR2x1 892, NOR2x2 28
   inverter        INVx1     2       INVx1 7,755
   inverter        INVx2     1       INVx2 1,100
   buffer          BUFx2     1       repair 692, hold 203
   buffer          BUFx3     1       repair 913
   buffer          BUFx4     1       repair 196, hold 141
   buffer          BUFx6f    1       repair 243
   AOI21           AOI21x1   1       AOI21x1 57
   OAI21           OAI21x1   1       OAI21x1 291
   XOR2            XOR2x2    1       XOR2x2 1,026, XOR2x1 69
   two-input mux   AO22x1    1       AO22x1 70, AO22x2 29
   flip-flop       SDFHx1    2       SDFHx1 9,331, SDFHx2 253
   tie-low         TIELOx1   1       holds every input of the group
   =============== ========= ======= ==============================================

A group holds 18 cells in 2.20 um2, packed into rows no wider than
3.24 um. Every spare is LVT, so that a change made with spares has the
speed of the cells around it. All inputs of a group, the flip-flops' clock,
scan enable and scan input included, are on its tie-low net, so no input
floats and no output toggles, and every output is left open. The spare
flip-flops are on no clock net, so they stay outside the clock tree and
the scan chains, and the chains keep their length.

17.3 Placement
--------------

The spare stage runs after global placement and before legalization. It
finds the standard-cell area by query, as the core less every macro with
its halo and every placement blockage, soft ones included, and places
groups on legal rows, fixed. No group stands over a macro, a halo or a
keep-out. The groups are placed in this order:

1. Two groups each in the grant unit's region and in the register unit's
   region, spread along the region's long side and placed by region, not
   by grid point. The grant unit has a placement region of its own. The
   register unit has none, so its region is the box of the middle half of
   its cells in x and y after global placement.
2. A square grid of groups at a pitch *p*. A square grid leaves no point
   farther than *p* / sqrt(2) from a grid point, so *p* = 54 um gives
   38.2 um against the rule that every logic cell lies within 40 um of a
   group. A grid point over a macro or keep-out takes the nearest free
   place within half a pitch, or is left out.
3. A group at the farthest point of the standard-cell area, repeated until
   every point of a 2.16 um mesh over it lies within 38 um of a group. A
   cell within a mesh square is at most 1.53 um from its point, so every
   logic cell is within 39.6 um of a group.
4. Along every channel, strip and band, buffer-bearing groups taken in
   order along its long side leave no gap of 150 um or more, ends
   included, below the bus plan's shortest repeater pitch of 158 um
   (Otsego-TPE bus plan, section 2), so that a bus added later finds a
   repeater wherever the pitch asks. Every group carries four buffers.

Channels and strips are the gaps between macro columns over the full core
height, and bands are the gaps above and below runs of two or more
columns. On the release 1.4 floorplan there are two strips, five channels
and two bands.

17.4 Figures
------------

The spare stage of the release 1.5 build gives the figures below, which
differ from release 1.4's only in the count of placed cells. Leakage
is the mean of the Liberty states at SS, an estimate, since the tied
inputs hold one state.

.. table:: Spare cells of release 1.5

   ============================================ ==========================
   Figure                                       Value
   ============================================ ==========================
   groups (region, grid, farthest point,        41 (4, 36 and 0, 1)
   channel)
   spare cells                                  738
   share of the placed cells                    1.44% (738 of 51,085)
   spare cell area                              90.26 um2
   leakage at SS, LVT                           5.2 uW (0.127 uW a group)
   farthest mesh point from a group             36.6 um
   ============================================ ==========================

The cell area goal of 8,069.94 um2 holds the spares with release 1.3's
7,741.47 um2, and their leakage is 0.04% of the 1 GHz standard-cell power
goal of 13.0 mW.

17.5 Later stages
-----------------

Every stage after the spare stage leaves spares as they are: the clock
tree, the repairs, hold repair, recovery and fill. Spare gates are
dont_touch, and their tie nets get no buffers. Spare flip-flops cannot be
dont_touch, because the tree builder stops on a dont_touch flip-flop, so
they are fixed and every later stage's script leaves them alone by name.
The sign-off's structure check needs no entry for spares with tied
inputs, so none is written. The floorplan check compares every spare and
revision cell, with its master, place and orientation, after each stage
with the spare stage, and holds the region groups, the distance rule, the
buffer gap along each channel and the 2% bound.

