.. ----------------------------------------------------------------
.. interface.rst   Ports, registers and result words of Deyang-TFE
.. ----------------------------------------------------------------

===================================
Deyang-TFE interface specification
===================================

Deyang-TFE takes eight 12-bit samples per clk_core cycle from the AFE, removes the display noise that repeats with
every display line, demodulates each of the 128 receive channels at the sense frequency, measures noise at 24
candidate frequencies, and moves the sense frequency to a quieter candidate at a frame boundary. This document gives
everything that is seen at the ports and in the registers, to the cycle where the ports allow it. The plan gives the
implementation.

This edition describes release 1.1. Release 1.1 differs from release 1.0 only in the hop decision: the score and the
hop condition of section 4.8, where the table and the text give release 1.0's rule beside it. Ports, registers,
result words and all other behaviour are the same in both releases.

1. Conventions
==============

A cycle is one period of clk_core. The cycle in which a value is presented at a port is the cycle whose closing
rising edge samples it. Samples are 12-bit two's complement numbers. All arithmetic below is exact integer
arithmetic on two's complement values. ``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
``sat(x, n)`` clamps x to the range from -(2^(n-1) - 1) to 2^(n-1) - 1.

The parameter LISTEN_MIXERS (written M below) is the number of listen mixers per lane, from 1 to 6. The delivered
netlist is built with the value given in the plan.

2. Ports
========

2.1 Port list
-------------

The ports are listed in the following table. Every clk_core input is sampled at a rising edge of clk_core and every
clk_core output changes only just after one.

=================  ======  ======  ========  =======================================================
port               dir     width   clock     function
=================  ======  ======  ========  =======================================================
clk_core           in      1                 main clock, 160 MHz
clk_cfg            in      1                 register clock, 80 MHz, clk_core divided by two
rst_core_n         in      1       async     reset of the clk_core domain, active low
rst_cfg_n          in      1       async     reset of the clk_cfg domain, active low
tcon_line          in      1       clk_core  line start from the display timing controller
tcon_frame         in      1       clk_core  frame start, qualified by tcon_line
smp_valid          in      1       clk_core  the eight samples of this cycle are valid
smp_data           in      96      clk_core  lane l sample in bits 12l+11 to 12l
res_valid          out     1       clk_core  result word valid
res_ready          in      1       clk_core  touch processor accepts the word
res_data           out     64      clk_core  result word (section 6)
exc_phase          out     8       clk_core  sense oscillator phase for the excitation driver
exc_hop            out     1       clk_core  one-cycle pulse, the sense frequency has changed
cfg_aw*, cfg_w*    in/out          clk_cfg   AXI4-Lite write channels, 12-bit address, 32-bit data
cfg_b*             in/out          clk_cfg   AXI4-Lite write response
cfg_ar*, cfg_r*    in/out          clk_cfg   AXI4-Lite read channels
bist_start         in      1       async     memory BIST start, rising edge
bist_done          out     1       clk_core  memory BIST finished, held until the next start
bist_fail          out     1       clk_core  memory BIST found an error, held until the next start
test_mode          in      1       static    scan test mode, reset synchronizers bypassed
scan_en            in      1       clk_test  scan shift enable
scan_in            in      16      clk_test  scan chain inputs
scan_out           out     16      clk_test  scan chain outputs
=================  ======  ======  ========  =======================================================

The AXI4-Lite ports are cfg_awvalid, cfg_awready, cfg_awaddr[11:0], cfg_wvalid, cfg_wready, cfg_wdata[31:0],
cfg_wstrb[3:0], cfg_bvalid, cfg_bready, cfg_bresp[1:0], cfg_arvalid, cfg_arready, cfg_araddr[11:0], cfg_rvalid,
cfg_rready, cfg_rdata[31:0] and cfg_rresp[1:0]. AWPROT and ARPROT are not implemented.

2.2 Clocks
----------

clk_cfg is made from clk_core by the chip's clock generator, with the rising edges of clk_cfg aligned to every second
rising edge of clk_core at the pins. The two clocks are timed together, and every transfer between them is
synchronous. In scan shift the tester's 25 MHz clock drives both clock pins. There is no asynchronous clock.

2.3 Port timing
---------------

The budgets count from the mean clock arrival at the registers. They are given in the following table.

===========================  ==============  ===============
ports                        input delay     output delay
===========================  ==============  ===============
smp_valid, smp_data          2.5 ns
tcon_line, tcon_frame        2.8 ns
res_ready                    3.1 ns
res_valid, res_data                          3.1 ns
exc_phase, exc_hop                           3.1 ns
cfg_* (clk_cfg)              5.6 ns          5.6 ns
scan_in, scan_out (shift)    16 ns           16 ns
===========================  ==============  ===============

