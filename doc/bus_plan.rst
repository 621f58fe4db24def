.. ---------------------------------------------------------------------------
.. bus_plan.rst
.. Bus plan of the tier placement engine
.. ---------------------------------------------------------------------------

==============================
Otsego-TPE bus plan
==============================

1. Design
=========

The block is flat, so a bus is not a set of named nets. A bus is every path
from a driving register to a register of another unit that it feeds, through
any logic and repeaters between them. Its ends are given by the instance
names of the registers and macros at both ends, which synthesis keeps (for
example ``u_arb.acc_row[3]`` or ``u_trk0.u_tag_ram.u_macro``). The
combinational cells between them have generated names and are found by
tracing.

The floorplan places the units in columns from west to east, around the
macros of the Otsego-TPE specification, section 11. The planned places that
set the bus lengths are listed below, in die coordinates. The placement
holds every unit of the table at its place by a region during global
placement, except the register port and the sequencer, which follow their
pins in the south band.

.. table:: Planned places

   ====================================== ============== ==============
   Units                                  x (um)         y (um)
   ====================================== ============== ==============
   lane capture flops, at the west pins   2 to 6         2 to 234
   lane queues, arbiter, in-flight counts 6 to 21        2 to 234
   register port, sequencer               22 to 136      2 to 52
   tracker bank 0 and 1 channels          43 to 57,      58 to 212
                                          102 to 116
   shadow bank 0 and 1 channels           157 to 173,    2 to 217
                                          210 to 226
   histogram column and its pins          255 to 280     78 to 222
   selector, histogram banks              244 to 300     57 to 234
   resident counts, demotion              244 to 300     2 to 57
   grant unit, in the north band          57 to 102      212 to 234
   ====================================== ============== ==============

The east strip is split about 20 um below the histogram column. Held in the
whole strip, the selector spread from end to end, and its clear bus ran
193 um. Left free, the demotion unit and the resident counts moved out of
the strip, so the excess bus ran 162 um (run 16).

A bus length is the Manhattan distance from its driving registers to the
farthest receiving pin, along the columns. It includes the run along a
channel, because the bank logic fills its channel from end to end and no
region holds the receiving registers at the channel mouth.

The span of a bus as built may exceed its planned length by at most 20%.
Beyond that, a leg can pass its layer's repeater pitch where the plan has
no repeater, and the slack of section 3 no longer holds. A shorter span
only adds slack.

2. Layers and repeaters
=======================

Macros obstruct M1 to M4, and signals stop at M7, so a wire that crosses a
macro column runs east-west on M6 and north-south on M5 or M7. Inside the
channels and the bands every signal layer from M2 to M7 is open, and the
router picks the layer. The flow sets no layer per bus, and only gives M6 a
smaller global-routing adjustment so that it keeps tracks for the buses.

The repeater pitch follows from the wire RC of each layer and the drive of a
BUFx4 (RVT) at SS. Its Liberty tables give a drive resistance R of 1.46 kOhm
(the mean of rise and fall between 11.5 fF and 46.1 fF at 20 ps input slew),
an intrinsic delay d of 40.5 ps and an input capacitance of 0.51 fF. The
delay-optimal distance between repeaters on a wire with resistance r and
capacitance c per um is sqrt(2 (d + R C\ :sub:`in`) / (r c)). The table
gives this pitch for the three layers above the macros, with the platform's
per-layer RC that the flow also uses for its estimates.

.. table:: Repeater pitch at SS

   ===== ========== ========== ============
   Layer r (Ohm/um) c (fF/um)  Pitch (um)
   ===== ========== ========== ============
   M5    19.3       0.172      158
   M6    11.9       0.176      199
   M7    12.5       0.147      212
   ===== ========== ========== ============

A leg shorter than its layer's pitch needs no repeater for delay, and a
longer leg gets one repeater per pitch. An unbuffered 250 um run on M6 adds
about 115 ps to a BUFx4's own delay, and the same run cut in two by one
repeater adds about 130 ps, so a repeater pays only on a leg that is longer
than the pitch. The slew at the far end of an unbuffered leg stays under
the library's 320 ps limit up to about 500 um. Buffers that the repair steps
insert for fan-out, slew or hold are allowed anywhere on a bus and are
counted as built.

3. Buses
========

Every bus longer than 100 um is listed below with its ends, and so is the
excess bus, which is planned at 100 um. The bit count is
the width at the unit ports in the RTL. A pattern matches instance names
with ``*`` as the only wildcard, and the receiving side never includes the
driving register's own unit.

