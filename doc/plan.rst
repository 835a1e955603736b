Plan of trc_chip
================

trc_chip recovers symbol timing on the eight read tracks of a serpentine tape drive.
Two 6-bit samples arrive from the ADC on every 100 MHz ``adc_clk`` cycle, one sample per track every 40 ns.
Two timing lanes on the 137 MHz core clock interpolate each track at its own symbol instants, a shared velocity loop follows tape speed, and retimed samples leave for the detector chip on an 18-bit bus at 68.5 MHz.
Each wrap's loop state is kept in an SRAM per track and swapped at every turnaround.
The chip is one flat level in IHP SG13G2 with 71 pads and 10 SRAM macros.
Pins, registers and the output format are given in the interface specification.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``trc_capture``
     - adc_clk
     - registers ``adc_data`` and ``adc_frame`` at the pads and writes one 13-bit word per cycle into the FIFO
   * - ``trc_sample_fifo``
     - adc_clk to clk
     - 16 x 13 asynchronous FIFO with Gray pointers and two-flop synchronizers
   * - ``trc_dispatch``
     - clk
     - reads at most four pairs in any five cycles, counts pairs from the frame bit and sends each sample to its lane
   * - ``trc_lane`` (``LANES`` = 2)
     - clk
     - four channels each: interpolator, slicer, Mueller-Muller detector, PI loop and NCO per channel
   * - ``trc_velocity_loop``
     - clk
     - sums all timing errors, second-order filter, frequency word to every lane, reseed
   * - ``trc_tach_model``
     - clk
     - tach period, profile SRAM lookup, 16 x 16 multiply, reseed word
   * - ``trc_turnaround``
     - clk
     - wrap-end sequencer and "load contexts", SRAM address and strobes for the state SRAMs
   * - ``trc_deskew``
     - clk
     - reorder by direction, one release FIFO per logical track
   * - ``trc_output``
     - clk, clk/2
     - slot rotation, frame code, ``det_clk`` divider, output registers
   * - ``trc_spi_slave``
     - spi_sclk
     - SPI shift register, command word and toggles
   * - ``trc_registers``
     - clk
     - register file, indirect SRAM access, counters
   * - ``trc_mbist``
     - clk
     - March C- controller and one collar per SRAM

Pair ``k`` of a frame (``k`` = 0 to 3) carries channels ``2k`` and ``2k+1``.
Channel ``c`` is served by lane ``c mod LANES`` in context slot ``c / LANES``, so the two samples of a pair always go to two different lanes and a lane takes at most one sample per cycle.
Each lane carries 137 MS/s, so two lanes give 274 MS/s of lane capacity against 200 MS/s of samples, and four would give 548 MS/s.
The RTL takes ``LANES`` = 2 or 4 as a parameter of the core; the choice is made from the cell count in the section "Lane count".

Dispatch reads a pair only if fewer than four pairs were read in the previous four cycles.
That gives 109.6 M pairs/s against 100 M written, and two samples of one channel are therefore at least five cycles apart, even while a backlog drains after a capture reset.
A frame bit out of its place, or a word dropped by a full FIFO, shifts the pair count, so dispatch also holds back a pair whose index it sent in the previous four cycles. The lanes therefore never see two samples of one channel less than five cycles apart, whatever the ADC sends.
The two samples of a pair enter their lanes in the same cycle and leave S5 together, so the velocity loop adds their errors in one cycle.

Lane count
----------

The lane count moves the size most, and the specification accepts 2 to 4 lanes against an estimate of about 31,000 instances.
The first full synthesis of the core with four lanes gave 38,383 cells (logic and flip-flops, buffers and tie cells left out).
A lane is about 3,850 cells with two context slots and 4,700 with four, so two lanes of four slots remove about 5,650 cells, and the same flow gave 32,737 cells.
Three lanes would not divide the eight channels evenly.
We therefore build two lanes.
They carry 274 MS/s against the 200 MS/s peak, so a lane is busy in 73% of the cycles while every track streams.
The RTL keeps ``LANES`` as a parameter of the core, so four lanes remain one change away.

Datapath
--------

All numbers are two's complement unless marked unsigned.
``>>>`` is an arithmetic shift right (floor division by a power of two), ``sat(x, lo, hi)`` clamps.
Every channel ``c`` keeps the following context:

