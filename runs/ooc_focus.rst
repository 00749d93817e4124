Focus generator, out-of-context timing
======================================

One beam's focus delay and aperture generator (``focus_beam`` with its 32 ``focus_gen``) was synthesized
alone with ``synth_ecp5 -top focus_beam`` (no ``-nowidelut``, which was not needed) and placed and routed
out of context with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static``.
The ``dp`` clock is constrained at 160 MHz, a third above its 120 MHz, to leave room for the whole device,
and ``sd`` at 133 MHz. Three seeds run side by side, one core each. ``make focus-ooc`` repeats the last
run and fails when any seed misses a clock.

Result
------

.. list-table:: Utilization of one beam (the image has two)
   :header-rows: 1

   * - Resource
     - Used
   * - LUT4, total
     - 6,274
   * - LUT4 in logic
     - 4,026
   * - LUT4 in carry chains (1,124 CCU2C)
     - 2,248
   * - TRELLIS_DPR16X4
     - 19
   * - Flip-flops
     - 5,830
   * - DP16KD
     - 2

.. list-table:: Achieved frequency of the last run (constraint 160 MHz for ``clk``, 133 MHz for ``sd_clk``)
   :header-rows: 1

   * - Seed
     - ``clk`` (MHz)
     - ``sd_clk`` (MHz)
   * - 1
     - 181.65
     - 490.44
   * - 2
     - 165.48
     - 511.25
   * - 3
     - 179.34
     - 466.42

The worst ``clk`` path of run M starts at the beam's single ``lead_limit`` register on every seed. It
reaches all 32 late comparisons and, through the clamp, the flagged bit, for example seed 2::

  clk-to-q  0.40  0.40 Source lead_limit_TRELLIS_FF_Q.Q
  routing   2.77  3.17 Net lead_limit[0] (78,49) -> (50,32)
  ...
  1.72 ns logic, 4.32 ns routing

The same net was worst in run L (2.58 ns of routing on seed 1). In run K it was worst on seeds 1 and 2, and
on seed 3 a path from a generator's index through the clamp comparison to the reset input of ``out_index``
(5.52 ns).
The law buffer's read port, the worst path of run I, is no longer among them.

In run I the generator loops were well clear of the limit. The detailed net timing of its seed 2
(``--detailed-timing-report``) gave the latest arrival at their flops, against 6.25 ns:

.. list-table:: Latest arrival at the generator flops, run I, seed 2 (ns after the clock edge)
   :header-rows: 1

   * - Register
     - Data
     - Enable
   * - fraction
     - 4.20
     - 4.49
   * - phase
     - 4.52
     - 4.86
   * - index
     - 4.54
     - 4.59
   * - shadow segment
     - 
     - 5.03
   * - late term (timely)
     - 4.87
     - 

The worst ``sd_clk`` path is the registered write address into the RAM (1.88 to 2.08 ns).

Runs
----

.. list-table:: ``clk`` achieved per seed, in MHz
   :header-rows: 1

   * - Run
     - Change before the run
     - Seed 1
     - Seed 2
     - Seed 3
   * - A
     - first version, default (heap) placer
     - 149.95
     - 
     - 
   * - B
     - same netlist, static placer
     - 139.33
     - 143.41
     - 
   * - C
     - fraction and carry in one chain, join compare and sweep pick pipelined
     - 162.42
     - 168.86
     - 162.02
   * - D
     - per-channel enables and line settings, index stepped in the phase cycle
     - 147.43
     - 141.34
     - 127.31
   * - E
     - index back in its own cycle, end-of-line compares registered
     - 183.08
     - 182.12
     - 191.17
   * - F
     - phase wrap written as plain logic
     - 182.78
     - 168.21
     - 189.32
   * - G
     - CLAMPED summed over groups of eight first
     - 191.72
     - 194.97
     - 196.70
   * - H
     - segment and header memories, load in 72 cycles
     - 189.11
     - 157.73
     - 188.75
   * - I
     - RAM output held in a flop of its own
     - 194.02
     - 194.97
     - 189.79
   * - J
     - enables and line settings once per beam, phase in the fraction adder, clamp unregistered
     - 162.79
     - 184.13
     - 181.32
   * - K
     - join compare in one flop, division wait in distributed RAM
     - 171.03
     - 184.71
     - 181.03
   * - L
     - RAM pointer reset
     - 184.98
     - 171.38
     - 182.72
   * - M
     - weight given unmasked beside an active flag
     - 181.65
     - 165.48
     - 179.34

Causes and fixes
----------------

In run A the carry out of the 16-bit fraction adder fed three small adders (the whole-step change plain
and with the phase wrap folded in). The placer put one of them 34 columns away, and the carry net took
2.97 ns. We then added fraction and slope in a single 21-bit chain whose top five bits are the whole-step
change, so the fraction loop is one adder and one load multiplexer. Run B, with the static placer of the
full flow, showed two more: the join comparison of the sample index (five LUT levels after a net to all 32
generators) and the 32-to-1 pick of the channel that needs a refill. The beam now presents the sample a
cycle ahead and each generator registers the comparison in two halves, and the pick is made in two
registered steps.

Run C exposed a synthesis effect. The 32 copies of each enable flop had identical inputs, so Yosys merged
them despite ``keep`` on the variable, and one flop drove all 32 generators. Each generator's enables are
now gated by its own ready flag, which synthesis cannot merge. The lead limit also crossed the beam in the
same cycle as the late comparison, so every generator now takes the present bit and the lead limit at
start. Run D moved the index step into the phase cycle, which put two carry chains in series and lost 20 to
35 MHz. It was taken back in run E, where the index again steps in a cycle of its own, the clamp
comparisons for the outputs are registered, and the end-of-line compares that gate the sample enables are
registered a period ahead. Run F removed the last chain from the phase loop, the compare against ten, and
run G split the CLAMPED sum over 32 generators into four registered groups.

