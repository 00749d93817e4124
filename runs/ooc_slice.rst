Out-of-context timing of the channel slice and the beam sums
=============================================================

The channel slice (``interp_slice`` with its record memory and four MULT18X18D) and the beam
sum (``beam_sum``, both beams, two hops) were synthesized with Yosys ``synth_ecp5`` and placed
and routed with nextpnr-ecp5 for the LFE5U-85F, CABGA381, speed 8, out of context. The clock
constraint is 160 MHz, a third above the 120 MHz of ``dp``, to leave room for the full image.
Three seeds ran side by side on one core each. ``make slice-ooc`` repeats every run of the
final set below and writes a summary per run under ``build/slice/ooc``.

Designs
-------

``interp_slice`` and ``beam_sum`` are the modules alone. Their ports have no cells behind them
out of context, so paths from and to ports are not timed.

The array harness (``tests/rtl/slice/slice_array_ooc.sv``) puts 16 or 32 slices in front of
``beam_sum``. Every input passes one register and the sample phase comes from a single ring
counter, so the fan-out of the shared sources (phase, record address, beam sample index) to
the slices is timed as it will be in the image. With 16 slices the other side of the sums has
zero inputs, and synthesis removes it.

==================  ======  ============================================================
Run                 Slices  Placement
==================  ======  ============================================================
interp_slice        1       analytic placer, free
beam_sum            0       analytic placer, free
slice_half_free     16      analytic placer, free
slice_half_left     16      analytic placer, every cell in columns 0 to 62
                            (``left_half.py``)
slice_full_free     32      static placer, as the full image uses, free
==================  ======  ============================================================

Columns 0 to 62 hold 81 of the 156 MULT18X18D and 108 of the 208 DP16KD, so the held half uses
64 of its 81 multipliers and spreads its slices over all three DSP rows. The 32 slices use 128
of the 156 multipliers.

Results
-------

Utilization is that of the first seed and does not change between seeds. LUT is the
``TRELLIS_COMB`` count of nextpnr, which counts a CCU2C carry cell as two.

==================  ======  ======  =====  =====  =========  =========  =========
Run                 LUT     FF      EBR    DSP    seed 1     seed 2     seed 3
==================  ======  ======  =====  =====  =========  =========  =========
interp_slice        762     934     2      4      235.8 MHz  217.0 MHz  232.9 MHz
beam_sum            1,522   2,574   0      0      363.6 MHz  363.2 MHz  359.5 MHz
slice_half_free     13,028  17,372  32     64     176.2 MHz  194.6 MHz  192.5 MHz
slice_half_left     13,028  17,372  32     64     193.8 MHz  172.8 MHz  172.6 MHz
slice_full_free     26,121  34,630  64     128    127.4 MHz  111.9 MHz  104.7 MHz
==================  ======  ======  =====  =====  =========  =========  =========

Every seed of the slice, the sum and both 16-slice runs meets 160 MHz. The 32 slices placed
freely do not: two of the three seeds stay below even the 120 MHz of ``dp``. In each of them the
static placer spreads a slice's coefficient table over the die (see below), so the full image
needs the slices held together by its floorplan.

A slice takes 762 LUTs, of which 250 are the carry cells of its adders (the shared tap
sum of 33 and 34 bits, the rounding increments, the address arithmetic), and 934
flip-flops. The 32 slices and both sums need about 25,900 LUTs and 32,500 flip-flops, against
the 13,600 LUTs estimated for the fractional delay and apodization and the beam adder tree in
the Design specification, section Resources.

Worst paths
-----------

The paths below leave out the LUT delays of 0.13 to 0.35 ns between the routing steps, so
their lines do not add up to the totals.

The slice alone, seed 1 (4.24 ns): the forwarding compare, from the record write address
through the 12-bit subtraction and the compare with 1 and 2 into its register.

::

    clk-to-q  0.40 ns  write_addr
    routing   0.85 ns  -> carry chain
    logic     0.85 ns  12-bit subtraction
    routing   0.85 ns  -> compare
    routing   0.72 ns  -> compare, second level
    setup     0.00 ns  -> forward_match

The 16 slices placed freely, seed 1 (5.68 ns): the coefficient table, from the registered
delay phase through three LUT levels into the table register.