.. list-table::
   :header-rows: 1

   * - Name
     - Bits
     - Meaning
     - After load
   * - ``acc``
     - 16, unsigned
     - NCO phase, fraction of a symbol
     - word phase field
   * - ``I``
     - 24
     - PI integrator
     - word integrator field
   * - ``kp``, ``ki``
     - 4 each, unsigned
     - PI shifts
     - word fields
   * - ``s``
     - 4
     - deskew setting, -7 to +7
     - word field, -8 read as -7
   * - ``h1``, ``h2``, ``h3``
     - 6 each
     - the three previous samples ``x[n-1]``, ``x[n-2]``, ``x[n-3]``
     - kept
   * - ``pq[0]``, ``pq[1]``
     - 16 each
     - PI terms waiting for the NCO
     - 0
   * - ``p``
     - 1
     - sample parity
     - 0
   * - ``yp``, ``dp``
     - 6, 2
     - previous retimed sample and its decision
     - 0

A datapath reset clears every field to 0 except ``kp`` and ``ki``, which are set to 15, so the loop is open until a load.

For each sample ``x`` of channel ``c`` that is not held by a turnaround, in this order:

1. NCO step. ``w = sat(65536 + F + pq[p], 0, 131071)``, where ``F`` is the lane's frequency word. ``t = acc + w``, the number of strobes is ``k = t >> 16`` (0, 1 or 2), and ``acc`` becomes ``t mod 65536``. The PI term used here is the one computed two samples earlier on the same channel, whatever the spacing of the samples.
2. Strobe positions. For strobe ``j`` (1 to ``k``), ``m = sat(j * 65536 - acc_old, 0, 65535)`` and ``mu = m >> 10`` (0 to 63). ``mu = 0`` stands at ``h2`` and ``mu = 64`` would stand at ``h1``.
3. Interpolation. With the coefficients below, ``sum = c0(mu) * h3 + c1(mu) * h2 + c2(mu) * h1 + c3(mu) * x`` and ``y = sat((sum + 128) >>> 8, -30, 30)``. Each strobe gives one retimed sample ``y``, strobe 1 first.
4. Slicer. ``d = +1`` if ``y >= 10``, ``-1`` if ``y <= -10``, else 0.
5. Timing error, once per strobe in strobe order: ``e = yp * d - y * dp``, then ``yp = y`` and ``dp = d``. ``E_c`` is the sum of the sample's errors (0 with no strobe).
6. PI update. ``P = (E_c * 256) >>> kp``, ``I = sat(I + ((E_c * 256) >>> ki), -2^23, 2^23 - 1)`` and ``pq[p] = sat(P + (I >>> 8), -32768, 32767)`` with the new ``I``. Then ``p`` is inverted. A shift of 15 opens its path: ``kp = 15`` makes ``P = 0`` and ``ki = 15`` leaves ``I`` unchanged.
7. History. ``h3 = h2``, ``h2 = h1``, ``h1 = x``.

A held sample performs step 7 only and gives no retimed sample.

The coefficients are the cubic Lagrange weights for nodes at -1, 0, 1 and 2, scaled by 256 and rounded, with ``u = mu``:

.. code-block:: text

   c0 = -floor((u*(64-u)*(128-u)*256 + 786432) / 1572864)
   c1 =  floor(((u+64)*(64-u)*(128-u)*256 + 262144) / 524288)
   c2 =  floor(((u+64)*u*(128-u)*256 + 262144) / 524288)
   c3 = -floor(((u+64)*u*(64-u)*256 + 786432) / 1572864)

At ``mu = 0`` the weights are 0, 256, 0, 0.
Their ranges are -16 to 0, 4 to 256, 0 to 254 and -16 to 0, so each fits 10 bits.

A timing error is positive when the strobe is late, and a positive PI term advances the NCO, so the loop closes with the signs above.
The slicer at -10 and +10 and the sign of the error close the loop for a class-4 partial-response signal, with symbol-centre levels near -20, 0 and +20.

Velocity loop
-------------

