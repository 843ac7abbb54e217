.. ----------------------------------------------------------------
.. integration.rst   Hand-off views and chip integration of Deyang-TFE
.. ----------------------------------------------------------------

=================================
Deyang-TFE integration datasheet
=================================

Deyang-TFE is the touch front end of an in-cell touch and display driver. It is delivered as one flat hard block,
``tfe_top``, in IHP SG13G2, with 20 SRAM macros inside, one supply pair (VDD and VSS at 1.20 V nominal), a 160 MHz
datapath clock and an 80 MHz register clock. Its ports, registers and result words are specified in the interface
specification. This datasheet gives what the chip needs to place, route, supply, clock and test the block.

``make views`` writes the hand-off views into ``views/`` of the build folder, and none of them is committed. They
are listed in the following table.

==============================  =========================================================================
view                            content
==============================  =========================================================================
tfe_top.lef                     abstract with pins, supply pins and obstructions (section 2)
tfe_top.gds                     final layout, with the kit's cells and macros merged
tfe_top.v                       final netlist with scan chains, without filler cells
tfe_pins.txt                    pin-order file, pins by edge in order (section 1)
tfe_top_slow.lib, _typ, _fast   timing models of the functional mode (section 8)
tfe_top_max.spef, _min, _nom    parasitics of the final layout by RC corner (section 8)
tfe_func.sdc, _shift, _bist     constraints of each mode on the netlist, for any corner (section 8)
tfe_top_virus.vcd               value dump of the power virus on the final netlist (section 9)
MANIFEST                        size, sha256, commit and run of every other view
==============================  =========================================================================

Every call of ``make views`` writes the manifest anew, and a view whose content is unchanged keeps the commit and
run that made it. ``make check-views`` checks the views against the final layout and fails on a view whose size or
sha256 differs from its line in the manifest.

The released layout, release 1.0, was first built as run r09 by the flow of commit 4fd93df, and later commits
change no input of the layout. Run r10 rebuilt it from a clean checkout into the same final DEF and passed the whole
sign-off and the release run on it. Figures that depend on a layout run are given with the run that measured them.
Those of run r09 come from the sign-off command's timing and layout groups and from the flow's own reports and views
of that layout, and hold for run r10, whose sign-off gave the same figures.

1. Outline and pins
===================

1.1 Outline
-----------

The outline is fixed since RTL freeze (the design plan, section 5.1) and does not change from run to run. The block
is a rectangle with its origin at the lower left corner.

==============  ==================================  ==================================================
item            size                                note
==============  ==================================  ==================================================
die             2780.64 x 1924.02 um                5,350,007 um2, the LEF's SIZE, CLASS BLOCK
core            2760.48 x 1901.34 um                lower left corner at (10.08, 11.34) um
core offset     10.08 um, 11.34 um                  from the west and east, the south and north edges
macros          16 of 416.64 x 118.78 um            RM_IHPSG13_1P_256x32_c2_bm_bist, rotated by 90
                4 of 784.48 x 118.78 um             RM_IHPSG13_1P_256x64_c2_bm_bist, rotated by 90
==============  ==================================  ==================================================

1.2 Pins
--------

All 321 signal pins sit on the south and west edges, on the die boundary, and the north and east edges carry no
signal pin. The pins by edge are given in the following table, with the pitch of run r09.

=======  =====  ======  ============  ==========  =======================================================
edge     pins   layer   shape (um)    pitch (um)  signals
=======  =====  ======  ============  ==========  =======================================================
south    163    Metal2  0.2 x 0.8     16.94       smp_valid, smp_data[95:0], res_valid, res_ready,
                                                  res_data[63:0]
west     158    Metal3  0.8 x 0.2     12.03       tcon_line, tcon_frame, exc_phase[7:0], exc_hop, BIST and
                                                  test pins, scan_in[15:0], scan_out[15:0], clocks,
                                                  resets, the AXI4-Lite slave (106 pins)
north    0                                        VDD and VSS only, on TopMetal2 (section 7)
east     0
=======  =====  ======  ============  ==========  =======================================================

The order of the pins is given by the pin-order file of the views, ``tfe_pins.txt``, which lists each pin once with
its edge. South pins run west to east and west pins south to north. On the south edge the sample bits are grouped by
bit, lane 0 first in each group, and the result bits fill the gaps between the groups. res_valid and res_ready stand
between res_data[29] and res_data[30], in the middle of the result bits. The order follows that of the neighbouring
AFE and touch processor (the design plan, section 5.3). Every signal pin carries its antenna figures in the LEF.

2. Abstract and routing over the block
======================================

The LEF abstract obstructs the whole die, 0 to 2780.64 by 0 to 1924.02 um, on every layer from Metal1 to TopMetal2.
The chip may therefore route no wire over the block on any layer. Signal wires reach the block only at the pin
shapes on the south and west edges, and the supply only at the VDD and VSS shapes on TopMetal2.

