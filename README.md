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
One sign-off finding changed it since: the reset copies now follow the synchronizer's second stage (commit 1141e16, the freeze commit now).
It passes its testbench, coverage and mutant bars (CI run of commit 727895a; mutants 26 of 30 and 20 of 20 on commit 771df17).
The outline is fixed at the pad-limited minimum: die 2140 x 2540 um, core 1459.68 x 1859.76 um.
The gated RTL has been taken from RTL to a GDS with pad ring, seal ring and fill on a route with no router marker (route of commit e7d828c, eco stage to views with the flow of commit 47cee25), and the sign-off command has run on it in full (run record "Sign-off of the gated RTL").
It ended in SIGNOFF FAIL with 18 checks passing, among them equivalence, LVS, routing, the SDC, the static IR drop (6.1 mV at 1.25 times the virus power against 24 mV) and the grid, while setup (-1.52 ns), recovery, clock-pin slew, slew and capacitance, one reset synchronizer, 39 antenna nets and the virus case of the gate-level bench stay open. Its DRC faults were all in the GDS script's fill squares, and the kit's deck passes on the GDS written again with the fixed script (commit 0cf72ca).
Since then synthesis keeps the adders as carry trees, every repair aims at 1.0 ns of slew and the clock trunk has a buffer every 200 um (commit 7574bad), which took the TNS of the detailed route from -191 to -144 ns before any ECO, and the fill squares sit on the drawing grid (commit 0cf72ca); that route has not been through the sign-off yet (run record "Adder mapping, repair targets and clock-tree spacing").
Known misses stand in the pending list under [signoff/](signoff/), each with its figure.
Every figure below names the commit and run that made it; figures before detailed routing rest on estimated parasitics.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns), slow corner 1.08 V 125 C | setup WNS -1.52 ns, 397 endpoints, 140.9 ns in all (sign-off, extracted); the route of commit 7574bad reads -1.75 ns and TNS -144.3 ns extracted before its eco stage | `make signoff`, commit 47cee25; extraction of the route of commit 7574bad |
| Hold | 50 ps at the fast corner | met at the fast corner; det_data output hold -0.13 ns at the slow corner (sign-off, extracted) | `make signoff`, commit 47cee25 |
| Retimed samples | at least 198 MS/s (locked goal) | 200.81 MS/s; the virus holds 205.41 | `make signoff`, commit 47cee25 |
| Lanes | 2 to 4, nearest about 31,000 instances | 2 lanes, 27,447 cells without buffers and ties (29,986 in all, with 318 clock gates) | `make synth`, commit 7574bad |
| Synthesized size | at most 1.5 x 62,000 cells (locked ceiling) | size check passes | `make signoff`, commit 47cee25 |
| Coverage | 90% lines and branches | 99.1% of lines, 97.1% of branches | `make function` in CI, commit b44e158 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `signoff run --only mutants`, commit 771df17 |
| Latency budgets | 9 cycles from a tach edge, 7 from a timing error | 9 and 4 cycles | `tests/latency`, commit b91fba5 |
| Starting utilization | 53% | 42.7% (pad-limited core, listed in pending) | `make place`, commit 7574bad |
| Virus power | at least 1.3 x the sustained standard-cell power | 1.051 x (48.25 against 45.92 mW) on the final netlist with extracted parasitics (listed in pending) | `tests/power`, commit 47cee25 |
| Scan | six chains, every flop | 1,000 or 1,001 registers in each chain, all six flushed on the final netlist | `make signoff`, commit 47cee25 |
| Die and core | pad-limited | die 2140 x 2540 um, core 1459.68 x 1859.76 um | `make floorplan` |
| Static IR drop | 24 mV at 1.25 x virus power | 4.88 mV on VDD and 3.90 mV on VSS, so 6.10 mV at 1.25 x | `make signoff`, commit 47cee25 |
| Timing in every mode, DRC, LVS | signed off | SIGNOFF FAIL: 18 checks pass; slack, electrical, clocks, crossings, antenna, gatesim and drc open (pending list); drc passes on the same database with the fill of commit 0cf72ca | `make signoff`, commit 47cee25; `signoff run --only drc` on the GDS of commit 0cf72ca's script |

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
