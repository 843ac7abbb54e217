.. ----------------------------------------------------------------
.. design_review.rst   Findings of the plan reviews and their cover
.. ----------------------------------------------------------------

==========================
Deyang-TFE plan review
==========================

Two reviews of the plan worked concrete cases through it. Each row below is a fault that a case showed, with the
fix that the plan and the specification now carry and the test or run that must show it. A row whose test does not
pass yet says so in its last column, and stays open until it does.

1. First review
===============

The findings of the first review are given in the following table.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
R1    serious   The bank select was loaded at the edge at which the macro   The read control is combinational from the  bench: every run compares each residual
                latches the slot-0 read, so the first pair of every line    pin registers in cycle 1 and latched by     through the model, which reads the bank of
                read the template of the line before.                       the macro at edge 2. A transport register,  every slot 0; RTL latency assertions;
                                                                            if needed, goes on sample and line sync     placed timing of the read-control path
                                                                            together.
R2    serious   The sense oscillator hopped at position 0 while lane l      A hop takes effect at the frame start in    bench ``+test=hop``: every header against
                closes at 16l, so lane 7 mixed 7 of 32 slots at the new     every lane, and the windows of lanes 1 to   the model, straddle flag on lanes 1 to 7
                frequency without a flag.                                   7 that span it carry a straddle flag.
R3    serious   The in-use candidate is the loudest because of its own      The in-use candidate is left out of the     bench ``+test=hop``: steady excitation for
                excitation, so the controller hopped away and back every    ranking, and its noise is the power of the  several frames without a hop, then a tone
                frame.                                                      difference of consecutive windows. A hop    at the sense frequency and one hop. Open:
                                                                            needs a margin and a full history of 10     a steady phase 400 lines longer still
                                                                            entries for every usable candidate.         hopped once (section 3)
R4    serious   A frame that is not a whole number of windows ends with a   Windows restart at every frame start,       bench ``+test=windows``: a frame length
                short window that looks 20% weaker.                         headers carry the line count, and a short   that leaves a short window
                                                                            listen window is not written to history.
R5    serious   A virus that alternates sign only by position repeats each  The virus flips sign with the position and  bench ``+test=virus`` prints its mean
                line and is learned away within about 100 lines.            with the line, and prints its mean          absolute residual; power ratio of the
                                                                            absolute residual.                          virus to the workload, at least 1.4
R6    serious   Metal5 runs parallel to the Metal1 rails and to the         TopMetal1 straps cross the rails and each   grid and macros checks of sign-off,
                rotated macros' supply bars, so straps on it connect to     macro column's supply bands by via stacks.  check_power_grid in the flow, IR run on
                almost nothing.                                                                                         the virus
R7    serious   The gather, learner and demodulator with 2,048              The accumulator banks sit north of the      floorplan region report (no region above
                accumulator flops filled the space between a pair's         template columns. Each region's cell area   65%), placement congestion map
                template columns to 64 to 83%.                              is reported against its free area.
R8    serious   Unbounded windows let the 32-bit and 36-bit sums wrap.      Windows are 1 to 32 lines, and the sums     bench ``+test=windows``: 32-line windows at
                                                                            are sized for 32 lines at full scale.       full scale and in phase
R9    serious   BIST entry broke the macros' rule of no access around a     The sequencer keeps every enable low for    bench ``+test=bist`` from the register and
                change of the BIST enable, and the learner read the March   one cycle on each side of each change,      the pin in mid-traffic; gate-level run with
                background as templates.                                    results are suppressed, and BIST clears     a forced bit error in each macro kind
                                                                                                                        (``make bist-gate``, passes on run r04)
                                                                            the primed flags.
R10   serious   The macros start unknown, so templates, results and the     Per-bank primed flags, cleared by reset     four-state reset simulation (``make
                hop choice stayed unknown.                                  and BIST. An unprimed bank reads as zero.   xcheck``); sign-off gatesim from three
                                                                            No hop until every candidate has an entry.  random starts and all ones (run r04)
