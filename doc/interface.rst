Interface specification
=======================

The receive beamformer image talks to five things on the board. Four front-end chips send 32 channels of
12-bit samples over LVDS and are set up over one SPI bus. The pulser takes a trigger and a code select, and
two quadrature encoders tell us where the probe is. Four alarm pins drive the paint markers. An SDR SDRAM
holds the focal laws and the raw-capture ring, and a 245-style synchronous FIFO bridge carries everything
that the host sees. The host works through packets on the bridge: it writes and reads registers and uploads
laws, and the board answers and streams lines, raw captures, alarm reports, chip events and status.

This document gives what is seen at those ports and in the registers, in enough detail to build a
testbench from it. Register, packet and field names are the ones defined in ``model/registers.py``, which
the model, the host driver and the checker all import. A sample is 25 ns (40 MS/s), and a delay step is
a tenth of a sample.

Clock domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 25 15 50

   * - Domain
     - Source
     - Frequency
     - Seen at the ports and registers as
   * - ``dp``
     - PLL A from ``ref_clk_a``
     - 120 MHz
     - sequencer, chip setup, encoders, pulser pins, SPI, register domain 1
   * - ``be``
     - PLL A
     - 80 MHz
     - both beam back-ends, alarm pins, register domains 2 and 3
   * - ``sd``
     - PLL B from ``ref_clk_b``
     - 100 MHz
     - SDRAM pins and DMA, register domain 4
   * - ``usb``
     - PLL C from ``usb_clk``
     - 100 MHz
     - bridge pins, packet layer, register domain 0
   * - ``cap0`` .. ``cap3``
     - bit clock of chip n, divided by two
     - 120 MHz
     - capture of chip n, no registers of their own

Ports
-----

Every port of ``bf_top`` is listed below. The balls are those of the Pin and bank plan (the generated
LPF), listed in bit order. Only the P ball of an LVDS pair is a port, and the N ball follows from the
plan. An LED is lit by a high level.

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 7 27 32

   * - Port
     - Dir
     - Width
     - Standard
     - Clock
     - Balls
     - Function
   * - ``ref_clk_a``
     - in
     - 1
     - LVCMOS25
     - itself
     - U16
     - 40 MHz board reference into PLL A (``dp``, ``be``), shared with the front-end chips
   * - ``ref_clk_b``
     - in
     - 1
     - LVCMOS25
     - itself
     - P3
     - 40 MHz board reference into PLL B (``sd``)
   * - ``fe_bclk_p``
     - in
     - 4
     - LVDS, 100 ohm on-chip
     - itself
     - F2, H2, J20, C18
     - 240 MHz bit clock of chip n
   * - ``fe_data_p[7:0]``
     - in
     - 8
     - LVDS, 100 ohm on-chip
     - ``cap0``
     - F4, E5, A2, B2, C1, D2, H4, H5
     - channels 0 to 7 (chip 0)
   * - ``fe_data_p[15:8]``
     - in
     - 8
     - LVDS, 100 ohm on-chip
     - ``cap1``
     - J4, J3, K2, H1, K4, L4, M4, N4
     - channels 8 to 15 (chip 1)
   * - ``fe_data_p[23:16]``
     - in
     - 8
     - LVDS, 100 ohm on-chip
     - ``cap2``
     - H18, K16, C20, D20, E20, F20, G19, J18
     - channels 16 to 23 (chip 2)
   * - ``fe_data_p[31:24]``
     - in
     - 8
     - LVDS, 100 ohm on-chip
     - ``cap3``
     - L16, L18, N16, N18, N17, R16, N19, P19
     - channels 24 to 31 (chip 3)
   * - ``fe_spi_sclk``
     - out
     - 1
     - LVCMOS25
     - ``dp``
     - C5
     - SPI clock, 10 MHz, mode 0
   * - ``fe_spi_mosi``
     - out
     - 1
     - LVCMOS25
     - ``dp``
     - C4
     - SPI data to the chips
   * - ``fe_spi_miso``
     - in
     - 1
     - LVCMOS25
     - ``dp``
     - B4
     - shared read-back line, pulled up
   * - ``fe_spi_cs_n``
     - out
     - 4
     - LVCMOS25
     - ``dp``
     - B5, N2, E16, P20
     - select of chip n, low active
   * - ``fe_reset_n``
     - out
     - 1
     - LVCMOS25
     - ``dp``
     - M1
     - reset of all four chips, low active
   * - ``pulser_trig``
     - out
     - 1
     - LVCMOS25
     - ``dp``
     - L1
     - fires a shot, high for 100 ns
   * - ``pulser_code``
     - out
     - 1
     - LVCMOS25
     - ``dp``
     - N1
     - 0 = code A, 1 = code B
   * - ``enc0_a``, ``enc0_b``, ``enc0_z``
     - in
     - 1 each
     - LVCMOS25
     - async
     - F16, D18, E17
     - encoder 0 quadrature and index, pulled up
   * - ``enc1_a``, ``enc1_b``, ``enc1_z``
     - in
     - 1 each
     - LVCMOS25
     - async
     - E18, F18, F17
     - encoder 1 quadrature and index, pulled up
   * - ``alarm``
     - out
     - 4
     - LVCMOS25
     - ``be``
     - T19, R18, U19, T18
     - ``alarm[2b+g]`` is beam b, gate g, high active
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - ``sd`` + 225 degrees
     - A15
     - SDRAM clock
   * - ``sdram_cke``
     - out
     - 1
     - LVCMOS33
     - ``sd``
     - A10
     - clock enable
   * - ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - ``sd``
     - C14, D14, E14
     - command (chip select is tied low on the board)
   * - ``sdram_dqm``
     - out
     - 1
     - LVCMOS33
     - ``sd``
     - A11
     - drives DQML and DQMH together
   * - ``sdram_ba``
     - out
     - 2
     - LVCMOS33
     - ``sd``
     - B11, C11
     - bank address
   * - ``sdram_a``
     - out
     - 13
     - LVCMOS33
     - ``sd``
     - D11, E11, B12, C12, D12, E12, A12, A13, B13, C13, D13, E13, A14
     - row and column address
   * - ``sdram_dq``
     - inout
     - 16
     - LVCMOS33
     - ``sd``
     - B15, C15, D15, E15, A16, B16, C16, D16, B17, C17, A17, B18, A18, B19, A19, B20
     - data
   * - ``usb_clk``
     - in
     - 1
     - LVCMOS33
     - itself
     - A6
     - 100 MHz bridge clock into PLL C (``usb``)
   * - ``usb_data``
     - inout
     - 16
     - LVCMOS33
     - ``usb``
     - C7, E8, D8, C8, B8, A7, A8, D9, E9, C9, D10, E10, B9, C10, A9, B10
     - bridge data, both directions
   * - ``usb_rxf_n``
     - in
     - 1
     - LVCMOS33
     - ``usb``
     - E6
     - low while the bridge holds host words
   * - ``usb_txe_n``
     - in
     - 1
     - LVCMOS33
     - ``usb``
     - D6
     - low while the bridge has room for board words
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1 each
     - LVCMOS33
     - ``usb``
     - E7, D7, C6
     - read strobe, write strobe, bridge output enable
   * - ``usb_reset_n``
     - out
     - 1
     - LVCMOS33
     - ``dp`` counter
     - U2
     - bridge reset, low active
   * - ``led``
     - out
     - 4
     - LVCMOS33
     - see below
     - R1, T1, U1, V1
     - status lamps

