# trc_chip

trc_chip is the eight-track timing-recovery chip of a serpentine tape drive, built in IHP SG13G2.
It takes two 6-bit ADC samples per 100 MHz `adc_clk` cycle, recovers symbol timing on every track with an interpolator, a Mueller-Muller detector and a PI loop per track and a shared velocity loop, swaps each wrap's loop state in ten SRAM macros at every turnaround, and sends retimed samples to the detector chip on an 18-bit bus with a forwarded 68.5 MHz clock.
The core runs at 137 MHz (7.30 ns) with two timing lanes, inside a 71-pad ring.

![Final layout after the eco stage and fill (make signoff, commit ad4d50f)](doc/final.png)

The specification is the plan with its interface specification, and the design review and the integration notes stand beside them in [doc/](doc/).
The table of runs and the run records are in [runs/](runs/).

## Status

The design is **not signed off**.
The RTL was frozen again at commit ab57ab8, after a review of the first full sign-off: 318 clock gates on every enabled register group, BIST collars that register the controller's broadcast beside each SRAM, a reset copy for each unit, a registered SRAM done flag, and each lane with its own frequency word.
One sign-off finding changed it since: the reset copies now follow the synchronizer's second stage (commit 1141e16, the freeze commit now).
It passes its testbench, coverage and mutant bars in the sign-off below.
The outline is fixed at the pad-limited minimum: die 2140 x 2540 um, core 1459.68 x 1859.76 um.

`make signoff` ran on a build that began empty on a checkout of commit ab27613 and ran synthesis through detailed routing there; the eco stage, fill, the GDS with pad ring, seal ring and fill, the views, the sign-off command and the own checks ran on commit ad4d50f, whose inputs to the earlier stages are the same (run record "Sign-off with the clock repair and the scaled eco").
Synthesis and placement gave the netlist and database of commit d35277f byte for byte.
The sign-off command passes setup and hold in every mode and corner (setup WNS +0.059 ns at the slow corner, hold +0.064 ns at the fast one), DRC, LVS, routing, crossings, the gate-level bench from random starts, equivalence, the grid and the static IR drop (5.09 mV at 1.25 times the virus power against 24 mV), among the 24 checks that pass.
Open in the pending list: three SRAM data pins over the slew limit (0.770 ns against 0.595 ns at worst), clock-pin slew up to 337.5 ps against 150 ps (29 of 6,016 pins), and two nets over the antenna ratio (248.5 against 200).
Of the own checks, the power ratio fails (1.069 against 1.3) and the port-register skew fails (0.40 ns against 0.10 ns at the ADC and detector port registers, from the clock-tree stage's new slew buffers); the others pass.
With the pending rows of that commit the sign-off command ended in SIGNOFF FAIL (24 passed; failed: antenna, which had no row, and slack, whose row had nothing left under it; open: clocks, electrical). With the rows of commit c436a0d, a run of the slack, antenna, electrical and clocks checks alone on the same build ended in SIGNOFF PARTIAL (1 passed; open: antenna, clocks, electrical). The full run with those rows and `--release` were not run on this build; with rows still pending, `--release` cannot pass.
Release 1.0 is therefore not made ([CHANGELOG.md](CHANGELOG.md)).

The flow has changed since that run, to close the open items: from commit 663375a the global-route stage buffers slow clock pins on its own estimates and leaves the port registers to the tree builder, and the eco stage sizes up weak drivers, buffers the pins of nets that a diode does not clear, and routes the nets of the router's markers again (commit 3d5ca11).
On a build begun empty at commit 63b4200, with the eco stage on commit 3d5ca11, global route reached no overflow with a worst clock-pin slew of 0.161 ns (slow, estimated, at a port register), but the eco stage failed with 1 router marker (a Metal5 short) beside the south-east corner of state bank 0 (run record "Clock slew at global route and the eco at state bank 0's corner").
So `make signoff` on this commit stops at the eco stage, and the GDS, views and figures below are those of commit ad4d50f.
Known misses stand in the pending list under [signoff/](signoff/), each with its figure.
Every figure below names the commit and run that made it; figures before detailed routing rest on estimated parasitics.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns), slow corner 1.08 V 125 C | setup WNS +0.059 ns in func and bist (sign-off, extracted) | `make signoff`, commit ad4d50f |
| Hold | 50 ps at the fast corner | +0.064 ns fast, every mode | `make signoff`, commit ad4d50f |
| Recovery and removal | met | met, recovery +0.58 ns | `make signoff`, commit ad4d50f |
| Retimed samples | at least 198 MS/s (locked goal) | 200.77 MS/s; the virus holds 205.38 in 19,700 cycles | `make signoff`, commit ad4d50f |
| Lanes | 2 to 4, nearest about 31,000 instances | 2 lanes, 27,466 cells without buffers and ties (29,968 in all, with 318 clock gates) | `make signoff`, commit ad4d50f |
| Synthesized size | at most 1.5 x 62,000 cells (locked ceiling) | size check passes | `make signoff`, commit ad4d50f |
| Coverage | 90% lines and branches | coverage check passes (99.1% of lines, 97.1% of branches on commit d35277f, same RTL) | `make signoff`, commit ad4d50f |
| Mutants | 26 of 30, 14 of 20 in control | mutants check passes (26 of 30 and 20 of 20 on commit d35277f, same RTL and bench) | `make signoff`, commit ad4d50f |
| Latency budgets | 9 cycles from a tach edge, 7 from a timing error | 9 and 4 cycles | own check on commit ad4d50f (side by side with `make signoff`) |
| Starting utilization | 53% | 42.5% (pad-limited core, listed in pending) | `make signoff`, commit ad4d50f |
| Virus power | at least 1.3 x the sustained standard-cell power | 1.069 x (50.15 against 46.93 mW) on the final netlist with extracted parasitics (listed in pending) | own check on commit ad4d50f |
| Clock gating | every enabled register group | 318 gates, 92.0% of flop clock pins behind a gate | own check on commit ad4d50f |
| Scan | six chains, every flop | 1,000 or 1,001 registers in each chain, all six flushed on the final netlist | own check on commit ad4d50f |
| BIST on the final netlist | every SRAM passes, a forced fault is reported | passes with the slow SDF at 7.30 ns (463 s, 12,937 cycles), fault reported against its SRAM (532 s) | own check on commit ad4d50f |
| Die and core | pad-limited | die 2140 x 2540 um, core 1459.68 x 1859.76 um | `make signoff`, commit ad4d50f |
| Static IR drop | 24 mV at 1.25 x virus power | 3.77 mV on VDD and 4.07 mV on VSS, so 5.09 mV at 1.25 x | `make signoff`, commit ad4d50f |
| Slew, capacitance, fanout | the libraries' limits | 3 slew misses at state bank 2's data pins (0.770 ns against 0.595 ns), capacitance and fanout met (listed in pending) | `make signoff`, commit ad4d50f |
| Clock-pin slew | 150 ps | 337.5 ps, 29 of 6,016 pins over (listed in pending) | `make signoff`, commit ad4d50f |
| DRC, LVS, antennas | clean | DRC and LVS clean; 2 nets over the antenna ratio (248.5 against 200, listed in pending) | `make signoff`, commit ad4d50f |
| Port-register skew | 100 ps at the ADC and detector port registers | 0.40 ns at both groups, slow corner (listed in pending) | own check on commit ad4d50f |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL with the rows of commit ad4d50f (24 passed; failed: antenna, slack on a stale row; open: clocks, electrical) | `make signoff`, commit ad4d50f |