R11   serious   An asynchronous reset of one domain changed its flops in    Both edges of each reset are synchronized,  bench ``+test=resets``: each reset alone
                the middle of the other domain's cycle.                     so all flops change at a clock edge. Each   and together at its minimum length, at
                                                                            port refuses transfers only while its own   each cycle of a transfer between the
                                                                            domain is in reset, and core resources      clocks, and an access in the first cycle
                                                                            answer SLVERR during a core reset.          after each reset
R12   minor     The early macro clock was bounded by the wrong margin.      The offset is bounded by the macros' input  sign-off slack at all corners with the
                                                                            setup and the fast-corner hold of their     macros 0.41 to 0.60 ns ahead at the slow
                                                                                                                        corner, met (run r04)
                                                                            capture flops.
R13   minor     bist_done and bist_fail were timed on the test clock,       They are timed on clk_core.                 ``signoff run --early``; bist-mode slack
                which runs only in shift mode.                                                                          of sign-off, met (run r04)
R14   minor     Reset synchronizers on a scan chain could reset a domain    Test mode bypasses the synchronizers.       scan shift simulation through every chain
                in mid-shift.                                                                                           in test mode (``make scan-shift``,
                                                                                                                        passes on run r04)
R15   minor     Five mixers do not divide 24 candidates into whole scans.   A round-robin base with a write pointer     model schedule test at every mixer count
                                                                            and a valid count per candidate.            from 1 to 6
====  ========  ==========================================================  ==========================================  ==============================================

2. Second review
================

The second review worked six further cases through the plan. Each held for the plan as it then stood, and each has
been settled in the specification before the RTL was written. Their findings are given in the following table.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
S1    serious   No port told the excitation source that the sense           exc_phase carries the sense phase four      bench ``+test=hop``: the panel is excited
                frequency had hopped, so the panel stayed excited at the    cycles late and exc_hop marks a hop, so     from exc_phase, and exc_hop is checked at
                old frequency and every touch was lost.                     the excitation follows at the same frame    the hop
                                                                            start.
S2    serious   Consecutive measurements of the in-use candidate used a     The mixer that measures the in-use          bench ``+test=hop``: no hop over several
                listen phase that restarted with every window, so the       candidate takes the running sense           frames of steady excitation
                difference held 2.85 times the excitation's power and the   oscillator, and each lane keeps the
                block hopped every frame.                                   previous sums for the difference.
S3    serious   A dropped sense word shifted every later channel, and the   Bit 63 marks a header and every sense       bench ``+test=egress``: long backpressure
                header that reported the loss was read as touch data.       word carries its channel number, with I     with overflow, every delivered word
                                                                            and Q scaled to 28 bits.                    matched and every dropped field checked
S4    serious   A candidate at a multiple of the line rate is learned away  Candidates within 2^(15-k) steps of a       bench ``+test=hop``: a quiet candidate at
                by the template learner, ranks quietest, and then loses     multiple of the line rate are never         a multiple of the line rate is not chosen
                every touch once chosen.                                    chosen.
S5    serious   An asynchronous reset assertion changed flops that feed     Reset assertion is synchronized as well as  bench ``+test=resets``: each reset
                the running domain within its setup window, and static      release, so every flop changes at a clock   asserted at each cycle of a transfer
                timing did not see it.                                      edge and every path is timed.               between the clocks
S6    serious   A short line after priming left words of the other bank     Each bank is primed only by a line that     bench ``+test=linesync``: a short line
                unwritten, which the next line read as valid templates.     reached position 511, and an unprimed bank  after priming, with invalid headers until
                                                                            reads as zero with the results invalid.     the bank is filled
====  ========  ==========================================================  ==========================================  ==============================================

3. Findings of the testbench
============================

The bench found the following weaknesses after the reviews. They are kept here with their state.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
T1    serious   With one mixer per lane the block hopped during steady      A hop now needs a full history of 10        bench ``+test=hop``: 75 decisions on full
                excitation at the first decision, when every candidate      entries for every usable candidate and for  histories in the steady phase, none hops
                had one entry and the templates were still settling from    the one in use.
                the priming line.
