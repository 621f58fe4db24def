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
   excess              27   ``u_sel.*``                            ``u_grant.*``
   command stage       42   ``u_grant.build_*``                    ``u_dem.*``
   credit return       1    ``u_dem.credit_return*``               ``u_grant.*``
   limit write         18   ``u_regs.*``                           ``u_grant.*``
   grant status        19   ``u_grant.*``                          ``u_regs.*``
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
   grant status        160 to 311  M7 over the tracker      212 on M7             none     not bound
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
table in that section. The excess, limit write, grant status and credit
return buses and both grant legs take no register stage, because
the cycles of the limit, the count, the epoch pulse and the grant are
outcomes that the interface specification states. The grant legs run down a
tracker channel from the north band, at most 235 um, where the grant ran
434 um in the release 1.2.1 layout.

The grant status bus carries the limit, the reached flag, the owed flag
and the demotion pulse (16, 1, 1 and 1 bits) to the register unit. Its
driving side is every register of the grant unit, as the register status
bus's is every register of the block. Named by the four registers alone,
the trace ran on from the build register through the grant count, the
limit flag and the grant enable, which feed the same status paths a cycle
later, and took those registers for stations of the bus.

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

The table below is copied from ``make bus-plan`` on the release 1.5
layout, built from commit dd19ab3 (run 42), with parasitics from its
hand-off SPEF at SS. The slack of each bus is given at both grades, with
the constraints of each. The spare cells and the revision cells are on no
bus.

.. table:: Buses as built

   =================== ============ ========= ============ ================================================= ========= ======== =================== =====================
   Bus                 Driving pins Span (um) Planned (um) Wire per layer (um)                               Repeaters Stations Slack SS 1 GHz (ps) Slack SS 850 MHz (ps)
   =================== ============ ========= ============ ================================================= ========= ======== =================== =====================
   lane heads          1044         225       210          M2 2507 M3 5481 M4 2257 M5 4823 M6 618 M7 2239    323       none     21.3                197.3
   tracker access      50           171       225 to 285   M2 2027 M3 6655 M4 1940 M5 4613 M6 3573 M7 370    420       none     21.9                197.9
   tracker room        2            144       225 to 285   M2 309 M3 722 M4 413 M5 262 M6 234 M7 187         75        none     272.3               448.3
   sampled access      41           369       340 to 395   M2 908 M3 882 M4 2907 M5 2223 M6 4065 M7 1764     151       none     242.4               418.4
   bucket update       24           230       180 to 230   M2 160 M3 696 M4 845 M5 972 M6 920 M7 277         39        none     203.0               379.0
   histogram done      16           403       450          M2 240 M3 462 M4 1113 M5 761 M6 1242 M7 311       77        none     154.4               330.4
   selector window     16           308       360          M2 507 M3 744 M4 1360 M5 530 M6 2689 M7 443       117       none     47.3                223.3
   histogram clear     535          138       140          M2 1133 M3 5130 M4 2270 M5 5552 M6 1654 M7 1194   140       none     107.0               283.0
   demotion request    160          252       20 to 235    M2 771 M3 2514 M4 1753 M5 9936 M6 3633 M7 2239    216       none     29.4                205.4
   demotion grant      853          191       20 to 235    M2 5172 M3 7106 M4 9755 M5 3108 M6 6873 M7 2273   355       none     21.2                197.2
   excess              27           288       165 to 420   M2 2355 M3 2866 M4 3803 M5 656 M6 2298 M7 268     385       none     65.7                241.7
   command stage       42           393       297 to 475   M2 634 M3 1510 M4 3979 M5 3600 M6 3643 M7 3291    241       none     249.3               425.3
   credit return       1            393       297 to 475   M2 32 M3 23 M4 44 M5 54 M6 117 M7 161             6         none     220.2               396.2
   limit write         34           267       160 to 311   M2 135 M3 706 M4 324 M5 2788 M6 720 M7 882        79        none     180.2               356.2
   grant status        19           247       160 to 311   M2 110 M3 592 M4 306 M5 1896 M6 410 M7 1859       68        none     307.4               483.4
   budget and count    56           190       170          M2 1573 M3 2641 M4 1382 M5 2658 M6 843 M7 1953    160       none     24.8                200.8
   resident deltas     28           262       345 to 405   M2 174 M3 350 M4 733 M5 681 M6 3997 M7 395        82        none     456.2               632.2
   register access     95           287       370          M2 1865 M3 4595 M4 4279 M5 6570 M6 10737 M7 3671  531       none     21.4                197.4
   register status     586          305       370          M2 2068 M3 3681 M4 7463 M5 4036 M6 9272 M7 2979   239       none     183.4               359.4
   sequencer broadcast 30           346       400          M2 7160 M3 20274 M4 8928 M5 17103 M6 7454 M7 7572 994       none     22.3                198.3
   core reset          1            343       520          M2 4199 M3 7824 M4 4765 M5 3861 M6 2603 M7 1206   640       none     26.6                202.6
   =================== ============ ========= ============ ================================================= ========= ======== =================== =====================

Every planned bus was found within its span tolerance, no bus has a
station, no signal net has wire above M7, and no connection between
registers of two units longer than 100 um lies outside the plan. The
latency-bound buses keep 21.3 ps (lane heads), 21.9 ps (tracker access),
242.4 ps (sampled access) and 203.0 ps (bucket update) at 1 GHz, so none of
them needs a station. The least slack of any bus at 1 GHz is 21.2 ps, on
the demotion grant, which runs at most 191 um from the north band down a
tracker channel, where it ran 434 um in release 1.2.1. Every bus keeps
176 ps more at 850 MHz. The demotion request bus spans 252 um against its
planned 235 um, within the tolerance. From release 1.5 the excess bus also
carries the walk's hold of a region and its number, seven bits that end in
registers of the grant unit.

Between a third and two thirds of each bus's wire is on M2 to M4. Most of
it is the receiving unit's input logic and the runs inside the bands, where
every layer is open. Only M5 to M7 can cross a macro, so the runs across
the macro columns keep to the planned layers. The plan needs no repeater for
delay on most buses, but the repair steps put tens to hundreds of buffers on
each bus for fan-out, slew and hold, which the plan allows.

The check reports setup at SS only. Hold on the buses, the routed length of
each bit and the bit order inside the channels are not checked.
