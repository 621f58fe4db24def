.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of the tier placement engine
.. ---------------------------------------------------------------------------

=======================================
Otsego-TPE interface specification
=======================================

1. Overview
===========

Otsego-TPE observes the host accesses of one CXL x16 port on two home-agent
lanes, tracks the pages that they touch, and sends demotion commands to the
migration engine. Software configures it through a request/acknowledge
register port. This document gives every port and register and what can be
seen at them, including the outcome wherever two requests meet on one address
or resource. The internal design is in the Otsego-TPE specification.

2. Clocks and resets
====================

The block has two asynchronous clocks and one active-low reset for each.

.. table:: Clocks and resets

   ============== ========= ============================= ==========================
   Port           Direction Function                      Domain
   ============== ========= ============================= ==========================
   ``clk_core``   in        core clock, 850 MHz or 1 GHz  lanes, tracker, engine
   ``clk_reg``    in        register clock, 200 MHz       register port
   ``rst_core_n`` in        asynchronous core reset, low  ``clk_core``
   ``rst_reg_n``  in        asynchronous register reset   ``clk_reg``
   ============== ========= ============================= ==========================

Each reset must be held low for at least 20 ns, which is four ``clk_reg``
cycles and 17 ``clk_core`` cycles at 850 MHz or 20 at 1 GHz, with both
clocks running. That covers the
two-stage synchronizer of the slower clock in either direction. The resets may
be asserted and released in any order and at any time.

2.1 Core reset alone
--------------------

While ``rst_core_n`` is low, and until the initialization sweep that follows
it has ended, the core is not ready:

* ``ha0_credit`` and ``ha1_credit`` are low from the second ``clk_core``
  edge after ``rst_core_n`` falls, and an access presented on a lane is
  dropped. It is never credited and never reaches the tracker.
* ``mig_valid`` is low from the second ``clk_core`` edge after
  ``rst_core_n`` falls. Commands queued before the reset are lost.
* The register port holds ``reg_ack`` low, except for an acknowledge that
  the core sent before the reset and that is still in the crossing. It can
  reach the pin up to four ``clk_reg`` cycles after ``rst_core_n`` falls. A
  request that is pending or arrives in this time completes after the
  sweep, as in section 5.2.

After ``rst_core_n`` rises, the synchronizer releases the core two
``clk_core`` edges later, and the sweep then writes every tracker row, every
shadow-tag set and every histogram and resident-count row, in 2,048 cycles.
The cycle after the sweep the core is ready, and each lane pulses
``haN_credit`` in the eight cycles after it. The register port resumes. All
configuration registers and target shares return to their reset values.
The home agent must clear its own credit counters with the same reset
(its credit counters start at zero), so no access is credited twice.

2.2 Register reset alone
------------------------

While ``rst_reg_n`` is low, ``reg_ack`` is low and ``reg_rdata`` is zero, and a
request is ignored. The core goes on running with its configuration
unchanged. A request that the core had taken but not acknowledged when the
reset came is completed inside the core (a write still takes effect) and its
acknowledge is discarded. After the release, the port accepts a request once
the crossing has returned to idle, at most eight ``clk_reg`` cycles later.

3. Home-agent lanes (west edge)
===============================

The two lanes are alike. Each carries one access per cycle at most.

.. table:: Lane ports (``N`` is 0 or 1)

   ===================== ========= ===== ==================================================
   Port                  Direction Width Meaning
   ===================== ========= ===== ==================================================
   ``haN_valid``         in        1     an access is presented in this cycle
   ``haN_addr``          in        46    host physical byte address
   ``haN_region``        in        6     region of the access
   ``haN_write``         in        1     the access is a write
   ``haN_credit``        out       1     one credit returned, one pulse a credit
   ===================== ========= ===== ==================================================

All lane ports are sampled and driven on the rising edge of ``clk_core``. An
access is captured at the edge where ``haN_valid`` is high. This capture edge
is E0, from which every latency below is counted.

3.1 Credits
-----------

Each lane owns eight credits. The home agent starts with none. When the core
becomes ready, each lane pulses ``haN_credit`` for eight consecutive cycles.
Afterwards one pulse returns one credit. ``haN_credit`` is high in the
cycle that begins at the edge at which the access leaves the lane for the
arbiter (E1 when it waits for nothing), or right after the initial pulses
while they still run. The home agent may present an access only
while it holds a credit, and spends the credit by presenting it. An access
presented without a credit while the lane queue is full is dropped and
counted in ``LANE_DROP``. No access is ever credited twice.

3.2 Page and order
------------------

The page number is ``haN_addr[45:12]``. The 6-bit region is taken as given.
Accesses are served in capture order. Two accesses captured in one cycle are
ordered lane 0 first. One page presented on both lanes in one cycle counts
as two accesses, lane 0 first, and the second folds into the first where the
tracker still holds it in its fold buffer.

