Design review
=============

The plan was read against the requirements only, and concrete cases were worked through it step by step: rates,
buffer depths, clock crossings, resources and pins. Its budgets were computed again. Each row below is a fault
that such a case shows, with the case itself. Rows 1 to 13 come from the first reading of the plan, rows 14 to 19
from a second reading after the first fixes, and rows 20 to 29 were found while the Design specification was
written. The fixes are described there.

Severity is high when the plan as first written breaks a requirement, medium when it degrades one, and low when
it does neither. A covering test reads open until it exists, and names the intended test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - 1
     - Decoding after the beam sum with dynamic focus and f/2 joins (5 MHz probe, 8-sample chips, reflector on
       axis) leaves range sidelobes of -28.5 dB at 8 mm, -31.3 dB at 15 mm, -33.7 dB at 30 mm and -41.0 dB at
       50 mm, because the moving delay stretches each channel's code and the joins cut it.
     - high
     - Each channel is decoded before its focus delay, so the pair cancels exactly in the back-end's sum. The
       external 40 dB figure is kept over the requirement to decode in the back-end, and the arithmetic is in
       the Design specification, section Range sidelobes.
     - ``make model-dp-sidelobes``: -66.3 to -75.8 dB on the line for reflectors at 8, 15, 30 and 50 mm, per
       line printed; top-level case ``top_sidelobe_wedge`` passes (``make top-full`` at commit 619f8e1), sidelobes -60.2 to -62.8 dB on both
       beams
   * - 2
     - A raw shot held the sequencer while 65,536 words drained (at least 655 us at the SDRAM peak), so 400 raw
       shots/s limited the scan to about 7,570 shots/s.
     - high
     - A raw bank per channel is frozen by a raw shot and drained while live shots go on. A raw shot that finds
       it frozen is refused and counted.
     - top-level case ``top_full_raw_scan`` passes (``make top-full`` at commit 619f8e1): 30 ms at 10,000 shots/s with 400 raw shots/s,
       all 12 raw shots received and checked against the channel samples, 300 lines bit-exact; a full-length
       run of a second or more is still open
   * - 3
     - A whole-step start delay with a truncating carry puts 10.7% of channel-samples more than one step from
       the floating-point law over random wedge laws, against 0.1% allowed.
     - high
     - The start delay carries 16 fraction bits and the accumulator is preloaded with half a step.
     - ``make model-law-check``: 100.0000% within one step over 40 random wedge laws; ``make focus-test``: the
       RTL generators equal the model on every sample of 62 lines
   * - 4
     - A legal law whose active delays are all at least 800 steps makes every alarm at least 20 us late from
       its last contributing sample.
     - high
     - Beam sample m reads channel sample m - d, laws are normalized, and a beam sample with no active channel
       within the allowance is flagged late.
     - every top-level case measures each alarm's latency from its last contributing sample (``make top-full`` at commit 619f8e1):
       1,133 to 1,734 ns without LATE over 11 cases; ``top_offset_law`` passes with LATE on every line of its
       offset law
   * - 5
     - With delays read forward, beam samples near the end of the line read past sample 2,047 and wrap into the
       start of the shot, corrupting up to 802 samples at 20 us.
     - high
     - Delays are read backwards, and taps outside 0 to 2,047 read as zero.
     - ``make slice-test``: delays 0 and 8000 at both ends of the line against the exact rule; top-level case
       ``top_delay_extremes`` passes
   * - 6
     - The host uploads a law while raw read-back keeps the DMA busy and then writes run. The first shot
       fetches the slot with its old tail.
     - high
     - Host packets take effect in order and run waits for earlier uploads. An upload is refused at its
       header while the sequencer runs.
     - ``make model`` (link model), ``make host-test`` and ``make sdram-test`` with the upload-then-run cases;
       top-level case ``top_upload_then_run`` passes
   * - 7
     - With PLL A unlocked or ``dp`` in soft reset, a register write to ``dp`` waits for an acknowledge that
       never comes, and the link hangs.
     - high
     - An access to a domain in reset completes at once with status 1.
     - top-level case ``top_reset_each_domain`` passes (``make top-full`` at commit 619f8e1): be, sd, usb, dp and each capture domain
       reset alone in mid-traffic, with a register access during each reset and one in the first cycle after
   * - 8
     - A chip that rejoins between shot A and shot B leaves sidelobes of -25.4 dB, and a chip length change
       between A and B leaves -12 dB.
     - high
     - A chip rejoins only at a pair start, and code and decode settings change only at a group start. The
       group's line is flagged.
     - top-level case ``top_chip_rejoin_phases`` passes (``make top-full`` at commit 619f8e1): the bit clock returns during each shot
       of a pair and every rejoin comes at a pair start
   * - 9
     - The common handover cycle was picked from per-chip phase measurements. Some phase sets leave no cycle
       with margin, and a realigning chip could move the cycle and re-index the running chips.
     - high
     - The handover cycle is fixed from the derived window over every position a realigned chip can take.
       The measurement only confirms it.
     - ``make capture-test``: four chips swept over t_PD 2.0 to 4.5 ns plus 0 to 7 ns, both bit-clock
       polarities, drift through the wrap, sample k at index k on every chip (about 94,000 samples); top-level
       cases ``top_chip_phase_sweep`` and ``top_chip_phase_drift`` pass (``make top-full`` at commit 619f8e1)
   * - 10
     - All 64 channel-beams switch on one sample into 16-sample segments. Two 18-bit reads per segment need 128
       reads against 48 slots, and the last channels step with a stale slope for about 21 samples.
     - high
     - A segment is one 36-bit word and no segment is shorter than 32 samples.
     - ``make focus-test``: two laws with all 32 channels switching together into 32-sample segments, equal
       to the model; top-level case ``top_segment_switch_all`` passes
   * - 11
     - The DSP blocks lie in three rows with four multipliers per block, 72 left of centre against 64 needed on
       each side, so record-to-multiplier paths span about 50 columns.
     - medium
     - Each channel slice is anchored on one DSP block, with registered hops from the banks and to the sums,
       counted in the alarm latency.
     - open: ``flow/floorplan.py`` anchors each slice's four multipliers on its own DSP block and the channel's
       record memory and raw bank on the four block RAMs below it, since the placer had left record halves up to
       60 columns from their multipliers. The image places and routes with it (``make full``, sixth full-size run
       record), and the hops are in the measured alarm latency of 1,133 to 1,734 ns. dp does not meet 120 MHz:
       the worst routed paths were the decoder's shared record address and shot start, which reached the slices
       across the die, not the record-to-multiplier paths. The seventh run gave the decoder, focus beams and raw
       banks per-chip or per-group copies of those signals and placed with the static placer; all four seeds
       routed, with dp at 69.6 to 78.6 MHz (seventh full-size run record)
   * - 12
     - A bit-clock dropout shorter than the monitor's 16-cycle window goes unnoticed and up to four frozen
       samples enter the beams as valid.
     - medium
     - The monitor expects exactly one word toggle per sample.
     - ``make capture-test``: dropouts of 1 to 16 ``dp`` cycles, each declared lost within 4 periods
   * - 13
     - A reset of ``sd`` during a law fill returns its toggle to 0, and ``dp`` reads the mismatch as the handover
       of a half-filled buffer.
     - medium
     - An ``sd`` reset resets both ends of the law handshake and the half is fetched again.
     - top-level case ``top_reset_each_domain`` passes (``make top-full`` at commit 619f8e1): an sd reset during law fills and raw
       read-back, then a run without new uploads, every line bit-exact
   * - 14
     - ``dp`` cannot tell which of its three cycles per sample is the safe handover cycle. A phase counter
       started at the release of reset picks an unsafe cycle after two resets in three.
     - high
     - PLL A's 40 MHz output is its feedback, and the sample phase is set from it after every ``dp`` reset.
     - ``make capture-test`` checks the phase in every cycle through six soft resets; top-level case
       ``top_reset_each_domain`` passes (``make top-full`` at commit 619f8e1) with repeated dp resets and chips at both ends of the window
   * - 15
     - A bit-clock dropout shorter than a sample shifts the words by two bits but keeps one strobe per sample,
       so the strobe monitor passes wrong samples as valid.
     - high
     - A four-phase detector watches each chip's word toggle continuously and declares loss on a step of two
       bins, which a one-cycle slip always makes.
     - ``make capture-test``: a single missing bit-clock cycle, declared lost; longer bit-clock dropouts in
       top-level case ``top_dropout_cycles`` passes (``make top-full`` at commit 619f8e1): dropouts of 1 to 16 dp cycles and slips of 1 to 6
       bit-clock cycles on every chip, each declared lost
   * - 16
     - Decoding before focusing delays every echo by 7L samples, so the beams focus at the wrong depth.
     - high
     - Correlator output n is written at record address n - 7L, and the decoder is fed 7L extra samples per
       shot.
     - ``make capture-test`` (decoder against the model for L = 1, 8 and 16); top-level case
       ``top_echo_position`` passes (``make top-full`` at commit 619f8e1), echoes at the same beam samples for L = 1, 8 and 16
   * - 17
     - Reading back a setting that activates at a boundary, with the sequencer stopped, waits for a boundary
       that never comes and hangs the link.
     - high
     - A write completes when its pending register holds the value, a read returns the pending value, and
       activation never delays a response.
     - ``make model`` (link model); ``make host-test`` and ``make sequencer-test`` read pending values
       without waiting; top-level case ``top_reset_each_domain`` reads a deferred setting back while stopped
       and passes (``make top-full`` at commit 619f8e1)
   * - 18
     - When the dropped chip held the smallest delays, the remaining channels' data wait in the record until the
       beam is formed and alarms miss 2 us.
     - high
     - The law carries a lead for each chip mask, and the beam of a shot is formed with the lead of its mask.
     - top-level case ``top_drop_leading_chip`` passes (``make top-full`` at commit 619f8e1): alarm latency 1,160 ns with chip 0
       present, out and rejoined
   * - 19
     - When the host pauses, a line queue that fills mid-line delivers a partial line or stalls the back-end,
       and alarm reports wait behind lines.
     - high
     - A line is accepted or dropped whole at its first sample, drops are counted and reported in the next
       header, alarms have their own queue, and spare block RAMs deepen the line queues.
     - top-level case ``top_host_pause`` passes (``make top-full`` at commit 619f8e1): a 2 ms pause and random stalls, lines dropped
       whole and counted, 102 alarm reports delivered
   * - 20
     - A chip that rejoins only at a group start can stay out for 127 shots in a group of 128, against the
       requirement of 100 shots.
     - high
     - A chip rejoins at any pair start, an even shot offset within its group.
     - top-level case ``top_rejoin_long_group`` passes (``make top-full`` at commit 619f8e1)
   * - 21
     - A phase detector whose reference is fixed at alignment declares a loss when t_PD drifts across its assumed
       2.5 ns range, because the drift crosses two 2.08 ns bins.
     - medium
     - The settled bin is the most frequent reading and follows a move to an adjacent bin that holds 48 of 64
       samples.
     - top-level case ``top_chip_phase_drift`` passes (``make top-full`` at commit 619f8e1): drift over the whole range with no loss,
       then a slip caught
   * - 22
     - Counting word toggles per sample period after a synchronizer sees 0 and 2 toggles when the toggle edge
       lies near the period boundary, and declares false losses.
     - medium
     - The toggle travels through the handover register with the data and is compared with the previous
       sample's.
     - top-level case ``top_chip_phase_sweep`` passes (``make top-full`` at commit 619f8e1), every chip swept through the wrap with no
       false loss
   * - 23
     - With refresh at exactly 7.8125 us, any pause (an ``sd`` reset, a lock loss of PLL B) leaves some rows
       unrefreshed beyond 64 ms and the laws may decay.
     - medium
     - Refresh runs every 7.5 us, which gives 2.56 ms of slack. Every ``sd`` reset reinitializes the SDRAM, and
       a longer pause is reported so that the laws are uploaded again.
     - top-level case ``top_refresh_pause`` passes (``make top-full`` at commit 2650b10). The SDRAM model runs
       at 1/32 scale (256 refresh rows, 2 ms retention), so the controller's sweep of 1.92 ms leaves 80 us of
       slack. ``sd`` is held in reset for 100 us once every row has been refreshed since the upload, which the
       slack alone does not cover, and no retention or refresh-rate error follows. With ``sd`` held for 300 us,
       the model stops 193 us into the pause on its refresh-rate rule (405 refreshes 3.2 ms after
       initialization, where at least 406 are due), and with that rule relaxed, on retention, a row refreshed
       after 2.165 ms (``make top-retention-selftest`` at commit 2650b10). In the model the rate rule, which
       allows eight postponed refreshes, bounds a pause well before the 2.56 ms of slack does
   * - 24
     - Gain slopes divided at a shot start take 525 ``be`` cycles, so the first 263 samples of that line have no
       slopes.
     - medium
     - The divider runs on the pending points after each write, and the back-end adopts points and slopes at the
       first shot start after the division.
     - top-level case ``top_gain_write_running`` passes (``make top-full`` at commit 619f8e1)
   * - 25
     - A reset of the ``be`` or ``sd`` domain in the middle of a line or raw packet leaves the packet short and
       the host loses its framing.
     - medium
     - A line packet starts only once the line is committed, and a raw packet only once its 2,048 samples are in
       the crossing buffer. A ``be`` reset drops only the line or report being written and leaves the committed
       ones in their queues, so a started packet always completes with its own words.
     - top-level cases ``top_reset_inside_packets`` and ``top_be_reset_register_line`` pass (``make top-full`` at
       commit 903fa20, clean clone). A ``be`` reset asserts inside a line packet (at word 590, and at word 600
       through ``USB_RESET_CONTROL``) and inside an alarm report, and an ``sd`` reset inside a raw packet. Every
       packet keeps its stated length and every word equals the model, and a line committed before the reset
       is still delivered. The raw packet arrives whole and equal to the channel samples, and the rest of its
       raw shot is not sent. ``host-test`` checks the same on the host link alone
   * - 26
     - The line header carries gate results that are known only after the last point, which a queue written
       header first cannot hold.
     - low
     - The line reserves its header, writes the points, fills the header in and is committed whole.
     - every top-level case compares each line bit for bit with the model, header included; all 22 pass
       (``make top-full`` at commit 2650b10, 1,415 lines)
   * - 27
     - Groups of one shot at 10,000 shots/s with 400 raw shots/s need 1,089 Mb/s on the host link, 91% of the
       assumed usable rate, and raw read-back falls behind.
     - low
     - None. The rated rates are for groups of at least one pair, and raw shots that find the ring full are
       dropped and counted.
     - top-level case ``top_full_single_groups`` passes (``make top-full`` at commit 619f8e1): 30 ms of single-shot groups with 400 raw
       shots/s and the host taking three quarters of the words; no raw shot was dropped in that time, so the
       drop path under sustained load is still open. A case that fills the ring of 128 raw shots needs at least
       90 ms of simulated time at 0.7 ms per drained shot, about an hour of simulation
   * - 28
     - A shot period of 3,000 periods with lead 1023 after lead 0 and a chip length change from 16 to 1 makes a
       beam's next line start before its current line ends on the same generators.
     - medium
     - The sequencer never fires faster than once per 3,200 sample periods (80 us).
     - top-level case ``top_min_period_lead_swing`` passes (``make top-full`` at commit 619f8e1)
   * - 29
     - The 4-tap interpolator loses up to 2.5 dB at 12.5 MHz (phase 5), so channels at different phases are
       weighted unevenly.
     - low
     - None. The requirements set no lateral response figure, and at 5 MHz the variation is below 0.1 dB. The
       response is stated in the Design specification.
     - model test ``tests/model/test_dp_interpolator.py`` (``make model-dp-tests`` at commit 2650b10) prints
       the amplitude and delay error of every phase from 1 to 12.5 MHz and checks the Design specification's
       figures: worst amplitude -0.074, -1.07 and -2.53 dB and worst delay error 0.03, 0.44 and 1.01 ns at 5,
       10 and 12.5 MHz. The variation over the phases is 0.003 dB at 2.25 MHz and 0.36 dB at 7.5 MHz
   * - 30
     - The second chip on each side needs the side's second CLKDIVF, but nextpnr-ecp5 0.11.1 gives every bank's
       first edge clock index 0, so chips 2 and 3 both ask for CLKDIV0 and the design does not pack.
     - high
     - Chip 1 goes through the left edge-clock bridge (index 1). Chip 3 takes its edge and capture clocks from
       PLL D, locked to its bit clock on the URC GPLL pair, so it needs no divider. PLL B moved to the lower left
       corner (Pin and bank plan, section Changes after the first plan).
     - ``make pins-fit``: the four capture chains pack, place, route and pack into a bitstream
   * - 31
     - An sd reset cuts a law upload while a run command waits behind it, and the first fetch mixes old and new law words (Murphi link model).
     - high
     - The upload ends with status 1 and its slot is marked torn. A run command is refused with status 3 until that slot is uploaded again.
     - ``make model``, link variant 6; testbench case ``link_v6_upload_cut_by_sd_reset``
   * - 32
     - A write that sets the sd soft reset right after an upload cuts the upload, which is still draining in the DMA (Murphi link model).
     - high
     - A write that sets ``USB_RESET_CONTROL.SD`` waits, like the run command, until every earlier upload is in the SDRAM.
     - ``make model``, link variant 7; testbench case ``link_v7_sd_soft_reset_after_upload``
   * - 33
     - An upload tested against RUN or a synchronized RUNNING copy slips in during a stop or right after the run response (Murphi link model).
     - high
     - The refusal reads the sequencer's RUNNING status in order on the register bus. RUNNING falls only after the last law fetch.
     - ``make model``, link variants 4 and 8; testbench cases ``link_v4`` and ``link_v8``
   * - 34
     - After a dp reset, a fill or drain burst chosen before the reset still writes a half or ring slot and flips its toggle (Murphi law buffer and raw ring models).
     - high
     - A reset of either end cancels the bursts in the DMA pipeline. A cancelled burst may complete on the SDRAM but writes nothing and flips nothing.
     - ``make model``, lawbuffer variant 2 and rawring variant 2; testbench cases of the same names
   * - 35
     - Raw read-back checks for room in the sd-to-usb buffer without counting bursts in flight, and two bursts overflow it (Murphi raw ring model).
     - medium
     - Read-back counts the words of bursts still in the pipeline as taken.
     - ``make model``, rawring variant 4; testbench case ``rawring_v4_readback_fifo_credit``
   * - 36
     - The crossing library replayed a stale request or pulse after a reset of one side, and a short reset of a fast domain let a withdrawn request through (library testbenches).
     - high
     - Either side's reset clears the toggles and FIFO pointers at once through reset synchronizers fed by both resets.
     - ``make lib-test``, nine clock-ratio runs
   * - 37
     - Chip 3's capture clock comes from a PLL locked to its bit clock. In the top-level runs with drifting chip
       phase its samples go wrong after some milliseconds with no loss declared, and a stopped bit clock is
       declared lost 4 to 31 samples late, because the PLL keeps clocking.
     - high
     - Both symptoms were the PLL model's, which ran open-loop on its first measured period and checked for a
       stopped reference once per microsecond. It now follows its reference edge to edge, runs on at the last
       frequency over missing edges and drops LOCK a few phase-detector cycles later. The design fault that
       remained is that only LOCK, through the capture reset, made chip 3's loss visible. Chip 3's bit clock
       divided by four is now timed in the handover, so every fault is declared 2 sample periods after it
       without LOCK.
     - ``make capture-chain-test``: chip 3 on its PLL, 21 faults all declared in 2 periods, 4 ms of drift with
       160,000 samples correct; ``make capture-mutant`` (watch removed, open-loop model); all seven top-level
       cases that failed on chip 3 (``top_chip_phase_sweep``, ``top_chip_phase_drift``,
       ``top_rejoin_long_group``, ``top_full_raw_scan``, ``top_full_single_groups``, ``top_chip_rejoin_phases``
       and ``top_dropout_cycles``) pass with the watch (``make top-full`` at commit 619f8e1)
