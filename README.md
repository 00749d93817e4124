# Receive beamformer image

FPGA image of the 32-channel receive beamformer board of a portable phased-array flaw detector, for the
LFE5U-85F (speed 8, CABGA381). Four eight-channel front-end chips deliver 12-bit samples at 40 MS/s over LVDS.
Every channel is Golay-decoded and recorded, two beams are formed with dynamic receive focus at 120 MHz, and each
beam's back-end completes the pair and the averages, applies the gain curve, detects the envelope, evaluates two
gates with alarm outputs and compresses the line. Focal laws and raw captures live in an SDR SDRAM, and a 16-bit
synchronous FIFO bridge carries lines, raw data, alarms and the register bus to the host.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Design specification: the design as built, sizes, margins and budgets |
| doc/interface.rst | Interface specification: ports, registers, packets, ordering outcomes |
| doc/pins.rst | Pin and bank plan (the LPF is generated from it) |
| doc/clocks_resets.rst | Clock and reset plan: PLLs, crossings, resets |
| doc/floorplan.rst | Floorplan: the anchored blocks and the regions of the full-size flow, and why |
| doc/design_review.rst | Review table: each fault found, its fix and the test or run that covers it |
| model/murphi/README.rst | Murphi models of the link and DMA ordering rules |
| runs/ | Records of the runs that decided something |

## Build and test

The test command, run by CI from a clean checkout:

    make test

It runs every target in `TEST_TARGETS` (`tools/run_tests.py`) and closes with a count line. Other targets:

| Command | What it does |
|---|---|
| `make model` | Murphi models of the ordering rules (rumur), outside CI |
| `make full` | full-size synthesis, placement and routing on four seeds, packing, report and placement picture; fails unless `FULL_SEED` and one other seed meet every clock of `flow/clocks.txt` at its required frequency, setup and hold, and on any routed seed whose crossings fail `tools/crossings.py` |
| `make <unit>-ooc` | out-of-context timing of one unit |
| `make top-long` | release runs of 111 and 151 ms at full size (10,000 shots/s, 400 raw shots/s, a host pause) with their rates, SDRAM bandwidth and drop counters, outside CI (77 and 92 minutes, one core each) |
| `make netlist-smoke` | the CI case on the synthesized netlist of the whole image, bit-exact to the model, outside CI (about 33 minutes from scratch on three cores) |
| `make fourstate` | a four-state run of the top level in Icarus, no unknown value on any of the 24 outputs after reset, outside CI (about 15 minutes) |
| `make top-coverage` | every top-level case on a line-coverage build and the RTL's line figure (`tools/coverage_report.py`, at least 90%), outside CI (about 35 minutes on three cores) |
| `make top-first-sample-selftest` | the CI case must fail on copies of the RTL that lose sample 0 in the decoder or the raw bank, outside CI (about 7 minutes) |
| `make top-line-turn-selftest` | the CI case must fail with a line-turn miss on a copy of the RTL whose transmitter sends beam 0 first whenever both beams have a line ready, outside CI (about 3 minutes) |
| `make top-retention-selftest` | the SDRAM model must stop a run on refresh pauses beyond the controller's slack, outside CI (about 3 minutes) |
| `make path-causes` | cause class of every late endpoint group of the full-size seeds (`tools/path_causes.py`), outside CI; `PATHS_RUN` names another run's folder |
| `make capture-bel` | chip 3 clocking trials through nextpnr, outside CI (about 2 minutes) |
| `make io-budget` | prints the interface timing budgets from the Trellis timing database |

Tools: Yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11.1, ecppack (Project Trellis), Verilator 5.046,
Icarus Verilog 13, Python 3.11 with NumPy and pytest, rumur from Debian. `build/` may be a link to a cache folder;
every stage depends on the content of its inputs, so a fresh checkout rebuilds everything from committed files.

## Status

