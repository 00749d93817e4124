Design specification
====================

The image takes 32 channels from four front-end chips, decodes each channel's Golay code, records every shot and
forms two dynamically focused beams while the shot is still arriving. Each beam then passes through its own
back-end, which completes the Golay pair and the averages, applies the gain curve, detects the envelope, evaluates
two gates and compresses the line. An SDR SDRAM holds the focal laws and buffers raw captures, and a 16-bit
synchronous FIFO bridge carries lines, raw captures, alarm reports and the register bus to the host.

The design streams. A beam sample is formed a fixed time after the newest channel sample it needs has arrived, so a
gate alarm never waits for the end of a shot. This document gives the design as built, with its main sizes and
margins derived. Ports, registers and packet formats are in the Interface specification, pins and banks in the Pin
and bank plan, and PLL settings, clock crossings and reset wiring in the Clock and reset plan.

Sample rate and phase
---------------------

The sample rate is 40 MS/s (a sample period of 25 ns). The datapath domain ``dp`` runs at 120 MHz, three cycles per
sample, and the back-end domain ``be`` at 80 MHz, two cycles per sample. Both come from PLL A, whose 40 MHz output
is used as the PLL feedback. The edges of that output therefore follow the board reference, and one ``dp`` rising
edge in three coincides with a rising edge of the 40 MHz output.

Logic that works at the sample rate gets the sample phase at its ports as a one-hot vector (``phase``, three bits in
``dp``, two bits in ``be``) and never derives it. The phase is set after every reset of the domain. A flop clocked
by the 40 MHz output toggles on every rising edge, and a flop on the falling edge of ``dp`` samples it in the middle
of every ``dp`` cycle. The ``dp`` cycle in which the sampled value changes is the cycle that begins at the shared
rising edge, and it is phase 0. The phase counter is loaded from this when the ``dp`` reset is released and then
runs on its own, while the detector keeps checking it. A mismatch can only come from a PLL fault and is reported in
the status. The sampling flop has half a ``dp`` cycle (4.17 ns) on either side of the toggle edge, and the path is
listed as a crossing in the Clock and reset plan. The ``be`` phase is set in the same way on the falling edge of
``be``.

This is what lets ``dp`` tell its three cycles apart. A phase counter that simply started at the release of reset
would label an arbitrary cycle as phase 0, and the handover below would then fall on an unsafe cycle after two
resets in three.

Capture and handover
--------------------

Each chip sends 12-bit samples MSB first on eight LVDS pairs at 480 Mb/s, with a 240 MHz bit clock centred in the
data eye. The chip samples on the shared reference. Its output timing is taken as the following figures, which are
assumed until the chip's data sheet confirms them.

.. list-table:: Capture timing figures
   :header-rows: 1
   :widths: 50 22 28

   * - Figure
     - Value
     - Status
   * - Pipeline latency, reference edge to output word
     - 8 sample periods
     - assumed
   * - First bit of the word after reference edge j + 8 (t_PD)
     - 2.0 to 4.5 ns
     - assumed, chip-to-chip skew lies inside this range
   * - Bit-clock insertion from the ball to the capture clock net (t_CK)
     - 1.0 to 3.0 ns
     - assumed, nextpnr gives no figure
   * - Arrival of the held word at the handover register, from the capture clock net (A)
     - 0.70 to 3.86 ns
     - routed, per chip below, budget 3.0 ns
   * - Offset of the ``dp`` edges from the reference edges (delta)
     - -1.0 to +1.0 ns
     - assumed static phase of PLL A

Each chip's bit clock drives an edge clock through ECLKSYNCB, and CLKDIVF divides it by two to give the chip's 120
MHz capture domain. Chip 3 is the exception: its bit clock drives PLL D, whose 240 MHz and 120 MHz outputs are its
edge clock and capture clock, because the tools cannot give a second chip on the right side a divider of its own
(Clock and reset plan, section Capture clocks). Every data pair passes a static DELAYG into an IDDRX2F, which delivers four bits per capture
cycle. A gearbox builds the 12-bit words at a bit offset of 0 to 11, found on the sync pattern. The aligned 96-bit
word (channel k in bits [12k+11:12k]) is loaded two capture cycles after the IDDRX2F edge that takes the word's last
bit, and it is held for three capture cycles, one full sample. A word toggle changes with every load.

Handover window
~~~~~~~~~~~~~~~

Let reference edge j lie at time T(j) = 25j ns. The last bit of the sample taken at edge j ends at T(j+9) + t_PD.
The capture edge that takes it lies (b + 0.5) bit times later, where b = 0..3 depends on where the word boundary
falls in the four-bit group (bit offset and divider phase, both free after a realignment). The word register loads
two capture cycles after that, so relative to T(j+10) the capture clock net carries the loading edge at

  W = t_PD + t_CK + (b + 0.5) x 2.083 ns + 16.67 ns - 25 ns

which ranges from -4.29 ns (t_PD = 2.0, t_CK = 1.0, b = 0) to +6.46 ns (t_PD = 4.5, t_CK = 3.0, b = 3). Apart from
the clock insertion, the last bit is taken at most 3.5 bit times (7.3 ns) after the word's physical boundary, inside
one capture cycle. For chip 3, t_CK runs through PLL D, whose offset from its ball has no figure (section Front-end
LVDS), so its range is assumed as for the other chips.

From the capture clock net on we take the routed arrival A that ``tools/crossings.py`` reads from nextpnr's report.
It contains the capture clock's global routing to the word register, the register's clock-to-output and the word's
routing and logic up to the handover register. It leaves out the ``dp`` clock's routing to the handover register,
which delta is taken to cover, since PLL A feeds back through the same primary network. The new word arrives at
W + A and holds until the next word arrives 25 ns later. Over the four seeds of the release run of ``make full`` at
37b0259 (``tools/crossings.py`` at 5e48d5e) the arrivals and the resulting limits are these.

.. list-table:: Routed arrival A of the held word and toggle, four seeds, and the word at the handover register
   :header-rows: 1

   * - Chip
     - A, fastest
     - A, slowest
     - Latest arrival, 6.46 ns + A
     - Earliest next change, -4.29 ns + A + 25 ns
   * - 0
     - 0.70 ns
     - 2.63 ns
     - +9.09 ns
     - +21.41 ns
   * - 1
     - 0.70 ns
     - 2.25 ns
     - +8.71 ns
     - +21.41 ns
   * - 2
     - 0.71 ns
     - 3.10 ns
     - +9.56 ns
     - +21.42 ns
   * - 3
     - 0.70 ns
     - 3.86 ns
     - +10.32 ns
     - +21.41 ns

For every chip, every realignment and every figure in the tables, the word is stable from +10.32 ns to +21.41 ns, a
window of 11.09 ns. Measured from the ``dp`` edges (delta included) the window runs from +11.32 ns to +20.41 ns.

.. list-table:: Margins of the three ``dp`` edges in the sample period beginning at T(j+10)
   :header-rows: 1

   * - Phase
     - Edge
     - Margin after the latest arrival
     - Margin before the earliest change
   * - 0
     - 0 ns
     - -11.32 ns
     - +20.41 ns
   * - 1
     - 8.33 ns
     - -2.99 ns
     - +12.08 ns
   * - 2
     - 16.67 ns
     - +5.35 ns
     - +3.74 ns

Only phase 2 has margin on both sides, so ``dp`` takes all four chips' words on phase 2 (HANDOVER_PHASE = 2).
The handover register's setup and hold and any skew of the ``dp`` network beyond delta come off these margins.

The Clock and reset plan budgets A at 3.0 ns, the figure with which the window was first laid out, and with A from
0.5 to 3.0 ns the phase 2 margins would be +6.21 ns and +3.54 ns. Seed 3 misses that budget on chips 2 and 3 (3.10
and 3.86 ns), and chip 3 takes 0.86 ns from the margin after the latest arrival. The window still holds with
margin on both sides for all four seeds, but it rests on the assumed t_PD, t_CK and delta, and the budget miss is
reported by the routed crossing check (Clock and reset plan, section Routed crossing check).
Because the window was derived over the whole range that any chip can land in after a realignment, a realigning chip
never moves the handover and never re-indexes the running chips. The sample taken at reference edge j is handed over
in the sample period that begins at reference edge j + 10. We call that period the sample's record period, so the
fire leads record period 0 by Q = 10 periods.

Phase detector and loss monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A per-chip phase detector samples the word toggle on the rising and falling edges of ``dp`` and of its copy shifted
by 90 degrees. This gives 12 samples per sample period, 2.08 ns apart. Each sampling flop is followed by a
synchronizer into ``dp``. A reading is the bin b (0..11) of the first sampling instant, b x 2.083 ns after the
phase-0 edge, at which the toggle is first seen changed. The derivation above puts the toggle edge between -4.79 ns
and +10.46 ns in ``dp`` time, that is in bins 10, 11 and 0 to 6. The handover edge lies at the boundary of bins 8
and 9. The handover check at realignment passes when the settled bin is 10, 11 or 0 to 6, which keeps at least 2.08
ns between the toggle and the handover edge.

The settled bin is the bin read most often over 64 samples at the end of the check. It then follows slow drift and
moves to an adjacent bin when that bin has been read in at least 48 of the last 64 samples. A drift of t_PD across
its whole assumed range (2.5 ns) crosses at most two bin boundaries and is followed one bin at a time. The detector
declares the bit clock lost when any reading is two or more bins (counted around the circle of 12) from the settled
bin.

