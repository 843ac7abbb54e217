.. ----------------------------------------------------------------
.. verification.rst   Testbench and reference model of Deyang-TFE
.. ----------------------------------------------------------------

================================
Deyang-TFE testbench and model
================================

The testbench checks Deyang-TFE at its ports against a bit-exact reference model written from the interface
specification. The top module ``tfe_tb`` (``tb/tfe_tb.sv``) instantiates ``tfe_top`` as ``dut`` with its default
parameter. It drives the panel and the AFE, drains the result port like a touch processor, and programs the registers
through an AXI4-Lite master. Every result word, every cycle of ``exc_phase`` and ``exc_hop``, and every register read
is compared with the model. A run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its
last line.

1. Testbench
============

1.1 Clocks and timing
---------------------

clk_core runs with the period given by ``+period_ns`` (6.25 ns by default), and clk_cfg is clk_core divided by two
with rising edges aligned. All stimulus is applied a quarter period after a clk_core edge and every port is sampled
three quarters in, so that no input races an edge. Reset pins change at the same point in the cycle. The bench keeps
its own copy of each two-stage reset synchronizer and knows from it, for every edge, whether each domain is in reset.
A watchdog ends a run that passes its cycle limit with ``BENCH FAIL``.

1.2 Stimulus
------------

The panel model sends ``tcon_line`` every 512 cycles and ``tcon_frame`` with chosen line starts. A plan of line lengths
gives early, late, double and missing line starts. The samples of each lane are the sum of the following parts, each
enabled by the run.

=====================  ===========================================================================================
part                   content
=====================  ===========================================================================================
display noise          a fixed random waveform per lane that repeats with every line, so per channel and slot
touch                  an amplitude that grows with the channel number, times the sine of ``exc_phase`` two cycles
                       earlier, which stands for the excitation driver and the AFE delay
noise tone             a tone at a candidate's step, with a small offset where a tone must not stay coherent
AFE noise              uniform random noise
slot-0 pattern         a value at slot 0 whose sign changes from line to line
virus                  full scale with the sign of (-1)^(position + line)
burst                  n samples of value d at the start of one line, n and d chosen per lane
level                  full scale, opposite in even and odd lanes, with its sign turned at chosen lines
=====================  ===========================================================================================

The excitation follows ``exc_phase`` as the DUT drives it, so that it stays coherent across a hop without the bench
knowing the sense frequency. All random values come from the bench's own generator with a fixed seed, so a run sees
the same stimulus from every start state. ``smp_valid`` can have short random gaps, and ``res_ready`` is held high, has
short random gaps, follows a random duty cycle or is held low for a stall.

1.3 Checks during the run
-------------------------

The monitor checks the following in every cycle.

===============================================  ==================================================================
check                                            rule
===============================================  ==================================================================
outputs during reset                             res_valid, exc_phase, exc_hop, bist_done and bist_fail low while
                                                 the core domain is in reset, the AXI4-Lite readys and valids low
                                                 while the clk_cfg domain is in reset
idle readys                                      cfg_awready, cfg_wready and cfg_arready high when no access is in
                                                 progress, from the first cycle after reset
result handshake                                 res_valid and res_data hold until a transfer
stray responses                                  no cfg_bvalid or cfg_rvalid without an access
register reads                                   value of every clk_cfg register as the bench's copy holds it at the
                                                 edge that accepts the address, response OKAY or DECERR, latency
BIST                                             bist_done low for exactly 2,568 cycles, every run started by a
                                                 request within its limit, bist_fail low
===============================================  ==================================================================

The bench's register copy applies each write at the clk_cfg edge after its address and data are accepted, with the
byte strobes and field widths, and returns to the reset values when the clk_cfg domain enters reset. One version of it
is kept for each edge, which gives the model the register values in effect.

1.4 Checks after the run
------------------------