T2    minor     Each score is the largest of 80 noisy entries, so a single  Release 1.1 sums 40 terms and scales the    closed in release 1.1: bench +test=steady, no
                large entry sets it. With strong AFE noise and a margin     in-use score (section 4.8), as the review   hop at HOP_MARGIN 3, 2 and 1, failing on
                of 8, a steady phase can still hop after many decisions.    of section 4 below worked out. A known      release 1.0; make eco-hop-noise, no false hop
                                                                            weakness of release 1.0.                    at margins 2 and 3 over 16 seeds of 2,000
                                                                                                                        decisions
====  ========  ==========================================================  ==========================================  ==============================================

4. Review of the hop decision change
=====================================

Release 1.1 changes the hop decision, as a functional ECO on release 1.0's layout. The plan of the change was read
against the requirements, the released project and the sign-off command's documentation, and its findings are given
in the following table.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
E1    serious   Legalizing the new cells and the stock routed repair move   Every start cell is locked through each     sign-off frozen on the ECO: pins, pin order,
                start cells and add clk_cfg balancing cells, which fail     legalization and marked dont-touch through  outline, placement and clock tree pass, with
                the frozen placement and clock-tree items.                  each repair, and the ECO stage never        only the generated list of removed and added
                                                                            balances clk_cfg.                           cells excepted
E2    serious   A new field in reserved bits of CTRL with a non-zero reset  No field is added: the new rule is the      bench +test=steady and +test=detect write CTRL
                value is overwritten by release 1.0 software's whole-word   only rule, so software written for 1.0      and HOP_MARGIN as whole words and get the new
                writes.                                                     gets it with no write at all.               behaviour
E3    serious   The in-use entry carries twice the noise power of the       The best score is doubled against the       bench +test=steady at HOP_MARGIN 3, 2 and 1
                others, so a hop follows on most decisions at HOP_MARGIN 1  in-use score (section 4.8), and the score   with no hop, failing on release 1.0 at margin
                and the reset value keeps only a factor of 2.               is a sum of 40 terms instead of the         2; make eco-hop-noise over 16 seeds
                                                                            largest.
E4    serious   A fault with fails = bench is caught by any failing run,    The fault reverts only the decision logic   sign-off faults on the ECO
                so it shows nothing about the steady case.                  in the ECO's copy and names
                                                                            bench:run/test=steady; the noise has its
                                                                            own generator and seed.
E5    serious   About 5,000 um2 is left under the utilization bound, which  Budget set at 5,000 um2 net; the pair       synthesis of the patched copy (hop controller
                a new rule can exceed.                                      maximum stage and one tag stage go (46      alone 74,226 against 73,023 um2 before scan,
                                                                            registers fewer), and only cones whose      4,895 against 4,690 cells, 711 against 752
                                                                            function changed are replaced.              registers); layout +2,435 um2, 68.94% against
                                                                                                                        69.0% in make check-layout
====  ========  ==========================================================  ==========================================  ==============================================

The change itself, with the specification's text and a first draft of the RTL and the model, was then read against
the requirements and the rest of the specification, covering ordinary operation, limits and mode changes, the width
of every sum and product, and the area budget. The draft already existed when the reading began, and the fix of H1
went into the RTL and the model before the layout of release 1.1 was made. Its findings are given in the following table. The ready rule, the
clearing of the in-use history, a line start, BIST or core reset in the middle of a pass, ties and full-scale entries
at HOP_MARGIN 7 were found sound.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
H1    serious   Stored powers are rounded down, so at low noise the halved  Each score starts at 20, half a step for    scripts/hop_rounding.py (runs/r11): no hop at
                in-use difference reads louder than the others: at 20 LSB   each of its 40 terms (section 4.8).         margins 2 and 3, at most 2 in 4,000 at margin
                rms the first draft hopped on 78% of decisions at margin                                                1, for mean entries of 0.14 to 100; bench
                2, where release 1.0 hopped on 16%.                                                                     +test=steady