The loop runs once per ``clk`` cycle on ``E``, the sum of ``E_c`` over the samples that leave their detector stage in that cycle, and keeps a 24-bit integrator ``V`` and the 16-bit frequency word ``F``.

- Enabled (CONTROL[3]): ``V = sat24(V + ((E * 64) >>> ki_v))`` and ``F = sat16((V >>> 8) + ((E * 16) >>> kp_v))`` with the new ``V``.
- Disabled: ``V`` holds and ``F = sat16(V >>> 8)``.
- A reseed sets ``V = seed * 256`` and ``F = seed``, ahead of an SPI write to FREQUENCY, which sets ``V = value * 256`` and ``F = value``.
- A datapath reset clears ``V`` and ``F`` in its first cycle. An SPI write to FREQUENCY while the reset is held still sets them, so firmware can set the word before the release, and ``F = sat16(V >>> 8)`` meanwhile.

Every lane registers ``F`` and every NCO step reads the lane's register.
Because the lanes step each channel at times set by the ADC clock, the reference model takes ``F`` as constant.
It describes the chip exactly only while ``F`` does not change, that is with the velocity loop disabled and no reseed in the compared interval.

Tach model
----------

Tach edges come at least 256 ``clk`` cycles apart at the fastest motor speed.
The synchronized ``tach`` rising edge latches the number of ``clk`` cycles since the previous edge into ``period`` (saturated at 65535).
The first edge after a datapath reset only starts the count.
The profile SRAM of the current direction is read at ``period[15:8]``, and with ``frac = period[7:0]``:

.. code-block:: text

   seed = sat16(base + ((slope * frac) >>> 8))

The multiply is 16 x 16 with ``frac`` zero-extended.
``seed`` goes to the RESEED register on every edge, and to the velocity loop only while reseed is enabled.

Fixed latencies
---------------

Both budgets end at the lanes' frequency-word register.
Every NCO step from the next cycle on reads that register, but a channel's phase moves only when its next sample passes the NCO stage, 5 or more cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Tach edge to lane (budget 9)
     - Timing error to lane (budget 7)
   * - 0
     - ``tach`` synchronizer output, edge decoded in the same cycle
     - lane detector register (end of S5)
   * - 1
     - period latch
     - lane error output register
   * - 2
     - profile address register
     - error sum register ``E``
   * - 3
     - SRAM clock edge (read)
     - ``V`` and ``F`` registers
   * - 4
     - SRAM output capture register
     - lane frequency-word register
   * - 5
     - multiply stage 1
     - 
   * - 6
     - multiply stage 2
     - 
   * - 7
     - seed add and saturation
     - 
   * - 8
     - ``V`` and ``F`` registers
     - 
   * - 9
     - lane frequency-word register
     - 

Assertions in the RTL hold both: a tach edge with reseed enabled changes every lane's register within 9 cycles, and a nonzero ``E`` changes ``V`` within 3 cycles and the lanes within 4.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - context read for the sample's slot, held flag captured
   * - S1
     - NCO step, strobes and ``mu``, history shift; ``acc``, ``p`` and the history written back
   * - S2
     - coefficient lookup for both strobes
   * - S3
     - eight 6 x 10 products
   * - S4
     - two adder trees, rounding and saturation
   * - S5
     - slicer and timing error for both strobes; ``yp`` and ``dp`` written back; retimed samples out
   * - S6
     - error sum ``E_c`` into the lane error register, PI shifts
   * - S7
     - PI update; ``I`` and ``pq`` written back

Samples of one channel are at least five cycles apart, so each write-back lands before the next sample of the channel reads the same field.
The PI term of sample ``n`` is written in S7, seven cycles after it entered; sample ``n+1`` may pass S1 before that, sample ``n+2`` (at least ten cycles later) always after, which is why the term is applied two samples late.
The PI update has two stages of its own because the slicer, both timing errors and the variable shifts did not fit one 7.30 ns cycle after placement.
Two strobes in one sample interval happen when the symbol rate is above the sample rate; the lane computes both in the same pass, which costs a second coefficient lookup and four more products.

Turnaround
----------