bist_done and bist_fail are static outputs, timed on clk_core. bist_start, rst_core_n and rst_cfg_n are
asynchronous and pass through two-stage synchronizers. test_mode is static. bist_start is compared with its previous
synchronized sample, so it must stay high and then low for at least 2 clk_core cycles (12.5 ns) each.

3. Resets
=========

3.1 Each domain alone
---------------------

Each reset pin can be asserted and released at any time, without regard to the clocks. Both edges pass through a
two-stage synchronizer of the pin's own clock. A domain is in reset from the second rising edge of its clock after its
reset pin falls until the second rising edge after the pin rises. All flops of a domain change together, at a clock
edge, so that the other domain never sees a change in the middle of its cycle.

A reset of one domain alone clears that domain and leaves the other running. The effects are given in the following
table, in which E and R are the clk_cfg edges at which the clk_cfg domain enters and leaves reset, and E + n is the
nth clk_core edge after E.

===============  ================================================================================================
reset            effect
===============  ================================================================================================
rst_core_n       res_valid is low and the result queue is emptied. Samples, tcon_line and tcon_frame are ignored.
                 The line tracker loses lock, all windows, templates' primed flags, spectrum history counts,
                 counters and the BIST state are cleared, and bist_done and bist_fail go low. A BIST in progress is
                 abandoned. An AXI4-Lite access to a clk_core resource (the spectrum window and BIST_CTRL) completes
                 with SLVERR and has no effect, and so does one that is waiting for the core when the reset begins.
                 The configuration registers keep their values.
rst_cfg_n        cfg_awready, cfg_wready and cfg_arready are low, cfg_bvalid and cfg_rvalid are low, and every
                 register returns to its reset value. An access in progress is abandoned without a response, but a
                 BIST_CTRL write that took effect at a clk_cfg edge before E still starts BIST. The clk_core domain
                 runs on. It takes a shadow load due at clk_core edge E + 1, which copies the reset values, and none
                 due at edges E + 2 to R + 1. The reset itself generates no BIST start request.
===============  ================================================================================================

In test mode the synchronizers are bypassed, so that the reset pins reach the flops directly. The tester holds both
reset pins high during a shift, so a shift never resets a domain.

3.2 Minimum length
------------------

rst_core_n must be held low for at least 8 clk_core cycles and rst_cfg_n for at least 4 clk_cfg cycles (50 ns each).
This covers the two synchronizer stages, one cycle in reset, and one clk_cfg edge at which the other domain sees the
reset. Both resets may be asserted together, in either order and overlapping in any way.

3.3 First cycle after reset
---------------------------

A port accepts a transfer in the first cycle after its domain leaves reset. The first AXI4-Lite handshake can
complete at the first clk_cfg edge after the domain leaves reset. The core ignores samples until it sees tcon_line.

4. Sample stream
================

4.1 Line tracker
----------------

Each lane serves 16 channels, and one sample of a lane arrives in every cycle. The sample of each cycle has a
position from 0 to 511 in its line. Channel c of slot s arrives at position 16s + c, so a line is 32 slots of 16
channels. After core reset the tracker is unlocked and samples are ignored. The first cycle with tcon_line high locks
the tracker. From then on each cycle has a position, and a line start is a cycle of position 0.

The rules for tcon_line are given in the following table. Let p be the position that the cycle would have without a
line start, that is the previous cycle's position plus one, or 0 after position 511.

=============================  =============================================================================
case                           outcome
=============================  =============================================================================
tcon_line high, p = 0          line start, on time
tcon_line high, p not 0        line start at position 0 (early); LINE_EARLY counts one, the ended line is short
tcon_line low, p = 0           line start at position 0 by the tracker's own count (missing); LINE_MISSING counts one
tcon_line high twice in a row  the second one is early, and the line in between had one sample
late tcon_line                 seen as a missing line start followed by an early one
tcon_frame high                frame start, if tcon_line is high in the same cycle; ignored otherwise
=============================  =============================================================================

A line-sync error is an early or a missing line start. The line start that locks the tracker is neither. Both
counters stop at 65535 and are cleared only by core reset.

4.2 Valid samples
-----------------

smp_valid qualifies all eight samples of its cycle. A sample with smp_valid low still has its position, but it is not
learned, not accumulated, and not counted in a header. Its channel's template is carried over unchanged.

4.3 Template learner
--------------------

Each lane keeps, for every channel c and slot s, a 16-bit template T in 12.4 fixed point, in one of two banks. In each
line one bank is read and the other written, and the roles swap at every line start. The first line after core reset
reads bank 1 and writes bank 0, the next reads bank 0 and writes bank 1, and so on.

Each bank has a primed flag, cleared by core reset and held clear while BIST runs. A bank's flag is set at the line
start that ends a line in which it was the write bank, which reached position 511, and in which no sample was
presented while BIST ran, because such a line has written all its words. A short line does not clear the flag of a
bank that is already primed.

