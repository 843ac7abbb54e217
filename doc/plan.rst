.. ----------------------------------------------------------------
.. plan.rst   Deyang-TFE implementation plan and specification
.. ----------------------------------------------------------------

===========================
Deyang-TFE design plan
===========================

Deyang-TFE is the touch front end of an in-cell touch and display driver. It is one flat block, ``tfe`` with top
module ``tfe_top``, in IHP SG13G2 at 160 MHz, with 20 SRAM macros. The ports, registers and result words are
specified in the interface specification. This document gives the implementation: the data flow, the pipeline and
its timing budget, the memories, the clocks, resets and test modes, the floorplan and the power grid.

1. Data flow
============

The AFE delivers eight 12-bit samples per cycle, one for each lane of 16 channels. Each sample passes the following
units, each a module of its own. The memories, clock gates and synchronizers sit behind wrappers
(``tfe_sram_256x32``, ``tfe_sram_256x64``, ``tfe_clock_gate``, ``tfe_reset_sync`` and ``tfe_sync``).

======================  ===============================  =====================================================
unit                    instances                        function
======================  ===============================  =====================================================
tfe_ingress             1                                pin registers of samples and line sync
tfe_line_tracker        1                                lock, position, line-sync errors, primed flags,
                                                         listen window control, frame count
tfe_lane_position       8, one per lane                  position counter copy and bank select beside the
                                                         template columns, driving the read control
tfe_template_learner    8                                two template banks, exponential average, residual
tfe_demodulator         8                                I/Q products with the sense oscillator, 16 x 2
                                                         accumulators in flops, window headers and words
tfe_listen_mixer        8 x LISTEN_MIXERS                residual times one candidate's sine and cosine,
                                                         36-bit sums over a listen window
tfe_nco                 1 + LISTEN_MIXERS                24-bit phase, sine and cosine table
tfe_spectrum_store      4, one per lane pair             power of each window, history in one macro
tfe_hop_controller      1                                schedule, history pointers, ranking pass, hop
tfe_egress              1                                lane selection with its transport register, 16-word
                                                         queue and output register at the south pins
tfe_regs                1                                AXI4-Lite slave on clk_cfg, shadows on clk_core
tfe_mbist               1                                March C- sequencer, with a compare collar in each
                                                         SRAM wrapper
======================  ===============================  =====================================================

2. Pipeline and timing budget
=============================

2.1 Sample path
---------------

The sample stages are counted from the edge that loads the pin registers, edge 1. The following table gives what
each edge loads on the paths whose latency the AFE fixes.

==========  ===============================================  ===============================================
edge        sample path                                      line sync path
==========  ===============================================  ===============================================
1           pin registers at the south edge                  pin register at the west edge
2           lane gather register. The macro latches the      lane position counter and bank select. The
            template read, whose control is combinational    macro latches the read of slot 0 from the new
            from the pin registers                           bank, so the banks swap within 2 cycles
3           read data in the capture flops at the macro
            pins
4           residual, the demodulator's first stage,
            within the limit of 5
5           products
6           accumulators
==========  ===============================================  ===============================================

The read control crosses up to 2.5 mm from the line sync pin register on the west edge to the lane position
counters, about 1.2 ns of wire, and then needs up to 0.97 ns of macro setup. No register is added on that path alone,
because the bank of slot 0 would then be one line stale. If placed timing needs a transport register there, it is
added to the sample and to the line sync together, which puts the residual at edge 5, the limit.

2.2 Budget
----------

The paths that set the clock are pipelined as the following table gives. The period is 6.25 ns, less 190 ps of
uncertainty and 5% derate on cells and nets.

==================================  =================================  ========================================
path                                estimate at the slow corner        implementation
==================================  =================================  ========================================
template read                       5.1 to 5.4 ns clock to data out    capture flops at the macro pins
read control                        1.2 ns of wire, logic, 0.97 ns     combinational from the pin registers,
                                    setup                              counters beside the macros
13 x 10 bit products                about 4 ns                         registered before the accumulators
32-bit and 36-bit accumulators      2.5 to 3 ns                        one add per cycle
cross-die transport (2.6 mm)        about 1 ns with repeaters          own register stage
20 x 20 bit square of a power       about 5 ns                         two stages, shared by a lane pair
candidate ranking                   240 entries of 8 lanes             one compare per cycle in every line
==================================  =================================  ========================================

