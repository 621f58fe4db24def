.. ---------------------------------------------------------------------------
.. 38_clock_skew.rst
.. Clock skew at SS traced to the SRAM moves
.. ---------------------------------------------------------------------------

============================================
38 Clock skew at SS and the SRAM clock moves
============================================

Release 1.3 signed off with a ``clk_core`` skew of 66.0 ps at SS, against
41.7 ps in release 1.2.1 and the tree builder's bound of 40 ps
(``clock_max_skew``). The tree stage's clock report read 62.6 ps and the
routed one 64.4 ps. This run traced the spread to its sinks, mended it in
the tree stage and took the result through routing and both ECO rounds. All
runs start from the release 1.3 placement database (build b2cc99b, run 37),
copied into a build folder of its own, with the flow at 1 GHz and 4
threads. The unchanged tree stage on that copy gave the release reports
byte for byte.

1. Cause
========

The tree builder itself balanced the tree to 17.3 ps (329.2 to 346.5 ps),
as in release 1.2.1 (16.8 ps). The spread arose later in the stage. The
clock report of the release 1.3 tree stage reads::

   clock      corner   sinks   mean_ps    min_ps    max_ps   skew_ps
   clk_core   SS        9613     338.2     320.7     383.3      62.6

The earliest sinks are the selector's row words behind
``u_sel.gen_row[15].u_row_gate`` at 320.7 ps, which stay where they are
with or without the fix. The latest are free flip-flops of the shadow
banks, the sequencer and the selector's epoch timer, all behind one
branch. The sink report, new in this run and written here for the release
1.3 tree stage database, gives the path, leaf first (shortened)::

   late9613 u_shd0.sweep_done$_SDFFE_PP0P_/CLK   383.3  clkbuf_leaf_71_clk_core clkbuf_7_7__f_clk_core
            clkbuf_6_7_0_clk_core clkbuf_5_3_0_clk_core clkbuf_4_4__f_clk_core clkbuf_3_3_0_clk_core ...

Gated flip-flops end at 360.9 ps, free ones at 383.3 ps. The grant unit's
registers in the north band arrive between 340.3 and 356.3 ps, so neither
the grant's region nor its new registers set the skew, and ``clk_reg``
spreads 5.6 ps. The scan reorder changes no clock net.

The branch runs east from ``clkbuf_3_3_0`` at x = 170 um to
``clkbuf_4_4__f`` at x = 282 um and back west over three more levels to
the leaves at x = 163 to 169 um, beside the shadow tag SRAMs of bank 0.
The step that clocks SRAMs earlier hung three of those SRAMs on the nets of
that branch::

   cts: sram clock u_shd0.gen_tag\[0\].u_tag_ram.u_macro    1 levels up, input hold at FF +1.6 -> +13.0 ps
   cts: sram clock u_shd0.gen_tag\[2\].u_tag_ram.u_macro    2 levels up, input hold at FF -11.7 -> +22.2 ps
   cts: sram clock u_shd0.gen_tag\[3\].u_tag_ram.u_macro    3 levels up, input hold at FF -38.2 -> +23.5 ps

A moved SRAM buffer stays beside its leaf, so each move hung the whole wire
from the new net's driver to the buffer on a net of the tree.

.. table:: SRAM buffers on the late branch, release 1.3 tree stage

   ================== ========================== ========== ========== ======
   Buffer             Net                        Driver x   Buffer x   Wire
   ================== ========================== ========== ========== ======
   ``clkbuf_sram_18`` ``clknet_6_7_0_clk_core``  260.2 um   163.5 um   97 um
   ``clkbuf_sram_20`` ``clknet_5_3_0_clk_core``  281.3 um   169.3 um   114 um
   ``clkbuf_sram_21`` ``clknet_4_4__f_clk_core`` 281.9 um   169.5 um   113 um
   ================== ========================== ========== ========== ======

Taking the moves back one at a time on the release 1.3 tree, with
placement parasitics, confirms the cause.