A bit-clock dropout of n bit-clock cycles delays the capture clock by n x 4.17 ns and leaves the gearbox framing n x
2 bits off. When n is not a multiple of six, the word toggle still changes once per sample but moves by 2n bins
modulo 12, which is at least two bins, so the phase detector catches it. A one-cycle slip moves the toggle by
exactly two bins. Jitter can make a reading flicker between two adjacent bins, and taking the most frequent bin as
the reference keeps a two-bin step visible in that case. When n is a multiple of six, whole words are missing and
the loss monitor catches it.

The loss monitor carries the word toggle through the handover register with the data, so it is sampled on the safe
cycle. It declares the bit clock lost when the toggle taken in a sample equals the one taken in the sample before,
which covers a missing and a doubled strobe. Counting toggles per period after an asynchronous synchronizer would
not do, because a toggle edge close to the counting boundary would be seen in the wrong period now and then.

Chip 3 needs a check of its own. Its capture clock comes from PLL D, which runs on at its last frequency when the
bit clock stops or misses a cycle, so its words and word toggle keep coming and neither check above sees the fault.
Its bit clock divided by four (``bit_toggle``) changes every 8.33 ns and is sampled on the same four edges as the
word toggle. Two ``dp`` cycles later, the four samples and the last one of the cycle before give the 2.08 ns bin of
every change. A change must follow the one before by 3 to 5 bins (4 nominal), and the watch declares the loss when
one comes sooner or when 6 bins pass without one. A sample taken on an edge can read it one bin either way, while a
missing bit-clock cycle delays every later change by two bins and a stop leaves none. For example, with changes in
bin 1 of every ``dp`` cycle, one missing cycle puts the next change in bin 3 of the following cycle, 6 bins after
the last, and the loss is declared. Drift moves a change by far less than a bin per cycle. The watch starts when
the monitor is armed, and the first change after that sets its count. In the capture testbench every chip-3 fault
(dropouts of 1 to 16 ``dp`` cycles and one missing bit-clock cycle) is declared 2 sample periods after it, without
help from LOCK.

Lost address
~~~~~~~~~~~~

When the loss is declared at input sample k_det, the last three words before it may already be wrong. A failing
clock can garble a word or two before a strobe goes missing, and the phase detector's synchronizers delay its
reading by up to two samples. The decoded address a depends on inputs a to a + 7L, so the chip's channels are marked
invalid from record address

  lost = max(0, k_det - 7L - 3)

to the end of the shot (2048 when the chip is not lost). The lost address is reported in the chip event packet
(Interface specification).

Channel decoder
---------------

Each channel is correlated with the current shot's code before its focus delay. The codes are A = (+1, +1, +1, -1,
+1, +1, -1, +1) and B = (+1, +1, +1, -1, -1, -1, +1, -1), with a chip length of L = 1 to 16 samples that takes
effect at a group start. The decoded sample for record address a is

  y[a] = sum over j = 0..7 of code[j] x[a + jL]

exactly, as a 16-bit signed number (its magnitude is at most 8 x 2048 = 16384).

The correlator uses the Budisin form with adds only. Each of three stages adds a delayed value to an undelayed one
and subtracts them the other way round, with delays of 4L, 2L and L samples in that order. Stage 0 takes x delayed
by 4L and the undelayed x, which is negated for code B, so the third stage's sum is the correlation with the shot's
code and one set of stages serves both codes. We put the longest delay on the narrowest value (12-bit x), the 2L
delay on the 13-bit stage 0 sum and the L delay on the 14-bit stage 1 sum. Every delay line is then a chain of
L-deep lines, all written at one slot and read L slots back, and the seven of them fit one 16 x 88 distributed RAM
per channel. We checked this form against the direct sum above in NumPy for L = 1, 3, 8 and 16 and both codes on
random 12-bit inputs, and every output matched, and the decoder testbench compares the RTL with the model for L = 1,
8 and 16 with full-scale inputs.

The shot control (lead-in count, record address, line slots) is the same for every channel. We keep one copy per
chip, next to the chip's eight decoders, because one shared copy drove the record address registers of all 32
slices across the die and was the worst ``dp`` path of the sixth full-size run (19.8 ns). Each copy takes the
sequencer's shot start at the end of phase 0 and runs one cycle ahead, at the end of phase 1, so the record ports
load its results at the end of phase 2 without logic between. The loss state and the valid bit are kept per chip.
Each channel keeps its own registered copy of the line slots and of its record write port, so that these nets stay
short wherever its slice is placed.

The correlator is causal, so its output at input sample n is the correlation for address n - 7L. Written at address
n, every echo would appear 7L samples later than it arrived, and the beams would be focused for the wrong depth. The
decoder therefore writes output n at record address n - 7L, and every shot feeds the decoder 7L extra input samples
(k = 0 to 2047 + 7L) so that addresses up to 2047 are complete. Outputs for negative addresses are not written.

Range sidelobes
~~~~~~~~~~~~~~~

The requirements place the decoding in the back-end. Decoding after the beam sum, with dynamic focus and elements
joining at f/2, leaves range sidelobes of -28.5 dB at 8 mm for a 5 MHz probe with 8-sample chips, which is 11.5 dB
short of the external 40 dB figure. The moving delay stretches each channel's copy of the code and the joins cut it,
so the A and B responses no longer cancel. We keep the 40 dB figure and decode before the delay.

With decoding first, the beamformer is the same linear map for shot A and shot B, because laws and the chip set
change only at pair boundaries. For a still target the decoded pair sums to 16 times the echo on every channel (the
autocorrelations of A and B add to 16 at zero lag and to 0 elsewhere), so the sidelobes cancel before the beam is
formed. Only rounding remains. The interpolation and weight roundings are at most half an LSB each, so a pair adds
at most 2 LSB per channel and 64 LSB over the 32 channels. The main lobe of an echo of amplitude A (ADC LSB) at mean
weight w is 32 x 16 x A x w, so the worst-case residual is 1/(8 A w) of the main lobe. It is 40 dB down for A x w of
12.5 LSB or more, and the random rounding is far below this bound.

Record memory and raw bank
--------------------------

Two DP16KD per channel, each 2048 x 9, hold the shot's decoded samples as 2048 18-bit record words {shot parity,
valid, y[15:0]}. Port A writes one address per sample on phase 0. Both ports read on phases 1 and 2, which gives
four read slots per sample for the two reads that each beam needs (a fifth, port B on phase 0, is free). The valid
bit is set when the chip is present for the shot and the address lies below the chip's lost address.

A tap read of address t returns zero when t is below 0 or above 2047, when the word is invalid, or when its parity
is not the current shot's. A word of the other parity has not yet been written in this shot, and reading it for an
active channel also sets the line's EARLY flag. Every address is written every shot, so the parity rule never
mistakes an old word for a new one.

A ``dp`` reset does not clear the record memories, and the sequencer's parity restarts with it, so the first shot
after a reset could have the parity of the last words written before it. Those stale words would then pass the
parity rule. To avoid this, each chip's shot control starts a sweep when the reset ends. It writes every address
from 0 to 2047, one per period like a shot, with an invalid word carrying the parity that the sequencer holds
before its first shot. The sweep ends 2,050 periods after the reset, and the sequencer commits no shot until 2,112
periods have passed, so no beam of the first shot starts before the record is swept. A tap beyond the newest
address then reads zero and sets EARLY exactly as in any other shot. In the sequencer testbench the first chip is
present 115 us after a ``dp`` reset, well after the 53 us wait, so the wait delays only shots without chips.

Two further DP16KD per channel form the raw bank, which holds the 12-bit input samples x[0] to x[2047] of the shot.
It is written every shot until a raw shot freezes it, and the DMA then drains it through the other port in ``sd``.
Live shots go on while it drains. A raw shot requested while the bank is still frozen is refused and counted.

Focal laws
----------

Beam sample m reads channel sample m - d from each channel, where d is that channel's focus delay at m. Delays step
by 2.5 ns, a tenth of a sample, from 0 to 8000 steps (20 us, 800 samples). A delay of D steps is split into i = D
div 10 whole samples and a phase p = D mod 10. Reading backwards means that no tap of sample m can lie beyond the
newest sample that has arrived, and that taps before sample 0 read as zero instead of wrapping.

Law format
~~~~~~~~~~

A law is one beam's focusing for all 32 channels. It occupies a 1,024-word slot of 16-bit words, and the first 656
words are used. Channel c (0..31) starts at word 20c.

.. list-table:: Law words of channel c
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - 20c + 0
     - start delay, fraction [15:0] (steps x 2^-16)
   * - 20c + 1
     - start delay, integer [12:0] (0 to 8191 steps)
   * - 20c + 2
     - join sample J [11:0]
   * - 20c + 3
     - weight W [15:0], unsigned, W/65536
   * - 20c + 4 + 2k
     - slope of segment k (k = 0..7), bits [15:0]
   * - 20c + 5 + 2k
     - [15:11] slope bits [20:16], [10:0] length field n_k (length n_k + 1 samples)

Words 640 to 655 hold the lead table, lead[mask] in samples in bits [9:0] for chip masks 0 to 15 (bit n set when
chip n is present, entry 0 unused and written 0). Words 656 to 1023 are zero and are not fetched. The slope q_k is a
21-bit two's complement number in steps per sample times 2^16.

Rules and clamps
~~~~~~~~~~~~~~~~

The host's law calculator keeps the rules. The board clamps a law that breaks them and sets the beam's CLAMPED flag
in the line header, ORed over the group's shots.