Inside the block the router uses Metal2 to Metal5 for signals, with Metal5 as the top signal layer. TopMetal1 and
TopMetal2 carry the block's power grid and no signal. The use of each layer is given in the following table, with the
routed signal wire of run r09.

==========  ===========  ===============================================================  =============
layer       direction    use in the block                                                 wire, r09 (m)
==========  ===========  ===============================================================  =============
Metal1      east-west    cell pins and supply rails (0.44 um)                             0
Metal2      north-south  signals, south pins                                              2.01
Metal3      east-west    signals, west pins, the buses of the south strip                 2.49
Metal4      north-south  signals, supply bars of the rotated macros                       2.32
Metal5      east-west    signals, also over the macro columns, local supply straps        1.62
TopMetal1   north-south  supply straps of 8 um at 50 um pitch, 4 um at 24 um over macros  0
TopMetal2   east-west    supply cross straps of 20 um at 140 um pitch, supply bus         0
==========  ===========  ===============================================================  =============

The TopMetal2 supply bus is a pair of 20 um straps along the north edge, VDD on the northern one from y = 1876.68 to
1896.68 um. In release 1.3 the VSS strap lies from 1851.68 to 1871.68 um, 5 um away, as the kit's rule TM2.bR asks
beside a line wider than 5 um; in releases 1.0 to 1.2 it lies from 1852.68 to 1872.68 um, 4 um away, which breaks that
rule (section 14). The cross straps below it alternate between VDD and VSS and span the core from x = 10.08 to 2770.56
um. All of them are pins of the abstract, 19 shapes of VDD and 14 of VSS, but the drop figures of section 7 hold only
for supply that enters at the ten taps on the bus.

Over the 16 hot spots of the drop that the flow names, every second rail of each net carries a local Metal5 strap
of 0.6 um, with via stacks down to the rail every 4.8 um. Run r09 has 118 such straps, all at least 20 um from the
macros.

3. Clocks
=========

3.1 Clock pins
--------------

clk_core clocks the datapath and clk_cfg the register file. clk_cfg must be made from clk_core by the chip's clock
generator as clk_core divided by two, with the rising edges of clk_cfg aligned to every second rising edge of
clk_core at the pins (the interface specification, section 2.2). The two clocks are timed together and every
transfer between them is a timed register path, so there is no asynchronous clock crossing. In scan shift the
tester's clock drives both pins. The clocks of each mode and their uncertainties are given in the following table.

=========  =============  ===========  ===============  ==========  =========  ==========
clock      pins           period       waveform (ns)    setup (ns)  hold (ns)  modes
=========  =============  ===========  ===============  ==========  =========  ==========
clk_core   clk_core       6.25 ns      0, 3.125         0.19        0.05       func, bist
clk_cfg    clk_cfg        12.5 ns      0, 6.25          0.375       0.05       func, bist
clk_test   both           40 ns        0, 20            0.19        0.05       shift
=========  =============  ===========  ===============  ==========  =========  ==========

The constraints define clk_core and clk_cfg at their own pins with the same zero phase, and cell and net delays carry
a derate of 0.95 early and 1.05 late. They hold no separate term for skew between the two clock pins, so any skew
from the chip's clock generator is taken from the slack of the transfers between the domains. A clk_cfg edge that
reaches its pin later than the matching clk_core edge takes it from the hold slack of clk_core to clk_cfg and the
setup slack of clk_cfg to clk_core. An earlier clk_cfg edge takes it from the other two. The worst slack of each
transfer in the functional mode, from the layout flow's timer on its own extraction of run r09, is given in the
following table. The bist mode has the same figures, and all of them include the uncertainties above.

======  ======  ====================  ====================  ====================  ====================
corner  RC      clk_core to clk_cfg   clk_core to clk_cfg   clk_cfg to clk_core   clk_cfg to clk_core
                setup (ns)            hold (ns)             setup (ns)            hold (ns)
======  ======  ====================  ====================  ====================  ====================
slow    max     1.7775                0.1448                0.5098                0.7769
typ     nom     2.2719                0.1250                1.6671                0.4334
fast    min     2.4127                0.0951                2.1990                0.2338
======  ======  ====================  ====================  ====================  ====================

On the layout of run r09 the flow's slack differs from the sign-off command's by 6.6 ps for hold at the fast corner
and 9.3 ps for setup at the slow corner, the two corners that bind here, and by up to 19.1 ps at others (the
correlation table of run r09), so 15 ps of each slack is kept for it. The allowed skew at the pins follows from the least slack in each direction, as the following table
gives, rounded down to 5 ps.

