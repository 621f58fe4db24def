.. ---------------------------------------------------------------------------
.. 12_signoff_final.rst
.. Whole sign-off run on the layout of runs 07 to 11
.. ---------------------------------------------------------------------------

======================
12 Sign-off, whole run
======================

1. Run
======

The whole sign-off ran again on the rebuild with every change of runs 07 to
11 (``make gds``, then ``signoff run signoff/tpe.toml -j 4``). It took
32 minutes::

    SIGNOFF FAIL tpe (not signed off): 27 passed; failed: gatesim; open: record
    fail pending/final/build: nothing fails under the pending row tpe:gatesim:final/build: remove the row

Gate-level simulation passed on both netlists, because the bench builds
again, and the one failure was the pending row kept from run 06. The row
was removed, and ``--only gatesim,record`` (``build/signoff_pending``) then
gave gatesim 16 of 16 items and record open. What is left open is the row of
``runs/signoff.csv``, which is written with ``--record`` once the layout is
accepted.

2. Results
==========

The table below gives the figures of the run against run 06.

===============================  ==============  ==============
Figure                           Run 06          This run
===============================  ==============  ==============
Setup slack, func SS (ps)        +51.9           +20.7
Setup slack, func TT (ps)        +216.9          +207.3
Setup slack, func FF (ps)        +259.4          +250.6
Hold slack, func FF (ps)         -10.4           +9.4
Hold slack, func SS (ps)         -4.8            +30.3
Hold slack, shift SS (ps)        -161.0          +30.3
Clock skew at registers (ps)     134.7           29.2
Port flip-flop offset (ps)       53.8            11.5
Mean clock latency, SS (ps)      320.6           327.3
Clock pin slew, TT (ps)          188.7           32.1
IR drop, VDD                     3.002%          2.614%
Router faults, DRC markers       0, 0            0, 0
Wire length (um)                 786,340         489,637
Placed cells                     56,586          53,311
Cell area (um2)                  8,223.9         7,937.4
Utilization                      53.1%           52.7%
Power (mW)                       150.85          150.38
===============================  ==============  ==============

3. Mission setup after the shift round
======================================

The worst mission path now runs from the request synchronizer to
``u_regs.core_addr[4]`` through twelve hold buffers (440 ps) that the shift
ECO round put on the data pin::

    u_regs.u_req_sync.stage2/CLK ... _061936_/Y (AO32x1) hold14500 ... hold14765
    u_regs.core_addr[4]$_DFFE_PP_/D   0.0207 slack (MET)

In shift mode the two clocks are timed together, so the capture of the held
request fields asks for 182 ps of hold, although shift mode selects the scan
data pin. The buffers sit behind the enable mux and load the mission path
too. A shift-mode exception on these functional data pins would take both
the buffers and the loss of setup away, and belongs to the constraints.