::

    clk-to-q  0.40 ns  lookup_phase                 (27,5)
    routing   1.91 ns  -> table, first level        (62,5)
    routing   0.83 ns  -> table, second level       (53,6)
    routing   1.04 ns  -> table, third level        (64,5)
    routing   0.67 ns  -> coef reset input          (64,2)
    setup     0.29 ns

The 16 slices held in the left half, seed 1 (5.16 ns): the forwarding compare again, with
1.63 ns from the newest tap address to the subtraction.

The 32 slices, seed 3 (9.55 ns): the coefficient table of slice 15, its LUTs strewn from column
38 to column 116.

::

    clk-to-q  0.40 ns  lookup_phase                 (38,45)
    routing   3.60 ns  -> table, first level        (108,50)
    routing   1.52 ns  -> table, second level       (82,53)
    routing   2.06 ns  -> table, third level        (116,55)
    routing   1.16 ns  -> coef reset input          (103,51)
    setup     0.29 ns

The sum alone, seed 1 (2.75 ns): the last adder of a side tree.

Changes between runs
--------------------

1. The first place and route of the slice stopped in the router, which found no route from
   the constant nets to the multipliers' shift inputs ``SRIA`` and ``SRIB``. They are left
   open now.
2. The first complete set gave 200.2, 203.5 and 207.6 MHz for the slice and 363.6, 363.2 and
   359.5 MHz for the sum, but only 131.6 and 126.4 MHz for the free half on seeds 1 and 3
   (seed 2 was not kept). Synthesis had merged the phase decode of all 16 slices into one LUT,
   and the worst path ran from the phase register through that LUT and 6.8 ns of routing to a
   multiplier input. Each slice now keeps its own copy of the phase, one cycle late.
3. A ``keep`` attribute on the copy's signal did not stop the merge: seed 1 reached 144.8 MHz,
   with the record write address of slice 14 feeding slice 3 over 3.4 ns. The attribute now
   sits on the process, which keeps the registers apart, and with them every register that
   the copy enables.
4. Seed 1 of the free half then reached 166.0 MHz, limited by the early flag, whose weight
   test, tap test and clock enable ran through three LUTs and 2.6 ns of routing. The test for
   a nonzero weight is now made when the inputs are taken, and the hit is registered before
   it sets the flag.
5. The second set gave 216.1, 217.7 and 204.0 MHz for the slice and 189.5, 191.9 and
   191.6 MHz for the free half. Held in the left half, seed 1 reached 152.8 MHz, limited by
   the forwarding compare feeding the reset input of a register 2.4 ns away. The compare now
   has cycle 1 to itself.
6. The third set gave 238.5, 233.7 and 235.0 MHz for the slice, 186.4, 180.9 and 203.6 MHz
   for the free half and 186.2, 195.8 and 175.9 MHz for the held half.
7. A 32-slice run with each side held in its half of the die could not be placed: the
   analytic placer failed to legalize carry chains, whose cells the packer partly names
   itself, both with every cell and with only the flip-flops, multipliers and block RAMs
   constrained. That run was dropped.
8. Placed freely by the analytic placer, 32 slices reached 137.2 and 138.4 MHz on seeds 1 and
   2, and seed 3 failed to legalize a flip-flop of a slice's window. The worst path was a
   product crossing the die, 5.2 to 5.4 ns from a multiplier in column 118 to its slice's
   adders in column 43. The products are now registered in the fabric first, which costs the
   tap sum nothing and moves the apodization output by one cycle.
9. The next set gave 149.2, 150.0 and 154.7 MHz for the free half (198.7, 181.1 and 193.6 MHz
   held in the left half), the worst path running from the delay phase through the phase
   select, the coefficient table and the weight select to the B operand register (6.5 to
   6.7 ns). The analytic placer failed to legalize 32 slices
   on seeds 1 and 2. The phase for the lookup is now selected one cycle earlier, and the 32
   slices are placed with the static placer, which the full image uses.
10. The next set gave 232.9, 238.0 and 238.3 MHz for the slice, 173.2, 206.7 and 164.1 MHz for
    the free half and 174.1, 199.7 and 182.2 MHz for the held half. The 32 slices reached
    124.7 MHz on seed 1, the lookup phase register in column 98 feeding the table in column 23
    and the operand register in column 63 over 7.1 ns of routing. The table output is now
    registered before the operand register, which gave the final set in the table.

Area reduction
--------------

