# trc_chip

trc_chip is the eight-track timing-recovery chip of a serpentine tape drive, built in IHP SG13G2.
It takes two 6-bit ADC samples per 100 MHz `adc_clk` cycle, recovers symbol timing on every track with an interpolator, a Mueller-Muller detector and a PI loop per track and a shared velocity loop, swaps each wrap's loop state in ten SRAM macros at every turnaround, and sends retimed samples to the detector chip on an 18-bit bus with a forwarded 68.5 MHz clock.
The core runs at 137 MHz (7.30 ns) with two timing lanes, inside a 71-pad ring.

![Final layout of the gated RTL after the eco stage and fill (route of commit e7d828c, eco to views with the flow of commit 47cee25)](doc/final.png)

The specification is the plan with its interface specification, and the design review and the integration notes stand beside them in [doc/](doc/).
The table of runs and the run records are in [runs/](runs/).

## Status

The design is **not signed off**.
The RTL was frozen again at commit ab57ab8, after a review of the first full sign-off: 318 clock gates on every enabled register group, BIST collars that register the controller's broadcast beside each SRAM, a reset copy for each unit, a registered SRAM done flag, and each lane with its own frequency word.
It passes its testbench, coverage and mutant bars (CI run of commit b44e158).
The outline is fixed at the pad-limited minimum: die 2140 x 2540 um, core 1459.68 x 1859.76 um.
The flow has run from RTL to a GDS with pad ring, seal ring and fill, and the sign-off command has run on it in full, but only for the ungated RTL of commit 84ab7fa and its dirty detailed route (run record "First full sign-off").
The gated RTL has been routed in detail with no router marker left (commit e7d828c, 8 iterations in 59 minutes), from a global route whose timing was not yet met (run record "Clock gating through global route"); no GDS or sign-off of it has been made.
Since that sign-off the grid lost its TopMetal and slit faults, the GDS gained Metal1 and Metal2 fill to the kit's density (run record "Grid and fill"), every supply pad carries a pin for the drop analysis, and a scripted eco stage on the routed database runs the antenna rounds and timing repair.
Known misses stand in the pending list under [signoff/](signoff/), each with its figure.
Every figure below names the commit and run that made it; figures before detailed routing rest on estimated parasitics.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns), slow corner 1.08 V 125 C | gated RTL: setup WNS -1.29 ns, TNS -170.6 ns after repair at global route (estimated parasitics); ungated RTL: -3.15 ns on its dirty routing (sign-off, extracted) | `make groute`, commit b09adcd; `signoff run`, commit 84ab7fa |
| Hold | 50 ps at the fast corner | gated RTL: WNS -0.58 ns after repair at global route (estimated parasitics); ungated RTL: -0.09 ns, 38 endpoints (sign-off, extracted) | `make groute`, commit b09adcd; `signoff run`, commit 84ab7fa |
| Retimed samples | at least 198 MS/s (locked goal) | 200.81 MS/s; the virus holds 205.42 | `make function` in CI, commit b44e158 |
| Lanes | 2 to 4, nearest about 31,000 instances | 2 lanes, 26,061 cells without buffers and ties (28,429 in all, with 318 clock gates) | `make synth`, commit ab57ab8 |
| Synthesized size | at most 1.5 x 62,000 cells (locked ceiling) | 26,061 cells, size check passes | `make size` in CI, commit b44e158 |
| Coverage | 90% lines and branches | 99.1% of lines, 97.1% of branches | `make function` in CI, commit b44e158 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `make function` in CI, commit b44e158 |
| Latency budgets | 9 cycles from a tach edge, 7 from a timing error | 9 and 4 cycles | `tests/latency`, commit b91fba5 |
| Starting utilization | 53% | 41.1% (pad-limited core, listed in pending) | `make check` in CI, commit b44e158 |
| Virus power | at least 1.3 x the sustained standard-cell power | 1.039 x (37.24 against 35.85 mW) on the gated netlist after the clock tree, without parasitics, an estimate (listed in pending) | `tests/power` with the virus of commit b51e94d on the clock-tree netlist of commit 7e76c69 |
| Scan | six chains, every flop | 1,000 to 1,001 flops in each chain | `make check` in CI, commit b44e158 |
| Die and core | pad-limited | die 2140 x 2540 um, core 1459.68 x 1859.76 um | `make floorplan` |
| Static IR drop | 24 mV at 1.25 x virus power | 17.7 mV on VSS and 14.2 mV on VDD at the virus power of 80.4 mW, so 22.1 mV at 1.25 x | `signoff run`, commit 84ab7fa |
| Timing in every mode, DRC, LVS | signed off | SIGNOFF FAIL: 19 checks pass; gatesim, crossings, routing, antenna, drc, lvs, slack, clocks, electrical and sdc fail (pending list) | `signoff run`, commit 84ab7fa |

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
`make signoff` takes several hours; the routing stages run on 8 threads and the others on 4.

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