================  ============================================  =========  ==========  =========
clk_cfg edge      slack that the skew takes (ns)                least      less 15 ps  allowed
================  ============================================  =========  ==========  =========
late              clk_core to clk_cfg hold 0.0951 (fast) and    95.1 ps    80.1 ps     80 ps
                  clk_cfg to clk_core setup 0.5098 (slow)
early             clk_core to clk_cfg setup 1.7775 (slow) and   233.8 ps   218.8 ps    215 ps
                  clk_cfg to clk_core hold 0.2338 (fast)
================  ============================================  =========  ==========  =========

The clk_cfg edge may therefore reach its pin at most 80 ps later and at most 215 ps earlier than the matching
clk_core edge, with the chip's clock generator and wires counted together, in the functional and bist modes at every
corner (run r09). A larger skew must be checked with the netlist, the SPEF and the functional constraints.

Inside the block the clk_cfg tree is delayed at its root to the mean insertion delay of the clk_core tree. In run r09
the clk_cfg flop mean was 0.051 ns later than the clk_core flop mean at the slow corner and 0.050 ns earlier at the
fast corner, against a bound of 0.19 ns in the layout's clock check.

3.2 Insertion delay and clock-to-output
---------------------------------------

The port budgets of the interface specification, section 2.3, count from the mean clock arrival at the registers.
Measured from the clock pin, each budget is later by the mean insertion delay. The mean insertion delays from the
sign-off timing and the clock figures of the Liberty models are given in the following table. The tree paths are
the shortest and longest clock tree paths that each model holds for a rising edge at an input transition of 0, and
the shortest clk_core path is that of the early macro clock (section 3.3). The clock-to-output figures are the
earliest and latest from the clk_core pin to res_data, as the views check reads them from the models, and the period
is the minimum period that each model gives for clk_core.

======  ===========  ===========  ===============  ===============  ==============  ===========  =====
corner  clk_core     clk_cfg      clk_core tree    clk_cfg tree     clk_core to     clk_core     run
        mean (ns)    mean (ns)    path (ns)        path (ns)        res_data (ns)   period (ns)
======  ===========  ===========  ===============  ===============  ==============  ===========  =====
slow    1.909        1.957        1.036 to 2.128   1.904 to 1.930   1.376 to 2.130  6.105        r09
typ     1.249        1.226        0.701 to 1.374   1.192 to 1.212   0.880 to 1.252  3.794        r09
fast    0.868        0.817        0.509 to 0.937   0.793 to 0.811   0.585 to 0.776  2.576        r09
======  ===========  ===========  ===============  ===============  ==============  ===========  =====

3.3 Early macro clock
---------------------

Each of the 20 macros is clocked from the clk_core tree through a buffer of its own, ahead of the registers, because
its clock to data out of 5.1 to 5.5 ns at the slow corner leaves too little of the period to the capture flops. The
aim is 0.6 ns ahead of the register mean at the slow corner, the middle of its bounds of 0.3 and 0.9 ns, because
the taps spread once the wires are routed. The lower bound keeps the macro reads, and the upper bound is set by the
macros' own input setup. The advance is measured by the layout's clock check on the routed wires of each corner,
and the macro reads are the sign-off command's worst setup slack from a macro into its capture flops. The figures
are given in the following table.

==============================  ====================  =============  =====
figure                          measured              bounds         run
==============================  ====================  =============  =====
advance of 40 clock pins, slow  0.398 to 0.786 ns     0.3 to 0.9 ns  r09
advance of 40 clock pins, fast  0.183 to 0.329 ns     0 to 1.6 ns    r09
spectrum macro read, slow       +0.114 ns setup       >= 0           r09
template macro read, slow       +0.202 ns setup       >= 0           r09
==============================  ====================  =============  =====

4. Resets
=========

Both resets are active low and asynchronous. Each enters a two-stage synchronizer of its own clock, and both its
assertion and its release are synchronized, so that every flop of a domain changes at a clock edge. A domain is in
reset from the second rising edge of its clock after its pin falls until the second rising edge after the pin rises,
so the clock must run for a reset to take effect. The resets are given in the following table.

===========  ========  ==================================  ================================================
pin          domain    minimum low time                    timing at the pin
===========  ========  ==================================  ================================================
rst_core_n   clk_core  8 clk_core cycles (50 ns)           paths of at most 6.25 ns, no hold check
rst_cfg_n    clk_cfg   4 clk_cfg cycles (50 ns)            paths of at most 12.5 ns, no hold check
===========  ========  ==================================  ================================================

The minimum low time covers the two synchronizer stages, one cycle in reset and one clk_cfg edge at which the other
domain sees the reset (the interface specification, section 3.2). The two resets may be asserted in any order and
may overlap. Each one alone resets its own domain and leaves the other running, and a core reset keeps the
configuration registers. In test mode the synchronizers are bypassed and the pins reach the flops directly. The
tester must then hold both pins high while it shifts.

