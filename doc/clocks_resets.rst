Clock and reset plan
====================

The image runs on eight clock domains. PLL A turns the 40 MHz board reference into the datapath clock ``dp``
(120 MHz) and the back-end clock ``be`` (80 MHz). PLL B turns a second copy of the reference into the SDRAM clock
``sd`` (100 MHz). PLL C takes the bridge's 100 MHz clock and returns it deskewed as ``usb``. Each front-end chip's
240 MHz bit clock drives an edge clock for its I/O cells, and a divider by two gives its capture domain ``cap0`` to
``cap2`` (120 MHz). Chip 3's bit clock goes through a fourth PLL, PLL D, which gives both its edge clock and its
capture domain ``cap3`` (section Capture clocks). Every path between two domains is a crossing with a synchronizer or a handover of its own, and
every domain has its own reset, asserted at once and released on its own clock.

PLLs
----

Each PLL sits in the corner whose GPLL input carries its clock (Pin and bank plan), and nextpnr places it there
because it places a PLL next to the pin that drives it. PLL D, in the upper right corner, serves chip 3 and is set
out in section Capture clocks (CLKI_DIV 1, CLKFB_DIV 1, FEEDBK_PATH CLKOP, CLKOP DIV 2 at 240 MHz, CLKOS DIV 4 at
120 MHz, VCO 480 MHz). The VCO runs at f_in / CLKI_DIV x CLKFB_DIV x DIV, where DIV
is the divider of the output named by FEEDBK_PATH, and all three VCOs lie inside the device's 400 to 800 MHz.

.. list-table:: EHXPLLL settings
   :header-rows: 1
   :widths: 22 26 26 26

   * - Setting
     - PLL A
     - PLL B
     - PLL C
   * - Site
     - EHXPLL_LR
     - EHXPLL_LL
     - EHXPLL_UL
   * - Input
     - ``ref_clk_a`` (U16), 40 MHz
     - ``ref_clk_b`` (P3), 40 MHz
     - ``usb_clk`` (A6), 100 MHz
   * - CLKI_DIV, CLKFB_DIV
     - 1, 1
     - 2, 5
     - 1, 1
   * - FEEDBK_PATH
     - CLKOS2
     - CLKOP
     - CLKOP
   * - VCO
     - 40 x 12 = 480 MHz
     - 20 x 5 x 6 = 600 MHz
     - 100 x 6 = 600 MHz
   * - CLKOP: DIV, CPHASE, FPHASE
     - 4, 3, 0: ``dp``, 120 MHz, 0 degrees
     - 6, 5, 0: ``sd``, 100 MHz, 0 degrees
     - 6, 5, 0: feedback only, 100 MHz, 0 degrees
   * - CLKOS
     - 6, 5, 0: ``be``, 80 MHz, 0 degrees
     - 6, 8, 6: SDRAM clock, 100 MHz, 225 degrees
     - 6, 10, 5: ``usb``, 100 MHz, 337.5 degrees
   * - CLKOS2
     - 12, 11, 0: 40 MHz phase reference and feedback
     - off
     - off
   * - CLKOS3
     - 4, 4, 0: ``dp`` + 90 degrees, 120 MHz
     - off
     - off
   * - Put on the primary clock network by
     - nextpnr for CLKOP and CLKOS, a DCCA for CLKOS2 and CLKOS3
     - nextpnr
     - a DCCA for CLKOP, nextpnr for CLKOS

An output's phase is counted in VCO periods from CPHASE = DIV - 1, which is 0 degrees, and FPHASE adds eighths of
a VCO period. For example, CLKOS3 of PLL A has (4 - 3) x 2.083 ns = 2.083 ns, a quarter of the 8.33 ns period. The
SDRAM clock has (8 - 5 + 6/8) x 1.667 ns = 6.25 ns, which is 225 degrees. The ``usb`` clock has
(10 - 5 + 5/8) x 1.667 ns = 9.375 ns of delay, so it runs 0.625 ns (22.5 degrees) ahead of the feedback output. Both
shifts are the ones that the SDRAM and bridge budgets of the Design specification are built on (section Interface
timing budgets).