H2    serious   The hop run of release 1.0 was sized for the largest        The hop run's tones change (350 on the      bench +test=hop passes on the ECO and on
                entry: on the sum rule its tone did not hop within the      sense candidate, 30 on candidate 12); its   release 1.0
                run.                                                        checks stay as they were.
H3    minor     The specification did not say what each margin means under  Section 4.8 gives the threshold, says that  review of the text; scripts/hop_statistics.py
                the new rule, and its statistics assume 23 competitors      margins 0 and 1 are not for steady use,
                where 18 compete at the reset steps.                        and names the 18.
H4    minor     A change of LISTEN_LINES, or smp_valid gaps that differ     Stated in section 4.6 with what software    open: no bench run changes LISTEN_LINES with
                between two in-use windows, leaves excitation in the next   does; no logic change, because the ECO      HOP_EN set
                in-use entry, which hops at any margin. Also in release     stays inside the hop controller.
                1.0.
H5    minor     No run reaches the new widths (38-bit scores, 46-bit        none yet.                                   open: a unit check of the comparison at full
                product, a shift of 8) or equal sides of the comparison.                                                scale is not written
H6    minor     The documents mixed the two releases.                       The specification opens with the release    review of the text
                                                                            it describes and gives release 1.0's rule
                                                                            only beside the new one; T2 below is
                                                                            closed.
H7    note      The margin copy and the compare register run on the free    Kept: the copy cut the path from the        sign-off slack on the ECO
                clock, and the 46-bit comparison could be done in 38 bits.  register file that failed by 1.5 ns in the
                                                                            first layout; four flops on the free clock
                                                                            cost little.
H8    note      A write for a frame does not stop the hop decided in the    Stated in section 8.                        review of the text
                line before it. Also in release 1.0.
H9    note      A candidate that is masked or excluded while in use stays   Stated in section 4.8.                      review of the text
                in use. Also in release 1.0.
====  ========  ==========================================================  ==========================================  ==============================================

5. Review of the clock network change
=====================================

Release 1.2 lays out release 1.1's netlist again with a planned clock tree. The plan of the release was read
against the requirements, the released project and the sign-off command's documentation before the layout flow was
changed, and its findings, L1 to L4, are given in the following table.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
L1    serious   A tree option in FLOW_CTS_OPTIONS, which release 1.0's      Release 1.2 has its own variables and       make release-defs and its fault, in CI and
                clock stage reads and no stamp covered, changes release     stage files, the clock stage's stamp takes  make signoff ahead of release 1.2's frozen
                1.0's layout only in a clean checkout, and moves release    FLOW_CTS_OPTIONS in, and an own check       check; run r12 rebuilt 5311168f and 5d35b675
                1.1's ECO and release 1.2's frozen start unseen.            compares both earlier final DEFs with       into an empty build folder
                                                                            their committed sums.
L2    serious   The virus opens every gate, so its clock power cannot tell  Each gate's open share in the workload is   make lp-clock-power on both activities (t3
                load ahead of a gate from load behind it, and a gate moved  measured, every tree is judged on both      moved every gate and lost on both); the power
                to its flops can raise the workload while the virus falls.  activities, and a gate moves only where     ratio's workload of both releases, 155.98 and
                                                                            the workload gains too.                     148.41 mW (run r12)
L3    serious   The datasheet allows the chip 80 ps late and 215 ps early   The allowance is a skew term of release     the sign-off slack of release 1.2 in func and
                clk_cfg skew from the hold slack of release 1.0; a new      1.2's mode constraints (inter-clock         bist at every corner with the term; the
                tree with only the 20 ps floor can leave less, and a chip   uncertainty), so the command times it.      transfer slacks of C14 allow 185 ps late
                built to the datasheet fails hold.                                                                      and 390 ps early
