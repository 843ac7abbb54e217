.. ----------------------------------------------------------------
.. r06_signoff.rst   Full sign-off of commit f2541aa
.. ----------------------------------------------------------------

===================================
r06 Full sign-off of commit f2541aa
===================================

This run is ``make signoff`` at 8 threads from a clean checkout of commit f2541aa, into an empty build folder on a
newly set-up machine. It rebuilt the design from RTL to GDS and ran the sign-off command in full, then the own checks.
Since run r05 only documents and the open-item list changed, so the layout is again that of run r04 (the final DEF
has the same MD5 sum, 07d07f89). What is new is that the command compared its figures with ``runs/signoff.csv``,
which run r05 wrote.

1. Verdict
==========

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, antenna, grid, crossings, coverage, equiv, macros
   PASS  parasitics, electrical, corners, slack, power, exceptions, constrained, clocks, sdc, ir, lvs
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed  (29 of 30 and 19 of 20 caught)
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  goals, faults
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tfe: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off command took 77 minutes, 70 of them until DRC ended. Every figure that it records lies within 2% of
run r05's (the record check), and the slack and power figures are the same to the last digit.

2. Figures
==========

====================================  ===================
figure                                value
====================================  ===================
cells after synthesis                 110,856
cells placed, without fill            141,904
setup slack, slow corner              +0.023 ns (func, bist)
setup slack, typical and fast         +1.20 ns, +1.75 ns
hold slack, fast corner               +0.053 ns (func, bist), +0.011 ns (shift)
clock skew at the slow corner         0.27 ns (the command's)
power on the virus                    0.298 W
static drop, worst rail               12.6 mV (1.05%)
router and DRC violations             0, 0
====================================  ===================

3. Own checks
=============

``make own-checks`` then ran every own check of the clean checkout on the same layout, and none failed (the
mutant proofs came in a later commit and ran in ``make ci`` instead). Some lines from its log:

.. code-block:: text

   XCHECK PASS, 272 result words, no control output unknown
   coverage: PASS, lines 99.6% and branches 99.1%
   Check flow_route_setup_slack: pass, worst setup slack 0.230 ns
   Check core_utilization: PASS cells and macros 68.8% of the core, target 63% within -2 +6 points
   Check macro_advance: PASS 40 macro clock pins 0.414 to 0.597 ns ahead of the flop mean, bounds 0.30 to 0.90 ns
   Check cfg_offset: PASS clk_cfg flop mean 1.942 ns less clk_core flop mean 2.040 ns is -0.098 ns, bound 0.19 ns
   SCAN PASS, 16 chains of up to 1331 flops
   BIST PASS, 4 runs
   POWER RATIO PASS virus 0.306112 W workload 0.155355 W
   own checks: 0 failed

The whole of ``make signoff``, from the empty build folder, took 104 minutes.

4. Not checked
==============

The command took the SRAM macros as black boxes in DRC and LVS and did not check density. The IR drop is static.
Its rtl check compared the final netlist with the RTL in full except for 564 of 66,082 compare points in the mixers'
multiplier products, which rest on 20,000 random cycles; the own equivalence check proves the whole final netlist
equal to the RTL with scan_en at 0. Global route still ends with one track of overflow at the north-west corner of
lane 7's upper template macro, where the macro takes most of a gcell; the router ended with no violation.