For a sample x at position 16s + c of a line, with T_r the template of (c, s) in the read bank, the learner computes:

=============  ===================================================================================================
quantity       value
=============  ===================================================================================================
T_eff          T_r if the read bank is primed, else 0
residual r     x - ((T_eff + 8) >>> 4), 13 bits, from -4095 to 4095
T_new          T_eff + ((16x - T_eff) >>> k) if the sample is valid and the read bank primed,
               16x if the sample is valid and the read bank not primed, else T_eff
=============  ===================================================================================================

k is LEARN_SHIFT + 1, from 1 to 8. T_new is written to (c, s) of the write bank. The words of a channel pair (2i,
2i+1) are written together, so a pair is written only when both of its samples are in the same line. A sample that
reads an unprimed bank makes its sense window invalid and its listen window incomplete (sections 4.5 and 4.6).

A priming line writes each sample whole, so an excitation that is present while a bank is primed stays in the
templates as a copy that fades by a factor of 1 - 2^-k a line. A hop, a new step or a new k leaves a like remnant of
the old excitation. The in-use noise measurement waits for these to fade (section 4.6).

4.4 Oscillators
---------------

The sense oscillator has a 24-bit phase. Let t0 be the cycle of the line start that locks the tracker. Then phase(t0)
= 0 and phase(t + 1) = phase(t) + step(t) modulo 2^24, where step(t) is CAND_STEP of the candidate in use in cycle t,
as read at the lock or at the latest frame start.
A hop at a frame start in cycle tf changes the candidate in use from cycle tf on, so phase(tf) still follows the old
step and phase(tf + 1) = phase(tf) + the new step. The phase runs on across line and frame starts.

Each listen mixer m (0 to M-1) has its own 24-bit phase, which is 0 for the first sample of each listen window and
then advances by CAND_STEP of the candidate that the mixer measures in that window.

The core reads SENSE_INIT at the lock, CAND_STEP of the candidate in use at the lock and at each frame start, and
CAND_STEP of a listen window's candidates at the window's first line start. Each read is made at the second clk_core
edge after the one that samples that line start, as for the shadow copies, and includes a write that took effect at
an earlier edge (section 7.1). The ranking pass reads a candidate's CAND_STEP in the cycle in which it reads that
candidate's last history entry.

The sine and cosine of a phase use its top 10 bits, i = phase >> 14:

    sin(i) = round(511 x sin(2 pi i / 1024)),  cos(i) = sin((i + 256) mod 1024)

where round() rounds halves away from zero. A sample of cycle t is demodulated with the sense phase of cycle t, and
mixed by listen mixer m with that mixer's phase of cycle t, except where the mixer measures the candidate in use
(section 4.6).

exc_phase shows the top 8 bits of the sense phase four cycles late: exc_phase in cycle t is phase(t - 4) >> 16. The
excitation driver follows exc_phase, adding its own and the AFE's delays, so that the excitation stays coherent with
the demodulation across a hop. exc_hop is high for one cycle, in cycle tf + 4, after a frame start tf at which a hop
took effect. Both are 0 until the tracker locks.

4.5 Sense windows
-----------------

Each channel has 32-bit signed sums I and Q of r x cos and r x sin over its valid samples in a sense window. A sense
window of lane l is bounded by the lane's window starts, which are cycles of position 16l. The lane's line count is
the number of its window starts in the window, its first cycle included. A window closes at the first window start
after its count has reached SENSE_LINES + 1, or at the lane's first window start at or after a frame start. That
window start is then the first cycle of the new window. Each lane's first window begins at its first window start
from the locking line start on, which for lane 0 is the locking line start itself.

Each channel's sums are reported and restarted at the channel's first sample in the new window, which in a line of
full length is at position 16l + c. The sums cannot wrap, because a product is at most 4095 x 511 and a window of 32
lines holds 1024 samples of a channel. A short line that ends before position 16l joins the lane's current line, so
after a line-sync error a channel can hold more samples, and its sums then wrap modulo 2^32.

A window is invalid if one of its samples read an unprimed bank, if it had a line-sync error at any line start after
its first cycle up to and including its closing cycle, or if one of its samples was presented while BIST ran. A window straddles a hop if the
first cycle of a frame at which a hop took effect lies inside it. This happens to lanes 1 to 7, whose window spans the
frame start, while lane 0's window closes exactly there.

4.6 Listen windows and candidate schedule
-----------------------------------------

