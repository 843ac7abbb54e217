.. ----------------------------------------------------------------
.. r13_inuse_measure.rst   Release 1.3: in-use noise measurement
.. ----------------------------------------------------------------

=======================================================
r13 Release 1.3: the in-use noise measurement mended
=======================================================

Under a steady excitation that follows exc_phase, releases 1.1 and 1.2 hopped away from a quiet sense frequency.
This run changes the measurement of the candidate in use (the interface specification, sections 4.3, 4.6 and 4.8;
review rows N1 to N9 in section 6 of the review table), adds bench runs that show the fault, and lays the block out
again with the low-power flow of run r12 as release 1.3. Layout D4 is the released one.

1. The faults
=============

Two causes were found by reasoning on the rule and shown with the bench runs of section 3 on release 1.1's RTL,
which is also release 1.2's.

- A bank that is not primed takes each sample whole as its template, so the priming line copies the excitation into
  the templates, and the residual holds the excitation less a copy that fades by 2^-k a line. The candidate in use
  took its first previous sums from the first complete window after the lock, so its first entries measured the copy
  fading: lane 0 read 1,177, 84 and 28 against noise of 0 to 2, and these stayed in its history up to the first
  decision on full histories, which hopped (score in use 5,245 against 38).
- A real excitation mixed with the sense oscillator's cosine and sine gives a constant part and a part at twice the
  sense frequency. The window sum of the second depends on the sense phase at the window's first sample, which
  differs between the two windows of the difference, so the entries kept up to about A x 511 / (2 sin(2 pi f / 160
  MHz)) in each sum: lane 0 read 17 to 81 where noise gives about 1, and the block hopped (2,385 against 176).

2. The mend
===========

The mixer of the candidate in use takes the sense phase plus an offset. Positions p and p + D = p + 2^s of a line hold
the same channel, and their sense phases differ by D x step; the first sample of each such pair is mixed half a turn
plus 2D x step ahead, which turns the sign of its part at twice the frequency against its partner's, so that these
cancel exactly for any channel gain and phase. s from 4 to 8 is chosen from the step for the largest share of the
candidate's own frequency in the measurement (0.904 or more at the reset steps). The in-use entries also wait for the
templates to settle: a count of clean line starts up to 2^(k+4), cleared by priming, BIST, a hop, a change of the
step, LEARN_SHIFT or LISTEN_LINES and a line-sync error, decides which windows are settled, and only settled windows
give previous sums or entries. Each clearing event also drops the previous sums. The RTL adds 30 registers (the pair
block position and distance, the settle count, the window's flag and copies of LEARN_SHIFT and LISTEN_LINES), all in
the hop controller.

The review read the proposal with a numerical model while the first RTL draft was written. Its findings changed the
choice of D (N2, N6), the clearing events (N3, N4) and, in a second pass, the previous sums (N9); layout D1 was built
from the first draft and D2 and D3 before N9, so only D4 carries the released RTL.

3. Bench runs
=============

``excite_lock`` and ``excite_primed`` (the testbench and model document, section 11.2) drive the excitation from
exc_phase with 20 LSB rms of Gaussian noise, at the reset values with HOP_EN, in two parts each (SENSE_INIT 0 and 12).
They run outside the sign-off command's list of twelve runs, whose time they would double, through ``make
lp-excite`` at LISTEN_MIXERS 1 and 6. The following table gives their first decision on full histories, with the
score of the candidate in use against the best other score.

====================  ======  ============================================  ============================================
run, part             M       release 1.1 and 1.2 RTL                       release 1.3 RTL
====================  ======  ============================================  ============================================
excite_lock, 0        1       line 972: 5,245 against 38, hop               line 2,028: 50 against 49, no hop
excite_lock, 1        1       line 1,020: 13,078 against 96, hop            line 2,076: 52 against 106, no hop
excite_primed, 0      1       line 972: 2,385 against 176, hop              line 2,028: 54 against 197, no hop
excite_primed, 1      1       line 1,020: 240 against 92, no hop            line 2,076: 52 against 106, no hop
excite_lock, 0        6       line 172: 24,545 against 47, hop              line 1,196: 66 against 38, no hop
excite_lock, 1        6       line 180: 215,393 against 103, hop            line 1,204: 58 against 101, no hop
excite_primed, 0      6       line 172: 2,480 against 191, hop              line 1,196: 114 against 176, no hop
excite_primed, 1      6       line 180: 255 against 90, no hop              line 1,204: 58 against 101, no hop
====================  ======  ============================================  ============================================

On release 1.3 the mean of the in-use entries read back at the end of a part is 0.42 to 1.35, against 0.20 to 3.27 for
the quietest other candidate, which the excitation's leakage raises. The runs that wait for full histories (hop,
steady, detect) wait for the settle time as well; with difference they take about 28 s of the bench's run time at
LISTEN_MIXERS 1, against about 9 s before. Every run of the bench passes on release 1.3 at LISTEN_MIXERS 1, and hop,
steady, detect, difference and both excitation runs also at 6.