Cycle numbers count from the synchronized ``wrap_end`` edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 1
     - hold set for every channel; samples entering S0 from now on are held
   * - 9
     - every sample that entered before the hold has left S7 one cycle earlier; all eight state words written at the current wrap
   * - 10
     - wrap incremented, direction inverted, all eight SRAMs read at the new wrap
   * - 12
     - SRAM output captured, load strobe to the lanes
   * - 13
     - contexts hold the loaded words
   * - 14
     - hold released
   * - 64
     - budget

"Load contexts" runs cycles 1, 10 (without increment or inversion), 12, 13 and 14.
A sample that read its context before the load never writes back after it, because it entered while the hold was set.

Deskew and output
-----------------

A retimed sample of channel ``c`` goes to the release FIFO of logical track ``t = c`` (forward) or ``7 - c`` (reverse), with the delay ``d = 8 + s`` (forward) or ``8 - s`` (reverse), ``d`` from 1 to 15.
The head of a FIFO is released once at least ``d`` entries stand behind it, where ``d`` is the head's own delay.
Each FIFO holds 20 entries; an arrival into a full FIFO is dropped and sets STATUS[6].
The direction changes only while every channel is held and every earlier sample has left the lanes, so a FIFO never mixes the two wraps out of order.

The packer fills three slots every ``det_clk`` cycle as the interface specification describes.
The output registers are clocked by a clock gate that is open every other ``clk`` cycle, and ``det_clk`` is the divider's state re-registered on the falling edge of ``clk``.

Memory BIST
-----------

The BIST controller sits in the control band and runs March C- on all ten SRAMs at once through their BIST ports, one access per cycle: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
That is 2,560 accesses per SRAM.
The controller broadcasts the operation (``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``), the address, the background select, a clear pulse and the check strobe with its expected value and address.
Each SRAM's collar registers all of them before they reach the macro's BIST port or its comparator, and generates the solid background and compares the read word locally.

At the first routed sign-off the broadcast address and data nets, which ran from the controller straight to the macro pins, were the worst paths at global route (-1.39 ns against 7.30 ns at the slow corner) on their way to the top SRAMs.
The collar is part of its bank's hierarchy, so the floorplan puts its cells in the band of its SRAM, or in the control band for the profile SRAMs, and the broadcast now has one full cycle to cross the core and another from the collar to the macro.
The compare still starts from the wrapper's capture register, so ``DOUT`` goes straight into a register as before.

.. list-table::
   :header-rows: 1

   * - Edge
     - One read through the BIST pipeline
   * - 0
     - controller: operation, address, background select
   * - 1
     - collar: stage registers on the SRAM's BIST port; controller: read stage
   * - 2
     - SRAM clock edge (read); controller: check strobe, expected value, address
   * - 3
     - wrapper: ``DOUT`` capture register; collar: check stage
   * - 4
     - collar: fail flag and first failing address

The stage delays every access by one cycle and leaves the order and the data unchanged, so the fail flags and first failing addresses are those the unstaged controller gave.
``A_BIST_EN`` rises one cycle before the first access reaches the SRAM and falls two cycles after the last, so both enables are low in the cycle before and after each edge.
The edge that takes the start request sets busy. The controller's done pulse comes 2,565 edges after it, and busy clears and STATUS[1] is set on the next edge.
The wait for done is one cycle longer than without the stage, because the last compare happens one cycle later.

The controller and the collars are clocked through ``trc_clock_gate``.
The controller's gate opens on a start request and stays open while busy or a refusal pulse is high.
Each collar's gate is open while busy is high, which covers the clear pulse at the start and the last compare at the end.
In functional operation the BIST registers therefore see no clock edge, and ``scan_en`` opens every gate for shift.
An assertion in each module checks that a closed gate never holds back a change.

The stage takes 24 flops per collar.
Synthesis of commit bddd32b gave 5,783 flops and 12 clock gates against 5,542 and 1 at commit 762c15a, and 71 fewer buffers, because the background select now fans out to ten collars instead of 576 data pins.
The cell area grew from 598,101 to 604,355 um2 (1.0%).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - bist
     - shift
   * - ``clk``
     - pad ``clk``, west
     - 7.30 ns
     - 7.30 ns
     - 50 ns
   * - ``adc_clk``
     - pad ``adc_clk``, west
     - 10.0 ns
     - 10.0 ns
     - replaced by ``clk``
   * - ``spi_sclk``
     - pad ``spi_sclk``, south
     - 40.0 ns
     - 40.0 ns
     - replaced by ``clk``
   * - ``det_clk``
     - ``clk`` / 2, pad ``det_clk``, east
     - 14.60 ns
     - 14.60 ns
     - not timed