The full image packed at 97.8 % of the logic cells, and the 32 slices were its largest share.
We took the slice from 693 to 551 LUT-eq (LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, counted
from ``synth_ecp5 -nowidelut`` of the slice alone) and from 934 to 890 flip-flops. Its ports,
latency and every output bit stay as they were. Four changes did it.

Rounding without increments. A tap now enters its multiplier as 2r + 1 instead of r. Every
phase's coefficients sum to 16384 and those above phase 9 are zero, so the four products add up
to 2v + 16384, and bits 15 and up of that sum are exactly (v + 8192) >>> 14. The 20-bit
increment is gone. Because no phase has more than 20,480 in the sum of its |H|, the rounded
value stays within +/-40,960 and the 18-bit saturation could never act, so it went as well.
``make slice-coef-check`` checks both properties on the generated table. It fails, as it must,
on a copy with one tap off by one.

Apodization rounded in the tap adders. Multipliers 2 and 3 were idle in cycle 2. They now form
1 x 32768 there, and the pair adders (now 0 + 2 and 1 + 3) add it to the two apodization
products. The apod register takes bits 32 to 16 straight from the pair adders in the cycle it
used before, so the two 18-bit increments are gone.

A window without 4:1 multiplexers. With an advance of 1 or 2, taps 0 and 1 shift down by one
at the end of cycle 1. Cycle 2 then takes the old tap t + 3 (advance 2) or the forwarded write.
Tap t + 2 loads straight into the window in cycle 1, which removes ``tap2_value``. Beam 1 is
read by the multipliers in cycle 1, so the shift cannot come earlier. The enables are written
out, because Yosys folded the hold paths into the data LUTs on the first attempt, which grew
the slice to 724 LUT-eq.

One adder per port. Taps t + 2 and t + 3 share one adder per port, with the cycle as carry
input, in place of a separate increment and a 3:1 address multiplexer. The tap range tests are
now bit tests, since Yosys had built carry chains for them.

==========================  =====  =====  ======  =====
Step                        LUT4   CCU2C  LUT-eq  FF
==========================  =====  =====  ======  =====
before                      443    125    693     934
rounding in the products    424    96     616     922
window and range tests      402    86     574     890
port adders                 379    86     551     890
==========================  =====  =====  ======  =====

Over 32 slices this saves 4,544 LUT-eq and 1,408 flip-flops. Place and route after the last
step, at 160 MHz as before:

==================  ======  ======  =========  =========  =========
Run                 LUT     FF      seed 1     seed 2     seed 3
==================  ======  ======  =========  =========  =========
interp_slice        600     890     250.9 MHz  225.7 MHz  225.2 MHz
slice_half_free     10,242  16,612  188.5 MHz  194.0 MHz  177.0 MHz
slice_full_free     20,538  33,110  118.3 MHz  110.5 MHz  121.7 MHz
==================  ======  ======  =========  =========  =========

The slice alone is limited by the forwarding compare, as before (3.99 ns on seed 1). The 16
free slices are limited by the coefficient table of slice 12 (5.30 ns on seed 1). The summary
lists the path from the table's first level on::

    routing    0.81 ns  -> table, second level
    routing    0.80 ns  -> table, third level
    routing    0.50 ns  -> coef
    setup      0.29 ns

The 32 free slices still miss 160 MHz on that same path, with the table of slice 31 spread
over the die (8.45 ns on seed 1, of which 2.85, 1.47 and 3.09 ns are routing). This is the
open item below. Before the change the same run gave 127.4, 111.9 and 104.7 MHz.

``make slice-test`` passes (2,359,296 apod outputs compared, 0 mismatches, for both input
skews), and ``make slice-mutant`` still fails every planted bug. We also ran the old and the
new slice side by side for 600,000 cycles with random inputs, including illegal delay steps,
phases above 9 and zero weights, and compared apod, apod_valid and early in every cycle. Six
runs found no difference, and the same bench found differences in a copy without forwarding.
That bench is not kept in the tree, since it needs the old slice. ``make top-test`` passes
(``top_ci_short``), and ``make faults-test`` catches all nine counted rows. The held half was
not run again.

Flip-flop reduction
-------------------

After the area reduction the image packed at 79.1 % of its flip-flops, and the placer no longer
finished legalizing it. The 32 slices held 28,480 of those flip-flops and the sums 2,574. We
took out registers that only delay a value by whole sample periods or copy a value that is
already held elsewhere. Every port keeps its timing, cycle for cycle.

