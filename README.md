# Walrus-TWE

Walrus-TWE is the tree-walk engine of a search-ranking inference accelerator.
It scores documents against a boosted ranking forest in ASAP7 at 1.0 GHz.
Four identical walker partitions (`twe_walker`, instances `u_walker0` to
`u_walker3`) each hold a quarter of the trees in eight 256x64 node banks and
walk them for 16 resident documents, whose features sit in two 256x64 banks.
The top (`twe_top`) takes documents and forests on a 64-bit AXI4-Stream,
stages documents in two 256x128 memories, sums the four partial sums in a
256x32 table and returns tagged 32-bit scores in document order. A
request/acknowledge register port on its own clock controls the engine and
its March memory test. The block has 43 SRAM macros.

<img src="runs/twe_top_routed.png" width="520" alt="twe_top routed, with the band of the top's logic on the west edge and the four walkers">

Both levels are signed off on the build of `runs/closure_3.rst`: `make
signoff`, run from a fresh clone of commit `11233bb` and completed in a
second pass at commit `f626450` (the same stage inputs), ended `16 passed,
0 failed`, with `SIGNOFF PASS twe_walker: 29 passed` and `SIGNOFF PASS
twe_top: 30 passed`. The stage inputs of this commit are those of that
build. The clock check judges insertion delay at every clock sink, the 43
SRAM clock pins included: the latest sink is an SRAM clock pin of walker 3
at 558.7 ps, against 595 ps. The floorplan check holds the final top to its
outline, channels, pin edges, clock corner, macros and layers, and the
walker to its own figures and scan chains, both in `make signoff` (design
review cases 37 and 38). Each walker SRAM clock pin has a leaf buffer of its
own (`runs/walker_cts_2.rst`). The figures below are from that build unless
a row names another run.

Open, with its figure in `signoff/pending`: the top's 3,854 hold buffers,
four in five on scan links, and its 880 clock delay buffers. Three attempts
did not close them (`runs/top_cts_4.rst`, `runs/top_cts_5.rst`): the best, a
clock step that delays whole early branches and orders the scan links by
the clock tree, built a top with 1,269 hold and 78 delay buffers and 3,416
fewer cells, but missed hold by 5.2 ps on one new scan link and block skew
by 10.6 ps, and was taken back.
Release 1.0 is commit
`25d7f66`, on the build of `runs/closure_2.rst`, whose walker hung its SRAM
clock pins on shared leaves: `signoff run --release` gave `SIGNOFF PASS` at
both levels, and `make views views-check` wrote and read back the hand-off
views (`runs/release_1_0.rst`). No release run has been made, and no
hand-off views written, on the build of `runs/closure_3.rst`.
`runs/README.rst` records the runs. The RTL is frozen at commit `4469ed9`
(`runs/rtl_freeze.rst`).

## Targets and results

