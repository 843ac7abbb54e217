# Deyang-TFE

Deyang-TFE is the touch front end of an in-cell touch and display driver. It takes eight 12-bit AFE samples per
cycle at 160 MHz (128 receive channels, 1.28 GS/s), removes the display noise that repeats with every display line
by learning a template per channel and slot, demodulates every channel at the sense frequency, measures noise at 24
candidate frequencies, and hops to a quieter candidate at a frame boundary. It is one flat block, `tfe` (top module
`tfe_top`), in IHP SG13G2 with 20 SRAM macros, an AXI4-Lite register file, memory BIST and full scan.

![layout after detailed route](doc/layout.png)

The picture is the routed layout of run r03 (commit 51e5783): the template columns of the four lane pairs in the
south, the spectrum columns in the north, the register and control spine on the west, and the TopMetal straps of the
grid over all.

## Status

The block is not signed off. The specification, the plan review, the reference model, the full RTL and a passing
testbench of nine runs are in place, and the flow takes the full design (LISTEN_MIXERS = 1, 110,472 cells) from RTL
to a routed layout and GDS with no router violation. `signoff run` has been run in part on the routed layout of
run r03 (commit 51e5783): placement, structure, grid, antennas, macros, routing and clocks pass, while slack and
electrical fail on the items in `signoff/pending`. Gate-level simulation, coverage, equivalence, crossings, power,
IR drop, DRC, LVS and the hand-off views have not been run or checked yet.

The table gives the targets against the measured results, from run r03 (commit 51e5783) unless marked.

| target | limit | measured | source |
|---|---|---|---|
| setup, clk_core 160 MHz, slow corner | >= 0 | -0.43 ns, res_ready into the egress output register (75 endpoints); all other paths met | sign-off slack, func and bist |
| setup, fast and typical corners | >= 0 | +1.61 ns and +0.86 ns | sign-off slack |
| hold, func and bist | >= 0 | +0.029 ns at the fast corner | sign-off slack |
| hold and setup, shift | >= 0 | -0.009 ns hold; setup from the reset pins, now held static (not rerun) | sign-off slack |
| throughput | >= 1280 MS/s | 1280 MS/s | bench `+test=workload`, commit 7fc3b81 |
| latency, sample to demodulator | <= 5 cycles | residual at edge 4 | RTL assertions and model |
| latency, line sync to bank swap | <= 5 cycles | slot 0 read from the new bank latched at edge 2 | RTL assertions and model |
| cells | about 100,000 | 110,472 with 1 mixer per lane (164,727 with 4) | runs/r01 |
| utilization | 63% | 63.3% planned, 68.8% after tree and repair | floorplan report, sign-off placement |
| core | 1.45:1, long side south | 2760.48 x 1901.34 um | sign-off placement |
| clock skew, clk_core | | 0.54 ns, slew at clock pins 57 ps | sign-off clocks |
| router violations | 0 | 0 | sign-off routing |
| scan | full scan | 20,661 scan flops in 16 chains | floorplan check |
| static IR drop | <= 1.6% at the virus power | not measured | open |
| virus power | >= 1.4 x workload | not measured; virus mean absolute residual 2727 LSB | open; bench `+test=virus` |
| memory BIST | catches a forced bit error on the final netlist | RTL bench only | open |
| mutants | 85% of 30, 70% of 20 in control | 83.3% of 30; control passes | sign-off mutants, commit 7c01df4 |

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

which runs the sign-off command's lock, design, bench and mutant checks, the own checks (four-state reset check and
the model's candidate schedule), the full flow through detailed route with its landing check, the floorplan check
and the early sign-off run. RTL freeze has not been declared.
