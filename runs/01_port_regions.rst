.. ---------------------------------------------------------------------------
.. 01_port_regions.rst
.. Port flop and tracker bank regions at placement
.. ---------------------------------------------------------------------------

==============================
01 Port flop and bank regions
==============================

1. Cause
========

After the first placement of the full netlist the port flops sat where the
placer's wire model left them. The migration valid flop was placed at
x = 88.7 um, about 215 um from its pin on the east edge, although the east
ports leave only 470 ps of the period. The picture of the tracker flops
showed the channel of bank 0 empty and its registers in the south band
under the tracker field.

2. Fix
======

The floorplan finds the port flops by connectivity (the flops that capture
from an ``ha*`` or ``mig_*`` input, or launch to such an output, through
buffers and inverters) and gives each group an inclusive region, a 4 um band
along its edge over the span of its pins. The registers of each tracker bank
get a region over their channel between the mouth blockages.

The first try kept the regions through legalization, which keeps every other
cell out of a region. Repair buffers were then pushed up to 78 um away and
setup failed by 159 ps on the fold buffer enables of bank 1. The regions now
steer global placement only and are removed before repair and legalization.

3. Results
==========

The table below compares the placement before and after the regions (SS and
FF loaded, ideal clocks).

========================  =============  ===============  ==============
Figure                    No regions     Regions kept     Regions for
                                         to legalization  placement only
========================  =============  ===============  ==============
Setup WNS (ps)            +50.8          -159.2           +60.5
Setup TNS (ps)            0              -557.8           0
Largest legalization move 21.0 um        78.0 um          23.2 um
Port flops at their edge  no             yes              yes
Tracker channel 0 filled  no             yes              yes
========================  =============  ===============  ==============

The port regions hold 43 flops for each lane and 42 for the migration
outputs (the constant command bits have no flop)::

    port region lane0_ports: 43 flops, 2.4 to 44.7 um in y
    port region lane1_ports: 43 flops, 115.9 to 158.2 um in y
    port region mig_ports: 42 flops, 2.2 to 39.0 um in y
    tracker region tracker0_bank: 985 flops

4. Unchecked
============

The pictures were judged by eye (``flow/picture.tcl`` with ``PICTURE_CELLS``).
No check script yet holds the port flops to a distance from their pins.