3. Memories
===========

Every macro sits behind a wrapper that ties ``A_DLY`` to 1, ties the bit masks high, brings out the BIST ports with
``A_BIST_CLK`` on the ``A_CLK`` net, captures the read data in flops at the pins, and compares it with the BIST
expectation. The 20 macros are listed in the following table.

==========  =====================================  =====  =============================  ========================
use         macro                                  count  word                           address
==========  =====================================  =====  =============================  ========================
templates   RM_IHPSG13_1P_256x32_c2_bm_bist        16     templates of a channel pair,   slot x 8 + channel pair
            (416.64 x 118.78 um)                          12.4 fixed point
spectra     RM_IHPSG13_1P_256x64_c2_bm_bist        4      power of both lanes of a pair  history x 24 + candidate
            (784.48 x 118.78 um)
==========  =====================================  =====  =============================  ========================

In each line one bank of a lane is only read and the other only written, each at most every second cycle. At a line
start the new read stream and the tail of the old write stream meet on one bank. The read wins and the write waits
one cycle in a holding register, which falls into the free cycle between two reads. A spectrum store is written at
most 2 x LISTEN_MIXERS times after each listen close, and the ranking pass and the AXI4-Lite window read it between
the writes.

The macros hold no known value after power-up or BIST, so each bank has a primed flag, and a bank that is not primed
reads as zero.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

clk_core (6.25 ns) clocks the datapath and clk_cfg (12.5 ns), its synchronous divide-by-two, clocks the register
file. The two are timed together, so every transfer between them is a timed register path. The clk_cfg tree is small
and is delayed at its root to the mean insertion delay of the clk_core tree, so these transfers close hold without
long buffer chains. The template macros may be clocked early by an offset that is bounded by the setup of their own
inputs (up to 0.97 ns at the slow corner) and by the fast-corner hold of the flops that capture their data (clock to
data out is 1.84 ns there). The flow aims at 0.6 ns, the middle of its bounds of 0.3 and 0.9 ns at the slow corner,
because the taps spread by about 0.3 ns once the wires are routed.

Clock gates sit behind ``tfe_clock_gate`` (sg13g2_slgcp_1, test enable on ``scan_en``). Every enable comes from a
flop of the gate's own domain, and CTRL.GATE_OPEN forces every gate open. The gates serve each channel's
accumulator pair, which is loaded once in 16 cycles, the listen sums when no valid sample arrives, and wide holding
registers.

4.2 Resets
----------

Each reset pin enters a two-stage synchronizer of its own clock, and both of its edges are synchronized. The
synchronized reset drives the reset pins of every flop of its domain, so every flop changes at a clock edge and every
path between the domains stays timed. In test mode the synchronizers are bypassed.

4.3 Modes
---------

The three modes are timed with their own constraints, as the following table gives.

=====  ===============================  =============================================  =====================
mode   clocks                           held by case analysis                          what is timed
=====  ===============================  =============================================  =====================
func   clk_core, clk_cfg                test_mode 0, scan_en 0, BIST enable 0          function at 160 MHz
shift  clk_test (40 ns) on both pins    test_mode 1, scan_en 1                         scan chains
bist   clk_core, clk_cfg                test_mode 0, scan_en 0, BIST enable 1          BIST ports at 160 MHz
=====  ===============================  =============================================  =====================

4.4 Scan
--------

Every flop is a scan flop, stitched into 16 chains by location after global placement. The clk_cfg flops form
chains of their own, so that no chain crosses between the two trees, and no chain ends on a synchronizer's first
stage.

5. Floorplan
============

5.1 Core size
-------------

The core follows from the synthesized cell area, the macro area and the 63% utilization target, at an aspect ratio
of 1.45:1 with the long side south. With the plan's estimate of 1.8 mm2 of cells and 1.165 mm2 of macros, the core is
4.71 mm2, or 2612 x 1802 um. At RTL freeze the synthesized netlist (2.15 mm2 of cells counted at their scan twins,
1.165 mm2 of macros) gave a core of 2760.48 x 1901.34 um, rounded to the core grid and to whole sites and rows, and a
die of 2780.64 x 1924.02 um (5,350,010 um2). From there the outline is fixed: the floorplan takes the core and the
die as settings, and its report gives the utilization that the netlist has in them (63.1% at RTL freeze). The die
area must stay at or below 5,351,000 um2.