After the run the model is stepped once for every recorded cycle. The BIST cycles are known by then, because each
run of 2,568 cycles ends the cycle before ``bist_done`` rises. The replay checks ``exc_phase`` and ``exc_hop`` in every
cycle, the registers that the core copies (STATUS, PRIMED, LINE_EARLY, LINE_MISSING, HOP_COUNT, BIST_FAIL) against the
model's values within a few cycles of each read, SPECTRUM reads against the model's spectrum stores, and the
responses of every access to a clk_core resource against the state of the core reset and of BIST.

The result words are then matched. The model produces the stream of words without the queue, and the delivered
words must be that stream with whole words left out. Each header's dropped field gives the number of words left out
since the previous header, so the header must sit exactly that far on in the model's stream, and the sense words
delivered in between must appear in order. A saturated field of 255 is matched to the next equal header. Words that
a core reset empties from the queue are not counted, and each core reset starts a new stream. The check also requires
that a header is not dropped while the sense word produced in its cycle is kept, and that DROPPED equals the words
left out before the read.

2. Reference model
==================

The model (``tb/tfe_model.sv``, class ``tfe_model`` in package ``tfe_model_pkg``) follows the datapath of the interface
specification cycle by cycle. Its constructor takes the number of listen mixers, from 1 to 6, and the bench passes the
localparam ``MIXERS``, which must equal the design's default LISTEN_MIXERS. A call of ``step`` gives the inputs of one
cycle (``smp_valid``, ``smp_data``, ``tcon_line``, ``tcon_frame``, whether BIST runs) and the register file as the
core would copy it at a line start in that cycle, and returns the words produced in that cycle in their order. A call
of ``reset`` stands for a cycle in core reset. The units of the model are the following.

======================  ===========================================================================================
unit                    content
======================  ===========================================================================================
line tracker            lock, position, early and missing line starts with their counters, frame count, shadow
                        copies taken at the lock and at each frame start
learner                 two banks per lane with primed flags, pair writes, residual and template update, the
                        sample itself learned by a bank that is not primed
sense oscillator        24-bit phase, the sine table computed with $sin and rounded half away from zero,
                        exc_phase and exc_hop four cycles late
sense windows           staggered window starts, line counts, invalid and straddle flags, sample counts, headers and
                        sense words, lane arbitration
listen windows          schedule for any mixer count, the in-use mixer on the sense oscillator, power, history with
                        pointers and counts, previous in-use sums
hop controller          ranking pass, excluded bands, hop at a frame start. The block's pass reads from position 67
                        (interface specification, section 4.8); the model decides the whole pass at position 64,
                        with the CAND_STEP values of that cycle
BIST                    flags, history and previous sums held clear, windows discarded, memories zero after March C-
======================  ===========================================================================================