Listen windows are bounded by line starts, and all lanes share them. The line count of a listen window is the
number of line starts in it, its first cycle included. A listen window closes at the first line start after its count
has reached LISTEN_LINES + 1, or at a frame start, and that line start is the first cycle of the next window. The first
listen window begins at the line start that locks the tracker. Each mixer of a lane sums r x cos and r x sin of its own phase over all valid samples of the lane in the
window, in 36-bit signed sums, which cannot wrap.

A listen window is complete if its line count equals LISTEN_LINES + 1, none of its samples read an unprimed bank, no
line-sync error occurred at any line start after its first cycle up to and including its closing cycle, and none of
its samples was presented while BIST ran. Only complete windows reach the history.

The schedule has a base b, which is 0 after core reset. In a window, mixer m measures candidate (b + m) mod 24. When a
complete window closes, b becomes (b + M) mod 24. A short or incomplete window leaves b unchanged, so its candidates
are measured again. With M = 4 a full scan takes six windows. The schedule of every M is given in the following table.

====  ======================================  ==========================================================
M     windows to measure every candidate      schedule
====  ======================================  ==========================================================
1     24                                      one candidate per window, in order
2     12                                      (0,1), (2,3), ... (22,23)
3     8                                       (0,1,2), ... (21,22,23)
4     6                                       (0..3), ... (20..23)
5     5, with a wrap                          (0..4), (5..9), (10..14), (15..19), (20..23, 0), (1..5), ...
6     4                                       (0..5), ... (18..23)
====  ======================================  ==========================================================

A mixer that measures the candidate in use takes, in place of its own phase, the sense phase of the sample plus an
offset, so that a steady excitation gives the same sums in every such window. With step the sense step of the cycle
(CAND_STEP of the candidate in use) and D = 2^s, the offset is (2D x step + 2^23) mod 2^24 where bit s of the sample's
position is 0, and 0 where it is 1. s is the one of 4 to 8 for which (step x 2^s) mod 2^23 lies nearest to 2^22, the
larger s on a tie. Positions p and p + D of a line hold the same channel, and their sense phases differ by D x step.
An excitation at the sense frequency gives each product a constant part and a part at twice the frequency, and the
offset turns the sign of the second part of each first sample against its partner, so that these parts cancel in
every pair, for any gain and phase of the channel. The constant part of a pair is the same in every window with the
same lines and valid samples. The offset reference keeps unit magnitude, so white noise gives these sums the same
power as any other mixer's. Of noise at the candidate's own frequency they take the share sin^2(2 pi D step / 2^24),
and the rest of their response lies at f + and - odd multiples of 160 MHz / 2D. The choice of s keeps the share at
0.5 or more, except for steps within 2^13 of a multiple of 2^19 (within 78 kHz of 0 or of 5 MHz).

The entries of the candidate in use also wait for the templates to settle. A settle count is cleared in every cycle in
which a bank is not primed, a hop takes effect, the step of the candidate in use changes at the lock or at a frame
start, the shadow copy of LEARN_SHIFT or LISTEN_LINES changes, or a line start has a line-sync error. Whatever clears
the settle count also drops the previous sums (I', Q') of the candidate in use, described below. Each line start that
does not clear the count adds one, up to 2^(k+4), with k from the LEARN_SHIFT in effect before that line start's
shadow copy. A listen window is settled if the count had reached 2^(k+4) before its first cycle and that cycle does
not clear the count. A change of LEARN_SHIFT or LISTEN_LINES taken at a frame start also leaves the window that the
frame start opens unsettled. In 2^(k+4) lines a copy of the excitation fades by about e^-16, below the noise of any
12-bit excitation.

The power of a sum pair (X, Y) is

    P(X, Y) = (sat(X >>> 16, 20)^2 + sat(Y >>> 16, 20)^2) >> 7,

which fits 32 bits. At the close of a complete window, each candidate k measured by mixer m gets the entry P(I, Q) of
each lane, except the candidate in use. For that one, each lane keeps the sums (I', Q') of the previous complete
settled window that measured it. If the closing window is settled and they exist, the entry is P(I - I', Q - Q'),
which cancels the steady excitation, and otherwise no entry is written for it in this window. The sums of a settled
window then become the previous ones, and an unsettled window leaves none. Noise that is independent from window to
window enters such an entry from both windows, with twice the power that it gives an entry of one window, and the hop
decision allows for that (section 4.8). smp_valid gaps that differ between the two samples of a pair, or between two
windows of the candidate in use, leave part of the excitation in its entry. Releases 1.1 and 1.2 mixed the candidate
in use with the sense phase itself and did not wait for settling, and release 1.0 also scored the entries otherwise.

4.7 Spectrum history
--------------------

The history holds 10 entries per candidate and lane. Each candidate has a write pointer and a valid count, both 0
after core reset and BIST. An entry is written at the pointer, the pointer then advances modulo 10, and the count
grows by one up to 10. The valid entries of candidate k are those with index h below its count. Entry h of candidate k
sits at word h x 24 + k of the spectrum store of the lane pair, which holds lane 2p in bits 31 to 0 and lane 2p + 1 in
bits 63 to 32.

