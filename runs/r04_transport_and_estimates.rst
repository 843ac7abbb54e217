.. ----------------------------------------------------------------
.. r04_transport_and_estimates.rst   Egress transport, estimates by rules
.. ----------------------------------------------------------------

=====================================================
r04 Egress transport register, estimates by the rules
=====================================================

This run took the design of commit e73625b from RTL to GDS at 8 threads in 2 minutes 44 seconds, and ran the
sign-off command on it in full (every check, every mode at the slow, typical and fast corners, power and IR drop on
the virus, DRC and LVS) from a clean checkout of that commit. Synthesis gave 110,876 cells (20,791 registers), the
final layout holds 141,904 cells without fill.

1. Changes
==========

The first full sign-off of the previous layout (commit a143198) failed setup by 1.18 ns at the slow corner on 595
endpoints, all of them in the egress: from the lanes' valid flags through the lane selection and queue admission into
the 1,024 queue flops, and from res_ready into the output register. It also found 128 ports without a buffer. Three
causes were read from the paths.

* The estimates at global route gave a 535 um net 52 fF where the extraction gave 128 fF, because the fitted
  per-micron values leave out most of the coupling in a dense layout. Repair then passed paths that failed after
  routing. Estimates now follow the kit's extraction rules (the global-route estimate of that net became 90 fF, and
  the worst slack at global route moved from +0.10 to -0.84 ns on the old netlist, near sign-off's -1.18 ns).
* Sign-off takes the slow corner at 1.12 times the extracted capacitance, so setup repair aims 0.2 ns above zero.
* The path from a lane 2.6 mm away through the selection and admission into the queue had no register of its own,
  against the plan's budget for cross-die transport. The selection is now registered ahead of admission (commit
  0478908); every queue rule applies one cycle later to all lanes, and the bench passes unchanged.

Besides, every port gets a buffer, repair buffers wires over 500 um, placement repairs setup on ideal clocks before
the tree and is routability driven, Metal3 keeps more tracks (adjustment 0.3 in place of 0.5) for the south strip's
buses, Metal2 and Metal4 take 0.55 and 0.1, and global routing runs 100 rounds without timing-driven detours.

2. Steps towards no overflow
============================

Global-route overflow was judged at global route, one change at a time, on layouts that were not routed further.

==================================================  ========  ==================
change                                              overflow  setup at groute
==================================================  ========  ==================
estimates by rules, port buffers (layout t2)        326       +0.23 ns
Metal3 at 0.3 (t4)                                  19        +0.23 ns
placement repair on ideal clocks (t5)               38        +0.33 ns
Metal2 0.55, Metal4 0.1 (t6)                        5         +0.23 ns
routability-driven placement                        6         +0.27 ns
Metal2 0.45, Metal3 0.25                            8         +0.18 ns
a full global route after repair                    3         +0.06 ns
partial blockages at the macro column ends          153       -0.41 ns
no timing-driven detours, 100 rounds (this run)     1         +0.19 ns
==================================================  ========  ==================

The last track of overflow stands on one gcell edge at a macro column's corner, where the column takes part of the
gcell's capacity. Detailed routing was started with it, and the router ended with no violation.

3. Results
==========

=====================================  ===================  ===================
figure                                 r03                  r04
=====================================  ===================  ===================
setup at global route, estimated       0.00 ns (+0.08)      +0.19 ns
hold at global route, estimated        +0.10 ns             +0.10 ns
global-route overflow                  606 tracks           1 track
router violations                      0                    0
setup after route, flow's extraction   +0.29 ns             +0.23 ns
hold after route, flow's extraction    -0.61 ns             +0.064 ns
sign-off setup, slow corner            -0.43 ns             +0.023 ns
sign-off hold, fast corner             +0.029 ns            +0.053 ns (func), +0.011 ns (shift)
ports without a buffer                 125                  0
core                                   2760.48 x 1901.34    2760.48 x 1901.34
=====================================  ===================  ===================

