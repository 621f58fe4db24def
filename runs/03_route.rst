.. ---------------------------------------------------------------------------
.. 03_route.rst
.. First routes and the histogram register file edge
.. ---------------------------------------------------------------------------

=============
03 Routing
=============

1. Cause
========

The first route overflowed in global routing (88 tracks, 81 of them on M6
near the tracker field) and left 1,431 faults after detailed routing, which
stopped after five rounds because the count no longer fell. Nearly all of
them (1,391) lay on M4 within 5 um of x = 265 um, the pin edge of the east
histogram stack::

    [WARNING DRT-9910] 1431 violations are left after 5 rounds; this layout does not close.
        708 Metal Spacing   357 Short   285 Lef58EolKeepOut   (M4 unless noted)

Fill then stopped on the RVT cells, because only LVT fillers were listed.

2. Fixes
========

Three changes were made in turn, and the routes were judged at the end of
detailed routing:

- M6 keeps more of its tracks in global routing (adjustment 0.10 against
  0.20 elsewhere), since it carries the east-west buses and its straps already
  take part of it.
- The histogram channel was widened from 10 to 16 um. Overflow fell to 19, but
  1,413 faults stayed at the east stack's pin edge, so the channel width was
  not the cause.
- The east histogram stack is now mirrored like the west one. In R0 its pins
  met the M4 tracks off step, while the mirrored stack had routed clean.
  Fillers are placed for every flavour in use.

3. Results
==========

The table below gives the three routes (timing on global routes, SS and FF).

=======================  ===========  ===========  ============
Figure                   First        Channel 16   East stack
                                                   mirrored
=======================  ===========  ===========  ============
GR overflow (tracks)     88           19           9
Detailed route faults    1,431        1,413        0
Setup WNS (ps)           n/a          n/a          -11.2
Hold WNS (ps)            n/a          n/a          +10.1
Utilization              n/a          n/a          53.2%
=======================  ===========  ===========  ============

4. Open
=======

Nine tracks of overflow remain after global routing, in the tightest area at
(40, 64) um on the east edge of the bank 0 tag macro, and the router cleared
them. Setup misses by 11.2 ps on global-route estimates. The stage's
extraction did not reach the timer in this run, so the figures after
extraction come from the hand-off sessions.