The model does not model the queue timing or the AXI4-Lite slave. The stream check covers the queue, and the register
copy covers the slave. Where the specification leaves an outcome open, the model records the case and the run fails.
These cases are a line start within eight cycles of a clk_cfg reset edge, a line of 2 to 7 samples (whose pair write
meets the next line's read of the same word), a sense window start in the cycle after a frame start that changed
SENSE_LINES, a ranking pass ended or overlapped by BIST in the cycles in which it may
or may not have finished, a channel that has not reported its sums when its lane closes the next window, and sense
sums that wrap without a line-sync error. The stimulus of every run avoids them.

The check ``tests/model_schedule_tb.sv`` runs the model alone for every mixer count from 1 to 6. It checks the sine
table, the candidates of every window against the schedule table of the specification, that all 24 candidates are
measured in 24, 12, 8, 6, 5 and 4 windows, that the valid counts follow, and that a short window leaves the base where
it was.

3. Runs
=======

The runs and what each checks are given in the following table. Each starts with both resets, reads every register
and checks its reset value, and programs its own setup. All compare every result word, ``exc_phase`` and ``exc_hop``
with the model.

==========  ==========================================================================================================
run         checks
==========  ==========================================================================================================
workload    sustained traffic with display noise, a touch on every channel, a noise tone at candidate 13 and AFE
            noise, ``smp_valid`` always high and ``res_ready`` with short gaps, HOP_EN set. Prints the throughput
            figure and the run's cycle count.
virus       the power virus (section 5), prints the mean absolute residual
resets      core reset alone while words leave, at its minimum length of 8 cycles, with a SPECTRUM read at the first
            clk_cfg edge after it. Line sync in the first cycle after a core reset. clk_cfg reset alone with a read in
            flight at its minimum length of 4 clk_cfg cycles, and a write and a read handshaken at the first clk_cfg
            edge after it. A clk_cfg reset across a frame start, after which the core keeps the old shadow copies.
            Both resets together in three orders. A long core reset with STATUS, PRIMED, SPECTRUM and BIST_CTRL
            accesses during it, and a BIST abandoned by core reset. Each reset alone and both together asserted at
            every cycle position of a SPECTRUM read and of a BIST_CTRL write.
linesync    a short line right after priming, then an early line start that splits a channel pair, a missing one, a
            line start 10 cycles late, a double one, an early frame start and a stray ``tcon_frame``, with
            LINE_EARLY, LINE_MISSING and PRIMED read after each, invalid headers and recovery. A slot-0 pattern makes
            the two banks differ at slot 0, and the run prints how many lines read slot 0 from differing banks.
hop         several frames of steady excitation without a noise tone and no hop, then a tone near the sense frequency
            and exactly one hop, with the straddle flag of lanes 1 to 7 and not lane 0 in the windows at the hop.
            After a core reset, CAND_MASK and CAND_STEP put two candidates at a multiple of the line rate and one
            just outside the excluded band, and the only hop goes to that one.
windows     a frame of 10 lines with 3-line windows, which leaves 1-line windows, with a read of a whole spectrum
            store after them. Then 32-line windows at full scale in phase with the sense oscillator, with the
            largest sum printed against 2^31. Then 10-line windows, whose listen counts need bit 3, with broadband
            noise and a read of a whole store.
bist        BIST from BIST_CTRL in mid-traffic, with STATUS, SPECTRUM (SLVERR) and a second start during it. BIST
            from ``bist_start``, and both started together, which runs once. Suppressed windows, relearned
            templates, invalid headers and zeroed stores afterwards.
egress      a stall of 3,000 cycles (dropped field saturated), stalls of 60 and 25 cycles, random backpressure, and an
            early line start that makes two lanes report in one cycle, with DROPPED read afterwards
axi         address bits 1 and 0 ignored, byte strobes, writes to read-only registers, DECERR at six unmapped
            addresses, SPECTRUM entries 240 and on, address and data apart, a read at the edge at which a write to the
            same register takes effect, SPECTRUM reads during the listen writes and the ranking pass, SENSE_LINES
            writes on both sides of the shadow load at four frame starts of both clk_cfg phases, and SLVERR from
            clk_core resources during a core reset. A second write presented while the first response is held by
            cfg_bready, reads held by cfg_rready, SPECTRUM writes, and SPECTRUM reads at every clk_cfg edge of the
            first 128 cycles of a line in two stores and at both phases of the line start, which meet the history
            write.
difference  the entry of the candidate in use with the sense phase stopped at a quarter turn. A burst in the second
            window of candidate 0 puts Q - Q' on, 16 below or just above a multiple of 2^16 in each lane. After a
            core reset, full-scale residuals of opposite signs in two 32-line windows of candidate 0 saturate
            Q - Q' in both directions.
==========  ==========================================================================================================

4. Throughput figure
====================

The workload run prints ``FIGURE sample_msps N``. N is the sum over the eight lanes of the samples field of the
delivered headers, divided by the cycles over the same span and scaled to MS/s with the clock period. For each lane
the span runs from the close of its first delivered window to the close of its last, and the samples of the windows
that close in it are counted. The close cycles are those of the matching words in the model's stream, so the figure
does not depend on the egress queue. With ``smp_valid`` always high each lane accounts for one sample per cycle, and
the figure is 8 x 160 = 1280 at 160 MHz.

5. Power virus
==============

The virus drives every lane in sense and listen at once. Every sample is full scale with the sign
(-1)^(position + line), the learning shift is 1 (LEARN_SHIFT 0), sense and listen windows are one line long, GATE_OPEN
is set and ``res_ready`` is always high. A sign that changes only with the position repeats with every line, and the
learner would remove it. With the sign also changing from line to line, the template of each slot is driven towards
the opposite sign in every line and settles near a third of full scale with alternating sign, so the residual stays
at about 4/3 of full scale. The run prints ``FIGURE virus_mean_abs_residual N``, computed from the model's residuals
of all valid samples after the first four lines. The residuals are those that the DUT's sense words have been checked
against.

The stimulus follows the weighted switching activity of "Correlation Analysis between Transition Information of
Flip-Flop sets and Power Consumption", section 2, which counts every toggle with a weight of one plus its fanout, and
the correlation of flop groups with that activity in its section 5. The flop groups with the largest fanout are the
sample pipelines, the products, the accumulators and the mixers, and the virus makes each of them toggle in every
cycle.

6. Hop run stimulus
===================

The power of a listen window drops 39 bits of its sums, so every candidate needs a noise floor well above that
rounding, or the in-use candidate's small difference power outranks candidates that read zero. The hop run therefore
adds uniform AFE noise of about 320 LSB rms and uses two-line listen windows and a hop margin of 8. The excitation
starts one line after lock, because a bank that is not primed learns the sample itself and would keep a copy of the
excitation that beats against the sense oscillator for many lines.

The run's durations follow the scan length of LISTEN_MIXERS. A hop rests on full histories, which take ten scans, and
the in-use candidate needs one scan more for its first difference, so the steady phase lasts eleven scans and 35
lines. Each score is the largest of 80 noisy entries and varies from scan to scan. Over the steady phase,
score(in use) stays below 0.8 x 2^HOP_MARGIN x score(best) with one mixer and below 0.65 times that with four. A
steady phase 400 lines longer hops once with one mixer, so the stimulus must be checked again if the mixer count or
the run's length changes.

7. Mutants and coverage
=======================

The sign-off command's mutants check draws 30 mutants over all modules and 20 in control logic. On the bench of this
document 29 of 30 and 19 of 20 are caught. The windows run's 10-line windows catch the listen-count mutant, the
difference run catches the mutants of the mixer sums and of the in-use power, and the axi run catches those of the
write-response path and of the spectrum store's read arbitration.

Two mutants survive. The first compares the schedule base of the current window with 26 in place of 24 in the
candidate wrap. With one listen mixer the mixer index is 0, and the base is 0 after core reset and is only ever loaded
with its own wrapped successor, which lies from 0 to 23. The compare is false with either constant in every state the
design can reach, so no candidate, entry or output changes. The mutant is equivalent at LISTEN_MIXERS = 1, and not at
mixer counts where the base plus the mixer index reaches 24 or 25. The second removes the reset of the flag in a
spectrum store that opens the clock gate of the read output register for the cycle after a macro read. The flag is
loaded in every clk_core cycle from the read enables of the AXI4-Lite window and of the ranking pass, which come from
reset flops only, and outside test mode the core reset is the last stage of the reset synchronizer, so it is held low
across at least one clock edge (Deyang-TFE interface specification, section 3.2). The flag is then 0 after the first
edge in reset, as it would be with its reset.

``make mutant-proofs`` proves both mutants equivalent at module level, each on a copy of the RTL with the mutation
applied as a patch. The two copies of a module are joined in a miter that compares every output and every flop in
every clock phase, and the solver proves the miter for all time. The table lists the two proofs.

==================  ====================================================  ==================================
module              environment                                           method
==================  ====================================================  ==================================
hop controller      every input free; reset asserted at the start, then   k-induction of depth 8, with the
                    free, also between clock edges as in test mode        base below 24 proved as a lemma
spectrum store      scan_en low; reset changes only at a rising edge      register correspondence and PDR
                    and is low over the first edge; the macro a black
                    box whose read data both copies share, and whose
                    input pins are compared; the read flag itself not
                    compared
==================  ====================================================  ==================================

``make mutant-proofs-fault`` runs the same two proofs on mutations that do change the design (the wrap compared with 23,
and the read flag set in every cycle out of reset) and passes only if both end with a counterexample. An undecided or
timed-out proof fails both targets.

The proofs do not cover everything. They hold at LISTEN_MIXERS = 1 and for lane pair 0, which is the one that the
mutant changes. The spectrum store's environment is taken from the reset synchronizer and the top level as written,
and is not itself proved. In test mode, where the reset pin reaches the flops directly, a reset pulse between two
edges can leave the mutant's flag set, and the store's read data port then differs. The output register loads the
larger half of the read capture register once more, and both of its users load it again before they use it, so the
argument that nothing reaches a port of the block in that case is still reasoned from the RTL and not proved.

The sign-off command's coverage check measures line and branch coverage of ``rtl/*.sv`` over every run of
design.json and requires 90% of each. CI runs it with the function checks. In run r06 it read 99.65% of the lines
(1708 of 1714) and 99.06% of the branches (951 of 960). What no run reaches is the BIST compare failing in the SRAM
wrappers (the gate-level BIST check forces it on the final netlist), the test-mode arm of the reset synchronizer (the
scan shift check), code that only other mixer counts use, DROPPED saturating at 2^32 - 1, and two arms of the register
file for a BIST_CTRL write or spectrum read made before the previous acknowledge falls.

8. Checks of the final netlist
==============================

The final netlist of the layout is simulated with the kit's cell and SRAM models, from unknown flops, in the
four-state simulator. ``make scan-shift`` holds test mode, which bypasses the reset synchronizers, and shifts a
pseudo-random pattern longer than the longest chain through all 16 chains, checking every bit at its chain's length;
``make scan-shift-fault`` cuts one chain in a copy of the netlist and requires that chain alone to fail.
``make bist-gate`` runs memory BIST from ``bist_start`` with no fault, with one read bit of a 256x32 macro stuck at 0,
with one of a 256x64 macro stuck at 1, and with no fault again, and checks bist_done, bist_fail and BIST_FAIL.
``make equivalence`` proves the final netlist equal to the RTL with scan_en held at 0.

9. Running
==========

The sign-off command builds and runs the bench with Verilator from the project's root. For a local run the bench is
built with the RTL, the kit's SRAM models RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist and
RM_IHPSG13_1P_core_behavioral_bm_bist with ``-DFUNCTIONAL``, and the kit's standard-cell models for the clock gate
(``sg13g2_stdcell.v`` with ``sg13g2_udp.v``):

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module tfe_tb -Wno-fatal -DFUNCTIONAL \
       $(RTL files of design.json) $(SRAM and cell models) tb/tfe_model.sv tb/tfe_tb.sv
   obj_dir/Vtfe_tb +test=workload +period_ns=6.25

The model check is built and run alone:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module model_schedule_tb tb/tfe_model.sv tests/model_schedule_tb.sv
   obj_dir/Vmodel_schedule_tb

10. Release 1.1
===============

Release 1.1 changes the hop decision (the interface specification, section 4.8). Its RTL, model and bench are release
1.0's with the patches in ``eco/`` applied to a copy in the ECO's build folder, so that release 1.0's sources stay as
they are. Everything above holds for both releases, except where this section says otherwise.

10.1 AFE noise
--------------

The bench of release 1.1 adds white AFE noise, uniform within plus and minus ``noise_span`` LSB (1000 in the new
runs), independent on every lane and in every cycle. It has its own xorshift generator and seed (``+noise_seed=N``,
default 0x13579BDF), drawn once per lane in every cycle whether the noise is on or not, so that no change elsewhere in
the bench moves it. The runs of release 1.0 leave it off and draw exactly what they drew before.

10.2 Runs
---------

The two runs that release 1.1 adds are given in the following table. Both set HOP_EN, LISTEN_LINES = SENSE_LINES = 0
and a frame start at every line, so that every line is a decision, and write every register as a whole word, as
software for release 1.0 does.

==========  ==========================================================================================================
run         checks
==========  ==========================================================================================================
steady      steady excitation on candidate 2 with the white noise. From the first decision on full histories, 12
            decisions at each of HOP_MARGIN 3, 2 and 1 must not hop, and HOP_COUNT must stay 0. Then HOP_MARGIN 0, at
            which the rule allows a hop under equal noise; the run compares it with the model and prints the hops.
            Prints ``STEADY margin M decisions D hops H``. Release 1.0's RTL and model fail it at margin 2.
detect      the same, at HOP_MARGIN 2, and then a narrow-band noise on the candidate in use: a tone at its step whose
            phase is drawn anew on every lane at every line start. Its measured factor over the quietest other
            candidate is printed (44 with the default seed). The block must hop within 50 listen windows of the rise
            and not before it. It hops after 26: two new in-use entries, the first of which spans the rise, and the
            pass after the second. Release 1.0 hops 2 windows after the rise with 11 of 16 noise seeds and before it with
            the other 5, the default seed among them, which fails the run.
==========  ==========================================================================================================

The hop run's tones change for release 1.1: 350 in place of 150 on the sense candidate and 30 in place of 60 on
candidate 12. The summed score needs the louder tone to hop on the first new in-use entry, and the quieter second tone
keeps candidate 12 the quietest eligible one while the excluded candidates 6 and 9 are louder. Its checks are
unchanged, and it passes on both releases.

The fault ``eco/faults/decision_release_1_0.patch`` puts release 1.0's largest-value score and unscaled comparison
into the copy of the hop controller and keeps its ports and pipeline. The sign-off command's fault check requires it to
fail ``bench:run/test=steady``.

10.3 Statistics over many seeds
-------------------------------

``make eco-hop-noise`` builds the bench twice, once with release 1.1's RTL and model and once with release 1.0's, both
with release 1.1's bench, and runs the steady case for 2,000 decisions at each margin and the detection case, for 16
noise seeds each (``scripts/hop_noise_runs.py``). Its figures are in the record of run r11. The white-noise model of
the specification's table is computed by ``scripts/hop_statistics.py`` (Monte Carlo, with tilted sampling for the
smallest chances), and the effect of the stores' rounding by ``scripts/hop_rounding.py``.