5.2 Regions
-----------

The macros stand as columns, rotated by 90 degrees so that they are 118.78 um wide. Metal5 runs east to west and can
then carry signals over them, while Metal2 and Metal4 run north to south in the channels between them. The regions
are given in the following table, for the plan's core.

==================  =========================  =========================================================================
region              x (um)                     content
==================  =========================  =========================================================================
west spine          0 to 180                   clock and reset entry, registers, line tracker, oscillators, hop
                                               controller, BIST sequencer
lane pair p         180 + 607p to 787 + 607p   south part: template columns of lanes 2p and 2p+1 (two macros stacked,
                                               833 um tall) at the region's west and east sides, pins facing inward,
                                               with each lane's gather, learner, capture flops and first demodulator
                                               stages between them. North part: the accumulator banks, the spectrum
                                               column of the pair and the two lanes' listen mixers
south strip         y 0 to 100                 ingress and egress pin registers and the gather wiring
==================  =========================  =========================================================================

Each column's pin edge is moved toward its pins, by at most 7.2 um, until it lies within a site of an edge of the
global router's 7.2 um tiles. The channel in front of the pins then begins with a whole tile. Where the edge cut a
tile, that tile kept only the tracks of its free part, and the wires that run along the column overflowed it at the
column's corners. The gap between the columns of neighbouring pairs, 12 to 26 um wide after that move, holds no
cells, because cells there could reach their loads only over the macros.

The space between a pair's two template columns is 369 x 833 um (0.31 mm2), against about 0.07 mm2 of learner,
capture flops and first demodulator stages, which leaves room for the 370 macro pins. The accumulator banks (2,048
flops a pair, about 0.13 mm2) are not latency bound and sit north of the columns with the mixers. No region is
planned above 65% before the clock tree and repair, and the floorplan script reports each region's cell area against
its free area.

5.3 Pins
--------

Both wide buses, sample ingress and result egress, sit on the south edge. Their pins follow the neighbors' order,
which interleaves the lanes bit by bit (lane 0 bit 0, lane 1 bit 0, and so on), with the egress bits between the
ingress groups. The handshake pins res_valid and res_ready stand in the middle of the egress bits, between res_data[29]
and res_data[30], because res_ready enables all 64 output registers along the strip, which then lie at most half the
edge (1.3 mm) from it. The project's pin-order file drives both the pin placement and the pin check. AXI4-Lite, line sync,
clocks, resets, the excitation outputs, BIST and test pins are on the west edge. Signals use Metal1 to Metal5.

5.4 Egress transport registers
------------------------------

The lane selection of the egress is registered ahead of the queue (the transport stage). Each of its 130 registers
is placed by the floorplan's design, not by the placer: at the top of the south strip, above the mean position of
the queue registers that it feeds (found within 12 cells of its output), in the first of the strip's three top rows
with room there. The wire from a transport register to the queue is then local, and the one from the farthest lane
runs about 2.2 mm across and 0.6 mm down, about 1 ns with repeaters at the slow corner, well inside the period. The
selection logic between the lanes and the register is left to the placer.

5.5 Timing closure
------------------

Sign-off times the slow corner on the kit's maximum RC and the fast corner on its minimum, both the nominal
extraction with its capacitance scaled by 1.12 and 0.88. The flow extracts the routed layout once and writes one
SPEF for each RC corner, and its routed check, routed repair stage, timing reports and views read the file of the
corner that they time. Setup is repaired on the estimates of placement and global route to 0.2 ns, which covers
their error against the routed wires, and on the routed wires to 0.1 ns: the aim of 50 ps at sign-off, 20 ps for the
flow extraction's difference from sign-off's, and 30 ps for the wires that the repair routes anew. Hold is repaired
on the estimates to 0.1 ns, which leaves 50 ps or more on the routed wires against an aim of 20 ps, and on the routed
wires only where it fails.

6. Power grid and IR drop
=========================

Supply enters at five VDD and five VSS taps on TopMetal2 along the north edge, at one tenth, three tenths and so on
of the width. TopMetal2 runs east to west as a bus under the taps and as cross straps, and TopMetal1 runs north to
south and carries the current to the south edge. The Metal1 rails and Metal5 both run east to west, so the rails are
joined to TopMetal1 by via stacks where they cross. The rotated macros' Metal4 supply bars also run east to west, so
each column gets a macro grid whose TopMetal1 straps cross its supply bands. Metal5 serves as local straps over hot
spots and as landing for the stacks.