Run H split the buffer into a segment memory and a header memory, so a load reads a header and a segment in
the same cycle and takes 72 cycles (24 sample periods). On seed 2 the flop after the unregistered read port
landed 34 columns from the RAM (2.08 ns). Run I gives that port a flop with no other load, which placement
keeps beside the RAM, and requests the first read in the cycle of ``load`` so the load still takes 72 cycles.

Flip-flop reduction
-------------------

The whole image packs but does not place, because its flip-flops alone fill most of the logic tiles, and
the 64 generators held 12,480 of them. Runs J to L keep every function, width and port cycle of the unit
and take out registers that copy a value held elsewhere or only wait. Each unit was counted alone with
``synth_ecp5 -nowidelut`` and ``stat``, with LUT-eq = LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

.. list-table:: Unit counts before (tree 142a09c) and after run L
   :header-rows: 1

   * - Unit
     - TRELLIS_FF before
     - TRELLIS_FF after
     - LUT-eq before
     - LUT-eq after
   * - ``focus_gen``
     - 195
     - 165
     - 187
     - 178
   * - ``focus_beam`` without its generators
     - 713
     - 518
     - 325
     - 457
   * - ``focus_beam`` with 32 generators
     - 6,953
     - 5,798
     - 6,309
     - 6,153

For the image this is 2,310 fewer flip-flops and 312 fewer LUT-eq over both beams.

In the generator the ready flag, the five sample enables and the line settings (``present``,
``lead_limit``, ``far_lead``) are now held once in the beam, which saves 19 flip-flops. They were made
per generator in run C, when the loops left no room for a net across the beam. The loops have since
gained about 30 MHz, and the shared nets now take 2.5 to 3.0 ns of routing, which fits. Without the ready
flag a ``start`` that comes before ``loaded`` would run generators whose start word is not yet in. The
sequencer never does this, and the beam's comment now states the rule.

The phase is now added in the fraction's own adder, as the top bits of one 21-bit sum, in phase 2
instead of phase 1, which removes the registered whole-step change (5 flops). The raw phase (-10..19,
kept in five bits) is wrapped in the following phase 0, where the wrap also steps the index, so the two
step flops give way to one more phase bit. The outputs and the late term only read the phase in
phases 1 and 2, when it is back in 0..9. Because the slope is now used in phase 2, it is swapped a cycle
after the segment count switches, and ``last`` marks that cycle. The clamp comparisons feed the outputs
directly instead of through two flops, the two law flags are one sticky flag, the prime cycle is decoded
as segment 7 with a full shadow, and the join equality is registered in one flop instead of two halves.

In the beam the limited segment, the header and the read tag no longer pass through three flop stages
while the start is divided by ten. They are written into a 16 x 74 distributed RAM (19 TRELLIS_DPR16X4)
at the word stage and read three cycles later. This saves 218 flip-flops and costs 114 LUT-eq of RAM and
18 more LUT4. The beam gains 19 flip-flops for the shared enables and settings (two of the enables
replace its own output strobes) and 4 for the RAM pointer.

``make focus-pair`` runs the unit testbench with this tree's unit and that of tree 142a09c side by side
and compares every output on every ``clk`` cycle, loads included. It found no difference in 386,843
cycles. With the unit of ``make focus-mutant`` in place of this tree's, the pair differed from the first
output sample on (``out_phase``) and the check failed. ``make focus-test`` passes (62 cases, 126,976
samples, 0 mismatches), and ``make focus-mutant`` still fails the mutant, with its pattern following the
half-step preload to the fill bus. ``make top-test`` passes (``top_ci_short``, 3,298 us simulated) on the trees of runs K and L.

``make faults-test`` catches all nine counted rows, F002 being marked equivalent as before. Row F009
names the last line of the phase wrap table in ``focus_gen.sv``. Its text is unchanged and it is now
line 145, where the table decodes the stored raw phase in phase 0, and ``make focus-test`` still fails
with it planted.

Not checked
-----------

In out-of-context mode nextpnr promotes no clock to the global network (0 of 56 DCCA used) and reports
no clock skew, and the ports carry no timing, so paths from ``start``, ``lead`` and ``present_mask`` to the
generators are timed only in the whole image. The logs have no hold figures. The counts before and after
were taken with ``-nowidelut`` and the out-of-context runs without it, so the utilization table and the
table of counts differ in LUT4. Run L placed its three seeds one after another on one core, because the
machine was shared, and ``make faults-test`` ran on the tree of run K, which differs from run L only in
the reset of the RAM pointer.

Run with the group copies
-------------------------

At commit c3a021e each group of eight generators runs on its own copy of the line timing, sample enables, line
settings and fill bus, and gives its slices its own copy of the beam's valid and sample index (``make focus-ooc``,
same settings as above). One beam synthesizes to 3,956 LUT4 in logic, 1,162 CCU2C, 19 TRELLIS_DPR16X4, 6,331
flip-flops and 2 DP16KD. The copies cost about 500 flip-flops. The worst ``clk`` path of every seed now starts at a
generator's own index register and stays inside the generator (5.26 to 5.75 ns, of which 3.34 to 3.83 ns
routing); the beam's shared ``lead_limit`` register no longer appears.

.. list-table:: Achieved frequency (constraint 160 MHz for ``clk``, 133 MHz for ``sd_clk``)
   :header-rows: 1

   * - Seed
     - ``clk`` (MHz)
     - ``sd_clk`` (MHz)
   * - 1
     - 190.04
     - 528.26
   * - 2
     - 177.56
     - 489.00
   * - 3
     - 173.79
     - 472.81