The flow's routed check now reads the extraction back for each corner; with both corners in one session and no
SPEF, it had timed hold on estimates at one corner, which gave the -0.61 ns of r03.

4. Sign-off
===========

The verdict lines of the run, in the order printed:

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, grid, antenna, crossings, equiv, coverage, macros
   FAIL  electrical   28 of 29 items passed  (only: the pending row of the previous layout names nothing now)
   PASS  parasitics, corners
   FAIL  slack        57 of 58 items passed  (only: the pending row of the previous layout names nothing now)
   PASS  power, rtl, ir, gatesim, lvs, exceptions, clocks, constrained, sdc, routing
   OPEN  mutants      25 of 30 caught (83.3%, at least 85%), listed in signoff/pending
   PASS  drc          3 of 3 items passed, 3823 s  (macros as black boxes; density not checked)
   PASS  goals, faults
   ERROR record       runs/signoff.csv has no row for tfe: run once with --record, and commit it
   SIGNOFF FAIL tfe (not signed off): 27 passed; failed: slack, electrical, record; open: mutants

The two stale rows were removed in commit ea607af, and the mutants are caught by the bench of commit 5cb2053. The
whole run took 75 minutes at 8 threads, most of it in DRC. The worst paths per mode:

=====  ============  ==========  =========================================================================
mode   corner        slack       path
=====  ============  ==========  =========================================================================
func   slow setup    +0.023 ns   g_lane[1] word_valid to the egress transport register word_selected_q[5]
func   fast hold     +0.053 ns
bist   slow setup    +0.023 ns   as func
shift  slow setup    +4.29 ns
shift  fast hold     +0.011 ns
=====  ============  ==========  =========================================================================

Power on the virus is 0.298 W. The static drop at the virus power is 11.7 mV (0.97%) on VDD and 12.6 mV (1.05%) on
VSS, against 19.2 mV (1.6%). The maps below, drawn by scripts/ir_map.py from the run's voltage files, show the worst drop in each 10 um square, from blue at none to red at
19.2 mV; macros are black. The drop grows from the taps on the north edge to the south strip.

.. image:: r04/ir_vdd.png
.. image:: r04/ir_vss.png

5. Own checks on this layout
============================

=====================  ======  ===========================================================================
check                  result  figures
=====================  ======  ===========================================================================
check-route            pass    0 router violations, 0 unrouted nets, setup +0.230 ns, hold +0.064 ns
check-layout           pass    utilization 68.8% (63% planned, window -2 to +6 points), aspect 1.4519:1,
                               321 ports on their sides in order
check-clocks, slow     pass    clk_core flops 1.929 to 2.143 ns (skew 0.214 ns), macros 0.414 to 0.597 ns
                               ahead, clk_cfg mean 0.098 ns before clk_core's, fanout at most 8
check-clocks, fast     pass    clk_core flops 0.926 to 1.091 ns (skew 0.165 ns), macros 0.134 to 0.307 ns
                               ahead, clk_cfg mean 0.178 ns before clk_core's
scan-shift             pass    16 chains of up to 1,331 flops, test mode, resets bypassed
scan-shift-fault       pass    chain 5 cut in a copy: that chain alone fails, 694 of 1,395 bits wrong
bist-gate              pass    no fault, a 256x32 read bit stuck at 0 and a 256x64 read bit stuck at 1 each
                               caught and named in BIST_FAIL, no fault again after release
equivalence            pass    final netlist proved equal to the RTL with scan_en at 0, in 25 s
check-views            pass    all 11 views; clock to res_data 0.83, 1.29 and 2.12 ns at fast, typical and
                               slow; minimum clk_core period 6.02 ns at the slow corner
=====================  ======  ===========================================================================

6. Open
=======

Setup at the slow corner is met by 23 ps on the transport register's inputs, which leaves no room for a change of
the layout without another look. Five mutants survive (signoff/pending). The last track of global-route overflow
stood when detailed routing started.
