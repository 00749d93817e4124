Sixth full-size run and trials: the first complete route
=========================================================

All runs below start from the netlist of the fifth run record (``make full-synth`` at commit 3065849, carry
ends opened, SHA-256 9f3c8203...): 65,230 of 83,640 logic cells (78.0%) and 59,269 flip-flops (70.9%), 184
DP16KD, 136 MULT18X18D. nextpnr-ecp5 0.11.1, ``--85k --package CABGA381 --speed 8``, the committed LPF, no
allow-fail or allow-unconstrained option. Each placement was written with ``--no-route`` and routed by a second
call on that placement, as ``mk/full.mk`` now does.

Routing for congestion alone
----------------------------

router2 weights an arc's congestion cost by max(0.05, 1 - criticality squared) (router2's source, read). With
dp missed by about half, most dp arcs were near-critical and paid about a twentieth of the congestion cost of
the others. The placement of seed 1 with the fifth run's floorplan (6542cee), routed with timing-driven routing
turned off in the netlist's settings, fell to 6,608 overused wires after pass 14; the timing-driven routes of
seeds 2 and 3 with that floorplan had got no lower than 13,090 and 14,836. Both rose again after their lowest
pass.

Two placements without timing-driven placement (``--no-tmdriv``) routed worse, not better: seed 1 annealed to a
wirelength of 580,807 and its route got no lower than 12,381 (pass 12); seed 2 with ``--placer-heap-beta 0.8`` as
well reached 12,759 after pass 10 and was stopped. ``--placer-heap-beta 0.8`` with timing-driven placement (seed
1) annealed to 556,959 against 557,199 without it, and its route stood at 8,626 after pass 9 against 9,047 for
the same seed without it; it was stopped.

Floorplan with the back-ends anchored
-------------------------------------

A read of the placement of seed 1 showed each back-end's multipliers on the top DSP row and its accumulator,
gain table and half its line queue on the bottom RAM row, the shot table and the SDRAM side's raw buffer on the
bottom RAM row below logic at the top, and each line queue's 16 RAMs over 70 columns. The nets touching those
memories and multipliers came to about 61,000 of the placement's 557,000 wirelength. ``flow/floorplan.py`` now
puts each back-end on a bottom-row centre DSP block with its accumulator in the four RAMs below it and its line
queue, gain table and alarm queue side by side on the bottom RAM row, and the memories of the units under the
top pins on the RAMs below the free top-row blocks (commit c766cb8). Three slices moved to free DSP blocks.

.. list-table:: Placements with the new floorplan (HeAP, timing-driven, three threads)
   :header-rows: 1

   * - Seed
     - HeAP
     - Annealing
     - Annealed wirelength
     - Placer estimate dp / be / sd / usb (MHz)
   * - 1
     - 580 s
     - 680 s
     - 531,078
     - 58.4 / 85.2 / 90.7 / 60.8
   * - 2
     - 530 s
     - 740 s
     - 523,437
     - 62.3 / 89.9 / 96.3 / 62.2
   * - 3
     - 375 s
     - 705 s
     - 520,365
     - 53.4 / 92.0 / 97.5 / 63.1
   * - 4
     - 410 s
     - 664 s
     - 527,623
     - 59.8 / 82.2 / 97.5 / 56.7

The fifth run's seeds annealed to 557,199 to 595,000. Routed for congestion alone with router2's own schedule,
seeds 1 and 2 got down to 4,756 and 3,282 overused wires (passes 20 and 18) and then climbed.

Router schedule
---------------

router2 keeps each arc inside its net's bounding box widened by 3 tiles, adds the overuse of each wire to its
history cost with weight 1 after every pass and raises the present-congestion weight by 2 a pass (its source,
read; the settings ``router2/bbMargin/x``, ``router2/bbMargin/y``, ``router2/histCongWeight`` and
``router2/currCongWeightMult`` set them through the netlist). In every route so far the wire count kept growing
after the lowest pass while the overuse rose, which reads as detours growing faster than they resolve the
crowded areas. Wider boxes give a net room to leave them, and a slower schedule keeps the detours short:

.. list-table:: Fewest overused wires by router settings (pass reached), congestion alone
   :header-rows: 1

   * - Box margin, history weight, present step
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - 3, 1, 2 (router2's own)
     - 4,756 (20)
     - 3,282 (18)
     -
     -
   * - 8, 1, 2
     -
     - 1,461 (21)
     -
     -
   * - 3, 0.5, 1
     -
     - 1,020 (34)
     -
     -
   * - 8, 0.5, 1
     - 1,516 (33)
     - 531 (39)
     - 122 (51)
     - 135 (78)
   * - 16, 0.25, 0.5
     -
     - 361 (85)
     -
     -
   * - 12, 0.5, 0.5
     - 483 (59)
     - routed (139)
     - routed (114)
     - routed (100)

Each of these rose again after its lowest pass and was stopped, except seeds 2, 3 and 4 with margin 12,
history weight 0.5 and present step 0.5, which reached zero overuse after passes 139, 114 and 100 (router2 1,390,
1,431 and 1,473 s), after which router1's legality check passed. Seed 1 with those settings rose from 483 at
pass 59 to 4,191 at pass 99 and was stopped. router1 alone on the seed-2 placement still had 293,794 of 325,311
arcs to route after 1,057 s and was stopped. ``mk/full.mk`` routes with margin 12, history weight 0.5 and present
step 0.5 (commit d568c02).

First complete routes
---------------------

The routes of seeds 2, 3 and 4 timed every clock at nextpnr's default of 12 MHz: a placed netlist does not keep
the clock constraints derived from the PLLs while packing. Their achieved frequencies stand, since they do not
depend on the constraint and the routes ignored timing, but the route stage now applies the placement's
constraints again before routing and fails a route that times any clock differently. The achieved
frequencies in MHz, with the placer's estimate of seed 2 for comparison:

.. list-table:: Trial routes, congestion alone
   :header-rows: 1

   * - Clock (constraint)
     - Seed 2 placer estimate
     - Seed 2
     - Seed 3
     - Seed 4
   * - dp (120)
     - 62.3
     - 44.7
     - 52.7
     - 56.5
   * - be (80)
     - 89.9
     - 69.0
     - 65.3
     - 69.6
   * - sd (100)
     - 96.3
     - 82.0
     - 75.7
     - 94.1
   * - usb (100)
     - 62.2
     - 54.1
     - 56.6
     - 46.5
   * - cap_clk 0 to 3 (120)
     - 138.4 to 172.2
     - 118.8 to 144.2
     - 106.0 to 137.9
     - 119.5 to 141.5

The worst path of each failing clock of seed 2, from its route log:

::

  dp   22.35 ns  channel_shot_start -> decoder address logic -> one channel's record address register
                 routing 8.86 ns (47,65) -> (92,65) and 11.56 ns (93,65) -> (11,77); 0.94 ns logic
  be   14.49 ns  descriptor FIFO read word -> back-end 0 line correction; 12.29 ns routing
  sd   12.19 ns  SDRAM controller command register -> bank row enable; 9.64 ns routing
  usb  18.49 ns  host transmitter -> SDRAM raw buffer read address, placed at (74,21) under logic at
                 (58..64, 55..84); 15.37 ns routing

nextpnr-ecp5 reports no hold analysis, so hold was not checked.

Release run
-----------

An earlier attempt of ``make full`` showed two faults of the route stage, both fixed before the release run: a
route was failed because its capture clocks were timed at 120.03 MHz against 120.02 MHz in the placement
(nextpnr keeps a period in whole picoseconds and cuts the one it derives from a frequency), and a route was
stopped for a rise from 3 to 49 overused wires, which the stall rule now ignores.

``make full`` then ran from a clean clone at commit d568c02 into an empty build folder (58.7 minutes in all,
synthesis, carry step, four placements and four routes). Synthesis gave the netlist of the trials (SHA-256
9f3c8203...), and the four placements annealed to the trials' wirelengths (531,078, 523,437, 520,365 and 527,623).

.. list-table:: Release run at d568c02
   :header-rows: 1

   * - Seed
     - Route
   * - 1
     - stopped at pass 100 with 5,030 overused wires (fewest 496 at pass 60)
   * - 2
     - stopped at pass 135 with 1,163 overused wires (fewest 142 at pass 95)
   * - 3
     - stopped at pass 305 with 534 overused wires (fewest 3 at pass 234)
   * - 4
     - routed after pass 96 (router2 1,204 s); ecppack wrote the bitstream (1,870,431 bytes)

The earlier attempt had taken the same course on every seed (seed 2: 142 at pass 95, 1,163 at pass 135; seed 3: 3
at pass 234; seed 4: zero after pass 96), so router2 repeats itself on the same inputs. The trials' route inputs
carried the same settings and no clock script; what changed router2's course between them was not isolated, and a
seed that routed in a trial may not route in the flow.

.. list-table:: Release run, seed 4, clocks against the constraints of the placement (MHz)
   :header-rows: 1

   * - Clock
     - Constraint
     - Achieved
   * - dp
     - 120
     - 50.5
   * - be
     - 80
     - 70.5
   * - sd
     - 100
     - 89.0
   * - usb
     - 100
     - 53.9
   * - cap_clk 0 to 3
     - 120.02
     - 122.2, 130.7, 134.8, 130.4
   * - chip 3 bit clock
     - 240.04
     - 851.8
   * - clk_ref40
     - 40
     - 1,154.7

Worst paths of seed 4, from its route log:

::

  dp   19.82 ns  channel_shot_start -> decoder address logic -> one channel's record address register
                 routing 4.83 ns (44,69) -> (94,75) and 13.23 ns (94,71) -> (31,74); 0.94 ns logic
  usb  18.54 ns  host upload head -> event FIFO read -> response memory -> transmitter, over rows 21 to 90;
                 16.16 ns routing
  be   14.18 ns  descriptor FIFO read pointer -> descriptor word -> back-end 0 line correction; 11.99 ns routing
  sd   11.24 ns  SDRAM controller command register -> bank row enable; 8.68 ns routing

Timing-driven routing with the new settings
-------------------------------------------

After the release run, the placements of seeds 2 and 4 were routed once more with the same router2 settings,
the same clock script and route stage, but timing-driven routing on (``tools/route_settings.py --timing-driven
1``). Both routed, seed 2 after pass 173 and seed 4 after pass 126 (router2 1,870 and 1,885 s), where the flow's
route of seed 2 had been stopped:

.. list-table:: Timing-driven routes (MHz), flow's route of seed 4 for comparison
   :header-rows: 1

   * - Clock (constraint)
     - Seed 2
     - Seed 4
     - Seed 4, congestion alone
   * - dp (120)
     - 49.4
     - 47.8
     - 50.5
   * - be (80)
     - 75.9
     - 70.9
     - 70.5
   * - sd (100)
     - 88.2
     - 89.9
     - 89.0
   * - usb (100)
     - 63.7
     - 67.1
     - 53.9
   * - cap_clk 0 to 3 (120.02)
     - 128.6 to 144.9
     - 128.9 to 154.6
     - 122.2 to 134.8

Timing-driven routing gains on usb and the capture clocks and not on dp, whose worst path is set by the
length of the nets across the die rather than by the router's choices. Two seeds are too few to tell whether it
routes more seeds than routing for congestion alone; the flow is unchanged.

Placement picture
-----------------

``full_run6_placement.png`` shows the placement of the release run's seed 4, the routed one (drawn with
``tools/placement_png.py`` from its ``placed.json``, as ``make full`` draws seed 1): slices in red, focus
generators in green, back-ends in yellow on the bottom rows, the decoder in blue, the sequencer in orange, the
host link in purple and the SDRAM side in cyan under the top pins.

What the next run must fix
--------------------------

Timing is now the open target, with routing close behind: one seed in four routed in the flow. The dp path is
one shared address from the decoder that fans out to the record address registers of all 32 slices across the
die, behind a shot start that crosses 50 columns; each chip's slices need their own registered copy of the shot
start and the record address, placed with them. The usb path runs through the host link, which the floorplan now
stretches from the response memory under the top pins to the line queues on the bottom RAM row; the line queues'
read side and the host link's transmitter need to sit together, or the read path a register at each end. The
be path takes the descriptor FIFO's word straight into the back-end's line logic. Routed dp falls well below
the placer's estimate whichever way it is routed (seed 2: estimate 62.3 MHz, congestion alone 44.7 MHz,
timing-driven 49.4 MHz), so the paths themselves must get shorter. Timing-driven routing with the wider boxes and
the slower schedule routed both seeds it was tried on (above) and is the candidate for the route stage once more
seeds have run. For routing, the congestion map of seed 2's trial route with router2's own schedule put the last
overuse in the middle left, where the host link, the sequencer and the register block sit among the slices of
chip 0.

Not checked: hold, the clock crossings' routed delays, and the bitstream on a board.