A hot spot is a 50 um square whose worst drop at 1.25 times the virus power stands more than 1 mV above the median
of the squares in its row, which removes the grid's north-to-south trend. Neighbouring hot squares form one hot spot.
Each rail joins each TopMetal1 strap of its net by a stack of four cuts a level, and a rail cut costs 20 ohm, so
the stacks set most of the drop between a strap and the cells beside it. Over each hot spot every second rail of
each net gets a Metal5 strap of 0.6 um with a stack down to the rail every 4.8 um between the TopMetal1 straps, and
the Metal5 strap joins the stacks under the TopMetal1 straps of its net. The local straps keep 20 um from the macros,
where Metal5 carries the signals that pass them. The clock tree's buffers switch every cycle and stood in clusters at
the hot spots, so each keeps two free sites on either side.

The drop limit is 2% (24 mV) per rail at 1.25 times the virus power. Static drop is linear in current, so the limit
at the virus power itself is 1.6% (19.2 mV), and sign-off runs the virus against that. With the virus estimated at
0.25 W, 1.25 times is about 0.26 A a rail, and 12 mV of global drop needs about 0.09 ohm from the taps to the south
edge, or about 410 um of TopMetal1 width a rail. The first power run replaces this estimate.

7. Power virus
==============

The virus drives every lane in sense and listen at once, with full-scale samples whose sign flips with every sample
and with every line, so that the learner cannot remove them, every clock gate open and the egress drained. Its power
must be at least 1.4 times that of the sustained workload, both on the final netlist with the same parasitics.

8. Size
=======

The number of listen mixers per lane sets the area. The first synthesis at the planned four mixers gave 164,727
cells, and each mixer per lane adds about 18,000 cells over the eight lanes. One mixer gives 109,161 cells, the count
nearest the planned 100,000, so LISTEN_MIXERS is 1 in the delivered netlist, and a full scan of the 24 candidates
takes 24 listen windows. With the flow's rule that keeps every register, the netlist holds 110,472 cells and 1.83 mm2
of cells, and 2.16 mm2 after the scan swap, which sets the core to 2760.48 x 1901.34 um.

9. RTL freeze
=============

The RTL is frozen at commit 0478908, which registers the lane selection ahead of the egress queue. The bench covers
99.6% of its lines and 99.1% of its branches. At LISTEN_MIXERS = 1 synthesis gives 110,876 cells with 20,791
registers, the routed layout of run r04 holds 141,904 cells without fill, and the core is 2760.48 x 1901.34 um
(5.249 mm2). From here an RTL change needs a reason from a report, a review finding or a failing test, named in its
commit message.

10. Clock network of release 1.2
================================

Release 1.2 lays out release 1.1's netlist again, with the same footprint, to recover power and area from the clock
network. Its aims are at most 61.8 mW of clock network power on the virus, 25% below release 1.0's 82.4 mW, a workload
5% below release 1.1's, and at most 68.5% utilization after the tree and repair, with every timing aim of release
1.0 kept. The figures of this section are from run r12 (``runs/r12_clock_tree.rst``) unless marked.

10.1 Where the power goes
-------------------------

Release 1.1's routed layout was measured by ``make clock-measure`` (``scripts/clock_measure.py``) on the power
ratio's two gate-level runs of its final netlist, 4,096 cycles at the typical corner. The sign-off command counts as
clock power the cells that drive a clock, with their nets' wire and pin load. The flops' own clock-pin power is in
its sequential figure and is not this release's. The split is given in the following table (mW, own extraction).

====================================  ======  ========  =======  ====================
part                                  cells   workload  virus    sign-off virus
====================================  ======  ========  =======  ====================
clk_core tree ahead of the gates      1,467   21.69     21.69    21.40
clock gates                           174     0.65      1.65     1.63
buffers behind the gates              5,278   6.12      60.07    58.46
macro clock buffers                   20      0.17      0.17     0.17
clk_cfg tree and delay cells          73      0.75      0.75     0.74
clock network                         7,012   29.37     84.33    82.39
====================================  ======  ========  =======  ====================