Weight delay in distributed RAM. A beam's applied weight reached the apodization slot through
``cap_weight`` and four more 16-bit registers (``rd_weight``, ``win_weight``, ``weight_d1``,
``weight_d2``), all loaded at the end of cycle 2. The last four only delay ``cap_weight`` by four
periods. They are now four slots of a 4 x 32 distributed RAM (eight TRELLIS_DPR16X4) addressed
by a 2-bit slot register. In cycle 1 the current slot is read into the B operand register and
overwritten with ``cap_weight`` at the end of the cycle. The read is asynchronous, so the
operand still gets the old word. The slot steps in Gray order (00, 01, 11, 10), which takes one
inverter and no adder. For example, the weight taken in period 10 is written in cycle 1 of
period 11 and read back in cycle 1 of period 15, the cycle in which ``weight_d2`` used to
deliver it.

``cap_weight`` itself stays, because the focus outputs can change at the start of cycle 0 or 1
and the write in cycle 1 needs the previous period's weight. A first version without it wrote
the RAM from ``beam_weight`` in cycle 2 and read the newest slot again for the activity test.
It reached 733 flip-flops but 603 LUT-eq, more than the 50 LUT-eq per slice we allowed for this
change, so we kept the register.

With a plain register as read address, Yosys merged that register into the read port and, since
TRELLIS_DPR16X4 reads asynchronously, split it off again as a second 2-bit register with its
enable in LUTs (766 flip-flops, 602 LUT-eq). The slot is therefore formed by the Gray step from
the previous slot, which the merge does not pick up.

Sum without input copies. ``beam_sum`` took its 2 x 32 apod inputs into ``level0`` (1,152
flip-flops) before the first adders, although every slice registers apod and holds it for a
sample period. The first level now adds apod straight from the slice registers, and the cycle
moves to a new register after the final add, 23 bits per beam. LATENCY stays 6 + HOPS and the
sum is the same in every cycle for any input. Dropping the cycle instead would save 48 more
flip-flops (1,420 in all), but it moves ``sum`` and ``sum_valid`` one cycle earlier at the port,
which ``tb_beam_sum`` checks and ``bf_top`` would see in the sample strobe that also takes the
early flags, so we left it. Note that the route from a slice's apod register to the first adder
now shares its cycle with an 18-bit carry chain.

==================  =====  =====  =====  ======  ======
Unit                LUT4   CCU2C  DPR    LUT-eq  FF
==================  =====  =====  =====  ======  ======
slice, before       379    86     0      551     890
slice, after        380    86     8      600     764
beam_sum, before    0      636    0      1,272   2,574
beam_sum, after     0      636    0      1,272   1,468
==================  =====  =====  =====  ======  ======

For the 32 slices and both sums this is 5,138 flip-flops fewer (31,054 to 25,916) for 1,568
LUT-eq more.

Checks
~~~~~~

``make slice-test`` passes (2,359,296 apod outputs compared, 0 mismatches, for both input
skews, and 90,004 and 89,998 sums with 0 and 3 hops). ``make slice-mutant`` still fails every
planted bug. ``make top-test`` passes (``top_ci_short``, 3,298 us simulated).

We also ran the old and the new slice side by side from random inputs (phases above 9, zero
weights and illegal steps included, assertions off) and compared ``apod``, ``apod_valid`` and
``early`` in every cycle. Three seeds of 300,000 cycles found no difference at all. Two more
seeds pulsed ``rst`` at random with the phase running on. The valid and early outputs and every
valid apod still agreed, but ``apod`` differed in 96 and 39 cycles while ``apod_valid`` was low.
After a reset in mid-run the slots hold the old weights in another order than the registers
did, and those weights meet only apod values whose valid has been reset. The same bench found
differences in a copy that read the newest slot instead. It is not kept in the tree,
since it needs the old slice.

Place and route at 160 MHz:

==================  ======  ======  =========  =========  =========
Run                 LUT     FF      seed 1     seed 2     seed 3
==================  ======  ======  =========  =========  =========
interp_slice        649     764     230.0 MHz  230.0 MHz  244.7 MHz
beam_sum            1,522   1,468   359.3 MHz  359.6 MHz  356.3 MHz
slice_half_free     11,026  14,092  156.5 MHz  159.4 MHz  not run
slice_half_left     11,026  14,092  185.0 MHz  not run    not run
==================  ======  ======  =========  =========  =========

