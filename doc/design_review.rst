.. ---------------------------------------------------------------------------
.. design_review.rst
.. Findings of the architecture review and their cover
.. ---------------------------------------------------------------------------

===============================
Otsego-TPE design review
===============================

1. Scope
========

The architecture plan was reviewed before design work against the
requirements, by working concrete cases through it. A second set of cases
(R2-1 to R2-5) was found later by reading the plan against the requirements.
Every finding up to R2-5 was resolved in the Otsego-TPE specification before
the RTL was written, and each serious finding has its own testbench run or
layout run. R3-1 was found by checking the bus plan against the layout, and
was resolved in the bus plan and the layout flow. DR-14 to DR-18 come from
the review of the release 1.1 change, the demotion limit made as an ECO
(Otsego-TPE specification, section 10.3), and were resolved in its plan before
the patch was written. DR-19 and DR-20 come from the release 1.1 sign-off
(run 23) and were resolved in the release 1.1.1 ECO. DR-21 to DR-25 come
from the review of the plan of release 1.2, the demotion limit in the RTL
with power and area recovered, and were resolved before its RTL revision
and layout. DR-26 to DR-31 come from the review of the plan of release 1.3,
the 1 GHz grade (Otsego-TPE specification, section 15), and were resolved
in the plan before its RTL revision and floorplan. DR-32 to DR-37 come from
the review of the plan of releases 1.4 and 1.4.1, spare cells and a metal
revision field in the base layers and a later change in metal only
(Otsego-TPE specification, section 17). Those that only release 1.4.1 can
cover say so. Bench runs are named by their ``+test`` argument. Layout runs
are recorded in ``runs/``.

2. Findings
===========