3.3 Conflict-free traffic and latency
-------------------------------------

Traffic is conflict-free when all of the following hold:

* a cycle that captures accesses on both lanes is followed by a cycle that
  captures none,
* in capture order, two accesses to the same tracker bank are captured at
  least two cycles apart,
* in capture order, two sampled accesses to the same shadow-tag bank are
  captured at least two cycles apart,
* credits are never exhausted and the epoch walk is not in progress.

The tracker bank is bit 0 of the tracker hash and the shadow-tag bank is bit 0
of the shadow hash (Otsego-TPE specification, section 5). For conflict-free
traffic the block guarantees:

.. table:: Latency bounds, in ``clk_core`` cycles after E0

   =============================================== =====
   Event                                           Bound
   =============================================== =====
   tracker tag and meta write of the access's page 6
   histogram counter write of a sampled access     7
   =============================================== =====

and it accepts one access per cycle on average over both lanes, with no
credit withheld. Other traffic is served in order at the rate that the banks
allow, without these bounds.

4. Migration commands (east edge)
=================================

.. table:: Migration ports

   ============== ========= ===== ===================================
   Port           Direction Width Meaning
   ============== ========= ===== ===================================
   ``mig_valid``  out       1     a command is offered
   ``mig_cmd``    out       64    the command
   ``mig_ready``  in        1     the migration engine takes it
   ============== ========= ===== ===================================

A command is transferred at each rising edge of ``clk_core`` where
``mig_valid`` and ``mig_ready`` are both high. While ``mig_valid`` is high and
``mig_ready`` is low, ``mig_valid`` and ``mig_cmd`` hold until a core reset.
``mig_ready`` may be low for any time. Demotion then pauses once eight
commands wait in the block, and goes on when the migration engine takes
commands again, until every region with eligible pages is at its budget
(section 5.5). Commands leave in the order in which they were built.

.. table:: Command format

   ========= ======================================================
   Bits      Field
   ========= ======================================================
   [63:60]   opcode, 1 for a demotion
   [59:54]   region
   [53:20]   page number
   [19]      the page was written while tracked
   [18:0]    zero
   ========= ======================================================

5. Register port (south edge)
=============================

.. table:: Register ports

   ============== ========= ===== ==============================================
   Port           Direction Width Meaning
   ============== ========= ===== ==============================================
   ``reg_req``    in        1     a request is held
   ``reg_write``  in        1     the request is a write
   ``reg_addr``   in        16    byte address, bits [1:0] ignored
   ``reg_wdata``  in        32    write data
   ``reg_ack``    out       1     one-cycle pulse that completes the request
   ``reg_rdata``  out       32    read data, valid in the ``reg_ack`` cycle
   ============== ========= ===== ==============================================

All register ports are on ``clk_reg``.

