.. ---------------------------------------------------------------------------
.. 39_layout_14.rst
.. Release 1.4 development layout with spare cells
.. ---------------------------------------------------------------------------

=================================================
39 Release 1.4 layout with spares and revision
=================================================

The first release 1.4 layout ran the whole flow at 1 GHz in the development
build on the RTL with the revision wrapper (commit 770d7b4) and the spare
stage (commit 56e2be2), with the recovery guard of release 1.3 (35 ps) and
the tree stage of release 1.3. It decided the recovery guard, and it showed
the chain check's gap on clock inverters.

1. Revision field and spare stage
=================================

Synthesis kept the eight tie cells and the four read multiplexer inputs on
their nets (34,632.17 um2 against 34,628.15 um2). Global placement then
dropped the open tie cell of each bit, which drives nothing. Made
dont_touch at the floorplan, the cells stopped global placement instead::

   [ERROR ODB-0362] Attempt to destroy dont_touch instance u_regs.u_metal_rev.g_bit\[0\].u_low

The spare stage therefore puts the open cell of each bit back under its
netlist name on the bit's net, which placement keeps, and makes all eight
dont_touch and fixed beside the four cells that read them::

   spare: revision cell u_regs.u_metal_rev.g_bit\[0\].u_low put back
   spare: revision cells at (216.27, 67.77), 4 loads
   spare: 41 groups, 738 cells, 90.26 um2, farthest mesh point 36.58 um from a group

Of the 41 groups, 4 are region groups, 36 grid groups and 1 a channel
group in the histogram channel, whose grid point fell on the macros. A
first layout left the pdn and later stages unrun after a dont_touch change,
because their stamps read only the DEF of the stage before, which does not
hold dont_touch. Each stamp now also takes the stamp of the stage before.

The floorplan check on the final database of this build::

   PASS 1 final: 738 spares and 8 revision ties as in the spare stage
   PASS 2 flops: 82 spare flip-flops off the clock and scan nets, CLK, SE, SI tied, QN open
   PASS 4 reach: 37.73 um from load_slew13989 to spare_g005, at most 40 um, over 50432 logic cells
   PASS 6 share: 738 spares of 51170 placed cells, 1.442%, at most 2%, 41 groups

The chain check of the same database failed::

   fail: chain 4 forks or stops after 776 flops (0 scan loads)

The setup repair had put a CKINVDCx20 on the scan path from
``u_regs.core_addr[1]``, and the chain checks of the floorplan check and
the shift simulation knew only cells named BUF, INV and HB. Both now pass
through clock inverters too, and the chains are whole (8 of 1,212).

2. Stage figures
================

The table compares the stages with those of release 1.3 (run 36), at
1 GHz, in ps. Place and tree read placement parasitics with ideal and
propagated clocks, the later stages the layout tool's extraction.

.. table:: Release 1.4 development layout against release 1.3

   ========================== ================ ================
   Stage                      1.3              1.4
   ========================== ================ ================
   placement, setup           +41.7            -23.2
   tree, setup and hold       +25.7, -38.3     +3.8, -39.5
   routing, setup and hold    +44.1, -19.1     +50.6, -37.8
   hold repair, buffers       344, setup +10.3 327, setup +18.0
   recovery, leakage at SS    405.1 to 359.8   427.5 to 371.3
                              uW               uW
   ========================== ================ ================

The placement stage misses on the loop from the tracker 1 meta macro's read
data to its own chip enable (-23.2 ps with ideal clocks), which the tree
stage's SRAM clock move closes, as in earlier releases. The router left no
violation.

The sign-off at 1 GHz on this layout, with the checks that the spares could
break (``--only slack,electrical,structure,constrained,clocks``), passed
all five::

   PASS  structure    7 of 7 items passed, 61 s
   PASS  electrical   13 of 13 items passed, 812 s
   PASS  slack        42 of 42 items passed, 814 s
   PASS  constrained  19 of 19 items passed, 1672 s
   PASS  clocks       16 of 16 items passed, 1672 s
   figures: period_ns=1 setup_slack_ns=0.022466 hold_slack_ns=0.002538 timed_endpoints=43286

The structure check passed with no ``[[allow]]`` entry for spares, and the
constraint and clock checks with the spare flip-flops' clock pins on tie
nets.

3. Recovery guard
=================

``make recovery-guard`` compares the layout tool's setup slack at SS on the
recovered layout with the sign-off's on every setup endpoint of both modes.
On this layout the tool is optimistic by at most 11.7 ps::

   largest optimism     +11.70 ps, func u_regs.held_wdata[9]$_DFFE_PP_/SI (tool 692.45 ps, sign-off 680.74 ps)
   derived guard        12 ps = goal 0 + optimism rounded up 12 + margin 0

On the release 1.3 layout the same comparison gives 20.2 ps, at an input
port path to a scan flip-flop, and with the sign-off's parasitics read into
the layout tool the difference falls to 0.5 ps, so all of it comes from the
layout tool's extraction. The guard follows the rule of the hold margin,
the largest optimism over the last two routed layouts rounded up, 21 ps in
place of release 1.2's 35 ps. Recovery at 21 ps on the same input layout
took leakage at SS from 427.5 to 366.3 uW (371.3 uW at 35 ps), with the
layout tool's setup at +18.3 ps.

4. Clock tree
=============

The tree's register arrivals at SS spread over 66 ps in release 1.3 because
the tree stage's SRAM clock moves hang the wire from a higher net's driver
to the SRAM clock buffer on that net, and every register below it arrives
later (run 38). The tree stage now takes back a move that widens the
spread past the tree builder's 40 ps. On the placement of this build the
spread at SS is 27.0 ps before the moves and 34.9 ps after, and setup
after the tree +5.5 ps (was +3.8 ps)::

   cts: register spread at SS before the SRAM moves 27.0 ps, limit 40.0 ps
   cts: register spread at SS after the SRAM moves 34.9 ps

5. Power with demotion
======================

``make power-demotion`` ran the sign-off's power check with the activity of
the ``limit_epoch`` run at both grades on the release 1.3 build, beside its
release runs on the workload (Otsego-TPE specification, section 13.1).

.. table:: Standard-cell power on the release 1.3 build, estimate

   ======= ============= ========= ========= ==============
   Grade   Run           Total     Macros    Standard cells
                         (mW)      (mW)      (mW)
   ======= ============= ========= ========= ==============
   850 MHz workload        148.170   138.235          9.935
   850 MHz limit_epoch     143.693   137.473          6.221
   1 GHz   workload        163.290   151.275         12.015
   1 GHz   limit_epoch     157.616   150.385          7.231
   ======= ============= ========= ========= ==============

The grant unit's excess and limit gates and the queue's store gate open in
3.1, 1.4 and 1.6% of the cycles of ``limit_epoch``, against none in the
workload. Its traffic is sparse, so it draws less power than the workload.

6. Not run or not checked
=========================

* The whole sign-off did not run on this layout. Release 1.4 is signed off
  on a clean checkout (run 40).
* The recovery guard was derived once on each of two layouts. A guard
  derived on the layout that it then recovers is checked only after the
  recovery, by ``make recovery-guard`` on the new layout.
* At 850 MHz the enable probe counted 29 clearing trials in the demotion
  run, where the sign-off's bench run counts 25. The cause was not traced.