.. table:: Register spread at SS with moves taken back, release 1.3 tree

   ==================================== ============
   Moves taken back                     Spread, ps
   ==================================== ============
   none                                 62.6
   ``clkbuf_sram_18`` alone             53.0
   ``clkbuf_sram_21`` alone             49.5
   ``clkbuf_sram_20`` alone             45.0
   all 24 moved buffers                 21.4
   all, release 1.2.1 tree              20.7 (from 40.1)
   ==================================== ============

Release 1.2.1 carried the same fault at a smaller size. The moves also
feed on each other. A move slows every SRAM buffer hung below the loaded
net, so a macro judged after its neighbour's move reads worse hold and
moves further. Tag 3 of bank 0 read -38.2 ps after tags 0 to 2 had moved,
and -19.9 ps when every macro is judged before any move.

2. Fix
======

``flow/cts.tcl`` now reads the arrival of every register clock pin at SS
before the moves, and after each trial move again for the registers below
the loaded net. A move is taken back when it takes the spread past
``sram_skew_limit``, which ``flow/settings.tcl`` sets to the tree builder's
bound, as it is taken back when the input setup falls under the guard.
Every macro is judged before any move, and the macros then move one level
a round, the worst hold first, so that no macro spends the spread on a third
level while another has not had its first. On the release 1.3 placement the
stage refused three levels::

   cts: register spread at SS before the SRAM moves 21.1 ps, limit 40.0 ps
   cts: sram clock u_shd0.gen_tag\[3\].u_tag_ram.u_macro    1 levels up, input hold at FF -19.9 -> -6.0 ps,
        input setup at SS +144.4 -> +119.7 ps, next level refused at spread 49.3 ps
   cts: sram clock u_shd0.gen_tag\[2\].u_tag_ram.u_macro    1 levels up, ..., next level refused at spread 49.4 ps
   cts: sram clock gen_hist\[7\].u_hist.u_ram.u_macro       0 levels up, ..., next level refused at spread 40.4 ps
   cts: register spread at SS after the SRAM moves 34.7 ps

The stage also writes ``sinks.rpt`` with its 25 earliest and latest
register sinks and the buffers and gates of each clock path
(``flow/clock_report.tcl``). The clock report of the release tree stays the
same byte for byte under the new procedures, and the sink report stops with
an error on a clock that reaches no register.

3. Results
==========

.. table:: Release 1.3 flow against the fix, same placement, 1 GHz

   ====================================== ============== ==============
   Figure                                 Release 1.3    Fix
   ====================================== ============== ==============
   **Tree stage, placement parasitics**
   register spread at SS                  62.6 ps        35.5 ps
   register spread at FF                  39.9 ps        30.3 ps
   mean, latest arrival at SS             338.2, 383.3   334.3, 356.1
   setup WNS at SS, TNS                   +25.7 ps, 0    +29.0 ps, 0
   hold WNS at FF, not yet repaired       -38.3 ps       -30.4 ps
   SRAMs clocked earlier, levels          17, 28         17, 26
   tree and SRAM clock buffers            419 + 32       419 + 32
   cells, of them buffers                 49,497, 3,078  49,627, 3,111
   **Routed, extracted**
   register spread at SS                  64.4 ps        38.9 ps
   register spread at FF                  39.2 ps        29.9 ps
   setup WNS at SS                        +44.1 ps       +27.7 ps
   hold ends under the 5 ps margin        236            204
   hold buffers                           344            308
   setup WNS at SS after the ECO          +10.3 ps       +27.7 ps
   cells after both ECO rounds            49,765         49,807
   gated flops from their feeders         -50.1 ps       -30.3 ps
   ====================================== ============== ==============

Of the hold buffers, the SRAM inputs took 63 in release 1.3 and 14 now,
the lane capture flip-flops 186 and 208, and the rest 95 and 86. The lane
increase was not traced. Their input hold counts from the mean register
arrival, which fell 1.7 ps at FF after routing. The gated flops' figure of
release 1.3 comes from its final layout and that of the fix from the layout
after the shift ECO, each within the spread of its ungated sinks. The shift
round had nothing to repair in either layout. ``scripts/check_clock.py``
passes on the three clock reports of the fix at both grades.

