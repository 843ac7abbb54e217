.. ----------------------------------------------------------------
.. r02_first_layout.rst   First layout of the full design
.. ----------------------------------------------------------------

==============================
r02 First layout, full design
==============================

The flow ran from the RTL of commit d1c98ae with LISTEN_MIXERS = 1 at 8 threads, through detailed route, in 77 s.
The core came to 2756.16 x 1901.34 um at 62.9% planned utilization, with 2.13 mm2 of cells after the scan swap and
1.16 mm2 of macros. The stages gave the following figures.

=========  ========  ==========  =========  ==========  ===========
stage      WNS (ns)  TNS (ns)    hold (ns)  overflow    DRC
=========  ========  ==========  =========  ==========  ===========
cts        -0.16     -4.36       +0.10
groute     -0.17     -4.67       +0.02      1 track
route      -0.12                 -0.53                  0
=========  ========  ==========  =========  ==========  ===========

The route figures come from ``make check-route``, on wires extracted with the kit's rules and both corners loaded.
The stage figures before it are on estimated wires.

1. Setup
========

All 33 setup misses at global route are SRAM read paths, from ``A_DOUT`` into the capture flops of the wrappers:

::

   g_pair[3].u_spectrum.u_bank.dout_q[12]$_DFF_PP0_/D    8.38    8.54   -0.16 (VIOLATED)
   g_lane[3].u_lane.u_learner.u_bank0.dout_q[22]$_DFF_PP0_/D  8.37  8.51  -0.14 (VIOLATED)

Clock to data out is 5.1 to 5.5 ns at the slow corner, and with the derate and the uncertainty the flops at the pins
have no margin left. The plan's remedy is to clock the macros early, by an offset bounded by their input setup and by
the fast-corner hold of the capture flops. Every other path meets.

2. Hold
=======

After extraction, hold misses at the fast corner on SRAM address inputs (-0.45 ns, ``u_macro/A_ADDR``) and on the
clk_core to clk_cfg copies in the register file (-0.21 ns, ``u_regs.copy_macro_fail_q``). The repair on estimated
wires had seen +0.02 ns. The macro inputs need the hold margin that the kit's SRAMs are known to need, and the clk_cfg
root delay must be set against the clk_core tree's measured mean.

3. Placement
============

The placement does not yet follow the plan's regions. Densities come out even, at 58 to 63% in every region, so the
accumulator banks are not held north of the template columns.

4. Next
=======

Early macro clock, regions by query, a built reset tree, hold margins at the SRAMs and the clk_cfg root delay, all in
one run. Sign-off has not been run on this layout.