- ``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk``. In test mode a clock mux puts ``clk`` on both domains, so scan shifts every flop from one pad.
- ``det_data`` launches from registers behind a clock gate that opens every other ``clk`` cycle. ``det_clk`` is the divider state registered on the falling edge of ``clk``, so it rises 1.5 periods (10.95 ns) after each launch. With the detector's 6.6 ns setup and 1.0 ns hold, that leaves 4.35 ns for clock-to-output, pad and board on the setup side, and 14.60 - 10.95 - 1.0 = 2.65 ns on the hold side. A launch on the ``clk`` edge before the capture would leave 0.7 ns, which is why the clk/2 phase is used.
- The ADC bus is captured on the rising edge of ``adc_clk``. The capture flops sit at the west pads on a small local tree. Hold is repaired on the data side, because the tree needs one or two buffer levels (fanout limit 8) against a 0.5 ns minimum input delay. Setup has about 4.5 ns to spare.
- SPI mode 0 samples MOSI and launches MISO on the rising edge. MISO meets the 18 ns output delay within one 40 ns period. The dummy byte of a read gives the core-side fetch 8 SPI cycles, against about 3 ``clk`` cycles of synchronizer and 2 of fetch.
- ``rst_n`` is released per domain through a reset synchronizer (``clk`` and ``adc_clk``). Each synchronizer has two stages and a third that releases the reset. In the ``clk`` synchronizer that third stage is duplicated, one kept copy for each lane, each SRAM bank, the velocity loop, dispatch with the FIFO read side, deskew, the output packer and the control band, so that each reset tree is buffered where its unit sits. The copies follow the second stage, so that every unit leaves reset in the same cycle. The SPI domain's held command word and toggles are reset by ``rst_n`` directly, because ``spi_sclk`` runs only during transfers and a synchronizer could not release them. ``rst_n`` rises while ``spi_cs_n`` is high, so no ``spi_sclk`` edge meets the release.

Crossings:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - FIFO write and read pointers
     - adc_clk, clk (both ways)
     - Gray code, two-flop synchronizer
   * - FIFO words
     - adc_clk to clk
     - qualified by the synchronized write pointer
   * - capture reset request
     - clk to adc_clk
     - asserted asynchronously, released through two ``adc_clk`` flops
   * - capture reset acknowledge
     - adc_clk to clk
     - two-flop synchronizer
   * - ``tach``, ``wrap_end``
     - pin to clk
     - two-flop synchronizer, then edge detect
   * - SPI command word
     - spi_sclk to clk
     - held word qualified by a synchronized request toggle
   * - SPI read word
     - clk to spi_sclk
     - held word qualified by a synchronized response toggle
   * - ``rst_n``
     - pin to clk, adc_clk
     - reset synchronizer

Modes: ``func``; ``bist`` (BIST at 137 MHz); ``shift`` (test mode high, 20 MHz on the ``clk`` pad, ``scan_en`` left free so capture paths are timed at the shift clock too).
Clock gates are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``.
Every register group of about 8 bits or more with an enable or a valid sits behind one gate per enable: the lane stages on their valid, each channel context on its own writes, the release FIFO entries, the SRAM capture and staging registers, the register file, the SPI held and read words, and the control units' holding registers.
A gate opens exactly when the register would have loaded, so the cycle behaviour is that of an enable, and the asynchronous resets reach the flops directly.
The enables are kept shallow, because the gate latches them before the rising edge and sits ahead of its flops in the tree.

Output slot rate
----------------

The detector bus gives 68.5 M ``det_clk`` cycles x 3 slots = 205.5 MS/s, 25.69 MS/s per track.
Track 0 gives one slot in 384 to the frame code (one in every 128 rotations of three slots), so it keeps 25.62 MS/s.
A track produces at most 25 MS/s x 1.005 = 25.13 MS/s when its symbols run 0.5% fast, so every track has at least 1.9% of its slots spare.
At 25 MS/s per track and a symbol rate within 0.5% of it, the bus carries 199 to 201 retimed samples per microsecond.