Counting the clk_core edge that samples a window's closing line start as edge 0, the stores write the entries of
mixer m at edge 16 + 4m, and the last of them at edge 12 + 4M. A SPECTRUM read before then may return the old word,
and a core reset before then may leave the entries unwritten.

4.8 Hop controller
------------------

A ranking pass starts at position 67 of every line and reads all 240 entries of every lane. It reads the ten entries
of candidate 0 first, then those of candidate 1 and so on, one a cycle while no write or AXI4-Lite read holds the
store (section 8). A line start before it ends discards it. Without SPECTRUM reads a pass ends at position 315. Each
read of SPECTRUM[0] to [239] that reaches the stores while the pass reads them delays the end by one cycle, up to
position 334 with reads back to back. Each spectrum store returns the larger entry of its lane pair (lanes 2p and
2p + 1) for each address that the pass reads, and this pair value v(k, h, p) is what the pass sees of entry h of
candidate k. The pass computes, with the register values in effect during it:

=================  ==============================================================================================
quantity           value
=================  ==============================================================================================
score(k)           20 plus the sum of v(k, h, p) over the valid entries h of candidate k and the four pairs p.
                   Release 1.0: the largest v(k, h, p) over the same entries and pairs
usable(k)          CAND_MASK bit k is set and candidate k is outside the excluded bands
eligible(k)        usable(k), k is not the candidate in use, and k has a valid entry
ready              every usable candidate other than the one in use has a full history of 10 valid entries, and so
                   has the one in use
best               the eligible candidate with the lowest score, the lowest index on a tie
hop                HOP_EN is set, ready holds, best exists, and score(best) x 2^(HOP_MARGIN + 1) < score(in use).
                   Release 1.0: score(best) x 2^HOP_MARGIN < score(in use)
=================  ==============================================================================================

A hop waits for full histories, and the history of the candidate in use holds settled windows only (section 4.6),
so a decision is swayed neither by a single noisy window nor by the learning transient after priming, a hop or a
change of the step, LEARN_SHIFT or LISTEN_LINES. The first decision on full histories therefore comes 2^(k+4) lines
after the later bank is primed at the earliest, plus 11 windows of the candidate in use, one in every 24 / M
complete windows rounded up: about 2,000 lines after the lock at the reset values and M = 1. A pair value is below
2^32, so a score is below 20 + 40 x (2^32 - 1) < 2^38 and the product in the hop condition below 2^46.

The score is a sum, so that every compared candidate is judged on the same number of terms (40, since only full
histories are compared) and its relative spread falls with their number. The in-use candidate's entries are powers of
the difference of two windows (section 4.6). Under noise that is independent from window to window, the difference
carries twice the noise power of a single window, so the extra factor of 2 in the hop condition puts the in-use score
on the scale of the others. Every stored power is rounded down, which takes half a step off each term on average and
more, relatively, off the quieter candidates. The 20 puts back half a step for each of the 40 terms, so that small
powers keep their ratio. Without it, at a mean entry below about 3, the halved in-use score read above the others and
the block hopped on most decisions at the reset margin.

The figures below hold under white AFE noise, equal on every lane and candidate, with each window sum a complex
Gaussian and entries well above their rounding. A decision is taken on a full history that no other decision shares.
A rise of F in the noise power of the candidate in use, against all others, is detected after the given number of new
in-use entries. With M listen mixers each candidate gets one entry every 24 / M windows, rounded up. The following
table gives the chance that one decision hops under equal noise, and the entries needed to detect a rise, as median
and 99th percentile. The columns of release 1.1 hold for the later releases, whose in-use entries carry the same
white noise.

======  ========================  ========================  ==================  ==================
margin  false hop, release 1.0    false hop, release 1.1    F = 8, 1.0 / 1.1    F = 16, 1.0 / 1.1
======  ========================  ========================  ==================  ==================
0       1.0                       0.93                      \-                  \-
1       0.94                      1.4 x 10^-3               \-                  \-
2       0.16                      5 x 10^-13                1, 2 / 4, 6         1, 1 / 2, 4
3       6 x 10^-4                 1 x 10^-27                2, 4 / 8, 16        1, 2 / 5, 7
======  ========================  ========================  ==================  ==================

The figures take all 23 other candidates as competitors. With the reset values of CAND_STEP, candidates 1, 6, 11, 16
and 21 lie in excluded bands at every LEARN_SHIFT, so 18 compete and the false-hop figures are lower still. Decisions
on consecutive lines share most of their entries, so these are not rates per second. With the powers rounded as the
stores round them and the 20 added, equal noise with mean entries from 0.14 to 100 gave no hop at HOP_MARGIN 2 and 3,
and at most 2 in 4,000 decisions at HOP_MARGIN 1, at each level.