.. table:: Bus ends

   =================== ==== ====================================== ==========================================
   Bus                 Bits Driving instances                      Receiving instances
   =================== ==== ====================================== ==========================================
   lane heads          116  ``u_lane0.*`` ``u_lane1.*``            ``u_arb.*`` ``u_lane0.*`` ``u_lane1.*``
   tracker access      50   ``u_arb.acc_*``                        ``u_trk0.*`` ``u_trk1.*``
   tracker room        2    ``u_trk0.*`` ``u_trk1.*``              ``u_arb.*`` ``u_lane0.*`` ``u_lane1.*``
   sampled access      41   ``u_arb.shd_*``                        ``u_shd0.*`` ``u_shd1.*``
   bucket update       24   ``u_shd0.upd_*`` ``u_shd1.upd_*``      ``gen_hist[*].u_hist.*``
   histogram done      8    ``gen_hist[*].u_hist.*``               ``u_arb.*``
   selector window     16   ``u_sel.*`` ``u_arb.*``                ``u_arb.*`` ``u_sel.*``
   histogram clear     535  ``u_sel.*`` ``gen_hist[*].u_hist.*``   ``gen_hist[*].u_hist.*`` ``u_sel.*``
   demotion request    84   ``u_trk0.*`` ``u_trk1.*``              ``u_grant.*``
   demotion grant      4    ``u_grant.*``                          ``u_trk0.*`` ``u_trk1.*``
   excess              20   ``u_sel.*``                            ``u_grant.*``
   command stage       42   ``u_grant.build_*``                    ``u_dem.*``
   credit return       1    ``u_dem.credit_return*``               ``u_grant.*``
   limit write         18   ``u_regs.*``                           ``u_grant.*``
   limit status        18   ``u_grant.demote_limit*``              ``u_regs.*``
                            ``u_grant.limit_reached*``
                            ``u_grant.demote_owed*``
   demotion pulse      1    ``u_grant.build_valid*``               ``u_regs.*``
   budget and count    56   ``u_sel.*`` ``u_res.*``                ``u_res.*`` ``u_sel.*``
   resident deltas     28   ``u_trk0.*`` ``u_trk1.*``              ``u_res.*``
   register access     81   ``u_regs.*``                           ``*``
   register status     48   ``*``                                  ``u_regs.*``
   sequencer broadcast 30   ``u_seq.*``                            ``*``
   core reset          1    ``u_rst_core_sync.*``                  ``*``
   =================== ==== ====================================== ==========================================

Release 1.1 widens two buses and adds none (Otsego-TPE specification,
section 10.3). The register access bus carries the ``DEMOTE_LIMIT`` write
strobe and 16 write-data bits to the demotion unit, where the target writes
used 8, and the register status bus carries the limit and its reached flag
back. Their ends, plan and check are those of release 1.0.1, and the widths
are given in the next table. The demotion unit rebuilds the epoch pulse from
the excess bus, because the selector's pulse register lies 205 um from it,
twice the excess bus's planned length, in the layout of release 1.0.1.

.. table:: Bus widths from release 1.1

   =================== ==== =================================================
   Bus                 Bits Added in release 1.1
   =================== ==== =================================================
   register access     98   ``limit_write``, ``limit_wr_data[15:0]``
   register status     65   ``demote_limit[15:0]``, ``limit_reached``
   =================== ==== =================================================

The plan of each bus is given in the next table. The cycle is the edge pair
of the cycle table (Otsego-TPE specification, section 3) that the bus is
charged to. A bus marked "not bound" carries control or status that no
latency bound of the cycle table depends on, and it must still close in one
core cycle.