PLL A feeds back from its 40 MHz output through the primary network, so the 40 MHz edges at the flops follow the
reference at the PLL's input. We rely on the output dividers starting together, so that one ``dp`` edge in three
and one ``be`` edge in two coincide with a rising edge of the 40 MHz output. The sample phase is taken from this
(section Crossings), and the phase check of the specification reports it if it ever does not hold. PLL C feeds back
from CLKOP through the primary network and clocks ``usb`` from CLKOS, which has the same network delay and is
therefore aligned to ``usb_clk`` at the PLL's input and then advanced by 0.625 ns. The input buffer before the PLL
is outside the feedback, so the ``usb`` edges lag the ball by its 0.92 to 0.97 ns less the advance (Design
specification, section Interface timing budgets). The same holds for PLL A and its reference. PLL B uses its ``sd``
output as feedback, and the shifted CLKOS drives only the DDR output cell (ODDRX1F, D0 = 1, D1 = 0) of
``sdram_clk``.

nextpnr promotes a clock to the primary network only when it has enough loads. In the pin-fit run the 40 MHz
output and the 90 degree copy of ``dp`` stayed on general routing until each was given a DCCA, so the RTL puts a
DCCA on CLKOS2 and CLKOS3 of PLL A and on CLKOP of PLL C. No PLL uses its RST or STDBY input. A loss of lock holds
the PLL's domains in reset until LOCK returns.

Capture clocks
--------------

Chips 0 to 2 take their bit clock on a PCLKT ball of their bank straight to an edge-clock synchronizer
(ECLKSYNCB), whose 240 MHz edge clock drives the IDDRX2F of the chip's eight data pairs. A CLKDIVF with DIV "2.0"
divides the same edge clock by two and gives the 120 MHz capture clock on the primary network. Its ALIGNWD input
is tied low, since the word boundary is found in the gearbox. The ECLKSYNCB STOP, the CLKDIVF RST and the IDDRX2F
RST inputs are driven by the realign controller (section Resets).

The device has two CLKDIVF on each side. CLKDIV0 of a side takes edge clock 0 of either bank of that side, and
CLKDIV1 takes edge clock 1 (the CLKI multiplexers of the ECLK_L and ECLK_R tiles in the Trellis database). The edge
clock synchronizers, on the other hand, take any PCLKT ball of their side. So the two chips of a side must use edge
clocks with different indices. nextpnr-ecp5 0.11.1 does not reach such an assignment by itself. Its packer gives
the first edge clock of every bank index 0 and then picks the CLKDIVF with the same index, so both chips of a side
ask for CLKDIV0 and packing stops with ``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``. We ran the capture
chain alone for pairs of chips, with the planned LPF, through ``nextpnr-ecp5 --pack-only``:

.. list-table:: Packing the capture chains (nextpnr-ecp5 0.11.1)
   :header-rows: 1
   :widths: 45 20 35

   * - Chips and edge-clock source
     - Result
     - Edge clocks given
   * - 0 and 2, each from its own synchronizer
     - packs
     - bank 7 ECLK0, bank 2 ECLK0
   * - 0 and 1, each from its own synchronizer
     - fails
     - both index 0
   * - 2 and 3, each from its own synchronizer
     - fails
     - both index 0
   * - 0 and 1, chip 1 through the left edge-clock bridge
     - packs
     - bank 7 ECLK0, bank 6 ECLK1
   * - 2 and 3, chip 2 or chip 3 through the right edge-clock bridge
     - fails
     - both index 0
   * - 2 and 3, chip 3 from the URC PLL locked to its bit clock
     - packs, routes
     - bank 2 ECLK0, bank 3 ECLK0 (no second CLKDIVF needed)

The left bridge (ECLKBRIDGECS) drives edge clock 1, so chip 1 goes through it. The right bridge drives edge clock 0
only, so the right side cannot be built with two dividers. Chip 3 therefore takes both of its capture clocks from
the upper right PLL (PLL D), which locks to its bit clock. CLKOP at 240 MHz is the PLL feedback and feeds the
edge-clock synchronizer of bank 3, and CLKOS at 120 MHz is the capture clock. Both come from one VCO with their
dividers released together, so the capture clock is phase-aligned to the edge clock as the IDDRX2F needs, and chip
3 uses no CLKDIVF. Chip 3's bit clock enters on the URC GPLL pair (C18 and D17, bank 2) so that it reaches the PLL on
a dedicated route. A PCLKT ball would reach it only through general routing. This moved PLL B to the lower left
corner with its reference on P3. The static offset between chip 3's pin and its edge clock differs from the other
chips' and is taken up by the DELAYG setting of its data pairs. The routed image gives no figure for it, because
nextpnr times every edge-clock connection at 0 ns, so that setting remains assumed (Design specification, section
Front-end LVDS).