On the virus the sink pins take 14.2 mW, which no tree removes, the tree cells' inputs 7.2 mW, the wires 20.4 mW and
the cells' internal power 42.6 mW. The workload opens the gates for 11.7% of the cycles on average, so its clock
power is mostly the tree ahead of the gates. Behind the gates, the leaves drive 3.2 sinks on average (4,130 leaves
for 13,010 sinks), against a fanout limit of 8. The 128 demodulator channel gates alone draw 40.6 mW on the virus.
Each of them clocks 64 accumulator flops that stand among the other 15 channels' flops of the lane, bit by bit,
spread over 280 by 540 um, so that 8 flops of one gate are rarely found within the tree's cluster span of 60 um.
The gates stand 0.9 to 133 um from the centre of their flops, 26 um at the median. Release 1.1 holds 1,235 hold
buffers (12,207 um2), and its mean insertion at the registers is 1.917 ns at the slow corner and 0.870 ns at the
fast one.

The macros set a floor under the insertion. Each macro is clocked about 0.6 ns ahead of the register mean from a
node of the ungated tree near it, and the east columns stand some 2.4 mm from the clock pin, so the register mean
cannot fall much below the time that the tree needs to reach those columns plus that advance: about 1.9 ns at the
slow corner in release 1.0. A tree with fewer, larger leaves does not go under it.

10.2 Plan
---------

Leaves are filled towards the fanout limit. The cluster span grows from 60 to 150 um, so that a leaf finds 8 flops
of its gate, and the tree builder may let the register clock pins' slew reach 0.18 ns at the slow corner, about
0.13 ns at the typical corner on routed wires against sign-off's 0.15 ns. A span of 220 um gave fewer buffers but
more wire, and more power. The clock stage refuses a macro tap on a net that already drives 8 loads, and fails if
any net of either tree drives more.

Gates stay where the placement puts them, beside their enables and near the centre of their flops. Moving every
gate to that centre lengthened the tree ahead of the gates, which always runs, and raised the estimate on both
activities (trial t3). The flops of one gate are not drawn together by the placement, because they share their
bit's adder and read multiplexer with the other channels: the datapath is laid out bit by bit.

Buffer sizes are left to the tree builder from 2 to 16 times drive, with a 16 times buffer at the root: in layout
C2, 955 of the 991 leaf buffers named after clk_core are 2 times buffers, and the 16 times buffers stand mostly in
the upper levels. Without the 16 times buffer
the tree grew deeper and drew more (t5). The trunk runs from the clock pin on the west edge over the lane-pair
columns, between the macro columns, and along the south strip, where the tree builder's clusters put it; it is not
drawn by hand. The trunk keeps the tree builder's own non-default rule on its upper half of levels; the plain rule
on every net drew more (t6), and double spacing on every clock net saved 1 mW but left overflow (t9). Clock nets
route on Metal2 to Metal5 with the signals.

The macros are clocked early by 0.6 ns, the middle of their bounds of 0.3 to 0.9 ns, from their own buffers, each
on a node of the ungated tree within 600 um that has room for one more load, measured again and taken again for up
to four rounds. The clock stage fails if any advance lies outside the bounds. The clk_cfg tree is delayed at its
root to the clk_core mean, as in release 1.0, and the clk_cfg pin skew that the integration datasheet allows the
chip, 80 ps late and 215 ps early, is a term of release 1.2's mode constraints. The repair may size and buffer data
paths only. Clock buffers keep two free sites on either side, as run r09 gave them for the drop.

Hold is repaired on the estimates to 50 ps and on the routed wires to 30 ps, the sign-off aim of 20 ps and the 7
ps by which the flow read hold better than sign-off in release 1.0, rounded up (review row L9). The data path is
downsized for power at the clock stage on every path with setup slack over the margin. Each alone left the workload
short (trials C4 and C5); together they saved 0.50 mW (trial C9). The clk_cfg root is balanced by release 1.2's own
procedure (``flow/lp_setup.tcl``, review row L15), which keeps a coarse delay cell only while no corner turns late,
so that finer cells close the rest: the routed clk_cfg registers stand +0.035 ns from the clk_core registers at
the slow corner and -0.030 ns at the fast one, where C2's balance left +0.174 ns. In the first round of the routed
repair each leaf clock driver goes one size down while its loads' slew stays within 0.18 ns and their arrival moves
by at most 20 ps (``flow/lp_eco.tcl``, review row L16): 135 drivers in the released layout, C14. Global route keeps
60% of Metal2's tracks (review row L17).

