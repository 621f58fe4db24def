.. ---------------------------------------------------------------------------
.. 20_views_101.rst
.. Hand-off views of release 1.0.1, routed pin access
.. ---------------------------------------------------------------------------

===========================================
20 Hand-off views of 1.0.1, routed access
===========================================

1. Cause
========

Run 19 showed the new abstract free of open tracks away from its pins, but
no router had reached the pins. A top-level design with the abstract in an
empty die and a net from the die edge to each of the 280 signal pins ended
detailed routing with 566 violations, nearly all metal spacing between the
wire at a pin and the obstruction beside it::

    violation type: Metal Spacing
        srcs: net:n_38 inst:u_tpe
        bbox = (19.9680, 21.4560) - (20.0520, 21.5040) on Layer M4
    [WARNING DRT-9910] 566 violations are left after 4 rounds; this layout does not close.

The router takes the whole-block obstruction as wide metal, and the M4 and
M5 spacing table asks 0.072 um between wide metal and a wire. The notches
of run 19 left 0.048 um, one pitch. The abstract of release 1.0 routed
clean, because its obstructions were the block's own narrow shapes.

The first trial also stopped with no access point at every pin, because
the block stood at (20, 20) um and its pins missed the top's tracks. The
pins lie on the block's M4 and M5 tracks, 0.012 um off its origin at a
0.048 um pitch, so the block must be placed on a multiple of 0.048 um. The
integration notes now say so.

2. Fix
======

Each notch of ``scripts/abstract_lef.py`` reaches two pitches (0.096 um)
beyond its pin, on both sides and inward. ``make abstract-route`` places
the abstract at (19.968, 19.968) um and routes a net to every signal pin,
and fails on any router violation or unrouted net. ``make abstract-probe``
counts free track within the same two pitches of a pin as pin access.
Both targets run in ``make signoff``.

3. Run
======

A fresh clone of commit fbfd944 with an empty build folder ran
``make handoff`` (6 minutes on four threads), then
``make integration-tables``, ``make abstract-probe`` and
``make abstract-route`` on its views, and the same targets on the views of
release 1.0 and on the abstract of run 19. The routed DEF is the one of
runs 19 and 17, and every view but the LEF equals that of run 19.

.. table:: Checks of the hand-off views

   ============================ ============ ================ ============
   Views                        Integration  Probe            Route
                                tables
   ============================ ============ ================ ============
   Release 1.0                  fail         fail, 33 pins    0 violations
                                             without a track
   Run 19 (one-pitch notches)   pass         pass             566
                                                              violations
   Run 20 (two-pitch notches)   pass         pass             0 violations
   ============================ ============ ================ ============

The route of run 20 reported::

    Block tpe at (19.968, 19.968) um in a die of 345.792 by 276.186 um
    Signal pins routed to the die edge: 280 of 280
    Router violations: 0
    abstract_route: PASS

The abstract has 315 obstructions, one opening for each of the 280 signal
pins, and 56.4 kB::

    abstract_lef: tpe OBS rectangles M1 1, M2 1, M3 1, M4 179, M5 106, M6 1, M7 1, M8 11, M9 14; 315 in all, 56352 bytes in build/handoff/tpe.lef

The model tables are those of run 19: at most 0.1 ps more optimistic than
flat timing on a row and 0.8 ps on a port, and up to 23.0 ps more
pessimistic, of which up to 22.3 ps is the reconvergence credit. On the
release 1.0 models the check failed with 12.5 ps on a row and 17.0 ps on a
port, as in run 19.

4. Not checked
==============

The top-level route uses the platform's track definition and an empty die.
A real top level with its own grid and congestion was not tried. The reset
ports' recovery arcs are not compared with flat timing. The sign-off
command was not run here.