PLL D keeps its VCO running when chip 3's bit clock stops or misses a cycle, so ``cap3`` keeps clocking and the
word toggle keeps changing. LOCK falls only when the PLL's lock detector has noticed, and it reaches the handover
through the capture reset, several ``dp`` cycles later still. We therefore take chip 3's loss from the bit clock
itself. A two-flop divider clocked by the pad (``bit_toggle`` of cap_chip) changes on every second bit-clock edge,
and the handover times its edges (Design specification, section Capture and handover). The divider cannot use
the PLL's REFCLK output, because nextpnr 0.11.1 fails to route that pin, so it takes the pad on general routing.
With two loads it stays off the primary network, so the image keeps its 12 global clocks of 16, and the LPF's
FREQUENCY of 240 MHz on ``fe_bclk_p[3]`` constrains it (nextpnr reports it as ``fe_bclk_p[3]$TRELLIS_IO_IN``).
Note that the routed pin check requires every clock ball to reach its loads on dedicated wires, so it reports this
route once the pin-fit top contains the divider. A loss of LOCK still holds chip 3's capture domain, and the
realign controller waits for LOCK before it releases it.

.. list-table:: Capture clock assignment
   :header-rows: 1
   :widths: 8 8 18 20 20 12 14

   * - Chip
     - Bank
     - Bit clock
     - Edge clock
     - Capture clock
     - Domain
     - Frequency
   * - 0
     - 7
     - F2 (PCLKT7_0)
     - bank 7 ECLK0
     - left CLKDIV0
     - ``cap0``
     - 240 / 120 MHz
   * - 1
     - 6
     - H2 (PCLKT6_0)
     - bank 6 ECLK1, through the left bridge
     - left CLKDIV1
     - ``cap1``
     - 240 / 120 MHz
   * - 2
     - 2
     - J20 (PCLKT2_0)
     - bank 2 ECLK0
     - right CLKDIV0
     - ``cap2``
     - 240 / 120 MHz
   * - 3
     - 3
     - C18 (URC_GPLL0T_IN, bank 2)
     - bank 3 ECLK0, from PLL D CLKOP
     - PLL D CLKOS
     - ``cap3``
     - 240 / 120 MHz

Clock constraints
-----------------

The LPF constrains the clock inputs only, and nextpnr derives the rest. The nextpnr documentation (Constraints
page) covers LPF ``FREQUENCY``, the ``--freq`` default and the Python ``ctx.addClock`` call, and says nothing about
derived clocks. The ECP5 packer in the nextpnr source does derive them before placement: an EHXPLLL output gets its
period from the CLKI constraint, CLKI_DIV, CLKFB_DIV and the divider of the FEEDBK_PATH output (CLKOP to CLKOS3 and
the internal forms ``INT_OP`` to ``INT_OS3``, and nothing for any other path), ECLKSYNCB, ECLKBRIDGECS and DCCA
copy their input's constraint, and CLKDIVF divides it by 2.0 or 3.5. Phase settings play no part. A ``FREQUENCY``
given on a derived net wins, with a warning when the two differ, so we give none. We do not use ``--freq``.

``flow/clocks.txt`` lists every clock that a route of the image must time with its required frequency from the
table below. Because nextpnr derives each constraint from the RTL's PLL and divider settings, a wrong divider
would otherwise be timed against its own wrong figure. ``tools/pnr_clocks.py`` compares each clock that the
placement log, the route log and the report time with the list and fails on a clock more than 0.05% away from
it, on a listed clock that is not timed and on a timed clock that is not listed. nextpnr rounds periods to whole
picoseconds at the LPF and at each PLL or divider, so the capture clocks read 120.0192 MHz (0.016% high), while
the smallest real change, one divider step, moves a clock by 0.78%. ``make clock-block-test`` places and routes
the image's own clock block and capture chains (PLLs A to D) under the top level's names and checks their derived
clocks this way, and ``make clock-divider-test`` shows copies with PLL A's ``CLKOP_DIV`` or PLL D's ``CLKOS_DIV``
at 5 rejected by the check and by the gate. Clocks that the routes of the image do not time (the edge clocks of
chips 0 to 2, the ``dp`` + 90 degrees copy and the SDRAM clock) have no line, and the check fails when a route
times one. The pin-fit stub carries copies of the PLL settings only to place the pins.