Local straps go over the hot spots of the new layout's own drop map. On layout C2 the map put three spots, all far
inside the limit, and straps over them gave a placement that missed setup by 0.42 ns (trial C3), so the layout has
none and its hot squares are listed in run r12's drop table.

10.3 Budget
-----------

Each tree was judged at the clock stage on the placed design by ``make lp-clock-power``
(``flow/clock_power.tcl``): the clock network's power at the typical corner on estimated wires, with each gate's
output at the clock's activity for the virus and at its open share in release 1.1's workload run for the workload
(``scripts/gate_shares.py``). The trials, t0 to t13 and C1 to C15, are given in run r12's record with the reason for
each.

Tree t2 removes 2,457 buffers against release 1.0, some 19 mW on the virus and 6.3 mW on the workload at the clock
stage. The estimate reads the sign-off figure 5 to 6% high (0.939 to 0.950 on three trees), so t2 was expected at
about 64 mW on the virus, short of the 61.8 mW aim by some 2 mW, and came out at 63.7 mW. The macro taps with room
and rounds (review row L7) took a further 2 mW, and layout C2 read 65.6 mW at the clock stage, 65.2 mW on its own
extraction and 61.65 mW at sign-off. On the workload the budget expected about 149 mW, 4.4% below release 1.1's
156.0 mW; C2 gave 148.41 mW, 4.85% below, against the aim of 5% (148.19 mW). Of the attempts on the workload that
followed (C4 to C15 in run r12), C9's settings met it, and with the balance, the Metal2 capacity and the routed leaf
downsizing above, layout C14 reads 64.9 mW on its own extraction, 61.42 mW at sign-off and 147.96 mW on the
workload, 5.14% below release 1.1's. The registers' own power moved by less than 0.6 mW, so the slower clock edges
cost little there.

The buffers removed are about 35,000 um2, about 1 point of utilization. Hold repair added 489 hold buffers against
release 1.1 in C14 (365 in C2): the clock skew terms pad the transfers between the two clocks, 24 cfg outputs keep a
hold cell for the shift strobe's stand-in (review row L8), and the routed hold margin of 30 ps adds more on routed
wires. C14 fills 67.7% of the core against 68.94% in release 1.1.

=======================================  ===========  ===========  ===========  ===============
figure                                   release 1.1  budget       C2           release 1.2 (C14)
=======================================  ===========  ===========  ===========  ===============
clock power on the virus, sign-off       82.39 mW     <= 61.8 mW   61.65 mW     61.42 mW
workload, power ratio run                155.98 mW    <= 148.19    148.41 mW    147.96 mW
clk_core tree buffers                    6,625        about 4,200  4,180        4,180
hold buffers                             1,235        not set      1,600        1,724
utilization                              68.94%       <= 68.5%     67.9%        67.7%
mean insertion, slow corner              1.917 ns     about 2.1    2.165 ns     2.156 ns
=======================================  ===========  ===========  ===========  ===============

11. In-use noise measurement of release 1.3
===========================================

Release 1.3 changes the measurement of the candidate in use (the interface specification, section 4.6): its mixer
takes the sense phase plus a pair offset, and its entries wait for a settle count. The change lies in the hop
controller alone, with 30 registers more and one 24-bit adder in front of the listen oscillators' sine table, and
keeps every port, register and reset value. Its budget is the clock power and workload margins of section 10.3: 30
registers at about 3 uW of clock power each on the virus take about 0.1 mW of the 0.38 mW left under the goal. The
netlist is synthesized from release 1.3's own sources and laid out again by the flow of section 10, with two changes
that the new netlist asked for (run r13): a third round of the routed repair, since the second came out 0.22 ns worse
than its estimate on the res_ready paths, and 62% of Metal2's tracks at global route, since the repairs' incremental
routes left single tracks over at scattered places. Layout D4 reads 60.96 mW of clock power, 147.76 mW on the
workload (5.27% below release 1.1) and 67.9% utilization. The larger hop controller makes the west spine 220 um wide
where release 1.0's is 200 um (section 5 sizes it from its planned cells), which moves the macro columns 14 to 22 um
east and changes three supply segments of the abstract; at 200 um the spine congested (run r13, layout D5).
