Twelfth full-size run: the mends of the be reset, the stop and the shot table, and the clock-frequency gate
==========================================================================================================

The RTL changed in four places since the eleventh run. The line and alarm queues keep what is committed through a
``be`` reset, and the transmitter no longer pads a packet (4b8956a). An ``sd`` reset no longer steps over a raw
packet about to start. A stop cancels a committed shot that has not fired, and the back-end drops a line that such
a shot's beams had begun, with no alarm after the stop (d409f07). Bit 31 of a shot table entry is neither stored
nor read back. The flow's clock list now gives each clock its required frequency, and the gate fails on a derived
constraint that differs from it (715ef21). ``make full`` ran at d409f07 from a clean clone into an empty build
folder, with the floorplan and router settings of the eleventh run.

Results
-------

Synthesis and packing give 66,963 of 83,640 logic cells (80.1%), 63,111 flip-flops (75.5%), 184 of 208 DP16KD and
136 of 156 MULT18X18D (seed 1's placement log), against 67,000 cells and 63,104 flip-flops at aff7c6c. Every seed
legalised and placed, and each placement timed exactly the ten clocks of ``flow/clocks.txt`` at their required
frequencies (``tools/pnr_clocks.py`` on each placement log, run by hand because no route reached the gate). The
placement of seed 1 is ``runs/full_run12_placement.png``.

No seed routed. Each route reached its fewest overused wires and then climbed until the flow's stall rule stopped
it, 13.5 to 16 minutes after it began.

.. list-table:: Placer estimates (MHz) and route outcome, twelfth run (d409f07)
   :header-rows: 1

   * - Seed
     - dp
     - be
     - sd
     - usb
     - Fewest overused wires (pass)
     - Stopped at pass (overused)
   * - 1
     - 73.1
     - 68.1
     - 91.1
     - 91.6
     - 766 (63)
     - 103 (3,273)
   * - 2
     - 85.3
     - 69.2
     - 80.6
     - 88.1
     - 39 (119)
     - 210 (731)
   * - 3
     - 85.3
     - 74.7
     - 99.7
     - 86.1
     - 612 (65)
     - 116 (1,875)
   * - 4
     - 84.7
     - 76.7
     - 87.7
     - 84.5
     - 733 (75)
     - 115 (6,169)

The placer's dp estimates are lower than the eleventh run's (91.5, 79.7, 92.1 and 89.4 MHz). Of the paths that
limited that run the RTL changes touch one: ``shot_parity`` now also flips back on a cancel, one more input to its
next-state logic. The placement log prints no critical path, so we cannot tell how much of the drop is the
netlist and how much the placement.

router2's congestion maps put the overuse of seeds 1 and 4 at their fewest in columns 112 to 127 and rows 64 to 87,
the lower right corner that holds chip 3's capture logic, its held-word box (X110 to X124, Y74 to Y95) and the
slices of chips 2 and 3. The nets there are the focus generators', the slices', the capture chains' and the
back-ends'. Seed 3's overuse is spread over the middle left (columns 40 to 55). Seed 2 came down to 39 overused wires,
and two passes before its stop 571 of 1,116 overused wire uses belonged to focus generator nets in the same corner.

Trial route
-----------

The four placements were routed again outside the flow with router2's history weight at 1.0, the only setting
that routed a trial placement before (tenth run). None routed: the fewest overused wires were 577, 31, 523 and 338
for seeds 1 to 4, and every route was stopped by the same rule. Over the tenth to twelfth runs that weight has
routed one of ten trial placements, so the flow keeps 0.5.

What was not checked
--------------------

With no routed seed there are no achieved frequencies, no hold check, no routed crossing check and no bitstream
from this run, and the timing gate failed. The release checks of the RTL ran from a clean clone of 903fa20, which
has the same RTL as d409f07 (README, Status).

Next
----

The routes climb in the corner where chip 3's held-word box sits among its slices and focus generators, as
seeds 1 and 2 of the eleventh run did among chip 1's and chip 3's channels. Whether a larger box or one placed
away from the DSP column relieves it has not been tried. The dp paths of the eleventh run (``shot_parity`` into
the slices, the beam state into the start copies) and the reset trees of sd and usb are still the next timing
work.
