# Deyang-TFE

Deyang-TFE is the touch front end of an in-cell touch and display driver. It takes eight 12-bit AFE samples per
cycle at 160 MHz (128 receive channels, 1.28 GS/s), removes the display noise that repeats with every display line
by learning a template per channel and slot, demodulates every channel at the sense frequency, measures noise at 24
candidate frequencies, and hops to a quieter candidate at a frame boundary. It is one flat block, `tfe` (top module
`tfe_top`), in IHP SG13G2 with 20 SRAM macros, an AXI4-Lite register file, memory BIST and full scan.

![layout by placement region](doc/layout.png)

The picture is the final layout of release 1.0 (run r10) without the power grid: the template columns of the four
lane pairs in the south, each pair's north part with its spectrum column, the register and control spine on the west
and the south strip with the pin registers and the egress queue, each region in its own colour. Release 1.1 changes
cells of the hop controller in the west spine only (`runs/r11/eco_area.png`).

## Status

Release 1.3 (runs r13 and r14, `runs/r13_inuse_measure.rst`, `runs/r14_topmetal2_space.rst`) is the delivered
release: layout E2, whose final DEF has the MD5 sum db98c012, built from commit b172a22 on. It mends the in-use noise
measurement, with which releases 1.1 and 1.2 hopped away from a quiet sense frequency under a steady excitation, and
keeps release 1.2's footprint, pins, register map and low-power clock network. E2 is run r13's layout D4 (final DEF
f2d03c96) with the VSS strap of the TopMetal2 supply bus moved 1 um south by a stage after the fill, so that the bus's
two 20 um straps stand 5 um apart, as the kit's rule TM2.bR asks beside a line wider than 5 um; D4 had them 4 um
apart over the core's width, which the sign-off command's drc check, running the kit's deck, did not show. An own
rule deck, `rules/topmetal2.drc`, finds such a gap; the sign-off command runs it as an own deck, and `make
lp-topmetal2` and its fault run it in CI. The release run of layout E2 (`signoff run signoff/tfe_lp.toml --release`,
commit cf0b702) printed SIGNOFF PASS with 32 checks passed, nothing open among the command's checks, the own deck
among the drc items and the record holding 18 of 18 figures (`runs/r14/signoff_release.txt`). Its own checks passed
but `make lef-footprint`, which fails on three VDD segments and the VSS bus strap of the abstract and is listed in
`signoff/pending`, so release 1.3 is not fully signed off. Releases 1.0, 1.1 and 1.2 keep their sign-off runs, but
their buses keep the 4 um gap, which breaks the kit's rule TM2.bR; they were not laid out again. The final DEFs of
releases 1.0 and 1.1 rebuild to their committed sums at this commit, and release 1.2's layout C14 (7d5c2e3e) rebuilds
at commit 86fcb7c, the last commit whose low-power flow lays out release 1.1's netlist. The limits and open items are
listed under release 1.3 below. `.ci/run` (`make ci`) from a clean clone of commit cf0b702, with an empty build
folder, an empty HOME, an environment cleared to PATH, PDK_ROOT, PYTHON_EXE, FLOW_HOME and CI and 6 threads, passed
all 35 of its steps in 98 minutes, of which the first 25 ran beside release 1.3's own checks, with release 1.3's function checks,
excitation runs, landing check on its own constraints, own TopMetal2 deck and its fault, final DEF sum db98c012 and
equivalence among them; later commits add only documents, records, the bus picture's script and the pending row's new wording. The figures below
come from the commits and runs named with them.

## Release 1.3

Release 1.3 changes how the candidate in use is measured (the interface specification, sections 4.3, 4.6 and 4.8;
plan review rows N1 to N9 in section 6 of `doc/design_review.rst`). The mixer of the candidate in use takes the sense
phase plus a pair offset, which cancels the part of a steady excitation at twice the sense frequency for every
channel, and its entries wait for the templates to settle: 2^(k+4) clean line starts after priming, BIST, a hop, a
change of the step, LEARN_SHIFT or LISTEN_LINES, or a line-sync error. Under a steady excitation that follows
exc_phase from the lock, at the reset values with HOP_EN and 20 LSB rms of noise, releases 1.1 and 1.2 hopped at the
first decision (score in use 5,245 against 38 with the excitation copied at priming, 2,385 against 176 from the part
at twice the frequency), and release 1.3 holds (50 against 49 and 54 against 197), at LISTEN_MIXERS 1 and 6 (bench
runs `excite_lock` and `excite_primed`, `make lp-excite`). Ports, pins and their order, outline, supply taps and the
register map with its reset values are release 1.2's.