.. list-table:: Clocks and their constraints
   :header-rows: 1
   :widths: 26 30 14 30

   * - Clock
     - Source
     - Frequency
     - Constraint
   * - ``ref_clk_a``, ``ref_clk_b``
     - balls U16, P3
     - 40 MHz
     - LPF ``FREQUENCY``
   * - ``usb_clk``
     - ball A6
     - 100 MHz
     - LPF ``FREQUENCY``
   * - ``fe_bclk_p[n]``
     - balls F2, H2, J20, C18
     - 240 MHz
     - LPF ``FREQUENCY``
   * - edge clock n
     - ECLKSYNCB of chip n
     - 240 MHz
     - derived, copied
   * - ``cap0`` .. ``cap3``
     - CLKDIVF of chip n
     - 120 MHz
     - derived, divided by 2.0
   * - ``dp``, ``be``
     - PLL A CLKOP, CLKOS
     - 120, 80 MHz
     - derived from PLL A
   * - 40 MHz phase reference
     - PLL A CLKOS2 and its DCCA
     - 40 MHz
     - derived from PLL A
   * - ``dp`` + 90 degrees
     - PLL A CLKOS3 and its DCCA
     - 120 MHz
     - derived from PLL A
   * - ``sd``, SDRAM clock
     - PLL B CLKOP, CLKOS
     - 100 MHz
     - derived from PLL B
   * - ``usb``, PLL C feedback
     - PLL C CLKOS, CLKOP and its DCCA
     - 100 MHz
     - derived from PLL C
   * - chip 3 edge clock, ``cap3``
     - PLL D CLKOP, CLKOS
     - 240 MHz, 120 MHz
     - derived from PLL D, from ``fe_bclk_p[3]``

nextpnr treats every two clock nets as unrelated, including two outputs of one PLL and a clock and its divided
copy. For each pair it reports the worst path, as a ``Max delay <from> -> <to>`` line in the log and as an entry of
``critical_paths`` in the ``--report`` file, but it checks none of them, and it has no false or multicycle paths.
The bounds of the crossings below are therefore checked on those reported worst paths. The reported delay runs
from the launching flop's clock-to-output to the capturing flop's setup and leaves out the difference between the
two clock networks, so every budget keeps some room for that.

Hold
----

nextpnr-ecp5 0.11.1 checks hold as well as setup in the timing report that follows the route. For every register
input it takes the earliest arrival, which is the launching clock net's routed delay to the register's clock pin,
the shortest clock-to-output and the data path's routing and logic, and compares it with the capturing clock net's
routed delay to its own register plus the hold time of the Trellis timing database, 0.23 ns for a slice flop's data
inputs at speed 8. Paths that leave and reach the same edge of one clock net are checked, and so are paths between
two clocks that nextpnr traces back to a single driver through logic cells. Paths between the two edges of one clock
and between unrelated clocks are left out, which we took from nextpnr's source and did not try. The report prints a
count (``N Hold/min time violations``) and an ``ERROR: Hold/min time violation ...`` line per path only when there
is a violation, ends with status 1, and writes no hold figure into the ``--report`` file. A clean route therefore
shows nothing about hold.

The flow reads hold from the route log. The route stage passes hold errors in the same way as missed clocks, so
that every seed keeps its figures, and the summary of ``make full`` counts the violations in the report after the
last completed route. The log only counts as clean when that report's critical paths and frequency lines are
there, so a log that was cut short or came from another step fails. The summary is also the timing gate of
``make full``. The target fails unless the committed seed (``FULL_SEED``) and at least one other seed meet every
clock listed in ``flow/clocks.txt`` at its required frequency, setup and hold.

``make hold-case-test`` shows that the reading sees a real violation. Its case is a register whose clock passes
four LUTs at the far corner of the die, placed beside the register that feeds it. nextpnr reports that path at
-6.24 ns (``make hold-case-test`` at commit ed31e23), the summary lists it and the gate fails. The case also shows
the limits of nextpnr's check for a clock made in logic. Between the two clocks nextpnr counts only the four LUTs'
cell delays (0.72 ns), adds them in favour of hold instead of against it, and leaves out the routing from the ball
to the first LUT and between the LUTs. The real violation is therefore larger than the one reported. The image has
no clock made in logic, and the crossing check below fails on any clock net that is not a domain of this plan, so
such a clock cannot pass unseen.

Two further limits apply to every path. In the case above the routing delays of the setup and the hold report were
equal, so the earliest and latest arrivals of a path differ only by the cells' fastest and slowest figures, and no
derating for on-chip variation is applied. The I/O paths are timed against the Interface specification's budgets
and are not part of this check.

.. list-table:: Hold on the release run of ``make full`` at 37b0259 (seventh run record), read by ``tools/pnr_report.py`` at ed31e23
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
   * - Hold violations
     - 0
     - 0
     - 0
     - 0
   * - Timing report after the route present
     - yes
     - yes
     - yes
     - yes

None of the four seeds meets every clock (``dp`` 69.6 to 78.6 MHz against 120), so the gate fails on that run.