10.4 What is not covered
------------------------

No run exercises the new widths at full scale (a 38-bit score, the shift by 8, equal sides of the comparison), and no
run changes LISTEN_LINES with HOP_EN set (review rows H4 and H5).

11. Release 1.3
===============

Release 1.3 changes the in-use noise measurement (the interface specification, sections 4.6 and 4.8). Its RTL, model
and bench are release 1.1's with the patches ``eco/inuse_measure.patch`` (RTL and model) and ``eco/inuse_bench.patch``
(bench) applied after release 1.1's, in release 1.3's build folder. Everything above holds for release 1.3, except
where this section says otherwise.

11.1 Model
----------

The listen mixer of the candidate in use takes the sense phase plus the pair offset of section 4.6, with the pair
distance chosen from the step, and the model keeps the settle count with all its clearing events. An unsettled window
of the candidate in use writes no entry and leaves no previous sums, and every clearing event drops them. The bench's
mixer count is the define ``LISTEN_MIXERS`` (default 1), which also sets the design's parameter, so that the same
bench builds at every mixer count.

11.2 Runs
---------

The two runs that release 1.3 adds drive an excitation that follows exc_phase as the excitation driver does: the
sample of lane l, channel c in cycle t is round(A x (0.5 + c / 30) x sin(2 pi e / 256)) with e the value of exc_phase
in cycle t - 2, plus white Gaussian noise of 20 LSB rms, independent on every lane (``+noise_seed=N``). Both keep the
reset register values with HOP_EN set, a frame start with every fourth line, smp_valid high and res_ready high, and
run in two parts, SENSE_INIT 0 and then SENSE_INIT 12 after a core reset. Each part lasts past the latest first
decision on full histories that section 4.8 allows (2,088 lines at M = 1), must take at least one such decision, must
make no hop, and reads all 240 entries of every lane at its end: the mean of the in-use candidate's entries must stay
below 6 times that of the quietest other candidate plus 2. Each part prints lane 0's first in-use entries and the
scores at the first decision.

