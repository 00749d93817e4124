Seventh full-size run: paths across the die
==========================================

The sixth run's routed seed 4 (release run at d568c02) missed every clock of the core: dp 50.5 MHz (120), be
70.5 MHz (80), sd 89.0 MHz (100) and usb 53.9 MHz (100). Its report names one path per clock, so we routed the
placement once more with ``--detailed-timing-report`` (router1 on the routed netlist, 0 arcs to route, the same
figures) and listed every timing endpoint with ``tools/net_delays.py``, grouped by the net that feeds it. The route
stage now writes that report on every seed and ``make full`` keeps the listing beside the route (``nets.txt``).

Endpoints later than the period
-------------------------------

The listing gives each endpoint's arrival from the launching edge. The capturing clock's delay is not taken off,
so a count against the period is a guide, not the slack.

.. list-table:: Sixth run, seed 4, endpoints later than the clock period
   :header-rows: 1

   * - Clock
     - Endpoints late
     - Groups
     - Latest groups (arrival, ns)
   * - dp (8.33 ns)
     - 2,699
     - 302
     - decoder shared address into 32 record address registers 19.82; generator late term from the beam's one
       lead limit 18.51; decoder line pointers 17.98; beam fill bus into the generators 16.31; dp register
       writes gated by refusal terms from the sequencer and chip setup 15.5 to 16.2; generator join compare
       16.16; beam sample index into the slices 15.27; shot start into the raw banks 13.46; raw thaw 12.74
   * - be (12.5 ns)
     - 26
     - 7
     - descriptor word into the line correction 14.18; gain points into the register read 13.89; register
       counters 12.1 to 13.1
   * - sd (10 ns)
     - 10
     - 8
     - controller bank row enable 11.24; raw bank read address 10.34; raw bank words into the drain mux 10.15
   * - usb (10 ns)
     - 178
     - 65
     - transmitter source choice from the line and alarm queues 18.54; status words 18.16; raw buffer read
       17.50; receiver, uploads and event queue 15 to 17.5

Nearly every late group is one register driving many loads across the die with logic behind it, or a net that
the router, working for congestion alone, took around a crowded area: the beam's sample index is a plain register
to register path to the slices and still arrived at 15.27 ns.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 084fc5f
     - decoder: one shot control per chip, running a cycle ahead at the end of phase 1, so the record ports and
       line pointers load registers; the raw banks' shot start in one chain per chip
   * - 71543e8
     - back-end: the descriptor crossing's word held in a register before the group logic
   * - 5322af6, 9520dfa
     - focus beam: each group of eight generators on its own copy of the line timing, enables, settings and
       fill bus, and its own copy of the beam's valid and sample index for its slices (the load takes 73
       cycles instead of 72); the raw banks' thaw registered per chip
   * - 97b1a9f
     - raw drain: the read address through a register per chip and the block RAM output register, three
       cycles from address to word instead of one
   * - bc5db46
     - dp registers: the write decision, register and data registered, the setting written a cycle later, and
       the sequencer's and chip setup's states taken a cycle before they are judged
   * - 138ec87
     - be registers: requests registered before decode, answered two cycles after the request
   * - 35bb5f4
     - top level: the line and alarm queues reach the transmitter through queue links of plain register hops
       (``rtl/queue_link.sv``, tested from its specification by ``queue-link-test``)
   * - c3a021e
     - flow: timing-driven routing with the sixth run's router settings, route time limit 5,400 s
   * - 37b0259
     - flow: the static placer in place of HeAP (below)

Every unit testbench and the CI top-level case pass on the changed RTL, and ``make top-full`` at c3a021e passed
20 of 20 cases (1,313 lines bit for bit equal to the model, 418 alarm reports, 29 raw shots, alarm latency 1,133 to
1,734 ns without LATE over 11 cases, as before the changes). A clean-clone CI run at c3a021e passed 28 of 28
targets in 11.3 minutes.

Trial on the first two fixes
----------------------------

The decoder and descriptor fixes alone (76c5e07) were synthesized and placed on seeds 2 and 4. The placer's dp
estimate rose from 62.3 and 59.8 MHz to 73.0 and 72.0 MHz and its be estimate from 89.9 and 82.2 to 91.8 and 95.6
MHz. Neither placement routed. Routed for congestion alone, seed 2 was stopped at pass 119 (fewest 275 overused
wires at pass 79) and seed 4 at pass 103 (fewest 301 at pass 63); timing-driven, seed 2 climbed from 195 at pass 79
to 6,545 at pass 149 and seed 4 from 214 at pass 96 to 6,859 at pass 142, and both were stopped by hand. The
congestion map of seed 2's route for congestion alone put the overuse in columns 32 to 63 and rows 16 to 55, among
chip 0's middle-row slices. That area held 14,583 placed cells, among them 1,576 of the sequencer's 4,440, 780 of
chip setup's 1,785, 404 of the dp register block's 1,424 and 1,267 of the handover's 2,667.