Crossings
---------

Each row is one kind of crossing. The budget applies to the worst reported path between the two clocks, in both
directions where data flows both ways. The routed check below compares every routed seed with this table.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 13 24 33 12 18

   * - From, to
     - What crosses
     - Mechanism
     - Budget
     - Reason for the budget
   * - ``cap0`` .. ``cap3`` to ``dp``
     - aligned 96-bit word and word toggle
     - fixed-cycle handover: the word is held for three capture cycles and ``dp`` takes all four chips' words
       on phase 2 (HANDOVER_PHASE)
     - 3.0 ns
     - arrival of the held word (A) with which the handover window of the specification was first laid out
   * - ``cap0`` .. ``cap3`` to ``dp`` and ``dp`` + 90 degrees, both edges
     - word toggle into the phase detector
     - four sampling flops per chip, each followed by ``sync_bit`` into ``dp``
     - 3.0 ns
     - same A as the handover, so the bins and the handover edge agree
   * - 40 MHz to ``dp`` falling edge
     - phase toggle
     - toggle flop on the 40 MHz output, sampled on the falling ``dp`` edge, 4.17 ns from either 40 MHz edge
     - 3.0 ns
     - half a ``dp`` period less room for clock skew and setup
   * - 40 MHz to ``be`` falling edge
     - phase toggle
     - as above on the falling ``be`` edge, 6.25 ns from either 40 MHz edge
     - 3.0 ns
     - as above
   * - ``dp`` + 90 degrees to ``dp``
     - phase detector samples
     - first flop of ``sync_bit`` in ``dp``, on the ``dp`` edge of the same polarity, 6.25 ns after the
       sampling edge
     - 4.0 ns
     - leaves 2.25 ns for settling of a metastable sample
   * - ``dp`` to ``be``
     - beam sums of both beams, shot descriptors
     - ``async_fifo`` with Gray pointers through ``sync_bit``
     - 8.33 ns
     - pointer bits land within one period of the faster clock
   * - ``be`` to ``usb``
     - lines, alarm reports
     - ``line_fifo`` (line queue and alarm queue), committed end under a toggle handshake, read pointer in
       Gray code through ``sync_bit``
     - 10.0 ns
     - as above
   * - ``dp`` to ``usb``
     - chip events, status counters
     - ``async_fifo``
     - 8.33 ns
     - as above
   * - ``usb`` to ``sd``, ``sd`` to ``usb``
     - law upload words, raw read-back words and their packet's shot, slot and channel fields, upload
       responses
     - ``async_fifo``; the raw fields are held in distributed RAM from before the packet's ready flag until
       its words have been read
     - 10.0 ns
     - as above
   * - ``usb`` to ``dp``, ``be``, ``sd`` and back
     - register bus
     - ``reg_cdc``: request and answer toggles through ``sync_bit``, address and data held from the request
       until the answer, and a toggle of writes to kept values (shot table, chip image) that no reset clears
     - 8.33 ns to and from ``dp``, 10.0 ns otherwise
     - held data is read at least two cycles after its toggle
   * - ``sd`` to ``dp`` and back
     - law buffer halves, lead table
     - DP16KD written by the DMA in ``sd`` and read in ``dp``, a filled half handed over by a toggle handshake
       (``pulse_sync``), so ``dp`` reads a half only after the handshake
     - 8.33 ns
     - as above
   * - ``dp`` to ``sd`` and back
     - raw bank, freeze and drain flags
     - DP16KD written in ``dp`` and drained by the DMA in ``sd``, flags through ``pulse_sync``
     - 8.33 ns
     - as above
   * - ``dp`` to ``cap0`` .. ``cap3``
     - realign controls and the bit offset
     - ECLKSYNCB STOP and CLKDIVF and IDDRX2F RST are asynchronous inputs of the primitives, the capture reset
       goes through ``sync_reset``, and the bit offset only changes while the capture domain is held in reset
     - 8.33 ns
     - the offset is stable long before the release
   * - ``cap0`` .. ``cap3`` to ``dp``
     - bit offset search result (done flag, outcome and offset)
     - the gearbox writes the outcome and offset on the edge that raises done, done goes through ``sync_bit``,
       and the realign controller reads the result once, in the cycle in which it first sees done
     - 8.33 ns
     - the result is read two ``dp`` cycles after done can first be taken
   * - chip 3's bit clock to ``dp`` and ``dp`` + 90 degrees, both edges
     - ``bit_toggle`` into the clock watch
     - four sampling flops, each followed by a second flop on the same edge, as in the phase detector
     - equal arrivals on the two edges of each clock
     - a missing bit-clock cycle must read as two bins at every phase (routed check below)
   * - ``usb`` to ``dp``
     - capture hold bits (``USB_RESET_CONTROL.CAPTURE``)
     - ``sync_bit`` of each bit, straight from the register's flops
     - none
     - levels that change only on a register write
   * - ``usb`` to ``dp``
     - torn flag of the law uploads
     - ``sync_bit`` of the OR of the torn count's ten bits, judged in ``dp`` only with a run command
     - none
     - the count is settled before the command is sent
   * - ``dp``, ``be``, ``sd``, ``cap0`` .. ``cap3`` to ``usb``
     - reset status (``USB_RESET_STATUS``)
     - ``sync_bit`` without a reset, one level per domain, the ``dp`` and ``be`` bits behind an OR of their own
       domain's flops
     - none
     - levels read by the host and by the reset event bits
   * - ``dp`` to ``usb``
     - running and chips-present states
     - ``sync_bit``, the chips-present bit behind logic of eight ``dp`` flops
     - none
     - drives an LED only
   * - pins to ``dp``
     - encoder inputs
     - ``sync_bit`` and a four-cycle filter
     - none
     - no path between two clocks
   * - PLL locks and soft reset bits to every domain
     - reset sources
     - ``sync_reset`` in each domain (below)
     - none
     - asynchronous assertion, release timed inside the domain