L4    serious   Hold is repaired on routed wires only where it fails, so a  Release 1.2's routed hold margin is set at  sign-off hold slack, +0.066 ns; 1,724 hold
                new trunk can end at +5 ps, and a higher margin pads some   the floor, and each tree is judged with     buffers against 1,235 in layout C14 (run r12);
                1,000 buffers.                                              its hold buffers.                           make check-layout with the 68.5% bound (67.7%)
====  ========  ==========================================================  ==========================================  ==============================================

The plan of section 10 of the design plan, with the first trials of its budget, was then read afresh against the
requirements, the budget and the flow's files, and its findings are given in the following table.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
L5    serious   The budget's best tree (t2) reads 63.7 mW at sign-off       Further trials with a cause each (t9 to     sign-off goal clock_power_mw, 61.42 mW on
                against 61.8 mW, and its workload saving of 6.6 mW is 4.2%  t13, C1 to C15, run r12), recorded as       layout C14, whose workload is 5.14% below
                against 5%.                                                 attempts where they fail.                   release 1.1's (make lp-workload-saving); the
                                                                                                                        first layout, C2, read 61.65 mW and 4.85%
L6    minor     The estimate was calibrated on release 1.0's tree alone,    Each step is read again on the routed       the calibration table of run r12: sign-off
                and the steps to the own extraction and to sign-off differ  trees.                                      against the estimate 0.950, 0.943 and 0.939 on
                between trees.                                                                                          three trees
L7    serious   The macros' advance came out 0.335 to 0.999 ns at the       The tap search takes the nearest node       clock stage log; make check-clocks: 0.404 to
                clock stage, with a warning only: the search accepted far   within reach and a window of the target,    0.679 ns at the slow corner on routed wires
                nodes within a 0.4 ns window, and a far node's wire breaks  measures each tap's delay as it stands and  (run r12)
                the delay that the target allowed for.                      takes it again for up to four rounds; the
                                                                            stage fails outside 0.3 to 0.9 ns.
L8    serious   The flow's stand-in for the shift strobe holds the AXI      Release 1.2's flow constraints take the     partly: 24 of the 41 cfg outputs of C14 carry
                outputs against clk_core, and the clk_cfg skew term made    early allowance back with a minimum output  a hold cell (C2: 40, release 1.1: one). Trial
                it a 0.265 ns hold check, padding 41 outputs that sign-off  delay of +0.215 ns (layout C14), where C2   C15 took the 0.0 ns away first and left 24
                never checks with that skew.                                had -0.215 ns. Open: the common file's      padded again, whose clk_cfg registers are
                                                                            0.0 ns on the same clock stays beside it,   clocked about 0.1 ns before the clk_core mean
                                                                            since with -add_delay the timer keeps both  at the fast corner; it overflowed one tile
                                                                            and checks the worse, so the check stays    edge and was not released (run r12)
                                                                            at 0.265 ns.
L9    serious   The flow read hold 7 ps better than sign-off in release     The routed hold margin is 30 ps.            sign-off hold slack at the fast corner (run
                1.0, so a routed margin of 20 ps leaves about 13 ps.                                                    r12)
L10   serious   Utilization has little room: the first routed trial came    Clock and hold buffer areas are in the      make check-layout on release 1.2: 67.7% (C14;
                to 68.4% against 68.5%, with 1,750 hold buffers (17,324     budget; the utilization check of release    C2: 67.9%); trials C3 and C12 reached 68.5%
                um2).                                                       1.2 holds 68.5%.                            and were rejected
L11   minor     The trial table gave no hold buffers, area or slack, and    The table of run r12 gives them for the     run r12 for C2 to C6; the logs of t0 to t13
                the stage's power log was not kept by trial.                routed trials, each from its own log.       and C1 were lost with an earlier machine's
                                                                                                                        build folder, as run r12 says
L12   minor     The routed clock slew read 124 ps at typical against the    The margin is recorded for every routed     sign-off clocks, clock_slew_ps (run r12)
                command's 150 ps, with no check of its own.                 trial, and the sign-off clocks check holds
                                                                            the bound.