5. Scan
=======

Every flop is a scan flop. The flops are stitched into 16 chains by location after placement, and the clk_cfg flops
form chains of their own, so no chain crosses between the two clock trees. Chain i runs from scan_in[i] to
scan_out[i]. The scan pins are given in the following table.

===============  =====  =========================================================================
pin              width  function
===============  =====  =========================================================================
test_mode        1      static, 1 in scan test. Bypasses the reset synchronizers.
scan_en          1      1 during shift. Also opens every clock gate through its test enable.
scan_in          16     chain inputs, on the west edge beside their outputs
scan_out         16     chain outputs
===============  =====  =========================================================================

In shift mode the tester's 25 MHz clock drives clk_core and clk_cfg together, test_mode and scan_en are 1, and
both resets are held high. scan_in, scan_out and every other port have a budget of 16 ns for input and output delay,
counted from the mean clock arrival. In the functional and BIST modes scan_en is 0 and the scan pins keep the 3.1 ns
budget of the other clk_core ports. The chains depend on the placement of each run, and those of run r09 are given
in the following table.

=========================  ========  ========  ======================  =====
chains                     clock     count     flops per chain         run
=========================  ========  ========  ======================  =====
0, 1, 3 to 15              clk_core  15        1330 or 1331            r09
2                          clk_cfg   1         838                     r09
all                                  16        20,791 in all           r09
=========================  ========  ========  ======================  =====

A full load therefore takes 1331 shift cycles. In run r09 shift timing met with +4.603 ns of setup slack at the slow
corner and +0.053 ns of hold at the fast corner. The gate-level shift check passed a pattern through every chain of
the final netlist in run r10, and failed on a cut chain as it must.

6. Memory BIST
==============

BIST tests all 20 macros at once with a March C- sequence through their BIST ports, with all-zero and all-one
words. It is started in either of two ways, and a start while BIST runs is ignored. If both come together, BIST runs
once. The start and status signals are given in the following table.

==================  ============================================================================================
signal              behaviour
==================  ============================================================================================
BIST_CTRL bit 0     a write of 1 (offset 0x040, write only) starts BIST
bist_start          a rising edge starts BIST. The pin is asynchronous and passes a two-stage synchronizer on
                    clk_core, with at most 6.25 ns to its first stage, and is compared with its previous
                    sample. It must stay high and then low for at least 2 clk_core cycles (12.5 ns) each. A pin
                    held high through a core reset starts nothing.
bist_done           low from the start, high in the cycle after the last BIST cycle, held until the next start
bist_fail           low from the start, high at the end if any macro returned a wrong bit, held likewise
BIST_FAIL           failed macros, bit 2l + b for template bank b of lane l and bit 16 + p for spectrum store p
STATUS              bit 8 BIST running, bit 9 bist_done, bit 10 bist_fail
==================  ============================================================================================

BIST begins within 6 clk_core cycles of the register write taking effect or of the pin edge, and runs for exactly
2,568 consecutive clk_core cycles (16.05 us at 160 MHz). bist_done and bist_fail are registered clk_core outputs
with the 3.1 ns output budget, and go low during a core reset, which abandons a BIST in progress. While BIST runs the
datapath does not use the macros. Its results are marked invalid or discarded, and the templates and the spectrum
history are learned again afterwards (the interface specification, section 5). The bist mode is timed at 160 MHz
with the BIST enable held at 1. In run r09 it met with the slack of the functional mode. The gate-level BIST check
caught a forced bit error in a macro of each kind in run r10.

7. Power
========

7.1 Supply taps
---------------

Supply enters at five VDD and five VSS taps on the TopMetal2 bus along the north edge, at odd tenths of the core
width. From the bus, TopMetal2 cross straps and TopMetal1 straps carry the current south over the whole core (the
design plan, section 6). The floorplan writes the tap positions of each build, and those of run r09 agree with the
sign-off configuration. The sign-off drop analysis fed each tap as an ideal source over 20 x 20 um of the bus, with
the five taps of a rail at one voltage. The taps, numbered from the west, and their currents at 1.25 times the virus
power of run r09 are given in the following table.

==============  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
tap             VDD 1    VDD 2    VDD 3    VDD 4    VDD 5    VSS 1    VSS 2    VSS 3    VSS 4    VSS 5
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
x (um)          286.13   838.22   1390.32  1942.42  2494.51  286.13   838.22   1390.32  1942.42  2494.51
y (um)          1886.68  1886.68  1886.68  1886.68  1886.68  1862.68  1862.68  1862.68  1862.68  1862.68
current (mA)    58.4     63.3     61.8     60.5     68.4     58.5     61.4     59.8     60.4     72.3
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Together the five taps of a rail carry 312.3 mA at 1.25 times the virus power (374.8 mW at 1.20 V), which is
249.8 mA at the virus power itself. The most loaded tap is VSS 5 at the east end.