## Use

```
make synth floorplan pdn place   # RTL to placed database under build/trc_chip
make cts groute route eco finish # clock trees, global route, detailed route, antenna and timing ECO, fill
make gds views                   # GDS with pad ring, seal ring and fill; LEF, Liberty, netlists, SPEF, SDF, SDC, pad list, scan chains
make check                       # floorplan and scan targets on a database (CHECK_ODB, default the placement)
make signoff                     # everything above, then the sign-off command and the project's own checks
make ci                          # the CI checks: model, sign-off bench, coverage, mutants and size, placement, early sign-off, four-state simulation
make model                       # regenerates tests/cases from the reference model
```

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
`build/` should be a link to a folder outside the checkout (for example under /var/cache), so that a clean run starts empty.
Each stage writes its database and reports under `build/trc_chip/STAGE` and reruns only when the content of its inputs or settings changes.
`make signoff` takes several hours. Global route runs on 8 threads, detailed route and the eco stage on 12, and the other stages on 4.

The project's own checks, which `make signoff` runs after the sign-off command:

| Check | Script | What it holds |
|---|---|---|
| scan | `tests/scan/run.sh` | a shift simulation through all six chains of the final netlist (Icarus) |
| xprop | `tests/xprop/run.sh` | no control output unknown after reset, four-state simulation of the netlist (Icarus) |
| power | `tests/power/run.sh` | the virus draws at least 1.3 times the sustained workload's standard-cell power, final netlist with extracted parasitics |
| ports | `tests/ports/run.sh` | skew and insertion delay at the ADC, detector and SPI port registers |
| latency | `tests/latency/run.sh` | the 9-cycle and 7-cycle latency budgets on the RTL |
| bist | `tests/bist/run.sh` | BIST through the SPI port on the final netlist with an SDF at 7.30 ns (Icarus): every SRAM passes with its read delays from the SDF, then a cell stuck at 1 in one SRAM's model is reported against that SRAM with its address; the reloaded words read back and the retimed samples after the reload are checked |
| gating | `tests/gating/share.sh` | the share of flop clock pins behind a clock gate, and no gate that clocks nothing |
| ir_record | `tests/ir/record.py` | drop maps, worst instances, current per supply pad and current density from the sign-off's drop analysis |
| utilization | `make check` | utilization of the core less SRAMs, halos and keep-out, the floorplan and scan targets, and no routed signal wire above Metal5 |

The bist check reads the slow-corner SDF that the views stage writes.
Each has a `selftest.sh` beside it that shows it failing on bad inputs. For `make check`, `tests/floorplan/selftest.sh` adds a wire inside the keep-out and one on TopMetal1 to a routed database; its other items were seen to fail on wrong settings.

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