4. Layouts
==========

``make lp-finish`` synthesizes release 1.3's sources in ``build/tfe-lp`` and lays them out with the low-power flow
at 8 threads. Layouts D1 to D3 ran from uncommitted sources on commit 389f288, D4 from the sources and flow of commit
ea14631, and D5 from commit a799079 with one settings line that was not committed (below). The flow's landing check (``make lp-check-route``, with release 1.3's constraints) read the following; the
overflow is the most tile edges over capacity in one of the three congestion reports.

======  ==============================================  ========  ========  ========  ===  =================================
layout  change                                          setup     hold      overflow  DRC  outcome
======  ==============================================  ========  ========  ========  ===  =================================
D1      first RTL draft, release 1.2's flow             +0.102    +0.073    3         0    RTL amended after the review
D2      amended RTL (pair distance, clearing events)    -0.109    +0.065    2         0    res_ready paths, see below
D3      D2 with three routed repair rounds and Metal2   +0.101    +0.065    1         0    overflow from a stale marker
        at 62%
D3'     D3 with reports of their own route only         +0.101    +0.065    0         0    same final DEF as D3
D4      RTL with the previous sums dropped (row N9)     +0.105    +0.072    0         0    released, final DEF f2d03c96
D5      D4 with the west spine held at 200 um           -3.038    +0.069    208       0    rejected
======  ==============================================  ========  ========  ========  ===  =================================

D2's routed repair went into its second round at -0.461 ns on the listen mixers' product registers, estimated
+0.109 ns after it, and read -0.109 ns on its extracted wires, on the paths from the res_ready pin into the egress
output register (a chain of rebuffered inverters with a hold buffer at its end, 2.66 ns from the pin). A third round
repairs again on the extraction of the second's wires, as the second does for the first. D1 and D2 left one track over
Metal2's adjusted capacity on one to three tile edges after their repairs, each time elsewhere (for example (389,
799) and (2599, 950) um in D2), while detailed routing ended clean, as trial C10 of run r12 did at 55%; Metal2 now
keeps 62% of its tracks. The placer does not read the adjustment, so D3's placement is D2's.

D3's last report still named one edge. The router's log said why: the global route of the second and third rounds
stored no congestion marker, and the marker in the report came from the first round, as its warning said. Each
global route that writes a report now starts without markers (``flow/lp_setup.tcl``); D3 built again with it gave the
same final DEF and empty reports. The earlier trials' counts of one to three edges may include such stale markers.

D4 carries the RTL of the second review pass, which drops the previous in-use sums at every clearing event. Its
three rounds started from +0.056, +0.082 and +0.105 ns.

The floorplan sizes the west spine from its planned cells at 60% fill, in steps of 20 um. Release 1.3's hop controller
asks for 218,000 um2 there against release 1.0's 203,000, so D4's spine is 220 um wide where release 1.0's is 200, and
every macro column, with the grid's cuts around it, lies 14 to 22 um further east. The southernmost TopMetal2 cross
strap of VDD is cut around them, so three of its five segments in the abstract end elsewhere (for example 193.58 to
401.58 um where release 1.0 has 193.58 to 351.58), and ``make lef-footprint`` fails on the VDD pin; the ten taps, the
signal pins, their order and the outline are release 1.0's, and the sign-off command's frozen check passes. D5 held
the spine at 200 um by a fill of 62% for the spine and strip alone: the supply shapes came back to release 1.0's, but
the hop controller, 63% of the spine's free area there, congested it. The routed repair's incremental routes left an
overflow of 1,482 tracks, 208 tile edges stayed over capacity, and setup ended at -3.038 ns with the hop
controller's ranking registers first, so D5 was rejected and D4 built again.