LUT is nextpnr's TRELLIS_COMB count, in which each TRELLIS_DPR16X4 takes four LUTs next to its
write port (TRELLIS_RAMW, eight in the slice). The slice alone is limited by the forwarding
compare, as before (4.35 ns on seed 1), and the sum alone by a carry chain of its third level.
The 16 slices placed freely miss 160 MHz on seeds 1 and 2, and the 16 slices held in the left
half meet it on seed 1. Every one of these runs is limited by a coefficient table, from the
lookup phase through three LUT levels into ``coef`` (6.39 ns in slice 3 on seed 1, 5.41 ns in
slice 14 held left). The worst path never lies in the sum, whose first level now takes apod
from the slices. Before this change the free half gave 188.5, 194.0 and 177.0 MHz, so the free
placement of the table got worse, not the paths we changed. Seed 3 of both half runs, the 32
slices and the image were not placed again.

Open
----

With the table registered, the 32 free slices still lose to the same path, now between the
phase register and the table register, because the placer does not keep a slice's LUTs
together. Region constraints that hold each slice, or at least each side, together are the
remedy, but the analytic placer could not legalize the per-side regions of item 7, and the
static placer has not been run with them.

Reset groups
------------

The full image places only when small reset groups go into the logic, because the eight
flip-flops of a logic tile share one reset net (see the second full-size run record). That
conversion cost the slice 191 LUT4, counted with the image's own synthesis script on the slice
alone (573 LUT4 against 382 without it). Most of it came from registers zeroed on their own
condition: the four window taps of each beam (zeroed when out of range or stale), the
forwarded record word, the constant in the B operand of multipliers 2 and 3, and the applied
weight, which the focus generator zeroed for an inactive channel.

A tap now keeps its word and clears a keep bit, and the operand select of the multiplier drops a
tap whose bit is clear. The select already had a spare input for taps 2 and 3 and needs one more
LUT level for taps 0 and 1, where the apodization operand joins. A dropped tap enters as 1, as
a zero tap did. Cycle 2 looks up phase 15, which is never a delay phase, and the table gives the
rounding constant for taps 2 and 3 and zero for taps 0 and 1 there, so the B operand register
takes the table output, or'ed with the weight of taps 0 and 1 in cycle 1. The generator gives the
weight unmasked beside an active flag, and the flag is written into the weight delay RAM with
the weight and applied in the same OR term. The word the slice computes is unchanged in every
case, which the slice testbench checks with a nonzero stand-in weight on every inactive channel.
A copy that ignores the flag fails it.

==========================  =====  =====  =====  =====
Slice alone                 LUT4   CCU2C  DPR    FF
==========================  =====  =====  =====  =====
before, resets converted    573    86     8      764
after, resets converted     436    86     9      777
==========================  =====  =====  =====  =====

Over 32 slices this is 4,384 LUT4 fewer for 416 flip-flops and 32 distributed RAMs more. The
set was run again at 160 MHz:

==================  ======  ======  =========  =========  =========
Run                 LUT     FF      seed 1     seed 2     seed 3
==================  ======  ======  =========  =========  =========
interp_slice        685     777     222.3 MHz  228.8 MHz  228.8 MHz
beam_sum            1,522   1,468   359.3 MHz  359.6 MHz  356.3 MHz
slice_half_free     11,591  14,332  174.3 MHz  184.4 MHz  151.5 MHz
slice_half_left     11,591  14,332  159.0 MHz  165.5 MHz  170.0 MHz
slice_full_free     23,239  28,508  134.4 MHz  105.1 MHz  122.0 MHz
==================  ======  ======  =========  =========  =========

These runs use plain ``synth_ecp5``, without the reset conversion of the image. Seed 3 of the
free half and seed 1 of the held half miss 160 MHz, and both stay above the 120 MHz of ``dp``.
On the free half the placer put the multipliers of slice 11 in column 9 and their operand select
in column 69, so the path from the cycle register through the three LUT levels of the select
took 6.60 ns, 4.04 ns of it the route to the multiplier input. The held half is limited by a
pair adder feeding the apod register 3.77 ns away (6.29 ns). The 32 free slices miss 160 MHz as
before, on the operand select of a multiplier (7.44 ns on seed 1, 5.22 ns of it the route from
the select to the multiplier input). The image's floorplan holds each slice's multipliers on
its DSP block, which none of these runs do. ``make slice-test`` and ``make slice-mutant`` pass.