Floorplan
---------

The pad rows set the outline.
The north edge carries 18 pads and the east edge 23, at 80 um each, with a 10 um I/O filler on each side of every supply pad because the kit's supply pads may not abut another pad.
That makes the north row 18 x 80 + 6 x 10 = 1,500 um and the east row 23 x 80 + 6 x 10 = 1,900 um.
Each side adds the 180 um pad cell, the 70 um bond pad and the 70 um seal-ring offset, 320 um in all, so the die is 2,140 x 2,540 um.
The core ring takes 20 um inside the pads, which leaves a core of 1,459.68 x 1,859.76 um (rounded to the site and row grid), 1.30 times as tall as wide.

.. list-table::
   :header-rows: 1

   * - Area
     - um2
   * - Core
     - 2,714,654
   * - Ten SRAMs
     - 844,421
   * - Halos, channels and keep-out
     - 245,461
   * - Free for cells
     - 1,624,772
   * - Cells after placement (scan flops, repair buffers, tie cells)
     - 648,062

At the 53% starting utilization the free core would hold 861,000 um2 of cells, a third more than the design needs, so the outline is pad-limited and the placed design stands at 39.9%.
The specification's 53% is therefore not reached, and the miss is listed.

The SRAMs form a stack 784.48 um wide, from x = 216.96 um of the core, so that its east edge stands 166 um west of the keep-out.
From south to north:

- The two profile SRAMs side by side on the south edge, pins up (MX), facing the control band.
- The control band, 181.4 um, sized for the control logic at 27% of the core width. Every net of its cells leaves it sideways, between the profile SRAMs and the lowest state row, so it gets twice the height that 53% would give.
- Four channels of 98 to 102 um between pairs of state SRAMs. With two lanes, lane 0 uses the SRAMs of channels 0 and 4 and of channels 2 and 6, lane 1 those of channels 1 and 5 and of channels 3 and 7. The SRAM below a channel has its pins up (MX) and the one above it pins down (R0), and SRAMs of neighbouring channels sit back to back 20 um apart.
- A north margin of 78 um.

Metal2 and Metal4 are blocked over every SRAM, so a net can only cross a macro row on Metal5 and only horizontally.
Inside the stack's width the channels and the north margin therefore carry soft placement blockages, and the global placer puts no cell there.
The only pins left inside are the SRAM pins and the capture registers behind each SRAM data output, which the placement stage moves to the pin edge after global placement together with the gates in front of them, because the read access leaves about 2 ns of the cycle.
When only the first gate moved, the second one stayed in a column, and the zone ports put two buffers (0.66 ns) on the read path.
Every other cell sits in the two columns beside the stack or in the control band, and the state words reach their SRAMs through the channels, which run the full width of the stack.
A net with pins in two zones of the stack (the control band, a channel or the north margin) gets a buffer beside each zone, on the side facing its driver, so that its vertical runs lie in a column.
The north-east keep-out walls off the east end of the top channel, whose buffers all sit at its west end.
With the stack centred, only 46 um were left between it and the keep-out, and the global route of that placement did not converge there: the SRAM pins of the top channel drew their drivers into the east column just below the keep-out, and every such net squeezed through that gap.
The stack therefore stands 166 um west of the keep-out, which leaves a corridor of 146 um beside the top channel.

Without the blockages the placer spread the lanes over the channels, and 1,010 nets had pins on both sides of a macro row.
A global route of that placement left 6,278 overflow, two thirds of it over the SRAMs.
With the blockages and a control band sized at 53%, the overflow moved into the control band; at 27% it fell to a few hundred, at the stack's east edge.

The west column (197 um between the core edge and the SRAM halos) takes the capture flops at the ADC pads, the FIFO, dispatch and the velocity loop.
The east column (438 um) takes deskew and the output packer at the detector pads, below the keep-out, and the placer spreads the lane pipelines over both columns.
The keep-out is a 291.94 um square in the core's north-east corner, one fifth of the core width, with placement and routing blockages on Metal1 to TopMetal2 and no power grid.