.. list-table:: Law rules and the board's treatment
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - When broken
   * - Start delay at most 8000 steps
     - The delay is clamped to 8000 (below), CLAMPED
   * - Slope magnitude at most 10 steps per sample (q_k within +/-655,360)
     - Slope clamped to +/-655,360, CLAMPED
   * - Every segment at least 32 samples (n_k + 1 >= 32)
     - Length raised to 32, CLAMPED
   * - Lengths cover the 2048 samples
     - Segment 7 continues to sample 2047, CLAMPED
   * - Delay within 0 to 8000 steps at every sample
     - Delay clamped, CLAMPED
   * - Normalized, with a correct lead table
     - No clamp. Beam samples are flagged LATE, taps read too early are zero and set EARLY

The length and slope checks cover every channel and every segment, and the delay check covers every channel at every
sample 0 to 2047, whether or not the channel is active.

Focus generator
~~~~~~~~~~~~~~~

Each of the 64 channel-beams has a generator that advances once per sample. The effective length of segment k is
len_k = max(32, n_k + 1) and its effective slope sl_k = clamp(q_k, -655360, +655360). Segment k covers samples E_k
to E_k + len_k - 1, with E_0 = 0 and E_(k+1) = E_k + len_k. The accumulator is 32-bit signed in units of 2^-16
steps:

  acc[0] = S + 32768,  acc[m+1] = acc[m] + sl(m)

where S is the start delay (integer and fraction) and sl(m) the slope of the segment containing m. The half-step
preload makes the delay the rounded curve. The delay is D[m] = clamp(acc[m] >> 16, 0, 8000), with an arithmetic
shift. The largest accumulator value is 8191 x 65536 + 65535 + 32768 + 655360 x 2048 = 1.879 x 10^9, inside the
signed 32-bit range of 2.147 x 10^9, and the smallest is -1.342 x 10^9.

The loop is one adder and one multiplexer and closes in one ``dp`` cycle. D moves by at most ten steps per sample,
so the generator keeps i and p incrementally (p steps by the change in D and wraps through 0 or 10 at most once,
carrying into i). A division by 10 is needed only once, for the start delay. Each generator holds the current
segment and a shadow copy of the next. When a segment ends, the shadow is loaded in the same cycle and a refill is
requested.

A refill is one read of a 36-bit law-buffer word. A per-beam sweep serves one channel per ``dp`` cycle, so every
channel of a beam is served within 32 cycles (10.7 samples). The shortest segment lasts 32 samples, 96 cycles, so
the shadow is refilled in time even when all 32 channels of a beam switch on the same sample.

A beam's generators output, per sample while a line runs, the sample index m (11 bits), and for each channel i (10
bits), p (4 bits), the aperture weight W (16 bits) and an active flag, together with the beam's late and clamped
bits. A channel is active at m when its chip is present for the shot and m >= J. The applied weight is w = W when
the channel is active and 0 otherwise, and the interpolator applies the flag itself, in its operand logic, where
the flag costs no logic. The interpolator also computes t = m - i - 2 itself.

Law buffer layout
~~~~~~~~~~~~~~~~~

Each beam has its own law buffer, written by the DMA in ``sd`` and read by the beam's generators in ``dp``. A half
holds one law, and the DMA fills the next group's half while ``dp`` reads the current one. A toggle handshake hands
a filled half to the sequencer and a released half back to the DMA. Per channel the buffer holds 16 words of 36
bits at address {half, channel[4:0], word[3:0]}:

.. list-table:: Law buffer words, per channel
   :header-rows: 1
   :widths: 15 20 65

   * - Word
     - Bits
     - Field
   * - 0 to 7
     - [20:0], [31:21]
     - segment k = word: slope (steps per sample x 2^16, two's complement), length - 1
   * - 8
     - [15:0], [28:16]
     - start fraction, start integer
   * - 9
     - [11:0], [27:12]
     - join sample, weight
   * - 10 to 15
     -
     - not read

The DMA writes the law's fields as they are, and the generators apply the clamps, so a law that breaks a rule is
treated the same way wherever it came from. Inside the unit the segment words and the header words sit in two
memories read in parallel (two DP16KD per beam, four in all against the plan's six), so a load of all 32 channels
takes 73 ``dp`` cycles (about 24 sample periods). Each group of eight generators takes the law words, the sample
enables and the line settings from its own registered copy, because one shared copy drove all 32 generators across
the die, and the copy costs the load its 73rd cycle. After the load, a sweep visits one channel per cycle. It reads
the segment that a generator is missing or, when none is, the next word of a scan over every segment of the law, so
CLAMPED also covers segments that the line never reaches. The lead table does not live in the law buffer. The DMA
writes it into the sequencer's own table, which selects lead[mask] at the start of each shot.

Normalization and lead
~~~~~~~~~~~~~~~~~~~~~~

A normalized law has, with all four chips present, every active delay at or above zero and a smallest active
delay of zero once the whole aperture has joined. While the aperture still grows, the smallest active delay may sit
a few steps above zero, because a curve that dropped by the 12 to 50 steps that a joining element brings would need
more than eight segments. The host's calculator therefore normalizes to the edge of the allowed aperture at
fractional element positions, which keeps the smallest active delay within 50 steps (5 samples) of zero in the 70
random wedge laws of the model's runs, well inside ALLOW. Every depth has at least one active channel, because the
two centre elements are active from sample 0. Segment lengths may add up to more than 2048 samples, since the last
segment may start as late as sample 2046. For each chip mask the lead table gives

  lead[mask] = min over m and over active channels c of chips in the mask of i_c[m]

using the board's own delays (0 when the chips of the mask have no active channel), so lead[15] is 0 for a
normalized law. The beam of a shot uses lead[mask] for the mask at the start of the shot. Beam sample m is formed
after record address m + 1 - lead has been written and before address m + 2 - lead is written.

Without the lead, a dropped chip that held the smallest delays would leave the newest sample of the remaining
channels i_min samples old when the beam sample is formed, and every alarm would be late by that much. With the
lead, the beam is formed as soon as the remaining channels' data are in.

Late and early flags
~~~~~~~~~~~~~~~~~~~~

A beam sample is late when no active channel has a delay within the allowance of the lead:

  late[m] = NOT (OR over c of (act_c[m] AND i_c[m] - lead < ALLOW))

with ALLOW = 32 samples (derived in section Alarm latency). A sample with no active channel is late. The line's LATE
flag is the OR of late[m] over every sample of every shot of the group, and an alarm report carries the late bit of
its crossing sample in the last shot. A tap of an active channel beyond address m + 1 - lead (and inside 0 to 2047)
reads zero by the parity rule and sets EARLY, which can only happen when the lead table is larger than a delay it
should bound. The line's EARLY flag is ORed over the group's shots like the others.

Interpolation and apodization
-----------------------------

Each beam interpolates a four-sample window of the record with a 4-tap, 10-phase filter. With t = m - i - 2 the taps
are r[t] to r[t+3], and the wanted point lies at u = 1 - p/10 after tap 1 (the taps sit at -1, 0, 1, 2). The
coefficients are the cubic Lagrange weights

  L0 = -u(u-1)(u-2)/6, L1 = (u+1)(u-1)(u-2)/2, L2 = -(u+1)u(u-2)/2, L3 = (u+1)u(u-1)/6

rounded as H = round(16384 L) (16-bit signed, Q2.14), after which each phase's sum is forced to 16384 by adjusting
its largest tap. Phases 2 and 8 round to 16385 and phases 4 and 6 to 16383 before that adjustment. The table below
was computed with NumPy from these rules, and the model's coefficient generator writes the same table for the RTL.

.. table:: Interpolation coefficients H[p][j]

   ===  ===  ======  =====  =====  ======
    p    u    j = 0  j = 1  j = 2   j = 3
   ===  ===  ======  =====  =====  ======
    0   1.0       0      0  16384       0
    1   0.9    -270   1712  15409    -467
    2   0.8    -524   3539  14155    -786
    3   0.7    -745   5431  12673    -975
    4   0.6    -918   7340  11011   -1049
    5   0.5   -1024   9216   9216   -1024
    6   0.4   -1049  11011   7340    -918
    7   0.3    -975  12673   5431    -745
    8   0.2    -786  14155   3539    -524
    9   0.1    -467  15409   1712    -270
   ===  ===  ======  =====  =====  ======

The interpolated and weighted sample is

  v = sum over j of H[p][j] r[t+j],  v18 = sat18((v + 8192) >>> 14),  a = (v18 x w + 32768) >>> 16

with r 16-bit signed, w 16-bit unsigned and a 18-bit signed. The largest sum of tap magnitudes over a phase is
20,480 (phase 5), so the magnitude of v18 is at most 20,480 and the saturation never acts on legal inputs. Delays
change by at most one sample per sample, so t advances by 0, 1 or 2 and each beam reads only r[t+2] and r[t+3] per
sample, reusing the two others from the previous window. The zero and EARLY rules apply to each of the four taps as
of the sample that uses it, reused taps included.

.. list-table:: Response of the interpolator
   :header-rows: 1

   * - Frequency
     - Worst amplitude (phase 5)
     - Worst delay error
   * - 5 MHz
     - -0.074 dB
     - 0.03 ns
   * - 10 MHz
     - -1.07 dB
     - 0.44 ns
   * - 12.5 MHz
     - -2.53 dB
     - 1.01 ns

At 12.5 MHz the amplitude varies by 2.5 dB with the phase, so channels at different phases are weighted unevenly.
The requirements set no lateral response figure, and at 5 MHz the variation is below 0.1 dB.

Multipliers
~~~~~~~~~~~

Each channel-sample needs ten products: four taps and one weight for each of two beams. A MULT18X18D gives three
products per sample at three ``dp`` cycles per sample. The requirements' estimate of three multipliers per channel
gives nine slots, one short. Each channel slice therefore has four MULT18X18D, 12 slots of which 10 are used, and is
anchored on one DSP block.

.. list-table:: Multiplier slots of a channel slice
   :header-rows: 1

   * - Phase
     - M0
     - M1
     - M2
     - M3
   * - 0
     - beam 0 tap 0
     - beam 0 tap 1
     - beam 0 tap 2
     - beam 0 tap 3
   * - 1
     - beam 1 tap 0
     - beam 1 tap 1
     - beam 1 tap 2
     - beam 1 tap 3
   * - 2
     - beam 0 weight
     - beam 1 weight
     - free
     - free

The tap products are 16 x 16 bits and the weight product 18 x 17 bits (w is extended to a positive signed 17-bit
value), both inside the 18 x 18 multiplier.

Beam sums
---------

Each beam is summed in two halves. Channels 0 to 15 (chips 0 and 1, left side) and channels 16 to 31 (chips 2 and 3,
right side) are each added in a four-level pipelined tree near their slices, and the two partial sums travel to the
centre over registered hops. The beam sum B[m] is 23-bit signed. Its largest value is 32 x 20,480 = 655,360, well
inside the 23-bit range of 4,194,304. The sum and its late bit enter an asynchronous FIFO into ``be``.

A slice's ``apod`` register has no reset, so after a ``dp`` reset in mid-run it may hold an old product while
``apod_valid`` is low. Nothing reads it then. The beam sum is its only reader, and the sum's valid is channel 0's
``apod_valid`` delayed by exactly the sum's latency. Every slice's ``apod_valid`` equals channel 0's, because all
slices take their beam's valid from copies of one register and clear their valid pipelines on the same reset. A sum
marked valid therefore holds only products marked valid, and ``be`` takes sums only while they are valid. The sum
testbench compares every valid sum with the exact sum of the inputs one latency earlier while the inputs of invalid
cycles are random, and the top-level testbench checks in every ``dp`` cycle that all 32 slices' ``apod_valid``
agree. Synthesis keeps ``apod_valid`` only in slice 0, since nothing reads it in the others, so on the netlist the
testbench compares what each slice's valid pipeline is made from (its ``rd_valid``, phase copy and reset) with
slice 0's.

Shot timing
-----------

The fire period is the sample period in which ``pulser_trig`` asserts, and sample 0 of the shot is the one taken at
the reference edge that begins it. Input sample k is handed over in record period k, and record period 0 begins Q =
10 periods after the fire period. The decoder writes record address a on phase 0 of period a + 7L + Pdec, where Pdec
is the decoder's fixed pipeline in periods (stated by the decoder RTL, at most 3 in the latency budget). Beam reads
use phases 1 and 2.

The sequencer starts each beam's generators so that the record reads of beam sample m fall in the period in which
address m + 1 - lead is written. The line of a shot then occupies the periods 1 - lead + 7L + Pdec to 2048 - lead +
7L + Pdec. With a large lead the start lies before record period 0, or even before the fire, which is allowed,
because the first samples of such a line read only negative or not-yet-written addresses, and those read as zero.
The generators need 24 periods before sample 0 to load the headers and the first two segments of all channels.

The minimum shot period follows from the next line having to start after the current one has ended on the same
generators:

  T_shot >= 2048 + 24 + lead(next) - lead(current) + 7 (L(current) - L(next))

The lead field allows up to 1023 and L can change from 16 to 1 between groups, which gives 2048 + 24 + 1023 + 105 =
3,200 periods. The sequencer therefore never fires faster than once per 3,200 sample periods (80 us, 12,500
shots/s). The other limits are smaller. The decoder needs 2048 + 7L <= 2,160 periods. The next shot may overwrite a
record address only after the current shot's beams have read it for the last time, which needs a shot period above
803 - lead + 7 (L(current) - L(next)) <= 908 periods. At 10,000 shots/s a shot lasts 4,000 periods.

Back-end
--------

Each beam has its own back-end in ``be``, which processes one sample per two cycles.

Pair sum and average
~~~~~~~~~~~~~~~~~~~~

A group is the run of shots from a shot-table entry with group start to one with group end, normally a Golay pair
times 1 to 64 averages (N = 2 to 128). A 2048 x 36 accumulator in four DP16KD (512 x 36 mode) is read, added to and
written back once per sample. The first shot writes, later shots add, and the last shot passes the sum S on (30-bit
signed, at most 128 x 655,360 = 8.4 x 10^7 in magnitude). Consecutive samples use consecutive addresses, so the loop
needs no forwarding, and the block RAM output register closes it at 80 MHz.

The sum is scaled by a shift and the remainder of the division by N goes into the gain:

  nshift = ceil(log2 N) (0 for N = 1),  Avg = sat21((S + 2^(nshift-1)) >>> nshift) (Avg = S for nshift = 0)

and the gain code is corrected by corr[N] = round(256 log2(2^nshift / N)), which is 0 for powers of two. The
saturation never acts, because the magnitude of Avg is at most 655,360.

.. list-table:: Examples of the average correction
   :header-rows: 1

   * - N
     - nshift
     - corr[N]
     - Residual error
   * - 6, 12, 24, 48, 96
     - 3 to 7
     - 106
     - -0.006 dB
   * - 10, 20
     - 4, 5
     - 174
     - +0.010 dB
   * - 100
     - 7
     - 91
     - -0.004 dB

Gain
~~~~

The gain code g[m] is signed in units of 1/256 octave (2^(1/256) in amplitude, 0.0235 dB). The curve has 16 points
(P_j, a 12-bit sample, and G_j, 16-bit signed). For sample m the board takes the highest j with P_j <= m. For m
below P_0 the code is G_0, for j = 15 it is G_15, and otherwise

  g = G_j + ((slope_j x (m - P_j)) >>> 16),  slope_j = floor((G_(j+1) - G_j) x 65536 / (P_(j+1) - P_j))

A segment with P_(j+1) = P_j is empty. With nondecreasing points this is the usual piecewise-linear curve, and with
points out of order it still selects one segment for every m, whose denominator is then positive. The code is
corrected, g += corr[N], and clamped to -2048 to 4095 (-48.2 to +96.3 dB).

The slopes come from a serial divider, 35 cycles per segment and 525 ``be`` cycles (6.6 us) for all 15. The divider
runs on the pending gain points after every write to them, and the back-end adopts the points and slopes at the
first shot start after the division has finished. Sampling the points at a shot start and dividing then would leave
the first 263 samples of that line without their slopes.

The amplitude step uses e = g >>> 8, f = g & 255 and a table T[f] = round(65536 x 2^(f/256)) of 256 17-bit entries
(one DP16KD per beam):

  A18 = Avg >>> 3,  P = A18 x T[f],  sh = 16 - e (1 to 24),  yg = sat17((P + 2^(sh-1)) >>> sh)

so yg = A18 x 2^(g/256) rounded.

.. list-table:: Selected entries of the gain table
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 64
     - 128
     - 192
     - 254
     - 255
   * - T[f]
     - 65536
     - 65714
     - 65892
     - 77936
     - 92682
     - 110218
     - 130364
     - 130718

The gain code for m depends only on m, so it is computed a few samples ahead and the table read is not on the sample
path.

Envelope
~~~~~~~~

The quadrature signal comes from a 27-tap Hilbert FIR whose odd taps k = 1, 3, .., 13 are h_k = round(131072 x
(2/(pi k)) x (0.54 + 0.46 cos(pi k/14))) and whose even taps are zero:

  q[c] = sat17((sum over k of h_k (yg[c-k] - yg[c+k]) + 65536) >>> 17),  i[c] = yg[c]

with yg taken as zero outside 0 to 2047. The filter's group delay is 13 samples.

.. list-table:: Hilbert coefficients
   :header-rows: 1

   * - k
     - 1
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
   * - h_k
     - 82481
     - 25023
     - 12343
     - 6437
     - 3156
     - 1368
     - 588

The response is within 0.03 dB of unity from 2.5 to 17.5 MHz and 0.3 dB down at 2 and 18 MHz. The seven products and
the gain product fill exactly the eight slots of the beam's four MULT18X18D.

The magnitude is a 12-iteration vectoring CORDIC on 21-bit registers with x0 = abs(i) << 2 and y0 = q << 2. In
iteration n = 0..11, when y >= 0 the update is x' = x + (y >>> n), y' = y - (x >>> n), and otherwise x' = x - (y >>>
n), y' = y + (x >>> n). The result is scaled by 0.607422 (against 1/K = 0.607253) as

  env[c] = sat16u(((x >>> 1) + (x >>> 3) - (x >>> 6) - (x >>> 9)) >>> 2)

The largest x reached is 610,498, inside the 21-bit range of 1,048,575. Over 10^5 random inputs, those of magnitude
1,000 to 60,000 show errors between -0.038% and +0.12%.

Gates and alarms
~~~~~~~~~~~~~~~~

Each beam has two gates, each with a start, a width and a threshold. A gate's window is c from the start to start +
width - 1 and not beyond 2047. The first crossing is the first c in the window with env[c] >= threshold, the peak is
the largest env in the window, and its position the first c holding it. Gate results exist only on the last shot of
a group.

Alarm pin alarm[2b + g] asserts on the first crossing of gate g of beam b and holds for the programmed time, counted
in 1 us units (80 ``be`` cycles). A hold of 0 gives a pulse of 1 us, and a new crossing restarts the hold. Each
alarm is also reported to the host with the encoder counts latched at the fire of the group's last shot. The reports
use their own queue, so a full line queue never delays one.

Compression and line handling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line is peak-hold compressed by C = 1, 2, 4, 8 or 16, with point[j] the largest env[c] for c from jC to jC +
C - 1. Each beam writes its lines into its own line queue of 16 DP16KD (16,384 words), which crosses into ``usb``. An
uncompressed line packet is 2,068 words, so a queue holds seven whole lines, 1.4 ms of one beam's lines at 10,000
shots/s in pairs.

A line is accepted or dropped whole at its first sample. It is dropped when the queue's free space, seen from
``be``, is less than the whole line. Drops are counted, and the count since the last delivered line goes in the next
delivered line's header. The header carries the gate results, which are known only after the last point, so the line
reserves its header words, writes the points, fills the header in and is committed as a whole. The packet layer
starts a line packet only when the line has been committed.

SDRAM
-----

The SDRAM has 4 banks of 8,192 rows of 512 16-bit words (256 Mbit). A word address A[23:0] maps to column A[8:0],
bank A[10:9] and row A[23:11], so every run of 2,048 words covers one row in all four banks.

.. list-table:: SDRAM map
   :header-rows: 1

   * - Region
     - Address
     - Contents
   * - Lower half, A[23] = 0
     - slot s x 1024 + word
     - 8,192 law slots of 1,024 words
   * - Upper half, A[23] = 1
     - 2^23 + slot r x 65536 + channel x 2048 + sample
     - ring of 128 raw slots of 65,536 words (32 channels x 2,048 samples)

A law fetch reads 656 words at one row address, 512 in one bank and 144 in the next. A raw channel is four row
accesses of 512 words. The DMA serves, in priority order, refresh, law fetch, raw write, raw read-back and law
upload. Law uploads are refused while the sequencer runs, so they never compete with a scan.

The controller uses the following figures, assumed until the SDRAM part is chosen, at 100 MHz.

.. list-table:: SDRAM timing figures (assumed)
   :header-rows: 1

   * - Figure
     - Value
   * - ACTIVE to READ or WRITE (tRCD)
     - 20 ns, 2 cycles
   * - PRECHARGE (tRP)
     - 20 ns, 2 cycles
   * - Write recovery (tWR)
     - 2 cycles
   * - AUTO REFRESH (tRFC), ACTIVE to ACTIVE (tRC)
     - 70 ns, 7 cycles
   * - CAS latency
     - 3 cycles
   * - Refresh
     - 8,192 per 64 ms

For the budget we assume no bank overlap at all. A read access of n words in one row costs n + 8 cycles (tRCD, CAS
latency, tRP and one cycle of bus turnaround) and a write access n + 7 cycles (tRCD, tWR, tRP and one cycle of
turnaround). The controller refreshes every 750 cycles (7.5 us), so 8,192 refreshes take 61.44 ms and every row has
2.56 ms of slack against the 64 ms limit. A refresh costs 17 cycles (PRECHARGE ALL, AUTO REFRESH and the reopening
of an interrupted access).

.. list-table:: SDRAM bandwidth during a scan at 10,000 shots/s with 400 raw shots/s
   :header-rows: 1

   * - Traffic
     - Words per second
     - Row accesses per second
     - Million cycles per second
   * - Refresh
     - 
     - 133,333 refreshes
     - 2.27
   * - Law fetch, 2 laws per group, groups of 2 shots
     - 6.56 M (105 Mb/s)
     - 20,000
     - 6.72
   * - Raw write
     - 26.2 M (419 Mb/s)
     - 51,200
     - 26.57
   * - Raw read-back
     - 26.2 M (419 Mb/s)
     - 51,200
     - 26.62
   * - Total
     - 
     - 
     - 62.18 (62% of 100)

The raw traffic is 839 Mb/s written and read. With groups of one shot the law fetch doubles to 13.44 million cycles
per second and the total is 68.9%. A raw bank drains in 65,536 + 128 x 7 = 66,432 cycles (0.66 ms) alone and in at
most 0.79 ms behind refresh and law fetch, well inside the 2.5 ms between raw shots. A group's two laws take 1,344
cycles (13.4 us), and at most 18.8 us including one refresh and one raw row access ahead of them, against at least
one shot period (80 us) before the next group start. When the laws are not in at a group start, the sequencer holds
the fire and counts the delay.

Host link
---------

The bridge is a 245-style synchronous FIFO interface, 16 bits at 100 MHz, shared by both directions, with a peak of
1.6 Gb/s. Board packets go out in the order responses, alarm reports, chip events, status, lines (the two beams in
turn) and raw data.

.. list-table:: Host link traffic at 10,000 shots/s in pairs with 400 raw shots/s
   :header-rows: 1

   * - Traffic
     - Words per packet
     - Packets per second
     - Mb/s
   * - Lines, both beams, C = 1
     - 2,068
     - 10,000
     - 330.9
   * - Raw read-back, 32 channels per raw shot
     - 2,054
     - 12,800
     - 420.7
   * - Alarm reports, four per group
     - 11
     - 20,000
     - 3.5
   * - Total
     - 
     - 
     - 755.1

The total is 47% of the peak. The host is assumed to leave the bridge able to take data for at least three quarters
of the time, averaged over 10 ms, which is an assumed figure for the host's driver and the bridge chip. The usable
rate is then 1.2 Gb/s and the scan takes 63% of it. With groups of one shot the lines double to 661.8 Mb/s and the
total of 1,089 Mb/s takes 91%. In that case raw read-back, the lowest priority, falls behind, and raw shots that
find the ring full are dropped and counted. The rated rates are for groups of at least one pair. A raw packet starts
only when its 2,048 samples are in the ``sd`` to ``usb`` buffer (four DP16KD, two channel records), so it always
completes once started.

The line and alarm queues sit with the back-ends on the bottom RAM row and the transmitter under the top pins,
about 70 rows apart. Each queue's read port therefore reaches the transmitter through a queue link, whose two ends
are both in ``usb`` and exchange only registers, two stages each way. The source end pops the queue while the free
space that the reader end returns exceeds the words it popped in the last round trip, and the reader end keeps 16
words behind a read port with the queue's own timing. Each end also registers what arrives from the hops before
any logic uses it. The round trip is 2 x 2 + 5 = 9 cycles, so 16 words keep one word a cycle flowing. The link
never runs empty inside a packet: a word that was not the last visible one in the queue when it was popped has its
successor visible in the next cycle, and the flow control never holds it back. A ``be`` reset stops the queue's
writes and commits and drops only the packet being written, while the committed end and its handshake keep
running, so every committed line and report is still sent whole. A ``usb`` reset empties the queue and travels
with the words through the link, the reader end drops what was ahead of it, and the source end waits until the
free space it sees was sent after the reader emptied.

Ordering of host packets
~~~~~~~~~~~~~~~~~~~~~~~~

Host packets take effect in the order in which they arrive. Settings that control a running shot take effect at the
next shot boundary, and the code, chip length and decode settings at the next group start. The back-end samples its
settings at the start of each shot it processes, except for the gain points (section Gain).

A register write is complete when its register holds the value, or, for a setting that takes effect at a boundary,
when its pending register holds it. A read returns the pending value. Activation at a boundary never delays a
response or a later packet. Without this rule, reading back a deferred setting while the sequencer is stopped would
wait for a boundary that never comes and hang the link.

A run command is not performed before every earlier law upload is in the SDRAM, so the first shot never fetches a
half-written slot. A law upload is refused at its header while the sequencer runs, and never after part of it has
been written.

Alarm latency
-------------

Each alarm must assert within 2 us of the last contributing sample reaching the pins. For an alarm at crossing c the
reference is the arrival at the pins of the first bit of the newest channel sample with a nonzero coefficient in
beam sample c of the last shot. The Hilbert filter's look-ahead makes env[c] depend on later beam samples too, and
counting its group delay in the chain keeps the budget on the safe side.

The chain runs at fixed depth except for one term. The newest sample that beam sample c can read from an active
channel is decoded address c + 1 - i_min, where i_min is the smallest active integer delay, while the beam is formed
when address c + 1 - lead is written. The beam therefore waits i_min - lead periods for the law, and a sample that
is not late has i_min - lead <= ALLOW - 1. Each stage below includes its wait for its slot, and the RTL of each
stage must stay within its budget.

.. list-table:: Alarm latency budget
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Depth
     - Time (ns)
   * - First bit at the pins to the start of its record period (50 ns - t_PD + delta)
     - derived
     - 49
   * - Tap 3 with a zero coefficient, the newest contributing sample one period earlier
     - 1 period
     - 25
   * - Handover on phase 2, two hops to the slice, decoder, record write (Pdec, as built)
     - 5 periods
     - 125
   * - Law wait, i_min - lead, at most ALLOW - 1
     - 31 periods
     - 775
   * - Record read on phases 1 and 2, tap products, tap sum, weight product
     - 4 periods
     - 100
   * - Half sums, hops to the centre, final sum
     - 3 periods
     - 75
   * - Crossing into ``be`` (FIFO write, pointer synchronizer, read)
     - 3 periods
     - 75
   * - Accumulator read and add
     - 4 ``be`` cycles
     - 50
   * - Average shift and gain product
     - 6 ``be`` cycles
     - 75
   * - Hilbert group delay
     - 13 periods
     - 325
   * - Hilbert pre-subtraction, products, sum and rounding
     - 10 ``be`` cycles
     - 125
   * - CORDIC (absolute value, six stages of two iterations, scaling, saturation)
     - 10 ``be`` cycles
     - 125
   * - Gate compare and first crossing
     - 2 ``be`` cycles
     - 25
   * - Alarm register in the fabric, routing and output buffer
     - 2 ``be`` cycles
     - 25
   * - Total
     - 
     - 1,924

The decoder as built holds each output three periods for the lost-address rule, so Pdec is five periods and not
the three first budgeted, and the table's total grows by 50 ns to 1,974 ns. The slices and the back-end differ from
their rows as well (the slices by about two periods more, the back-end by five ``be`` cycles less), so the chain is
to be measured from pin to pin in the top-level testbench rather than summed here. The first measurement, in the CI
case, gave 1.1 us for an alarm that is not late.

With the budget as first summed (1,924 ns) the total left 76 ns (three periods) of the 2 us. Without the law wait the
fixed part was 1,149 ns, and the largest allowance that fits was 1 + floor((2000 - 1149)/25) = 35 samples. We keep ALLOW = 32 samples (0.8 us), so that
registered hops added during placement can be absorbed without a change to the flag. A beam sample that is late is
flagged, and its alarm is not held to the 2 us limit.

Chip loss and realignment
-------------------------

A chip whose bit clock is declared lost (section Capture and handover) has its channels' record words marked invalid
from its lost address to the end of the shot, leaves the aperture from the next shot, and sets CHIP_LOST in the
group's lines. Chip setup realigns it without the host and without reconfiguration, on the shared SPI at 10 MHz
(24-bit frames with one idle bit, 2.5 us per frame).

.. list-table:: Realignment of one chip
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - Bit clock seen running, one toggle per sample for 1,024 samples
     - 25.6 us
   * - Capture domain reset and release
     - 0.2 us
   * - Replay of the register image (14 settings) and sync pattern select
     - 37.5 us
   * - Chip pipeline and settling, 64 samples
     - 1.6 us
   * - Bit offset search, all 12 offsets in parallel, 64 matching words
     - 1.6 us
   * - Handover check, settled bin over 64 samples
     - 1.6 us
   * - Normal data select and 64 samples of settling
     - 4.1 us
   * - Total
     - 72.2 us

The sync word 0x03F has 12 distinct rotations, so exactly one offset matches. A failed search or check restarts the
sequence at the capture reset. When all four chips are lost at once, the SPI steps run one chip after the other and
the total is about 200 us. The chip rejoins at the next pair start, a code A shot at an even offset within its
group. A pair is never split, because a chip present for only one shot of a pair leaves sidelobes near -25 dB.
Rejoining only at group starts would not do, because a group of 128 shots could keep the chip out for 127 shots.
Pair starts come every two shots, so at 10,000 shots/s chips 0 to 2 are present again within five shots of their
bit clock's return, against the requirement of 100 shots (10 ms). The group's line headers show the chips lost and
rejoined.

Chip 3 is the exception. Its capture clocks come from PLL D, which locks to its bit clock, and a loss of LOCK holds
its capture domain in reset until LOCK returns. After a dropout PLL D has to acquire the returning clock again, and
the family data sheet bounds that time by t_LOCK in its sysCLOCK PLL timing table. That table has not been read
for this budget, so it takes the figure usually quoted, 15 ms, as assumed. The wait
overlaps the bit-clock check of the first step, so the worst case is 15 ms + 46.6 us, about 151 shots at 10,000
shots/s, and up to two more to the next pair start. That misses the requirement by about 53 shots. The PLL model
in ``sim/prims`` relocks after 200 phase-detector cycles (0.83 us at 240 MHz), so no testbench shows this wait.
The requirement holds only if t_LOCK is at most 9.75 ms.

.. list-table:: Realignment of chip 3 after a loss of LOCK
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - PLL D lock, t_LOCK (assumed), overlapping the bit-clock check
     - 15 ms
   * - Capture reset to normal data select, as for the other chips
     - 46.6 us
   * - Pair start
     - up to 200 us
   * - Total, in shots at 10,000 shots/s
     - about 153 (limit 100)

Chip 3 clocking trials
~~~~~~~~~~~~~~~~~~~~~~

We looked for a structure in which chip 3 does not wait for a PLL, without moving a ball. The obvious one gives
chip 3 its own edge-clock synchronizer and CLKDIVF, placed by BEL attributes on the right side's free sites as
``flow/floorplan.py`` places DSP and RAM blocks. ``make capture-bel`` (outside CI, about 2 minutes on two cores)
puts the four capture chains and ``clocks`` through nextpnr-ecp5 0.11.1 with the committed LPF. The placement
script gives chip 2 the synchronizer of bank 2 edge clock 0 and CLKDIV0, and chip 3 the synchronizer of bank 3
edge clock 1 and CLKDIV1. The results at commit 50d4b12 were these.

.. list-table:: Chip 3 clocking trials (``make capture-bel``, nextpnr-ecp5 0.11.1)
   :header-rows: 1
   :widths: 38 62

   * - Trial
     - What nextpnr does
   * - Chip 3 on PLL D, as built
     - packs, places and routes, chip 3 on bank 3 edge clock 0 from PLL D at EHXPLL_UR
   * - Chip 3 on a divider of its own
     - stops in packing: ``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``
   * - As above, with the BEL attributes
     - stops in the same way. Bank 3's edge clock is still promoted as ECLK0, so chip 3's divider is sent to
       CLKDIV0, which chip 2 holds
   * - As above, with ``--allow-fabric-eclk``
     - stops in the same way
   * - Chip 3 alone, with the BEL attributes
     - stops: ``Unable to route edge clock source 'fe_bclk_p[3]$TRELLIS_IO_IN'`` to the synchronizer ``using
       dedicated routing``
   * - Chip 3 alone, with the BEL attributes and ``--allow-fabric-eclk``
     - routes, with the synchronizer on ECLKSYNC0_BK3 and the divider on CLKDIV0 instead of the sites given.
       The bit clock runs from the C18 buffer over 13 pips of general routing (six-row wires down the right
       edge) into the synchronizer's fabric input ``G_JURQECLKCIB0``

Two things stand in the way. The packer of nextpnr-ecp5 0.11.1 chooses the edge-clock index of a bank itself, the
first free one in the order in which it meets the banks' I/O cells, and then moves every synchronizer and divider
to the sites of that index whatever BEL they were given. The trials show this, and the packer's source reads the
same way. Chips 2 and 3 sit in different banks, so both get index
0 and both dividers need CLKDIV0. In addition, C18 is a GPLL input and has no dedicated route to an edge-clock
synchronizer. The ECLK_R tile of the Trellis database lists as synchronizer inputs only the PCLKT balls of banks 2
and 3, the outputs of the two right-side PLLs and two fabric inputs. With the pinout frozen, no option with a
divider of its own keeps every ball on a dedicated clock route.

Two options remain. The first keeps PLL D and lets the realign controller release chip 3 on its own checks instead
of LOCK: the bit-clock watch, which is clocked by the pad and does not depend on PLL D, then the bit offset search
over 64 matching words and the handover check over 64 samples. These show that capture works at the end of the
check, and the phase detector and loss monitor go on checking afterwards, so a PLL that is still slewing gives a
loss and a new attempt rather than bad data. What the data sheet says about the outputs before LOCK has not been
read, so we take them as unspecified in frequency and phase, and a runt cycle could then reach the capture domain
while it is running. The change is one term in ``bf_top`` (LOCK would no longer hold ``cap3``), and its rejoin time
follows PLL D's real acquisition time, for which no data-sheet figure below t_LOCK exists. It has not been
simulated, because the PLL model has no behaviour before LOCK to test it against.

The second option is the one that data-sheet figures support. Chip 3's bit clock moves to L19 (PCLKT3_0, a spare
ball of bank 3 and its place in the first plan) and feeds an edge-clock synchronizer and a CLKDIVF of its own, as
chips 0 and 2 do. PLL D then goes, and chip 3 realigns in 72.2 us like the others. It needs a pinout change with
its written reason in the Pin and bank plan, and a placer that puts bank 3 on edge clock 1, which nextpnr-ecp5
0.11.1 does not do. The trials above show the second part, and the first part has not been tried.