From release 1.1 on a hop needs the in-use candidate's noise to exceed about 0.8 x 2^HOP_MARGIN times the best
candidate's, the 0.8 being the shortfall of the lowest of 23 sums. HOP_MARGIN 0 hops whenever another candidate reads
quieter, so under equal noise it hops on most decisions in either release, and HOP_MARGIN 1 still hops on about one
decision in a thousand. Neither is meant for steady use. The reset value 2 detects a rise of 8 within 6 in-use entries
in 99% of cases, about 144 windows at M = 1, and HOP_MARGIN 3 does not detect a rise below about 6.3. Release 1.0
detected sooner, because one loud entry set its score, and for the same reason hopped on noise: at its reset value on
16% of decisions.

A rise confined to the sense frequency reaches the in-use entries with the share sin^2(2 pi D step / 2^24) of section
4.6, so a rise of F reads as 1 + (F - 1) x share. The share is 0.904 or more at the reset steps, and 0.75 or more at
any step outside 104 kHz of a multiple of 5 MHz, where a rise of 8 is detected at HOP_MARGIN 2 within 5 in-use
entries as a median and 7 in 99% of cases, and a rise of 16 within 2 and 4.

Two kinds of input read as noise in the in-use entries although they leave the sense sums alone. The excitation is
built from the 8-bit exc_phase, whose phase steps put spurs beside the sense frequency that move against the sense
phase from window to window. Against white noise of 20 LSB rms, with the reset values otherwise, an excitation of up
to 800 LSB in 4-line windows and up to 600 LSB in 8-line windows made no hop at HOP_MARGIN 2, while 1,000 and 700 LSB
did, and with 1-line windows none did up to 2,047 LSB. The limit scales with the noise. An interferer beside an odd
multiple of 160 MHz / 2D on either side of the sense frequency reaches the in-use entries with up to 1 - share of its
power: with candidate 0 in use, one of 7 LSB at M = 4, 10 LSB at M = 6 and 12 to 20 LSB at M = 1, 3.7 kHz off such a
line, made the block hop where the rule of releases 1.1 and 1.2 held to 30 LSB. These figures come from a model of
this section with one noise seed each.

The in-use candidate stays in use while it is masked or excluded, since only eligible candidates are ranked and the
rule compares them with it. Software that masks it should also move SENSE_INIT and reset the core, or leave a margin
low enough for a quieter candidate to win. This holds in both releases.

A candidate is in an excluded band when its step lies less than 2^(15-k) from a multiple of 32768, the line rate in
step units, where k is LEARN_SHIFT + 1. The learner removes any signal that repeats with the line. At the band's edge
it still removes about 2.5% of a candidate's power (0.1 dB), and closer to the multiple far more, so a quiet reading
there is not trusted, and an excitation there would be learned away.

At each frame start, if the last pass completed in the frame's preceding line said hop, the hop takes effect: best
becomes the candidate in use, HOP_COUNT counts one, and the valid counts and write pointers of the old and the new
candidate in use are cleared, as are all lanes' previous in-use sums. When the same frame start closes a complete
listen window, that window's entries are written first, with the old candidate in use, and the clearing follows. A
frame start whose preceding line had no completed pass makes no hop. After core reset the candidate in use is
SENSE_INIT, taken at the line start that locks the tracker.

4.9 Latency
-----------

A sample is loaded into its pin register at the edge that samples it at the port, edge 1, and its residual reaches
the demodulator at edge 4. The read of slot 0 from the new bank is latched by the macro at edge 2, the first edge
after the one that samples tcon_line. Both are within the limit of five cycles, and both show in the results, through
the sense phase applied to each sample and the bank that each sample reads.

5. Memory BIST
==============

BIST starts at a write of 1 to BIST_CTRL bit 0 or at a rising edge of bist_start, within 6 clk_core cycles of the
write taking effect or of the edge. A start while BIST runs is ignored. BIST runs a March C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all 20 macros at once,
through their BIST ports, with all-zero and all-one words. It holds every functional and BIST memory enable at 0 for
one cycle on each side of each change of the BIST enable.

bist_done and bist_fail go low at the start. At the end, bist_done goes high, and bist_fail goes high if any macro
returned a wrong bit. BIST_FAIL shows which macros failed. Both outputs hold their values until the next start or core
reset. BIST runs in exactly 2,568 consecutive cycles, and bist_done rises in the cycle after the last of them. A sample
is presented while BIST runs if its cycle is one of these.

