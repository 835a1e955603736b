Interface of trc_chip
=====================

trc_chip is the read-timing chip of an eight-track serpentine tape drive.
It takes two 6-bit ADC samples per ``adc_clk`` cycle, recovers symbol timing on every track and sends retimed samples to the detector chip on an 18-bit bus with a forwarded clock.
Firmware reaches it through an SPI port in mode 0.
This document gives everything that can be seen at the pins and in the registers.
The algorithms behind the retimed samples are in the plan (section "Datapath").

Ports
-----

Every signal goes through an IHP SG13G2 pad cell.
Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` unless the pad column says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - (clock)
     - Core clock, 137 MHz (7.30 ns); 20 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - Chip reset, low active, asserted asynchronously, released per domain through a synchronizer
   * - ``adc_clk``
     - in
     - 1
     - (clock)
     - Forwarded ADC clock, 100 MHz, asynchronous to ``clk``
   * - ``adc_data``
     - in
     - 12
     - adc_clk
     - Two samples per cycle: ``adc_data[5:0]`` is the even channel, ``adc_data[11:6]`` the odd channel, two's complement
   * - ``adc_frame``
     - in
     - 1
     - adc_clk
     - High in the cycle that carries channels 0 and 1
   * - ``det_clk``
     - out
     - 1
     - (clock)
     - Forwarded detector clock, ``clk`` divided by 2 (68.5 MHz)
   * - ``det_data``
     - out
     - 18
     - det_clk
     - Three 6-bit slots per ``det_clk`` cycle
   * - ``tach``
     - in
     - 1
     - async
     - Motor tach, one rising edge per tach period, at least 256 ``clk`` cycles apart
   * - ``wrap_end``
     - in
     - 1
     - async
     - A rising edge starts a turnaround
   * - ``spi_sclk``
     - in
     - 1
     - (clock)
     - SPI clock, at most 25 MHz, asynchronous to ``clk``
   * - ``spi_cs_n``
     - in
     - 1
     - spi_sclk
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - 1
     - spi_sclk
     - SPI data in, sampled on the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - out
     - 1
     - spi_sclk
     - SPI data out, changes after the rising edge of ``spi_sclk``
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan and on the tester: ``clk`` replaces ``adc_clk`` and ``spi_sclk``, and ``rst_n`` reaches every domain without its synchronizer
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 6
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - clk
     - Scan chain outputs

Pad order
---------

Pads are listed from the lower end of each side (west and east) or from the left end (south and north).
``IOVDD`` and ``IOVSS`` are the pad ring's 3.3 V supply, ``VDD`` and ``VSS`` the 1.2 V core supply.

.. list-table::
   :header-rows: 1

   * - Side
     - Count
     - Pads in order
   * - West
     - 19
     - adc_data[0], adc_data[1], adc_data[2], adc_data[3], adc_data[4], adc_data[5], adc_frame, IOVSS, VDD, clk, VSS, adc_clk, IOVDD, adc_data[6], adc_data[7], adc_data[8], adc_data[9], adc_data[10], adc_data[11]
   * - East
     - 23
     - det_data[0] to det_data[8], IOVSS, VSS, det_clk, VDD, IOVDD, det_data[9] to det_data[17]
   * - South
     - 11
     - tach, wrap_end, rst_n, IOVDD, VDD, spi_sclk, VSS, IOVSS, spi_cs_n, spi_mosi, spi_miso
   * - North
     - 18
     - scan_in[0], scan_in[1], scan_in[2], VDD, VSS, scan_in[3], scan_in[4], scan_in[5], test_mode, scan_en, scan_out[0], scan_out[1], scan_out[2], VDD, VSS, scan_out[3], scan_out[4], scan_out[5]

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Budget
   * - ``adc_data``, ``adc_frame``
     - rising ``adc_clk``
     - valid from 5.0 ns after the edge (max) and held until 0.5 ns after the next edge (min)
   * - ``det_data``
     - rising ``det_clk``
     - detector needs 6.6 ns of setup before its capture edge and 1.0 ns of hold after it, with 10 pF on each pin
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk``
     - 18 ns input delay
   * - ``spi_miso``
     - rising ``spi_sclk``
     - 18 ns output delay
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - rising ``clk`` at 20 MHz
     - inputs change from 5 ns after the edge and are valid by 10 ns, outputs are valid 10 ns before the next edge, shift mode only

``det_data`` changes half a ``clk`` period after each rising ``det_clk`` edge, so it is stable from 1.5 ``clk`` periods (10.95 ns) before the detector's capture edge to half a ``clk`` period (3.65 ns) after it, less the pad delays.

ADC input
---------

Each ``adc_clk`` cycle carries one channel pair: channels 0 and 1 in the cycle with ``adc_frame`` high, then channels 2 and 3, 4 and 5, 6 and 7.
A frame is four cycles, one sample of every channel.
``adc_frame`` is only read to find channel 0, and a frame bit out of its place restarts the pair count.
Without a frame bit, the pair count wraps from 3 to 0.
After reset, and after a capture reset, pairs are dropped until the first cycle with ``adc_frame`` high.

In a forward wrap, ADC channel ``e`` carries logical track ``e``.
In a reverse wrap it carries logical track ``7 - e``.

Detector output
---------------

``det_data`` carries three slots per ``det_clk`` cycle: slot A in ``det_data[5:0]``, slot B in ``det_data[11:6]`` and slot C in ``det_data[17:12]``.
Eight ``det_clk`` cycles form a rotation of 24 slots, numbered 0 to 23 in the order cycle 0 slot A, cycle 0 slot B, cycle 0 slot C, cycle 1 slot A and so on.
Slot ``s`` belongs to logical track ``s mod 8``, so every track has three slots per rotation.

.. list-table::
   :header-rows: 1

   * - Slot code (6-bit two's complement)
     - Meaning
   * - -30 to +30
     - Retimed sample of the slot's track
   * - -31
     - Frame code
   * - -32
     - Empty slot
   * - +31
     - Never sent

The frame code stands in slot 0 of every 128th rotation, and only there.
A slot holds the track's oldest retimed sample that the deskew buffer has released, or the empty code if none is released.
Samples of one track leave in the order in which they were retimed, and none is lost or repeated in normal operation.
A track's retimed sample ``n`` is released once the track has produced ``d`` further samples, where ``d`` is the deskew delay of the wrap in which sample ``n`` was retimed.
After ``rst_n`` or a datapath reset the first rotation starts with the frame code.

Slot capacity is 68.5 M cycles x 3 slots / 8 = 25.69 MS/s per track (slightly less on track 0, which gives one slot in 384 to the frame code), against at most 25.13 MS/s when the symbol rate is 0.5% above the sample rate.

SPI protocol
------------

SPI mode 0: ``spi_sclk`` idles low, MOSI is sampled and MISO is launched on the rising edge.
Every transfer starts with ``spi_cs_n`` falling and is MSB first.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bytes on MOSI
     - Bytes on MISO
   * - Write
     - command ``0AAAAAAA``, data high byte, data low byte
     - don't care
   * - Read
     - command ``1AAAAAAA``, dummy byte, two bytes don't care
     - don't care, don't care, data high byte, data low byte

``AAAAAAA`` is the 7-bit register address.
A write takes effect once the 24th bit has been sampled, whether or not ``spi_cs_n`` rises later.
A read samples the register once the 8th bit (the command) has been sampled; the dummy byte leaves 8 SPI cycles (320 ns at 25 MHz) for the core-side fetch.
A transfer cut short by ``spi_cs_n`` rising has no effect.
``spi_cs_n`` high clears only the bit counter and the shift register, so a write whose ``spi_cs_n`` rises 20 ns after the last clock edge still executes once.
Back-to-back transfers need ``spi_cs_n`` high for at least one ``spi_sclk`` period between them.
A write that ends while the core is in ``rst_n`` reset is dropped and never executes later.

Registers
---------

All registers are 16 bits.
Unlisted addresses read 0 and ignore writes.
Bits outside the listed fields read 0 and ignore writes.
"W1C" bits are cleared by writing 1.
Reset values apply after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x7C18
     - [3:0] track count, 8, [7:4] metal revision, [15:8] chip identifier, 0x7C
   * - 0x01
     - CONTROL
     - RW
     - 0x0003
     - [0] capture reset, [1] datapath reset, [2] reseed enable, [3] velocity loop enable, [4] load contexts (self-clearing), [5] start BIST (self-clearing)
   * - 0x02
     - STATUS
     - RO and W1C
     - 0x0000
     - [0] BIST busy (RO), [1] BIST done (W1C), [2] BIST fail (W1C), [3] direction, 1 = reverse (RO), [4] turnaround busy, set while a turnaround or a "load contexts" holds the channels (RO), [5] FIFO overflow (W1C), [6] deskew overflow (W1C), [7] SRAM access refused (W1C), [8] BIST refused (W1C)
   * - 0x03
     - WRAP
     - RW
     - 0x0000
     - [7:0] current wrap number; [8] direction (1 = reverse)
   * - 0x04
     - VELOCITY_GAIN
     - RW
     - 0x0046
     - [3:0] integral shift ``ki_v``, [7:4] proportional shift ``kp_v``
   * - 0x05
     - FREQUENCY
     - RW
     - 0x0000
     - Read: the frequency word ``F`` now in use. Write: sets the velocity integrator to ``value * 256``
   * - 0x06
     - TACH_PERIOD
     - RO
     - 0x0000
     - Last measured tach period in ``clk`` cycles, saturated at 0xFFFF
   * - 0x07
     - RESEED
     - RO
     - 0x0000
     - Last reseed word from the tach model
   * - 0x08
     - SRAM_SELECT
     - RW
     - 0x0000
     - [3:0] SRAM for indirect access: 0 to 7 state SRAM of channel 0 to 7, 8 forward profile, 9 reverse profile. Values 10 to 15 select no SRAM, and a command then does nothing
   * - 0x09
     - SRAM_ADDRESS
     - RW
     - 0x0000
     - [7:0] word address
   * - 0x0A to 0x0D
     - SRAM_DATA0 to SRAM_DATA3
     - RW
     - 0x0000
     - Staging word, bits [15:0], [31:16], [47:32], [63:48]; a read command loads it from the SRAM. A read command of a profile SRAM loads SRAM_DATA2 and SRAM_DATA3 with 0
   * - 0x0E
     - SRAM_COMMAND
     - WO
     - 
     - [0] write staging word to the SRAM, [1] read the SRAM into the staging word. Reads 0
   * - 0x0F
     - SYMBOL_COUNT
     - RO
     - 0x0000
     - Retimed samples sent on ``det_data``, modulo 65536
   * - 0x10 to 0x19
     - BIST_FAIL0 to BIST_FAIL9
     - RO
     - 0x0000
     - [8] SRAM failed, [7:0] first failing address, for SRAM 0 to 9 as numbered in SRAM_SELECT
   * - 0x1A
     - TRACK_PHASE
     - RO
     - 0x0000
     - NCO phase of the channel in SRAM_SELECT[2:0]

The metal revision in ID[7:4] is 1 in this release, and no mode or reset changes it.
Each of its bits is set by wiring only, so a revision made in metal alone reads a new value.
The first release read 0x7C08, revision 0.

Per-wrap state word
-------------------

State SRAM ``c`` holds channel ``c``'s loop state, one 64-bit word per wrap at the wrap number's address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - integrator
     - PI loop integrator ``I``, signed
   * - [39:24]
     - phase
     - NCO phase ``acc``, unsigned fraction of a symbol
   * - [43:40]
     - ki
     - PI integral shift
   * - [47:44]
     - kp
     - PI proportional shift
   * - [51:48]
     - skew
     - Deskew setting ``s``, signed, -7 to +7 (-8 reads as -7)
   * - [63:52]
     - reserved
     - Written as 0 by a save, ignored by a load

Profile SRAM word (forward SRAM 8, reverse SRAM 9): [15:0] base, signed, [31:16] slope, signed.

Normal operation
----------------

Firmware brings the chip up as follows:

1. Release ``rst_n``. CONTROL holds the capture and datapath resets.
2. Write the per-wrap words and the two acceleration profiles through SRAM_SELECT, SRAM_ADDRESS, SRAM_DATA and SRAM_COMMAND.
3. Write WRAP with the starting wrap and direction, and VELOCITY_GAIN and FREQUENCY as needed.
4. Clear the capture reset and the datapath reset, then set "load contexts". "Load contexts" may be set in the same CONTROL write that clears the datapath reset. Every channel loads its state from its SRAM at the WRAP address.
5. Set reseed enable during acceleration and clear it at speed.

A rising edge on ``wrap_end`` starts a turnaround, which ends within 64 ``clk`` cycles:

1. Every channel stops producing retimed samples and stops updating its loop state.
2. Once every sample that entered a lane before the stop has left it, each channel's state is written to its SRAM at the current wrap number.
3. The wrap number is incremented, the direction inverted, and each channel loads the word at the new wrap number.
4. Every channel resumes with its new state, and the new direction applies to the reorder and to the skew.

Samples retimed before the stop keep the order and delay of their own wrap.
The detector sees no retimed samples of any track for the length of the turnaround, about 3 samples per track.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it clears
     - Ports that refuse transfers meanwhile
   * - ``rst_n``
     - pin, asynchronous assertion, synchronized release per domain
     - everything, registers to their reset values; SPI held words and toggles
     - ADC input (samples dropped), SPI (writes dropped, reads return 0), ``wrap_end`` and ``tach`` ignored, ``det_data`` sends empty slots (-32)
   * - capture reset
     - CONTROL[0]
     - both sides of the sample FIFO, the capture registers and the dispatch pair count; the read side leaves reset only after the write side
     - ADC input (samples dropped)
   * - datapath reset
     - CONTROL[1], and held by BIST while it runs
     - lanes, velocity loop, tach model with TACH_PERIOD and RESEED, turnaround sequencer, deskew, output packer; WRAP, SYMBOL_COUNT and SRAM contents are kept, and a FREQUENCY write while the reset is held takes effect
     - ``wrap_end`` and ``tach`` ignored, ``det_data`` sends empty slots (-32) with no frame code, samples from the FIFO are read and dropped
   * - ``spi_cs_n`` high
     - pin
     - the SPI bit counter and shift register only
     - SPI

A capture reset alone leaves the lanes running; they simply receive no samples until the FIFO fills again, and the track contexts are kept.
A datapath reset alone keeps the FIFO running, and dispatch reads and drops every pair until the reset is released.
A capture reset lets the write side start a few cycles before the read side, so the first pairs after it are read from a short backlog at four pairs in five cycles.
A capture reset takes effect on the capture side at once, whether or not ``adc_clk`` runs.
The capture side leaves a capture reset through a two-flop synchronizer on ``adc_clk``, so the words sampled on the first two ``adc_clk`` edges after the release are dropped. With ``adc_clk`` stopped across the release, these are the first two words after it restarts.
When ``adc_clk`` starts for the first time after ``rst_n``, with the capture reset released while it was stopped, the words sampled on its first three edges are dropped, because the capture side leaves ``rst_n`` through its own three-stage reset synchronizer and the release of the capture reset completes within those edges.
After a datapath reset the track contexts are zero with both PI shifts at 15, which opens the loops; firmware sets "load contexts" to restore them.
A transfer in the first cycle after any reset ends is accepted normally.

BIST
----

Setting CONTROL[5] while the datapath reset (CONTROL[1]) is set starts a March C- test on all ten SRAMs in parallel through their BIST ports.
Setting it with the datapath reset clear does nothing but set STATUS[8].
A write that sets CONTROL[1] and CONTROL[5] together starts the test.
While BIST runs it holds the datapath in reset, whatever CONTROL[1] says, until one idle cycle after every SRAM has left BIST mode.
Indirect SRAM accesses during BIST are refused and set STATUS[7].
The test ends with STATUS[0] low and STATUS[1] high, and with STATUS[2] and BIST_FAILn showing any failure.
STATUS[0] is set one core cycle after the CONTROL write that starts the test, and 2,566 core cycles later (18.7 us at 137 MHz) it clears in the same cycle as STATUS[1] is set.
BIST leaves test patterns in every SRAM, so firmware reloads the profiles and per-wrap words afterwards.

Scan
----

Every flop is on one of six chains, ``scan_in[n]`` to ``scan_out[n]``, of about 1,000 shift cycles each (1,000 and 1,001 flops in the placement of commit b44e158).
The flow that stitches them writes the exact length of every chain in its report.
For shift, the tester holds ``test_mode`` and ``scan_en`` high, ``rst_n`` high and ``spi_cs_n`` low, and clocks ``clk`` at up to 20 MHz.
``rst_n`` reaches every flop directly in test mode, and ``spi_cs_n`` high clears the SPI bit counter and shift register, so either one would clear part of a chain while it shifts.
The falling-edge flop that makes ``det_clk`` heads its chain and adds no shift cycle.

Conflicting requests
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write to a W1C bit in the cycle that hardware sets it
     - The bit stays set
   * - SPI write to WRAP in the cycle that a turnaround increments it
     - The turnaround's value wins; firmware writes WRAP only while the datapath reset is held
   * - SPI write to FREQUENCY in the cycle of a reseed
     - The reseed wins
   * - Indirect SRAM access during a turnaround
     - The access waits until the turnaround has released the SRAMs, then completes
   * - Indirect SRAM access during BIST
     - Refused, STATUS[7] set, staging word unchanged
   * - BIST start while the datapath runs
     - Refused, STATUS[8] set
   * - Tach edges during BIST
     - Ignored (the tach model is in reset)
   * - ``wrap_end`` during a turnaround or a "load contexts"
     - Ignored. Either one counts as running from its start until the hold is released (cycle 14 in the plan, section "Turnaround"), that is while STATUS[4] is set
   * - Turnaround during a reseed
     - Both complete; the reseed writes the velocity loop, the turnaround the track contexts, and they share no register
   * - "Load contexts" during a turnaround or a "load contexts"
     - Ignored
   * - Indirect access to a profile SRAM in the cycle of a tach-model read of it
     - The indirect access waits a cycle, and both complete