Interface timing budgets
------------------------

Every budget below takes the I/O cell and buffer delays of the Trellis timing database for speed grade 8, which
is what nextpnr-ecp5 uses, and the device's characterised figures from the family data sheet where they have
been read. Board traces and the external parts' figures are assumed, because
neither the board nor every part has been chosen, and each table marks them. nextpnr reports no path against an
external clock and leaves out the clock networks' insertion delay, so none of these budgets can be checked on a
routed image yet. A delay given as a range runs from the fastest to the slowest corner of the database.

The tables are written by ``tools/io_budget.py`` from the database and from the figures in that script, and
``make io-budget-test`` fails when a table here differs from what the script writes now. A figure changes in the
script, never in this document.

Front-end LVDS
~~~~~~~~~~~~~~

Each chip's bit clock is centred in the data eye at its pins. The clock reaches the IDDRX2F through the edge-clock
synchronizer and the bank's edge-clock tree, which takes longer than the data's way through the buffer and the
DELAYG, and the DELAYG is there to take up the difference. The family data sheet gives 0.32 ns of setup and hold at
the balls for a centred GDDRX2 receiver with the data delay in ECLK_CENTERED mode (the ECP5 and ECP5-5G High-Speed
I/O Interface technical note quotes the data sheet's tSU_GDDRX2 and tHO_GDDRX2 in its section on receive centred
interfaces), and nextpnr writes that mode as 11 delay taps. The image sets USER_DEFINED with 0 taps on every chip,
so the data arrive earlier against the clock than in the characterised case, and the margin moves from the hold
side to the setup side. For chip 1, whose edge clock also passes the edge-clock bridge, the characterised mode is
ECLKBRIDGE_CENTERED with 29 taps, and with 0 taps the hold side goes negative. That figure rests on an assumed 25
ps per tap, since the data sheet's tap size has not been read. It is a listed miss, and giving each chip its mode's
delay code (11 taps for chips 0 and 2, 29 for chip 1) leaves 0.47 ns on both sides. That is a change of
``DELAY_TAPS`` in ``bf_top``.

