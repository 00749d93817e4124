Capture, handover and decoders out of context
==============================================

``make capture-ooc`` places and routes one chip's share of the channel front end with nextpnr-ecp5 0.11.1
(``--85k --package CABGA381 --speed 8 --out-of-context``), seeds 1 to 3, one thread each. The harness
(``tests/rtl/capture/ooc_capture_top.sv``) holds the gearbox and word aligner of one chip, ``cap_handover``
for one chip, two hop registers and the chip's eight ``golay_decoder`` instances. The clocks are set to
160 MHz by a pre-pack script (``dp``, ``dp`` + 90 degrees and the capture clock), against 120 MHz in the
design.

The harness built with the capture primitives does not pack out of context, because DELAYG and IDDRX2F
need their pads::

  ERROR: DELAYG 'g_chip.chip.g_lane[7].delay' must be connected directly to top level input or output

The timed build therefore feeds the gearbox from ports in place of the IDDRX2F outputs, and the capture
clock is a port. The edge clock, the divider and the I/O cells are not timed here, and the clock insertion
t_CK of the specification's handover window is not measured by this run.

Results
-------

.. list-table:: Final run, all clocks constrained at 160 MHz
   :header-rows: 1

   * - Seed
     - ``dp`` Fmax
     - Capture Fmax
     - Worst capture to ``dp`` path
     - Worst ``dp`` to capture path
   * - 1
     - 185.94 MHz
     - 163.93 MHz
     - 2.29 ns
     - 1.13 ns
   * - 2
     - 182.65 MHz
     - 170.53 MHz
     - 2.05 ns
     - 1.58 ns
   * - 3
     - 182.95 MHz
     - 168.04 MHz
     - 1.85 ns
     - 1.65 ns

The capture to ``dp`` paths are the held word into the handover register and the word toggle into the
phase detector, which the Clock and reset plan bounds at 3.0 ns. The ``dp`` to capture path is the
offset search request into its synchronizer. The paths between the four sampling edges of the phase
detector stay under 1.0 ns (for example ``negedge clk_dp90 -> negedge clk_dp: 0.77 ns``), against their
budget of 4.0 ns. The capture clock's worst path runs from the offset search flags through the one-offset
test to the offset register.

The first run failed at 160 MHz::

  Info: Max frequency for clock     'clk_dp': 127.19 MHz (FAIL at 160.00 MHz)

Its critical path went from the twelve bin counts of the phase tracker through a 12:1 multiplexer and the
compare with the best count into the best count's enable (7.86 ns). Registering the selected count
before the compare gave 164 to 170 MHz. The tracker then moved to counting only the settled bin and its two
neighbours once settled, and to finding the most frequent bin by a pass over the 64-reading ring per bin,
which also cut the handover share of a chip from 905 to 421 logic cells.

.. list-table:: Harness, seed 1
   :header-rows: 1

   * - Step
     - ``dp`` Fmax
     - Capture Fmax
     - TRELLIS_COMB
     - TRELLIS_FF
   * - First run
     - 127.19 MHz
     - 176.49 MHz
     - 4,171
     - 2,016
   * - Count registered before the compare
     - 170.18 MHz
     - 199.56 MHz
     - 4,171
     - 2,016
   * - Neighbour counts and bin scan
     - 185.94 MHz
     - 163.93 MHz
     - 3,589
     - 1,956

Utilization
-----------

Each unit was synthesized alone and packed with ``--pack-only``. The totals are the counts of the image.

.. list-table:: Packed cells per unit
   :header-rows: 1

   * - Unit
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - Other
     - In the image
     - TRELLIS_COMB, image
   * - ``golay_decoder``
     - 377
     - 170
     - 27
     -
     - 32
     - 12,064
   * - ``cap_gearbox`` (in ``cap_chip``)
     - 527
     - 252
     - 0
     - 8 DELAYG, 8 IDDRX2F, ECLKSYNCB, CLKDIVF per chip
     - 4
     - 2,108
   * - ``cap_handover`` (four chips)
     - 1,641
     - 1,242
     - 16
     -
     - 1
     - 1,641
   * - ``raw_bank``
     - 34
     - 38
     - 0
     - 2 DP16KD
     - 32
     - 1,088
   * - ``clocks``
     - 68
     - 78
     - 0
     - 3 EHXPLLL, 3 DCCA
     - 1
     - 68

The decoders take 12,064 cells against the 4,800 LUTs estimated in the specification's resource budget. A
decoder holds 1,504 bits of delay line in 27 distributed RAMs of 16 x 4, which take 108 of its cells, and
its three add and subtract stages take 36 carry cells. The capture and handover of the four chips take
3,749 cells against the 3,000 estimated.

Decoder area
------------

The full image packed at 97.8% of the device, and the 32 decoders took 12,064 of its cells. We measured
each unit alone with ``synth_ecp5 -nowidelut`` and count LUT-eq = LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, because a
16 x 4 distributed RAM takes four RAM LUTs and its write port blocks two more. A decoder took 338 LUT-eq per channel.
Of these, 162 were its 27 RAMs, 100 its carry cells (36 in the datapath, 14 in the shot control) and 76 LUT4, many
of which were copies of the same shot control in every channel.