5.1 Transfers
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` pulses. It then lowers
``reg_req`` for at least one cycle before the next request. The register
side takes a request at the first ``clk_reg`` edge that samples ``reg_req``
high once the crossing has returned to idle, which it has by the fourth
``clk_reg`` edge after the previous ``reg_ack`` rose. ``reg_rdata``
carries the read data in the ``reg_ack`` cycle of a read and is zero
otherwise, also in the ``reg_ack`` cycle of a write. A write
to a read-only or unused address is acknowledged and has no effect, and a
read of an unused address returns zero. A write takes effect in the core
before its acknowledge, so a read that follows returns the new value.

When the core is idle, a request is served in core cycles counted from the
``clk_reg`` edge at which the register side takes it. A read of any
register other than ``BUDGET``, ``RESIDENT`` and ``TARGET`` returns the
value that the core holds in the cycle that ends at the fifth rising edge of
``clk_core`` after that edge. A write to any register other than ``TARGET``
lands in that same cycle, from which a configuration register holds the new
value. ``DEMOTE_LIMIT`` then acts as section 5.5 gives.

5.2 Requests while the core is not ready
----------------------------------------

The register side sees a synchronized "core ready" bit, which rises only when
the initialization sweep has ended. A request held while it is low is
acknowledged only after it rises. A request in the first ``clk_reg`` cycle
after ``rst_core_n`` rises completes about 2,050 ``clk_core`` cycles later,
and a write made so is not undone by the sweep.

5.3 Register map
----------------

Reset values apply after a core reset. Fields not listed read as zero.

.. table:: Registers

   ======== ================ ==== ========== ================================================================================
   Address  Name             Type Reset      Fields
   ======== ================ ==== ========== ================================================================================
   0x0000   ``ID``           RO   0x7E500001 [31:4] block identifier 0x7E50000, [3:0] metal revision, 1 (from 1.4)
   0x0004   ``CTRL``         RW   0x0        [0] epoch enable, [1] demotion enable
   0x0008   ``SAMPLE``       RW   0x0        [2:0] sampling shift s
   0x000C   ``TICK``         RW   0x100A     [3:0] tick shift, [15:8] lifetime in ticks
   0x0010   ``EPOCH``        RW   0x100000   [31:0] epoch length in cycles, at least 8,192
   0x0014   ``RATIO``        RW   0x2        [2:0] ratio shift r
   0x0018   ``STATUS``       RO   0x1        [0] core ready, [1] epoch walk, [2] demotions owed, [3] limit reached (from 1.1)
   0x001C   ``EPOCHS``       RO   0x0        completed epochs
   0x0020   ``ACCESSES``     RO   0x0        accesses accepted
   0x0024   ``SAMPLES``      RO   0x0        samples counted into the histograms
   0x0028   ``SKIPS``        RO   0x0        samples skipped during the epoch walk
   0x002C   ``DROPS``        RO   0x0        samples dropped on a full sample queue
   0x0030   ``DEMOTIONS``    RO   0x0        demotion commands built
   0x0034   ``LANE_DROP``    RO   0x0        accesses dropped on a full lane queue
   0x0038   ``REGION``       RW   0x0        [5:0] region for the two reads below
   0x003C   ``BUDGET``       RO   0x0        budget of ``REGION`` in tracker rows
   0x0040   ``RESIDENT``     RO   0x0        tracked pages of ``REGION``
   0x0044   ``DEMOTE_LIMIT`` RW   0x0        [15:0] demotion commands allowed in one epoch, 0 for no limit (from 1.1)
   0x0100   ``TARGET[r]``    RW   0x0        [7:0] target hit share of region r, at 0x100 + 4r
   ======== ================ ==== ========== ================================================================================

``ID[3:0]`` is the metal revision. Each of its bits is tied in the metal
layers alone, so a revision that changes only metal changes this field.
Each new set of base layers starts at revision 1, so it reads 1 in releases
1.4 and 1.5, and the whole register still reads 0x7E500001, as in every
earlier release.
``STATUS[2]`` is set while demotion is enabled (``CTRL[1]``) and some region
still owes demotions, also while the demotion limit holds them back.
``STATUS[3]`` and ``DEMOTE_LIMIT`` are present from release 1.1 (section 5.5)
and read as zero in release 1.0.1. The counters wrap at 2^32. ``EPOCH``
reads back as written, and a value below 8,192 acts as 8,192.
The lifetime must lie between 1 and 127 ticks, because expiry is judged
modulo 256 ticks.
``BUDGET`` reads the budget macro and ``RESIDENT`` the resident count with
its pending delta, for the region in ``REGION`` at the time of the read.
``SAMPLES`` counts a sample from the cycle that begins one ``clk_core``
edge after the edge of its histogram counter write. A ``BUDGET`` or
``RESIDENT`` read returns the value of the cycle after the read sample
cycle, or of the cycle after that when the epoch walk uses the same macro
in it, and ``RESIDENT`` counts a tracker write from the cycle that begins
two ``clk_core`` edges after the edge of the write.

5.4 Target writes during the epoch walk
---------------------------------------

The selector copies all 64 target shares at the start of each epoch walk.
A ``TARGET`` write during the walk is acknowledged at once, reads back at
once, and applies from the next epoch. Targets and budgets never share
storage, so the walk never overwrites a target.

5.5 Demotion limit
------------------

From release 1.1, ``DEMOTE_LIMIT`` bounds the number of demotion commands
that the block builds in one epoch, because the migration engine can move
only a bounded number of pages per epoch. A value of 0 means no limit, and
with the limit at 0 the block behaves as release 1.0.1 after a core reset.

The demotion unit grants a bank's demotion pop in some cycle *c* and builds
one command from it. Grants never meet, so at most one is made in a cycle.
Two registers decide each grant, the count *N* and the limit *L*, whose
values in cycle *c* are *N(c)* and *L(c)*. The rules are as follows.

* A grant in cycle *c* is refused when *L(c)* is not 0 and *N(c)* >= *L(c)*.
  The limit is then reached in cycle *c*.
* *N* is 0 after a core reset and steps by one in the cycle after each grant.
* The epoch ends with the epoch walk. The count clears at the end of the
  clearing cycle, which is the first core cycle after the walk. Grants made
  during the walk count in the epoch that is ending. A grant in the clearing
  cycle counts in the new epoch, so that *N* is 1 in the next cycle, but it
  is judged against the count of the ending epoch.
* A ``DEMOTE_LIMIT`` write lands in one core cycle (section 5.1), and *L*
  holds the new value from the next cycle. A grant in the cycle in which the
  write lands is judged with the old limit and counts, and the next cycle is
  judged with the new one.
* A ``CTRL[1]`` write acts on the grants one cycle after it lands, as it
  always did on the scans.

The clearing cycle is seen at the registers as follows, with *E* the
larger of ``EPOCH`` and 8,192.

* ``STATUS[1]`` is 1 in every core cycle of the walk and 0 in the clearing
  cycle. A ``STATUS`` read that returns the clearing cycle's value is the
  first after the walk to read ``STATUS[1]`` as 0.
* ``EPOCHS`` holds the new count from the second cycle after the clearing
  cycle.
* While ``CTRL[0]`` stays set and ``EPOCH`` is not written, ``STATUS[1]``
  stays 0 for exactly *E* cycles from the clearing cycle, and the next walk
  begins in the cycle after them.
* The *E* cycles are counted from the clearing cycle, or from the landing
  cycle of a ``CTRL`` write that sets ``CTRL[0]`` outside a walk, and a walk
  begins in the cycle after the count reaches *E*. An ``EPOCH`` write
  changes *E* from its landing cycle. Clearing ``CTRL[0]`` stops the count,
  and a walk under way completes.

The number of grants in one epoch therefore never exceeds the limit in force
at each of its grants, also for grants in consecutive cycles from both banks,
a grant in the clearing cycle and a write in the cycle of a grant. A limit
written below the count allows no further grant until the count clears.

While the limit is reached, the tracker banks' demotion scans pause, and the
excess stays owed and carries over to the next epoch as any owed excess
does. A bank's pop that is already under way when the limit is reached is
refused and passes as a walker pop, at most one in each bank. In the cycle
after the limit is no longer reached, because the count cleared, the limit
was raised above the count or 0 was written, the scans start again at queue
0. The scans pause and start again in the same way while ``CTRL[1]`` is
clear and while eight commands wait in the block (section 4), so every
owed demotion of a region that still has eligible pages is made once the
pause ends. A new excess during the walk restarts them at queue 0, as in
release 1.0.1. While the epoch walk reads a region's count and writes its
new excess, that region's pops are refused and pass as walker pops, so no
region is demoted below its budget (Otsego-TPE specification, section 9).

``STATUS[3]`` reads 1 while the limit is reached. ``STATUS[2]`` keeps its
meaning and stays 1 while the limit holds owed demotions back. ``DEMOTIONS``
counts every command built, whatever the limit. A core reset clears the
limit, the count and ``STATUS[3]``.

6. Scan
=======

.. table:: Scan ports

   ============== ========= ===== =========================================
   Port           Direction Width Meaning
   ============== ========= ===== =========================================
   ``scan_en``    in        1     shift enable, 0 in mission mode
   ``scan_in``    in        8     chain inputs
   ``scan_out``   out       8     chain outputs
   ============== ========= ===== =========================================

``scan_en`` must be 0 in mission mode. In shift mode both clocks run at
100 MHz. The chains are stitched in the layout and their order is given by
the layout's scan report. A chain inverts data where its flip-flops offer only
an inverted output, and the shift test accounts for that.

7. Requests that meet
=====================

The outcome of each case in which two requests meet on one address or
resource is given in the table below.

.. table:: Outcomes

   ====================================================== ====================================================================================================
   Case                                                   Outcome
   ====================================================== ====================================================================================================
   one page on both lanes in one cycle                    two accesses, lane 0 first; frequency counts both
   two pages that share a tracker row, close together     the later-captured page is tracked; entries for one row are served in order
   a hit on the tail row of a queue                       frequency, level and expiry include the hit; the queue order is kept
   a miss on the tail row of a queue                      the new page has frequency 1, level 0, in the old page's queue place
   a hit on a row appended to a queue one pair earlier    the hit sees the appended fields
   one counter updated on consecutive cycles              both increments count
   a counter update beside its epoch clear                an update captured before the region's window is counted in the old epoch; one captured during it is skipped and counted in ``SKIPS``
   a target write during the epoch walk                   applies from the next epoch (section 5.4)
   a register access during the sweep                     acknowledged after the sweep (section 5.2)
   a demotion of a page that is hit in the same pair      cannot happen; a bank serves one operation per slot pair
   a grant in the clearing cycle of the count (from 1.1)  judged against the ending epoch's count and counted in the new epoch (section 5.5)
   a ``DEMOTE_LIMIT`` write in the cycle of a grant       the grant is judged with the old limit and counts, and the next cycle with the new limit
   a ``DEMOTE_LIMIT`` write below the count               no further grant in that epoch, and ``STATUS[3]`` reads 1 until the count clears
   a ``DEMOTE_LIMIT`` write above the count, or of 0      grants resume in the next cycle, within the same epoch, and the scans start again at queue 0
   a demotion pop of a region whose excess the walk makes refused and passed as a walker pop; the region's demotions go on once its new excess is written (section 5.5)
   a core reset in mid-epoch with a limit set             limit, count and ``STATUS[3]`` clear, and there is no limit until one is written
   ====================================================== ====================================================================================================