The routed pin-fit top gives no figure for the clock insertion either. ``make io-delays`` (outside CI, at commit
25fa51c) lists the delays that nextpnr-ecp5 gives its 96 connections into the capture I/O cells, and every edge
clock and capture clock connection is 0 ns while every DELAYG output is 0.05 ns.

The full-size routed image does not give the DELAYG settings either. In the reports of the four seeds of the
release run of ``make full`` at 37b0259, the one timed connection of each data pair, inside its I/O cell, is 0.60 ns
on all 32 pairs, and the arrivals of the routed crossing check start at the capture clock net, after the edge clock.
A setting has to take up the difference between the edge clock's insertion and the data's path at the IDDRX2F,
and nextpnr times the edge-clock side at 0 ns, so the routed delays hold no figure to derive it from. The settings
below therefore rest on the data sheet's centred figures and the assumed tap size (11 taps for chips 0 and 2 and 29
for chip 1), and chip 3's setting remains a guess.

Chip 3 takes its edge clock from PLL D, whose feedback is CLKOP at the PLL, so the offset between the C18 ball and
the edge clock at the IDDRX2F has no characterised figure at all. Chip 3's budget cannot be derived until that
offset is measured, and until then its DELAYG setting is a guess.

.. begin budget front_end (generated by tools/io_budget.py)

