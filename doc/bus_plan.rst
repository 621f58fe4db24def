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
set the bus lengths are listed below, in die coordinates.

.. table:: Planned places

   ====================================== ============== ==============
   Units                                  x (um)         y (um)
   ====================================== ============== ==============
   lane capture flops, at the west pins   2 to 6         2 to 234
   lane queues, arbiter, in-flight counts 2 to 22        2 to 52
   register port, sequencer               22 to 136      2 to 52
   tracker bank 0 and 1 channels          43 to 57,      52 to 218
                                          102 to 116
   shadow bank 0 and 1 channels           157 to 173,    2 to 217
                                          210 to 226
   histogram column and its pins          255 to 280     78 to 222
   selector, resident counts, demotion    247 to 304     2 to 234
   ====================================== ============== ==============

A bus length is the Manhattan distance from its driving registers to the
farthest receiving pin, along the columns. It includes the run along a
channel, because the bank logic fills its channel from end to end and no
region holds the receiving registers at the channel mouth.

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
   demotion command    84   ``u_trk0.*`` ``u_trk1.*``              ``u_dem.*``
   demotion grant      4    ``u_dem.*``                            ``u_trk0.*`` ``u_trk1.*``
   excess              20   ``u_sel.*``                            ``u_dem.*``
   budget and count    56   ``u_sel.*`` ``u_res.*``                ``u_res.*`` ``u_sel.*``
   resident deltas     28   ``u_trk0.*`` ``u_trk1.*``              ``u_res.*``
   register access     81   ``u_regs.*``                           ``*``
   register status     48   ``*``                                  ``u_regs.*``
   sequencer broadcast 30   ``u_seq.*``                            ``*``
   core reset          1    ``u_rst_core_sync.*``                  ``*``
   =================== ==== ====================================== ==========================================

The plan of each bus is given in the next table. The cycle is the edge pair
of the cycle table (Otsego-TPE specification, section 3) that the bus is
charged to. A bus marked "not bound" carries control or status that no
latency bound of the cycle table depends on, and it must still close in one
core cycle.

.. table:: Bus plan

   =================== =========== ======================== ===================== ======== =========
   Bus                 Length (um) Layers                   Repeater pitch (um)   Stations Cycle
   =================== =========== ======================== ===================== ======== =========
   lane heads          210         M7 along the west strip  none, under 212 on M7 none     E0 to E1
   tracker access      225 to 285  M6 east-west, M7 channel none, under 199 on M6 none     E1 to E2
   tracker room        225 to 285  M6 east-west, M7 channel none, under 199 on M6 none     E0 to E1
   sampled access      340 to 395  M6 east-west, M7 channel 199 on M6             none     E1 to E2
   bucket update       180 to 230  M6 east-west, M7 column  none, under 199 on M6 none     E3 to E4
   histogram done      450         M6 east-west, M7         199 on M6             none     not bound
   selector window     360         M6 east-west, M7         199 on M6             none     not bound
   histogram clear     140         M5, M7 in the east strip none, under 158 on M5 none     not bound
   demotion command    355 to 430  M6 east-west, M7 channel 199 on M6             none     not bound
   demotion grant      355 to 430  M6 east-west, M7 channel 199 on M6             none     not bound
   excess              100         M5, M7 in the east strip none, under 158 on M5 none     not bound
   budget and count    170         M5, M7 in the east strip none, under 158 on M5 none     not bound
   resident deltas     345 to 405  M6 east-west, M7 channel 199 on M6             none     not bound
   register access     310         M6 east-west, M7 channel 199 on M6             none     not bound
   register status     310         M6 east-west, M7 channel 199 on M6             none     not bound
   sequencer broadcast 400         M6 east-west, M7 channel 199 on M6             none     not bound
   core reset          520         M6 east-west, M7 channel 199 on M6             none     not bound
   =================== =========== ======================== ===================== ======== =========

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

The check fails when a planned bus is not found, when a bus has more
stations than planned or no timed path, when any net has wire above M7, or
when a connection between registers of two units spans more than 100 um
without a bus of the plan that covers it. It also fails when it cannot run,
for example on a missing or unparsed DEF, LEF or Liberty file, or when the
timing run fails or reports no slack for a bus.

The table below is copied from the run on ``build/final/tpe.def`` of
2026-12-23 00:30 (the layout of commit a47fe2a), with parasitics from the
hand-off SPEF at SS.

