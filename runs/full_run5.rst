Fifth full-size run and trials
==============================

``make full`` ran at commit 3065849, whose floorplan anchors each channel's record memory and raw bank on the block
RAMs below its DSP block (fourth run record). The netlist is that of ``make full-synth`` at the same commit
(SHA-256 9f3c8203...), with the slice's early-flag change of 2d644cc. It packs at 65,230 of 83,640 logic cells
(78.0%) and 59,269 flip-flops (70.9%). The flow is that of ``mk/full.mk`` (HeAP with the floorplan, router2, three
threads per seed, nextpnr-ecp5 0.11.1, ``--85k --package CABGA381 --speed 8``, the committed LPF, no allow-fail or
allow-unconstrained option). No route converged, here or in the trials that followed, so there is no routed timing
and no bitstream from this session.

Channel memories anchored
-------------------------

Anchoring the 128 channel memories lowered HeAP's legal wirelength after five iterations from 786,000 and 795,000
(fourth run, seeds 1 and 2) to 702,000 and 711,000 (seeds 1 and 4), and the final annealed wirelength from 614,000
to 629,000 (third run) to 581,000 and 595,000. HeAP took 809 to 889
seconds and the annealing 709 to 1,039 seconds. The placer's estimates on seeds 1 and 4 were dp 57.2 and 58.2 MHz
(120), be 66.4 and 73.7 MHz (80), sd 58.9 and 62.5 MHz (100) and usb 59.7 and 58.8 MHz (100).

router2 still levelled off and climbed again, about a fifth lower than in the fourth run:

.. list-table:: Overused wires after router2 passes, fifth run
   :header-rows: 1

   * - Pass
     - Seed 1
     - Seed 4
   * - 1
     - 101,752
     - 102,631
   * - 5
     - 26,628
     - 28,802
   * - 10
     - 17,907
     - 20,636
   * - 14
     - 20,421
     - 25,475
   * - 17
     - 26,947
     - 

Seeds 2 and 3 were stopped after five passes (27,337 and 29,634) to free the cores for the trial below.

The congestion map of seed 4 after pass 9 puts most of the overuse in columns 48 to 88 and rows 8 to 32, under
the top edge. The USB and SDRAM pins are on that edge, so the host link, the SDRAM side, the sequencer, the
crossings and the line queues gather there, and the floorplan had put 13 slices on DSP row 10 right below them::

  rows     cols 48-55  56-63  64-71  72-79  80-87
  16-23         804    961    793   1097    721
  24-31         438    647    981   1139    956

Top-row centre left free
------------------------

``flow/floorplan.py`` now leaves the six centre DSP blocks of row 10 (columns 31 to 78) free and puts those slices
on the middle row, which takes 12 slices instead of 6 (commit 6542cee). Two seeds ran with it on the same netlist,
and both kept falling for longer and to a lower level than before, to 13,090 and 14,836 after passes 13 and 12,
before they rose again and were stopped. Their annealed wirelength was 569,885 and 568,468:

.. list-table:: Overused wires after router2 passes, top-row centre free
   :header-rows: 1

   * - Pass
     - Seed 2
     - Seed 3
   * - 1
     - 101,633
     - 101,272
   * - 5
     - 23,792
     - 25,139
   * - 9
     - 14,840
     - 16,558
   * - 13
     - 13,090
     - 14,868
   * - 17
     - 15,353
     - 

Router trials
-------------

Two other routers ran on the placement of a fifth seed of the fourth run, written with ``--no-route``. router1 had
190,953 arcs left to route after 1,567 seconds and was slowing down. router2 with ``--router2-alt-weights`` started
far lower (62,109 overused wires after the first pass) but fell by only about 500 per pass, to 20,694 after the
nineteenth. Both were stopped. A seed placed without timing-driven annealing (``--no-tmdriv``) ended its annealing
at a wirelength of 601,000, no lower than the timing-driven seeds, and was stopped before routing.

Placement picture
-----------------

``full_run5_placement.png`` shows seed 1 placed with the floorplan of 6542cee on the netlist of 3065849 and
written with ``--no-route`` (HeAP 866 seconds, annealing 1,041 seconds, annealed wirelength 557,199): slices in red,
focus generators in green, back-ends in yellow, the decoder in blue, the sequencer in orange, the host link in
purple and the SDRAM side in cyan. The back-ends, the host link and the SDRAM side fill the upper middle and the
upper right under the top pins. The placer's dp estimate for this seed is 49.0 MHz.

Progress and what is next
-------------------------

.. list-table:: Lowest overuse reached by router2 per run
   :header-rows: 1

   * - Run
     - Logic cells
     - Change
     - Lowest overused wires
   * - Second
     - 76,207
     - reset conversion, slice floorplan
     - 29,949
   * - Third
     - 70,304
     - zeroed registers rewritten
     - 24,648
   * - Fourth
     - 65,666
     - carry feed cells removed, resets of 11 or more on the flip-flops
     - 20,772
   * - Fifth
     - 65,230
     - channel memories anchored
     - 17,907
   * - Trial
     - 65,230
     - top-row centre free
     - 13,090

The logic cells removed by the carry changes did not lower the overuse, which follows the wire demand, and the
floorplan changes did. The next run should first write the placement (``--no-route --write``) so that routers can be
tried on one placement, then take the congestion map of the best seed and move what crowds under the top pins: the
two back-ends' 32 line-queue RAMs, which the placer scattered over 70 columns in the fourth run, are the next
candidate. router1 on a placement at this overuse level is worth a run of several hours.

Not checked: routed timing, hold, the clock crossings' routed delays and the bitstream, since no route completed.