.. list-table:: Front-end LVDS, per bit at the FPGA balls
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - Unit interval at 480 Mb/s
     - 2.083 ns
     - design
   * - Data on each side of the centred bit-clock edge
     - 1.042 ns
     - design
   * - Data-to-clock skew at the chip's pins
     - +/-0.150 ns
     - assumed
   * - Pair-to-pair and clock trace skew
     - +/-0.050 ns
     - assumed
   * - Clock-to-data jitter
     - +/-0.050 ns
     - assumed
   * - LVDS input buffer, data and bit clock alike
     - 0.437 ns
     - Trellis speed 8
   * - IDDRX2F setup and hold at the cell, against its edge clock
     - 0.284 ns, 0.098 ns
     - Trellis speed 8
   * - Setup and hold at the balls, GDDRX2 centred, data delay in ECLK_CENTERED mode
     - 0.320 ns each
     - data sheet
   * - Delay code of ECLK_CENTERED and of ECLKBRIDGE_CENTERED
     - 11, 29 taps
     - nextpnr-ecp5 0.11.1
   * - Delay per tap
     - 0.025 ns
     - assumed
   * - DELAYG setting as built (USER_DEFINED), every chip
     - 0 taps
     - design
   * - Chips 0 and 2: data early against the characterised setting
     - 0.275 ns
     - 
   * - Chips 0 and 2: margin before and after the clock edge
     - 0.747 ns, 0.197 ns
     - 
   * - Chip 1, through the edge-clock bridge: data early against the characterised setting
     - 0.725 ns
     - 
   * - Chip 1, through the edge-clock bridge: margin before and after the clock edge
     - 1.197 ns, -0.253 ns
     - 
   * - Any chip with its mode's delay code: margin on each side
     - 0.472 ns
     - 
   * - Chip 3: offset of PLL D's edge clock at the IDDRX2F from the C18 ball
     - not known
     - 

.. end budget front_end

SDRAM
~~~~~

The SDRAM part is not named, so the budget uses the generic -7 and -75 grade figures of the Interface
specification, assumed. Every SDRAM pin is registered in its I/O cell, and ``sdram_clk`` leaves through an
ODDRX1F on PLL B's output shifted by 225 degrees, so the clock and the command leave through the same kind of
cell and buffer. The read data of a READ launched at ``sd`` edge 0 are taken at edge 40 ns (CL + 1). All four
margins are positive, and the smallest is the SDRAM's hold at 2.45 ns.

.. begin budget sdram (generated by tools/io_budget.py)

.. list-table:: SDRAM at 100 MHz, times from the sd edge at the I/O cells
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - SDRAM clock shift (PLL B CLKOS, 225 degrees)
     - 6.250 ns
     - design
   * - Offset between PLL B's two outputs at the I/O cells
     - +/-0.200 ns
     - assumed
   * - ODDRX1F clock to output (SDRAM clock)
     - 0.739 to 0.743 ns
     - Trellis speed 8
   * - Output register clock to output (command, address, data)
     - 1.018 ns
     - Trellis speed 8
   * - LVCMOS33 output buffer
     - 1.819 to 2.193 ns
     - Trellis speed 8
   * - LVCMOS33 input buffer
     - 0.921 to 0.970 ns
     - Trellis speed 8
   * - Input register setup and hold
     - 0.317 ns, 0.258 ns
     - Trellis speed 8
   * - Board trace, every signal
     - 0.400 to 0.600 ns
     - assumed
   * - SDRAM tIS, tIH
     - 1.5 ns, 0.8 ns
     - assumed
   * - SDRAM tAC (CL 3), tOH
     - 5.4 ns, 2.7 ns
     - assumed
   * - SDRAM clock at the SDRAM
     - 9.008 to 9.986 ns
     - 
   * - Command and write data at the SDRAM
     - 3.237 to 3.811 ns
     - 
   * - Setup margin at the SDRAM
     - 3.697 ns
     - 
   * - Hold margin at the SDRAM
     - 2.451 ns
     - 
   * - Read data valid at the input register
     - 36.956 to 43.029 ns
     - 
   * - Read setup margin, captured at the fourth sd edge (40 ns)
     - 2.727 ns
     - 
   * - Read hold margin at that edge
     - 2.771 ns
     - 

.. end budget sdram

Host bridge
~~~~~~~~~~~

The bridge chip is not named either, so the budget uses a typical 245-style part's figures, assumed. PLL C locks
its feedback on the primary network to the ``usb_clk`` input, so the input buffer's delay is not compensated and
the ``usb`` edge at the I/O cells lags the bridge's clock. The 0.625 ns advance of PLL C takes part of it back.
The input hold margin of 0.72 ns is the smallest, and it depends on the bridge's fastest output delay more than on
anything in the FPGA.

.. begin budget bridge (generated by tools/io_budget.py)

.. list-table:: Bridge at 100 MHz, times from the bridge's clock edge at its pin
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - Clock and data traces
     - 0.300 to 0.600 ns
     - assumed
   * - LVCMOS33 input buffer of ``usb_clk``, outside the PLL C feedback
     - 0.921 to 0.970 ns
     - Trellis speed 8
   * - PLL C advance of ``usb`` (CLKOS against CLKOP)
     - 0.625 ns
     - design
   * - PLL C static phase error
     - +/-0.300 ns
     - assumed
   * - Bridge clock to output, typical 245-style part
     - 1.000 to 7.000 ns
     - assumed
   * - Bridge input setup and hold, typical part
     - 1.0 ns, 0.0 ns
     - assumed
   * - Output register, tristate register, LVCMOS33 output buffer
     - 1.018 ns, 0.763 ns, 1.819 to 2.193 ns
     - Trellis speed 8
   * - Input register setup and hold
     - 0.317 ns, 0.258 ns
     - Trellis speed 8
   * - ``usb`` edge at the I/O cells
     - 0.296 to 1.245 ns
     - 
   * - Bridge data at the input register
     - 2.221 to 8.570 ns
     - 
   * - Input setup margin
     - 1.409 ns
     - 
   * - Input hold margin
     - 0.718 ns
     - 
   * - FPGA data and strobes at the bridge
     - 3.433 to 5.056 ns
     - 
   * - FPGA bus drive at the bridge
     - 3.472 to 5.150 ns
     - 
   * - Output setup margin at the bridge
     - 3.944 ns
     - 
   * - Output hold margin at the bridge
     - 3.433 ns
     - 

.. end budget bridge

Front-end SPI
~~~~~~~~~~~~~

The SPI pins are driven and sampled by fabric registers in ``dp``, not by I/O cell registers, so their delays
depend on the route. We allow 2 to 8 ns out and 1 to 5 ns in, assumed until the routed report gives the paths.
``fe_spi_mosi`` and ``fe_spi_sclk`` leave on the same ``dp`` edge, and the chip samples MOSI half a period later.
The FPGA samples ``fe_spi_miso`` on the ``dp`` edge that launches the rising SCLK edge, 50 ns after the edge that
launched the falling one, so the chip's 30 ns valid time (assumed) leaves 6 ns.

.. begin budget spi (generated by tools/io_budget.py)

.. list-table:: SPI to the front-end chips at 10 MHz, times from the dp edge
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - LVCMOS25 output and input buffers
     - 1.736 to 1.766 ns, 0.826 to 0.876 ns
     - Trellis speed 8
   * - Fabric register, routing and output buffer to the ball
     - 2.000 to 8.000 ns
     - assumed
   * - Ball, input buffer and routing to the fabric register
     - 1.000 to 5.000 ns
     - assumed
   * - Board trace, each way
     - 0.500 ns
     - assumed
   * - Half SCLK period (6 dp cycles)
     - 50.000 ns
     - design
   * - Chip MOSI setup and hold, MISO valid after SCLK falls
     - 5 ns, 5 ns, 30 ns
     - assumed
   * - MOSI setup and hold margins at the chip
     - 39.000 ns, 39.000 ns
     - 
   * - MISO setup margin at the dp edge that raises SCLK
     - 6.000 ns
     - 

.. end budget spi

Encoders, pulser, alarms and configuration flash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder inputs have no clock of their own. Each passes two synchronizing flops and a filter that takes a level
after 4 stable ``dp`` cycles, so a level must last 5 cycles to be seen in every phase, and A and B edges must fall
in different ``dp`` cycles to keep their order. The assumed encoder holds every level for at least 100 ns.