7.2 Static drop and the chip's budget
-------------------------------------

The drop limit is 2% (24 mV) per rail at 1.25 times the virus power. Static drop is linear in current, so sign-off
holds the drop at the virus power itself to 1.6% (19.2 mV). The block's worst drop from its taps, scaled by 1.25, is
its share of the 24 mV. The chip's own drop from its bumps and supply ring up to the taps adds to the block's drop on
each rail, so the chip must keep its part within the rest of the 24 mV. The figures of run r09 are given in the
following table.

=====  ======================  ====================  ================  =================  =====
rail   worst drop at virus     at (um)               block's share     left to the chip   run
=====  ======================  ====================  ================  =================  =====
VDD    10.96 mV (0.91%)        (1872.7, 15.6)        13.70 mV (1.14%)  10.30 mV (0.86%)   r09
VSS    11.97 mV (1.00%)        (1407.6, 94.1)        14.96 mV (1.25%)  9.04 mV (0.75%)    r09
=====  ======================  ====================  ================  =================  =====

The worst drop lies in the south strip, at a clock buffer, farthest from the taps. Nearly all of it is the grid's
drop from the taps to the nearest TopMetal1 strap, 13.52 mV on VDD and 14.86 mV on VSS at 1.25 times the virus
power, and the rest lies between that strap and the cell. At the same power the SRAM supply pins drop at most
11.85 mV on VDD!, 11.84 mV on VDDARRAY! and 12.85 mV on VSS! (run r09). Some 50 um squares stand more than 1 mV above
the median drop of their row (section 11), all of them below the worst drop.

7.3 Power figures
-----------------

The power figures are given in the following table. The sign-off figure is that of the virus, whose activity comes
from a run without cell delays, so glitch power is left out. The ratio check simulates the routed netlist in the
virus and the workload runs over the same 4,096 cycles and takes both at the typical corner with the same
parasitics, in run r10 on the released layout.

============================  ==============  ============================================  =====
figure                        value (mW)      conditions                                    run
============================  ==============  ============================================  =====
virus power, sign-off         299.8           func mode, typical corner (1.20 V, 25 C)      r09
internal, switching           215.8, 84.0     parts of the sign-off figure                  r09
leakage                       0.034           part of the sign-off figure                   r09
clock, sequential             82.4, 140.2     parts of the sign-off figure                  r09
combinational, macros         53.2, 24.1      parts of the sign-off figure                  r09
virus power, routed netlist   307.9           ratio check                                   r10
workload, routed netlist      156.1           ratio check                                   r10
virus to workload             1.97 times      at least 1.4 required                         r10
============================  ==============  ============================================  =====

8. Timing models
================

8.1 Liberty
-----------

A Liberty model of the functional mode is written for each corner, each in a session of its own, so that every model
keeps its own corner's figures. The models are timed with the functional constraints without the port drivers,
which the chip supplies itself. The corners are given in the following table.

=====================  =========  ===========  ============================  =============================
view                   voltage    temperature  cells                         macros
=====================  =========  ===========  ============================  =============================
tfe_top_slow.lib       1.08 V     125 C        slow, 1.08 V, 125 C           slow, 1.08 V, 125 C
tfe_top_typ.lib        1.20 V     25 C         typical, 1.20 V, 25 C         typical, 1.20 V, 25 C
tfe_top_fast.lib       1.32 V     -40 C        fast, 1.32 V, -40 C           fast, 1.32 V, -55 C
=====================  =========  ===========  ============================  =============================

The platform and the kit give the SRAM macros' fast views at -55 C only, so the fast model mixes -40 C cells with
-55 C macros. The layout flow times its fast corner with the same views.

8.2 Parasitics
--------------

The SPEF views hold the extraction of the final layout for each RC corner, as the following table gives. The kit's
extraction rules are nominal only, so the maximum and minimum corners are the nominal extraction with its
capacitance scaled. The scale is carried in the header's capacitance unit (C_UNIT of 1.12 PF and 0.88 PF), which a
reader must honour. Resistance is not scaled.

=================  =========  ===========  ====================
view               RC corner  capacitance  timed with
=================  =========  ===========  ====================
tfe_top_max.spef   max        x 1.12       slow corner
tfe_top_nom.spef   nom        x 1.00       typical corner
tfe_top_min.spef   min        x 0.88       fast corner
=================  =========  ===========  ====================

8.3 Constraints by mode
-----------------------

The SDC views are the constraints of each mode as read onto the final netlist, with propagated clocks. Their port
budgets refer to the clock pin of a register at the mean clock arrival, so they apply to the block's netlist with its
SPEF and not to the Liberty models. The port drivers name their cell without a library, so each view reads in a
timer loaded with the libraries of any one corner, and the views check reads each one alone at all three corners.
The modes are given in the following table.