Release run with HeAP
---------------------

``make full`` ran from a clean clone at commit c3a021e into an empty build folder. The packed image has 66,128
logic cells (79.1%) and 61,178 flip-flops (73.1%), against 65,230 and 59,269 at d568c02, the same 184 DP16KD and 136
MULT18X18D (netlist SHA-256 95e03705...). The copies and hops cost about 1,900 flip-flops and 900 logic cells.

.. list-table:: Placements at c3a021e (HeAP with the floorplan, three threads)
   :header-rows: 1

   * - Seed
     - HeAP
     - Annealing
     - Annealed wirelength
     - Placer estimate dp / be / sd / usb (MHz)
   * - 1
     - 420 s
     - 695 s
     - 551,401
     - 82.8 / 84.0 / 115.9 / 60.8
   * - 2
     - 314 s
     - 868 s
     - 539,466
     - 79.2 / 77.6 / 111.3 / 52.5
   * - 3
     - 401 s
     - 714 s
     - 551,311
     - 76.2 / 76.6 / 108.2 / 58.1
   * - 4
     - 337 s
     - 646 s
     - 544,731
     - 78.8 / 78.1 / 104.0 / 56.5

The sixth run's placements of the same seeds had annealed to 520,365 to 531,078 with estimates of dp 53.4 to 62.3
MHz, be 82.2 to 92.0, sd 90.7 to 97.5 and usb 56.7 to 63.1. The placer's estimate of dp rose by about a third and
that of sd passed 100 MHz, while be fell by about a tenth and usb did not move. The queue links did not raise the
usb estimate, so its worst paths lie elsewhere in the host link.

No route completed. Every seed fell to its fewest overused wires around pass 60 and then climbed, and the route
stage stopped it 40 passes later:

.. list-table:: Routes at c3a021e, timing-driven
   :header-rows: 1

   * - Seed
     - Fewest overused wires (pass)
     - Stopped at
   * - 1
     - 1,046 (68)
     - pass 108, 6,017
   * - 2
     - 1,379 (58)
     - pass 98, 6,047
   * - 3
     - 1,045 (58)
     - pass 98, 4,907
   * - 4
     - 886 (63)
     - pass 103, 3,297

With no route there are no routed clock figures and no net listing for this run.

Congestion
----------

router2's congestion map of the release run's seed 4 at its last pass put the overuse in columns 40 to 71 and rows
8 to 55, the top centre. That area held 11,590 placed cells: 4,017 of the slices, 1,472 of the focus generators,
1,301 of the sequencer's 4,431, 1,006 of the SDRAM side's 3,432, 876 of the dp register block's 1,459, 780 of the
host link's 4,122 and 714 of chip setup's 1,773. In the trial above the same units had gathered among chip 0's
middle-row slices further down. Wherever the placer puts them, the control units and the slices around them
share one crowded area.

Trials on the release netlist, all with seed 2 and the route stage's settings (the release run's seed 2 had
fallen to 1,379 overused wires at pass 58):

.. list-table::
   :header-rows: 1

   * - Placement
     - Result
   * - sequencer, chip setup and dp register block (7,661 cells) held in columns 28 to 72, rows 2 to 30
     - HeAP could not legalise a flip-flop of the dp register block after 10,001 attempts; the same with
       ``--placer-heap-beta 0.8``
   * - the same units held in columns 24 to 80, rows 1 to 32
     - placed, annealed wirelength 554,530; the route fell to 3,635 at pass 44 and climbed, stopped by hand
   * - only their 4,105 LUTs held there
     - annealed wirelength 542,181; the route fell to 627 at pass 60 and was stopped at pass 100 with 2,413
   * - ``--placer-heap-beta 0.7``
     - annealed to 539,466, the wirelength of the release run's seed 2 without the option, so the option
       changed nothing here; stopped by hand at pass 23
   * - ``--placer static``
     - annealed wirelength 569,312, estimate dp 62.6 / be 82.4 / sd 97.9 / usb 75.2 MHz; routed after pass 125
       (router2 744 s)

The static placement carries about 5% more wire than the HeAP placement of the same seed (569,312 against 539,466)
but reached 920 overused wires by pass 30, where the HeAP placement stood at 2,722, and fell to zero without
climbing.

.. list-table:: Static placement of seed 2 at c3a021e, routed, against the sixth run's routed seed 4 (MHz)
   :header-rows: 1

   * - Clock (constraint)
     - Sixth run, seed 4 (d568c02)
     - Static trial, seed 2 (c3a021e)
   * - dp (120)
     - 50.5
     - 73.5
   * - be (80)
     - 70.5
     - 77.3
   * - sd (100)
     - 89.0
     - 100.5
   * - usb (100)
     - 53.9
     - 76.6
   * - cap_clk 0 to 3 (120.02)
     - 122.2 to 134.8
     - 131.6 to 145.8

