.. ----------------------------------------------------------------
.. r11_eco.rst   Release 1.1: functional ECO of the hop decision
.. ----------------------------------------------------------------

=====================================================
r11 Release 1.1: functional ECO of the hop decision
=====================================================

This run changes the hop decision on release 1.0's signed-off layout. Release 1.0's RTL and scripts stay as they
are: the patches in ``eco/`` are applied to a copy of the sources in ``build/tfe-eco``, and ``make eco-finish``
synthesizes the copy, finds the cones to change and edits release 1.0's final database. The layout stage ran at 8
threads. Its final DEF has the MD5 sum 5d35b675, the same from a clean clone into an empty build folder, where
release 1.0's final DEF came out as 5311168f again.

1. Cause and fix
================

Release 1.0 scored each candidate by the largest of its 80 entries and compared the in-use candidate, whose entries
are differences of two windows with twice the noise power, unscaled. Under equal white noise it hopped on 94% of
decisions at HOP_MARGIN 1 and on 16% at the reset value 2. Release 1.1 sums the 40 pair values of a full history,
adds 20 for the rounding of the stored powers, and doubles the best score against the in-use one (the interface
specification, section 4.8). The pair-maximum stage and one stage of the pass tags go, and the comparison, with a
local copy of HOP_MARGIN, takes a cycle of its own. A first layout with the comparison in the ranking cycle missed
setup by 1.5 ns on the path from the HOP_MARGIN shadow register in the register file.

2. The ECO stage
================

``scripts/eco_patch.py`` compares the hop controller's register cones in release 1.0's synthesis and in the patched
copy's. Synthesis maps the whole block anew, so most cones differ in form. A cone is taken as changed only where a
simulation of 1,024 random patterns on its named inputs gives another result. With every cone changed, the first
trial replaced 4,255 gates and grew the cell area by 6,735 um2, over the 69.0% bound; with the simulation it is the
following.

=========================================  =========
patch                                      count
=========================================  =========
registers rewired (function changed)       108
registers removed                          104
registers added, in removed registers'     63
places, clock leaves and scan positions
removed registers bypassed in their chain  41
clock leaf buffers left without sinks      1
gates removed from the released layout     1,163
gates added from the patched synthesis     1,636
=========================================  =========

At synthesis of the patched copy the hop controller alone holds 4,895 cells and 711 registers in 74,226 um2, against
4,690 cells, 752 registers and 73,023 um2 for release 1.0 (plain flops, before the scan swap, which adds about 15 um2
a register). The whole block has 110,683 cells and 20,750 registers after synthesis, against 110,856 and 20,791. On
the layout the cell area grows by 2,435 um2, against a budget of 5,000 um2, to 68.94% of the core.

The new gates start at the mean place of their neighbours and are spread by timing-driven global placement,
legalized and annealed, with every start cell locked. Repair before routing may only size the new cells and buffer
changed nets, with every start cell and unchanged net marked dont-touch, and so may each of two rounds on the routed,
extracted wires. The flow's figures are given in the following table.

===========================================  =========  =========
step                                         setup ns   hold ns
===========================================  =========  =========
first detailed route, flow extraction        -0.194     +0.060
after routed round 1                         +0.059     +0.060
after routed round 2, final                  +0.103     +0.060
===========================================  =========  =========

Each incremental global route left no tile edge over its adjusted capacity, and each detailed route ended with no
violation and no antenna violation. The ECO area is shown in ``runs/r11/eco_area.png`` (``scripts/eco_picture.py``:
new cells red, new registers blue, removed cells outlined in green).

3. Sign-off
===========

``signoff run signoff/tfe_eco.toml --record`` on commit 70cd524 printed

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 477 s
   PASS  slack        57 of 57 items passed, 438 s
   PASS  drc          3 of 3 items passed, 3700 s
   PASS  faults       1 of 1 items passed, 177 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tfe-eco: 31 passed; not applicable: rebuilt, levels, record