The four LEDs show, in bit order: a 1 Hz blink while ``usb`` runs, the sequencer running (``dp``), every
enabled chip present (``dp``), and any alarm pin high, stretched to 50 ms (``be``). Each one is dark while
its domain is in reset.

Every output pin is driven from a register that takes its domain's reset synchronously, so a reset never
leaves a shortened pulse or half a command at a pin. The pins reach their reset levels at the first edge of
their domain's clock after the reset asserts. When a PLL loses lock and its clock stops, the pins of its
domains keep their levels until the clock runs again.

Reference clocks
~~~~~~~~~~~~~~~~

Both references are 40 MHz from one board oscillator, which also clocks the front-end chips. Its accuracy
(50 ppm), duty cycle (45 to 55%) and period jitter (under 100 ps) are assumed figures. The ``dp`` sample
phase is taken from PLL A after every ``dp`` reset, so sample phase 0 begins at a rising edge of
``ref_clk_a`` to within the PLL's static error.

Front-end chips
~~~~~~~~~~~~~~~

Each chip sends its eight channels as 12-bit two's complement words, MSB first, at 480 Mb/s per pair, DDR
on a 240 MHz bit clock that is centred in the data eye. There is no frame clock, so the word boundary is
found on the sync test pattern (every word 0x03F). The chip samples at the rising edges of the shared
reference. The word of the sample taken at reference edge j starts (first bit at the chip's pins)
t_PD after reference edge j + 8.

The bit timing at the balls is budgeted in the Design specification (section Interface timing budgets).

.. list-table:: Front-end word timing
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Figure
     - Status
   * - Pipeline latency of the chip
     - 8 samples
     - assumed
   * - t_PD, reference edge j + 8 to the first bit at the chip's pins
     - 2.0 to 4.5 ns
     - assumed
   * - Chip-to-chip skew
     - inside the t_PD range
     - assumed
   * - Data trace, chip to FPGA
     - 0.5 to 1.0 ns
     - assumed
   * - Reference skew between ``ref_clk_a`` and any chip's reference pin
     - +/-0.3 ns
     - assumed
   * - First bit of word j at the FPGA balls, after edge j + 8 at ``ref_clk_a``
     - 2.2 to 5.8 ns
     -

The handover cycle into ``dp`` is derived from the word timing above and is fixed in the design, so the
testbench sweeps each chip's phase over the whole 2.0 to 4.5 ns range, plus drift, and sample k must still
land at record address k.

The SPI bus runs at 10 MHz (``dp`` divided by 12) in mode 0. A frame has 24 bits, MSB first: a read flag
(1 = read), a 7-bit register address and 16 data bits. ``fe_spi_mosi`` changes on the falling edge of
``fe_spi_sclk`` and the chip samples it on the rising edge. One ``fe_spi_cs_n`` is low at a time. It falls
50 ns before the first rising edge of the clock and rises 50 ns after the last falling edge. At least 200 ns
pass between the end of one frame and the start of the next, whichever chips they address. In a read frame
the chip drives ``fe_spi_miso`` during the 16 data bits. The FPGA samples it on the ``dp`` edge that launches each rising edge of ``fe_spi_sclk``, a few
nanoseconds before that edge reaches the ball, and the chip's MISO is assumed valid 30 ns after the falling
edge.

``fe_reset_n`` is low while ``dp`` is in reset and for 1.07 us (128 ``dp`` cycles) after it ends. The first
SPI frame follows at least 10 us after ``fe_reset_n`` rises (assumed chip requirement).

Chip bring-up runs for each enabled chip after a ``dp`` reset, when a chip is enabled, and after each loss
of its bit clock. It resets the chip's capture domain, writes image registers 0x02 to 0x0F in address
order, writes register 0x01 = 1 (sync pattern), finds the bit offset, checks the handover, and then
writes register 0x01 with its image value. Register 0x01 = 0 selects sample data, the value that
configuration leaves in the image. Image register 0x00 is kept but never sent. Frames take about
3 us each, so bring-up ends well under a millisecond after the bit clock returns.

Pulser
~~~~~~

``pulser_trig`` is high for 100 ns (4 samples). It rises in the first ``dp`` cycle of a sample period
(sample phase 0), 2 to 8 ns after a rising edge of ``ref_clk_a`` at its ball (assumed clock-to-pin with
slow slew, plus the PLL's static error). That sample period is sample 0 of the shot. The sample that the
chips take at that reference edge is input sample 0, and the one taken k edges later is input sample k.

``pulser_code`` holds the code of the next shot. It is stable for at least 1 us before ``pulser_trig``
rises and stays stable until ``pulser_trig`` falls. The sequencer delays a fire, if it must, to keep the
1 us.

Encoders
~~~~~~~~

Each encoder input passes two synchronizing flops in ``dp`` and a filter that takes a new level only after
it has been stable for 4 ``dp`` cycles. The encoder must hold each level on A, B and Z for at least 100 ns
(assumed encoder, up to 10 million edges a second). The count is 32-bit two's complement and wraps. It
steps by one on every edge of A or B (four counts per line), upwards when A leads B. A step in which A and
B both change is not counted and adds one to ``DP_ENCODER_ERRORS``. The count at each rising edge of Z is
kept in ``DP_ENCODER_INDEX``, and the count at each fire in ``DP_ENCODER_FIRE``.

Alarms
~~~~~~

``alarm[2b+g]`` rises on the first crossing of gate g in the last shot of a group of beam b, within 2 us of
the last contributing sample reaching the front-end balls (the specification's limit). It stays high for
``BE_ALARM_HOLD`` microseconds after the latest crossing (1 us when the register is 0), so a crossing in a
later group while it is high extends it. Clock-to-pin is 2 to 8 ns after the ``be`` edge (assumed).

SDRAM
~~~~~

The part is a generic 256-Mbit x16 SDR SDRAM: 4 banks of 8,192 rows of 512 words. The board ties chip
select low and joins DQML and DQMH, so the controller masks whole words only. Its word address space holds
the law slots in the lower half (law i at words 1,024 i to 1,024 i + 1,023) and a ring of 128 raw slots in
the upper half (slot s at 2^23 + 65,536 s, channel c at offset 2,048 c). The bank, row and column mapping is
the controller's own.

.. list-table:: SDRAM timing assumed (covers the common -7 and -75 grades) and the cycles kept at 100 MHz
   :header-rows: 1
   :widths: 40 30 30

   * - Parameter
     - Assumed
     - Cycles at 10 ns
   * - CAS latency
     - CL 3, set in the mode register
     - 3
   * - tRCD, active to read or write
     - 20 ns
     - 2
   * - tRP, precharge to active
     - 20 ns
     - 2
   * - tRAS, active to precharge
     - 45 ns min, 100 us max
     - 5
   * - tRC, active to active in one bank
     - 67.5 ns
     - 7
   * - tRRD, active to active across banks
     - 15 ns
     - 2
   * - tWR, last write data to precharge
     - 15 ns
     - 2
   * - tRFC, auto refresh to any command
     - 70 ns
     - 7
   * - tMRD, mode register to any command
     - 2 cycles
     - 2
   * - tREFI, 8,192 refreshes in 64 ms
     - 7.8125 us
     - refresh at least every 780
   * - tAC (CL 3), tOH
     - 5.4 ns max, 2.7 ns min
     -
   * - tHZ, output release after the last read word
     - 5.4 ns max
     -
   * - tIS, tIH (command, address and write data)
     - 1.5 ns, 0.8 ns
     -

``sdram_clk`` is the ``sd`` clock delayed by 225 degrees (6.25 ns), sent from a DDR output cell so that it
leaves the FPGA through the same kind of cell and buffer as the other outputs. Every SDRAM signal is registered
in its I/O cell. The pin timing is budgeted in the Design specification (section Interface timing budgets).

The read data of a READ command launched at ``sd`` edge n is captured in the input register at edge
n + CL + 1. Between read data and write data there is at least one clock cycle in which neither the FPGA
nor the SDRAM drives ``sdram_dq``, in both directions.

While ``sd`` is in reset, ``sdram_cke`` is low, the command is NOP (``sdram_ras_n``, ``sdram_cas_n`` and
``sdram_we_n`` high), ``sdram_dqm`` is high and ``sdram_dq`` is released. ``sdram_clk`` keeps running
while PLL B is locked. The first time ``sd`` leaves reset after configuration, the controller holds CKE high
with NOP for 200 us (assumed power-up wait). After that and after every later ``sd`` reset it issues
PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE REGISTER before any other command. The eight refreshes make
up for those missed during a reset of up to 50 us, so the laws survive such a reset. After a longer ``sd``
reset the SDRAM contents are not guaranteed, and the host must upload the laws again.

Host bridge
~~~~~~~~~~~

The bridge is a 245-style synchronous FIFO with a 16-bit bus, clocked by the bridge at 100 MHz. The board
ties the bridge's byte enables high (every transfer is a whole word) and its wake input inactive. The FPGA
decides the bus direction with ``usb_oe_n``.

.. list-table:: Bridge transfer rules at the pins (edges are rising edges of ``usb_clk``)
   :header-rows: 1
   :widths: 25 75

   * - Transfer
     - Rule
   * - Read (host to board)
     - A word is taken at an edge at which ``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low. The FPGA
       registers ``usb_data`` at that edge, and the bridge presents the next word after it.
   * - Output enable
     - The bridge drives ``usb_data`` from the first edge at which it samples ``usb_oe_n`` low and releases
       it after the first edge at which it samples it high. ``usb_rd_n`` is low only while ``usb_oe_n`` is low,
       and never at that first edge, so the first word is taken one edge after the bridge starts to drive.
   * - Write (board to host)
     - A word is taken at an edge at which ``usb_wr_n`` and ``usb_txe_n`` are low and ``usb_oe_n`` is high. The
       FPGA holds ``usb_wr_n`` low and the same word on ``usb_data`` until an edge with ``usb_txe_n`` low takes
       it. Because the pins are registered in the I/O cells, the FPGA learns of a refused word one edge late, so
       the bridge must keep ``usb_txe_n`` high for at least two edges once it rises (assumed of the bridge).
   * - Turnaround, read to write
     - After ``usb_oe_n`` rises at edge k, the FPGA drives ``usb_data`` no earlier than after edge k + 2, so
       the bridge has the whole cycle after edge k + 1 to release the bus.
   * - Turnaround, write to read
     - After the edge that takes the last word, the FPGA releases ``usb_data`` and drives ``usb_oe_n`` low no
       earlier than after the following edge, leaving one idle cycle.
   * - Direction
     - While both directions have words, the FPGA alternates bursts of at most 256 words each
       (``DIRECTION_BURST_WORDS``), each cut short when its side runs dry. A side counts as dry while the
       board cannot take its words, as while 16 responses wait.

A read of two words followed by a write looks like this, starting from an idle bus:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Edge
     - ``usb_oe_n`` before it
     - strobe before it
     - What happens
   * - e0
     - low
     - high
     - bridge samples ``usb_oe_n`` low and starts to drive word 0
   * - e1
     - low
     - low (``usb_rd_n``)
     - word 0 taken (``usb_rxf_n`` low), word 1 presented
   * - e2
     - low
     - low
     - word 1 taken, the last one
   * - e3
     - high
     - high
     - bridge samples ``usb_oe_n`` high and releases the bus within the cycle
   * - e4
     - high
     - high
     - the FPGA may drive ``usb_data`` after this edge
   * - e5
     - high
     - low (``usb_wr_n``)
     - first edge at which a board word can be taken

The ``usb`` clock from PLL C follows the ``usb_clk`` input and is advanced by 0.625 ns (22.5 degrees, three
eighths of a VCO period at 600 MHz). The pin timing is budgeted in the Design specification (section Interface
timing budgets) with a typical bridge's figures, and its input hold margin is the smallest there.
``usb_reset_n`` is low from configuration until 1 ms after PLL A first locks and is then high until the
next configuration. No soft reset changes it.

Packets
-------

Every packet, in both directions, is a run of 16-bit words. Word 0 is ``0xA5 << 8 | type`` and word 1 is
the number of words that follow (0 to 65,535). 32-bit values travel as two words, bits 31:16 first.

The board parses host words as follows. A word that is not ``0xA5xx`` where a packet should start is skipped
and counted in ``USB_SKIPPED_WORDS``. A packet of unknown type, or of a known type with the wrong length,
has its stated length skipped, is counted in ``USB_BAD_PACKETS``, and gets a write response (0x81) whose
address word is the packet's word 0 and whose status is 4. Host packets take effect in arrival order.

Host to board
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Type
     - Name
     - Length
     - Words after word 1
   * - 0x01
     - register write
     - 3
     - address, data 31:16, data 15:0
   * - 0x02
     - register read
     - 1
     - address
   * - 0x03
     - law upload
     - 1025
     - law index (bits 15:13 zero), then the law's 1,024 words

Responses
~~~~~~~~~

Every host packet gets exactly one response, and responses leave in request order.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Type
     - Name
     - Length
     - Words after word 1
   * - 0x81
     - write response
     - 2
     - address, status
   * - 0x82
     - read response
     - 4
     - address, status, data 31:16, data 15:0 (data 0 unless the status is 0)
   * - 0x83
     - law upload response
     - 2
     - law index, status

.. list-table:: Response status
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - the write is complete (its register or pending register holds the value), the read data is valid, or
       the whole law is in the SDRAM
   * - 1
     - in reset
     - the register's domain is in reset, or entered reset during the access. No value that the reset keeps
       was changed, and every other register of the domain holds its reset value.
   * - 2
     - bad address
     - no register at that address, a write to a read-only register, or law index bits 15:13 set
   * - 3
     - refused
     - the register exists but takes neither this value nor a write at this time (the entry in the register
       tables says when). The register keeps its value. A law upload while the sequencer runs.
   * - 4
     - bad packet
     - unknown type or wrong length
   * - 5
     - time-out
     - the domain did not answer within 1,024 ``usb`` cycles (a fault inside the image). Nothing is known of
       the write.

A write or read response leaves within 2 us of the packet's last word, provided no earlier packet is still
being served and the output path is free. A law upload's response leaves once its last word is in the
SDRAM. A refused upload is answered at its header, and its 1,024 law words are skipped after that. A failed
upload skips all 1,024 law words too, and nothing of a refused or failed upload reaches the SDRAM.

Line packet (0x90)
~~~~~~~~~~~~~~~~~~

A line has 20 header words (18 after the length word) followed by 2,048/C points, so word 1 is 18 + 2,048/C
and the longest line is 2,068 words.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 2
     - flags: bit 0 beam, bits 3:1 compression log2, 4 LATE, 5 CLAMPED, 6 EARLY, 7 CHIPS_CHANGED, 8 CHIP_LOST,
       9 alarm of gate 0, 10 alarm of gate 1, others 0
   * - 3
     - law index of this beam
   * - 4, 5
     - shot number of the group's last shot (shots count from 0 at the run command)
   * - 6
     - shots in the group, N
   * - 7, 8
     - encoder 0 count latched at the fire of the last shot
   * - 9, 10
     - encoder 1 count, likewise
   * - 11
     - bits 3:0 chip-present mask at the group's first shot, 7:4 chips lost during the group, 11:8 chips that
       rejoined during the group (at its first shot included)
   * - 12
     - lines of this beam dropped since its last delivered line, saturating at 0xFFFF
   * - 13, 14, 15
     - gate 0: first crossing position (0xFFFF for none), peak amplitude, peak position
   * - 16, 17, 18
     - gate 1, likewise
   * - 19
     - number of points, 2,048/C
   * - 20 onward
     - points, 16-bit unsigned

CHIPS_CHANGED is set when any chip was lost or rejoined in the group, and CHIP_LOST when any was lost.

Raw packet (0x91)
~~~~~~~~~~~~~~~~~

A raw shot gives 32 packets, channels 0 to 31 in order, each with 2,052 words after word 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 2, 3
     - shot number
   * - 4
     - channel, 0 to 31
   * - 5
     - raw slot in the ring, 0 to 127
   * - 6 to 2,053
     - input samples 0 to 2,047, 12-bit values sign-extended to 16 bits

Alarm report (0x92)
~~~~~~~~~~~~~~~~~~~

One report is sent for each alarm, that is for each gate that crosses in the last shot of a group.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 2
     - bit 0 gate, bit 1 beam (the alarm pin's index 2b + g)
   * - 3
     - crossing position, 0 to 2,047
   * - 4, 5
     - shot number of the group's last shot
   * - 6, 7
     - encoder 0 count latched at the fire of that shot
   * - 8, 9
     - encoder 1 count, likewise
   * - 10
     - flags: bit 0 LATE of the crossing sample, others 0

Status packet (0x93)
~~~~~~~~~~~~~~~~~~~~

A status packet is a snapshot of counters and chip state. It is sent every ``USB_STATUS_INTERVAL``
microseconds when that register is not zero, and once for each write to ``USB_STATUS_REQUEST``. A request
made before the earlier packet has been sent is merged with it. The words are read one after another in the
2 us before the packet is queued, so they are not one atomic snapshot. A domain in reset reads as zero, and
its bit in word 2 says so.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 2
     - ``USB_RESET_STATUS`` bits 15:0
   * - 3
     - bits 3:0 chips present, 7:4 chips realigning, 8 sequencer running, 9 raw bank frozen, 10 SDRAM ready
   * - 4, 5
     - ``DP_SHOT_COUNTER``
   * - 6, 7
     - encoder 0 live count
   * - 8, 9
     - encoder 1 live count
   * - 10, 11
     - ``USB_SKIPPED_WORDS``
   * - 12, 13
     - ``USB_BAD_PACKETS``
   * - 14, 15
     - ``BE_LINES_FORMED`` of beam 0
   * - 16, 17
     - ``BE_LINES_DROPPED`` of beam 0
   * - 18, 19
     - ``BE_LINES_FORMED`` of beam 1
   * - 20, 21
     - ``BE_LINES_DROPPED`` of beam 1
   * - 22, 23
     - ``DP_RAW_REFUSED``
   * - 24, 25
     - ``SD_RAW_DROPPED``
   * - 26, 27
     - ``SD_RAW_WRITTEN``
   * - 28 to 31
     - ``DP_CHIP_LOSSES`` of chips 0 to 3, bits 15:0 each

Word 1 is 30.

Chip event (0x94)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 2
     - chip, 0 to 3
   * - 3
     - event: 1 = lost, 2 = rejoined
   * - 4, 5
     - shot number
   * - 6
     - lost address (2,048 for a rejoin)

A loss declared while a shot's record is being written (input sample index k_det with
k_det - 7L - 3 < 2,048) carries that shot's number and the lost address max(0, k_det - 7L - 3). A loss
declared at any other time carries the number of the next shot to fire (the value of ``DP_SHOT_COUNTER``),
with lost address 0, and the chip is absent from that shot. A rejoin carries the number of the first shot
in which the chip is present again. While the sequencer is stopped, a chip rejoins as soon as it is aligned,
and its event carries the value of ``DP_SHOT_COUNTER``. Events go through a queue of eight, and an event
that finds it full is counted in ``DP_EVENTS_DROPPED``.

Output order
~~~~~~~~~~~~

Board packets are never interleaved: once a packet's word 0 is on the bus, its other words follow before
any other packet starts. The next packet is chosen from the packets that are ready in the cycle before the last
word of the packet before it enters the 16-word transmit buffer, and the first of them in this order goes next:

1. responses, in request order
2. alarm reports
3. chip events
4. status
5. lines, the two beams in turn
6. raw packets

Lines of one beam go in shot order. When both beams have a line ready, the line of the beam that did not send the
last line goes first, and after a ``usb`` reset beam 0 goes first. A line is ready only once it is complete, so
where one beam's lines are complete before the other's, the two beams are in no fixed order relative to each
other, and the checker pairs them by beam and shot number. For example, with the host holding off board words
while three groups complete, the lines then go out as beam 0, beam 1, beam 0, beam 1, beam 0, beam 1 when the last
line sent before the hold was from beam 1, and never as three lines of one beam followed by three of the other.
Raw packets go in slot order. A ready packet waits for the rest of the packet being sent and for the ready packets
ahead of it. For an alarm report, with the host taking every word, that is at most 2,068 + 16 x 6 + 31 x 11 =
2,505 words, or about 50 us when input bursts take half of the bus. Up to 16 responses can wait
(``RESPONSE_QUEUE_DEPTH``), besides those already in the 16-word transmit buffer. While 16 wait, the board reads
host words only into its 16-word receive buffer and the packet being decoded. Alarm reports have their own queue,
which holds 16 reports per beam and up to two more on their way to the bridge, and a report that finds it full is
counted in ``BE_REPORTS_DROPPED``.

A line takes space in its beam's line FIFO at its first sample. When the FIFO cannot hold a whole line, the
line is dropped whole, counted in ``BE_LINES_DROPPED``, and added to word 12 of that beam's next line. A
line is handed to the packet layer only when it is complete, so a line cut short by a reset is dropped and
counted the same way. The FIFO holds at least one line of the largest size per beam. A raw packet starts
only when all of its words are buffered on the link side.

Law format
----------

A law is one beam's focusing for all 32 channels in a 1,024-word slot, of which words 0 to 655 are used.
Channel c takes the 20 words from 20c.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Content
   * - 20c + 0
     - start delay fraction, bits 15:0 (2^-16 steps)
   * - 20c + 1
     - start delay integer, bits 12:0 in steps (0 to 8,000)
   * - 20c + 2
     - join sample, bits 11:0
   * - 20c + 3
     - weight, bits 15:0 (W/65,536)
   * - 20c + 4 + 2k
     - slope of segment k (k = 0 to 7), bits 15:0
   * - 20c + 5 + 2k
     - bits 15:11 slope bits 20:16, bits 10:0 segment length - 1
   * - 640 + mask
     - lead for chip-present mask 0 to 15, bits 9:0 in samples (mask 0 unused and written 0)
   * - 656 to 1,023
     - zero, stored by an upload but never fetched

The slope is 21-bit two's complement in steps per sample times 2^16. The host's calculator keeps the law
rules: start at most 8,000 steps, slopes within +/-10 steps per sample, every segment at least 32 samples
long, segments covering 2,048 samples, and a normalized law (the smallest active delay is 0 at every depth
with all chips present). The board clamps a law that breaks them and sets CLAMPED in its lines. The DMA
fetches words 0 to 655 of a group's two laws while the group before it runs (for the first group, after
the run command). The lead table goes to the sequencer, which picks the entry for the chip-present mask at
each shot's start.

Shot table format
-----------------

The shot table has 1,024 entries of 32 bits, written and read through the register window at 0x1400.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 12:0
     - beam 0 law index
   * - 25:13
     - beam 1 law index
   * - 26
     - code: 0 = A, 1 = B
   * - 27
     - group start
   * - 28
     - group end
   * - 29
     - raw capture
   * - 30
     - last entry: the next shot uses entry 0
   * - 31
     - reserved, 0

A group runs from an entry with group start to one with group end (both on one entry makes N = 1). A
normal group is a Golay pair (A then B) repeated 1 to 64 times. A pair start is a code A shot at an even
offset within its group. After entry 1,023 the sequencer also goes on with entry 0. The first shot after a
run command starts a group whatever its entry says. The host should write well-formed groups, and the board
copes with the others as follows. A group start inside an open group abandons the open group, which gives
no line. A shot outside every group is fired, recorded and raw-captured, but gives no line. A group that
reaches 128 shots (``GROUP_SHOTS_MAXIMUM``) ends at its 128th shot as if that entry carried group end.

Register map
------------

Registers have 16-bit addresses and 32-bit data. Address bits 15:12 select the domain and bits 11:0 the
register inside it. Bits that no field covers read as 0, and writes ignore them. Every counter is 32 bits,
counts modulo 2^32 and is cleared only by its domain's reset (``DP_SHOT_COUNTER`` also by the run command),
so the host works with differences. A read of a write-only register returns 0 with status 0.

A write takes effect at one of these points, given for each register in the tables:

* immediately: the register holds the value when the write response is sent.
* next shot boundary: the sequencer takes its settings at each fire, and a back-end takes its settings at
  the start of each shot it processes. A line uses the back-end settings of its group's last shot.
* next group start: the first shot of a group that fires after the write.
* next pair start: the first pair start that fires after the write.
* next run command: when the sequencer is next started.

A deferred setting is held as a pending value. A read returns the pending value at once, and the response
never waits for the boundary. For a sequencer setting, every shot fired after the write response uses the
new value, and a shot fired while the write is in flight may use either. A back-end setting is certain to
apply to every shot fired 40 us or more after the response, because a back-end starts a shot up to
26 us before its fire (a lead of 1,023 samples) and derives the gain slopes after the write. Each register is applied
whole, but a set of registers written one by one can meet a shot partly applied, so the host should stop
the sequencer to change several back-end settings together.

Inside the design each domain serves its registers through a request and acknowledge port that answers
within 16 cycles of its own clock. When it flags an error, its read data bits 2:0 carry the status (2 or 3)
that the bridge puts in the response.

usb registers (0x0000)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 12 40 10

   * - Address
     - Name
     - Access
     - Reset
     - Fields and behaviour
     - Effect
   * - 0x0000
     - ``USB_IDENTIFICATION``
     - RO
     - 0x42463332
     - "BF32" in ASCII
     -
   * - 0x0001
     - ``USB_VERSION``
     - RO
     - 0x00010000
     - 31:16 MAJOR, 15:0 MINOR of this interface
     -
   * - 0x0002
     - ``USB_SCRATCH``
     - RW
     - 0
     - free for the host's link test
     - immediately
   * - 0x0003
     - ``USB_RESET_CONTROL``
     - RW
     - 0
     - 0 DP, 1 BE, 2 SD, 7:4 CAPTURE (chip n), 8 USB. A bit at 1 holds its domain in reset until written 0.
       A write that sets SD is performed only after every earlier law upload is in the SDRAM. USB reads 0:
       writing it 1 resets ``usb`` for 64 cycles after the write response has left the bus.
     - immediately
   * - 0x0004
     - ``USB_RESET_STATUS``
     - RO
     - (live)
     - 0 DP, 1 BE, 2 SD, 7:4 CAPTURE: domain in reset now. 8 PLL_A_LOCKED, 9 PLL_B_LOCKED, 10 PLL_C_LOCKED.
     -
   * - 0x0005
     - ``USB_RESET_EVENTS``
     - W1C
     - 0x00000100
     - 0 DP, 1 BE, 2 SD, 7:4 CAPTURE, 8 USB: set when the domain entered reset since last cleared. A ``usb``
       reset clears the others and sets USB.
     - immediately
   * - 0x0006
     - ``USB_STATUS_INTERVAL``
     - RW
     - 0
     - 23:0 TIME in microseconds between status packets, 0 = none. The interval restarts at the write.
     - immediately
   * - 0x0007
     - ``USB_STATUS_REQUEST``
     - WO
     -
     - any write queues one status packet
     - immediately
   * - 0x0008
     - ``USB_SKIPPED_WORDS``
     - RO
     - 0
     - host words skipped while looking for a packet start
     -
   * - 0x0009
     - ``USB_BAD_PACKETS``
     - RO
     - 0
     - host packets answered with status 4
     -
   * - 0x000A
     - ``USB_PACKETS_RECEIVED``
     - RO
     - 0
     - host packets with a valid header, bad ones included
     -
   * - 0x000B
     - ``USB_LAW_TORN``
     - RO
     - 0
     - 12:0 SLOT, the lowest torn law slot (0 when none), 16 TORN: a law slot is torn. A slot is torn when its
       upload was cut by an ``sd`` or ``usb`` reset, until it is uploaded again. A read waits for every earlier
       law upload and, after an upload that cleared the lowest torn slot while another stays torn, for the
       sweep of the torn map, which ends up to 5.2 us after that upload's response.
     -

A write that releases a soft reset (a bit of ``USB_RESET_CONTROL`` from 1 to 0) is answered once the
domain is out of reset and ready to serve registers, or after 1 us if the domain stays in reset because its
PLL is not locked. The status is 0 either way, and ``USB_RESET_STATUS`` tells the two apart.

dp registers (0x1000)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 7 8 45 10

   * - Address
     - Name
     - Access
     - Reset
     - Fields and behaviour
     - Effect
   * - 0x1000
     - ``DP_CONTROL``
     - RW
     - 0
     - 0 RUN, 2:1 TRIGGER_SOURCE (0 timer, 1 encoder, 2 host). RUN from 0 to 1 is the run command, from 1
       to 0 the stop. Status 3 for TRIGGER_SOURCE = 3, for RUN = 1 while a stop is still under way (RUN at 0
       and RUNNING at 1), and for RUN = 1 while a law slot is torn (``USB_LAW_TORN``).
     - run, stop: immediately. Source: next shot boundary
   * - 0x1001
     - ``DP_STATUS``
     - RO
     - (live)
     - 0 RUNNING, 1 SHOT_PENDING, 2 LAW_WAIT, 3 RAW_FROZEN, 7:4 PRESENT, 11:8 REALIGNING
     -
   * - 0x1002
     - ``DP_SHOT_COMMAND``
     - WO
     -
     - fires one shot. Status 3 while RUN is 0, when the trigger source is not host, or while an
       earlier command waits (SHOT_PENDING).
     - immediately
   * - 0x1003
     - ``DP_PERIOD``
     - RW
     - 4,000
     - 23:0 SAMPLES between timer fires (10,000 shots/s at reset)
     - next shot boundary
   * - 0x1004
     - ``DP_MINIMUM_PERIOD``
     - RW
     - 3,200
     - 23:0 SAMPLES, the least time from one fire to the next for every source. Status 3 below 3,200
       (``MINIMUM_PERIOD_FLOOR``).
     - next shot boundary
   * - 0x1005
     - ``DP_ENCODER_TRIGGER``
     - RW
     - 0x00000001
     - 15:0 STEP in counts per shot (status 3 for 0), 16 ENCODER (0 or 1)
     - next shot boundary
   * - 0x1006
     - ``DP_START_ENTRY``
     - RW
     - 0
     - 9:0 INDEX of the first entry after a run command
     - next run command
   * - 0x1007
     - ``DP_CHIP_LENGTH``
     - RW
     - 8
     - 4:0 SAMPLES per code chip, L = 1 to 16. Status 3 otherwise.
     - next group start
   * - 0x1008
     - ``DP_SHOT_COUNTER``
     - RO
     - 0
     - shots fired since the run command, which is also the number of the next shot
     -
   * - 0x1009
     - ``DP_TRIGGERS_MERGED``
     - RO
     - 0
     - timer or encoder triggers that came while one was already waiting and were merged into it
     -
   * - 0x100A
     - ``DP_LAW_WAITS``
     - RO
     - 0
     - fires that were due but held because their group's laws were not yet in. The first fire after a run
       command always waits for the first group's laws and is counted.
     -
   * - 0x100B
     - ``DP_EVENTS_DROPPED``
     - RO
     - 0
     - chip events lost with a full queue
     -
   * - 0x1010 + 4e
     - ``DP_ENCODER_COUNT``
     - RW
     - 0
     - live count of encoder e. A write presets it.
     - immediately
   * - 0x1011 + 4e
     - ``DP_ENCODER_INDEX``
     - RO
     - 0
     - count at the last rising edge of Z
     -
   * - 0x1012 + 4e
     - ``DP_ENCODER_FIRE``
     - RO
     - 0
     - count latched at the last fire
     -
   * - 0x1013 + 4e
     - ``DP_ENCODER_ERRORS``
     - RO
     - 0
     - steps in which A and B changed together
     -
   * - 0x1020
     - ``DP_RAW_CONTROL``
     - RW
     - 0
     - 0 ENABLE: raw flags in the shot table are obeyed
     - next shot boundary
   * - 0x1021
     - ``DP_RAW_REQUESTED``
     - RO
     - 0
     - shots fired with the raw flag while enabled
     -
   * - 0x1022
     - ``DP_RAW_CAPTURED``
     - RO
     - 0
     - raw shots frozen in the raw bank and handed to the DMA
     -
   * - 0x1023
     - ``DP_RAW_REFUSED``
     - RO
     - 0
     - raw shots refused because the raw bank was still frozen
     -
   * - 0x1100 + 16n + r
     - ``DP_CHIP_IMAGE``
     - RW
     - 0
     - 15:0 VALUE of register r of chip n. A write marks the register, and chip setup sends the marked
       registers in address order when it is idle. Status 3 while RUNNING.
     - immediately (image), frame when idle
   * - 0x1140
     - ``DP_CHIP_ENABLE``
     - RW
     - 0xF
     - 3:0 CHIPS enabled. A disabled chip leaves the aperture, and an enabled one is brought up and joins.
       Disabling a chip sends no event, and an enabled chip sends a rejoined event when it joins.
     - next pair start (while stopped, immediately)
   * - 0x1141
     - ``DP_CHIP_STATUS``
     - RO
     - (live)
     - 3:0 PRESENT, 7:4 REALIGNING, 11:8 WAITING (aligned, waiting for a pair start), 15:12 FAILED (last
       attempt failed, retrying)
     -
   * - 0x1142
     - ``DP_SPI_READ``
     - WO
     -
     - 3:0 REGISTER, 5:4 CHIP: reads one chip register over SPI. Status 3 while an earlier read is not done,
       or when the chip is disabled.
     - immediately
   * - 0x1143
     - ``DP_SPI_READ_DATA``
     - RO
     - 0
     - 15:0 VALUE, 16 DONE (cleared by the next ``DP_SPI_READ``)
     -
   * - 0x1180 + 16n
     - ``DP_CHIP_LOSSES``
     - RO
     - 0
     - bit-clock losses declared for chip n
     -
   * - 0x1181 + 16n
     - ``DP_CHIP_REALIGNS``
     - RO
     - 0
     - bring-ups of chip n that completed
     -
   * - 0x1182 + 16n
     - ``DP_CHIP_FAILURES``
     - RO
     - 0
     - bring-ups of chip n that failed (no sync pattern, or a handover check outside its window)
     -
   * - 0x1183 + 16n
     - ``DP_CHIP_PHASE``
     - RO
     - 0
     - 3:0 BIN, the live word-toggle phase of chip n in 2.08 ns bins (0 to 11). 7:4 SETTLED, the bin at the
       last handover check. 11:8 OFFSET, the bit offset found (0 to 11). 16 HANDOVER_OK.
     -
   * - 0x1400 + i
     - ``DP_SHOT_TABLE``
     - RW
     - (kept)
     - entry i in the shot table format. Writes get status 3 while RUNNING, reads are served at any time.
     - immediately

The shot table and the chip image are RAM. A ``dp`` reset leaves them as they were, and configuration
clears them to zero.

The sequencer works as follows. The run command clears ``DP_SHOT_COUNTER``, starts at ``DP_START_ENTRY``
and asks for the first group's laws. It is performed only after every earlier law upload is in the SDRAM,
and its write response is sent then. The timer source fires every max(``DP_PERIOD``,
``DP_MINIMUM_PERIOD``) samples, counted from the previous fire. The encoder source fires when the chosen
encoder's count differs from its count at the previous fire (or at the run command) by at least STEP in
either direction. The host source fires once for each ``DP_SHOT_COMMAND``. Whatever the source, a fire
waits for the minimum period, for the group's laws and for the 1 us code setup. A trigger that comes while
one is waiting is merged with it and counted. The stop fires no further shot. A shot committed for its fire
but not yet fired when RUN falls is cancelled, and a line that its beams had begun is dropped without a count
and gives no alarm after the stop. Before its fire a beam that a large lead has started reads only zeros, so
only a gate whose LEVEL is 0 can cross there, on the first sample of its window, and such an alarm raised before
the stop stays given. A group left open then gives
no line, and RUNNING falls once the last shot's beams are formed and no law fetch is under way, at most
100 us after the stop's response. The first shot after the next run command starts a new group.

The floor of ``DP_MINIMUM_PERIOD`` is 3,200 samples (80 us, 12,500 shots/s). It is the least period at
which the next line can start on the focus generators after the current one has ended, with the largest
lead field and L changing from 16 to 1 (2,048 + 24 + 1,023 + 105), as derived under Shot timing in the
Design specification. The reset value of ``DP_PERIOD`` (4,000 samples) gives the specification's 10,000
shots/s.

be registers (0x2000 beam 0, 0x3000 beam 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both beams have the same registers. The addresses below are those of beam 0, and beam 1's are 0x1000
higher. Both beams are in the ``be`` domain and share its reset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 7 8 43 10

   * - Address
     - Name
     - Access
     - Reset
     - Fields and behaviour
     - Effect
   * - 0x2000 + j
     - ``BE_GAIN_POINT``
     - RW
     - 0
     - gain point j (0 to 15): 27:16 POSITION P_j in samples, 15:0 VALUE G_j (signed, 1/256 octave). The
       host keeps P nondecreasing.
     - next shot boundary
   * - 0x2010 + 2g
     - ``BE_GATE_WINDOW``
     - RW
     - 0
     - gate g: 11:0 START, 27:16 WIDTH in samples. A width of 0 never crosses. An empty window (width 0, or a
       start beyond 2,047) gives crossing 0xFFFF, peak 0 and peak position 0xFFFF.
     - next shot boundary
   * - 0x2011 + 2g
     - ``BE_GATE_THRESHOLD``
     - RW
     - 0x0000FFFF
     - 15:0 LEVEL, crossing when the envelope is at or above it
     - next shot boundary
   * - 0x2014
     - ``BE_ALARM_HOLD``
     - RW
     - 0
     - 15:0 TIME in microseconds that the alarm pins hold (0 gives 1 us)
     - next shot boundary
   * - 0x2015
     - ``BE_COMPRESSION``
     - RW
     - 0
     - 2:0 LOG2 of the compression C (0 to 4). Status 3 for 5 to 7.
     - next shot boundary
   * - 0x2020
     - ``BE_LINES_FORMED``
     - RO
     - 0
     - lines completed by this beam's back-end, dropped ones included
     -
   * - 0x2021
     - ``BE_LINES_DROPPED``
     - RO
     - 0
     - lines dropped whole because the line FIFO had no room or the line was cut by a reset
     -
   * - 0x2022 + g
     - ``BE_GATE_ALARMS``
     - RO
     - 0
     - alarms of gate g
     -
   * - 0x2024
     - ``BE_ALARM_STATUS``
     - RO
     - (live)
     - 0 GATE0, 1 GATE1: level of this beam's alarm pins
     -
   * - 0x2025
     - ``BE_REPORTS_DROPPED``
     - RO
     - 0
     - alarm reports lost with a full queue
     -

sd registers (0x4000)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 7 8 43 10

   * - Address
     - Name
     - Access
     - Reset
     - Fields and behaviour
     - Effect
   * - 0x4000
     - ``SD_STATUS``
     - RO
     - (live)
     - 0 READY (initialization done), 1 LAW_FETCH, 2 LAW_UPLOAD, 3 RAW_WRITE, 4 RAW_READ (DMA busy with each)
     -
   * - 0x4001
     - ``SD_RAW_WRITE_POINTER``
     - RO
     - 0
     - 6:0 SLOT written next, 7 LAP
     -
   * - 0x4002
     - ``SD_RAW_READ_POINTER``
     - RO
     - 0
     - 6:0 SLOT read next, 7 LAP. The ring is empty when both pointers are equal, and full when they differ
       only in LAP.
     -
   * - 0x4003
     - ``SD_RAW_WRITTEN``
     - RO
     - 0
     - raw shots written into the ring
     -
   * - 0x4004
     - ``SD_RAW_SENT``
     - RO
     - 0
     - raw shots whose 32 packets were handed to the link
     -
   * - 0x4005
     - ``SD_RAW_DROPPED``
     - RO
     - 0
     - raw shots dropped because the ring was full
     -
   * - 0x4006
     - ``SD_REFRESHES``
     - RO
     - 0
     - AUTO REFRESH commands issued
     -
   * - 0x4007
     - ``SD_LAW_FETCHES``
     - RO
     - 0
     - laws fetched for the sequencer
     -
   * - 0x4008
     - ``SD_LAW_UPLOADS``
     - RO
     - 0
     - laws written by uploads
     -

Every captured raw shot ends up either written or dropped, so ``SD_RAW_WRITTEN`` plus ``SD_RAW_DROPPED``
equals ``DP_RAW_CAPTURED`` when no reset has come between. The ring is read out to the host on its own,
whenever it holds a slot and the link takes raw packets.

Where requests meet
-------------------

The rules below settle every case in which two requests meet on one address or resource. Where the order is
free, the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Law upload against a law fetch of the same slot
     - They cannot meet. Uploads are accepted only while RUNNING is 0, and RUNNING falls only after the last
       fetch has ended. The first fetch after a run command follows every upload before it.
   * - Law upload, then run
     - The run command is performed after the upload is in the SDRAM. Its response follows the upload's
       response.
   * - Law upload while the sequencer runs
     - Refused at the header with status 3. The 1,024 law words are skipped and the slot is unchanged. An
       upload that arrives after a run command is tested against the state that the run command leaves,
       so it is refused.
   * - Two uploads of one slot
     - In arrival order. The later one wins.
   * - Law upload, then an ``sd`` soft reset
     - The reset is applied after the upload is in the SDRAM, and its write response follows the upload's.
   * - ``sd`` reset during a law upload
     - The upload ends with status 1 and leaves its slot torn. ``USB_LAW_TORN`` shows it, and run commands are
       refused with status 3 until that slot has been uploaded again.
   * - ``usb`` reset during a law upload
     - The upload's response is lost. The DMA fills the rest of the slot with zeros, and the slot stays torn.
       After the reset ``USB_LAW_TORN`` shows it, and run commands are refused with status 3 until that slot has
       been uploaded again.
   * - Register access to a domain in reset
     - Status 1 at once, without waiting for the domain. A write has no effect and a read returns 0. An
       access under way when its domain enters reset also ends with status 1, except a write to
       ``DP_SHOT_TABLE`` or ``DP_CHIP_IMAGE`` that ``dp`` had already made. That write holds through the
       reset and ends with status 0, about 100 ns after the reset began. A law upload while ``sd`` is in reset
       gets status 1 and its payload is skipped.
   * - Write, then read, of a deferred setting
     - The read returns the pending value at once and does not wait for the boundary.
   * - Raw writer against raw reader
     - The reader never passes the writer. A slot is read out only after all 32 channels are in it.
   * - Raw shot against a full ring
     - The raw shot is dropped and counted in ``SD_RAW_DROPPED``. The raw bank is released, and the shot's
       lines are unaffected.
   * - Raw shot while the raw bank is still frozen
     - Refused and counted in ``DP_RAW_REFUSED``. The shot fires as usual and its lines are unaffected.
   * - Register change against a running shot
     - Sequencer and back-end settings at the next shot boundary, ``DP_CHIP_LENGTH`` at the next group start,
       ``DP_CHIP_ENABLE`` at the next pair start. Shot table and chip image writes are refused while
       running.
   * - Two gates crossing on one sample
     - Both alarm pins rise in the same ``be`` cycle. A beam queues its reports in crossing order, gate 0
       first on one sample. When both beams have a report ready at once, beam 0's goes first, and otherwise
       the order between the beams is free.
   * - Line against a full line FIFO
     - The line is dropped whole at its first sample, counted in ``BE_LINES_DROPPED``, and reported in word
       12 of the beam's next delivered line. Alarm pins and reports are unaffected.
   * - Chip lost during a shot
     - Its channels' record words are invalid from the lost address to the end of that shot, the chip is
       absent from the next shot on, and a lost event is sent. The group's lines carry CHIP_LOST and
       CHIPS_CHANGED. The chip is brought up again on its own.
   * - Chip rejoining
     - At the first pair start after its bring-up ends, never between the A and B shots of a pair. A rejoined
       event is sent and the group's lines carry CHIPS_CHANGED.
   * - Chip image write during a bring-up
     - The image takes the value at once. The bring-up sends whatever the image holds when it reaches that
       register, and the marked register is sent again afterwards, so the chip ends with the new value.
   * - Two host packets with responses pending
     - Responses leave in request order.
   * - Host packets against board packets on the bus
     - Free. The two directions share the bus in bursts of at most 256 words, and neither changes the
       content or order of the other.
   * - Status request while one is waiting or being collected
     - Merged. A request made before the earlier packet has been sent is merged with it. One status packet is
       sent, and words that were read before the request keep their values. An interval expiring meanwhile is
       merged in the same way.
   * - Law upload while ``dp`` is in reset
     - Accepted, because ``dp`` in reset counts as stopped. A run command after it waits for the upload as usual.
   * - Host packets behind a write that sets ``USB_RESET_CONTROL.USB``
     - Words that the board has read from the bridge when the reset starts are lost without a response. The
       host should wait for the write response and then for ``USB_RESET_EVENTS.USB`` before it sends more.
   * - Read of a counter in the cycle in which it counts
     - The read returns the count including every event up to the cycle in which the request reaches the
       counter's domain. An event in the same cycle may or may not be included, and the 32-bit value is
       always whole. Status packet words are read one after another, so two counters in one packet may
       be read some cycles apart.
   * - Write of 1 to a ``USB_RESET_EVENTS`` bit as its domain enters reset
     - The bit stays set. The write clears only what was set before.
   * - ``DP_ENCODER_COUNT`` preset against a step, an index edge or a fire
     - The preset wins, and a step in the same cycle is lost. ``DP_ENCODER_INDEX`` and ``DP_ENCODER_FIRE``
       taken in that cycle keep the count before the preset.
   * - ``DP_ENCODER_COUNT`` preset of the encoder that triggers shots
     - The jump counts as motion. With the encoder source, a preset that moves the count by STEP or more from
       its value at the last fire (or run command) fires a shot as soon as the minimum period allows.
   * - ``DP_SHOT_COMMAND`` waiting when ``TRIGGER_SOURCE`` changes
     - The command stays pending (SHOT_PENDING) and is taken by the next fire, whatever its source, without a
       count in ``DP_TRIGGERS_MERGED``. It fires no shot of its own. Clearing RUN drops it.
   * - ``TRIGGER_SOURCE`` or period change against a trigger that is waiting
     - The source and the period are taken at each period's fire decision, so a change applies to the next
       fire, and a timer count already past the new period fires at once.
   * - Gain point write against a shot start
     - A shot that starts before the slopes of the latest points are ready keeps the curve it had. Every
       write restarts the slope division (527 ``be`` cycles), and the new curve is adopted at the first shot
       start after it ends.
   * - ``DP_SPI_READ`` against bring-up and image frames
     - Bring-up frames go first, lowest chip first, then the host's read, then marked image registers. A read
       of a chip that is being brought up waits for its bring-up, and DONE rises after the read's own frame.
   * - Read of ``DP_SPI_READ_DATA`` while a read is under way
     - DONE reads 0 and VALUE still holds the previous read's data until the new frame ends.
   * - Chip image write to register 0
     - The image takes the value, and it is never sent, as described under Front-end chips.

Resets
------

Each domain's reset is asserted asynchronously and released synchronously. The sources are power-on with
its PLL's lock, the soft reset bits of ``USB_RESET_CONTROL``, and, for a capture domain, chip setup's
bring-up. PLL A feeds ``dp`` and ``be``, so a loss of its lock resets both. No port accepts a transfer while
the logic behind it is in reset, and the crossing between two domains reports not ready on both sides while
either is in reset. The line and alarm queues are the exception: a ``be`` reset clears only what is not yet
committed, and committed lines and alarm reports are still sent.

.. list-table:: What one domain's reset alone does
   :header-rows: 1
   :widths: 10 38 52

   * - Domain
     - At the ports
     - In the registers and the other domains
   * - ``usb``
     - ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` high, ``usb_data`` released, LED 0 dark. A board packet under
       way is cut, so the host resynchronizes on the next ``0xA5xx`` word. ``usb_reset_n`` is unaffected.
     - usb registers return to reset, ``USB_RESET_EVENTS`` shows USB. A host packet under way is lost, and a law
       upload under way leaves its slot torn (``USB_LAW_TORN``). The other domains go on. Lines, alarm reports
       and chip events meet a full path and are dropped and counted, and the raw ring fills and then drops raw
       shots.
   * - ``dp``
     - ``pulser_trig`` and ``pulser_code`` low, every ``fe_spi_cs_n`` high, ``fe_spi_sclk`` and ``fe_spi_mosi``
       low, ``fe_reset_n`` low and then high 1.07 us after the reset, LEDs 1 and 2 dark.
     - dp registers return to reset (RUN is 0), the shot table and chip image are kept, and every capture
       domain is held in reset. No shot is committed in the first 2,112 sample periods (53 us) after the
       reset, while the records are cleared. Afterwards every enabled chip is brought up again. Accesses to dp
       get status 1 meanwhile. A back-end drops the line of a shot that was cut short. A ``dp`` reset sends no
       lost event, and each chip sends a rejoined event when it is present again. The raw bank is released,
       and a raw shot that the DMA was draining is abandoned without taking a ring slot.
   * - ``be``
     - every ``alarm`` pin low, LED 3 dark.
     - Both beams' registers return to reset, and their lines and alarm reports not yet committed are
       cleared. Committed ones are sent whole, a packet already begun included.
       The sequencer keeps firing, and beam samples meet a crossing that is not ready and are discarded.
       Each beam starts again at the next group start after the reset.
   * - ``sd``
     - ``sdram_cke`` low, NOP, ``sdram_dqm`` high, ``sdram_dq`` released.
     - sd registers return to reset, and the raw ring is empty. A law fill under way is fetched again after
       the reset, and a fire that needs it waits and is counted in ``DP_LAW_WAITS``. A law upload under way
       ends with status 1, and the run command is refused until that law has been uploaded again. A frozen raw bank is drained again from its
       first word, and a raw shot whose read-out was cut has only the packets already sent.
   * - ``cap0`` .. ``cap3``
     - none
     - The chip is lost as if its bit clock had stopped, with a lost event and flagged lines. Its bring-up
       starts when the soft reset bit is written 0.

An access in the first cycle after a reset ends is served normally. A domain leaves reset ready to take a
register request in its first cycle, and the ``usb`` side stops answering status 1 as soon as it sees the
domain ready, so an access is either answered with status 1 or served in full, never lost. The testbench
checks this with an access in the first cycle after each reset ends, alone and in mid-traffic.
