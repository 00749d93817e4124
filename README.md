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
| `make full` | full-size synthesis, placement and routing on four seeds, packing, report and placement picture |
| `make <unit>-ooc` | out-of-context timing of one unit |

Tools: Yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11.1, ecppack (Project Trellis), Verilator 5.046,
Icarus Verilog 13, Python 3.11 with NumPy and pytest, rumur from Debian. `build/` may be a link to a cache folder;
every stage depends on the content of its inputs, so a fresh checkout rebuilds everything from committed files.

## Status

Figures below come from the runs named with them. The RTL, flow and tests are those of the commit that carries this
README; the full top-level set ran at commit 71e8014, and the one later RTL change (the slice's early flag, commit
2d644cc) was checked by the slice testbench and the CI top-level case.

Met so far:

| Item | Figure and source |
|---|---|
| Focus delays within one step of the floating-point law | 100.0000% of 1,036,878 active channel-samples over 40 random wedge laws, target 99.9% (`make model-law-check`) |
| Decoded range sidelobes, reflectors at 8, 15, 30 and 50 mm, f/2 joins | model: -66.3 to -75.8 dB on the line, target -40 dB, decoding after the beam sum gives -20.1 to -43.5 dB (`make model-dp-sidelobes`); image: -60.2 to -62.8 dB on both beams (`top_sidelobe_wedge`) |
| Top-level testbench, full set (`make top-full` at 71e8014) | 20 of 20 cases pass: 1,311 lines bit for bit equal to the model, 414 alarm reports, 29 raw shots checked sample by sample; 30 ms at 10,000 shots/s with 400 raw shots/s; chip phase swept through the wrap and drifting, dropouts of 1 to 16 dp cycles, rejoins at pair starts, resets of every domain |
| Alarm latency from the last contributing sample at the pins | 1,133 to 1,734 ns without LATE over 11 cases, limit 2 us (`make top-full` at 71e8014) |
| Top-level CI case (`make top-test`) | stalls, bad packets, a chip loss and rejoin, resets of be, sd, dp and usb, drifting chip phase: every line bit-exact |
| Murphi models of the link, law buffer and raw ring | all three complete their search with no error, 15 planted rule breaks caught (`make model`, outside CI) |
| Pin plan | every port on a ball of the LFE5U-85F CABGA381, checked, and a pin-fit top packed, placed, routed and packed into a bitstream (`make pins-test pins-fit`) |
| Unit testbenches against the bit-exact model | focus generators, slices and sums, back-end, capture and decoder, sequencer, SDRAM and DMA, host link, crossing library: all pass (`make test`) |
| Whole image synthesized and packed for the device (CI) | 65,230 of 83,640 logic cells (78.0%), 59,269 flip-flops (70.9%), 184 of 208 DP16KD, 136 of 156 MULT18X18D at 3065849 (`make synth-check`); clean-clone CI runs at 2d644cc and 6542cee passed 24 of 24 targets in 17.5 and 14.6 minutes |
| Out-of-context timing, a third above each clock | focus 165.5 to 181.7 MHz (160), slice 222.3 to 228.8 MHz (160), sums 356.3 to 359.6 MHz (160), back-end 113.4 to 120.7 MHz (107), capture and decoders 165.9 to 181.9 MHz (160, before chip 3's bit-clock watch was added), host 152.3 MHz (133), SDRAM 151.4 to 161.6 MHz (133), sequencer group 165.7 and 166.8 MHz on two of three seeds (160); see `runs/ooc_*.rst` |
| Full-size placement | the image places with HeAP and the floorplan (slices on their DSP blocks, channel memories on the block RAMs below them, top-row centre free) in 13 to 15 minutes per seed, plus 12 to 17 minutes of annealing (`runs/full_run5.rst`, placement picture `runs/full_run5_placement.png`) |

Open (see Known issues):

- Routing of the full image: no route completed. router2's overused wires level off and then climb on every seed.
  The lowest level fell from 29,949 (second run) through 24,648, 20,772 and 17,907 to 13,090 in a trial with the
  current floorplan, and the floorplan changes, not the removed logic cells, lowered it (`runs/full_run3.rst` to
  `runs/full_run5.rst`).
- Timing closure: with no route there are no routed figures. The placer estimates dp at 53.6 to 59.8 MHz (120), be
  at 66.4 to 77.9 MHz (80), sd at 58.9 to 76.1 MHz (100) and usb at 57.8 to 60.3 MHz (100) on the seeds of the fifth
  run and its trial.
- Release runs: full-length Verilator runs of a second or more, coverage of the RTL lines, the netlist smoke test, the
  Icarus four-state run and the routed-delay check of the clock crossings have not been done.

## Known issues

| Item | Reason |
|---|---|
| Image not routed, timing not closed | router2 levels off at 13,090 overused wires at best and router1 was still 190,953 arcs short after 26 minutes, so there is no routed timing and no bitstream; four runs with different fixes lowered the plateau, and the congestion sits under the top pins, where the host link, SDRAM side, sequencer and line queues gather (`runs/full_run5.rst`); the placer's estimates are about half of the dp clock |
| Logic fill | the image packs at 65,230 logic cells (78.0%) against the Design specification's estimate of 57,400; synthesis still moves resets of fewer than 11 flip-flops into the logic so that nextpnr can legalise the placement (275 clock-reset groups place, 741 stalled every placer) (`runs/full_run3.rst`, `runs/full_run4.rst`) |
| 16 and 32 slices out of context | seed 3 of the 16 slices placed freely reaches 151.5 MHz and seed 1 of those held in the left half 159.0 MHz, against 160 MHz, on an operand select placed 60 columns from its multipliers and on a pair adder; 32 free slices reach 105.1 to 134.4 MHz; the single slice meets 160 MHz. None of these runs holds the multipliers as the image's floorplan does (`runs/ooc_slice.rst`) |
| Sequencer out of context | seed 2 of three reaches 155.3 MHz against 160 MHz on the register block's write-enable decision, as before the area reduction (`runs/ooc_sequencer.rst`) |
| Full set after the last RTL change | `make top-full` (20 cases, 45 minutes on three cores) ran at 71e8014; the slice's early-flag change at 2d644cc passed the slice testbench, the CI top-level case and the fault table, not the full set |
| Design rules the units now rely on | the focus beam's `start` must not come before `loaded` (the sequencer waits for it); the back-end assumes sample indices 0 to 2047 without gaps within a line, no compression change while a line is open and no status-counter source firing more than twice in six cycles; the sequencer assumes a run command never coincides with a fire. Each holds for the image as built and is stated in the unit's run record |
| Slice output after a mid-run reset | while `apod_valid` is low after a dp reset in mid-run, `apod` may carry an old weight; valid outputs and EARLY are unchanged |
| Record after a dp reset | the record memory is not cleared by a dp reset, so if the first shot after it has the parity of the last shot written, reads beyond m + 1 - lead return stale words without EARLY; only lines that should be flagged early are affected |
| Law-wait counter | `DP_LAW_WAITS` counts every group start when groups are one shot long, although the shot rate holds |
| First sample of a shot | the top-level testbench learns of a fire only from `pulser_trig`, after the edge that takes sample 0, so sample 0 of every shot is zero in the top-level cases |
| Alarm latency budget | measured 1,133 to 1,734 ns without LATE in the full set at 619f8e1, under the 2 us limit, but the decoder writes two periods later and the slice adds three periods against the Design specification's budget, so the allowance for the smallest active delay is to be derived again from the measured chain |
| Register crossing | a write performed just before its domain enters reset is answered with status 1, although a value kept across the reset (shot table, chip image) did change |
| Upload cut by a usb reset | the DMA fills the rest of the slot with zeros and reports nothing, and the slot stays marked torn |
| Review rows still open | retention under a long refresh pause, a reset forced inside a line or raw packet, raw drops under sustained host load, and the interpolator response figures have no covering case yet (`doc/design_review.rst`) |
| Planted faults | rows that a check misses stay in `tests/planted_faults.tsv` and fail `faults-test` until the check is improved; F004 left the table because its line is gone, and F011 was drawn in its place |
