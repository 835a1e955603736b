# Changelog

## Unreleased

Release 1.0 is not made yet.
`make signoff` on commit d35277f, from global route on, ended in SIGNOFF FAIL, with antenna, crossings and gatesim failing only on pending rows that had nothing left under them.
With those rows removed (commit 84194ed) the sign-off command ends in SIGNOFF OPEN (26 passed; open: slack, clocks, electrical) on the same build, and `signoff run signoff/trc_chip.toml --release` ends in SIGNOFF FAIL (26 passed; failed: slack, clocks, electrical), because setup at the slow corner, slew, capacitance and fanout, and clock-pin slew are still open, and the virus draws 1.071 times the sustained power against 1.3.
The README's figures come from that run.

### Design
- RTL frozen at commit 1141e16: two timing lanes, 318 clock gates, BIST collars beside each SRAM, a reset copy for each unit that follows the synchronizer's second stage.

### Flow
- Tie cells of the SRAM byte-mask and delay pins are placed beside their pins after global placement and held there (commit ff34d08).
- The eco stage repairs test-mode nets with the case analysis lifted, moves far tie cells back, runs the antenna rounds after the timing passes and keeps its fallback legalization from stopping the stage (commits 3d256b4 and d35277f).
- Detailed route and the eco stage run on 12 threads, global route on 8 and the other stages on 4 (commit 3d256b4).

### Verification
- The virus run starts with BIST under the datapath reset, so it passes the gate-level bench from random starts within 19,700 cycles (commit 49bb008).