The RTL, model and bench changes are patches (`eco/inuse_measure.patch`, `eco/inuse_bench.patch`) applied after
release 1.1's to a copy in `build/tfe-lp/src`, which is synthesized in `build/tfe-lp` and laid out by release 1.2's
low-power flow with three routed repair rounds, 62% of Metal2's tracks at global route and congestion reports that
hold only their own route's markers (run r13, section 4). A stage after the fill (`flow/lp_bus.tcl`) then moves the
VSS strap of the supply bus, its 65 TopVia2 arrays and its pin shape 1 um south, to 5 um from the VDD strap (rule
TM2.bR), and changes nothing else: the fill stage's DEF is D4's f2d03c96 (run r14). `make release-defs` holds the final
DEF to db98c012, the landing check of CI (`make lp-check-route`) times it with its own constraints, the clk_cfg skew
terms included, and `make lp-topmetal2` and its fault run the own rule deck on its GDS.

`signoff run signoff/tfe_lp.toml --record`, started by `make signoff-lp` on commit d76eddb, printed

    SIGNOFF PASS tfe-lp: 31 passed; not applicable: rebuilt, levels, record

with the clock power goal met at 60.96 mW and the `[frozen]` check holding release 1.0's pins, pin order and outline
(`runs/r13/signoff_record.txt`). `signoff run signoff/tfe_lp.toml --release` on commit c941f53, in the same build,
then printed

    SIGNOFF PASS tfe-lp: 32 passed; not applicable: rebuilt, levels

