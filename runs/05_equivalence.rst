.. ---------------------------------------------------------------------------
.. 05_equivalence.rst
.. Equivalence of the synthesized netlist to the RTL
.. ---------------------------------------------------------------------------

================
05 Equivalence
================

1. Runs
=======

The CI flow proves the synthesized netlist equal to the RTL. The reference
is the RTL as one flat module without the scan outputs, the netlist copy keeps
them as inner wires, scan_en is held low and both clocks are named with the
pulse guard off. The budget is 480 s on four threads.

The table below gives the runs.

====  ================================  ===============================================
Run   Job                               Verdict
====  ================================  ===============================================
1     no reset named                    INCONCLUSIVE (exit 2): no relation between the
                                        registers; the tool asked for the resets
2     both resets low for 8 ticks       INCONCLUSIVE (exit 2): budget used up at 468 s,
                                        4,736 registers of the reference unknown
3     as 2, registers without a reset   INCONCLUSIVE (exit 2): budget used up at 467 s,
      chosen after the reset            4,738 registers of the reference unknown
====  ================================  ===============================================

2. Open
=======

The proof is not reached yet, so ``make ci-flow`` fails at this step. The
next tries are the synthesis stages as hints (the synthesis script does not
write them yet) and a proof unit by unit. Registers without a reset, such as
the lane capture flops and queue entries, are the ones that stay unknown.