==============  ==================================================================================================
run             excitation
==============  ==================================================================================================
excite_lock     from the locking line on, so that the priming line copies it into the templates; 250 LSB in the
                first part and 800 LSB in the second
excite_primed   from the third line after the lock, after both banks are primed; 800 LSB in both parts
==============  ==================================================================================================

On release 1.1's and 1.2's RTL both runs fail at LISTEN_MIXERS 1 and 6: excite_lock hops at the first decision in both
parts (score in use 5,245 against 38 at M = 1 in the first part), with lane 0's first in-use entries 1,177, 84 and 28,
the priming copy fading; excite_primed hops in its first part, with entries from 17 to 81 from the part at twice the
sense frequency. On release 1.3 both pass at both mixer counts, with in-use entries of 0 to 2 and the in-use mean at
0.42 to 0.54 against noise alone. ``make lp-excite`` builds the bench at LISTEN_MIXERS 1 and 6 and runs both.

The settle time lengthens the runs that wait for full histories. The hop run's ready wait, and the first decision of
the steady and detect runs, now add 2^(LEARN_SHIFT + 5) + 1 lines for settling and place the first in-use window of
the candidate in use after it; their checks are unchanged. The difference run settles before its windows of candidate
0: its first part runs at LEARN_SHIFT 0, and its second takes both 32-line windows in one settled period at
LEARN_SHIFT 4, where every lane's entry saturates at 2147475456. It fails if a part gives candidate 0 no entry. The
twelve runs took 81 s in all in the sign-off run of release 1.3, against the command's aim of 40 s; its gate and
mutant checks, which repeat them, ended 30 and 35 minutes into that run, at 8 jobs.

The sign-off command's bench keeps its twelve runs: the two excitation runs take about 17 s each at the reset values,
which their first decision needs, against 40 s that the command allows all runs together, since gates and mutants
repeat them. ``make lp-excite`` runs them at LISTEN_MIXERS 1 and 6 in CI and in release 1.3's own checks, and ``make
lp-excite-fault`` builds the bench from copies of release 1.3's sources with the pair offset taken out
(``eco/faults/inuse_no_offset.patch``) or the settling taken out (``eco/faults/inuse_no_settling.patch``) and needs
excite_primed and excite_lock to hop on them; both hop in their first part. The sign-off configuration's fault puts
release 1.0's decision into release 1.3's copy of the hop controller (``eco/faults/decision_release_1_0_lp.patch``),
which must fail ``bench:run/test=steady``.

11.3 What is not covered
------------------------

No run changes LEARN_SHIFT or the step of the candidate in use with HOP_EN set, has smp_valid gaps under a steady
excitation, or drives the excitation at amplitudes where the spurs of the 8-bit exc_phase make the block hop
(section 4.8); the review's model covers these (review rows N1 to N9). The sign-off bench runs the design at
LISTEN_MIXERS 1 only.