The sign-off judged the layout after the shift ECO at 1 GHz
(``signoff run signoff/tpe_1000.toml -D layout=eco/shift --only
slack,clocks``)::

   PASS  slack        42 of 42 items passed, 662 s
   PASS  clocks       16 of 16 items passed, 1419 s
   figures: period_ns=1 setup_slack_ns=0.040532 hold_slack_ns=0.002752

The same two checks on the release 1.3 layout after its shift ECO, copied
into the build folder, passed as well. Both layouts are judged before the
recovery stage.

.. table:: Sign-off at 1 GHz, layout after the shift ECO

   ================================== ============== ==============
   Figure                             Release 1.3    Fix
   ================================== ============== ==============
   clock skew                         66.0 ps        41.4 ps
   mean clock arrival at SS           309.9 ps       305.8 ps
   port flip-flops from the mean, SS  20.3 ps        16.8 ps
   clock slew at TT                   33.0 ps        32.6 ps
   setup at SS                        +21.6 ps       +40.5 ps
   hold at FF                         +1.5 ps        +2.8 ps
   ================================== ============== ==============

The limit was chosen from the trials below, each a whole tree stage,
routing and ECO on the same placement. The hold buffers swing with which
tracker macro gets its levels, not with the limit.

.. table:: Limit trials

   ===================== ======= ========== ============ ==============
   Moves                 Limit   Tree, ps   Routed, ps   Hold buffers
   ===================== ======= ========== ============ ==============
   each macro in turn    30 ps   30.1       33.7         435
   each macro in turn    35 ps   35.0       40.6         356
   each macro in turn    40 ps   40.1       44.2         422
   one level a round     35 ps   34.4       42.3         487
   one level a round     38 ps   35.5       38.9         308
   one level a round     40 ps   35.5       38.9         308
   one level a round     45 ps   40.2       39.1         312
   ===================== ======= ========== ============ ==============

At 35 ps a round the tracker 0 macros kept one level each and their inputs
took 195 buffers. From 38 to 45 ps the layouts took 308 to 312.

4. Other fixes tried
====================

These ran in a session on the release 1.3 tree stage database, or on its
placement, with placement parasitics, and were not taken.

* With each moved buffer placed beside the nearest pin of its new net, so
  that the long wire is the SRAM's own, the spread fell to 39.4 ps, but the
  SRAM clock pins read up to 505 ps of slew at SS, against the macros'
  limit of 227 ps.
  Placement parasitics overstate these slews (212 ps on the release tree,
  122 ps once routed), but not by that much.
* The layout tool's own repair of a standing tree, with the SRAM clock pins
  taken off during it, reached 31.6 ps at best. It delayed the rest of the
  tree by 18.6 ps, and the worst hold fell to -54.4 ps against -38.3 ps.
* With the SRAM clock pins left on the tree, and built early by the tree
  builder from latency goals read after a first build, the registers
  spread 13.4 ps, but the insertion delay grew by 72 ps and the tree took
  726 clock buffers against 519.
  The ten histogram and resident macros fell to -9.6 to -20.2 ps of input
  hold at FF, which points to clock paths that part from their flip-flops'
  high in the tree. This was not traced further.

The last trial also showed that the tree builder now clocks SRAM pins left
on the tree within -8.2 to +17.8 ps of the register mean, so the reason
that the tree stage gave for taking them off, a macro tree of their own
clocked well before the flip-flops, no longer holds. They stay off, because
the moves need a buffer of their own for each pin.

5. Not run or not checked
=========================

* The recovery stage, the GDS and every sign-off check but slack and clocks
  were not run on the fix, nor the 850 MHz configuration.
* The sign-off still reads 41.4 ps, 1.4 ps over the bound. The tree stage
  reads 35.5 ps and routing adds 3.4 ps. A tighter limit cost the tracker
  macros their levels (the 35 ps rows above).
* Every trial used one placement. The limit was chosen from the same runs
  that it is judged by, and the hold buffer count moved by 179 over limits
  5 ps apart.
* The Otsego-TPE specification, section 13, does not yet state the spread
  limit or the order of the moves.
* The lane capture flip-flops' 22 extra hold buffers were not traced.