Its endpoint listing has 483 dp endpoints later than 8.33 ns in 218 groups (2,699 in 302 before), 12 be endpoints
in 7 groups (26 in 7) and 111 usb endpoints in 43 groups (178 in 65). The worst paths, from the route log:

::

  dp   13.60 ns  raw bank frozen flags, ORed over all 32 banks -> raw drain request's shot number
  usb  13.06 ns  bridge interface -> SDRAM raw buffer read, through the transmitter's source choice
  be   12.93 ns  register block's request address -> counter fold into the distributed RAM

None of the fixed groups remains among the latest. The next ones are the raw banks' frozen flags gathered from
the whole die into the sequencer and the raw drain request, the sequencer's beam states and descriptor word, the
slices' early flags, the handover's phase track counters, the queue links' returned free space and empty flag
(the last hop lands far from the reader end, so the logic there sees a long wire), and the register block's
counter fold in ``be``.

The flow now places with the static placer (commit 37b0259).

Release run with the static placer
----------------------------------

``make full`` ran again from a clean clone at 37b0259 into an empty build folder (42.4 minutes in all). Synthesis
gave the same netlist (95e03705...), and seed 2 placed exactly as in the trial (569,312). Every seed routed, and
ecppack wrote all four bitstreams. No seed meets every clock.

.. list-table:: Release run at 37b0259, achieved MHz against the constraint
   :header-rows: 1

   * - Clock (constraint)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - dp (120)
     - 78.6
     - 69.6
     - 77.5
     - 70.8
   * - be (80)
     - 82.2
     - 74.0
     - 81.1
     - 79.7
   * - sd (100)
     - 98.3
     - 100.0
     - 99.1
     - 106.3
   * - usb (100)
     - 86.6
     - 75.8
     - 77.9
     - 74.3
   * - cap_clk 0 to 3 (120.02)
     - 127.5 to 147.5
     - 131.0 to 151.2
     - 113.1 to 145.9
     - 118.6 to 148.7
   * - Annealed wirelength
     - 574,478
     - 569,312
     - 580,726
     - 579,166
   * - router2 passes, time
     - 108, 729 s
     - 153, 819 s
     - 120, 822 s
     - 149, 853 s
   * - Bitstream (bytes)
     - 1,873,391
     - 1,870,080
     - 1,876,259
     - 1,876,772

be meets 80 MHz on seeds 1 and 3 and sd meets 100 MHz on seed 4 (seed 2's 100.0 MHz is reported as a miss). The
capture clocks miss on seeds 3 and 4 (113.1 and 118.6 MHz), which the sixth run's routes had met. The flow's route
of seed 2 took 153 passes where the trial's route of the same placement, written without congestion maps, took
125, and reached dp 69.6 MHz against 73.5; what makes the two routes differ was not isolated.

The worst paths of seed 1, from its report:

::

  dp   12.72 ns  chip 0's realign sample -> a focus beam's start_soon -> group 2's far_lead copy;
                 8.55 ns of routing from the beam's start decode to the group copies' enables
  usb  11.55 ns  raw framing -> SDRAM raw buffer read address
  sd   10.17 ns  controller bank choice -> bank row register
  be   (met)     gain point read into the register read data, the latest be path

Endpoints later than the period on seed 1: dp 469 in 216 groups, usb 73 in 31, sd 1, be none (``nets.txt``).

Placement picture
-----------------

``full_run7_placement.png`` shows the static placement of seed 1 from the release run at 37b0259 (drawn by ``make
full`` from its ``placed.json``): slices in red, focus generators in green, back-ends in yellow at the bottom, the
decoder in blue, the sequencer in orange, the dp register block in dark red, the host link in purple and the SDRAM
side in cyan under the top pins.

What the next run must fix
--------------------------

dp is the furthest from its clock (69.6 to 78.6 MHz against 120). The focus beams' group copies take their line
settings on ``start_soon``, a decode of the phase and the sequencer's start that reaches all four groups' enables
across the die in one cycle, so each group needs its own registered start. The raw banks' frozen flags are ORed
over the whole die into the sequencer and the raw drain request in one cycle, and the sequencer's beam states,
descriptor word and raw request, the slices' early flags and the handover's phase track counters follow. usb
(74.3 to 86.6 MHz) runs through the raw buffer's read side and the queue links' reader ends, whose last hop lands
far from the logic behind it, so the reader end should register its inputs before using them. be and sd are
within a few percent. Hold was not analysed (nextpnr-ecp5 reports setup only), the clock crossings' routed delays
were not checked, and no bitstream has been tried on a board.
