.. ---------------------------------------------------------------------------
.. 26_hold_causes.rst
.. Hold misses by class and their causes
.. ---------------------------------------------------------------------------

=====================================
26 Hold misses by class, at the cause
=====================================

Release 1.1.1 carries 5,550 hold buffers (run 25). The clock tree, routing
and mission ECO stages each repaired hold to 10 ps beyond the 8 ps
uncertainty, and the layout tool's repair also padded ends that already met
that margin. In this run hold repair left the tree and routing stages, the
routed layout's FF hold misses were read by class before any buffer went
in (``make hold-classes``), and each class was mended at its cause. All
slacks below are the layout tool's, after extraction of the routed layout.
Every trial has a line in ``runs/runs.csv``.

1. The repair margin
====================

``flow/hold_report.tcl`` wrote the layout tool's hold slack of every
endpoint of the two routed layouts of run 24, and ``scripts/hold_margin.py``
compared it with the sign-off's own table of the same layout, endpoint by
endpoint, over the endpoints whose sign-off slack lies under 30 ps::

   layout         endpoints compared  worst ps  mean ps  worst endpoint
   1.0.1-func         21272     9371     +4.43    +0.45  u_sel.epoch_timer[9]$_SDFFE_PP0P_/SI
   1.1.1-func         21378     9392     +4.26    +0.46  u_sel.epoch_timer[9]$_SDFFE_PP0P_/SI
   1.0.1-shift        21273     9371     +4.43    +0.45  u_sel.epoch_timer[9]$_SDFFE_PP0P_/SI
   1.1.1-shift        21379     9392     +4.26    +0.46  u_sel.epoch_timer[9]$_SDFFE_PP0P_/SI
   layout tool at most +4.43 ps more optimistic than the sign-off at FF; margin 5 ps

The repair margin is therefore 5 ps at FF, on top of the constraints' 8 ps
uncertainty. The script fails on a table without hold rows and on a layout
report that misses sign-off endpoints.

2. Classes before the fix
=========================

On the release 1.2 RTL (commit ac3fcca), placed as the flow places it, with
the tree built and the layout routed but with the SRAM clocks left beside
their nearest leaf and the chains in their placement order, the FF misses
were these (the same in both modes, because the scan links are timed in
both)::

   class                                               func    worst     shift    worst
   flip-flop to SRAM input                              166    -41.3       166    -41.3
   flip-flop to flip-flop, no logic, scan input          84    -12.8        84    -12.8
   flip-flop to flip-flop, no logic, data input           0     +0.0         0     +0.0
   between the two clocks                                 0     +0.0         0     +0.0
   from an input port                                    86    -26.3        86    -26.3
   func sram_input: -41.3 ps u_trk1.tail[0][26]$_SDFFE_PP1P_/QN -> u_trk1.u_meta_ram.u_macro/addr_in[7]
   func direct_scan: -12.8 ps u_regs.epoch_length[5]$_SDFFE_PP0P_/QN -> u_regs.demote_seen$_SDFF_PP0_/SI

Under the 5 ps margin there were 857 ends: 233 SRAM inputs, 513 scan links
and 111 port inputs. No cross-clock scan link missed, because the one chain
that enters ``clk_reg`` does so through its lockup latch. No mission path
from flip-flop to flip-flop without logic missed.

3. Causes and fixes
===================

**SRAM inputs.** Each SRAM clock pin was hung on a buffer beside its nearest
register leaf, driven from that leaf's parent. The tracker meta macro of
bank 1 was clocked at 228 ps at FF, while the gated tail registers that
write it arrive at 185 to 200 ps, so a 50 ps input hold that does not shrink
at FF was missed through two gates. The fix clocks such a macro from a net
higher in the tree, one level at a time, until its inputs hold 10 ps at FF,
while its flip-flop input paths keep the setup guard at SS, both pins of a
register file together. It runs after the tree's setup repair and leaves
out a macro's own read-to-write paths. The first trial judged the guard
before that repair and on every input path, and moved neither meta macro:
placement parasitics read their flip-flop input paths at +2.7 and +44.3 ps,
where the routed layout of the same netlist has +124.0 and +116.1 ps. The
guard is therefore the setup goal less 50 ps on placement parasitics. Twenty
SRAMs moved up one to three levels.

**Scan links.** The chains were stitched by location after the first
placement, long before the tree, so a link often joined flip-flops of two
leaves. After the tree, each chain's core-clock part is reordered so that
the flip-flops of one leaf follow each other, with the last flip-flop and
the chain's ends kept. Links between leaves fell from 3,848 to 531.