=========  ====================  ===========================================  ===========================
view       clocks                held by case analysis                        timed
=========  ====================  ===========================================  ===========================
tfe_func   clk_core, clk_cfg     test_mode 0, scan_en 0, BIST enable 0        function at 160 MHz
tfe_shift  clk_test on both      test_mode 1, scan_en 1, both resets 1        scan shift at 25 MHz
tfe_bist   clk_core, clk_cfg     test_mode 0, scan_en 0, BIST enable 1        BIST ports at 160 MHz
=========  ====================  ===========================================  ===========================

8.4 What the models leave out
-----------------------------

The models are limited in the following ways:

- The Liberty models are boundary models of the functional mode. They hold the paths from ports to registers, from
  registers to ports and the clock tree paths. The paths between registers inside the block appear only as the
  minimum period of each clock.
- There is no Liberty model of the shift or the bist mode. Those are timed on the netlist with their SDC.
- Timing is static. Crosstalk was not analysed, and the models carry no noise data.
- The models carry no power figures. Power is given in section 7 and by the virus activity of section 9.
- The fast model uses the macros' -55 C views, and the extraction scales capacitance only.

9. Power virus
==============

The virus is the testbench run ``+test=virus``. It drives every lane in sense and listen at once, with full-scale
samples whose sign is (-1)^(position + line), so that the template learner cannot remove them. The learning shift is
1 (LEARN_SHIFT 0), sense and listen windows are one line long, every clock gate is open (CTRL.GATE_OPEN) and
res_ready is held high. The residual then stays at about 4/3 of full scale, and the bench prints its mean absolute
value (2727 in run r10). The stimulus is described in the testbench and model document, section 5.

``make views`` runs the testbench's virus test on the final netlist, without cell delays, and writes
``views/tfe_top_virus.vcd``. The file is a value dump of the block's ports, nets and cell pins over 1024 clk_core
cycles of the steady state, from 102.4 us to 108.8 us, and takes about 600 MB. Like the other views, it is made by
make in the build folder and is not committed. The chip can replay it for its own power and drop analysis of the
block.

The virus must draw at least 1.4 times the power of the sustained workload, both on the final netlist with the same
parasitics. In run r10 it drew 1.97 times as much (section 7.3).

10. Excitation outputs
======================

The panel excitation must follow the block's sense oscillator, so that the excitation stays coherent with the
demodulation, also across a change of the sense frequency. The two outputs that carry it are given in the following
table.

=========  =====  =========================================================================================
port       width  function
=========  =====  =========================================================================================
exc_phase  8      top 8 bits of the 24-bit sense phase, four cycles late, exc_phase(t) = phase(t - 4) >> 16
exc_hop    1      high for one cycle, in cycle tf + 4, after a frame start tf at which a hop took effect
=========  =====  =========================================================================================

Both are registered clk_core outputs on the west edge, with the output budget of 3.1 ns, and both are 0 until the
line tracker locks and while the core is in reset. The phase advances by the step of the candidate in use in every
cycle, and a step s gives a frequency of s x 160 MHz / 2^24. After reset the 24 candidates run from 500 kHz to
3.375 MHz in 125 kHz steps (the interface specification, section 7.2).

The excitation driver must follow exc_phase in every cycle, adding its own and the AFE's delays. exc_phase carries
the phase that the demodulation uses, four cycles late, so at a hop the excitation moves to the new frequency at the
same frame start as the demodulation, and exc_hop marks the cycle (the interface specification, section 4.4, and
the plan review, finding S1). The testbench excites the panel with the sine of exc_phase two cycles earlier, which
stands for the driver and the AFE (the testbench and model document, section 1.2). Candidates near a multiple of
the line rate are never chosen, because the learner would remove an excitation there (the interface specification,
section 4.8).

exc_phase has 8 bits, so an excitation built from it carries spurs from its phase steps, some beside the sense
frequency, which move against the sense phase. The block's in-use noise measurement reads them as noise. Against
white AFE noise of 20 LSB rms, an excitation of up to 800 LSB in 4-line listen windows (the reset value) or 600 LSB
in 8-line windows made no hop at the reset margin, and larger ones can (the interface specification, section 4.8).

11. What was not checked
========================

Run r10 passed the whole sign-off on the released layout, DRC and LVS included, with every own check, and then the
release run. The items that neither covered, and the known
weaknesses that matter to the chip, are given in the following table.

================================  ===========================================================================
item                              state
================================  ===========================================================================
dynamic drop                      not run. The drop of section 7.2 is static.
metal density                     not checked. The flow places filler cells but adds no metal fill.
SRAM macros in DRC and LVS        taken as black boxes. The kit's macro layouts were not checked inside.
current density                   not checked against the kit's limits. The drop analysis reports the
                                  largest current in one grid segment, 28 mA on VDD and 32 mA on VSS
                                  (run r10).