Spare cells for a fix in metal alone stand in groups of 16 gates and flops, with five tie cells each, in every region where cells stand.
A group within about 150 um of every logic cell keeps the new wires of such a fix short, so each region gets a lattice of groups no coarser than 250 um, and the trial placement of commit d7ee405 put its farthest logic cell 154.6 um from a group.
This gives 8 groups in the west column, 14 in the east column, 2 in the corridor, 4 in the control band and 4 across each of the four channels that an SRAM pin edge faces, 44 in all, and their 704 gates and flops are 2.6% of the logic cells.
The groups are placed before global placement and fixed, and the revision tie pairs of the ID register stand beside the gates that read them.

Scan, clock trees and routing
-----------------------------

Every flop becomes its scan twin at the floorplan, before the power grid, and the chains are stitched after global placement.
Six chains of 1,000 or 1,001 flops are ordered by place in strips of ten rows, with the falling-edge ``det_clk`` flop at the head of its chain and a ``sg13g2_dllrq_1`` lockup latch wherever a chain passes from one clock tree to another.
The scan ports are timed against ``clk``, so every chain starts and ends on a register of the ``clk`` tree, and no synchronizer's first stage feeds a lockup latch or a scan output, since that stage must feed its second stage alone.

Nets with more than 64 loads (the resets and ``scan_en``) get a buffer tree by recursive bisection of their loads' places before repair.
Fanout repair under the kit's fanout limit of 8 had strung the lane resets into chains of a dozen buffers.

The ``clk`` tree has leaf clusters of at most 8 sinks within 60 um and a trunk buffer every 200 um.
The tree builder gives the SRAM clock pins and the clock gates a branch of their own, which arrived about 1.4 ns ahead of the registers, so buffers are added in front of that branch until the SRAMs' mean arrival is at most 0.6 ns ahead of the registers'.
The SRAMs keep that lead because their read path binds, and it takes about half of the hold delay cells off their data inputs.
That lead is taken from their inputs. On the detailed route of commit e7d828c (extracted, slow corner, before the ECO passes) the worst setup slack was 0.12 ns on ``A_ADDR``, -0.15 ns on ``A_DIN`` and -0.80 to -1.30 ns on the enables (``A_MEN``, ``A_WEN``, ``A_REN``), which come through the turnaround sequencer's and BIST's selection in the control band.
The registers that no clock gate drives get their own branch, which is held back until its mean arrival is within 0.05 ns of the gated registers' mean.
``adc_clk`` and ``spi_sclk`` get their own small trees.
The SDC is read again once the trees stand, so that the clocks propagate. Every port is a pad, so its budget counts from its clock at the pad, as the board sees it, and the insertion delay of each tree is timed against it.
Setup is repaired at the slow corner and hold at the fast corner, with only the shortest delay cell allowed, and shift-mode hold is repaired in a session of its own.

Signals route on Metal2 to Metal5, with the global router's capacity reduced by 30% on Metal2, by 20% on Metal3 and by 10% on Metal4 and Metal5 to leave room for pin access.
Before global routing a diode goes beside each SRAM input pin and beside each gate that an SRAM output drives, whatever the route: the router's antenna check counts neither the metal and gates inside an SRAM nor that an SRAM output's driver joins the net only at the pin, and an SRAM's own wire takes up to 41% of the ratio limit on its inputs.
The other antenna diodes go in after global routing and decap cells in the gaps before detailed routing, with plain fill only in gaps narrower than the smallest decap cell.
Metal fill follows detailed routing. The router's fill shapes (2 x 5 um) fit few gaps on Metal1 and Metal2, so the GDS adds square fill on those two layers, outside the keep-out and the LEF obstructions, together with front-end fill and the seal ring.

Power and drop budget
---------------------

