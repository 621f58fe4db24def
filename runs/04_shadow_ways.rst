.. ---------------------------------------------------------------------------
.. 04_shadow_ways.rst
.. Trial synthesis at 12 and 16 shadow-tag ways
.. ---------------------------------------------------------------------------

=====================
04 Shadow-tag ways
=====================

1. Runs
=======

``make synth-ways`` synthesized copies of the RTL with ``tpe_pkg::SHD_WAYS``
set to 12 and 16, each from its own copy under ``build/ways*/rtl``. The RTL
was the state of the working tree at the time, with
``rtl/tpe_tracker_fold.sv`` included.

The table below gives the figures of synthesis (before the scan swap).

=========  ========  =================  ======
Ways       Cells     Area incl. macros  Macros
=========  ========  =================  ======
12         47,501    32,109 um2         22
16         48,435    35,041 um2         24
=========  ========  =================  ======

2. Decision
===========

Sixteen ways give the count nearest 50,000, so the planned way count stays.
Four ways move only 934 cells, as the plan expected.

3. Unchecked
============

Neither trial was placed. The RTL was still changing, so the counts hold for
that snapshot only.
