Out-of-context timing of the shot sequencer, encoders, chip setup and dp registers
=================================================================================

The dp control units were synthesized and placed and routed on their own, connected to each other as in the
image: the register block, the sequencer with its shot table and lead table, chip setup with its SPI master and
four bring-up controllers, and both encoders. Every other port of these units is a port of the wrapper
(``tests/rtl/sequencer/ooc_top.sv``), so the paths that leave them are not part of this run. The ``dp`` clock
is constrained at 160 MHz, a third above the 120 MHz it runs at, to leave room for the longer routes of the
full image. The ``sd`` clock drives only the registered write port of the lead table and is constrained at
133 MHz.

The run is ``make sequencer-ooc SEQUENCER_SEED=n``. It uses Yosys 0.69 (``read_slang``, ``synth_ecp5``) and
nextpnr-ecp5 0.11.1 with ``--85k --package CABGA381 --speed 8 --out-of-context``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp`` maximum frequency
     - ``sd`` maximum frequency
     - Worst ``dp`` path
   * - 1
     - 172.18 MHz
     - 471.92 MHz
     - encoder merge distance to its compare, 5.81 ns (3.06 ns routing)
   * - 2
     - 168.32 MHz
     - 473.48 MHz
     - RUNNING to a register write enable in the register block, 5.94 ns (4.16 ns routing)
   * - 3
     - 169.06 MHz
     - 467.73 MHz
     - register address to a chip-setup status word, 5.92 ns (4.44 ns routing)

All three seeds meet 160 MHz with 5 to 8% to spare. The worst paths are short in logic and differ from seed to
seed, so what is left is routing.

Utilization
-----------

.. list-table:: Placed design, seed 1
   :header-rows: 1

   * - Resource
     - Used
     - Device
   * - TRELLIS_COMB (LUT4, carry and RAM logic)
     - 5,605
     - 83,640
   * - TRELLIS_FF
     - 3,964
     - 83,640
   * - TRELLIS_RAMW (distributed RAM write ports)
     - 76
     - 10,455
   * - DP16KD
     - 2
     - 208

.. list-table:: Synthesized cells per unit (each unit synthesized alone)
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DPR16X4
     - DP16KD
   * - sequencer
     - 1,358
     - 407
     - 2,621
     - 12
     - 2
   * - chip setup
     - 1,182
     - 120
     - 556
     - 32
     - 0
   * - dp registers
     - 990
     - 58
     - 489
     - 32
     - 0
   * - encoder (each of two)
     - 87
     - 48
     - 149
     - 0
     - 0

The shot table takes its two block RAMs. The lead table, the chip register image and the 18 event counters
are distributed RAM. The combinational cells are about 2.8 times the 2,000 LUTs that the resource budget
estimates for this row. Most of the sequencer's flops are its plan pipeline, the descriptors and tail records
of both beams and the event slots, and most of the register block's logic is its read multiplexer.

What the run required
---------------------

The first routed version reached 73 MHz. These changes brought it over 160 MHz without changing behaviour at
the ports, and the unit testbench passed after each:

* the plan of the next shot (chip mask, leads, start times, how far ahead of the fire to commit, the gap checks)
  is a pipeline that advances once per sample period, and the commit conditions are registered on phase 1 for
  the commit on phase 2;
* the times of the coming period, the event slots, beam loads and the merged-trigger logic take registered
  inputs, and a loss is taken one cycle after its pulse with the window and lost address of that cycle;
* the shot table has an output register after each block RAM port and leaves read-write collisions open,
  which keeps it in two DP16KD instead of four;
* chip setup registers its SPI requests and picks the next marked image register in registered steps;
* the register block counts events in distributed RAM and forms read data in two registered steps, so it
  answers four cycles after a request.

Area reduction
--------------

The full image packs at 97.8% of the device, so this group had to become smaller without any change at its
ports. We counted each unit synthesized alone with ``synth_ecp5 -nowidelut`` and took LUT-eq as LUT4 plus two per
CCU2C plus six per TRELLIS_DPR16X4. The changes, each checked with the unit testbench:

* ``seq_lowest`` finds the lowest set bit four bits at a time with a priority chain, instead of isolating it
  with a carry chain and encoding it with OR trees. It serves the counter service and the four image mark
  searches.
* The encoder steps its count through one adder with a step of +1 or -1 instead of two adders.
* Chip setup reads its register image through one port. A frame reads only in its launch cycle, where
  ``image_rdata`` holds, and the register block keeps its address from request to answer, so its answers do
  not change. The mark search keeps the marks and a per-chip ready flag in separate registers instead of
  masking all 64 marks.
