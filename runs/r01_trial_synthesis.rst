.. ----------------------------------------------------------------
.. r01_trial_synthesis.rst   First synthesis and the mixer count
.. ----------------------------------------------------------------

===================================
r01 Trial synthesis and mixer count
===================================

The full RTL at commit 226b67a was synthesized for the slow corner against the flow constraints at 6.25 ns, once for
each of LISTEN_MIXERS = 1 to 4, without the flow's register rules. The counts are given in the following table.

=============  =========  ==========  =================================  ====================
mixers         cells      registers   area with macros (um2)             estimated slack (ns)
=============  =========  ==========  =================================  ====================
4              164,727    25,057      3,684,578                          -0.15
3              149,063    23,145      3,488,786                          +0.12
2              127,146    21,199      3,173,469                          -0.05
1              109,161    19,257      2,926,643                          +0.01
=============  =========  ==========  =================================  ====================

Each mixer per lane adds about 18,000 cells over the eight lanes, and the rest of the block is about 91,000 cells. One
mixer per lane comes nearest the planned 100,000 cells, so LISTEN_MIXERS is set to 1, and a full scan of the 24
candidates then takes 24 listen windows. Sample throughput does not depend on it. With the flow's rules, which keep
every register, the same RTL gives 110,472 cells and 1.83 mm2 of cells (build/tfe/logs/synth.log of r02).

The estimate's worst path at 4 mixers ran from lane 0's channel register into lane 5's accumulators, because
equal registers of the lanes had been merged. The flow's register rules keep them apart.

Nothing else was judged in this run.
