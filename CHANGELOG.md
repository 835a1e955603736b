# Changelog

## Unreleased

Release 1.0 is not made yet.
`make signoff` on a build begun empty at commit ab27613, with the eco stage and everything after it on commit ad4d50f (run record "Sign-off with the clock repair and the scaled eco"), met setup and hold in every mode (+0.059 ns and +0.064 ns) and passed DRC and LVS, and ended in SIGNOFF FAIL (24 passed; failed: antenna, slack on a row with nothing left under it; open: clocks, electrical).
Still open: three SRAM data pins over the slew limit, clock-pin slew up to 337.5 ps, two nets over the antenna ratio, the power ratio (1.069 against 1.3), the port-register skew of the own ports check and the pad-limited utilization.
`--release` was not run on that build. The README's figures come from that run.

### Design
- RTL frozen at commit 1141e16: two timing lanes, 318 clock gates, BIST collars beside each SRAM, a reset copy for each unit that follows the synchronizer's second stage.

### Flow
- Global route: the clock-pin slew repair runs again on the global route's estimates, which see the leaf nets that pass around an SRAM; the port registers get no slew buffer in either stage (commits 663375a and fcf8398).
- Eco stage: it counts only core pins as slew and capacitance violations, sizes up the buffers and inverters that repair leaves over the limit, buffers the pins of a net that a diode left over the antenna ratio, routes the nets of the router's markers again, and runs up to 5 antenna rounds (commits 663375a, 63b4200 and 3d5ca11). No sign-off has run on these commits yet (run record "Clock slew at global route and the eco at state bank 0's corner").
- Clock trees: no clock buffer drives more than 8 loads, and clock pins over 0.10 ns of slow-corner slew on placement estimates get a buffer beside them (commit ab27613).
- Eco stage: the extraction is read with the sign-off's corner scaling (capacitance 1.12 slow, 0.88 fast), up to 3 passes go on while slew or capacitance is missed, and `sg13g2_buf_1` is kept out of its repair (commits ab27613 and ad4d50f). Views: each corner's SPEF carries its factor (commit ab27613).
- Tie cells of the SRAM byte-mask and delay pins are placed beside their pins after global placement and held there (commit ff34d08).
- The eco stage repairs test-mode nets with the case analysis lifted, moves far tie cells back, runs the antenna rounds after the timing passes and keeps its fallback legalization from stopping the stage (commits 3d256b4 and d35277f).
- Detailed route and the eco stage run on 12 threads, global route on 8 and the other stages on 4 (commit 3d256b4).

### Verification
- The virus run starts with BIST under the datapath reset, so it passes the gate-level bench from random starts within 19,700 cycles (commit 49bb008).