The table gives each finding with its failing case, the fix and its cover.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - At one new page per cycle each tracker bank is full, so a forced walker
       yield of one pair in 256 delays every later access of that bank. The
       page write reaches E7 after one yield, and the fold buffer fills after
       about eight.
     - serious
     - No forced yield. Walker and demotion use only free pairs, expiry is
       also applied in an access's own update, and demotions owed carry over
       (specification, sections 6.2 and 6.4).
     - ``newpages``: over 10,000 cycles of new pages, bounds and rate
       asserted throughout.
   * - DR-02
     - A miss on the tail row of queue 4 writes frequency 1 to the macro, and
       a later append to queue 4 rewrites the row from the stale tail
       register with frequency 20.
     - serious
     - Every meta write compares its row with the eight tail rows, takes the
       fields from the register on a match and writes both. An emptied queue
       writes nothing from its register (section 6.3).
     - ``tails``: hit and miss on a tail, hit on a row appended one pair
       earlier.
   * - DR-03
     - Both lanes capture in one cycle, the second access waits for the merge
       and then for its shadow bank's phase behind a station, and its counter
       is written at E8.
     - serious
     - The shadow macros are addressed from the arbiter register, with no
       station in between (section 3).
     - ``pairs``: same-cycle pairs in every bank combination, bounds
       asserted.
   * - DR-04
     - An update and the selector's clear of the same row in adjacent cycles
       lose or double an increment, a hot region at s = 0 starves the walk,
       and clearing on the summing pass leaves the search reading zeros.
     - serious
     - Read-and-clear runs through the counter pipeline and forward register
       into a 32-counter region buffer, behind a window flag with skips
       counted (sections 8 and 9).
     - ``epoch_window``: hot region at s = 0 across an epoch end and samples
       held in the sample queues when the window rises, with every histogram
       word checked against the model.
   * - DR-05
     - A target write acknowledged during the walk is overwritten by the
       selector's write of the shared budget row.
     - serious
     - Targets are registers beside the selector, and a write during the
       walk applies from the next epoch (interface, section 5.4).
     - ``epoch_window``: a target written during the walk, read back and
       used in the next epoch.
   * - DR-06
     - The register side saw the core ready after 13 cycles, so a target
       write at cycle 15 was acknowledged and then cleared by the sweep.
     - serious
     - "Core ready" rises only at the end of the sweep and ``reg_ack`` waits
       for it (interface, section 5.2).
     - ``resets``: register access in the first cycle after each reset and
       during the sweep.
   * - DR-07
     - A transaction-level model cannot predict level, expiry and links, and
       the rule "lowest occupied queue" rejects a correct demotion from
       queue 1.
     - serious
     - The model predicts valid, tag, region and write-seen exactly and
       follows the queues from the meta-macro writes. Demotions come from the
       lowest queue holding a demotable page of an over-budget region.
     - Every run follows the queues from the trace. ``epoch_demote``: an
       over-budget region whose pages sit above queue 0.
   * - DR-08
     - At 12 ways the columns are 9 um too wide for the core, and four ways
       move only about 1,000 cells.
     - serious
     - Channels are sized from the placed logic, the column table is derived
       again from the first synthesis, and the way count is set from the
       counted cells (specification, floorplan section).
     - Runs 01 and 04 (floorplan, placement and both way counts), with the
       floorplan check script.
   * - DR-09
     - With s = 2 and p = 3 the bucket already stands for 8,192 pages, and
       scaling again by the sampling rate gave a budget four times too small.
     - moderate
     - Capacity is (b + 1) x 512 pages and the selector ignores s
       (section 7).
     - ``epoch_window``: s = 0 against s = 2 with the same reuse pattern.
   * - DR-10
     - The home agent keeps eight credits through a core-only reset and the
       engine sends eight more, which overruns the lane queues.
     - moderate
     - The home agent clears its credit counters with the core reset, and
       accesses during reset or the sweep are dropped (interface, section
       2.1).
     - ``resets``: core-only reset in mid-traffic, no access credited twice.
   * - DR-11
     - At one miss per cycle the resident deltas fold more slowly than they
       arrive, so the count read at epoch end is about 100 pages stale.
     - moderate
     - The selector reads the macro value plus the pending delta in one cycle
       (section 9, step 5).
     - ``epoch_demote``: epoch end during a burst of misses on one region.
   * - DR-12
     - With 300 ps of clock insertion the credit output looked short of its
       budget.
     - moderate
     - Port budgets count from the mean clock arrival, ``clk_core`` enters
       near the south-west corner, and the port flip-flops' skew is reported
       after the clock tree.
     - Runs 02, 07 and 12: port flip-flops within 11.5 ps of the mean
       arrival on the final layout.
   * - DR-13
     - The bucket bus runs 160 to 210 um, not 40 to 100.
     - moderate
     - The bus plan states its real length and repeater pitch.
     - Bus plan as built: 191 um, no station, +458.3 ps at SS.
   * - R2-1
     - A page hit 200 times still sits on queue 0 because the walker had no
       slot, and the demotion scan takes it ahead of colder pages of the same
       region.
     - serious
     - A demotion pop works out the row's level first and requeues a row
       whose level is above the queue (section 6.5).
     - ``epoch_demote``: a hot page on queue 0 is not demoted while colder
       pages of its region stand behind it.
   * - R2-2
     - Samples held in the sample queues when the window rises reach the
       histogram macro during the selector's reads.
     - serious
     - The selector waits until the macro's in-flight sample count is zero
       after raising its window (sections 4 and 9).
     - ``epoch_window``: samples delayed in the sample queues at the
       window's rise, none lost or counted twice.
   * - R2-3
     - Pages A and B share a row. The bank receives X, Y, A, B, A, merges the
       second A into the first, writes A and then B, and ends with B although
       A came last.
     - serious
     - An access merges only if no younger waiting entry uses the same row,
       and entries are served in order (section 6.2).
     - ``tails``: the X, Y, A, B, A sequence.
   * - R2-4
     - At s of 3 or more even a hit at position 0 gives a budget of 4,096
       pages, so no region ever exceeds it.
     - serious
     - The count is of tracked pages, and the capacity is converted into
       tracker rows by the configured ratio shift (section 9, step 4).
     - ``epoch_demote``: at s = 3 a region whose hits fall in bucket 7 gets
       a budget of 32 rows, and its excess over that is demoted in full.
       Budgets are checked against the model at ratio shifts 0 and 7.
   * - R2-5
     - Demotions owed from one epoch are added to the next epoch's excess, or
       run on after the region has come within budget.
     - serious
     - The selector sends every region's excess at each epoch, zero
       included, and it replaces what was owed (section 9, step 6).
     - ``epoch_demote``: excess replaced by zero at the next walk, with no
       demotion of that region after it.
   * - R3-1
     - Placed with regions for the port flip-flops and tracker banks only,
       the arbiter's E1 registers, the selector and the demotion unit left
       their planned places. The lane heads, histogram clear and excess
       buses ran 352, 244 and 220 um against 210, 140 and 100 um. The
       register access bus was planned at 310 um, shorter than its own
       places give.
     - moderate
     - Regions hold the lanes and the arbiter in the west strip, and split
       the east strip between the selector with the histogram banks and the
       demotion unit with the resident counts. The register buses are
       planned at 370 um. The bus plan check fails a span more than 20%
       over its planned length (bus plan, sections 1 and 3).
     - Run 16: the check failed on the earlier layout and passes on the
       new one.
   * - DR-14
     - Limit 1, region 5 owes 3. Bank 0's pop is granted, bank 1's next
       pop is refused, and with the scan enable still high the scans keep
       popping and being refused until they run out about 4,100 cycles
       later. A raise of the limit at 10,000 cycles, or the next epoch,
       then finds no scan running, and queue-0 pages wait for the next walk.
     - serious
     - The banks' scan enable falls while the limit is reached, so the
       scans stop in place and continue after the count clears or the limit
       rises. ``STATUS[2]`` has its own flip-flop with the 1.0.1 term. One
       pop per bank that is under way may be refused (interface
       specification, section 5.5).
     - ``limit_epoch``: a limit raised more than 5,000 cycles after it was
       reached, and an epoch end with queue-0 pages owed, each checked for
       the queue of the next grants.
   * - DR-15
     - Limit 3 with a count of 2: a write of 2 lands at edge 12 while the
       reached flag was computed from the old limit, so bank 0's grant in
       cycle 12 makes the count 3 against a limit of 2.
     - serious
     - The reached flag for the next cycle uses the value being written in
       the cycle of the write, and the strobe only selects it.
     - ``limit_writes``: limit writes aimed at grant cycles, at and below the
       count.
   * - DR-16
     - The grant selects the next state of 864 queue flip-flops and drives
       the tracker macros' inputs directly. Copying the resynthesized cones
       of those registers would replace the routed grant path and its 493
       repeaters, and the macro inputs, which are not registers, would keep
       the old gates, so a refused pop would still be written.
     - serious
     - The limit acts through a new grant enable flip-flop in the demotion
       unit that replaces the demotion enable at the grant gate. The ECO
       moves that one load, and the grant path stays locked.
     - The ECO's ``[frozen]`` report and the equivalence of the ECO netlist
       with the patched RTL, macro inputs included (``signoff/tpe_eco.toml``).
   * - DR-17
     - Synthesis maps to plain flip-flops and the scan swap and stitch run
       at the floorplan, so the ECO's new flip-flops would have no scan
       input, and once stitched the shift check would compare the chains
       with the 1.0.1 lengths.
     - moderate
     - The ECO swaps and stitches its flip-flops and prints its own chain
       lengths, and ``make`` runs the shift simulation and the bus plan
       check on the ECO's outputs.
     - ``make scan-shift-1.1``: the shift simulation of all eight chains of
       the ECO netlist against the ECO's chain lengths.
   * - DR-18
     - The epoch pulse comes one cycle after the last region's new excess,
       at the end of a walk of 2,000 to 4,000 cycles, while region 0's new
       excess arrives at its start. A model that opens the epoch at the new
       excess counts grants made during the walk in the new epoch.
     - moderate
     - The count clears at the epoch pulse, and grants during the walk count
       in the epoch that is ending.
     - ``limit_epoch``: a limit of 2 with grants during the walk and after
       the clearing cycle.
   * - DR-19
     - The ECO hung its 53 flip-flops on one BUFx8 leaf driven from a branch
       165 um away. Their clock slew was 153.5 ps at TT against 60 ps, and
       they were clocked up to 128 ps late, which hid the setup of the
       grant's paths into them and made hold buffers on old nets.
     - serious
     - The added flip-flops hang on leaves of the tree's usual cell and load
       (BUFx4, 10 or 11 sinks) from the branch of their neighbours, and the
       clock check judges every sink against the mean.
     - ``flow/eco_clock.tcl`` in ``make eco-limit``: slew at TT and arrival
       at SS of each added flip-flop against its data partners; the
       sign-off clock check of ``signoff/tpe_eco.toml``.
   * - DR-20
     - With the clock on time, the grant passed a buffer and two gates of
       the added logic 130 um long to the grant enable and the reached
       flag, and the count's compares ran the same distance: setup was
       167.8 ps short before repair.
     - serious
     - The limit's registers stand beside the grant's driver with each data
       gate beside its flip-flop. The grant comes from a copy and a
       complement of its own gate, and the added logic takes it as one
       AND-OR term of each register's data (``eco/tpe_limit_eco.sv``), so
       the old grant net keeps its load.
     - The equivalence and RTL checks of ``signoff/tpe_eco.toml`` on the ECO
       netlist, and its setup goal of +50 ps at SS.
   * - DR-21
     - ``DEMOTE_LIMIT`` holds 5 behind a gate on its write strobe. A core
       reset in mid-epoch brings no write, so the gate stays closed and the
       limit keeps 5, or X from power-up, and the block does not act as
       release 1.0.1 after the reset.
     - serious
     - Every gate of a group with a synchronous reset has the domain's
       reset in its enable, so a reset of the stated length loads the
       group's reset value (specification, section 13).
     - ``make gate-reset``: every gated group's reset value after each
       core and register reset of ``resets`` and ``reset_random``, in four
       states; it fails with one gate's reset term taken out
       (``tests/cases/samples_gate_no_reset.patch``). ``make xprop``.
   * - DR-22
     - Hold settled on the layout of the rolled-in RTL, with the gates added
       afterwards by a second RTL change and a new tree, loses the gate's
       delay from the hold of a capture flip-flop into a gated queue entry,
       and its buffers belong to a layout that never ships.
     - serious
     - The roll-in and the gates form one RTL revision, the tree is built
       with the gates in it, and hold is read by class and repaired once,
       after routing, on that layout.
     - ``make hold-classes`` and the repair round's ``hold_buffers.rpt`` on
       the release layout (runs 26 and 27).
   * - DR-23
     - The SRAM hold class named the macros' outputs. Their clock-to-output
       near 218 ps does not shrink at FF, so they almost never miss hold,
       while the 50 ps hold of every input does. A later macro clock would
       make those misses worse.
     - moderate
     - The class is flip-flop to SRAM input, mended by an earlier macro
       clock with both pins of a register file together and its setup cost
       on the inputs checked, and cross-clock scan links keep their lockup
       latch.
     - ``make hold-classes``: misses by class before and after the fix
       (run 26).
   * - DR-24
     - Hold repaired to a small margin, then a leaf clock buffer swapped to
       RVT clocks its leaf later, and every path into that leaf from a
       neighbour loses hold with nothing timing it again.
     - moderate
     - Clock network cells, clock gates and port flip-flops are never
       swapped or downsized, and hold is timed at FF and SS after each
       batch of the recovery stage and repaired within the buffer goal.
     - The recovery stage's report and its hold reports after the last
       batch (run 28).
   * - DR-25
     - The macros alone draw 61 mW of stated power, so a total compared with
       0.9 times a standard-cell figure could not pass.
     - moderate
     - The goal is standard-cell power, the sign-off total less the macro
       group, by the same power split on the same workload, at most 0.9
       times release 1.1.1's.
     - ``make power-goals`` on the release run, against release 1.1.1's
       12.284 mW (run 25).
   * - DR-26
     - Limit 2, count 0, and bank 0 granted in the cycle P of the epoch
       pulse, which counts in the new epoch. With the pulse staged on its
       way to the count, the count takes that grant at P and clears at P+1,
       so grants at P+1 and P+2 pass and the new epoch carries three
       commands. A miss at S-1 that replaces a page of a region owing 3
       leaves its delta in a stage at the sampling cycle S, and the region
       gets four commands. The locked testbench has no such case.
     - serious
     - A register stage goes only on the command bus from the grant to the
       migration queue and on the credit return. The limit count, the epoch
       pulse, the resident counts and deltas, the selector's walk and the
       landing of a register write keep their cycles.
     - The locked testbench at 1.176 and 1.000 ns on RTL and on the routed
       netlist (``signoff/tpe.toml``, ``signoff/tpe_1000.toml``), and the
       cycle tables of the specification, sections 3, 9 and 10, read
       against the RTL.
   * - DR-27
     - The bus fix list came from release 1.0. After release 1.2 moved the
       macro clocks and swapped cells to RVT, any path may hold as little as
       +44.4 ps, and the sampled access and bucket update buses, which are
       latency bound, would fail at 1 GHz without being listed.
     - moderate
     - Every bus of the release 1.2.1 bus plan is timed at 1 GHz in the
       measurement table, and latency-bound buses get only wire, logic or
       macro-place fixes.
     - ``make timing-classes`` and ``make bus-plan`` at 1 GHz on release
       1.2.1 (run 34), and ``make bus-plan`` at both grades on the release
       layout.
   * - DR-28
     - A path that release 1.2.1's recovery left at +60 ps in RVT reads
       -116 ps at 1 GHz though it would pass in LVT, and a table of macro,
       cell and wire delay alone would send it to the RTL revision.
     - moderate
     - The measurement runs on the layout before the recovery stage, and
       the table gives the Vt mix of each class.
     - The measurement record (run 34).
   * - DR-29
     - The credit return runs 310 to 450 um from the migration queue to the
       north band, and the epoch pulse, ``demote_enable`` and the limit
       writes must reach the grant there too. Planned only after the
       floorplan froze, and only at 1 GHz, these buses were unplanned, and
       the 850 MHz bus plan would show slacks 176 ps too low.
     - moderate
     - These buses and every new stage enter the bus plan before the
       floorplan freezes, and the table as built gives each bus's worst
       slack at both grades.
     - ``make bus-plan`` at both grades on the release layout.
   * - DR-30
     - At 1.000 ns the register clock spans exactly five core cycles, so the
       phase between the clocks never moves in a run, and a register access
       in the first cycle after a core reset is seen with one latency only.
     - moderate
     - The seed sweep runs at 1.176 and 1.000 ns and at a period that
       sweeps the phase. The testbench's clocks toggle in whole steps of
       1 ps, so 0.999 ns runs as 1.000 ns, and 0.998 ns takes its place,
       with a ratio of 5.01 and a whole core cycle of phase in 100 register
       cycles.
     - ``make bench-seeds`` at 1.176, 1.000 and 0.998 ns (runs 35 and 37),
       and ``tests/cases/period_step_tb.sv``, which shows the period that
       the clocks apply.
   * - DR-31
     - With ``mig_ready`` low the queue fills to its depth D and no credit
       is in flight, so a grant that counts free entries as D less the
       credits in flight sees D free entries and grants a command that has
       no entry.
     - moderate
     - A credit counter that the core reset loads with D, that each grant
       takes one from and each returned credit gives one back to, and that
       grants only while it is nonzero. At zero it acts as a full queue.
     - The locked testbench's ``limit_epoch`` run, which holds ``mig_ready``
       low across a clearing cycle, at both periods, and ``make xprop``
       with the credit count known after the core reset.
   * - DR-32
     - Release 1.4.1's frozen start is release 1.4 rebuilt by make from a
       clean checkout. If a tool or script changes after release 1.4, one
       cell can land a site away in the rebuild, the frozen comparison
       passes against that rebuild, and the metal fits base layers that were
       never signed off.
     - serious
     - A digest of release 1.4's base layers (every instance's name, master,
       origin and orientation, fill and taps included) is committed with its
       generator when release 1.4 is signed off, the RTL of release 1.4 is
       locked, and release 1.4.1's ECO stage stops unless the rebuilt start
       matches the digest.
     - ``make base-check`` on the release 1.4 build, and ``make
       base-check-bad``, which shows the check failing on a copy with one
       cell moved. The ECO stage's refusal is covered by release 1.4.1.
   * - DR-33
     - The frozen clock tree item compares the tree's cells, places and
       sinks while M1 to M7 may change. The router moves neighbouring nets
       and clock trunks whatever their wire type, so a rerouted branch to
       the early-clocked SRAM clock pins changes latency on paths closed at
       hold 0 while the frozen check still passes.
     - serious
     - Release 1.4.1's ECO is routed with every other net held as special
       wiring, and a goal holds the rerouted nets to the ECO's own.
     - Covered by release 1.4.1: its ECO record lists every rerouted net,
       with no clock net among them, and the goal in both ECO
       configurations.
   * - DR-34
     - ``tpe_metal_rev`` rewires ``ID[3:0]`` after RTL freeze without the
       plan breaking the freeze.
     - minor
     - The plan breaks the freeze for the wrapper only.
     - The release 1.4 RTL commit names this reason, and the locked
       testbench reads ``ID`` as 0x7E500001 at 1.176 and 1.000 ns.
   * - DR-35
     - Every bus over 100 um is fixed before the floorplan freezes, but the
       count bus of release 1.4.1 enters the plan only after release 1.4's
       floorplan and spare grid are frozen, so its repeaters stand wherever
       the grid left groups.
     - minor
     - Release 1.4 puts buffer-bearing groups along every channel, strip and
       band closer than the bus plan's shortest repeater pitch of 158 um.
       The count bus enters the bus plan before release 1.4.1's ECO script
       is written, with each station named by its spare group and hold at
       FF on its shortest span.
     - The floorplan check's buffer gap along each channel, strip and band
       on the release 1.4 layout. ``make bus-plan`` on the count bus is
       covered by release 1.4.1.
   * - DR-36
     - With a 40 um distance rule the grid pitch can reach 56.6 um, and the
       grant region is smaller than a pitch in one direction, so for most
       grid offsets a second group at each grid point inside the region
       adds no group there.
     - minor
     - The register unit's and the grant unit's regions each get two
       groups placed by region, before the grid.
     - The floorplan check counts the region groups inside each region.
   * - DR-37
     - The sign-off's structure check needs no entry for spares with tied
       inputs. A spare entry under ``[[allow]]`` would be dead in release
       1.4, and in release 1.4.1 it would exempt the very spares that the
       ECO rewires.
     - minor
     - No entry is written.
     - The release 1.4 sign-off at both grades with no ``[[allow]]`` entry
       for spares.