Figures below come from the runs named with them. The RTL of the current release attempt is that of commit d409f07,
which mends a be reset that cut the line on the bus, a stop that let a committed shot fire and a reserved shot
table bit that was stored. The twelfth full-size run was made from a clean clone of d409f07, and the full top-level
set, coverage, the four-state run and the full-length runs from a clean clone of 903fa20, whose RTL is the same.
Later commits add the case `top_stop_large_lead` with its checker rule (run on the same RTL, not in a clean clone),
the netlist form of the slice check (the netlist smoke test passes from a clean clone of f7c0dec), the checks that
the two beams' lines take turns on the bus, with a longer stall in the CI case (run on the RTL of 0154ba6, which
differs from d409f07 only in how one back-end term is written), documents and run records. Release 1.0 is not
declared: no seed of the twelfth run routed, and `make top-long` fails (see Open).

Met so far:

| Item | Figure and source |
|---|---|
| Focus delays within one step of the floating-point law | 100.0000% of 1,036,878 active channel-samples over 40 random wedge laws, target 99.9% (`make model-law-check`) |
| Decoded range sidelobes, reflectors at 8, 15, 30 and 50 mm, f/2 joins | model: -66.3 to -75.8 dB on the line, target -40 dB, decoding after the beam sum gives -20.1 to -43.5 dB (`make model-dp-sidelobes`); image: -60.2 to -62.8 dB on both beams (`top_sidelobe_wedge` at aff7c6c) |
| Top-level testbench, full set (`make top-full` at 903fa20, clean clone, four jobs, 28 minutes) | 30 of 30 cases pass: 1,507 lines bit for bit equal to the model, 450 alarm reports, 31 raw shots checked sample by sample; `top_stop_large_lead`, added later, passes on the same RTL; sample 0 of every shot carries data; 30 ms at 10,000 shots/s with 400 raw shots/s; chip phase swept through the wrap and drifting, dropouts of 1 to 16 dp cycles, rejoins at pair starts, resets of every domain, resets inside line, alarm and raw packets (every packet whole with its own words), stops 0 ns to 20 us after a shot command (no fire after the stop's response), every register's field mask, a refresh pause |
| Alarm latency from the last contributing sample at the pins | 1,133 to 1,734 ns without LATE over 15 cases, limit 2 us (`make top-full` at 903fa20) |
| Full-length runs at full size (`make top-long` at 903fa20, clean clone, 60 and 76 minutes) | 111.4 ms of scan: 10,000.0 lines/s and 400.0 raw shots/s, every line and raw shot bit-exact, SDRAM 944.6 Mb/s (419.9 written, 524.7 read), bridge 752.5 Mb/s; 151.4 ms with the host pausing: lines dropped whole and counted (561 and 562), 21 raw shots dropped and counted with the ring full (`runs/top_long.rst`) |
| Line coverage of the RTL by the top-level set | 96.29% (4,132 of 4,291 lines) at 903fa20 over 30 cases, clean clone, target 90%; 96.17% at 080f1cc, where the lines not covered are listed with their reasons in `runs/coverage.rst` (`make top-coverage`) |
| Netlist smoke test | the CI case on the synthesized netlist of the whole image passes at f7c0dec (clean clone, RTL of d409f07): 14 lines bit-exact to the model, 16 alarm reports, one raw shot, and every slice's valid pipeline inputs equal to slice 0's (`make netlist-smoke`, 536 s of simulation after an 11-minute build) |
| Four-state run in Icarus | no x or z on any of the 24 outputs after reset, 1,073,915 port checks, at 903fa20 (`make fourstate`, clean clone) |
| Top-level CI case (`make top-test`) | stalls, bad packets, a chip loss and rejoin, resets of be, sd, dp and usb, drifting chip phase: every line bit-exact; the lines that a 300 us stall holds take turns between the beams (14 line packets judged, 3 of them chosen with both beams waiting, at 9824ea3), and a copy of the RTL whose transmitter always sends beam 0 first fails the case with a line-turn miss (`make top-line-turn-selftest` at 9824ea3, 167 s) |
| Clock frequencies of the image | every clock that nextpnr derives from the image's own clock block (PLLs A to D) equals its required frequency in `flow/clocks.txt` within 0.05%, and copies with a wrong divider in PLL A or PLL D fail the check and the gate (`make clock-block-test clock-divider-test`, CI); the twelfth run's four placements timed exactly the listed clocks |
| Murphi models of the link, law buffer and raw ring | all three complete their search with no error, 15 planted rule breaks caught (`make model`, outside CI) |
| Pin plan | every port on a ball of the LFE5U-85F CABGA381, checked, and a pin-fit top packed, placed, routed and packed into a bitstream (`make pins-test pins-fit`) |
| Unit testbenches against the bit-exact model | focus generators, slices and sums, back-end, capture and decoder, sequencer, SDRAM and DMA, host link, queue link, crossing library: all pass (`make test`, 39 of 39 targets at 903fa20 and at 9824ea3). The host link testbench holds the two beams' lines to their turns at the transmitter's queue ports (47 of 48 line choices of its back-pressure case with both beams waiting), and `make host-mutants` (outside CI) catches all 22 planted bugs at 9824ea3, the two in the line turn among them |
| Whole image synthesized and packed for the device (CI) | 66,963 of 83,640 logic cells (80.1%), 63,111 flip-flops (75.5%), 184 of 208 DP16KD, 136 of 156 MULT18X18D at d409f07 (twelfth run's placement log); clean-clone CI runs with an empty HOME at 57cf5ef and 79c1315 passed 36 of 36 targets in about 14 minutes each |
| Out-of-context timing, a third above each clock | host link 151.0 to 158.3 MHz (133) at fe43dca; back-end 139.2 to 150.6 MHz (107) at e58be95; SDRAM controller alone on its pins 163.4 MHz and the whole SDRAM side 147.7 to 157.9 MHz (133) at dd65320; at c3a021e: focus 173.8 to 190.0 MHz (160), capture and decoders 173.9 to 192.5 MHz (160), sequencer group 165.5 to 171.8 MHz (160); earlier: slice 222.3 to 228.8 MHz (160), sums 356.3 to 359.6 MHz (160); see `runs/ooc_*.rst` |
| Hold | met on every routed seed of the seventh, eighth, ninth and eleventh runs (ten routes) and on the tenth run's trial route, read from nextpnr's check after the route; the hold case is reported at -6.24 ns (`make hold-case-test`) |
| Focus pair comparison | the focus beam equals 9520dfa, the last change of its behaviour, on every cycle (386,843 cycles at 1ea26d7, `make focus-pair`) |

Full-size timing, achieved MHz per routed seed (targets dp 120, be 80, sd 100, usb 100, capture clocks 120):

| Run | Commit | Seeds routed | dp | be | sd | usb | Lowest capture clock |
|---|---|---|---|---|---|---|---|
| seventh (`runs/full_run7.rst`) | 37b0259 | 4 of 4 | 69.6 to 78.6 | 74.0 to 82.2 | 98.3 to 106.3 | 74.3 to 86.6 | 113.1 to 131.0 |
| eighth (`runs/full_run8.rst`) | eedbc86 | 3 of 4 | 89.8 to 97.9 | 75.1 to 78.2 | 87.7 to 97.4 | 73.8 to 77.0 | 103.7 to 121.6 |
| ninth (`runs/full_run9.rst`) | 18e90a6 | 1 of 4 | 92.2 | 82.5 | 83.5 | 80.3 | 118.2 |
| tenth, release attempt (`runs/full_run10.rst`) | aff7c6c | 0 of 4 | - | - | - | - | - |
| eleventh (`runs/full_run11.rst`) | 39851c3 | 2 of 4 | 83.0, 95.4 | 90.7, 81.9 | 98.1, 108.8 | 99.2, 73.3 | 137.5, 134.9 |
| twelfth (`runs/full_run12.rst`) | d409f07 | 0 of 4 | - | - | - | - | - |

Open (see Known issues):

- Timing closure: no route meets every clock. The best figures per clock are dp 97.9 MHz (eighth run, seed 2),
  be 90.7 MHz (met, eleventh run, seed 3), sd 108.8 MHz (met, eleventh run, seed 4), usb 99.2 MHz (eleventh run,
  seed 3) and every capture clock met on both routes of the eleventh run. The release attempt at aff7c6c routed no
  seed; the eleventh run at 39851c3 (same RTL, clock-watch box out) routed seeds 3 and 4, not the committed seed 1.
  The twelfth run at d409f07, with the mends, routed no seed, nor did trial routes of its placements.
- Crossings: every crossing has its row in the plan, but the routed check fails every routed seed on chip 3's
  clock watch, and seeds of the eighth run on handover words arriving up to 3.68 ns against 3.0 ns; the release
  run's boxes for both were not routed.
- `make top-long` fails at 903fa20: `DP_EVENTS_DROPPED` reads 4 after a power-on, while every line and raw shot
  is bit-exact (Known issues).

## Known issues

| Item | Reason |
|---|---|
| Timing not closed | no route meets every clock. After the seventh run's path fixes, the eighth run's registered copies of the dp phase and reset (eedbc86), the ninth run's deep-path fixes (18e90a6), and the tenth and eleventh runs' usb, be and sd restructures and floorplan boxes (aff7c6c, 39851c3), dp reaches at best 97.9 MHz against 120 (83.0 and 95.4 in the eleventh run, limited by the sequencer's shot parity into the 32 slices and the beam state into the start copies, and before that by deep logic over long wires); usb 99.2 MHz at best (eleventh run, seed 3), limited by the alarm link's and the host link's reset synchronizers reaching RAM enables; sd met on one route (108.8 MHz) and 98.1 MHz on the other, limited by sd's reset synchronizer reaching the DMA and the pins; be met on three routes; every capture clock met on both eleventh-run routes (`runs/full_run7.rst` to `runs/full_run11.rst`) |
| Routing does not finish | with HeAP no seed of c3a021e routed; with the static placer 4 of 4 seeds routed in the seventh run, 3 of 4 in the eighth, 1 of 4 in the ninth, none in the tenth, 2 of 4 in the eleventh and none in the twelfth, never the committed seed 1 after the eighth. The failed routes reach their fewest overused wires (8 to 676) and climb until the flow's stall rule stops them, with the overuse among chip 1's or chip 3's channels or the back-ends. In the tenth run the static placer's strict legalisation of seeds 1 and 4 stalled with the held-word and clock-watch boxes together. Trials with router2's history weight at 1.0 instead of 0.5 routed one of four placements that the flow had not routed (tenth and eleventh runs), and none of the twelfth run's four, so the flow's settings were not changed. In the twelfth run the overuse at the fewest sat in chip 3's corner, around its held-word box, slices and focus generators (`runs/full_run10.rst` to `runs/full_run12.rst`) |
| Logic fill | the image packs at 66,963 logic cells (80.1%) and 63,111 flip-flops (75.5%) at d409f07 against the Design specification's estimate of 57,400; the registered copies and hops of the timing work cost about 900 logic cells and 1,900 flip-flops since c3a021e; synthesis still moves resets of fewer than 11 flip-flops into the logic so that nextpnr can legalise the placement (`runs/full_run3.rst`, `runs/full_run10.rst`) |
| 16 and 32 slices out of context | seed 3 of the 16 slices placed freely reaches 151.5 MHz and seed 1 of those held in the left half 159.0 MHz, against 160 MHz, on an operand select placed 60 columns from its multipliers and on a pair adder; 32 free slices reach 105.1 to 134.4 MHz; the single slice meets 160 MHz. None of these runs holds the multipliers as the image's floorplan does (`runs/ooc_slice.rst`) |
| Design rules the units now rely on | the focus beam's `start` must not come before `loaded` (the sequencer waits for it); the back-end assumes sample indices 0 to 2047 without gaps within a line, no compression change while a line is open and no status-counter source firing more than twice in six cycles; the sequencer assumes a run command never coincides with a fire; the decoders' record sweep after a dp reset relies on the sequencer committing no shot in the 2,112 periods after it. Each holds for the image as built and is stated in the unit's run record |
| Alarm latency budget | measured 1,133 to 1,734 ns without LATE in the full set at aff7c6c, under the 2 us limit, but the decoder writes two periods later and the slice adds three periods against the Design specification's budget, so the allowance for the smallest active delay is to be derived again from the measured chain |
| Review rows still open | raw drops under sustained host load are shown by `top_long_host_pause` (21 raw shots dropped and counted with the ring full), but no case reads a full ring back out, which would take about 85 ms more of simulated time (`doc/design_review.rst`, row 27) |
| Refresh pause | the SDRAM model's refresh-rate rule stops a run 193 us into a 300 us sd reset, so in the model that rule, not the 2.56 ms of slack, bounds a pause (`make top-retention-selftest`) |
| Events dropped at power-on | the chips' power-on rejoin events meet the usb domain still in reset and are dropped and counted as the Interface specification says, so `DP_EVENTS_DROPPED` reads 4 after a power-on and `make top-long` fails its rule that every drop counter reads zero (`runs/top_long.rst`) |
| Raw bank drain time | without read-back a raw bank drains in 0.805 ms with groups of two and 0.872 ms with groups of one, against the Design specification's 0.79 ms (one traced drain each, top-level testbench at b55c11d with a trace of the SDRAM commands). The DMA's 16-word drain FIFO also counts the six raw bank reads in flight, so the raw bank read port stops 2 cycles in every 18 and drain bursts go out at 16 words per 18 cycles, about 78 us per bank that the budget has no term for; refresh, row opens and law fetches stay within their budgets. With read-back, bursts of it come in between drain bursts as well, against the DMA's stated priority, and drains took 0.75 to 0.87 ms; at 400 raw shots/s nothing is refused, and in the host-pause case one drain took about 1.27 ms and a raw shot 1 ms later was refused (`runs/top_long.rst`) |
| Sequencer mutants out of date | `make sequencer-mutants` (outside CI) at 6d06478 catches every planted bug it can plant, but three rows (`second_host_command`, `read_waits_for_stop`, `table_write_while_running`) no longer find their text in the dp register block since its restructure, so the target fails with 3 not run |
| Alarm of a cancelled shot at LEVEL 0 | a beam that a large lead starts before the fire reads only zeros, so a gate at LEVEL 0 crosses on the first sample of its window before the fire; when a stop then cancels that shot, its alarm pin and report have already been given (`top_stop_large_lead`, Interface specification, sequencer). No other LEVEL can cross there |
| Chip event against a dp reset | the chip event queue's reader side takes the dp reset asynchronously in the usb clock, so a dp reset within a setup window of the cycle in which the transmitter takes an event could give a wrong event packet; found by reading the RTL, not seen in a run |
| Reach of the line-turn check | the top-level checker can judge a line's turn only where a later line of the other beam was certainly complete before the choice, which happens while the host holds off board words; with the checker of 22cf3cc on the RTL of 0154ba6, `top_ci_short` gave 3 such choices of 14 judged, `top_host_pause` 41 of 73, `top_reset_each_domain` 1 of 44 and the other 28 cases of the set none. The host link testbench checks the turns at the transmitter's queue ports, where every choice can be judged |
| Completion bound of the be reset rule | the checker bounds when a line is complete, for the lines that a be reset must not clear, per beam and law only, while the lead, and so the line's time after its fire, follows the chip-present mask; across a chip loss it could report a line that was not yet complete. Found by reading the checker, not seen in a run. The line-turn rule keys its bound by the chip masks and flags as well |
| Host testbench and usb resets | the host link testbench's line writer does not see its line queue cleared by a usb reset, so no case of that testbench resets usb while a line is being written |
| First-sample selftest out of date | `make top-first-sample-selftest` (outside CI) stops at its one-line check at 9824ea3: its sed scripts no longer match any line of `rtl/golay_decoder.sv` and `rtl/raw_bank.sv`, which changed in the decoder's and the raw bank's restructures, so the CI case has not been run on copies that lose sample 0 since then |
| Planted faults | rows that a check misses stay in `tests/planted_faults.tsv` and fail `faults-test` until the check is improved; F004 left the table because its line is gone, and F011 was drawn in its place |
| SDRAM mutant missed | `make sdram-mutants` (outside CI) catches 19 of 20 planted bugs at dd65320; `short_tRCD` is no longer caught, because the controller's new wait for an empty stage A also covers the shortened activate-to-read time, and the row stays in the list (`runs/ooc_sdram.rst`) |
| Chip 3 rejoin time | chip 3's capture waits for PLL D's LOCK, and with t_LOCK at 15 ms (assumed, the data sheet's table has not been read) it is present again up to about 153 shots after its bit clock returns at 10,000 shots/s, against 100; no option with a divider of its own keeps the frozen pinout on dedicated clock routes (Design specification, section Chip loss and realignment, `make capture-bel`) |
| Chip 1 LVDS hold margin | -0.253 ns at the balls with every DELAYG at 0 taps, against the data sheet's centred figures, which chip 1's edge-clock bridge puts at 29 taps; rests on an assumed 25 ps per tap, and 11 taps for chips 0 and 2 and 29 for chip 1 leave 0.47 ns on each side (Design specification, section Interface timing budgets, `make io-budget-test`) |
| Interface budgets unchecked | nextpnr reports no I/O path against an external clock and no clock insertion, so the SDRAM, bridge, SPI and front-end budgets rest on cell figures and assumed board and part figures; chip 3's LVDS budget has no figure for PLL D's edge-clock offset |
| Hold check limits | nextpnr-ecp5 checks hold within each clock edge and between clocks with one driver, not between the two edges of a clock or between unrelated clocks, and for a clock made in logic it counts the logic in favour of hold and leaves out its routing (`make hold-case-test`); the release run's four seeds have no violation |
| Chip 3 clock watch | with the routed arrivals of its four samples, a single missing cycle of chip 3's bit clock reads 5 bins instead of 6 and is accepted over 0.25 to 1.68 ns of the 8.33 ns period (seventh and eighth runs) and over 0.56 ns on the tenth run's routed trial, where the samples and the divider sat in one box of four by four tiles. The phase detector and loss monitor do not see such a slip on chip 3, so it goes undeclared, and `tools/crossings.py` fails every routed seed on it. The box did not remove it, which points at the difference between the dp and dp + 90 degree clock networks, and it was taken out of the floorplan because it stalled the placer's legalisation (Clock and reset plan, section Routed crossing check; `runs/full_run10.rst`) |
| Handover word arrival | the handover words of some chips arrive at up to 3.10 to 3.86 ns (seventh run, seed 3) and 3.01 to 3.68 ns (eighth run) against the plan's 3.0 ns, and with each chip's held word kept in a box by its capture logic chip 0's still arrives at up to 3.17 ns on the tenth run's routed trial (chips 1 to 3 within 2.81 ns), so `tools/crossings.py` fails those routes. The window derived from the routed arrivals still leaves 5.35 ns and 3.74 ns at the handover edge on assumed chip and clock figures (Design specification, section Handover window) |