local drop hot spots              over the rule of 1 mV above the median of their 50 um row after run r09.
                                  H4 of the flow's hot spots stands 1.23 mV over on VSS and H5 1.07 mV on
                                  VDD, and five more squares stand up to 1.62 mV over, at (1900, 500),
                                  (1950, 500), (2450, 950), (550, 1000) and (600, 1000) um. Metal5 has no
                                  room for more local straps at this density.
crosstalk                         not analysed (section 8.4)
glitch power                      left out of the sign-off power (section 7.3)
scan capture                      no mode of its own. The constraints time shift, function and BIST only.
flow extraction                   the flow's slack differs from sign-off's by up to 19.1 ps (shift setup at
                                  the slow corner), against an aim of 10 ps (run r09). The skew allowance of
                                  section 3.1 keeps 15 ps for it at the corners that bind.
worst setup path                  +0.114 ns at the slow corner (run r09), from the res_ready pin into the
                                  egress output register within its 3.1 ns input budget. The spectrum
                                  macro read is within 1 ps of it (section 3.3).
hop decision                      in release 1.0 a score is the largest of 80 noisy entries, and a longer
                                  steady phase hopped once in the bench (the plan review, finding T2).
                                  Release 1.1 changes the score (section 12).
surviving mutants                 two, both proved equivalent at module level at LISTEN_MIXERS = 1. The
                                  test-mode case of the spectrum store rests on reasoning (the testbench and
                                  model document, section 7).
================================  ===========================================================================

12. Release 1.1
===============

Release 1.1 changes only the hop decision (the interface specification, section 4.8), as a functional ECO on release
1.0's routed layout. The outline, the pins and their order, the supply grid and taps, the placement of every cell
that the ECO kept, and the clock trees stay as they are. The changes that the chip sees are given in the following
table.

================================  ===========================================================================
item                              release 1.1 against release 1.0
================================  ===========================================================================
ports, pin order, outline, LEF    unchanged; the LEF is the same file byte for byte
register map                      unchanged, with every reset value. No field is added; software written
                                  for release 1.0 gets the new decision with no write.
hop behaviour                     a steady block no longer hops on noise at HOP_MARGIN 2 (the reset value)
                                  or 3; a rise of the in-use candidate's noise is detected some windows
                                  later than in release 1.0 (the interface specification, section 4.8)
scan chains                       chains 13, 14 and 15 hold 1308, 1315 and 1327 flops (1331, 1330 and
                                  1331 before); the others are unchanged. 20,750 scan flops in all.
netlist, GDS, SPEF                new views of the ECO's layout
Liberty                           new views. The clock-to-output is that of release 1.0 (2.130 ns late
                                  at the slow corner); the minimum clk_core period grows from 6.105 to
                                  6.144 ns at the slow corner and from 3.794 to 3.886 ns at the typical
constraints by mode               the same budgets and clocks. The register whose clock pin stands for the
                                  mean clock arrival of the port budgets is another one (section 8.3)
power, drop, taps                 299.6 mW on the virus (299.8 before); 13.70 mV on VDD and 14.96 mV on
                                  VSS at 1.25 times the virus, with the same tap currents within 0.2 mA
                                  (run r11)
timing                            setup +0.113 ns at the slow corner, hold +0.053 ns at the fast one, the
                                  same paths as release 1.0 (run r11)
================================  ===========================================================================

``make eco-views`` writes the views of release 1.1 into ``views/`` of the ECO's build folder, with their own
manifest.

13. Release 1.2
===============

Release 1.2 is a new layout of release 1.1's netlist with the same footprint, which recovers power and area from the
clock network (run r12). Its function, ports, pins and their order, outline, supply taps and register map are those
of release 1.1. The placement, the clock trees, the routing and the scan order are new. The changes that the chip
sees are given in the following table; figures are from layout C14 of run r12, the released one, unless marked.

================================  ===========================================================================
item                              release 1.2 against release 1.1
================================  ===========================================================================
ports, pin order, outline         unchanged, by the sign-off command's frozen check against release 1.0's
                                  final DEF
LEF                               the same pins and pin shapes, the ten TopMetal2 supply taps and every
                                  other supply shape included, and the same size (``make lef-footprint``);
                                  the obstructions are drawn from the new routing