Three changes brought it to 224 LUT-eq per channel:

- ``golay_decoder`` now holds every channel of the image (parameter ``CHIPS``, 8 channels per chip) with a single
  shot sequence, record address and line slot. Only the loss state, the lost address and the valid bit stay per
  chip. The record port registers (``rec_we``, ``rec_addr``, ``rec_wdata``) and the line pointers are still kept
  once per channel, so that the record memories of the slices and the RAM address nets are driven from nearby flops.
  A ``keep`` on those registers stops synthesis from merging them.
- The stages apply their delays in the order 4L, 2L, L instead of L, 2L, 4L. The 12-bit x then takes the longest
  delay and the 14-bit u2 the shortest, so the lines hold 88 bits instead of 94. Every line is written at the end of
  phase 2, which lets the seven lines share one 88-bit memory (22 RAMs instead of 27). With this order code A comes out
  of the last stage, and code B is code A with the undelayed x of the first stage negated. Stage 1 moves to phase 2 and
  stage 2 to phase 0 of the next period, and u2 is written one sample late to match. ``y`` is still held for the same
  three periods, so the record writes keep their timing.
- The negation of x is an XOR with the code plus the code at the carry input of the same adder, and ``v1`` is
  taken as 2 x_four - u1 one phase later, so only one inverted copy of x is built.

The outputs stay bit-exact with the model's decode, and every record write still comes 7L + 3 inputs after the
input it belongs to. ``tb_decoder`` now drives two chips (16 channels) with different presence and loss inputs and
also checks that all record enables rise together. Its full-scale cases include, for each code, the input that
drives ``y`` to its largest magnitude (16,379 and -16,381 for code A).

.. list-table:: Decoder alone, ``synth_ecp5 -nowidelut``
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - TRELLIS_FF
     - LUT-eq
     - LUT-eq per channel
   * - Before, one channel
     - 76
     - 50
     - 27
     - 170
     - 338
     - 338
   * - After, one chip (``CHIPS`` = 1)
     - 201
     - 302
     - 176
     - 1,134
     - 1,861
     - 232.6
   * - After, image (``CHIPS`` = 4)
     - 600
     - 1,166
     - 704
     - 4,488
     - 7,156
     - 223.6

Over the image the decoders go from 10,816 to 7,156 LUT-eq. Packed alone with ``--pack-only`` the image's decoder
takes 7,906 TRELLIS_COMB, 4,488 TRELLIS_FF and 704 TRELLIS_RAMW, against 12,064, 5,440 and 864 for the 32
decoders before. Per channel, 132 LUT-eq are now RAM, 72 are the five adders, 12 are the XOR on x and 4 rebuild
the read address of each line, because synthesis pulls the pointer flop into the read port and puts it back with
its enable as a LUT. The shared control costs under 4 per channel.

The harness of this record holds one chip, so it builds the decoder with ``CHIPS`` = 1 and the shot control serves
eight channels, not 32. ``make capture-ooc`` after the change::

  Info: Max frequency for clock     'clk_dp': 168.61 MHz (PASS at 160.00 MHz)
  Info: Max frequency for clock     'clk_dp': 165.89 MHz (PASS at 160.00 MHz)
  Info: Max frequency for clock     'clk_dp': 181.85 MHz (PASS at 160.00 MHz)

.. list-table:: Harness before and after the decoder change
   :header-rows: 1

   * - Seed
     - ``dp`` Fmax before
     - ``dp`` Fmax after
     - Capture Fmax before
     - Capture Fmax after
   * - 1
     - 185.94 MHz
     - 168.61 MHz
     - 163.93 MHz
     - 181.42 MHz
   * - 2
     - 182.65 MHz
     - 165.89 MHz
     - 170.53 MHz
     - 181.29 MHz
   * - 3
     - 182.95 MHz
     - 181.85 MHz
     - 168.04 MHz
     - 170.68 MHz

The harness packs to 2,913 TRELLIS_COMB, 1,877 TRELLIS_FF and 180 TRELLIS_RAMW (3,589, 1,956 and 220 before).
Every seed keeps its third of margin at 160 MHz. The worst ``dp`` paths of all three seeds still start in the phase
tracker and detector of the handover, not in the decoder. The shared control with its fan-out to all 32 channels
is only timed in the image itself, which has not been placed yet.

Not run
-------

The capture chain with its primitives has not been placed in context on the chips' balls, so neither the
edge-clock routing nor t_CK is checked here. The nextpnr limit on the CLKDIVF of two chips on one side,
described in the Clock and reset plan, applies to the whole image and is not exercised by this harness.

Decoder with one shot control per chip
--------------------------------------

At commit c3a021e the decoder keeps one shot control per chip, running a cycle ahead of the record ports, in
place of the one shared control (``make capture-ooc``, same harness and settings). ``clk_dp`` reaches 192.46,
182.98 and 173.85 MHz on seeds 1 to 3 and ``clk_cap_in`` 187.93, 181.65 and 177.21 MHz, against 160 MHz.