with the record holding 18 of 18 figures (`runs/r13/signoff_release.txt`). Layout E2's release run, `signoff run
signoff/tfe_lp.toml --release` on commit cf0b702 (run r14), printed the same verdict,

    SIGNOFF PASS tfe-lp: 32 passed; not applicable: rebuilt, levels

with the own deck `rules/topmetal2.drc` among its four drc items and the record holding 18 of 18 figures, all of them
D4's (`runs/r14/signoff_release.txt`). The fault of the configuration, release 1.0's decision in release 1.3's hop
controller, failed the steady run, and the mutants caught 90% of all and 95% of the control mutants. The bench's
twelve runs took 81 s alone in run r13 and 200 s in run r14 beside the own checks, against the command's aim of 40 s,
since the runs that wait for full histories now wait for the settle time too.

![east end of release 1.3's supply bus](runs/r14/bus_east_end.png)

The picture is the east end of release 1.3's supply bus in the final GDS, x = 2640 to 2780 um and y = 1840 to 1905
um (`scripts/bus_picture.py`, run r14): TopMetal1 straps in blue, TopMetal2 in orange with the VDD strap above and the
VSS strap below, 5 um apart, and the TopVia2 arrays where each strap meets its own net's TopMetal1 straps.

![release 1.3 layout by placement region](runs/r13/layout.png)

The picture is release 1.3's layout by placement region (`make lp-images`, layout D4, whose cells E2 keeps;
`runs/r13/clock_tree.png` and `runs/r13/congestion.png` give its clk_core tree and its global-route congestion,
`runs/r14/ir_vdd.png` and `ir_vss.png` layout E2's drop maps). The west spine is 220 um wide, 20 um wider than in the
other releases.

Releases 1.2 and 1.3 side by side (sign-off figures unless marked; release 1.2 from run r12, layout C14, release
1.3 from run r13, layout D4, and the drop from run r14, layout E2):

| figure | release 1.2 | release 1.3 |
|---|---|---|
| setup, slow corner, max RC (aim +50 ps) | +0.105 ns | +0.162 ns |
| hold, fast corner, min RC (aim +20 ps) | +0.066 ns | +0.068 ns |
| clock network power on the virus (goal at most 61.8 mW) | 61.42 mW | 60.96 mW |
| power on the virus | 276.23 mW | 277.89 mW |
| workload power, power ratio run (at least 5% below release 1.1's 155.98 mW) | 147.96 mW, 5.14% | 147.76 mW, 5.27% |
| clock skew (the command's) | 0.34 ns | 0.27 ns |
| mean clk_core register insertion, slow and fast (layout clock check) | 2.156, 0.948 ns | 2.118, 0.901 ns |
| macro clock advance at the slow corner (0.3 to 0.9 ns) | 0.404 to 0.679 ns | 0.336 to 0.665 ns |
| utilization after tree and repair (bound 68.5%) | 67.75% | 67.87% |
| static drop at the virus power | | 11.47 mV (0.96%) |
| drop at 1.25 times the virus, VDD and VSS (limit 24 mV) | 13.67, 14.36 mV | 13.95, 14.34 mV |
| hot squares over 1 mV above their row's median | 12, listed | 15, listed |
| clk_core tree buffers ahead of and behind the gates | 1,217 and 2,963 | 1,208 and 2,758 |
| hold buffers | 1,724 | 1,390 |
| cells after synthesis | 110,683 | 112,604 |
| placed cells without fill | 138,320 | 138,900 |
| mutants caught, all and control | | 90%, 95% |
| space between the supply bus's TopMetal2 straps (rule TM2.bR: 5 um) | 4 um | 5 um |
| Liberty clk_core to res_data, slow and fast | 2.180, 0.798 ns | 2.155, 0.791 ns |

What is open in release 1.3:

- Two inputs still read as noise in the in-use entries although they leave the sense sums alone (review rows N1
  and N2, the interface specification, section 4.8). The excitation's own spurs from the 8-bit exc_phase made the
  block hop in the review's model from 1,000 LSB in 4-line windows and from 700 LSB in 8-line windows against 20 LSB
  rms of white noise; and a narrowband interferer of 7 to 20 LSB a few kHz beside f plus or minus an odd multiple of
  160 MHz / 2D made it hop where releases 1.1 and 1.2 held to 30 LSB. These figures rest on the model, one noise seed
  each; no bench run covers them.
- The excitation runs stay outside the sign-off command's bench, whose twelve runs are the limit; `make lp-excite`
  runs them in CI and in the own checks, and `make lp-excite-fault` shows each of them failing on the rule of
  releases 1.1 and 1.2. The settle time lengthens the bench's hop, steady and detect runs, and its twelve runs took
  81 s in run r13's sign-off run and 200 s in run r14's, against the command's aim of 40 s.
- smp_valid gaps that differ between the two samples of a pair, or between two in-use windows, still leave part of the
  excitation in an entry; no run covers them.
- `make lef-footprint` fails: the abstract's VDD pin differs from release 1.0's in 3 of the 5 segments of the
  southernmost TopMetal2 cross strap, each with one end 50 um further east. The floorplan sizes the west spine from
  its planned cells, and the larger hop controller widened it from 200 to 220 um, which moves every macro column 14
  to 22 um east and the grid's cuts with them. Holding the spine at 200 um (layout D5) congested it and missed setup
  by 3.0 ns. The VSS pin differs too: the bus's VSS strap lies 1 um further south, 5 um from the VDD strap, as rule
  TM2.bR asks (run r14). The taps, signal pins, their order and the outline are release 1.0's, and the sign-off
  command's frozen check passes. The miss stands in `signoff/pending`.
- The VSS taps of the sign-off configuration, at y = 1862.68 um, lie on release 1.3's VSS strap 1 um north of its
  centre line, where they were on its centre line before; the figures of release 1.0's taps are kept for all
  releases. Building the grid with the bus 5 um apart from the floorplan on (layout E1) gave another placement that
  overflowed at global route, so the strap is moved after the fill instead.
- Releases 1.0, 1.1 and 1.2 keep the 4 um gap between the bus straps, which breaks the kit's rule TM2.bR; they were
  not laid out again, and the own deck was not run on their GDS.
- Review row L8 is fixed only in part, as in release 1.2: 26 of the 41 cfg outputs are driven by a hold cell (24 in
  release 1.2's C14).
- The drop's hot-spot rule is met only by listing, as in release 1.2: 15 squares stand 1.02 to 1.56 mV over their
  row's median (`runs/r13/ir_table.rst`), all with at least 9.6 mV of the 24 mV limit left; the layout has no local
  straps.
- The clock power stands 0.84 mW under its goal and the workload 0.43 mW inside its bound.
- Layouts D1 to D3 of run r13 ran from uncommitted sources on commit 389f288; their logs were read for the record and
  are not kept.

## Release 1.2

Release 1.2 is a new layout of release 1.1's netlist with the footprint of release 1.0, made to recover power and
area from the clock network; it rebuilds at commit 86fcb7c, since the same flow now lays out release 1.3 (run r12, `runs/r12_clock_tree.rst`; plan and budget in section 10 of `doc/plan.rst`,
review rows L1 to L17 in section 5 of `doc/design_review.rst`). Function, ports, pins and their order, outline,
supply taps and register map are release 1.1's. At commit 86fcb7c, `make lp-finish` lays out
`build/tfe-eco/synth.v` in `build/tfe-lp` through release 1.0's stage files with `flow/lp_settings.tcl`, its own procedures
(`flow/lp_setup.tcl`), its own clock stage (`flow/lp_clock.tcl`) and its own edits in the routed repair
(`flow/lp_eco.tcl`): clock leaves filled towards the kit's fanout limit of 8 within 150 um, register clock slew up
to 0.18 ns at the slow corner, macro clock taps that refuse a full net and are measured again until they stand 0.3
to 0.9 ns ahead, a clk_cfg balance that never makes a corner late with a coarse cell, hold padded to 50 ps before
routing, power recovery on the data path, 60% of Metal2's tracks at global route, and leaf clock drivers one size
smaller on the routed wires where slew and arrival allow. Its final DEF (MD5 7d5c2e3e) came out the same in four
builds, one of them at 4 threads. Nothing that a stage of release 1.0 or 1.1 reads changed: `make release-defs`
rebuilds their final DEFs as 5311168f and 5d35b675 and fails on any other sum, and is seen to fail on a changed DEF
(`make release-defs-fault`).

`signoff run signoff/tfe_lp.toml --record` on the layout (commit c5d66a2 holds its record) printed

    SIGNOFF PASS tfe-lp: 31 passed; not applicable: rebuilt, levels, record

with the goal of at most 61.8 mW of clock network power met at 61.42 mW and the `[frozen]` check holding release
1.0's pins, pin order and outline (`runs/r12/signoff_record.txt`). Then `signoff run
signoff/tfe_lp.toml --release`, started on commit c5d66a2 in the same build, printed

    SIGNOFF PASS tfe-lp: 32 passed; not applicable: rebuilt, levels

with nothing open and the record holding 18 of 18 figures (`runs/r12/signoff_release.txt`). Release 1.2 is that
layout; later commits change only records, documents and the congestion picture's settings. Its own checks (`make
lp-own-checks`) all passed in 34 minutes at 8 threads, the workload saving of 5.14% among them.

![release 1.2 clock tree](runs/r12/clock_tree.png)

The picture is release 1.2's clk_core tree, in the style of run r09's (`make lp-images`; `runs/r12/layout.png` and
`runs/r12/congestion.png` give the layout by region and the global-route congestion with release 1.2's layer
adjustments). Layout C2's pictures and records are in `runs/r12/layout_c2`.

The three releases side by side (sign-off figures unless marked; release 1.0 from run r10 and r09, release 1.1 from
run r11 and the measure of its layout in run r12, release 1.2 from run r12, layout C14):

| figure | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|
| setup, slow corner, max RC (aim +50 ps) | +0.114 ns | +0.113 ns | +0.105 ns |
| setup, typical and fast corners | +1.14, +1.71 ns | +1.140, +1.713 ns | +1.232, +1.826 ns |
| hold, fast corner, min RC (aim +20 ps) | +0.053 ns | +0.053 ns | +0.066 ns in every mode |
| clock network power on the virus (clock_power_mw) | 82.4 mW (r09) | 82.39 mW | 61.42 mW (goal at most 61.8) |
| power on the virus | 299.8 mW | 299.6 mW | 276.23 mW |
| workload power, power ratio run | 0.156 W | 155.98 mW | 147.96 mW, 5.14% below release 1.1 (aim 5%) |
| clk_core tree buffers ahead of and behind the gates | 1,487 and 5,159 (r09) | 1,467 and 5,158 (own measure) | 1,217 and 2,963 |
| hold buffers | not counted | 1,235 | 1,724 |
| mean clk_core insertion, slow and fast | 1.909, 0.868 ns | 1.917, 0.870 ns (own measure) | 2.148, 0.945 ns |
| clock skew (the command's) | 0.46 ns | 0.46 ns | 0.34 ns |
| clk_cfg pin skew allowed, late and early (datasheet method) | 80, 215 ps | 80, 215 ps | 185, 390 ps; 80 and 215 ps timed in the constraints |
| utilization after tree and repair | 68.89% | 68.94% | 67.75% (bound 68.5%) |
| drop at 1.25 times the virus, VDD and VSS | 13.70, 14.96 mV | 13.70, 14.96 mV | 13.67, 14.36 mV |
| hot squares over 1 mV above their row's median | 7, two of them in named spots | as release 1.0 | 12, listed (no local straps) |
| placed cells without fill | 141,589 | 142,031 | 138,320 |
| cells after synthesis | 110,856 | 110,683 | 110,683 (release 1.1's netlist) |

What is open in release 1.2:

- The drop's hot-spot rule is met only by listing: 12 squares stand 1.04 to 1.62 mV over their row's median, listed in `runs/r12/ir_table.rst`, all with at
  least 9.6 mV of the 24 mV limit left. Local straps over the hot spots of layout C2 (trial
  C3) cleared two of three and gave a placement that missed setup by 0.42 ns, so the layout has none.
- Review row L8 is fixed only in part. The flow constraint that takes the clk_cfg skew term back from the
  shift-mode stand-in for the AXI outputs now has the right sign, but the common file's stand-in of 0.0 ns on the
  same clock stays beside it (with -add_delay the timer keeps both and checks the worse), so the check still carries
  the 0.265 ns uncertainty; 24 cfg outputs are driven by a hold cell, against 40 in C2 and one in release 1.1. Trial
  C15 took the common stand-in away first and left 24 padded again, for the stand-in's own check of registers that
  clk_cfg clocks about 0.1 ns before the clk_core mean; it overflowed one tile edge and was not released. Sign-off
  holds the outputs' port budgets.
- Release 1.2 holds 489 more hold buffers than release 1.1 (1,724 against 1,235), and its mean insertion is 0.23 ns
  longer at the slow corner; the port budgets, counted from the clock pin, move with it (integration datasheet,
  section 13).
- The workload saving stands 0.22 mW inside its bound, and the clock power 0.38 mW under its goal. On the same
  tree, changes of repair and routing alone moved the clock power by up to 0.23 mW on the flow's extraction (trials
  C4, C9, C10 and C13 against C2 in run r12), so a new layout of this block can cross either.
- Run times on this machine (15 cores, 47 GB, at 8 threads), from the clean clone of commit bea1a2b: the three
  layouts from an empty build folder 8 minutes; release 1.2's `make signoff-lp` 143 minutes at 4 jobs (its sign-off
  run 86 minutes, beside release 1.0's part for 20 minutes and its sign-off run from the 86th, then its own checks
  57 minutes beside release 1.0's sign-off run); release 1.0's `make signoff-tfe` 111 minutes at 6 jobs (sign-off run
  76 minutes beside release 1.2's own checks, own checks 35 beside release 1.1's sign-off run); release 1.1's `make
  signoff-eco` 98 minutes at 6 jobs (sign-off run 91 minutes). The whole `make signoff` thus took from 07:56 to
  12:24 UTC with two releases overlapping at a time. Earlier, alone: release 1.0's `make signoff-tfe` 104 minutes,
  release 1.1's 100, release 1.2's record run 71 minutes at 6 jobs. Run one after another from the start, `make
  signoff` would take about five and a half hours.
- Trials t0 to t13 and C1 ran on an earlier machine whose build folder was lost; their figures are those written
  down at the time, without logs (run r12).

## Release 1.1

Release 1.1 is commit e314365, run r11 (`runs/r11_eco.rst`); later commits change only its records and documents.
It changes only the hop decision, as a functional ECO on release 1.0's routed layout. Each score is now 20 plus the sum of the 40 pair values of a full history, and the
in-use candidate, whose entries are differences of two windows with twice the noise power, hops away only when it
reads more than 2^(HOP_MARGIN + 1) times the best candidate (the interface specification, section 4.8). Release 1.0's
score was the largest entry, and under equal white noise it hopped on 16% of decisions at the reset margin (review row
T2, closed by this release). Ports, pins, registers and their reset values are unchanged.

Release 1.0's RTL, bench and scripts stay as they are, and `make` still rebuilds its final DEF (MD5 5311168f). The
patches in `eco/` are applied to a copy of the sources in `build/tfe-eco`, which is synthesized, and the layout stage
`flow/eco_patch.tcl` edits release 1.0's final database: `scripts/eco_patch.py` finds the register cones whose function
changed, the stage takes out their 1,163 gates and 104 registers, puts in 1,636 new gates, gives the 63 added
registers the places, clock leaves and scan positions of removed ones, and places, repairs and routes the new cells
with every other cell locked. `signoff/tfe_eco.toml` signs the result off with the same locked limits and a
`[frozen]` table against release 1.0's final DEF. Its final DEF (MD5 5d35b675) came out the same from a clean clone.

`signoff run signoff/tfe_eco.toml --record` printed

    SIGNOFF PASS tfe-eco: 31 passed; not applicable: rebuilt, levels, record

and `signoff run signoff/tfe_eco.toml --release` on commit e314365 printed

    SIGNOFF PASS tfe-eco: 32 passed; not applicable: rebuilt, levels

with nothing open and the record check holding 18 of 18 figures. Release 1.0, with the configuration now split into
`signoff/tfe.toml` and `signoff/tfe.block.toml`, passed the release run again on commit 6fde49d (`SIGNOFF PASS tfe:
31 passed; not applicable: frozen, rebuilt, levels`, record 18 of 18). The own checks of the ECO's layout (`make
eco-own-checks`) all passed, and `make ci` from a clean clone of commit 9dc3e24, with an empty build folder and an
empty HOME, passed all 23 of its steps.

| figure | release 1.0 (r10) | release 1.1 (r11) |
|---|---|---|
| setup, slow corner, max RC | +0.114 ns | +0.113 ns |
| hold, fast corner, min RC | +0.053 ns | +0.053 ns |
| setup in shift, slow | +4.603 ns | +4.603 ns |
| placed cells, utilization | 141,589, 68.89% | 142,031, 68.94% (bound 69.0%) |
| power on the virus | 299.8 mW | 299.6 mW |
| drop at 1.25 times the virus | 13.70 mV VDD, 14.96 mV VSS | 13.70 mV VDD, 14.96 mV VSS |
| frozen against release 1.0 | | pins, pin order, outline, placement and clock tree kept; 1,710 cells added, 1,268 removed, 0 resized or moved, 3,480 nets rerouted |
| false hops at HOP_MARGIN 2, bench, 16 seeds | 29 in 24,767 decisions | 0 in 32,000 |
| false hops at HOP_MARGIN 1 | 124 in 1,723 | 2 in 31,496 |
| detection of a rise of about 36 times at margin 2 | 2 windows, or a hop before the rise (5 of 16 seeds) | 26 windows, every seed |
| scan chains | 16, 1330 or 1331 flops | 16; chains 13 to 15 hold 1308, 1315 and 1327 |

Known weaknesses of release 1.1:

- HOP_MARGIN 1 still makes about one false hop in 16,000 decisions on the bench, and HOP_MARGIN 3 does not detect a
  rise below about 6.3 times; the reset value 2 does both (section 4.8).
- A change of LISTEN_LINES, or smp_valid gaps that differ between two in-use windows, can make the block hop at any
  margin, as in release 1.0 (review row H4); no run covers it.
- No run exercises the new widths of the score and the comparison at full scale (review row H5).
- The fresh reading of the change began after a first draft of its RTL existed (section 4 of the review table).
- The weaknesses of release 1.0 below other than T2 hold for release 1.1 too.

## Release 1.0

Release 1.0 is commit a5f28b9. Its layout was first built as run r09 from the flow of commit 4fd93df, and later
commits change no input of the layout: a clean checkout rebuilds the same final DEF (MD5 5311168f) at 6 and at 8
threads. The chip integration notes are in `doc/integration.rst`, and `make views` writes the hand-off views with a
manifest.

From a clean checkout of commit 72a0722 into an empty build folder, `make signoff SIGNOFF_OPTIONS=--record` ran the
sign-off command in full and renewed `runs/signoff.csv`. It printed

    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, rebuilt, levels, record

and then ran every own check, all 17 of which passed. Commit a5f28b9 adds the renewed record, and `signoff run
signoff/tfe.toml --release` on it, in the same build, printed

    SIGNOFF PASS tfe: 31 passed; not applicable: frozen, rebuilt, levels

with nothing open. Both are run r10 (`runs/r10_release.rst`). That covers every mode at the slow corner on the
maximum RC, the typical corner and the fast corner on the minimum RC, power and static IR drop on the virus, the
kit's DRC deck and LVS, the size limit and the die-area goal. The command takes the SRAM macros as black boxes in DRC
and LVS and does not check density.

The table gives the targets against the measured results of run r10 unless marked.

| target | limit | measured | source |
|---|---|---|---|
| setup, clk_core 160 MHz, slow corner, max RC | >= 0, aim +50 ps | +0.114 ns (res_ready pin into the egress output register) | sign-off slack, func and bist |
| setup, typical and fast corners | >= 0 | +1.14 ns and +1.71 ns | sign-off slack |
| hold, fast corner, min RC | >= 0, aim +20 ps | +0.053 ns in func, bist and shift | sign-off slack |
| throughput | >= 1280 MS/s | 1280 MS/s | bench `+test=workload` |
| latency, sample to demodulator | <= 5 cycles | residual at edge 4 | RTL assertions and model |
| latency, line sync to bank swap | <= 5 cycles | slot 0 read from the new bank latched at edge 2 | RTL assertions and model |
| cells | planned 100,000, at most 150,000 after synthesis | 110,856 after synthesis (106,614 without buffers and ties, as the command counts them); 141,589 placed without fill | sign-off size and placement |
| die area | <= 5,351,000 um2 | 5,350,007 um2 | sign-off goals |
| utilization | 63% | 63.1% at the floorplan, 68.9% after tree and repair | floorplan report, sign-off placement |
| global-route overflow | 0 | 0 before and after repair and in both rounds of the routed repair | `make check-route` |
| router violations | 0 | 0 | sign-off routing, `make check-route` |
| flow timing against sign-off | within 10 ps | 9.3 ps (slow setup) and 6.6 ps (fast hold) where they bind, up to 19.1 ps elsewhere; the timers agree within 1.1 ps on one extraction | `runs/r09/correlation.rst` |
| clock insertion and skew, clk_core | | mean arrival 1.91 ns slow, 0.87 ns fast; the command's skew 0.46 ns | sign-off clocks |
| macro clock advance, slow | 0.3 to 0.9 ns | 0.398 to 0.786 ns on the routed wires | `make check-clocks` |
| static IR drop at the virus power | <= 1.6% per rail | 1.00% (11.97 mV, VSS) at 0.300 W | sign-off ir |
| drop at 1.25 times the virus | <= 24 mV per rail | 13.70 mV VDD, 14.96 mV VSS; 10.3 and 9.0 mV left to the chip | `make ir-maps`, `runs/r09` |
| named hot spots of run r07 | cleared (<= 1 mV over the row median) | 14 of 16; H4 and H5 stand 0.23 and 0.07 mV over | `runs/r09_clock_spread.rst` |
| virus power | >= 1.4 x workload | 0.308 W against 0.156 W, 1.97 times, typical corner, same parasitics | `make power-ratio`, bench `+test=virus` |
| scan | full scan | 20,791 scan flops in 16 chains, all shift on the final netlist | `make scan-shift` |
| memory BIST | catches a forced bit error on the final netlist | caught in a 256x32 and a 256x64 macro, passes with none | `make bist-gate` |
| equivalence | final netlist = RTL | proved, scan_en at 0 | `make equivalence`, sign-off equiv and rtl |
| coverage | 90% of lines and branches | 99.65% and 99.06% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95%; both survivors proved equivalent at module level | sign-off mutants; `make mutant-proofs` |
| hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF by RC corner, SDC by mode, pin order, virus activity | all present, each mode's SDC read alone by a timer at every corner, manifest with commit and run | `make views check-views` |

The runs that led here are in `runs/runs.rst`: r08 laid local Metal5 straps over the 16 hot spots of run r07's drop
and gave the rail stacks four cuts a level, and r09 spread the clock buffers and aimed the early macro clock at the
middle of its bounds. Their IR maps, before and after, are in `runs/r07`, `runs/r08` and `runs/r09`.

Known weaknesses of release 1.0:

- Each hop score is the largest of 80 noisy entries, and a steady phase 400 lines longer than the hop run's hopped
  once in a probe (review row T2). Release 1.1 changes the score.
- After the local straps and the clock spreading, hot spots H4 and H5 stand 0.23 and 0.07 mV over the 1 mV rule, and
  five more squares up to 0.62 mV over it, all under 13.5 mV of drop at 1.25 times the virus. Denser straps
  overflowed global routing, so they were not taken further.
- The clock stage chooses a macro's clock tap by arrival and distance only, and can hang it on a leaf that already
  drives 8 sinks (run r08 did, and its electrical check failed). The released layout has no such leaf. A guard was
  tried and gives another layout, so it was left out of this release.
- The flow's slack differs from the sign-off command's by up to 19.1 ps at corners that do not bind, against an
  aim of 10 ps; the flow's timer on the command's extraction agrees within 1.1 ps.
- Two mutants survive the bench. `make mutant-proofs` proves both equivalent at module level at LISTEN_MIXERS = 1,
  the spectrum store's outside test mode only. Its test-mode case rests on reasoning in doc/verification.rst.
- The IR drop is static; no dynamic drop, current density or density check was run.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench `tfe_tb` and the bit-exact reference model |
| `tests/` | own tests: four-state reset check, model schedule test, virus dump, fault patches |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), the pin-order file |
| `flow/` | the Tcl layout flow, one file per stage |
| `scripts/` | checks, pictures, IR maps, the views manifest |
| `tools/` | everything that names the tools; see `tools/README.rst` |
| `rules/` | own KLayout rule decks, which the sign-off command runs beside the kit's deck |
| `signoff/` | sign-off configurations of both releases and the locked limits |
| `eco/` | the patches of releases 1.1 and 1.3 to the RTL, model and bench, and their faults |
| `doc/` | interface specification, plan, review table, verification, integration datasheet |
| `runs/` | table of runs and the records of those that decided something |

## Use

The tools needed are the machine's synthesis, layout, simulation and equivalence tools (`tools/README.rst` names
them and their versions), OpenROAD, OpenSTA, Verilator, KLayout's Python module with numpy, the IHP SG13G2 kit under
`$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off. `build/` may be a link to a folder
elsewhere.

    make route            # synthesis to detailed route, each stage restarted when its inputs change
    make eco              # repair on the routed and extracted layout
    make finish views     # GDS, the hand-off views with the virus activity and the manifest
    make check-floorplan  # floorplan, scan and layer targets on the placed design
    make signoff          # the three layouts in turn, then the full sign-off run and every own check of
                          # releases 1.0, 1.1 and 1.3 (signoff-tfe, signoff-eco, signoff-lp)
    make signoff-lp       # release 1.3 alone: release 1.0's layout first, the final DEFs' sums, its sign-off
                          # run and its own checks (signoff-tfe and signoff-eco likewise for 1.0 and 1.1)
    make lp-finish        # release 1.3: its patched sources synthesized and laid out in build/tfe-lp
    make lp-check-route   # release 1.3's landing check with its own settings and constraints
    make lp-excite        # the steady excitation runs at LISTEN_MIXERS 1 and 6 (lp-excite-fault: their faults)
    make lp-topmetal2     # the own rule deck rules/topmetal2.drc on release 1.3's GDS (lp-topmetal2-fault: its fault)
    make lp-own-checks    # the own checks on release 1.3's layout, after its sign-off run
    make lp-images        # release 1.3's pictures, its congestion map with its own layer adjustments
    make release-defs     # releases 1.0, 1.1 and 1.3 rebuilt to their committed final DEF sums
    make lp-clock-power   # clock network power of a release 1.3 stage, by tree part, on both activities
    make clock-measure    # clock network figures of a routed layout (MEASURE_BUILD, release 1.1's by default)
    make eco-finish       # release 1.1: patched sources, their synthesis and the ECO on release 1.0's layout
    make eco-own-checks   # the own checks on the ECO's layout, after its sign-off run
    make eco-hop-noise    # steady and detection cases over 16 noise seeds, on both releases
    make ir-maps          # IR maps and tables of the sign-off run at 1.25 times the virus
    make timing           # worst paths and clock transfers of each mode at each corner

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage checks for releases 1.0, 1.1 and 1.3
(releases 1.1 and 1.3 on their patched copies), release 1.3's excitation runs at LISTEN_MIXERS 1 and 6 and its
four-state reset check, release 1.0's four-state reset check, the model's candidate schedule and the formal proofs of
the two surviving mutants with their fault run, then the full flow to GDS with its landing check (router violations,
global-route overflow and slack on extracted wires), the floorplan check and the early sign-off run, then release
1.1's ECO stage with its frozen-table and route checks and the command's frozen check, then release 1.3's layout with
its landing check on its own constraints, the own TopMetal2 rule deck on its GDS with its fault, the sums of the three final DEFs with their fault, the equivalence of
release 1.3's final netlist with its RTL and the command's frozen check on it, and then the own checks of
release 1.0's final layout: equivalence, scan shift with its cut-chain fault, gate-level BIST, layout and clock-tree
figures, and the hand-off views with their check. `make signoff` builds the three layouts and then runs the full
sign-off command and all own checks of release 1.0 (`make signoff-tfe`, `make own-checks`), release 1.1 (`make
signoff-eco`) and release 1.3 (`make signoff-lp`), one after the other, each with a log in `build/`; with
SIGNOFF_SIDE=N up to N run at once, each with SIGNOFF_SIDE_JOBS jobs (default 4), and the next starts when one
ends. The own checks add the virus-to-workload power ratio on the final netlist, the
IR maps with their fault run, and for release 1.3 the landing check, the excitation runs and their faults, the
four-state reset check, the LEF comparison with release 1.0's, the own TopMetal2 rule deck with its fault, the clock
network figures and the workload saving
against release 1.1. The power ratio's gate-level build and runs take about twenty minutes
a release, so CI leaves them out, and the full sign-off runs and own checks are left to `make signoff`. On this
machine (15 cores, 47 GB) release 1.0's `make signoff-tfe` took 104 minutes at 8 threads and release 1.2's record
run 71 minutes at 6 jobs, and a full run uses up to about 30 GB: two side by side with other work ran out of memory
in run r12, so `make signoff` runs them in turn unless told. CI stops at its first step, failed, when the build
folder's file system has less than 24 GB free (CI_DISK_GB): a run from an empty build folder writes about 16 GB, and
a run that had 14 GB ran out of room at release 1.2's frozen check. The stage stamps hold the thread count, so a target
that builds a layout, given another THREADS, lays it out again. `make images` draws the layout, the global-route congestion map
and the clk_core tree.
