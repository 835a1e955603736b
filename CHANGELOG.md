# Changelog

## After 1.1

- The floorplan self-test damages five more items of `make check` (an unplaced cell, an SRAM turned, two pads swapped, a flop without scan, a spare flop renamed), and the scan self-test renames a spare flop, which the scan check must report outside the chains (commit 1f23292; run record "Self-tests of the own checks").
- README and changelog name releases by commit, since tags do not travel with the branch.
- A capture reset reaches the ADC side at once, whether or not `adc_clk` runs: `reset_request` clears the two release flops of the new `trc_capture_reset_sync` and the write pointers asynchronously, and the release comes through the two flops. A reset set just before `adc_clk` stops drops only the first two words after the restart (was up to five, losing the first frame), and a bring-up with `adc_clk` first started after the release drops three (was nine). The resets bench test covers both (commit f2abe31).
- The tach edge is decoded from the synchronizer output in the cycle it shows, so a reseed reaches every lane 9 cycles after the synchronized edge (was 10, counted from a register one cycle later). The assertion and the latency check count from the synchronizer (commit 49c27e7).
- `func.sdc` and `bist.sdc` hold `test_mode` and `scan_en` at 0 and budget the scan ports with no environment variable; the flow sets `repair_test_paths` for its own repair. The new constraints check reads the delivered copies that way (commit 891b655).
- The specification corrects three sentences and fills thirteen gaps (commit d8bd686).
- The core ring's TopMetal2 sides are 5.5 um wide and 5 um apart (were 7 um and 2 um), which TM2.bR asks of wide TopMetal2 lines side by side; the new own check topmetal holds the rule on the final GDS (commits 34223f5 and 3da9d90).
- Before global routing a diode goes beside every SRAM input and every gate that an SRAM output drives, because the router's antenna check sees neither the inside of an SRAM nor where its output driver joins; the new own check antenna runs the kit's antenna deck, made strict, on the final GDS (commits ae9c5a1 and d322df6).
- The strict antenna check lists metal ratios from 200 to 220 as standing and fails on every other marker (commit 4557148).
- Eco stage: antenna rounds, a fresh extraction and the closing repair repeat up to three times, and the stage ends on rounds and an extraction; the repair read the parasitics from before the rounds (commits 0a5668d and 0256c4f).
- `make signoff` runs the sign-off command and the strict antenna check beside the other own checks (commit 59e8764).
- Eco stage: each new or resized cell takes an open stretch of its row or a nearby row, within 10 um at first, and the cells in its way shift along their row by at most 10 um; the detailed placer handles only the cells that find none. The legalizations had carried resized cells up to 410 um, which left one clock pin at 165.8 ps of slew against 150 ps in the layout of commit 59e8764 (commits 88bfdde and 2420a98; run record "Room for new and resized cells in the eco stage").
- Eco stage: the closing repair also mends hold when the antenna rounds leave it under the margin (commit ada275e).
- The new own check eco_moves fails when the eco stage moves a cell of the routed database, or a cell in one of its legalizations, by more than 40 um; its self-test runs in `make ci` (commit 1bb9fb6).

## 1.1 (commit 1edf0b7)

Release 1.1 is commit 1edf0b7. Its figures come from `make signoff` on a checkout of that commit with `build/` empty: the sign-off command ended in SIGNOFF PASS (30 passed), and `signoff run signoff/trc_chip.toml --release` on the same build in SIGNOFF PASS (30 passed, the lock check among them) (run record "Release 1.1: spare cells, metal revision and clean builds").
Setup +0.013 ns at the slow corner in func and bist, hold +0.058 ns at the fast corner, static IR drop 4.65 mV at 1.25 times the virus power against 24 mV, DRC and LVS clean. Two earlier builds begun empty on commit 67c5526, whose stage inputs differ only in the dates of the GDS headers, gave the same final database, DEF and netlist byte for byte, and the same GDS once written without dates.
The own checks pass but power (1.071 against 1.3), so `make signoff` ends with an error. Open in the pending list: the power ratio and the pad-limited utilization (43.5% against 53%).

### Design
- ID[7:4] is the metal revision, 1 in this release, so ID reads 0x7C18 (release 1.0 read 0x7C08, revision 0). Each bit comes from a kept pair of tie cells with one cell wired, so a later revision needs only a metal change. RTL frozen again at commit cb316a2 for this field (commits 8a6e02d and cb316a2).
- 44 groups of spare cells (16 gates and flops each, inputs tied low, outputs open) are placed and fixed before global placement within about 150 um of every logic cell, 2.6% of the logic cells, and listed in the views as `trc_chip_spares.csv` (commit eb4627c).