While BIST runs, the datapath does not use the macros, so every sample reads an unprimed bank. A lane's sense window
that closes in a cycle of BIST is discarded with its 16 sense words, without being counted as dropped. The spectrum
history counts and write pointers and the previous in-use sums are held clear while BIST runs, and a ranking pass
that BIST overlaps is discarded. The templates and the history are then learned again.

6. Result words
===============

6.1 Formats
-----------

Each lane reports a sense window as one header followed by the sense words of its 16 channels, each sent when the
channel's sums restart. The two formats are distinguished by bit 63, as the following tables give.

The header fields are the following.

========  =================  ===================================================================================
bits      field              value
========  =================  ===================================================================================
63        header             1
62:60     lane               l
59:55     candidate          candidate in use at the close
54:49     lines              the window's line count, 1 to 32
48        invalid            the window is invalid (section 4.5)
47        straddle           the window straddles a hop
46:39     dropped            words dropped since the previous header (section 6.2), stopping at 255
38:24     samples            valid samples of the lane in the window, 0 to 16,384 in 15 bits
23:8      window             index of the window, the lane's first after core reset being 0, modulo 65536
7:0       frame              frame starts from core reset up to and including the closing cycle, modulo 256
========  =================  ===================================================================================

Lane 0's window that a frame start closes therefore reports the new frame's count and, at a hop, the new candidate,
although all its samples came before the frame start.

The sense word fields are the following.

========  =================  ===================================================================================
bits      field              value
========  =================  ===================================================================================
63        header             0
62:56     channel            16l + c
55:28     I                  I >>> 4 of the channel
27:0      Q                  Q >>> 4 of the channel
========  =================  ===================================================================================

After a line-sync error a channel's sums can exceed 28 bits after the shift, and a window can hold more than 32,767
valid samples (section 4.5). The sense word then keeps the low 28 bits of the sums, and the header the low 15 bits of
the sample count.

6.2 Queue and handshake
-----------------------

A word is transferred at a rising edge with res_valid and res_ready both high. res_valid and res_data change only
after a transfer or while res_valid is low. Words leave in the order in which they were produced. In a cycle with a
lane's window start, that lane's header enters the queue ahead of its channel 0 word.

The queue holds 16 words, and the output register one more. A word that finds the queue full is dropped. It is counted
in DROPPED and in the dropped field of the first header that enters the queue in a later cycle. When a header and a
word arrive together and only one place is free, the header is kept. At most one header and one sense word enter the
queue in a cycle. Where a line-sync error makes two lanes report in one cycle, the lowest lane is taken and the other
words are dropped and counted. Words of a window discarded for BIST (section 5) are not counted.

A header is produced in the cycle of its lane's window start, and a sense word in the cycle of its channel's first
sample in the new window. A word enters the queue at the eighth clk_core edge after the one that samples that cycle.
Space is judged by the occupancy before that edge, so a place that a transfer frees at an edge takes words from the
next edge on. A word moves to the output register at the edge after the one at which it entered the queue, or later.

7. Registers
============

7.1 Access
----------

The registers sit on clk_cfg behind the AXI4-Lite slave. A write takes effect at the first clk_cfg edge after both its
address and its data have been accepted, and cfg_bvalid rises at that edge. A read of a clk_cfg register raises
cfg_rvalid at the first clk_cfg edge after its address has been accepted. The ready outputs are high while the slave
is idle and out of reset. cfg_awready and cfg_wready each go low at their own handshake and stay low until the write
response has been taken, and cfg_arready stays low from its handshake until the read response has been taken. The
slave thus handles one write and one read at a time. Addresses are word addresses, and bits 1 and 0 are ignored.
cfg_wstrb selects bytes. A read of a write-only bit gives 0, a write to a read-only register is ignored with OKAY, and
an address that maps to nothing gives DECERR (3) on reads and writes. An access to a clk_core resource waits for the
core and takes at most 8 clk_cfg cycles. It gives SLVERR (2) with no effect if the core is in reset when it starts or
enters reset before it ends.

The clk_core domain keeps shadow copies of the registers marked "frame". They are loaded at the second clk_core
edge after the one that samples the tracker's locking line start, and at the second edge after the one that samples
each frame start. A write that took effect at an earlier edge is included, and a later one waits for the next frame
start. Section 3.1 gives the loads that a clk_cfg reset suppresses. A line start in the cycle right after a frame
start, which only a line-sync error can give, still closes its listen window by the previous LISTEN_LINES, while a
sense window start in that cycle already uses the new SENSE_LINES. SENSE_INIT and CAND_STEP have no shadow copies,
and the core reads them at the edges given in section 4.4. GATE_OPEN is copied into the core in every cycle.

7.2 Register map
----------------

The registers are the following.

