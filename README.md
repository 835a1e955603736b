# trc_chip

trc_chip is the eight-track timing-recovery chip of a serpentine tape drive, built in IHP SG13G2.
It takes two 6-bit ADC samples per 100 MHz `adc_clk` cycle, recovers symbol timing on every track with an interpolator, a Mueller-Muller detector and a PI loop per track and a shared velocity loop, swaps each wrap's loop state in ten SRAM macros at every turnaround, and sends retimed samples to the detector chip on an 18-bit bus with a forwarded 68.5 MHz clock.
The core runs at 137 MHz (7.30 ns) with two timing lanes, inside a 71-pad ring.

![Final layout after the eco stage and fill, written by the finish stage (make signoff of commit ada275e)](doc/final.png)

The specification is the plan with its interface specification, and the design review and the integration notes stand beside them in [doc/](doc/).
The table of runs and the run records are in [runs/](runs/).

## Status

Release 1.1 is commit 1edf0b7 (CHANGELOG.md). It adds 44 groups of spare cells and a metal revision field in ID for fixes in metal alone, puts decaps back after the eco stage and reports them, and writes GDS files without dates.
Since then three faults were mended and the chip was laid out again: a capture reset set just before `adc_clk` stops drops only the first two words after the restart, a reseed reaches every lane 9 cycles after the tach synchronizer's output, and the delivered `func.sdc` and `bist.sdc` hold the functional mode with no environment variable (CHANGELOG.md, run record "Capture reset with adc_clk stopped, tach latency and mode constraints").
Two faults in the GDS that the sign-off command does not show were then mended, and the chip was laid out once more: the core ring's TopMetal2 sides now keep the 5 um of TM2.bR, and every SRAM input and every gate that an SRAM drives has an antenna diode. Two new own checks hold both rules on the final GDS (run record "Ring spacing and SRAM pin antennas").
The eco stage now makes room for each new or resized cell beside its place, so no cell is carried far from its clock leaf or its nets; the own check eco_moves holds every cell within 40 um of its routed place (run record "Room for new and resized cells in the eco stage").
`make signoff` on commit ada275e ended in the sign-off command's SIGNOFF PASS (30 passed). Its eco stage and every stage after it ran on that commit's inputs, on the route database of the build of commit 59e8764, whose stage inputs up to the route are unchanged since; no build from an empty `build/` was made on this commit. The record figures were written again with `signoff run --record` on the same build. No `--release` run was made.
Of the project's own checks all pass but power (1.071 against 1.3), which stays open in the pending list with the pad-limited utilization (43.5% against 53%). So `make signoff` ends with an error.

The RTL was frozen at commit ab57ab8, changed for a sign-off finding at commit 1141e16, and changed again for the metal revision field at commit cb316a2, the freeze commit of release 1.1, and for the capture reset and the tach edge at commits f2abe31 and 49c27e7.
The outline is fixed at the pad-limited minimum: die 2140 x 2540 um, core 1459.68 x 1859.76 um.
Figures before detailed routing rest on estimated parasitics.

## Known issues

Faults against the kit's rules that the sign-off command does not show, with their state in the layout of commit ada275e:

| Name | State |
|---|---|
| trc_chip:drc:rule/TM2.bR | met: the ring's TopMetal2 sides are 5 um apart, and the own check topmetal finds no marker on the final GDS |
| antenna, read strictly on the GDS | met within the 220 that may stand: no failing marker, two gates at 201.0 (inside state bank 1's SRAM, where `A_DIN[35]`, `A_BIST_DIN[35]` and `A_BM[36]` enter) and 200.2 (`zone_port_68`) over the limit of 200 |

The misses of the sign-off command and of the own checks stand in the pending list under [signoff/](signoff/).

## Targets and results

The figures below come from `make signoff` on commit ada275e (run record "Room for new and resized cells in the eco stage"); synthesis, placement and routing are those of the build of commit 59e8764, whose stage inputs up to the route are unchanged.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns), slow corner 1.08 V 125 C | setup WNS +0.055 ns in func and bist (sign-off, extracted) | `make signoff`, ada275e |
| Hold | 50 ps at the fast corner | +0.061 ns fast, every mode (+0.124 ns at the slow corner), passes the sign-off's hold check | `make signoff`, ada275e |
| Recovery and removal | met | met | `make signoff`, ada275e |
| Retimed samples | at least 198 MS/s (locked goal) | 200.77 MS/s; the virus holds 205.38 in 19,700 cycles | `make signoff`, ada275e |
| Lanes | 2 to 4, nearest about 31,000 instances | 2 lanes, 27,444 cells without buffers and ties (29,941 after synthesis, with 318 clock gates), 924 spare cells added in placement | `make signoff`, ada275e |
| Synthesized size | at most 1.5 x 62,000 cells (locked ceiling) | size check passes | `make signoff`, ada275e |
| Coverage | 90% lines and branches | 99.1% of lines, 97.1% of branches | `make signoff`, ada275e |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20 | `make signoff`, ada275e |
| Latency budgets | 9 cycles from a synchronized tach edge, 7 from a timing error | 9 cycles from the synchronizer's output, 4 from a timing error | own check, ada275e (RTL only) |
| Starting utilization | 53% | 43.5% (pad-limited core, listed in pending) | placement, 59e8764 |
| Virus power | at least 1.3 x the sustained standard-cell power | 1.071 x (49.01 against 45.74 mW) on the final netlist with extracted parasitics (listed in pending) | own check, ada275e |
| Clock gating | every enabled register group | 318 gates, 92.0% of flop clock pins behind a gate | own check, ada275e |
| Scan | six chains, every flop | 1,000 or 1,001 registers in each chain, all six flushed on the final netlist; spare flops stand outside the chains | own check, ada275e |
| BIST on the final netlist | every SRAM passes, a forced fault is reported | passes with the slow and with the fast SDF at 7.30 ns (12,937 cycles), the forced fault reported against SRAM 5 at address 0x2C in both | own check, ada275e |
| Die and core | pad-limited | die 2140 x 2540 um, core 1459.68 x 1859.76 um | `make signoff`, ada275e |
| Static IR drop | 24 mV at 1.25 x virus power | 3.61 mV on VDD and 4.76 mV on VSS, so 5.95 mV at 1.25 x | `make signoff`, ada275e |
| Slew, capacitance, fanout | the libraries' limits | met | `make signoff`, ada275e |
| Clock-pin slew | 150 ps | 78.4 ps at the typical corner, worst of 6,010 pins | `make signoff`, ada275e |
| Eco stage moves | no cell carried away from its place | every cell within 10.08 um of its routed place; largest legalization move 26.64 um of a new cell, 7.68 um of a shifted one (at most 40 um) | own check eco_moves, ada275e |
| DRC, LVS, antennas | clean | clean, no net over the antenna ratio in `check_antennas` | `make signoff`, ada275e |
| TopMetal2 wide-line space (TM2.bR) | 5 um beside lines over 5 um wide | no marker on the final GDS | own check topmetal, ada275e |
| Antennas read strictly on the GDS | ratio 200, to 220 may stand | no failing marker; two gates stand at 201.0 and 200.2 | own check antenna, ada275e |
| Port-register skew | 100 ps at the ADC and detector port registers | 0.027 and 0.016 ns, slow corner | own check, ada275e |
| Spare cells | (release 1.1) | 44 groups, 704 gates and flops, 2.6% of the logic cells, every logic cell within 156.5 um of a group | placement report, d8bd686 |
| Repeatability | (release 1.1) | three builds of release 1.1 begun empty gave the same final database, DEF, GDS and netlist; not repeated since | builds of 67c5526 and 1edf0b7 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 passed); record written again with `--record`; no `--release` run | `make signoff`, ada275e |

## Use

```
make synth floorplan pdn place   # RTL to placed database under build/trc_chip
make cts groute route eco finish # clock trees, global route, detailed route, antenna and timing ECO, fill
make gds views                   # GDS with pad ring, seal ring and fill; LEF, Liberty, netlists, SPEF, SDF, SDC, pad list, scan chains
make check                       # floorplan and scan targets on a database (CHECK_ODB, default the placement)
make signoff                     # everything above, then the sign-off command, the project's own checks and their self-tests
make signoff-record              # the sign-off command on the built layout, writing its figures to runs/signoff.csv
make selftests                   # the self-tests of make signoff again, on the build that it left
make decap-report                # decap by region before the eco stage and in the final layout, against one cycle's charge
make ci                          # the CI checks: model, sign-off bench, coverage, mutants and size, placement, early sign-off, four-state simulation, mode constraints, self-tests of constraints, latency, gating, the decap refill and the eco move check
make model                       # regenerates tests/cases from the reference model
```

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
`build/` should be a link to a folder outside the checkout (for example under /var/cache), so that a clean run starts empty.
Each stage writes its database and reports under `build/trc_chip/STAGE` and reruns only when the content of its inputs or settings changes.
`make signoff` takes several hours. Global route runs on 8 threads, detailed route and the eco stage on 12, and the other stages on 4.

The project's own checks, which `make signoff` runs beside the sign-off command (ir_record and decap_report after it, since they read its results):