.. table:: Bus plan

   =================== =========== ======================== ===================== ======== ==========
   Bus                 Length (um) Layers                   Repeater pitch (um)   Stations Cycle
   =================== =========== ======================== ===================== ======== ==========
   lane heads          210         M7 along the west strip  none, under 212 on M7 none     E0 to E1
   tracker access      225 to 285  M6 east-west, M7 channel none, under 199 on M6 none     E1 to E2
   tracker room        225 to 285  M6 east-west, M7 channel none, under 199 on M6 none     E0 to E1
   sampled access      340 to 395  M6 east-west, M7 channel 199 on M6             none     E1 to E2
   bucket update       180 to 230  M6 east-west, M7 column  none, under 199 on M6 none     E3 to E4
   histogram done      450         M6 east-west, M7         199 on M6             none     not bound
   selector window     360         M6 east-west, M7         199 on M6             none     not bound
   histogram clear     140         M5, M7 in the east strip none, under 158 on M5 none     not bound
   demotion request    20 to 235   M6 band, M7 channel      none, under 212 on M7 none     not bound
   demotion grant      20 to 235   M6 band, M7 channel      none, under 212 on M7 none     not bound
   excess              165 to 420  M6 band, M7 east strip   199 on M6             none     not bound
   command stage       297 to 475  M6 band, M7 east strip   199 on M6, 212 on M7  none     c+1 to c+2
   credit return       297 to 475  M6 band, M7 east strip   199 on M6, 212 on M7  none     not bound
   limit write         160 to 311  M7 over the tracker      212 on M7             none     not bound
   limit status        160 to 311  M7 over the tracker      212 on M7             none     not bound
   demotion pulse      160 to 311  M7 over the tracker      212 on M7             none     not bound
   budget and count    170         M5, M7 in the east strip none, under 158 on M5 none     not bound
   resident deltas     345 to 405  M6 east-west, M7 channel 199 on M6             none     not bound
   register access     370         M6 east-west, M7 channel 199 on M6             none     not bound
   register status     370         M6 east-west, M7 channel 199 on M6             none     not bound
   sequencer broadcast 400         M6 east-west, M7 channel 199 on M6             none     not bound
   core reset          520         M6 east-west, M7 channel 199 on M6             none     not bound
   =================== =========== ======================== ===================== ======== ==========

From release 1.3 the demotion buses end at the grant unit in the north band
(Otsego-TPE specification, section 10.2). Only the command stage bus has a
cycle of its own, from the build register to the stage register at the
migration queue's input, which is c+1 to c+2 of the grant and queue cycle
table in that section. The excess, limit write, limit status, demotion pulse
and credit return buses and both grant legs take no register stage, because
the cycles of the limit, the count, the epoch pulse and the grant are
outcomes that the interface specification states. The grant legs run down a
tracker channel from the north band, at most 235 um, where the grant ran
434 um in the release 1.2.1 layout.

The register access and register status buses reach every unit. Their
farthest ends are the selector's registers at the north end of the east
strip (x 300, y 234), 164 um east and 207 um north of the register port's
east end at mid-band (x 136, y 27), so they are planned at 370 um.

The two buses charged to E1 to E2 carry the arbiter register straight to
the bank. The sampled access bus addresses the shadow macros from the E1
register, so it can take no station (Otsego-TPE specification, section 3),
and the tracker access bus has none either. The bucket update bus runs from
the E3 bucket register to the histogram read at E4. Its east-west leg of
about 115 um and its north-south leg of about 117 um are each shorter than
the pitch of their layer, so it needs no repeater for delay and closes in
one cycle without a station.

4. Bit order
============

No bus of this plan passes a row of stations, and none of its wires needs a
feed-through position in a cell row. A bus crosses a macro column on M6
above the macros, where there are no rows, and it enters a channel at the
channel mouth on M5 or M7 over the channel's rows, where the router assigns
tracks without reserved positions. The bit order is therefore left to the
global router, and the single-row feed-through method of "A graph theoretic
approach to feed-through pin assignment" (Chen and Wong, section 2) was not
applied. If a station row is added later, for example in the north band,
the bits of that row are ordered by that method: the router's order is
taken as the start, and neighbouring bits are swapped in even or odd pairs
where that lowers the density of the channel on one side of the row without
raising the other side above its present density.

5. As built
===========

``make bus-plan`` reads the routed DEF (``build/final/tpe.def`` unless
``BUS_DEF`` names another), the platform LEF and the SS Liberty files. It
traces every bus of section 3 and writes the table below to
``build/bus_plan/as_built.rst``. The timing of each bus is the worst setup
slack at SS over the paths from its driving registers through its nets to
its receiving registers, with the hand-off SPEF when it is newer than the
DEF and with a new extraction of the routed wires otherwise. The wire per
layer counts every net on the bus paths, so it includes the receiving
unit's input logic. Repeaters are the buffers and inverters that drive only
bus nets.

