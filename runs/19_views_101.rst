.. ---------------------------------------------------------------------------
.. 19_views_101.rst
.. Hand-off views of release 1.0.1
.. ---------------------------------------------------------------------------

==============================
19 Hand-off views of 1.0.1
==============================

1. Cause
========

Two views of release 1.0 fell short of what a chip integrator can use as
delivered. The LEF abstract obstructed each shape of the block on M1 to M9
and on the LVTN, LVTP, RVTN and RVTP implant layers, 77,239 rectangles in
3.3 MB, and left gaps between them that a top-level router would use. The
integration notes asked the top level to add its own blockage instead.

The timing models were more optimistic than flat timing. Two models of the
same SS view, written with the derates of the constraints and with every
derate set to 1.0, had equal clock-to-output and clock tree path tables,
while their setup, hold, pulse-width and period checks moved by about
20 ps. The model writer therefore leaves the 5% derate off the delay arcs.
The rest of the 40 ps that the release 1.0 notes reported came from the
comparison: it counted the budgets from the mean clock arrival, 285.7 ps at
SS, where flat timing counts a launch from the reference register's late
arrival (308.2 ps) and a capture from its early arrival (263.3 ps), and it
left out the drivers of the inputs and the clock pins.

2. Fix
======

The abstract is still written by the layout tool with its default
options, and ``scripts/abstract_lef.py`` replaces its obstructions: one
rectangle over the block on M1, M2, M3, M6 and M7, the same on M4 and M5
less a notch of one track pitch around each signal pin, the M8 and M9 bands
as before, and nothing on any other layer. The tool's own option for
whole-layer obstructions covers M8, M9 and the implants too and leaves no
opening at the pins.

``scripts/model_derate.py`` scales the clock-to-output tables by 1.05, the
early ones (with an ``sdf_cond``) by 0.95, and the clock tree path tables
by the same factors, reading the derates from the constraints. The flat
timing session of each corner now writes the timing of every port, with
and without the reconvergence credit. ``scripts/model_budget.py`` reads
each arc at the flat timing's transitions and compares it port by port,
and ``make integration-tables`` fails when the model is more than 3 ps more
optimistic than flat timing on a row or a port. ``make abstract-probe``
places the LEF in an empty die and walks every track of M1 to M7 over it.

3. Run
======

A fresh clone of commit baa16fd with an empty build folder ran
``make handoff`` (6 minutes on four threads), then
``make integration-tables`` and ``make abstract-probe`` on its views, and
both targets again on the views of release 1.0. Those were written the same
day by ``make all`` in a checkout of commit 1227fb8, whose build inputs are
those of 26489ef. The routed DEF of run 19 is byte for byte the one of that
build, and so are the SPEF, netlist and SDC views. The GDS differs only in
its time stamps. The raw models and abstract that the layout tool wrote in
run 19 equal the release 1.0 views but for their first line, so the two
new views differ from release 1.0 only by the new steps.

The abstract of run 19 has 315 obstructions in a file of 56.6 kB::

    abstract_lef: tpe OBS rectangles M1 1, M2 1, M3 1, M4 179, M5 106, M6 1, M7 1, M8 11, M9 14; 315 in all, 56589 bytes in build/handoff/tpe.lef

The probe reported, on the new abstract and on that of release 1.0::

    Layer  Tracks  Free parts  At pins  Pins  Unreached  Free away (um)
    new
    M1       8496           0        0     0          0           0.000
    M4       4922         528      528   176          0           0.000
    M5       6372         312      312   104          0           0.000
    M7       4779           0        0     0          0           0.000
    abstract_probe: PASS
    release 1.0
    M1       8496       29683        0     0          0      222406.838
    M4       4922      128069      382   176         19      525616.044
    M5       6372       28561      224   104         18      965645.905
    M7       4779       14089        0     0          0      805721.315
    abstract_probe: FAIL, M1 has 222406.838 um of free track away from signal pins; ...

M2, M3 and M6 read as M1 and M7 in both. ``make integration-tables`` ended
as follows on the release 1.0 views::

    abstract_table: FAIL, OBS on LVTN, which is no routing layer M1 to M9; ...
      M1 leaves 8014.454 um2 open away from its signal pins; ...
    model_budget: SS ha0_credit output setup: model margin 198.5 ps against flat slack 192.7 ps
    model_budget: FAIL, 86 rows or ports where the model is more than 3.0 ps more optimistic than flat timing
    model_budget: 32 rows, excess at most +12.5 ps (register output setup at SS), +17.0 ps on a single port, tolerance 3.0 ps
    integration-tables: FAIL

and on the views of run 19::

    model_budget: 32 rows, excess at most +0.1 ps (scan input hold at FF), +0.8 ps on a single port, tolerance 3.0 ps
    model_budget: the model is pessimistic by up to 23.0 ps against flat timing, and by up to 4.0 ps against flat timing without the reconvergence credit (credit up to 22.3 ps)
    model_budget: not compared, rst_*: bounded by a maximum delay without clock latency, which the model does not hold
    model_budget: PASS

.. table:: Views of release 1.0 and of run 19

   ===================================== ============= ==============
   Figure                                Release 1.0   Run 19
   ===================================== ============= ==============
   LEF obstruction rectangles            77,239        315
   LEF size                              3.3 MB        56.6 kB
   Free track away from pins, M1 to M7   4,051 mm      none
   Pins without a free track             37            none
   Model optimism, worst row             +12.5 ps      +0.1 ps
   Model optimism, worst port            +17.0 ps      +0.8 ps
   Model pessimism, worst row            2.5 ps        23.0 ps
   ===================================== ============= ==============

4. Not checked
==============

The reset ports' recovery arcs are not compared, because flat timing bounds
the resets by a maximum delay without clock latency. No top-level router
was run on the abstract, so pin access was shown by free tracks only. Run
20 then routed a net to every pin of this abstract, and the router left 566
spacing faults at its one-pitch notches, so these views did not become the
release. The sign-off command was not run here.
