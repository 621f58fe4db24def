.. ---------------------------------------------------------------------------
.. 34_measure_1000.rst
.. Release 1.2.1 timed at 1 GHz, by path class
.. ---------------------------------------------------------------------------

===========================================
34 Release 1.2.1 at 1 GHz, by path class
===========================================

Release 1.3 adds a 1 GHz grade on the same pins and outline. Before any
change, the routed layout of release 1.2.1 was timed at 1 GHz. The layout
is the one before the recovery stage (the mission and shift ECO rounds of
run 33's rebuild of 8f17a7b), so LVT is the base and no cell has been
swapped to RVT for leakage. The synthesized netlist already mixes LVT and
RVT, and the table counts both.

The sign-off command judged the layout with the 1 GHz configuration
(``signoff run signoff/tpe_1000.toml --only slack,clocks -D
layout=eco/shift``, constraints of commit 15e5e94 with GRADE 1000)::

   FAIL  slack        41 of 42 items passed, 714 s
           fail setup/func/SS: -0.1321 ns (at least 0), u_sel.total[3]$_DFFE_PP_/QN
           to u_sel.product[39]$_DFFE_PP_/D; 246 of 21395 endpoints miss, by 8.519 ns in all

Every other slack item passed, hold included, because hold does not depend
on the period. ``make timing-classes`` then timed the sign-off run's own
layout, Liberty copies and SS parasitics again in mission mode, with one
path for each failing endpoint, and sorted the endpoints into the classes
below. It found the same 246 endpoints, the same worst slack of -132.1 ps
and the same total of -8,518.6 ps. A path is a loop when it starts and
ends in one bank, a bus when its ends match the bus plan's driving and
receiving instances (Otsego-TPE bus plan, section 3), and a crossing when
its clocks differ or it starts at a reset. The grant class holds both legs
of the round trip between the tracker banks and the demotion unit. The cells
are those of every failing path of the class. The split is the worst
path's: the macro's clock-to-output, the cell arcs (the launching
flip-flop's included) and the wire, with the clock arrivals at the launching
and capturing pins.

1. Failing endpoints by class
=============================

The table gives each class of the plan, in ps.

.. table:: Release 1.2.1 before recovery, 1 GHz, func, SS

   ========================== ===== ======= ===== ===== ===== ====== ===== ===== ====== =======
   Class                      Ends  Worst   LVT   RVT   SLVT  Macro  Cell  Wire  Launch Capture
   ========================== ===== ======= ===== ===== ===== ====== ===== ===== ====== =======
   tracker meta loop          79    -105.7  476   61    0     0      1001  18    341    285
   shadow tag and LRU loop    42    -40.7   219   25    0     240    646   31    356    300
   histogram loop             0
   demotion grant             12    -29.1   92    1     0     0      848   34    342    270
   bus: lane heads            7     -38.6   69    10    0     0      936   26    324    275
   bus: budget and count      2     -22.1   5     15    0     0      924   4     344    285
   bus: register access       5     -75.5   41    4     0     0      971   23    331    285
   other buses                0
   port paths                 0
   crossing bounds            0
   others                     99    -132.1  533   139   0     0      1067  3     327    285
   ========================== ===== ======= ===== ===== ===== ====== ===== ===== ====== =======

The tracker access, tracker room, sampled access, bucket update, histogram
done, selector window, histogram clear, demotion command and grant buses,
excess, resident deltas, register status, sequencer broadcast and core reset
buses have no failing endpoint. The demotion command and grant buses are
the two legs of the grant class.

Sorted by their end registers, the failing endpoints fall into these
groups (worst slack, endpoints)::

   -132.1    8 others          u_sel.total[]            -> u_sel.product[]
   -115.8    5 others          u_res.fold_region[]      -> u_res.u_count_ram.u_macro
   -105.7   19 tracker loop    u_trk1.scan_queue[]      -> u_trk1.serve_tail_fields[]
    -86.0    3 others          u_regs.skip_seen         -> u_regs.skips_count[]
    -80.1    4 others          u_regs.drop_seen         -> u_regs.drops_count[]
    -77.3   19 others          u_sel.region[]           -> u_sel.total[]
    -76.3   19 tracker loop    u_trk0.walk_last[]       -> u_trk0.serve_tail_fields[]
    -75.5    3 register access u_regs.epoch_length[]    -> u_sel.walk_state[]
    -65.4   13 others          u_sel.search_index[]     -> u_sel.running_sum[]
    -59.5    2 others          u_regs.lane0_drop_seen   -> u_regs.lane_drop_count[]
    -56.6    3 others          u_regs.epoch_seen        -> u_regs.epochs_count[]
    -46.8    2 others          u_res.delta[][]          -> u_res.candidate[]
    -41.9    9 others          u_sel.region[]           -> u_sel.product[]
    -40.7   35 shadow loop     u_shd1 tag macro         -> u_shd1.u_lru_ram.u_macro
    -38.6    6 lane heads      u_lane1.read_ptr[]       -> u_arb.inflight_zero[]
    -38.5   19 others          u_sel.product[]          -> u_sel.running_sum[]
    -37.0   15 tracker loop    u_trk1 meta macro        -> u_trk1 meta macro
    -29.1    2 demotion grant  u_dem.excess[][]         -> u_trk1 meta macro
    -22.1    2 budget, count   u_res.count_rd_value[]   -> u_sel.excess_value[]
    -15.4    3 others          u_dem.build_valid        -> u_dem.demote_active, grant_enable, limit_reached

2. Reading
==========

Every failing path is logic, not wire: no worst path carries more than
34 ps of wire, and each spends 850 to 1,070 ps in cells (at most 240 ps of
it in a macro). The launching clock arrives 40 to 70 ps later than the
capturing one on every worst path, most of it the 5% late and early
derates on a tree of about 300 ps.

* The worst class is the selector's capacity search (``others``): the
  product of a region's total and its share, the running sum and the total,
  all of them deep adders and a multiplier in one cycle. The selector's walk
  may take no stage, so the logic between the same registers must shrink.
* The tracker loop misses mostly on the tail-row compare, from the queue
  index of a scan or walk pop to the tail fields that replace the macro's
  read data. The compare can be made ahead of the read.
* The event counters of the register block and the resident unit's fold
  miss by 47 to 116 ps on their increment and address logic.
* The epoch length compare of the selector, the lane heads and the budget
  read are short of 22 to 76 ps.
* The grant misses by 29 ps here, not by the 115 ps that the plan
  estimated from release 1.2.1's recovered layout. The recovery stage had
  swapped much of it to RVT, as DR-28 says.
* The shadow loop misses by 41 ps with the macro read in it, and the
  histogram loop and every port and crossing meet 1 GHz.

3. Bus plan at 1 GHz
====================

``make bus-plan`` on the same DEF, with the constraints at GRADE 1000 and
the routed wires extracted by the layout tool, passed its span checks and
gave these slacks for the buses that miss (ps)::

   lane heads        -57.1   u_lane0.read_ptr[2] -> u_arb.inflight_zero[4]
   demotion command  -24.4   u_trk1 tag macro rd_out[23] -> u_dem.grant_enable
   demotion grant    -55.3   u_dem.excess[21][1] -> u_trk1 meta macro wd_in[18]
   budget and count  -37.1   u_res.count_rd_value[0] -> u_sel.excess_value[12]
   register access   -90.8   u_regs.epoch_length[25] -> u_sel.walk_state[2]

Its extraction reads 15 to 26 ps worse than the sign-off's on these
paths. Every other bus keeps at least +9.7 ps (histogram clear) at 1 GHz.

4. Not run or not checked
=========================

* Shift mode was timed by the sign-off run and passed; the classes cover
  mission mode only.
* Hold was not classified, because it passed at FF and SS.
* The table was taken on the layout as it stands. The classes of the
  revised RTL come from its own layout.
