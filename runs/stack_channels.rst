Stack channels kept free of cells
=================================

The global route of the landed placement (commit 97498c8) overflowed by 6,278, and two thirds of it lay over the SRAMs, where Metal2 to Metal4 are blocked.
A count on that placement found 1,010 nets whose pins all lay inside the stack's width on both sides of at least one SRAM row, 653 of them across a back-to-back pair.
They were the lane context registers, the state banks' staging and write-data logic, the SPI staging words and the address and strobe nets that reach several SRAMs.
The placer sees wire length only, so it put connected cells on both sides of a row, and the router cannot take such a net round a stack that is 784 um wide.

Fences that hold only each state bank's logic in its channel were tried first.
The global placer does not handle them here: it counted the SRAMs and pads as fixed cells inside every fence, gave each fence a negative utilization, and stopped on divergence (GPL-0307).

The placement stage now works with what the placer does handle:

- Soft placement blockages over the stack's width in every channel and above the top SRAM row, so the placer puts no cell there.
- The gate behind each SRAM data output, and the capture register behind it where it follows directly, moved to the pin edge after global placement.
- A buffer beside each zone of the stack (control band, channel, north margin) for every net with pins in two zones, on the side that faces its driver, so that its vertical runs lie in a column. The channel beside the keep-out gets its buffers at its west end only.
- Metal5 straps over the SRAMs at 28 um instead of 14 um.

With those, a global route with ten congestion iterations overflowed by 3,039, now mostly in the control band, which was 94.5 um high, sized for its cells at 53% of the core width.
Its nets can only leave it sideways between the profile SRAMs and the lowest state row.
At 27% the band is 181.4 um high, and the overflow fell to 1,367, at the stack's east edge and beside the keep-out.

.. list-table::
   :header-rows: 1

   * - Placement
     - Global route
     - Overflow
     - Over SRAMs
   * - free placement, commit 97498c8
     - 5 iterations, before the clock tree
     - 6,278
     - 4,193
   * - channels blocked, control band 94.5 um
     - 30 iterations, before the clock tree
     - 3,039
     - 2,116
   * - channels blocked, control band 181.4 um
     - 10 iterations, after the clock tree
     - 1,367
     - 

East corridor
-------------

With the gates in front of each capture register moved to the pin edge as well, a global route with 100 congestion iterations (adjustments 0.5, 0.35, 0.15 and 0.15 on Metal2 to Metal5) ran for 30 minutes without converging and was stopped.
A probe of the same placement after three iterations put the densest overflow at the stack's north-east corner, x 1400 to 1560 um and y 1800 to 1960 um of the die.
Its nets ran between the SRAM pins of the top channel, which faces SRAMs 3 and 7, and buffers that placement and repair had put in the east column just below the keep-out, for example::

    net1078 | D:u_core.u_state_bank_7.u_sram.u_macro_1079@1642,1901 | 677,2003 (1 loads)
    net16484 | D:place16485@1544,1901 | 677,1772 (1 loads)

With the stack centred, its east edge stood 46 um from the keep-out, so the top channel's east end opened onto a gap of that width and a 16 um strip under the keep-out.
The zone ports do not help there, because these nets touch only one zone.
The stack now stands 166 um west of the keep-out (``STACK_EAST_GAP``), which leaves a 146 um corridor beside the top channel, and the west column narrows from 317 to 197 um.

On that placement a three-iteration probe showed no overflow left at the north-east corner.
With the adjustments unchanged, the global route again did not converge within 15 iterations; with 0.3, 0.2, 0.1 and 0.1 it converged with no overflow in 117 s, at 31% use of Metal2 and 29% of Metal3.
The lower adjustments leave less room for pin access, so the detailed route's run time is the figure to watch.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustments (Metal2 to Metal5)
     - Global route
   * - stack centred, capture gates at the pin edge
     - 0.5, 0.35, 0.15, 0.15
     - no convergence in 30 minutes, stopped
   * - stack 166 um from the keep-out
     - 0.5, 0.35, 0.15, 0.15
     - overflow left after 15 iterations, stopped
   * - stack 166 um from the keep-out
     - 0.3, 0.2, 0.1, 0.1
     - no overflow, 117 s