Static drop is linear in current, so 24 mV at 1.25 times the virus power is 19.2 mV (1.6% of 1.2 V) at the virus power itself.
That is the bar the sign-off drop check applies, with the virus run as the workload.
The sustained run gives the ordinary read workload, and the virus must draw at least 1.3 times its standard-cell power in the same analysis.
The grid is a TopMetal1 and TopMetal2 ring joined to all five VDD and five VSS pads, a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) strap pairs at a 90 um pitch, closed to 30 um over the bands and beside the keep-out, Metal5 straps over every SRAM across its VDD!, VDDARRAY! and VSS! pins, and Metal1 rails on every row.
Each supply pad reaches its ring through fingers at most 20 um wide with 5 um gaps, since TopMetal wider than 30 um would need slits, and the fingers keep 2 um from the core straps.
The ring's TopMetal1 sides (east and west) are two 7 um lines 2 um apart, and its TopMetal2 sides (north and south) two 5.5 um lines 5 um apart, since TopMetal2 lines that run side by side for over 50 um beside a line wider than 5 um need 5 um of space (TM2.bR); both end 18 um outside the core, 2 um clear of the pad cells.
The ring runs unbroken past the keep-out, 2 um outside the core.
A first estimate at placement, with an assumed 137 mW virus power, gave 14.4 mV on VDD and 14.5 mV on VSS at 1.25 times that power, inside the 24 mV budget; the sign-off drop on the real virus activity is still to come.
The virus (``+test=virus``) runs for 19,700 core cycles from time zero, inside the requirements' 20,000, and prints its length as ``FIGURE virus_cycles``.
It starts with BIST under the datapath reset, because the turnarounds load per-wrap words that the run never writes, and a random start would leave them with random integrators, phases and skews that cost some tracks their rate.
March C- ends on a zero background, so every word then loads skew 0, both PI shifts 0 and a zero integrator.
The loop settings and the first profile word are staged over SPI while BIST runs, and the profile and skew words are written after it, before the datapath reset is released.
The load then starts at about cycle 8,800 (``FIGURE virus_load_start_ns``, where the power window opens) and keeps every unit busy at once:

- Every channel receives samples at the full ADC rate. The samples come in blocks of two frames, and each is the block's random value or its complement, alternating from pair to pair, from frame to frame and again every fourth frame. A channel's samples then change almost every bit in three frames of four, a lane's successive samples in about three steps of four, and each sample FIFO word overwrites its complement. Every sample is 16 or more in magnitude, and each block flips a quarter of the bits of the one before.
- The velocity loop is enabled with both shifts at 0 and F starts near +0.47 symbols per sample, so many samples take two strobes. The lanes then retime more samples than the detector bus can carry, the deskew FIFOs stay full and every slot carries a sample (205.41 MS/s).
- A tach edge comes every 256 to 263 cycles, the fastest rate the interface allows with a low byte that varies, and each edge reseeds the loop from profile words near the same F.
- A ``wrap_end`` edge comes every 64 cycles, exactly the budget of the turnaround before it.
- Channels 2, 3, 6 and 7 hold per-wrap words with skew -1 and both PI shifts 0 at wraps 1 to 4, written before the load. WRAP is written back to 0 after every SPI transfer of the load, so the turnarounds stay within wraps 0 to 6 while the transfers run, and the other channels keep the skew 0 that BIST left. Each lane takes its channels in steps of two, so the delay that it hands to the deskew buffer changes with every sample, as it does in the sustained read with its per-track skews. Firmware writes WRAP only under the datapath reset. The bench writes it during the load in place of a full table of 256 words per channel, which would take about 4 ms of SPI.
- SPI transfers run through the load and stop in its last 20 us. Each round writes one wrap's words again, reads back the skew and PI shifts (the fields that a save keeps), reads a profile word and reads STATUS, FREQUENCY and TRACK_PHASE, and the fields read must match.

The run fails if det_data carries fewer than 198 retimed samples per microsecond, or any track fewer than 24.75 MS/s, counted from 3 us after the load starts, or if BIST reports a failure, or if the run takes more than 20,000 core cycles.
On the ungated netlist the clock tree and the flops' internal power make 85% of the standard-cell power, so no workload reaches the 1.3 there.
On the clock-gated netlist after clock-tree synthesis (bench of commit b51e94d, typical corner, no SPEF, an estimate) the virus draws 37.24 mW against the sustained read's 35.85 mW, a ratio of 1.039.
Both workloads carry 200 MS/s, so the sample path's gates open at the same rates, and 22.6 mW of the sustained read follows the clocks alone.
Reaching 1.3 would take 1.8 times the sustained read's data power, which we do not expect any workload within the requirements' frame to give (run record "Virus workload", both sections).