The SDRAM and bridge pins and ``fe_spi_miso`` are I/O paths of their own domains, with the budgets of the Design
specification (section Interface timing budgets), and are not crossings.

Three of the level synchronizers take logic ahead of their first flop, which is safe only because of when the
inputs change. The torn count changes only while the uploads are busy, and the register master holds every write
that sets RUN until they are idle, so the OR cannot glitch while ``dp`` judges the command. The ``dp`` and ``be``
reset status bits are the OR of the domain's ``sync_reset`` output and its phase flags, and these change one at a
time. The one exception is a reset source that asserts on the very edge that would release the domain. The bit can
then dip for a ``usb`` cycle, and the reset event bit records an entry into reset that did happen. The LED bit only
lights an LED.

The bit offset search result is not held by a handshake of its own. A capture hold from outside the realign
controller (``USB_RESET_CONTROL.CAPTURE``, chip 3's LOCK or a ``dp`` reset) clears the result and done together, and
if that lands in the two cycles in which done is still seen in ``dp``, the controller reads a failed or mixed
outcome. Every such outcome leads back to the capture reset, which the hold forces anyway.

Routed crossing check
~~~~~~~~~~~~~~~~~~~~~

``tools/crossings.py`` reads a seed's routed netlist and report, and ``make full`` runs it on every routed seed. For
every register input that nextpnr times, it follows the data back through logic to the registers, block RAM outputs
and distributed RAMs that launch it, and takes each one's clock net as its domain. A path whose launching domain
differs from the capturing one is a crossing, and it must match a row of the table above by the instance names of
its registers. The tool keeps those names with each row. The check fails on a crossing that matches no row, on a
clock net that is not a domain of this plan, and on the limits below.

.. list-table:: Limits of the routed check
   :header-rows: 1
   :widths: 40 60

   * - Crossing
     - Limit
   * - Gray pointer or count, and held bus (address, data, answer, shot and law numbers, bit offset search result)
     - latest arrival minus earliest arrival over the bits less than one period of the faster clock
   * - Handover word and word toggle of each chip
     - latest arrival at most 3.0 ns, the budget of the first row
   * - Clock watch samples of chip 3
     - a change delayed by a missing bit-clock cycle reads 6 bins at every phase of the ``dp`` period, taken with
       each sample's latest arrival
   * - Single bit, reset into a ``sync_reset`` stage, memory word read after its pointer has crossed
     - listed only

The arrivals are those of the report's ``detailed_net_timings``. An arrival runs from the launching clock net, so it
contains that net's routing to the launching register, its clock-to-output and the data path's routing and logic. It
leaves out the capturing register's clock routing and setup time and the clock tree ahead of the clock net (PLL,
edge clock and divider). The handover window of the Design specification (section Handover window) takes these
arrivals as they are and counts the clock tree ahead of the capture clock net in its insertion figure, so the two
do not overlap. Words that pass through a block RAM's array do not appear as a path and are covered by their
handshake rows. The worst-path budgets of the other rows are not compared.

