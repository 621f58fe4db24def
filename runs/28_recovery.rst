.. ---------------------------------------------------------------------------
.. 28_recovery.rst
.. Leakage and size recovery on the release 1.2 layout
.. ---------------------------------------------------------------------------

=================================================
28 Leakage and size recovery, release 1.2 layout
=================================================

The recovery stage (``flow/recover.tcl``, ``make recover``) runs on the
routed database after the hold repair rounds. It swaps cells whose worst
path keeps 60 ps of setup at SS from LVT to RVT of the same footprint, and
downsizes such cells where their routes stay clear of clock nets and of
paths under 80 ps, in batches of 2,000 cells, largest slack first. After
each batch it times setup at SS and hold at FF and SS again in both modes,
and puts cells back until no swapped cell is under the guard, no setup end
under the guard or hold end under the 5 ps margin is worse than at the
start, and no slew, capacitance or fanout limit is newly crossed. Clock
network cells, clock gates, the port flip-flops and every cell on a port
net, all flip-flops, the lockup latch and the macros are held (DR-24).

1. Values
=========

The guard of 60 ps comes from the grant path into ``u_dem.build_valid``,
which the layout tool read 17 ps above the sign-off on the release 1.0.1
database: at a 40 ps guard it would land near 23 ps at sign-off, under the
goal, for about 1% more leakage. Batches of 1,000 gained 1.3 uW more and
took 29 s longer. Downsizing without the route rule moved 4,453 cells but
coupled rerouted wires into their neighbours and cost a macro write path
16 ps and some hold ends up to 16 ps, so only cells away from clock nets
and near-critical nets are downsized. On the release 1.0.1 database the
stage cut standard-cell leakage at SS by 10.2% with the flip-flops held,
and by 62.5% with the non-port flip-flops on RVT as well, which kept hold
at FF at +13.0 ps in the sign-off. The flow's cell rules keep flip-flops
on LVT, so the release holds them.

2. Release 1.2
==============

On the layout of run 29 (commit 68e4bf2, clean checkout), the stage ran in
150 s::

   batch phase  tried   kept put_back    setup    setup     hold     hold  leakage  leakage
                                       func_SS shift_SS  func_FF  func_SS   before    after
       - start      -      -        -     30.0   1037.9      5.2     22.3    407.9    407.9
       1 size      62     62        0     30.0   1037.9      5.2     22.3    407.9    407.8
       2 vt      2000   1981       19     30.0   1037.9      5.2     22.3    407.8    396.5
       6 vt      2000   1065      935     30.3   1037.9      5.2     22.3    347.1    338.2
       7 vt       750     88      662     30.3   1037.9      5.2     22.3    338.2    337.5
       - final      -      -        -     30.3   1037.9      5.2     22.3    407.9    337.5

.. table:: Recovery on the release 1.2 layout, layout tool's figures

   ============================= ==================== ====================
   Figure                        Before               After
   ============================= ==================== ====================
   cells swapped to RVT          ---                  8,808
   cells downsized               ---                  62
   nets rerouted                 ---                  130
   standard-cell leakage at SS   407.9 uW             337.5 uW (-17.2%)
   cell area                     7,646.90 um2         7,645.96 um2
   setup at SS, func / shift     +30.0 / +1,037.9 ps  +30.3 / +1,037.9 ps
   hold at FF / SS               +5.2 / +22.3 ps      +5.2 / +22.3 ps
   hold buffers                  248                  248 (none added)
   ============================= ==================== ====================

The hold reports at FF and SS after the last batch are
``build/recover/hold_FF.rpt`` and ``hold_SS.rpt``. The sign-off figures of
the recovered layout are those of run 29.

3. Not checked
==============

* The flip-flops stay on LVT, which leaves most of the remaining leakage.
* A later version of the stage, which starts its hold repair only where
  its own swaps pull an end under the margin, was not run on the release
  layout and is not part of the release; the release's stage ran its hold
  repair and added no buffer.
* The stage's timing of both modes in one session is verified in the
  layout tool only.