========  ============  ======  ==========  ===============================================================
offset    name          access  reset       fields
========  ============  ======  ==========  ===============================================================
0x000     ID            RO      0x54464531  block identifier
0x004     CTRL          RW      0x00000000  bit 0 HOP_EN (frame), bit 1 GATE_OPEN (every clock gate open)
0x008     SENSE_LINES   RW      0x00000003  bits 4:0, sense window length minus one (frame)
0x00C     LISTEN_LINES  RW      0x00000003  bits 4:0, listen window length minus one (frame)
0x010     LEARN_SHIFT   RW      0x00000005  bits 2:0, learning rate shift minus one (frame)
0x014     HOP_MARGIN    RW      0x00000002  bits 2:0, hop margin as a power of two (frame)
0x018     SENSE_INIT    RW      0x00000000  bits 4:0, candidate in use after core reset, 0 to 23
0x01C     CAND_MASK     RW      0x00FFFFFF  bits 23:0, candidates that may be chosen (frame)
0x020     STATUS        RO      0x00000000  bits 4:0 candidate in use (0 until the tracker locks), bit 8 BIST
                                            running, bit 9 bist_done, bit 10 bist_fail, bit 16 core in reset,
                                            bit 17 tracker locked
0x024     PRIMED        RO      0x00000000  bit 2l + b, bank b of lane l is primed
0x028     LINE_EARLY    RO      0x00000000  bits 15:0, early line starts
0x02C     LINE_MISSING  RO      0x00000000  bits 15:0, missing line starts
0x030     DROPPED       RO      0x00000000  dropped result words, stopping at 2^32 - 1
0x034     HOP_COUNT     RO      0x00000000  bits 15:0, hops since core reset
0x038     BIST_FAIL     RO      0x00000000  bit 2l + b template bank b of lane l, bit 16 + p spectrum store p
0x03C     SPEC_LANE     RW      0x00000000  bits 2:0, lane shown in the spectrum window
0x040     BIST_CTRL     WO      0x00000000  bit 0, write 1 to start BIST (clk_core resource)
0x100     CAND_STEP[k]  RW      see below   at 0x100 + 4k for k = 0 to 23, bits 23:0, phase step
0x400     SPECTRUM[e]   RO      none        at 0x400 + 4e for e = 0 to 239, entry e of lane SPEC_LANE
                                            (clk_core resource)
========  ============  ======  ==========  ===============================================================

The reset value of CAND_STEP[k] is 13107 x (k + 4), a step of 2^24 / 1280 = 13107.2 for every 125 kHz, so the
candidates run from 500 kHz to 3.375 MHz in 125 kHz steps. A step s gives a frequency of s x 160 MHz / 2^24. Bits
outside the listed fields read as 0 and ignore writes.

STATUS, PRIMED, the counters and BIST_FAIL are the core's values, copied in every clk_cfg cycle, and read as 0 while
the core is in reset, except STATUS bit 16. A read just after the lock can show bit 17 set and bits 4:0 still 0,
because the candidate in use follows the locked flag by one clk_core cycle. A read of SPECTRUM[e] for e from 240 to
255 gives 0 with OKAY, also while BIST runs, and SLVERR in core reset like the rest of the window.

8. Shared resources
===================

Requests that can meet on one address or resource have the outcomes given in the following table.

======================================  =========================================================================
requests                                outcome
======================================  =========================================================================
template read and the old line's write  at a line start the new read stream and the tail of the old write stream
on one bank                             meet on one bank. The read wins and the write waits one cycle. Both touch
                                        different words in any line of 8 samples or more, so the order is not seen.
                                        In the line after one of 1 to 5 samples, the reads return the words as they
                                        stood before that line, and after one of 6 or 7 samples the words that it
                                        wrote.
spectrum write, AXI4-Lite read, pass    the write goes first, then the AXI4-Lite read, then the pass. A read
read on one store                       returns the word as it stands after every write of earlier cycles. A pass
                                        stalls while a write or an AXI4-Lite read holds the store.
BIST and the datapath                   BIST owns the macros from its start to its end (section 5).
register write and the frame start      a write that took effect before the shadow load is used from that frame
                                        start, and one at or after it from the next (section 7.1). The hop at a
                                        frame start was decided in the line before it, with the values of the
                                        frame before, so clearing HOP_EN or the best candidate's CAND_MASK bit for
                                        that frame does not stop it.
two writes to one register              they take effect in the order of their AXI4-Lite responses.
AXI4-Lite read and write of one         reads and writes are handled independently. A read whose address is
register                                accepted at the edge at which a write takes effect returns the new value.
                                        A SPECTRUM read accepted at that edge likewise uses the SPEC_LANE just
                                        written.
AXI4-Lite spectrum read during BIST     a read of SPECTRUM[0] to [239] completes with SLVERR and no data.
BIST_CTRL write and bist_start          whichever is seen first starts BIST, and the other is ignored.
======================================  =========================================================================
