.. ----------------------------------------------------------------
.. r05_signoff.rst   Full sign-off of commit 46bcb13
.. ----------------------------------------------------------------

===================================
r05 Full sign-off of commit 46bcb13
===================================

This run is the sign-off command in full, with ``--record`` and 8 threads, from a clean checkout of commit 46bcb13,
on the layout that the flow of that commit builds. The layout is the one of run r04: the flow's stage inputs did not
change between the two commits, and the final DEF of a rebuild was byte for byte the same. What changed since r04 is
the bench (two new mutant-catching cases and the run ``difference``), the own checks and the documents.

1. Verdict
==========

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, grid, antenna, crossings, coverage, macros, equiv
   PASS  parasitics, electrical, corners, slack, power, rtl, exceptions, constrained, clocks, sdc, ir, lvs
   PASS  gatesim      20 of 20 items passed
   PASS  routing
   PASS  mutants      2 of 2 items passed  (29 of 30 and 19 of 20 caught)
   PASS  drc          3 of 3 items passed, 4284 s  (SRAM macros as black boxes; density not checked)
   PASS  goals, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tfe: 30 passed; not applicable: frozen, rebuilt, levels, record

The run took 75 minutes, 71 of them until DRC ended. ``runs/signoff.csv`` holds the figures that this run wrote with
``--record``; later runs compare their figures with it.

2. Figures
==========

====================================  ===================
figure                                value
====================================  ===================
cells after synthesis                 110,856
cell area of the layout               2.446 mm2
core                                  5.249 mm2
setup slack, slow corner              +0.023 ns
hold slack, fast corner               +0.011 ns (shift)
power on the virus                    0.298 W
throughput of the workload run        1280 MS/s
virus mean absolute residual          2727 LSB
timed endpoints                       173,139
exceptions                            16, on 26 endpoints
====================================  ===================

3. Not checked
==============

The command took the SRAM macros as black boxes in DRC and LVS and did not check density. The IR drop is static.
The two surviving mutants are argued equivalent in the verification document, from the RTL and not by a tool.