SS, 0.63 V, 100 C with 5% OCV, 10% on the typical-only SRAM views, so every
slack below is an estimate. Clocks are ideal until the clock tree is built.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, walker, setup WNS, routed | 1.0 GHz | +20.1 ps | `runs/closure_3.rst`, sign-off |
| Hold, walker, routed | 0 ps | +11.1 ps | same run |
| History: walker setup WNS after placement | 1.0 GHz | +1.3 ps (ideal clocks) | `runs/walker_place_2.rst` |
| Core clock, top, setup WNS, routed | 1.0 GHz | +36.5 ps after the supply and timing ECOs (-27.7 ps in the flow's report before them) | `runs/closure_3.rst`, sign-off |
| Hold, top, routed | 0 ps | +3.8 ps at FF, +4.7 ps at SS | same run |
| Data slew, top | 320 ps | no pin over, worst 274.7 ps | `runs/closure_3.rst`, sign-off's electrical check |
| Clock pin slew, top | 60 ps at TT | 38.3 ps top, 51.1 ps walker | same run |
| Flat timing of the hierarchy | 0 ps | setup +20.1 ps at SS, hold +3.7 ps at FF, every mode | `runs/closure_3.rst`, `make flat-timing` |
| History: top setup and hold, routed | 1.0 GHz | +20.5 ps; -3.0 ps hold in shift; then -37.9 ps and -20.2 ps | `runs/top_route_2.rst`, `runs/top_route_3.rst` |
| History: hold at FF after placement | 0 ps | +1.1 ps walker, +1.4 ps top (ideal clocks) | same runs |
| Throughput, 256 trees of mean depth 4 | 256 cycles per document | 255.81 | bench `+test=workload` |
| Throughput, forest testing one feature bank | 256 | 255.62 | bench `+test=bank0` |
| Walk loop, issue to the same thread's next issue | 7 cycles | 6 | bench `+test=loop` |
| Walker cells at synthesis (THREADS = 8) | about 27,000 | 28,951 | `runs/walker_threads.rst` |
| Top cells of its own at synthesis | about 18,000 | 19,594 | `runs/top_place_3.rst` |
| Walker utilization | 54% | 53.9% | `runs/walker_outline.rst` |
| Walker outline | 1.4:1 | 176.526 x 126.09 um, 1.400:1 | `runs/walker_outline.rst` |
| Block outline | 1.6:1 | 424.224 x 265.14 um, 1.600:1 | `runs/top_floorplan.rst`; `make check-floorplan-top` on the final top of `runs/closure_3.rst` |
| Channels between partitions | 12 um | 11.988 um and 11.832 um | same |
| SLVT share | 25% | 3.23% walker, 2.62% top, 3.14% block | `runs/closure_3.rst`, `make slvt-share` |
| Insertion delay, every clock sink | 595 ps | 558.7 ps, at an SRAM clock pin of walker 3, 3.8 ps after the latest register (554.9 ps); SRAM clock pins stand +9.0 to +21.3 ps (walkers) and +9.8 to +18.9 ps (top) from the registers beside them | `runs/closure_3.rst`, `make clock-tree` |
| Skew | 80 ps per partition, 100 ps block | 48.4 ps in each walker; 97.0 ps across the block | `runs/closure_3.rst`, `make clock-tree` |
| Static IR drop at virus power, walker share | 0.6% per rail | 0.440% VDD, 0.450% VSS, worst at two SRAM clock buffers | `runs/closure_3.rst`, sign-off |
| Static IR drop at virus power, top share | 1.8% per rail | 0.853% VDD, 0.731% VSS with the supply ECO (1.489%, 1.007% without it in `runs/closure_1.rst`); no hot spot | `runs/closure_3.rst`, sign-off; `runs/top_ir_2.rst` |
| Static IR drop of the block at 1.25 times virus power | 3% per rail | 1.615% VDD, 1.477% VSS, summed worst points | `runs/closure_3.rst`, `make ir-hotspots` |
| Power, virus run (estimate) | none | 23.49 mW walker, 102.91 mW block | `runs/closure_3.rst`, sign-off power checks |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `runs/bench_mutants.rst`, twe_top |
| RTL coverage | 90% of lines and branches | 100% lines, 99.52% branches | `runs/bench_mutants.rst`, twe_top |

## Using the repository

Every result is rebuilt from committed files with `make`. The sign-off tool
is the installed `signoff` command, which the project needs and does not
contain; only `SIGNOFF PASS` from it is sign-off. Its configurations are
`signoff/twe_walker.toml` and `signoff/twe_top.toml`, with the locked limits
beside them.

| Command | What it does |
|---|---|
| `make ci` | the integration checks (`.ci/run` calls it) |
| `make model-check`, `make cases-check` | the reference model's checks, and the committed bench cases against their generator |
| `make tb-run` | the twelve bench runs in Verilator |
| `make walker-place`, `make top-place` | each level through placement |
| `make ci-walker` | the walker through global placement with its constraint, supply and floorplan checks |
| `make check-floorplan` | the walker's floorplan and scan chains on its placed database |
| `make check-floorplan-top`, `make check-floorplan-top-settings` | the top's outline, channels, pin edges, clock corner, macros and layers on its final database, and its settings and pin script without one (CI) |
| `make scripts` | the project's own checks beside the sign-off command |
| `make ir-hotspots`, `make ir-maps` | hot spots and drop maps of each level from its last sign-off run (`IR_AFTER` adds a second set on the same scale) |
| `make views`, `make views-check` | the hand-off views of each level in `build/handoff`, and their read-back check |
| `make top-hold-estimate` | the flow's hold estimate of the routed top against the last sign-off run |
| `make top-ir` | the supply ECO on the routed top: added M8 and M9 straps and their vias, then a database and GDS |
| `make top-eco` | the timing ECO after the supply ECO: sign-off's timing of that top, then setup, slew, detour, SRAM clock and hold repair, a new route, and the final database and GDS |
| `make strap-spacing` | the spacing of every facing pair of supply straps on M8 and M9 of the final top, against 1 um |
| `make ir-trial` | a candidate grid script built again on a copy of a routed level, judged by sign-off's power and ir checks alone |
| `make top-buffer-report` | the top's hold and clock delay buffers, grouped by what they join |
| `make signoff` | every level to GDS, the sign-off command at each level, then the project's scripts (hours) |

The tools are those installed on the machine: Yosys with its slang front end,
OpenROAD and its flow scripts with the ASAP7 platform, Verilator, Icarus
Verilog, OpenSTA, KLayout and docutils.

## Documents

* `doc/specification.rst`: the design, floorplan, clocking, power and budgets
* `doc/interface.rst`: ports, packets, registers and resets
* `doc/design_review.rst`: faults found in the plan and what covers each
* `doc/integration.rst`: the hand-off to chip integration: outline, pins,
  supply, clock, port budgets, resets, programming, scan, the virus
  testbench, the views and the open items

The hand-off set is made from committed files: `make views` writes each
level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
each mode to `build/handoff/LEVEL/` with a manifest; the virus testbench is
`tb/twe_tb.sv` (`make tb-virus`); the drop maps are `runs/ir_*.png`.
* `runs/README.rst`: the table of runs and their records