* The register block's counter service and the host's counter read share one RAM read port. When the
  service holds the port in the cycle after a request, the host reads a cycle later, which is a write-back
  cycle whose write lands at its end, so the value is the same. The sum of the stored value and the pending
  marks now goes straight into the answer.
* The sequencer's encoder trigger tests ``|difference| >= step`` from the class of the high half (all zeros,
  all ones or neither) and a 16-bit low half, instead of a 32-bit negation and comparison.
* A descriptor takes its encoder counts at the beam start, or at the fire for a beam that starts after it.
  The encoders latch their fire counts from the same count in the same cycle, so the 128 selection LUTs go.
* The shot number clears through the flop reset. Beam starts are compared with the next shot time, and the
  trigger timer compares its own increment with the period, which removes two subtractors.

.. list-table:: Synthesized cells per unit, before and after
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - TRELLIS_FF
     - LUT-eq
   * - sequencer
     - 1,313 / 1,134
     - 405 / 350
     - 12 / 12
     - 2,621 / 2,527
     - 2,195 / 1,906
   * - dp registers
     - 974 / 956
     - 52 / 44
     - 32 / 16
     - 489 / 458
     - 1,270 / 1,140
   * - chip setup with its four bring-up controllers
     - 1,006 / 836
     - 120 / 88
     - 32 / 16
     - 556 / 571
     - 1,438 / 1,108
   * - encoder, each of two
     - 94 / 57
     - 48 / 32
     - 0 / 0
     - 149 / 149
     - 190 / 121
   * - group
     -
     -
     -
     - 3,964 / 3,854
     - 5,283 / 4,396

The group went down by 887 LUT-eq (17%), which is short of the 3,800 we aimed for. The larger pieces left are
the register block's read multiplexer (about 490 LUTs, half of it the eight encoder words), the four
bring-up controllers (about 140 LUT-eq each), the four chip event slots with their output selection (about
240), the 24-bit gap and period comparisons of the plan (about 230) and the 64 image marks (about 160).
Serving the four chips from one bring-up controller would change the realign timing at the pins, so we left it.

Note that three of the changes are exact for the group but not for a unit on its own. ``image_rdata`` differs
from before in a launch cycle, the encoder half of ``desc_data`` can change before ``desc_we``, and the timer
comparison assumes a nonzero period, which the register block guarantees.
A run of the unit testbench with the original group placed beside the new one and fed the same inputs showed
no difference at the group's ports over 2,658,600 cycles. Inside the group only ``image_rdata`` (2 cycles) and
``desc_data`` outside its write cycles differed.

Placed and routed at 160 MHz after the change:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``dp`` maximum frequency
     - Worst ``dp`` path
   * - 1
     - 165.65 MHz
     - shot state to a raw counter pulse reset, 6.04 ns (4.64 ns routing)
   * - 2
     - 155.28 MHz (fails)
     - RUNNING to a register write enable in the register block, 6.44 ns (4.95 ns routing)
   * - 3
     - 166.83 MHz
     - SPI read request to a register write enable in the register block, 5.99 ns (4.38 ns routing)

Two seeds of three meet 160 MHz. Seed 2 misses on the register block's write decision, which was its worst
path before the change as well (5.94 ns) and which we did not touch. The placed design takes 4,957
TRELLIS_COMB (5,605 before), 3,838 TRELLIS_FF, 44 TRELLIS_RAMW (76 before) and the same two DP16KD.

Registered write decision
-------------------------

At commit c3a021e the register block registers a write's decision, register and data and writes the setting a
cycle later, and takes the sequencer's and chip setup's states a cycle before it judges a request. The group was
placed and routed on each of the three seeds (``make sequencer-ooc SEQUENCER_SEED=n``, same harness).

.. list-table:: Achieved frequency (constraint 160 MHz for ``clk``)
   :header-rows: 1

   * - Seed
     - ``clk``
     - Worst path
   * - 1
     - 171.79 MHz
     - chip setup's image read into the SPI shift register, 5.82 ns (4.51 ns routing)
   * - 2
     - 165.45 MHz
     - from the sequencer's ``shot_out``, 6.04 ns (4.64 ns routing)
   * - 3
     - 170.13 MHz
     - from the sequencer's ``timer_wait``, 5.88 ns (3.20 ns routing)

All three seeds meet 160 MHz, and the register block's write decision, which held seed 2 at 155.3 MHz, is no
longer the worst path of any seed.
