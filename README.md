# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top placed, run m2 (lanes green along the gap between the bank rows)](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers in both steppings (`doc/interface.rst`), the notes for chip integration (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The lane count was set by size to 4 (run s1), and the RTL is frozen again at commit c54dcb0. Its first layout, run m2, goes through placement, scan stitching with a scan-enable tree and buffered SRAM read outputs, and a scripted clock tree that meets the insertion-delay limit on placement parasitics (3.223 ns at ss). Its detailed route (m2r) reached no router marker after 15 rounds, but the 7,215 antenna diodes added after it left the reroute at 6,684 markers after eight rounds. Run m3 places the diodes at global route instead, and its detailed route reached no marker after 17 rounds with 309 antenna nets left, whose repair had not finished at the end of the session, so the ECO stage, GDS and the sign-off run of the 4-lane build have not run yet. The B step's RTL and model patches, specification and sign-off configuration are in place, but no B step has been made from a routed 4-lane database. Every miss stands in `signoff/pending` with its figure and run.

`make signoff` was last run from a clean checkout as run r2 (commit 7d54fc7, 8 lanes), in 161 minutes, and ended `SIGNOFF OPEN`. The flow has changed much since then and has not run through `make signoff` from a clean checkout. CI (`make ci`) passed from a clean clone at commit 9b480de in 1,107 s (run c7).

RTL freeze: commit c54dcb0 at 4 lanes, 52,342 cells and 556,746 um2 of cells after scan replacement (run s1), 60,431 cells as placed. At 46% utilization (cells, taps and the nine SRAMs over the core) and 1.4:1 that gives a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (7.05 mm2), which the floorplan script derives from the synthesized area. Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | +0.072 ns after the clock tree (placement parasitics), -1.774 ns on the global route's wires before repair; not yet routed and extracted | m2, f7fe21a |
| Hold at ss, tt and ff | >= 0 | +0.050 ns at ff after the clock tree, -0.408 ns at ss on the global route's wires | m2, f7fe21a |
| Core insertion delay | <= 3.5 ns at ss (plan 3.0) | 3.223 ns max, 2.909 ns mean after the clock tree (placement parasitics); 4.713 ns on the global route's wires | m2, f7fe21a |
| Clock-pin slew | <= 150 ps | 149.1 ps at ss after the clock tree | m2, f7fe21a |
| Port budgets, register-port clock | as in the specification | 8-lane figures only (p8, r3); not yet measured on the 4-lane layout | |
| Outline and utilization | about 1.4:1 at 46%, die at most 7,150,000 um2 | 3,133 x 2,249 um (7,046,117 um2), 1.397:1 at 46% | m2, c54dcb0 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | c5, 4eec2d8 |
| Routing layers | met1 to met5, no marker | 0 router markers after 15 rounds (2,636 s), before the antenna diodes; 6,684 after eight rounds of the reroute around them | m2r, 1dbd70e |
| Antennas | none | 957 nets after the first route (m2r); with 4,237 diodes placed at global route, 309 after the route of m3 | m2r, 1dbd70e; m3, 4fac085 |
| Static IR drop | <= 3% per rail | 1.00% at 200.4 mW on the 8-lane layout; not yet measured at 4 lanes | r3, 913db83 |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 214 groups, 21,688 um2 (3.1%) in m2; every placed cell within 150 um by the floorplan check of c5 | m2, f7fe21a; c5, 4eec2d8 |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 3.043 ns (10 of 84 over), 4.902 ns (51 over) after the clock tree | m2, f7fe21a |
| Lane clock gates' clock ahead of the mean arrival | <= 1.0 ns (B-step budget) | 0.568 to 1.033 ns after the clock tree | m2, f7fe21a |
| Scan chains | 8, each shifting | 7 x 1,480 or 1,481 core_clk flops and 137 reg_clk flops; shift not yet simulated on the 4-lane netlist | m2, f7fe21a |
| Triangle rate | <= 4.0 cycles a triangle | 4.000 | f4, 24500e7 |
| Append rate | >= 4.0 a cycle | 4.000 at 4 lanes (8.000 at 8 lanes) | f4, 24500e7 |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f4, 24500e7 |
| Coverage and mutants | 90% of lines and of branches | 99.8% and 99.8%, 30 of 30 mutants caught | f4, 24500e7 |
| Size as placed | about 37,000 cells | 60,684 cells, 691,240 um2 | m2, f7fe21a |
| B step (metal-only) | both steppings signed off | patches, specification and configuration only; not built | |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang, Verilator, KLayout, and rumur for `make model`, as installed on the build machine, with the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants on the RTL, a short testbench run at 8 lanes, the four-state check after reset, synthesis and placement, the street-copy check of the synthesized netlist, the early sign-off run on the placed database, and the floorplan check, each check with its bad input |
| `make signoff` | The whole flow from the committed files to GDS in `build/flow/`, the full sign-off run, and the project's own checks (clock report at each corner, scan shift on the final netlist, four-state check, floorplan and hub reports), each with its bad input |
| `make bench`, `make bench-lanes8`, `make function` | Testbench runs on the RTL at 4 lanes, at 8 lanes, and with coverage and mutants |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | Flow stages, each writing its database to `build/flow/` (another folder with `FLOW_DIR=build/NAME`). A stage runs again when the content of one of its inputs changes |
| `GROUTE_REPAIR=1` | Repair slew, hold and antennas at global route as well (off by default: 100 minutes and GRT-0232 on m2) |
| `make groute-probe` | A global route of the tree stage's database with capacity held back and no overflow limit, to compare placements |
| `make hub-report` | The stall hub to every stall endpoint, against the B step's budget |
| `make views`, `make views-bad` | Hand-off views from the final database and their check |
| `make b-sources` | The B step's sources: a copy of the RTL, model and testbench with the patches of `eco/` applied, in `build/b/src` |
| `make compare-base B_GDS=PATH`, `make compare-base-bad` | Every layer through li1 of the two steppings' GDS files, by XOR |
| `PLACE_DENSITY=D` | Target density of global placement (default 0.5; run p17 tried 0.3) |
| `make model` | The two Murphi models of the tile-list protocol (outside CI) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.