The frozen check found no change of pins, pin order, outline, placement or clock tree outside the generated list
``signoff/tfe_eco.frozen.toml`` (1,331 names). Its figures are 1,710 cells added, 1,268 removed, 0 resized, 0 moved
and 3,480 nets rerouted. The patch itself touched 2,096 nets; the router also reroutes neighbours of the nets that
it routes anew. The fault that puts release 1.0's decision into the copy was caught by
``bench:run/test=steady``. The mutant draw left mutant 6 (a residual bit stuck in lane 6's listen mixer) alive, which
release 1.0's hop run had caught; the steady run now reads every lane's entries, and catches it in a rebuilt mutant
bench. The release run is section 6.

4. Against release 1.0
======================

The figures of both releases are given in the following table, from run r10 and this run.

========================================  ==================  ==================
figure                                    release 1.0 (r10)   release 1.1 (r11)
========================================  ==================  ==================
setup, slow corner, max RC                +0.1137 ns          +0.1135 ns
setup, typical and fast corners           +1.141, +1.713 ns   +1.140, +1.713 ns
hold, fast corner, min RC                 +0.0533 ns          +0.0533 ns
setup in shift, slow                      +4.603 ns           +4.603 ns
cells after synthesis                     110,856             110,683
registers                                 20,791              20,750
placed cells                              141,589             142,031
cell area                                 2.4513 mm2          2.4537 mm2
utilization (cells and macros)            68.89%              68.94%
wire length                               8.446 m             8.464 m
power on the virus, sign-off              299.8 mW            299.6 mW
virus against workload, typical corner    1.972               1.972
drop at 1.25 times the virus              13.70 / 14.96 mV    13.70 / 14.96 mV
clock skew, sign-off                      0.46 ns             0.46 ns
========================================  ==================  ==================

The flow's slack is given against the command's in the following table.

======  ======  ==============  ================  ==============  ================
mode    corner  flow setup ns   sign-off setup    flow hold ns    sign-off hold
======  ======  ==============  ================  ==============  ================
func    slow    +0.104          +0.113            +0.145          +0.149
func    typ     +1.139          +1.140            +0.123          +0.107
func    fast    +1.717          +1.713            +0.060          +0.053
shift   slow    +4.622          +4.603            +0.147          +0.151
======  ======  ==============  ================  ==============  ================

The flow is within 9.4 ps of sign-off where the slack binds (slow setup, fast hold), and up to 19 ps elsewhere, as in
release 1.0.

5. Own checks
=============

On the ECO's layout ``make eco-own-checks`` ran the frozen-table check, the route check, the layout and clock-tree
checks, scan shift with the new chain lengths and its cut-chain fault, gate-level BIST with forced errors,
equivalence of the final netlist with the patched RTL, the views and their check, the power ratio and the IR maps,
and all passed. The chains 13, 14 and 15 hold 1308, 1315 and 1327 flops. The power ratio is 1.972 (0.3076 W against
0.1560 W), and the IR maps (``runs/r11/ir_table.rst``) give 13.70 mV on VDD and 14.96 mV on VSS at 1.25 times the
virus, with 9 hot squares over the rule as in release 1.0.

``make eco-hop-noise`` ran the steady case for 2,000 decisions at each margin and the detection case, over 16 seeds,
on both releases (``runs/r11/hop_noise_release_1_1.txt`` and ``hop_noise_release_1_0.txt``).

========  =============================  =============================
margin    release 1.0, false hops        release 1.1, false hops
========  =============================  =============================
3         0 in 32,000 decisions          0 in 32,000
2         29 in 24,767                   0 in 32,000
1         124 in 1,723                   2 in 31,496
0         129 in 129                     123 in 2,102
========  =============================  =============================

Release 1.1 detected the rise after 26 windows with every seed; release 1.0 hopped 2 windows after it with 11 seeds
and before it with 5. A hop clears the histories, so release 1.0 had fewer decisions on full histories.

``make ci``, the test command, ran from a clean clone of commit 9dc3e24 into an empty build folder with an empty
HOME and printed ``ci: 23 passed, 0 failed`` after about 35 minutes. It rebuilt release 1.0's final DEF (5311168f),
the ECO's (5d35b675) and the same frozen table. An earlier local run, on commit 70cd524, had found the floorplan
check's taps missing after the split of the configuration (fixed in 3e42a71).

6. Release run
==============

``signoff run signoff/tfe_eco.toml --release`` on commit e314365, which adds the steady run's entry reads to the
bench after the record, printed

.. code-block:: text

   PASS  bench        16 of 16 items passed, 249 s
   PASS  frozen       6 of 6 items passed, 657 s
   PASS  slack        57 of 57 items passed, 522 s
   PASS  drc          3 of 3 items passed, 1611 s
   PASS  mutants      2 of 2 items passed, 1720 s
   PASS  faults       1 of 1 items passed, 187 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tfe-eco: 32 passed; not applicable: rebuilt, levels

with nothing open. Release 1.0, with its configuration split into ``tfe.toml`` and ``tfe.block.toml``, which read
with a TOML reader hold exactly the keys and values of its former ``tfe.toml``, passed ``signoff run
signoff/tfe.toml --release`` again on commit 6fde49d in the same build: ``SIGNOFF PASS tfe: 31 passed; not
applicable: frozen, rebuilt, levels``, the record check holding 18 of 18 figures. The mutant draw of the ECO caught 29 of 30 (survivor 24, as in release 1.0) and 19 of 20 in control logic
(survivor 102, as in release 1.0); mutant 6 is caught now. The views of release 1.1 were made again at commit
9dc3e24, labelled run r11, and passed their check.

7. What failed or went unchecked
================================

- The fresh reading of the change began after a first draft of the RTL existed (review rows H1 to H9).
- No run exercises the new widths at full scale or changes LISTEN_LINES with HOP_EN set (review rows H4 and H5).
- HOP_MARGIN 1 still makes about one false hop in 16,000 decisions on the bench, and HOP_MARGIN 3 does not detect a
  rise below about 6.3 times.
- Release 1.0's own checks were not run again; its layout and views are unchanged.
