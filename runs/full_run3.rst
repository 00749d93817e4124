Third full-size run
===================

The image at commit 21d947d was synthesized by ``make full-synth`` and placed and routed by ``make full`` with the
flow of the second run (HeAP with the slice floorplan, router2, nextpnr-ecp5 0.11.1, ``--85k --package CABGA381
--speed 8``, the committed LPF, no allow-fail or allow-unconstrained option), now with three threads per seed and
router2's congestion maps. It places on all four seeds, but no route converged, so there is no routed timing and no
bitstream from this run.

What changed since the second run
---------------------------------

The reset conversion of the flow cost about 8,400 logic cells in the second run. Most of them came from registers
zeroed on their own condition, whose zeroing needed a LUT per bit once it left the flip-flop's reset. These were
rewritten so that the zero rides on logic that is there anyway (commits 85a4f48 and 71e8014):

- A slice window tap keeps its word and clears a keep bit, and the multiplier operand select drops a tap whose bit
  is clear. The forwarded record word does the same.
- The rounding constant of multipliers 2 and 3 comes from entry 15 of the coefficient table, which cycle 2 looks up,
  instead of being forced into the operand register.
- A focus generator gives its weight unmasked beside an active flag, and the slice applies the flag in its operand
  logic.
- The raw-bank address counter restarts on every shot start, so all 32 banks share one reset net.

Counted with the image's synthesis script on each unit alone, the slice went from 573 to 436 LUT4, the generator
from 148 to 133 and the raw bank from 36 to 17. The packed image went from 76,207 to 70,304 logic cells (91.1 to
84.1%) at 116 clock-reset groups. The slice and focus testbenches, the focus pair against tree 142a09c, ``make
top-test`` and ``make top-full`` (20 of 20 cases, 1,311 lines bit-exact, 414 alarm reports, 29 raw shots) passed on
this RTL.

Results
-------

HeAP placed the four seeds in 757 to 914 seconds and the annealing refinement took 1,125 to 1,687 seconds. The
placer's estimates on seed 4 were dp 57.7 MHz (120), be 61.2 MHz (80), sd 80.7 MHz (100) and usb 69.7 MHz (100).

router2's overused wires fell for seven to nine passes and then stayed level or rose again, as in the second run,
only lower:

.. list-table:: Overused wires after each router2 pass
   :header-rows: 1

   * - Pass
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - 1
     - 106,170
     - 107,395
     - 106,564
     - 105,835
   * - 4
     - 36,034
     - 37,241
     - 37,173
     - 37,055
   * - 7
     - 25,279
     - 26,634
     - 27,390
     - 26,949
   * - 9
     - 24,648
     - 25,934
     - 
     - 
   * - 11
     - 25,205
     - 
     - 
     - 

The runs were stopped after these passes. Two more seeds were placed with the static placer on the same netlist
and stopped in their annealing refinement, whose wirelength (644,000 and 671,000) was no better than HeAP's
(614,000 to 629,000).

Cause
-----

The congestion maps show no single hot spot. Overuse is spread over the whole die, somewhat denser in the upper
middle, and it sits on every kind of general wire. At
pass 9 of seed 1, 24,648 wires were overused, spread over 23,787 nets. The high-fanout nets lead (dp_phase[0] with
203 overused wires, dp_rst 164, be_rst 161, the focus output enables 151 and 140), but they are a small share. The
span-2 wires were about three quarters used on average::

  WIRE_TYPE_V02  used 145,743  overused 6,389
  WIRE_TYPE_H02  used 143,130  overused 4,302
  WIRE_TYPE_H06  used  59,380  overused 3,298
  WIRE_TYPE_V06  used  63,652  overused 2,183

So the demand for wire has to come down, and the logic cells with it.

Reading the packed netlist (``--pack-only --write``) showed where 4,794 of the logic cells came from: nextpnr-ecp5
starts every carry chain whose CIN is tied, to a constant too, with a feed-in CCU2C, and ends every chain whose
last COUT sits on a net with a feed-out CCU2C, whether or not anything reads it. Yosys ties the CIN of an adder
with a constant carry input to a constant and leaves the top carry of every adder on a net, so each of the 1,197
chains paid two CCU2C.

Fixes for the next run
----------------------

- ``tools/carry_ends.py`` leaves a COUT that nothing reads open in the netlist before nextpnr (commit c65de46).
  That removed 1,093 feed-outs.
- ``flow/ccu2c_const_carry.v`` maps an adder with a constant carry input so that its first half cell generates the
  carry and bit 0 sits in the second half, and the carry tool leaves the CIN of such a chain open, since the
  generator does not read it (commits 16dd75b and f8f453c). 1,121 feed-ins went, and an adder of odd width needs
  one CCU2C fewer than before. ``make synth-carry-test`` proves the map equal on seven cells with the open CIN tied
  low and then high, and a broken copy fails it.
- Resets of 11 or more flip-flops stay on the flip-flops (``dfflegalize -minsrst 11``, commit 55e23a3). HeAP
  legalised the resulting 275 clock-reset groups in 1,005 seconds on a trial netlist.

.. list-table:: Packed logic cells (``nextpnr-ecp5 --pack-only``) on the RTL of this run
   :header-rows: 1

   * - Netlist
     - TRELLIS_COMB
     - Share of 83,640
   * - This run
     - 70,304
     - 84.1%
   * - Unread carry outputs open
     - 68,118
     - 81.4%
   * - And carry generators with open CIN
     - 66,880
     - 80.0%
   * - And resets of 11 or more flip-flops on the flip-flops
     - 65,666
     - 78.5%

Not checked in this run: routed timing, hold, the clock crossings' routed delays and the bitstream, since no route
completed.