register map, function            unchanged (release 1.1's netlist; the final netlist is proved equal to
                                  release 1.1's patched RTL)
scan chains                       16 chains again: 15 of clk_core with 1,327 or 1,328 flops and the
                                  clk_cfg chain with 838, in a new order along the new placement
netlist, GDS, SPEF                new views of the new layout
clock insertion (register mean)   2.156 ns at the slow corner (1.917 before) and 0.948 ns at the fast one
                                  (0.870), by the layout's clock check; each port budget of the interface
                                  specification, counted from the clock pin, is later by that much
Liberty                           new views. clk_core to res_data 1.248 to 2.180 ns at the slow corner
                                  (2.130 late before), 0.769 to 1.321 ns typical and 0.497 to 0.798 ns
                                  fast; minimum clk_core period 6.146, 3.911 and 2.637 ns at the slow,
                                  typical and fast corners (6.144 and 3.886 before at the first two)
clk_cfg pin skew                  the allowance of section 3.1, 80 ps late and 215 ps early, is now a skew
                                  term of release 1.2's constraints, so the sign-off timing holds it. By
                                  section 3.1's method on this layout the transfer slacks allow 185 ps late
                                  (clk_core to clk_cfg hold 0.2036 ns, fast) and 390 ps early (clk_cfg to
                                  clk_core hold 0.4052 ns, fast), less 15 ps each
early macro clock                 0.404 to 0.679 ns ahead at the slow corner and 0.139 to 0.264 ns at the
                                  fast one, within the bounds of section 3.3
power, drop, taps                 276.23 mW on the virus at sign-off (299.6 before), of which 61.42 mW is
                                  the clock network (82.39); 147.96 mW on the workload by the power ratio's
                                  run (155.98). 13.67 mV on VDD and 14.36 mV on VSS at 1.25 times the virus,
                                  with the most loaded tap VSS 5 at 66.2 mA
================================  ===========================================================================

The clk_cfg figures are the flow's own timer on its own extraction with release 1.0's constraints, as in section
3.1. At commit 86fcb7c, ``make lp-views`` writes the views of release 1.2 into ``views/`` of its build folder, with
their own manifest; from release 1.3 on the same target writes release 1.3's.

14. Release 1.3
===============

Release 1.3 changes the in-use noise measurement of the hop controller (the interface specification, sections 4.6
and 4.8) and is laid out anew by release 1.2's low-power flow, with the same footprint (run r13). The changes that the
chip sees are given in the following table; figures are from layout D4 of run r13, whose cells, trees and routing
the released layout, E2 of run r14, keeps.

================================  ===========================================================================
item                              release 1.3 against release 1.2
================================  ===========================================================================
ports, pin order, outline         unchanged, by the sign-off command's frozen check against release 1.0's
                                  final DEF
LEF                               the same signal pins and pin shapes, the same ten supply taps and the
                                  same size; 3 of the 5 VDD segments of the southernmost TopMetal2 cross
                                  strap have one end 50 um further east, since the west spine is 20 um
                                  wider and the grid is cut around the macro columns, which lie 14 to 22
                                  um further east; the VSS strap of the bus lies 1 um further south, from
                                  y = 1851.68 to 1871.68 um, 5 um from the VDD strap (rule TM2.bR), with
                                  the VSS taps 1 um north of its centre line (``make lef-footprint``
                                  fails on both nets); the obstructions are drawn from the new routing
register map                      unchanged, with every reset value
hop behaviour                     a steady excitation that follows exc_phase no longer makes the block hop;
                                  the first decision on full histories comes 2^(k+4) lines after priming,
                                  a hop or a change of the step, LEARN_SHIFT or LISTEN_LINES, plus eleven
                                  windows of the candidate in use (about 2,000 lines at the reset values
                                  and one mixer), and an excitation above the limit of section 10 can
                                  still make it hop
scan chains                       16 chains: 15 of clk_core with 1,329 or 1,330 flops and the clk_cfg
                                  chain with 838, in the order of the new placement
netlist, GDS, SPEF                new views of the new layout
clock insertion (register mean)   2.118 ns at the slow corner (2.156 before) and 0.901 ns at the fast one
                                  (0.948), by the layout's clock check
Liberty                           clk_core to res_data 1.260 to 2.155 ns at the slow corner, 0.777 to
                                  1.294 ns typical and 0.503 to 0.791 ns fast; minimum clk_core period
                                  6.145, 3.899 and 2.598 ns at the slow, typical and fast corners
early macro clock                 0.336 to 0.665 ns ahead at the slow corner and 0.146 to 0.261 ns at the
                                  fast one, within the bounds of section 3.3
power                             277.89 mW on the virus at sign-off (276.23 before), of which 60.96 mW is
                                  the clock network (61.42); 147.76 mW on the workload by the power ratio's
                                  run (147.96)
================================  ===========================================================================

The clk_cfg skew allowance of section 3.1, 80 ps late and 215 ps early, is a term of the constraints of release 1.3's
stages, landing check and sign-off, which all pass with it. ``make lp-views`` writes the views of release 1.3 into
``views/`` of its build folder, with their own manifest.