5. Sign-off
===========

Two full runs of the sign-off command judged layout D4 (final DEF f2d03c96), each at 8 jobs. The first,
``--release`` on commit a799079, passed every check but the record: ``excepted_endpoints`` read 22 where release 1.2's
record holds 26 and the figure must match, since four registers under the constraints' exceptions are gone from the
new netlist, while every exception still matches real paths and has its reason (the exceptions and constrained checks
passed). The second, ``--record`` from ``make signoff-lp`` on commit d76eddb, renewed release 1.3's rows of
``runs/signoff.csv`` and printed

::

    SIGNOFF PASS tfe-lp: 31 passed; not applicable: rebuilt, levels, record

The figures of both runs are the same layout's: setup +0.162 ns at the slow corner, hold +0.068 ns at the fast one,
277.89 mW on the virus with 60.96 mW in the clock network, a command's skew of 0.273 ns, 11.49 mV (0.96%) of static
drop at the virus power, 112,604 cells after synthesis, 138,900 placed and 67.87% utilization. The bench's twelve runs
took 81 s together, over the command's aim of 40 s; the mutants caught 90% of all and 95% of the control mutants, and
the fault of release 1.0's decision failed the steady run. ``runs/r13/signoff_record.txt`` holds the record run's
verdict lines. After the record was committed, ``signoff run signoff/tfe_lp.toml --release`` on commit c941f53, in
the same build, printed ``SIGNOFF PASS tfe-lp: 32 passed; not applicable: rebuilt, levels`` with the record holding 18
of 18 figures (``runs/r13/signoff_release.txt``).

6. Own checks
=============

The own checks of ``make signoff-lp`` ran after the record run, on the same layout, and ended with ``release 1.3
own checks: 1 failed``, the LEF footprint. The following table gives their results.

=======================  ==================================================================================
check                    result
=======================  ==================================================================================
check-floorplan          pins, 20,780 scan flops in 16 chains, one clock a chain, signals up to Metal5, 10 taps
check-layout             67.9% of the core, aspect 1.4519:1, 321 pins on their sides and in order
check-clocks             macro clock 0.336 to 0.665 ns ahead at the slow corner, clk_cfg +0.029 ns slow and
                         -0.018 ns fast from the clk_core mean, fanout 8 at most
scan-shift and fault     16 chains of up to 1,330 flops shift; a cut chain 5 fails alone
bist-gate                4 runs: no fault, a stuck bit in a 256x32 and in a 256x64 macro, no fault after reset
equivalence              the final netlist proved equal to release 1.3's RTL, scan_en at 0
check-views              15 views, each mode's SDC read alone at every corner, Liberty clk_core to res_data
                         2.155 ns slow and 0.791 ns fast, minimum period 6.145 ns slow
power-ratio              virus 285.3 mW against workload 147.76 mW, 1.93 times (bound 1.4)
ir-maps and fault        13.95 mV on VDD and 14.36 mV on VSS at 1.25 times the virus; 15 squares over their
                         row's median by 1.02 to 1.56 mV (``runs/r13/ir_table.rst``); both cut files refused
lp-check-route           0 overflow, 0 router violations, setup +0.105 ns and hold +0.072 ns with release
                         1.3's constraints
lp-xcheck                no control output unknown after reset
lp-excite and fault      both runs pass at LISTEN_MIXERS 1 and 6; without the pair offset excite_primed hops,
                         without settling excite_lock hops
lef-footprint and fault  fails on the VDD pin (section 4); the fault run fails on its moved shape as it must
lp-workload-saving       147.76 mW against release 1.1's 155.98 mW, 5.27% below (bound 5%)
clock-measure            4,309 clock cells, 1,208 ahead of the clk_core gates and 2,758 behind them, 1,390
                         hold buffers; 60.96 mW of clock power at sign-off traced cell by cell
                         (``runs/r13/clock_measure_release_1_3.txt``)
=======================  ==================================================================================


7. What was not checked
=======================

The review's limits (rows N1 and N2) rest on
its model with one noise seed each, and no bench run covers excitations above 800 LSB, interferers on the pair's side
lines, smp_valid gaps or register changes with HOP_EN set. The logs of D1 to D3 and D5 were read for this record and
are not kept.
