.. ---------------------------------------------------------------------------
.. 22_eco_limit.rst
.. Attempts at the release 1.1 demotion limit ECO
.. ---------------------------------------------------------------------------

============================================
22 Demotion limit ECO, attempts 1 to 17
============================================

1. Runs
=======

Each attempt ran the ECO stage (``flow/eco_limit.tcl``) on the routed
release 1.0.1 database of fbfd944, and from attempt 3 on also the repair
rounds of the touched paths (``flow/eco_touched.tcl``), on four threads.
The figures are the layout tool's own timing after extraction, which read
setup +47.2 ps and hold +13.1 ps on release 1.0.1 itself, about 12 ps below
the sign-off setup of that layout. All attempts but 14 were development runs
on the working tree and are not kept. Attempts 6 and 12 were stopped by
hand before their figures, because a fix for them was found first. The table
gives each of the others.

.. table:: ECO attempts

   ======= ============================================= ============ ============ ======================================
   Attempt Change                                        Setup before Setup, hold  Outcome
                                                         repair (ps)  after (ps)
   ======= ============================================= ============ ============ ======================================
   1       first added logic, mapped at 1,176 ps         -447.2       not run      16-bit compares in ripple chains
                                                                                   behind the epoch pulse's long wire
   2       logic mapped at 850 ps                        -137.4       not run      count mux behind the late grant
   3       count fed from the build register             -115.7       -34.8, 7.7   read data gate far from its flop;
                                                                                   35 flops on one clock leaf
   4       flops spread over clock leaves, 650 ps map    -83.6        -30.4, 11.0  read multiplexer still slowed
   5       added gates replace the read data inverters   -89.3        +9.8, 11.5   compares over the register bus
   7       write data registered in the demotion unit    -248.3       not run      strobe from the register unit muxed
                                                                                   the compare operands across the block
   8       write strobe registered there too             -568.0       not run      added cells spread by four placement
                                                                                   passes
   9       placement passes until the places settle      -1.1         +47.2, 7.0   hold of old paths under loaded leaves
   10      flops on leaf buffers of their own, hold      -12.9        +47.2, 13.1  equivalence failed on 18 registers:
           repair on data pins under the loaded clock                              ``16'(~x)`` widens before inverting
   11      epoch pulse rebuilt from the excess bus       -163.8       -17.5, 11.2  excess bus 205 um in attempt 10;
                                                                                   read gate pulled off its flop
   13      cast fixed, gates on moved pins anchored      -60.0        +20.5, 4.7   grant tap slowed by the new loads;
                                                                                   five leaf buffers load the parent
   14      grant tap buffered, one BUFx8 leaf            -165.5       +46.3, 13.1  excess bus 211 um; 10 old cells
                                                                                   shifted a site by the repair
   15      epoch pulse register beside the excess        -51.2        +31.3, 13.1  the register pulled the logic after it
           register
   16      held cells locked through the repair          -51.2        +31.1, 13.1  as 15
   17      the epoch pulse register pulls no other cell  -257.9       +36.9, 13.1  kept: bus plan passes, excess 79 um
   ======= ============================================= ============ ============ ======================================

2. Causes and fixes
===================

The limit logic hangs on the grant, which the release margin already binds.
The first attempts followed the RTL's plain structure, and synthesis,
seeing only ideal wires, shared one comparator behind the write strobe and
the epoch pulse, both of which came from far across the block. The
working fixes were in the RTL and in the ECO's placement:

* The count register takes the grant one cycle late from the build register,
  so only the final select of "reached next" waits for the grant.
* The demotion unit registers the write strobe and data and rebuilds the
  epoch pulse from the excess of region 63, so every compare starts from its
  own registers (specification, section 15.1).
* The gate that drives a moved data pin sits beside that pin's flop, and the
  inverter that drove it goes, so the old read-data and scan-enable paths
  gain no wire or stage.
* The added flops have their own leaf buffer. On old leaves their load moved
  the clock of old flops by a few ps, and hold of untouched paths in the
  resident unit fell from 13.1 to 4.6 ps.

Attempt 10's layout was also run through the sign-off command's logic,
timing, layout and deck groups. Its equivalence check found 18 registers of
the demotion unit whose next state differed from the resynthesized RTL. The
cause was ``16'(~build_valid_n)`` in the added logic, which widens the bit
before it inverts it. Frozen, placement, grid, crossings, parasitics,
electrical, slack, corners, LVS, routing, macros and power passed on that
layout, and the run was stopped in DRC.

Attempt 14 was built by ``make release11`` at commit af50c06 and run through
the sign-off command's frozen, equivalence, RTL, bench, gate simulation and
slack checks. Equivalence, RTL, bench and slack passed, with setup +43.0 ps
at SS and hold +12.2 ps at FF, against +46.3 ps in the layout tool. The
frozen check failed: the repair had shifted 10 old cells by one site, and
the epoch pulse register was missing from the exceptions. The bus plan check
failed on the excess bus, 211 um from the selector's excess register to the
rebuilt epoch pulse register. Attempts 15 to 17 fixed both.

The worst paths of every attempt from 9 on run from the tracker's meta
macro through the grant to the grant enable, the reached flag and the scan
enable, because the limit hangs on the grant path. The grant reaches the
command build register's data gate about 200 ps before the end of the
cycle, and the limit adds two gates after it. A single-gate select was
tried in synthesis and still mapped to two gates, because the kit has no
fast two-input multiplexer.

3. Kept
=======

Attempt 17 is the ECO of release 1.1, built by ``make release11`` at commit
a7ba183. Its figures from the sign-off run are in run 23.
