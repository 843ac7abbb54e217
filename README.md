# Deyang-TFE

Deyang-TFE is the touch front end of an in-cell touch and display driver. It takes eight 12-bit AFE samples per
cycle at 160 MHz (128 receive channels, 1.28 GS/s), removes the display noise that repeats with every display line
by learning a template per channel and slot, demodulates every channel at the sense frequency, measures noise at 24
candidate frequencies, and hops to a quieter candidate at a frame boundary. It is one flat block, `tfe` (top module
`tfe_top`), in IHP SG13G2 with 20 SRAM macros, an AXI4-Lite register file, memory BIST and full scan.

![layout after detailed route](doc/layout.png)

The picture is the routed layout of run r04 (layout of commit e73625b): the template columns of the four lane pairs in
the south, the spectrum columns in the north, the register and control spine on the west, and the TopMetal straps of
the grid over all.

## Status

RTL freeze is declared at commit 0478908 (doc/plan.rst, section 9): LISTEN_MIXERS = 1, 110,876 cells after
synthesis, a core of 2760.48 x 1901.34 um. The flow takes the full design from RTL to a routed, filled GDS and the
hand-off views in under four minutes at 8 threads.

The block is signed off. `make signoff`, from a clean checkout of commit f2541aa into an empty build folder, rebuilt
the layout and ran `signoff run` in full, which printed `SIGNOFF PASS tfe: 31 passed; not applicable: frozen, rebuilt,
levels` (run r06, `runs/r06_signoff.rst`). That covers every mode at the slow, typical and fast corners, power and
static IR drop on the virus, the kit's DRC deck and LVS, and the comparison with the figures of run r05. The layout is
that of run r04 (`runs/r04_transport_and_estimates.rst`), which every later commit rebuilds byte for byte. The command
took the SRAM macros as black boxes in DRC and LVS and did not check density. `signoff/pending` holds a single row,
`limits_cells`, under a key of the project's own, so no check of the command is open. The own checks of what the
command does not measure all pass on the same layout (run r06), and a local run of `make ci` at commit 2af71b8 passed
all 18 steps.

The table gives the targets against the measured results, from runs r04 to r06 (commits 46bcb13 and f2541aa) unless
marked.

| target | limit | measured | source |
|---|---|---|---|
| setup, clk_core 160 MHz, slow corner | >= 0 | +0.023 ns (lane word_valid into the egress transport register) | sign-off slack, func and bist |
| setup, typical and fast corners | >= 0 | +1.20 ns and +1.75 ns | sign-off slack |
| hold, fast corner | >= 0 | +0.053 ns (func, bist), +0.011 ns (shift) | sign-off slack |
| throughput | >= 1280 MS/s | 1280 MS/s | bench `+test=workload` |
| latency, sample to demodulator | <= 5 cycles | residual at edge 4 | RTL assertions and model |
| latency, line sync to bank swap | <= 5 cycles | slot 0 read from the new bank latched at edge 2 | RTL assertions and model |
| cells | about 100,000 | 110,876 after synthesis with 1 mixer per lane (164,727 with 4) | sign-off size, runs/r01 |
| utilization | 63% | 63.1% planned, 68.8% after tree and repair | floorplan report, `make check-layout` |
| core | 1.45:1, long side south | 2760.48 x 1901.34 um, 1.4519:1 | `make check-layout` |
| clock insertion and skew, clk_core, slow | | 1.93 to 2.14 ns over 19,953 flops, skew 0.21 ns | `make check-clocks` |
| macro clock advance, slow | 0.3 to 0.9 ns | 0.41 to 0.60 ns | `make check-clocks` |
| router violations | 0 | 0 | sign-off routing, `make check-route` |
| static IR drop at the virus power | <= 1.6% | 0.97% VDD, 1.05% VSS (0.298 W) | sign-off ir, maps in runs/r04 |
| virus power | >= 1.4 x workload | 0.306 W against 0.155 W, 1.97 times, typical corner, same parasitics; virus mean absolute residual 2727 LSB | `make power-ratio` on the r04 netlist, bench `+test=virus` |
| scan | full scan | 20,791 scan flops in 16 chains, all shift on the final netlist | `make scan-shift` |
| memory BIST | catches a forced bit error on the final netlist | caught in a 256x32 and a 256x64 macro, passes with none | `make bist-gate` |
| equivalence | final netlist = RTL | proved, scan_en at 0 | `make equivalence`, sign-off equiv and rtl |
| coverage | 90% of lines and branches | 99.6% and 99.1% | `make coverage`, sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95%; both survivors proved equivalent at module level | sign-off mutants, run r05; `make mutant-proofs` |

Open items and weaknesses:

- Setup at the slow corner is met by 23 ps, so any change of the layout needs its timing looked at again.
- Global route ends with one track of overflow on one gcell edge at a macro column's corner; detailed routing was
  started with it and ended clean.
- Each hop score is the largest of 80 noisy entries, and a steady phase 400 lines longer than the hop run's hopped
  once in a probe (review row T2); the score or margin needs a change of the specification.
- Two mutants survive the bench. `make mutant-proofs` proves both equivalent at module level at LISTEN_MIXERS = 1,
  the spectrum store's outside test mode only. Its test-mode case rests on reasoning in doc/verification.rst.
- The IR drop is static; no dynamic drop was run.
- The limits file sets `cells = 200000` as a ceiling, while the sign-off command reads `cells` as the planned size
  and allows 1.5 times it after synthesis. Its size check therefore bounds synthesis at 300,000 cells, where the
  specification's plan of about 100,000 gives 150,000. Synthesis gives 110,856, within both. The limits file is the
  specification's and is left as it is, with the row `limits_cells` in `signoff/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench `tfe_tb` and the bit-exact reference model |
| `tests/` | own tests: four-state reset check, model schedule test, fault patches |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), the pin-order file |
| `flow/` | the Tcl layout flow, one file per stage |
| `tools/` | everything that names the tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | interface specification, plan, review table, verification |
| `runs/` | table of runs and the records of those that decided something |

## Use

The tools needed are the machine's synthesis, layout, simulation and equivalence tools (`tools/README.rst` names
them and their versions), OpenROAD, Verilator, KLayout's Python module, the IHP SG13G2 kit under `$PDK_ROOT`, and
the sign-off command `signoff`, which is the project's sign-off. `build/` may be a link to a folder elsewhere.

    make route            # synthesis to detailed route, each stage restarted when its inputs change
    make finish views     # GDS and the hand-off views
    make check-floorplan  # floorplan, scan and layer targets on the placed design
    make signoff          # the full sign-off run

The test command is

    make ci

which runs the sign-off command's lock, design, bench and mutant checks, the four-state reset check, the model's
candidate schedule, RTL coverage and the formal proofs of the two surviving mutants with their fault run, then the
full flow to GDS with its landing check, the floorplan check and the early sign-off run, and then the own checks of
the final layout: equivalence, scan shift with its cut-chain fault, gate-level BIST, layout and clock-tree figures,
and the hand-off views. `make signoff` runs the full sign-off command and then all own checks (`make own-checks`),
which add the virus-to-workload power ratio on the final netlist; its gate-level build takes about half an hour, so CI
leaves it out.
