# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top routed, run r3](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers (`doc/interface.rst`), and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The RTL is frozen at commit c54dcb0. Run r3 (flow of commit 913db83) takes it through placement, scan stitching, the scripted clock tree, routing and GDS, and meets setup (+0.145 ns at ss) and hold (+0.017 ns at ff) in both modes at all three corners on extracted parasitics, with the port registers and clock-pin slew within their limits. Its route still has 17,472 router markers and 810 antenna nets, and the scan enable's slew is over the limit, so sign-off leaves routing, antenna and electrical open; DRC, LVS and the function checks were not run on r3. Every item that fails stands in `signoff/pending` with its figure, and the runs behind each figure are in `runs/`. `dlp_top` is one flat level, so flat timing across a hierarchy does not apply.

`make signoff` was run from a clean checkout of commit 7d54fc7 as run r2: it rebuilt r1's layout exactly and ended `SIGNOFF OPEN` with 23 checks passing, in 9,657 s (161 minutes) on 8 threads: 6,212 s for the layout, 3,030 s for the sign-off run and 415 s for the project's checks. Two of those checks failed in r2: the floorplan check, which counted the fill cells, and the hub report, on a miss that is listed. The check now leaves fill out, and `scripts/signoff.sh` counts a listed miss as open. The flow changes since then (wider channels, the clock tree's balancing, the spare placement, the ECO stage) have not run through `make signoff` from a clean checkout. The ECO stage (`make eco`) is not on the way to GDS yet: on r1's route its detailed route stopped with DRT-1231. The B step has not started.

RTL freeze: commit c54dcb0 at 4 lanes, 52,342 cells and 556,746 um2 of cells after scan replacement (run s1), 60,431 cells as placed. At 46% utilization (cells, taps and the nine SRAMs over the core) and 1.4:1 that gives a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (7.05 mm2), which the floorplan script derives from the synthesized area. Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | WNS +0.145 ns routed and extracted (r2 on the first floorplan: -0.734 ns) | r3, 913db83 |
| Hold at ss, tt and ff | >= 0 | +0.266, +0.065 and +0.017 ns routed (r2: -0.090, -0.124 and -0.086 ns) | r3, 913db83 |
| Register-port clock, 25 MHz | WNS >= 0 | +15.914 ns after placement | p8, f2bc55c |
| Scan shift at 20 MHz | WNS >= 0 | setup +1.916 ns, hold +0.017 ns at the worst corner | r3, 913db83 |
| Core insertion delay | <= 3.5 ns at ss (plan 3.0) | 3.806 ns max, 2.998 ns mean after the clock tree (placement parasitics); mean 3.020 ns when routed; port registers within 0.471 ns of it | r3, 913db83 |
| AXI4 input and output budget | 6.3 ns | slack +2.703 and +3.491 ns after placement | p8, f2bc55c |
| Rasterizer input and output budget | 4.6 ns | slack +0.556 and +3.361 ns after placement | p8, f2bc55c |
| Register-port budget | 20 ns | slack +15.914 ns after placement | p8, f2bc55c |
| Outline and utilization | about 1.4:1 at 46% | 1.399:1 at 46% (48.6% as routed) | r3, 913db83 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | p8, f2bc55c |
| Routing layers | met1 to met5 | met1 to met5; 17,472 router markers and 810 antenna nets (r3); 6,224 DRC markers and 757 LVS shorts (r2, 7d54fc7) | r3, 913db83 |
| Static IR drop | <= 3% per rail | 1.00% at 200.4 mW | r3, 913db83 |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 2.63% (199 groups), every cell within 146 um after the clock tree (r3: three cells that the tree added at 151 to 160 um) | p15, cb1936e |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 2.927 ns; 35 free-map pins up to 4.820 ns (r2: 2.362 ns; 73 pins up to 5.162 ns) | r3, 913db83 |
| Scan chains | 8, stitched by placement, each shifting | 7 x 1,585 core_clk flops and 137 reg_clk flops, all shift on the final netlist | r1, f2bc55c |
| Triangle rate | <= 4.0 cycles a triangle | 4.0 | f3, f2bc55c |
| Append rate | >= 4.0 a cycle, 8 lanes | 8.0 | f3, f2bc55c |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f3, f2bc55c |
| Coverage | 90% of lines and of branches | 100% and 100% | f3, f2bc55c |
| Size as placed | about 37,000 cells | 67,616 cells, 740,226 um2 | p8, f2bc55c |
| B step (metal-only) | both steppings signed off | not started | |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang, Verilator, KLayout, and rumur for `make model`, as installed on the build machine, with the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants on the RTL, the four-state check after reset, synthesis and global placement, the early sign-off run on the placed database, and the floorplan check |
| `make signoff` | The whole flow from the committed files to GDS in `build/flow/`, the full sign-off run, and the project's own checks (clock report at each corner, scan shift on the final netlist, four-state check, floorplan and hub reports), each with its bad input |
| `make bench` | Testbench runs on the RTL |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make final`, `make gds` | Flow stages, each writing its database to `build/flow/` (another folder with `FLOW_DIR=build/NAME`) |
| `make groute-probe` | A global route of the tree stage's database with capacity held back and no overflow limit, to compare placements; it counts the overflow outside the SRAMs |
| `make eco` | Setup, hold, slew and capacitance repair on the routed database, on its own extraction (not yet on the way to GDS: its route stopped with DRT-1231 on r1) |
| `PLACE_DENSITY=D` | Target density of global placement (default 0.5; run p11 tried 0.4) |
| `make model` | The two Murphi models of the tile-list protocol (outside CI) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.
