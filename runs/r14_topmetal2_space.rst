.. ----------------------------------------------------------------
.. r14_topmetal2_space.rst   Release 1.3: the supply bus at the kit's wide-line space
.. ----------------------------------------------------------------

==============================================================
r14 Release 1.3: the supply bus at the kit's wide-line space
==============================================================

The two TopMetal2 straps of the supply bus along the north edge, VSS to the south and VDD to the north, each 20 um
wide, stood 4 um apart over the core's whole width of 2,760.48 um. The kit's rule TM2.bR asks for 5.0 um between two
TopMetal2 lines of which at least one is wider than 5.0 um, over a parallel run of more than 50.0 um. The gap breaks
it in one place, the whole length of the bus, whose middle is at (1390.32, 1874.68). This run moves the VSS strap of
release 1.3 1 um south, adds an own rule deck that finds such a gap, and signs the layout off again. Layout E2 is the
released one.

1. Why the checks passed the gap
================================

The grid of every release is built by ``flow/pdn.tcl`` with ``bus_spacing`` of 4 um (``flow/settings.tcl``). The
sign-off command's drc check runs the kit's deck, and it passed release 1.3 in run r13. The kit's deck checks TM2.bR
as the separation between all TopMetal2 shapes and the parts of them wider than 5 um. KLayout leaves out of such a
check the edges that the two layers share, so it finds a narrow line beside a wide one but not two wide lines. Its
TopMetal2 table, run alone with the recommended rules on (the kit's ``run_drc.py --table=topmetal2``), gave no marker
on layout D4's floorplan with the bus 4 um apart, nor on two 20 um test lines 4 um apart over 200 um; the deck's
separation, written out in a test script, gave one marker for a 3 um line 4 um from a 20 um one.

``rules/topmetal2.drc`` checks the rule as it is written: every gap of less than 5.0 um between TopMetal2 edges over a
run of more than 50.0 um that touches a part wider than 5.0 um, and, as the kit's deck, a line of up to 5 um beside a
wide one. On D4's floorplan it gave one marker, the bus gap from x = 10.08 to 2770.56 um at y = 1872.68 to 1876.68
um. On test shapes it gave one marker for two 20 um lines 4 um apart over 200 um, none at 5 um, none for a parallel
run of exactly 50 um, none for two 4 um lines or two 5 um lines 3 um apart, and two for two 20 um lines 4 um apart
with a 2 um line 4 um beyond one of them. The sign-off command runs it as an own deck (``[decks]`` of ``signoff/tfe_lp.toml``, item
``own/topmetal2/TM2.bR``); ``make lp-topmetal2`` runs it on release 1.3's GDS, and ``make lp-topmetal2-fault`` on a
copy whose VSS strap is widened back to a 4 um gap, which must give that one marker and no other.

2. Layouts
==========

``make lp-finish`` at 8 threads, from release 1.3's sources: E1 on commit 99c181c with one settings line that was not
committed (``set bus_spacing 5.0`` in ``flow/lp_settings.tcl``), D4 again from that commit's files with a copy of its
settings in a folder of its own, and E2 from commit b172a22. The landing check (``make lp-check-route``) read the
following for E1 and E2; D4's row is run r13's, and the rebuild gave the same final DEF, with its routed repair
ending at the same slacks. The overflow is the most tile edges over capacity in one of the three congestion reports.

======  ============================================  ========  ========  ========  ===  ===================================
layout  change                                        setup     hold      overflow  DRC  outcome
======  ============================================  ========  ========  ========  ===  ===================================
D4      run r13's released layout, built again        +0.105    +0.072    0         0    final DEF f2d03c96, as committed
E1      grid built with the bus 5 um apart            +0.043    +0.050    4         0    rejected, final DEF d73726df
E2      D4 with the VSS strap moved by a stage after  +0.105    +0.072    0         0    released, final DEF db98c012
        the fill
======  ============================================  ========  ========  ========  ===  ===================================

E1 set ``bus_spacing`` to 5 um for release 1.3. Its grid differs from D4's only in the VSS strap and its TopVia2
arrays, but the placement that followed differed too: the first global route left one tile edge over capacity and the
repair's four, all on Metal2 around (440 to 480, 1116 to 1123) um in lane 0's demodulator, and the routed repair
started its first round at -0.318 ns and ended at +0.043 ns, against D4's +0.105 ns. Only the detailed route and the
repair's own global route were clean. The same flow with release 1.0's grid rebuilt D4 exactly, so the difference
comes from the grid alone.

E2 keeps D4's grid, placement, trees and routing. ``flow/lp_bus.tcl`` runs after the fill stage, whose DEF is D4's
(f2d03c96): it moves the VSS strap, its 65 TopVia2 arrays and its pin shape 1.00 um south, finds both nets' shapes
connected (``check_power_grid``) and all ten supply taps of the sign-off configuration on their nets' straps, and
writes the final database. Layers compared shape by shape between the fill stage's DEF and the final one differ only
in the VSS strap on TopMetal2 (drawing and pin) and the TopVia2 cuts of the bus; the TopMetal1 straps under the
arrays run on past both of their ends. The final DEF came out as db98c012 in two builds, at 8 threads each. The VSS
strap now spans y = 1851.68 to 1871.68 um, 5.00 um from the VDD strap at 1876.68 to 1896.68 um; the VSS taps at y =
1862.68 um lie on it, 1 um north of its centre line, and the VDD strap and taps are unchanged.

3. Sign-off
===========

``signoff run signoff/tfe_lp.toml --release -j 8`` judged layout E2 on commit cf0b702, whose files the run reads as
committed (the working copy differed in documents and in the wording of the pending row), with release 1.3's own
checks running beside it. It printed

::

    SIGNOFF PASS tfe-lp: 32 passed; not applicable: rebuilt, levels

with the record holding 18 of 18 figures (``runs/r14/signoff_release.txt``). Its drc check had four items, the own
deck's among them (``own/topmetal2``: its one rule ran, no marker), and 590 rules of the kit's deck; the kit's extra
rules and the density rules were not run, as the command leaves them out of a release of over 10,000 cells. The
figures that the record holds are D4's: setup +0.162 ns at the slow corner, hold +0.068 ns at the fast one, 277.89 mW
on the virus with 60.96 mW in the clock network, 112,604 cells after synthesis. The static drop at the virus power
reads 11.2 mV on VDD and 11.47 mV (0.956%) on VSS, against 11.49 mV on VSS in run r13. The bench's twelve runs took
200 s, beside the own checks, where they took 81 s alone in run r13.

4. Own checks
=============

``make lp-own-checks`` ran on layout E2 beside the release run, at 8 threads, and ended with ``release 1.3 own checks:
1 failed``, the LEF footprint. The following table gives their results; where a figure is the same as run r13's on
D4, the row says so.

=======================  ==================================================================================
check                    result
=======================  ==================================================================================
check-floorplan          as run r13: pins, macros, signals up to Metal5, 10 taps on the floorplan's grid
check-layout             as run r13: 67.9% of the core, aspect 1.4519:1, 321 pins on their sides and in order
check-clocks             as run r13: macro clock 0.336 to 0.665 ns ahead at the slow corner, clk_cfg +0.029 ns
                         slow and -0.018 ns fast from the clk_core mean, fanout 8 at most
scan-shift and fault     16 chains of up to 1,330 flops shift; a cut chain 5 fails alone
bist-gate                4 runs: no fault, a stuck bit in a 256x32 and in a 256x64 macro, no fault after reset
equivalence              the final netlist proved equal to release 1.3's RTL, scan_en at 0
check-views              as run r13: 15 views, each mode's SDC read alone at every corner, Liberty clk_core to
                         res_data 2.155 ns slow and 0.791 ns fast, minimum period 6.145 ns slow
power-ratio              virus 285.3 mW against workload 147.76 mW, 1.93 times (bound 1.4), as run r13
ir-maps and fault        13.95 mV on VDD and 14.34 mV on VSS at 1.25 times the virus (14.36 on VSS in run r13);
                         15 squares over their row's median (``runs/r14/ir_table.rst``); both cut files refused
lp-check-route           0 overflow, 0 router violations, setup +0.105 ns and hold +0.072 ns with release
                         1.3's constraints
lp-xcheck                no control output unknown after reset
lp-excite and fault      both runs pass at LISTEN_MIXERS 1 and 6; without the pair offset excite_primed hops,
                         without settling excite_lock hops
lef-footprint and fault  fails on the VDD pin, as in run r13, and now on the VSS pin too, whose bus strap lies
                         1 um further south; the fault run fails on its moved shape as it must
lp-topmetal2 and fault   no marker on the final GDS; the copy with a 4 um gap gives one marker, TM2.bR at
                         (1390.32, 1874.68)
lp-workload-saving       147.76 mW against release 1.1's 155.98 mW, 5.27% below (bound 5%), as run r13
clock-measure            as run r13: 4,309 clock cells, 1,208 ahead of the clk_core gates and 2,758 behind
                         them; 60.96 mW of clock power at sign-off traced cell by cell
=======================  ==================================================================================

The bus picture (``runs/r14/bus_east_end.png``) was drawn by ``scripts/bus_picture.py --gds build/tfe-lp/final.gds
--top tfe_top --window 2640 1840 2780 1905 --label "release 1.3" --out runs/r14/bus_east_end.png``, which also read the two northmost TopMetal2 lines in the window as
1851.68 to 1871.68 and 1876.68 to 1896.68 um, 5.00 um apart.

5. What was not checked
=======================

Releases 1.0, 1.1 and 1.2 were built with the same grid, and their final DEFs rebuild unchanged, so their buses keep
the 4 um gap; they were not laid out again and the own deck was not run on their GDS. The kit's deck was run on its
TopMetal2 table alone, not in full with its recommended rules.