L13   minor     Insertion rose from 1.91 to about 2.1 to 2.26 ns at the     Insertion, skew and the clk_cfg offset by   make clock-measure on release 1.2; section
                slow corner, and the clk_cfg root takes more delay cells,   corner are given beside release 1.1's.      10.3 of the design plan and the integration
                without figures in the plan.                                                                            datasheet, section 13
L14   minor     The plan left out the trunk over the macro columns, the     Section 10 gives them, and the figures      review of the text
                buffer sizes by level, the tree builder's default rule and  were corrected.
                the macros' floor under insertion, and misstated the
                gates' distance to their flops.
L15   serious   The clk_cfg balance keeps a coarse delay cell while it      Release 1.2's stages read their own         clock stage log and make check-clocks on C14:
                lowers the worse corner's offset, even where it makes a     balance (flow/lp_setup.tcl): a cell of any  +0.035 ns slow and -0.030 ns fast on routed
                corner late; no later cell can take delay back, and C2's    kind but the finest stays only while both   wires (run r12)
                root ended 0.211 ns late at the slow corner, 0.174 ns on    corners stay early or on time.
                routed wires against the check's 0.19 ns.
L16   minor     The tree builder drives 444 of 3,298 leaves with a 4 to     Leaf drivers go one size down in the first  135 drivers in C14; clock power 0.45 mW lower
                16 times buffer over leaves no wider than the rest; taken   round of the routed repair, within the      on the flow's extraction, setup and hold as
                down at the clock stage, the repair on estimates lost the   tree's slew aim and 20 ps of arrival        C13's (run r12)
                gain and missed setup (trial C12).                          (flow/lp_eco.tcl).
L17   minor     C10's global route left one track over Metal2's adjusted    Metal2 keeps 60% of its tracks at global    make check-route on C14: no edge over
                capacity on three to four edges beside the cfg_wdata pins   route in release 1.2; the picture reads     capacity; runs/r12/congestion.png
                while detailed routing ended clean, and the congestion      the layout's own settings (lp-images).
                picture read release 1.0's adjustments for every
                release.
====  ========  ==========================================================  ==========================================  ==============================================

6. Review of the in-use noise measurement
=========================================

Release 1.3 changes how the candidate in use is measured (sections 4.6 and 4.8 of the interface specification), to
mend two faults under a steady excitation: the priming line copied the excitation into the templates, and the
in-use entries measured that copy fading, and a real excitation left a part at twice the sense frequency whose sum
depended on the phase at each window's start. The proposal was read against the requirements and the specification
alone and worked through with a numerical model of sections 4.3 to 4.8, while a first draft of the RTL was written
beside it. The choice of the pair distance and the settling rule were amended after its findings (N2 to N6), and a
second pass worked the amended rule again and found N9, whose fix went into the RTL and the model before the
layout of release 1.3. The findings are given in the following table.

====  ========  ==========================================================  ==========================================  ==============================================
id    severity  failing case                                                fix                                         covered by
====  ========  ==========================================================  ==========================================  ==============================================
N1    serious   The excitation follows the 8-bit exc_phase, whose phase     None in the block: exc_phase is a port of   open as a limit: model runs of the review, one
                steps put spurs beside the sense frequency that move        fixed width. Section 4.8 gives the limit,   noise seed each; bench +test=excite_lock and
                against it from window to window. At 800 LSB in 8-line      found on the amended rule: no hop up to     +test=excite_primed at 250 and 800 LSB in
                windows against 20 LSB rms of white noise the in-use        800 LSB in 4-line windows and up to 600     4-line windows at LISTEN_MIXERS 1 and 6
                entries read 4.7 to 5.9 where noise alone gives 0.39, and   LSB in 8-line windows, hops from 1,000 and
                the block hopped on up to two thirds of its decisions; at   700 LSB.
                2047 LSB it hopped even in the reset 4-line windows.