The check fails when a planned bus is not found, when a bus spans more
than its planned length allows (section 1), when a bus has more stations
than planned or no timed path, when any net has wire above M7, or when a
connection between registers of two units spans more than 100 um without a
bus of the plan that covers it. It also fails when it cannot run, for
example on a missing or unparsed DEF, LEF or Liberty file, a plan without
its span tolerance, or when the timing run fails or reports no slack for a
bus. On the layout of commit a47fe2a it failed on the lane heads (352 um,
over 252), histogram clear (244 um, over 168) and excess (220 um, over 120)
buses.

The table below is copied from run 17 on ``build/final/tpe.def``, the
release layout, built from commit 26489ef, with parasitics from the
hand-off SPEF at SS. Run 21, ``make signoff`` in a clean checkout of commit
2308539 for release 1.0.1, wrote the same table on the same layout.

.. table:: Buses as built

   =================== ============ ========= ============ ================================================= ========= ======== =============
   Bus                 Driving pins Span (um) Planned (um) Wire per layer (um)                               Repeaters Stations Slack SS (ps)
   =================== ============ ========= ============ ================================================= ========= ======== =============
   lane heads          1044         199       210          M2 2232 M3 5974 M4 2127 M5 5653 M6 503 M7 1260    304       none     112.9
   tracker access      50           158       225 to 285   M2 2052 M3 6949 M4 2496 M5 5841 M6 3195 M7 575    452       none     158.2
   tracker room        2            153       225 to 285   M2 311 M3 771 M4 204 M5 300 M6 127 M7 83          98        none     363.9
   sampled access      41           358       340 to 395   M2 927 M3 593 M4 3632 M5 1785 M6 3042 M7 2385     181       none     500.6
   bucket update       24           189       180 to 230   M2 172 M3 604 M4 763 M5 1013 M6 895 M7 198        44        none     487.9
   histogram done      16           402       450          M2 424 M3 509 M4 678 M5 833 M6 2001 M7 509        111       none     287.4
   selector window     16           319       360          M2 746 M3 850 M4 1557 M5 395 M6 2078 M7 455       136       none     210.8
   histogram clear     535          139       140          M2 1049 M3 4685 M4 2331 M5 5540 M6 1439 M7 1087   197       none     237.6
   demotion command    160          377       355 to 430   M2 821 M3 2932 M4 4824 M5 7784 M6 12644 M7 2985   350       none     141.1
   demotion grant      843          434       355 to 430   M2 3435 M3 8554 M4 5484 M5 8052 M6 13986 M7 6706  493       none     63.9
   excess              20           79        100          M2 1860 M3 3657 M4 2880 M5 1109 M6 1074 M7 81     266       none     218.3
   budget and count    56           84        170          M2 1607 M3 2649 M4 1450 M5 1907 M6 344 M7 504     177       none     158.6
   resident deltas     28           267       345 to 405   M2 252 M3 611 M4 1058 M5 1093 M6 3710 M7 340      99        none     652.0
   register access     75           379       370          M2 2606 M3 6784 M4 4110 M5 5792 M6 7761 M7 4106   683       none     123.8
   register status     569          174       370          M2 2065 M3 3421 M4 7221 M5 2369 M6 5421 M7 529    135       none     390.8
   sequencer broadcast 30           313       400          M2 7151 M3 20544 M4 9422 M5 18114 M6 8148 M7 7856 1559      none     187.1
   core reset          1            306       520          M2 3844 M3 8631 M4 5618 M5 4178 M6 2735 M7 1417   575       none     213.7
   =================== ============ ========= ============ ================================================= ========= ======== =============

Every planned bus was found within its span tolerance, no bus has a
station, no signal net has wire above M7, and no connection between
registers of two units longer than 100 um lies outside the plan. The two
buses charged to E1 to E2 have 158.2 ps (tracker access) and 500.6 ps
(sampled access) of setup slack at SS, and the bucket update bus charged to
E3 to E4 has 487.9 ps, so none of them needs a station. The least slack of
any bus is 63.9 ps, on the demotion grant, which runs 434 um from the
south end of the east strip to the north end of tracker channel 0. The
register access bus spans 379 um against its planned 370 um.

Between a third and two thirds of each bus's wire is on M2 to M4. Most of
it is the receiving unit's input logic and the runs inside the bands, where
every layer is open. Only M5 to M7 can cross a macro, so the runs across
the macro columns keep to the planned layers. The plan needs no repeater for
delay on most buses, but the repair steps put tens to hundreds of buffers on
each bus for fan-out, slew and hold, which the plan allows.

The check reports setup at SS only. Hold on the buses, the routed length of
each bit and the bit order inside the channels are not checked.