### Flow
- The finish stage puts decaps back into the gaps that the eco stage opened, where their Metal1 keeps the spacing table's distance to the routed Metal1, and `make signoff` reports the decap by region against the charge of one cycle at the virus power (commits 8eee168 and 3fa329e).
- The eco stage's incremental global route runs on one thread (commit 414d1d4). The step where two builds of release 1.0 parted is found, its cause is not (run record "Eco stage repeatability").
- `make check` holds signal wires to Metal5, the top of the flow's routing layers, where it held them to TopMetal2 before (commit c6b4f27).
- `make signoff` no longer rewrites `runs/signoff.csv`; `make signoff-record` does (commit aee0ca5).

### Verification
- Every own check's self-test runs: those of latency, gating, xprop and the decap refill in `make ci`, the others after the own checks of `make signoff` (commits 5773312 and 67c5526). The ports and power self-tests were mended (commits f284056 and 943709b).
- The testbench reads ID as 0x7C18 and decodes its fields (commit ffa6959).
- The latency check's cell models hold the tie cells, and the BIST check passes over Icarus's unmatched paths on the spare cells' open outputs alone (commits 574cec5 and 1edf0b7).
- The GDS stage writes no dates, so two builds give the same GDS file (commit ca98261).

## 1.0 (commit ebd4756)

Release 1.0 is commit ebd4756: its figures come from `make signoff` on a checkout of that commit with `build/` empty (run record "Release 1.0: clean builds of one commit").
The sign-off command ended in SIGNOFF PASS (28 passed), and `signoff run signoff/trc_chip.toml --release` on the same build in SIGNOFF PASS (29 passed).
Setup +0.121 ns at the slow corner in func and bist, hold +0.048 ns at the fast corner in every mode, static IR drop 4.98 mV at 1.25 times the virus power against 24 mV, DRC and LVS clean.
The own checks pass but power, so `make signoff` ends with an error. Open in the pending list: the power ratio (1.069 against 1.3) and the pad-limited utilization (42.5% against 53%).

### Design
- RTL frozen at commit 1141e16: two timing lanes, 318 clock gates, BIST collars beside each SRAM, a reset copy for each unit that follows the synchronizer's second stage.

### Flow
- Eco stage: repair margins for extracted parasitics (slew 20%, capacitance 10%, setup 0.10 ns), no buffer removal, a resizer step that stops on RSZ-0074 ends without stopping the stage, a closing repair after the antenna rounds that sizes drivers and buffers slow gates of failing setup paths, and sg13g2_buf_8 as the antenna buffer (commits 63f56cc, f8ff3df, 66f9f04 and 63f2ca3).
- Global route: the clock-pin slew repair runs again on the global route's estimates, which see the leaf nets that pass around an SRAM; the port registers get no slew buffer in either stage (commits 663375a and fcf8398).
- Eco stage: it counts only core pins as slew and capacitance violations, sizes up the buffers and inverters that repair leaves over the limit, buffers the pins of a net that a diode left over the antenna ratio, routes the nets of the router's markers again, and runs up to 5 antenna rounds (commits 663375a, 63b4200 and 3d5ca11; run record "Clock slew at global route and the eco at state bank 0's corner").
- Clock trees: no clock buffer drives more than 8 loads, and clock pins over 0.10 ns of slow-corner slew on placement estimates get a buffer beside them (commit ab27613).
- Eco stage: the extraction is read with the sign-off's corner scaling (capacitance 1.12 slow, 0.88 fast), up to 3 passes go on while slew or capacitance is missed, and `sg13g2_buf_1` is kept out of its repair (commits ab27613 and ad4d50f). Views: each corner's SPEF carries its factor (commit ab27613).
- Tie cells of the SRAM byte-mask and delay pins are placed beside their pins after global placement and held there (commit ff34d08).
- The eco stage repairs test-mode nets with the case analysis lifted, moves far tie cells back, runs the antenna rounds after the timing passes and keeps its fallback legalization from stopping the stage (commits 3d256b4 and d35277f).
- Detailed route and the eco stage run on 12 threads, global route on 8 and the other stages on 4 (commit 3d256b4).

### Verification
- `make signoff` runs BIST on the routed netlist with the fast corner's SDF as well as with the slow corner's (commit ebd4756).
- The virus run starts with BIST under the datapath reset, so it passes the gate-level bench from random starts within 19,700 cycles (commit 49bb008).