**Port inputs.** These inputs have a minimum input delay of 0 at the mean
clock arrival, and their capture flip-flops are port flip-flops, which must
stay within 58.8 ps of that mean. They are not a cause that the layout can
mend, so they take hold buffers, each named with its path.

4. After the fix
================

The same RTL with both fixes (commit e6d0eae) gave::

   class                                               func    worst     shift    worst
   flip-flop to SRAM input                               22    -17.4        22    -17.4
   flip-flop to flip-flop, no logic, scan input          12    -11.4        12    -11.4
   from an input port                                    86    -22.9        86    -22.9
   func sram_input: -17.4 ps u_trk0.tail[1][5]$_SDFFE_PP0P_/QN -> u_trk0.u_meta_ram.u_macro/wd_in[5]

The repair round after routing found 191 ends under the margin and added
285 hold buffers, each written to ``hold_buffers.rpt`` with the path that
misses without it. None lies on a path under the setup guard. The shift
round found nothing to repair.

.. table:: Hold before and after the fix, release 1.2 RTL

   ============================== =============== ==============
   Figure                         Before the fix  After the fix
   ============================== =============== ==============
   FF misses, SRAM inputs         166             22
   FF misses, scan links          84              12
   FF misses, port inputs         86              86
   ends under the 5 ps margin     857             191
   setup at SS after routing      +47.1 ps        +43.5 ps
   hold buffers in the layout     ---             285
   setup at SS after the repair   ---             +39.7 ps
   ============================== =============== ==============

Of the 285 buffers, 164 sit on the lanes' capture inputs, 64 on the tracker
meta macros' inputs, and the rest on scan links and other SRAM inputs. On
the rolled-in RTL without the gates, the flow of release 1.1.1 had put about
5,400 hold buffers into the layout, and setup at SS fell from +58.8 to
+22.8 ps in the layout tool.

5. On the release layout
========================

The layouts above were floorplanned from the gated netlist's own cell
area, which grew the die to 306.02 by 236.52 um, and their pins were
placed anew. The outline is now held at release 1.0.1's 859 rows by 5,584
sites (commit b16a8cf), and every pin stands where release 1.0.1 placed it
(commit 68e4bf2). On that floorplan the classes were read before the fix
(SRAM clocks left beside their leaf, chains in placement order) and on the
release layout of run 29 (clean checkout of 68e4bf2), where the SRAM clock
guard on placement parasitics is the setup goal less 75 ps::

   before the fix                                      func    worst
   flip-flop to SRAM input                              193    -24.2
   flip-flop to flip-flop, no logic, scan input         170    -13.1
   from an input port                                    91    -26.2
   func sram_input: -24.2 ps u_trk0.tail[0][5]$_SDFFE_PP0P_/QN -> u_trk0.u_meta_ram.u_macro/wd_in[5]
   after the fix (release layout)
   flip-flop to SRAM input                                3     -2.9
   flip-flop to flip-flop, no logic, scan input          18     -9.0
   from an input port                                    91    -23.8
   func sram_input: -2.9 ps u_shd0.probe_set[6]$_DFF_P_/QN -> u_shd0.u_lru_ram.u_macro/addr_in[6]

.. table:: Hold before and after the fix, release 1.2 layout

   ============================== =============== ==============
   Figure                         Before the fix  After the fix
   ============================== =============== ==============
   FF misses, SRAM inputs         193             3
   FF misses, scan links          170             18
   FF misses, port inputs         91              91
   ends under the 5 ps margin     1,048           169
   links between leaves           3,747           510
   SRAMs clocked earlier          0               18
   setup at SS after routing      +71.3 ps        +30.0 ps
   hold buffers in the layout     ---             248
   setup at SS after the repair   ---             +30.0 ps
   ============================== =============== ==============

The earlier SRAM clocks cost setup on the macros' input paths, which the
routed layout reads at +30.0 ps at SS in the layout tool (+40 ps or more at
sign-off, run 29), above the goal. In the trials on the earlier pin
placement the tracker meta macros kept most of the SRAM-input misses,
because the grant paths into their inputs limit how far their clock can
move: there the layout took 469 hold buffers with the guard at the setup
goal less 75 ps, and 642 at less 50 ps (``runs/runs.csv``). The setup
repair of the layout tool also inserts hold buffers, which the placement,
tree and routing stages now take out again, so every hold buffer comes
from the one named repair round.

6. Not checked
==============

* The margin rests on two layouts whose hold repair ran at 10 ps. The
  tool's optimism on the new layout is read again at sign-off (run 27).
* The SRAM move is judged on placement parasitics with an offset measured
  on one netlist.
* Port-input hold takes buffers. Clocking the capture flip-flops earlier
  would move them against the port skew limit and the west budget and was
  not tried.