N2    serious   The offset reference also takes noise at odd multiples of   D is chosen for the largest share at the    open as a limit: second pass of the review
                160 MHz / 2D on either side of f. With candidate 0 in use   candidate's own frequency. Sections 4.6
                (D = 256) and M = 4, an interferer of 10 LSB 3.7 kHz        and 4.8 give the side lines and the level
                beside f plus 312.5 kHz read 5.4 where the rule of          that hops: 7 LSB at M = 4, 10 at M = 6 and
                releases 1.1 and 1.2 read 0.42, and the block hopped on     12 to 20 at M = 1, where the earlier rule
                every decision.                                             held to 30 LSB.
N3    serious   A change of LEARN_SHIFT restarts the learning transient     A change of LEARN_SHIFT, LISTEN_LINES or    second pass: LEARN_SHIFT 5 to 2 and 2 to 5 and
                without clearing the count: after LEARN_SHIFT 5 to 2 one    the step also clears the count, and the     LISTEN_LINES 3 to 1 give noise-only settled
                in-use pair sum read 1,798 against 1 to 3 before, and the   window that such a frame start opens is     entries; bench +test=difference changes both
                block hopped at margins up to 5.                            unsettled. This covers the LISTEN_LINES
                                                                            case of row H4 in release 1.3.
N4    minor     Early line starts count: 1,100 one-sample lines filled the  A line start with a line-sync error clears  second pass: the same burst gives noise-only
                count of 1,024 after two lines of learning, and the next    the count.                                  settled entries
                entries read up to 1.6 x 10^5.
N5    minor     The count's edges were not defined: which line starts       Section 4.6 defines the clearing cycles,    bench: every run compares each SPECTRUM read
                count, which LEARN_SHIFT sets the limit, and whether the    the count before the window's first cycle   and each hop with the model
                window's first cycle is included.                           and the LEARN_SHIFT before a frame start's
                                                                            shadow copy. The model follows the RTL
                                                                            cycle by cycle.
N6    minor     The in-use sums take only sin^2(2 pi D step / 2^24) of      D is chosen for the largest share, which    second pass: a rise of F reads as 1 + (F - 1)
                noise at their own frequency, so a narrowband rise reads    is then 0.75 or more outside 104 kHz of a   times the share, within 2.5%
                lower, down to half at some steps under the first choice    multiple of 5 MHz and 0.904 or more at the
                of D.                                                       reset steps. Section 4.8 gives the
                                                                            detection at 0.75.
N7    minor     Within 78 kHz of 0 or of 5 MHz the share falls towards 0,   Stated in section 4.6.                      review of the text
                so the candidate in use is nearly deaf there.
N8    minor     The proposal gave 1 to 8 lines a window, the register       Each line is self-contained, so the rule    review of the text
                allows 1 to 32.                                             holds for every LISTEN_LINES; the text
                                                                            gives no limit.
N9    serious   Found by the second pass: the amended rule cleared the      Whatever clears the count also drops the    second pass: all these cases noise-only with
                count but kept the previous sums, so where the count is     previous sums of the candidate in use.      the fix; bench +test=difference
                reached before the next in-use window (24 / M x
                (LISTEN_LINES + 1) lines over 2^(k+4)) the first settled
                entry spans the change: 10,099 after LEARN_SHIFT 5 to 2 in
                8-line windows, 2.4 x 10^5 to 2.9 x 10^5 after
                LISTEN_LINES 3 to 1 at LEARN_SHIFT 0, each of which hops.
====  ========  ==========================================================  ==========================================  ==============================================

The reading found no fault in these cases: a steady excitation of 250 LSB at every usable reset candidate in windows
of 1, 4 and 8 lines with M = 1 and 6 (no hop in about 15,000 decisions, where the earlier rule hopped at every
decision for candidates 0, 3, 4 and 8), 800 LSB in 1 and 4-line windows, priming at LEARN_SHIFT 0, 5 and 7 with a
full-scale excitation (the first ten settled entries 0, against 3,928 to 213,825 without settling), a hop between
three steps, an interferer locked to a side line, and a candidate in use in an excluded band, which hops away under
both rules. smp_valid gaps, M = 5 and lanes with different excitation were not worked.