The clock watch limit comes from the way the watch bins a change. Each sample sees a change that arrives by its own
edge, so a sample's arrival moves its edge earlier by that much. The changes come one ``dp`` period apart and land
on the same sample each time, so a common delay drops out and the normal spacing reads 4 bins. A missing bit-clock
cycle delays the next change by 4.17 ns, onto the sample two places on. That reads 6 bins at every phase only when
the rising-edge and falling-edge samples of each clock have equal arrivals. Otherwise there is a slice of the
period, about the sum of the two differences, in which the slip reads 5 bins and is accepted. Every later change
keeps its spacing, so the slip is then never declared. The tool sweeps the phase of the change over the period in
1 ps steps and reports the slice. The arrivals leave out the difference between the ``dp`` and ``dp`` + 90 degree
networks and between the two edges of each, so a slice of 0 ns would not prove the watch either.

.. list-table:: Routed crossings of the release run of ``make full`` at 37b0259 (``tools/crossings.py`` at 5e48d5e)
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - Crossing endpoints
     - 1,942
     - 1,942
     - 1,942
     - 1,942
   * - Endpoints of crossings not in the table
     - 0
     - 0
     - 0
     - 0
   * - Widest Gray pointer spread (``chip_events`` write pointer, limit 8.33 ns)
     - 3.55 ns
     - 5.58 ns
     - 3.73 ns
     - 3.15 ns
   * - Widest held bus spread
     - 7.14 ns (``be`` answer data of beam 1, limit 10.0 ns)
     - 6.88 ns (realign state of chip 0, limit 8.33 ns)
     - 7.95 ns (realign state of chip 0, limit 8.33 ns)
     - 6.17 ns (``be`` answer data of beam 1, limit 10.0 ns)
   * - Bit offset search, done flag arrival and latest result arrival
     - 1.07 to 1.63 ns, 9.60 ns
     - 1.04 to 1.59 ns, 11.80 ns
     - 1.06 to 1.62 ns, 11.67 ns
     - 1.08 to 1.90 ns, 10.67 ns
   * - Handover arrival, chip 0
     - 0.70 to 2.19 ns
     - 0.70 to 2.63 ns
     - 0.70 to 2.43 ns
     - 0.71 to 2.07 ns
   * - Handover arrival, chip 1
     - 0.71 to 2.17 ns
     - 0.70 to 2.22 ns
     - 0.70 to 2.25 ns
     - 0.71 to 2.07 ns
   * - Handover arrival, chip 2
     - 0.71 to 2.58 ns
     - 0.71 to 2.87 ns
     - 0.71 to 3.10 ns
     - 0.71 to 2.31 ns
   * - Handover arrival, chip 3
     - 0.70 to 2.15 ns
     - 0.84 to 2.74 ns
     - 0.70 to 3.86 ns
     - 0.70 to 2.42 ns
   * - Clock watch, latest arrival on the ``dp`` rising and falling and the ``dp`` + 90 degree rising and
       falling edges
     - 2.88, 3.20, 3.52, 3.56 ns
     - 3.38, 3.63, 3.57, 4.49 ns
     - 3.07, 3.69, 4.09, 5.33 ns
     - 2.90, 3.58, 3.86, 3.14 ns
   * - Slice of the period in which a missing bit-clock cycle is accepted
     - 0.35 ns
     - 1.17 ns
     - 1.68 ns
     - 1.39 ns
   * - Check
     - fails
     - fails
     - fails
     - fails

Every crossing of the four seeds now matches a row of the table. Every seed still fails on the clock watch, and seed
3 also fails on the handover words of chips 2 and 3, which arrive up to 3.10 and 3.86 ns against the 3.0 ns budget.
The handover window derived from the routed arrivals of all four seeds still leaves 5.35 ns after the latest arrival
and 3.74 ns before the earliest change (Design specification, section Handover window), so the handover holds on
seed 3 although the budget is missed. The bit offset search result arrives at most 11.80 ns after its capture edge.
The realign controller reads it at the earliest two ``dp`` periods after done has reached its synchronizer, which
takes at least 1.04 ns, so the result has at least 5.9 ns in hand before the capturing clock's routing and setup.

The clock watch is a design fault. With these arrivals a single missing cycle of chip 3's bit clock is accepted at
4 to 20% of the phases of the period. Neither the phase detector nor the loss monitor sees a fault of chip 3's bit
clock, because PLL D keeps its capture clock running (Design specification, section Phase detector and loss
monitor), so such a slip goes undeclared. The sampling itself is synchronized, so the row stays in the table, and
the check keeps failing until the watch or the placement of its samples is changed.

Resets
------

