Fourth full-size run
====================

This run placed and routed the netlist of commit 55e23a3, with the carry changes and the reset threshold of 11
flip-flops that followed the third run, on four seeds with the flow of ``mk/full.mk`` (HeAP with the slice
floorplan, router2, three threads per seed, nextpnr-ecp5 0.11.1, ``--85k --package CABGA381 --speed 8``, the
committed LPF, no allow-fail or allow-unconstrained option). The netlist was synthesized once in a scratch folder,
and ``make full-synth`` at 55e23a3 then gave the same ``bf_top.json`` byte for byte (SHA-256 a6f17406...). The image
places, but no route converged.

Results
-------

The packed image has 65,666 of 83,640 logic cells (78.5%), 59,269 flip-flops (70.9%), 1,398 distributed-RAM
write ports, 184 DP16KD and 136 MULT18X18D. HeAP placed the seeds in 907 to 1,146 seconds and the annealing
refinement took 1,120 to 1,426 seconds. The placer's estimates were dp 58.2 to 71.5 MHz (120), be 68.4 to 74.0 MHz
(80), sd 81.9 to 90.2 MHz (100) and usb 61.2 to 70.9 MHz (100).

router2 went as in the third run, although 4,638 fewer logic cells were packed:

.. list-table:: Overused wires after each router2 pass
   :header-rows: 1

   * - Pass
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - 1
     - 105,300
     - 105,527
     - 106,285
     - 104,606
   * - 5
     - 30,321
     - 31,413
     - 31,148
     - 28,489
   * - 9
     - 22,281
     - 25,890
     - 25,788
     - 20,772
   * - 12
     - 25,206
     - 
     - 
     - 23,009
   * - 14
     - 
     - 
     - 
     - 27,248

A trial at 80.0% (resets of 11 or more flip-flops kept, carry outputs opened, no carry generators) gave the same
passes as well: 106,454, 68,713, 47,997, 36,741, 31,075, 27,626 and 25,745 overused wires. The carry cells that the
flow removed sit on the dedicated carry wires, so taking them out did not lower the demand for general wire.

Cause
-----

A fifth seed was placed with ``--no-route --write`` so that the placement could be read. Its half-perimeter
wirelength is 635,073 over 155,062 nets. Nets inside the slices make 37.9% of it, inside the focus generators 14.1%
and inside the back-ends 12.4%. Within each slice the cells sit close to the DSP block that the floorplan assigns,
but the two DP16KD of the record memory were placed wherever a block RAM was free, often far from the multipliers
and from each other:

.. list-table:: Record memory placement of some slices, seed 5 (column, row)
   :header-rows: 1

   * - Slice
     - DSP block
     - Record half 0
     - Record half 1
   * - 1
     - (54, 10)
     - (37, 22)
     - (75, 22)
   * - 5
     - (18, 10)
     - (73, 22)
     - (13, 22)
   * - 19
     - (101, 10)
     - (42, 22)
     - (40, 22)
   * - 21
     - (119, 10)
     - (55, 22)
     - (53, 22)
   * - 30
     - (119, 34)
     - (116, 70)
     - (64, 70)

Every record half carries about 50 nets (write word, write enable, two addresses, two read words), so a half 60 columns away
costs several thousand wire segments across the busiest part of the die. The raw banks, 64 more DP16KD, were spread
the same way: the halves of channel 1 sat in columns 17 and 107, those of channel 2 in columns 69 and 33.

Fix for the next run
--------------------

``flow/floorplan.py`` now also anchors the channel memories (commit 3065849). The LFE5U-85F has block RAM rows 22,
46 and 70 below the DSP rows 10, 34 and 58, with four DP16KD at columns c, c+2, c+4 and c+6 of every DSP block
column c. Each channel takes the four of the row below its DSP block: the record halves at c and c+2 and the raw
bank halves at c+4 and c+6. The other units keep 80 block RAM sites, in row 82 and in the part of row 46 that the
middle DSP row leaves free.

Not checked in this run: routed timing, hold, the clock crossings' routed delays and the bitstream.
