.. ----------------------------------------------------------------
.. r03_regions_macro_clock.rst   Regions, early macro clock, reset tree
.. ----------------------------------------------------------------

==========================================
r03 Regions, early macro clock, reset tree
==========================================

This run took the causes that r02 found into one change of the flow (commit 51e5783), and ran from synthesis to
detailed route at 8 threads in 5 minutes 20 seconds, with the floorplan check and the early sign-off run.

1. Changes
==========

The SRAM read paths missed setup because clock to data out leaves no room in one cycle. The macros are now clocked
ahead of the registers, within the bound of their own input setup and of the fast-corner hold of the capture flops.
Placement is held to the plan's regions by query on instance names, so the accumulator banks and mixers sit north of
the template columns. The synchronized resets and scan_en got buffer trees. The core is rounded to a 20 um grid, so
that the ten supply taps stay in place when the netlist changes a little.

2. Results
==========

The figures before and after are given in the following table.

=====================================  ===================  ===================
figure                                 r02                  r03
=====================================  ===================  ===================
setup WNS at global route              -0.17 ns             0.00 ns (+0.08)
setup WNS after route, extracted       -0.12 ns             +0.29 ns
hold after route, extracted            -0.53 ns             -0.61 ns
global-route overflow                  1 track              606 tracks
router violations                      0                    0
core                                   2756.16 x 1901.34    2760.48 x 1901.34
regions placed above 65%               none, but unguided   none
=====================================  ===================  ===================

The floorplan check passes every item (outline, utilization, macros, keep-outs, regions planned and placed, 321 pins
in order, 20,661 scan flops in 16 chains on one clock each, layers, taps), and the early sign-off run passes lock,
sdc, constrained and exceptions in all three modes.

3. Open
=======

Hold misses at the fast corner after extraction, on the template SRAMs' data inputs (38 endpoints) and on the
clk_core to clk_cfg copies in the register file (about 45 endpoints). The repair sees estimated wires only, and
the clk_cfg root delay is not yet set from the measured clk_core mean. Global route ends with 606 tracks of
overflow, most on Metal2 and Metal3 in the pair regions, which the detailed router cleared, but the rule is to
route only without overflow, so the regions' channels need another look before the next routing run.