| Check | Script | What it holds |
|---|---|---|
| scan | `tests/scan/run.sh` | a shift simulation through all six chains of the final netlist (Icarus) |
| xprop | `tests/xprop/run.sh` | no control output unknown after reset, four-state simulation of the netlist (Icarus) |
| power | `tests/power/run.sh` | the virus draws at least 1.3 times the sustained workload's standard-cell power, final netlist with extracted parasitics |
| ports | `tests/ports/run.sh` | skew and insertion delay at the ADC, detector and SPI port registers |
| latency | `tests/latency/run.sh` | the 9-cycle and 7-cycle latency budgets on the RTL, the tach budget counted from the synchronizer's output |
| constraints | `tests/constraints/run.sh` | the delivered `func.sdc` and `bist.sdc`, read with no environment variable, hold `test_mode` and `scan_en` at 0, give every scan port a maximum delay, and read the same as with the sign-off's `SIGNOFF_MODE` set |
| bist | `tests/bist/run.sh` | BIST through the SPI port on the final netlist with the slow corner's SDF at 7.30 ns (Icarus): every SRAM passes with its read delays from the SDF, then a cell stuck at 1 in one SRAM's model is reported against that SRAM with its address; the reloaded words read back and the retimed samples after the reload are checked |
| bist_fast | `tests/bist/run.sh` | the same with the fast corner's SDF |
| gating | `tests/gating/share.sh` | the share of flop clock pins behind a clock gate, and no gate that clocks nothing |
| ir_record | `tests/ir/record.py` | drop maps, worst instances, current per supply pad and current density from the sign-off's drop analysis |
| decap_report | `make decap-report` | a report with no bar: decap cells and capacitance by region, and the charge of one cycle at the virus power |
| topmetal | `tests/topmetal/run.sh` | TopMetal2 space beside wide lines (TM2.bR: 5 um beside a line wider than 5 um over a run of more than 50 um) on the final GDS, with the kit's rule values; the kit's deck writes this rule with shielded edges and misses two wide lines side by side |
| antenna | `tests/antenna/run.sh` | the kit's antenna deck on the final GDS, with the metal and gates inside the SRAMs, made strict at run time: a driver's or diode's diffusion counts for a layer only once the metal up to that layer joins it to the gate, and no net counts as protected as a whole. A metal ratio from 200 to 220, which that reading lets stand, is listed; every other marker fails. It takes over half an hour and runs beside the sign-off command |
| eco_moves | `tests/eco_moves/run.sh` | no cell of the routed database ends more than 40 um from its place after the eco stage, and no new, resized or shifted cell moves more than 40 um in one of the stage's legalizations (eco.rpt) |
| utilization | `make check` | utilization of the core less SRAMs, halos and keep-out, the floorplan and scan targets, and no routed signal wire above Metal5 |

The bist and bist_fast checks read the slow and fast SDF files that the views stage writes.
Each has a `selftest.sh` beside it that shows it failing on bad inputs; the scan self-test also renames a spare flop, which must then be reported as a scan flop in no chain. For `make check`, `tests/floorplan/selftest.sh` damages a routed database seven ways, each of which must fail its own item: a wire inside the keep-out, a wire on TopMetal1, an unplaced cell, an SRAM turned by a quarter, two pads swapped, a flop without scan, and a spare flop renamed out of the spares. Its utilization and routing_layers items were seen to fail on wrong settings.
`make ci` runs the constraints check on `constraints/` with the placed database, and the self-tests of constraints, xprop, latency, gating, the decap refill and eco_moves, which need no routed layout, and `make signoff` runs the others after its own checks (`selftest_scan` and the like in its summary).
`make signoff` leaves `runs/signoff.csv` as it is, and its sign-off command compares the run's figures with that file. Only `make signoff-record` writes them.

Release 1.0 stays buildable from its commit: `git checkout ebd4756`, an empty `build/`, then `make signoff`. Its `make signoff` still writes `runs/signoff.csv` with `--record`, so that checkout ends with the file changed.

## Tools

| Tool | Use |
|---|---|
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, placement, clock trees, routing, fill and views |
| Verilator, Icarus Verilog | testbench, power workloads on the netlist, scan shift and four-state simulation |
| KLayout | GDS, seal ring and front-end fill |
| `signoff` | the project's sign-off, configured under [signoff/](signoff/) with its open items |
| Python 3 with NumPy | reference model and test-case generator |

The IHP SG13G2 PDK is read from `$PDK_ROOT` and OpenROAD-flow-scripts' platform files from `$FLOW_HOME`; nothing of either is copied into this repository.