Every domain has one reset, made by a ``sync_reset`` in that domain from the OR of its sources. The reset asserts
as soon as any source does, without a clock, and it is released two edges of the domain's clock after the last
source is released. Each source is a flop output or a PLL's LOCK, so the OR cannot glitch. The flops of every
``sync_reset`` start set in the bitstream, which is the power-on source: each domain leaves configuration in
reset, whatever its PLL is doing at that time.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 16 52 32

   * - Domain
     - Sources, besides power-on
     - Released
   * - ``dp``
     - PLL A not locked, ``USB_RESET_CONTROL.DP``
     - on ``dp``
   * - ``be``
     - PLL A not locked, ``USB_RESET_CONTROL.BE``
     - on ``be``
   * - ``sd``
     - PLL B not locked, ``USB_RESET_CONTROL.SD``
     - on ``sd``
   * - ``usb``
     - PLL C not locked, ``USB_RESET_CONTROL.USB`` (held for 64 cycles after the write response has left)
     - on ``usb``
   * - ``cap0`` .. ``cap3``
     - the realign controller of chip n in ``dp``, which holds the capture domain while ``dp`` is in reset, while
       ``USB_RESET_CONTROL.CAPTURE`` bit n is set and during every bring-up of the chip
     - on ``capn``

Inside ``dp`` and ``be`` the reset and the sample phase reach the units through registered copies, so that no
register drives a whole domain across the die (``rtl/lib/domain_copy.sv``). In ``dp`` the clock block's reset and
phase go to one copy per region (the channels of each chip, each focus beam, the control units), and every unit
takes its own copy from its region's. A phase copy is loaded with the next phase, so it equals the clock block's
phase, and the reset reaches every unit two cycles after the clock block's, in every unit alike. The decoder, the
focus groups, the handover and the slices make further phase copies inside in the same way. ``dp`` leaves reset
three cycles after its phase is known, so every copy is right when the units start. ``be`` likewise leaves reset
three cycles after its phase is known, and each beam's back-end, crossings and queues take one registered copy,
the back-end's sub-blocks a second one. The ``dp`` side of every crossing takes a copy of the same depth as the unit behind
it, so the crossing and the unit leave reset together.

Every crossing takes both domains' resets, each through a ``sync_reset`` on its own side, so both halves stay in
reset and report not ready until both domains are out of reset and each half has seen two of its own edges. This is
how ``async_fifo`` and ``reg_cdc`` are built. The line and alarm queues (``line_fifo``) take the ``be`` reset on
their write side alone, where it stops writes and commits and drops the packet being written, and the committed
end's handshake keeps running, so what is committed is still read out. A ``usb`` reset empties them. No domain therefore waits for another to leave reset, and the order
in which the domains are released is free, apart from the capture domains, whose controller runs in ``dp``.

At power-on the domains come out in this order:

1. Configuration ends. Every domain is in reset, and ``usb_reset_n`` is held low by its board pull-down and then
   by the FPGA.
2. PLL A locks, and ``dp`` and ``be`` are released, each on its own clock. Each takes its sample phase from the 40
   MHz output when its reset is released.
3. PLL B locks, and ``sd`` is released. This may come before step 2. The SDRAM controller then waits 200 us and
   initializes the SDRAM.
4. Chip bring-up in ``dp`` releases each enabled chip's capture domain with the sequence below.
5. 1 ms after PLL A first locks, ``dp`` raises ``usb_reset_n``, the bridge starts its clock, PLL C locks and
   ``usb`` is released. The host link is the last thing to come up.

The realign controller brings a capture domain out of reset so that the CLKDIVF and every IDDRX2F of the chip start
on the same edge-clock edge. It stops the edge clock while the dividers are released and then lets it run.

.. list-table:: Capture domain release (``dp`` cycles)
   :header-rows: 1
   :widths: 36 12 18 18 16

   * - Step
     - STOP
     - CLKDIVF and IDDRX2F RST
     - Capture reset
     - Length
   * - Hold (the state while ``dp`` is in reset)
     - 1
     - 1
     - asserted
     - at least 8
   * - Release the dividers with the edge clock stopped
     - 1
     - 0
     - asserted
     - 8
   * - Restart the edge clock
     - 0
     - 0
     - asserted
     - 8
   * - Release the capture reset, which ``sync_reset`` passes on after two capture edges
     - 0
     - 0
     - released
     -

The sequence takes 24 ``dp`` cycles (0.2 us), the figure in the realignment budget of the specification. A failed
bit offset search or handover check starts it again from the hold step. The bit offset that chip setup writes for
the gearbox changes only in the hold step.