.. table:: Buses as built

   =================== ============ ========= ================================================== ========= ======== =============
   Bus                 Driving pins Span (um) Wire per layer (um)                                Repeaters Stations Slack SS (ps)
   =================== ============ ========= ================================================== ========= ======== =============
   lane heads          1042         352       M2 2906 M3 6031 M4 6542 M5 3290 M6 4236 M7 1533    401       none     87.7
   tracker access      50           189       M2 2106 M3 7904 M4 2687 M5 5836 M6 2350 M7 980     566       none     208.8
   tracker room        2            288       M2 384 M3 869 M4 546 M5 328 M6 876 M7 388          110       none     286.2
   sampled access      41           293       M2 287 M3 768 M4 902 M5 1455 M6 1899 M7 2456       123       none     515.9
   bucket update       24           191       M2 190 M3 450 M4 831 M5 680 M6 1102 M7 389         43        none     458.3
   histogram done      16           218       M2 110 M3 312 M4 162 M5 895 M6 212 M7 556          59        none     488.4
   selector window     16           213       M2 410 M3 922 M4 817 M5 354 M6 1825 M7 347         101       none     191.1
   histogram clear     535          244       M2 1043 M3 4959 M4 2680 M5 5449 M6 1719 M7 811     200       none     220.7
   demotion command    160          238       M2 672 M3 2577 M4 2232 M5 6549 M6 2550 M7 3018     211       none     136.7
   demotion grant      843          283       M2 3155 M3 8097 M4 2604 M5 3697 M6 1034 M7 2783    466       none     104.0
   excess              20           220       M2 1505 M3 3175 M4 2265 M5 617 M6 1259 M7 98       234       none     351.8
   budget and count    56           170       M2 1490 M3 3560 M4 851 M5 2845 M6 847 M7 2413      272       none     163.8
   resident deltas     28           212       M2 157 M3 399 M4 378 M5 733 M6 1730 M7 265         51        none     755.5
   register access     75           327       M2 2635 M3 7134 M4 4522 M5 5347 M6 5864 M7 2973    701       none     122.4
   register status     569          185       M2 2266 M3 3571 M4 3382 M5 2590 M6 3541 M7 751     158       none     225.3
   sequencer broadcast 30           344       M2 8328 M3 23233 M4 12887 M5 18349 M6 9646 M7 9352 1810      none     128.4
   core reset          1            342       M2 3566 M3 9145 M4 4983 M5 5436 M6 3100 M7 1944    627       none     225.3
   =================== ============ ========= ================================================== ========= ======== =============

Every planned bus was found, no bus has a station, no signal net has wire
above M7, and no connection between registers of two units longer than
100 um lies outside the plan. The two buses charged to E1 to E2 have 208.8
ps (tracker access) and 515.9 ps (sampled access) of setup slack at SS, and
the bucket update bus charged to E3 to E4 has 458.3 ps, so none of them
needs a station. The least slack of any bus is 87.7 ps, on the lane heads.
The budget and count bus between the selector and the resident counts was
added to the plan after the first check on this layout, which found it at
170 um without a plan row.

The placed design differs from the plan in three ways.

* Units are not held to their planned places. In the layout of 2026-12-22
  23:21, which was read for this, the arbiter's E1 registers
  sit in the south band under the tracker field instead of the west strip,
  its in-flight counts sit at the south end of shadow channel 1, the
  selector's target, share and window registers sit in the south band, and
  the demotion unit's excess registers are spread over the shadow field. The
  lane heads (352 um against 210 um), histogram clear (244 um against
  140 um) and excess (220 um against 100 um) buses are therefore longer
  than planned. They still close, with 87.7 ps, 220.7 ps and 351.8 ps.
* Between a third and two thirds of each bus's wire is on M2 to M4. Most
  of it is the receiving unit's input logic and the runs inside the bands,
  where every layer is open. Only M5 to M7 can cross a macro, so the runs
  across the macro columns keep to the planned layers.
* The plan needs no repeater for delay on most buses, but the repair steps
  put tens to hundreds of buffers on each bus for fan-out, slew and hold.
  The plan allows them.

The check does not compare the spans with the planned lengths, and it
reports setup at SS only. Hold on the buses, the routed length of each bit
and the bit order inside the channels are not checked.