.. begin budget encoder (generated by tools/io_budget.py)

.. list-table:: Encoder inputs
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - Shortest level on A, B and Z
     - 100.000 ns
     - assumed
   * - Filter (4 dp cycles) and sampling uncertainty (1 dp cycle)
     - 41.667 ns
     - design
   * - Margin on the shortest level
     - 58.333 ns
     - 
   * - Margin between an A edge and the next B edge, which need different dp cycles
     - 91.667 ns
     - 

.. end budget encoder

``pulser_trig`` rises in the ``dp`` cycle that begins at the reference edge of the fire period. Its delay only
shifts the time origin of every channel alike, but it must stay inside the fire period.

.. begin budget pulser (generated by tools/io_budget.py)

.. list-table:: Pulser trigger, times from a rising edge of ``ref_clk_a`` at its ball
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - LVCMOS25 input buffer of ``ref_clk_a``, outside the PLL A feedback
     - 0.826 to 0.876 ns
     - Trellis speed 8
   * - PLL A static phase error (delta of the handover window)
     - +/-1.000 ns
     - assumed
   * - Fabric register, routing and output buffer to the ball
     - 2.000 to 8.000 ns
     - assumed
   * - ``pulser_trig`` rising at its ball
     - 1.826 to 9.876 ns
     - 
   * - Margin to the end of the fire period (25 ns)
     - 15.124 ns
     - 

.. end budget pulser

The alarm pins are registered in the fabric as well. The latency budget allows them two ``be`` cycles.

.. begin budget alarm (generated by tools/io_budget.py)

.. list-table:: Alarm outputs
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - Fabric register, routing and output buffer to the ball
     - 2.000 to 8.000 ns
     - assumed
   * - Allowance in the alarm latency budget (2 be cycles)
     - 25.000 ns
     - design
   * - Margin in that allowance
     - 17.000 ns
     - 

.. end budget alarm

The device boots from the configuration flash in master SPI mode, with the master clock and the read command that
ecppack leaves at their defaults. The flash part is not named, so the budget uses a typical SPI NOR part's
figures, assumed. With these figures the margin stays positive for master clocks up to 33 MHz.

.. begin budget flash (generated by tools/io_budget.py)

.. list-table:: Configuration flash in master SPI mode
   :header-rows: 1
   :widths: 58 24 18

   * - Item
     - Figure
     - Source
   * - Master clock, ecppack without ``--freq``
     - 2.4 MHz
     - assumed
   * - Flash output valid after the falling clock, typical SPI NOR part
     - 8.000 ns
     - assumed
   * - FPGA setup on the configuration data ball
     - 5.000 ns
     - assumed
   * - Board trace, each way
     - 1.000 ns
     - assumed
   * - Read setup margin in half a clock period
     - 193.333 ns
     - 

.. end budget flash

Resets
------

Each domain has an asynchronously asserted and synchronously released reset, from power-on with PLL lock, from its
soft reset register, and for the capture domains from chip setup. Every crossing is held in reset by either side's
reset and reports not ready on both sides from the moment either reset asserts until both are released and each half
has seen two of its own clock edges. The line and alarm queues are the exception: their writing side's reset drops
only the packet being written, and what is committed is still read out. No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset completes at once with status 1. An access that reaches the ``usb`` side before it has
seen the domain ready also completes with status 1. The write that releases the reset is answered only after that,
so an access sent behind it is served. The registers of a domain return to their reset values.

The shot table and the chip image are RAM and keep their words through a ``dp`` reset. A write to either is made a
cycle after the crossing delivers it, and a reset that asserts after that cycle can no longer stop it. So that the
status says what happened, ``dp_regs`` flips a toggle with every such write, and the toggle has no reset. When
``dp`` enters reset while a write is under way, the ``usb`` side of the crossing waits 8 of its cycles, which cover
one ``dp`` cycle and the toggle's synchronizer, and answers status 0 if the toggle moved and status 1 if it did
not. A write to any other register that meets the reset gets status 1, because the reset returns that register to
its reset value.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - In the domain
     - On the other domains
   * - ``dp``
     - The sequencer stops and the run must be restarted. Decoders, generators and the law buffer halves are
       cleared, and the records are swept with invalid words before the first shot (section Record memory and
       raw bank). The sample phase is set again from the 40 MHz output. Chip setup runs the handover
       check of every chip before it marks the chip present. Every capture domain is held in reset while
       ``dp`` is, because its realign controller lives in ``dp``. Afterwards every enabled chip is brought up
       again (image replay, sync pattern, alignment, handover check).
     - ``be`` abandons the line in progress without committing it. ``sd`` restarts the law fill on both ends of
       the handshake and cancels the fill bursts already in its pipeline, which may still complete on the SDRAM
       but write nothing and flip no toggle. A raw bank being drained is released and its raw shot is abandoned
       without taking a ring slot. Register accesses to ``dp`` complete with status 1.
   * - ``be``
     - Accumulators, gain settings, gates, drop counters and alarm holds are cleared, and the alarm pins go low.
     - ``dp`` goes on firing and its beam samples are discarded while the crossing is not ready. Lines resume
       at the first group start after the reset, and the shot numbers in the headers show the gap. Lines and
       alarm reports already committed are sent whole, a packet already begun included.
   * - ``sd``
     - The controller runs PRECHARGE ALL, eight refreshes and the mode register (the 200 us wait only after
       configuration), in about 2.4 us, inside the 2.56 ms of refresh slack, so the laws survive. The raw ring pointers restart and
       the raw slots in the ring are lost.
     - Both ends of the law handshake are reset, bursts already in the DMA pipeline are cancelled, and the half
       being filled is fetched again. The sequencer holds a fire whose laws are not in. A frozen raw bank stays
       frozen and is drained again from its first word. An upload in progress is answered with status 1, its
       slot is marked torn, and a run command is refused until that slot is uploaded again.
   * - ``usb``
     - The bridge, packet layer and register master restart, and a packet in flight on the bridge is cut. The
       host skips to the next packet start.
     - Committed lines in the queues and queued alarm reports are lost. ``be`` drops and counts whole lines
       while the queue is not ready, and the next delivered line reports the count. The raw slot being read
       back is sent again from channel 0.
   * - ``cap0`` to ``cap3``
     - The capture of that chip restarts, as one step of its realignment.
     - ``dp`` sees the handover not ready and treats the chip as absent.

A pause of refresh longer than 2.56 ms (a lock loss of PLL B, for example) may corrupt the SDRAM, and the board then
reports that the laws must be uploaded again (Interface specification).

Resources
---------

The device has 83,640 LUTs, 208 DP16KD and 156 MULT18X18D. The block RAM and multiplier counts follow from the sizes
above. The LUT figures are estimates and the design is neither padded nor cut to meet them.

.. list-table:: Resource budget
   :header-rows: 1
   :widths: 44 10 16 15 15

   * - Unit
     - Count
     - LUTs (estimate)
     - DP16KD
     - MULT18X18D
   * - LVDS capture, word alignment, phase detectors
     - 32
     - 3,000
     - 0
     - 0
   * - Channel Golay decoder
     - 32
     - 4,800
     - 0
     - 0
   * - Channel record memory and raw bank
     - 32
     - 8,000
     - 128
     - 0
   * - Focus delay and aperture generator, law buffer
     - 64
     - 12,800
     - 6
     - 0
   * - Fractional delay and apodization
     - 32
     - 11,200
     - 0
     - 128
   * - Beam adder tree
     - 2
     - 2,400
     - 0
     - 0
   * - Beam back-end (accumulator 4, gain table 1 per beam)
     - 2
     - 6,400
     - 10
     - 8
   * - Line queues
     - 2
     - 400
     - 32
     - 0
   * - SDRAM controller and DMA (raw read-back buffer 4, upload buffer 2)
     - 1
     - 3,900
     - 6
     - 0
   * - Host bridge and register bus (input, responses and status, alarm queue)
     - 1
     - 2,500
     - 3
     - 0
   * - Shot sequencer, encoders, chip setup (shot table)
     - 1
     - 2,000
     - 2
     - 0
   * - Total (device)
     - 
     - 57,400 (83,640)
     - 187 (208)
     - 136 (156)

The LUT estimate is 69% of the device, above the requirements' figure of about 53,000 because of the channel
decoders and the line queues. The fourth multiplier per channel takes the multipliers from the requirements' 104 to
136 (87%). The line queues use 32 of the block RAMs that the other units leave free, which keeps 21 spare.

As built, the units synthesize to 64,078 LUT4 equivalents (a CCU2C counted as two, a 16 x 4 distributed RAM as six)
and 59,903 flip-flops with the hierarchy kept, before the reset-group changes of the third full-size run. The slices
take 19,200 and the focus generators 12,532, the two largest shares. The image flow moves every synchronous reset of
fewer than 11 flip-flops into the logic, because all eight flip-flops of a logic tile share one reset net and
hundreds of small reset groups leave the placer's legaliser without a compatible tile. It also leaves open the carry
outputs that nothing reads and the carry inputs that a chain's first cell does not use, since nextpnr adds a cell at
each. The packed image has 67,000 logic cells (80.1%) and 63,104 flip-flops (75.4%) at aff7c6c. Against 65,230 and
59,269 before the timing work, about 1,800 cells and 3,800 flip-flops go to the per-chip, per-group and per-unit
copies, the registered copies of the dp and be phases and resets, and the register hops that keep long nets free
of logic, and the run records of the full-size runs give the details. With the floorplan of ``flow/floorplan.py``
(``doc/floorplan.rst``) and the static placer, two of four seeds of the eleventh full-size run routed, but no route
meets every clock yet (eleventh full-size run record).
