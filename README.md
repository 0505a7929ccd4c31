# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top routed, run m4rf (lanes green along the gap between the bank rows, SRAMs grey)](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers in both steppings (`doc/interface.rst`), the notes for chip integration (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The lane count was set by size to 4 (run s1), and the RTL is frozen again at commit c54dcb0. The latest routed database, run m4rf, ended `SIGNOFF OPEN`: function, equivalence, placement, parasitics, power, IR drop and the constraint checks pass, and routing, antennas, DRC, LVS, slack, electrical limits and clocks miss. It is m2's clock tree, routed resistance-aware with no marker in its first pass (run m4), through one round of the ECO stage, which now also repairs the route's antennas so that one route serves both, and a reroute of a trunk net that the ECO's route had left open. Setup is -0.910 ns at ss, hold -0.099 ns at ff, 1,777 pins are over the slew limit and 236 nets over the antenna ratio, because the ECO's route laid its nets anew and no repair followed it. The core clock reaches its latest register at 3.772 ns at ss against 3.5 ns. A tree that hangs the far zones on the root gives 3.438 ns on the global route's wires (run h_clk2) and is the flow's tree now, but it has not been routed in detail. A second ECO round on m4rf's database (run m4b2) met hold at every corner and brought setup to -0.376 ns, the slew misses to 1,314 and the antenna nets to 83, but its route left the same trunk net open again, so its sign-off ends `SIGNOFF FAIL` on parasitics; the break is not yet understood. A clean build of the committed flow now reaches a routed database. Runs n1 to h_pin stopped in global route or at the detailed router's refusal of congested guides (DRT-0352): 30 rip-up rounds left 23 to 27 tracks of overflow, from clock express nets that the rounds had pushed out of the row gap into detours along the SRAMs' edges. With 100 rounds global route leaves none before or after its 5,085 diodes, and now stops at any overflow (run it100, commit 10d6ea7). Run n4 (every stage from an empty build folder) then routed in detail to 1 router marker and 269 antenna nets, and `make signoff` from a clean checkout (run n5, commit df2dd95) reached the same route on 6 threads. n4's ECO met hold at every corner it times (0.027 ns at ff), but its route of 4,118 nets took 2 h 52 min and left setup at -1.576 ns at ss (u_reader/streaming), 116 router markers, 64 antenna nets and 1,667 slew pins. The route session then ended on a stray `return`, and make deleted its database (fixed in cc9cca9); the ECO now routes the whole design again from the guides after its repairs, since the route between held wires took three times as long as the first route of the whole design (commit 101a6c2, run n4f, not finished when this was written). The worst setup paths before the ECO run from the rasterizer pins on the east edge to the reader's gate in the row gap and back, a placement fault that is not yet cured. So no database of the current flow has been through sign-off yet. The B step keeps the A step's hierarchy now, and its best route attempt on m3n left no marker on 140 routed nets but was refused for a new antenna net (run h_b4), so no B database exists yet. Every miss stands in `signoff/pending` with its figure and run.

`make signoff` last ran to its end from a clean checkout as run r2 (commit 7d54fc7, 8 lanes), in 161 minutes, and ended `SIGNOFF OPEN`. On the 4-lane flow it reached the ECO stage (run n5, df2dd95), where it was stopped. CI (`make ci`) passed from a clean clone at commit 10d6ea7 in 766 s (run c17).

RTL freeze: commit c54dcb0 at 4 lanes, 52,342 cells and 556,746 um2 of cells after scan replacement (run s1), 60,431 cells as placed. At 46% utilization (cells, taps and the nine SRAMs over the core) and 1.4:1 that gives a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (7.05 mm2), which the floorplan script derives from the synthesized area. Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | -0.910 ns routed and extracted after one ECO round (63 endpoints, the slot's copy index to lane 0's copy pointers); -0.376 ns after a second round (2 endpoints), whose database has the open trunk net; clean build -1.576 ns on the ECO stage's own extraction (u_reader/streaming), not signed off | m4rf, 55033da; m4b2, 55033da; n4, 168e59b |
| Hold at ss, tt and ff | >= 0 | met at ss, -0.087 ns at tt, -0.099 ns at ff (5 scan inputs in lane 2) after one ECO round; met at every corner after the second; recovery -0.379 ns on core_rst_n in shift mode. The ECO stage's own extraction of the clean build read hold met at ss and ff (0.326 and 0.027 ns; tt not timed there), not signed off | m4rf, 55033da; m4b2, 55033da; n4, 168e59b |
| Core insertion delay | <= 3.5 ns at ss (plan 3.0) | 3.772 ns max, 3.084 ns mean, routed and extracted; 3.438 ns on the global route's wires with the far zones on the root | m4e, 1be2100; h_clk2, 8afd580 |
| Clock-pin slew | <= 150 ps | 149.1 ps at ss after the clock tree | m2, f7fe21a |
| Port budgets, register-port clock | as in the specification; port-register skew <= 0.5 ns | core_clk port-register skew 0.520 ns at ss (2 of 226 over); the port paths are timed in sign-off's slack check, which misses as above | m4rf, 55033da |
| Outline and utilization | about 1.4:1 at 46%, die at most 7,150,000 um2 | 3,133 x 2,249 um (7,046,117 um2), 1.397:1 at 46% | m2, c54dcb0 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | c5, 4eec2d8 |
| Routing layers | met1 to met5, no marker | 0 markers after the first pass; 90 after the ECO's route and 25 after the reroute stage (sign-off: 23 rule markers, 15 shorts, all at x 1,917 to 1,952 um). Clean build: no global-route overflow, 1 marker after the detailed route, 116 after the ECO's route and its antenna round | m4rf, 55033da; n4, 168e59b |
| Antennas | none | 236 nets, laid anew by the ECO's route after its repair of the route's 304. Clean build: 269 after the detailed route, 64 after the ECO's antenna round (router's check) | m4rf, 55033da; n4, 168e59b |
| DRC and LVS | clean | 9 DRC markers (m1.2 5, m2.2 2, ct.2 1 beside the router's markers, npc.2 1 at an a21boi_0 beside an and2_0 placed before the padding); LVS 3 shorts, one joining VPWR and VGND | m4rf, 55033da |
| Slew and capacitance | within the library's and the specification's limits | 1,777 slew and 3 capacitance pins over at ss after one ECO round | m4rf, 55033da |
| Static IR drop | <= 3% per rail | passes in sign-off (ir group) | m4rf, 55033da |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 214 groups, 21,688 um2 (3.1%) in m2; every placed cell within 150 um by the floorplan check of c5 | m2, f7fe21a; c5, 4eec2d8 |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 3.273 ns and 5.265 ns, routed and extracted (3.223 ns and 5.064 ns on m3n) | m4e, 1be2100 |
| Lane clock gates' clock ahead of the mean arrival | <= 1.0 ns (B-step budget) | 0.568 to 1.033 ns after the clock tree | m2, f7fe21a |
| Scan chains | 8, each shifting | 7 x 1,480 or 1,481 core_clk flops and 137 reg_clk flops; shift passes through every chain of the final netlist, with 428 spare flops off the chains | m4rf, 55033da |
| Triangle rate | <= 4.0 cycles a triangle | 4.000 | f4, 24500e7 |
| Append rate | >= 4.0 a cycle | 4.000 at 4 lanes (8.000 at 8 lanes) | f4, 24500e7 |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f4, 24500e7 |
| Coverage and mutants | 90% of lines and of branches | 99.8% and 99.8%, 30 of 30 mutants caught | f4, 24500e7 |
| Size as placed | about 37,000 cells | 60,684 cells, 691,240 um2 | m2, f7fe21a |
| B step (metal-only) | both steppings signed off | patches, specification, testbench (16 of 16) and configuration; on m3n the ECO edit used 7 and 6 spare cells, but its route was refused with 27 markers on the touched nets | m3nb, cc583c6 |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang, Verilator, KLayout, and rumur for `make model`, as installed on the build machine, with the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants on the RTL, a short testbench run at 8 lanes, the four-state check after reset, synthesis and placement, the street-copy check of the synthesized netlist, the early sign-off run on the placed database, and the floorplan check, each check with its bad input |
| `make signoff` | The whole flow from the committed files to GDS in `build/flow/`, the full sign-off run, the project's own checks (clock report at each corner, scan shift on the final netlist, four-state check, floorplan and hub reports), the hand-off views, and the B step with its checks and sign-off run, each check with its bad input |
| `make bench`, `make bench-lanes8`, `make function` | Testbench runs on the RTL at 4 lanes, at 8 lanes, and with coverage and mutants |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | Flow stages, each writing its database to `build/flow/` (another folder with `FLOW_DIR=build/NAME`). A stage runs again when the content of one of its inputs changes |
| `make reroute REROUTE_NETS="NET ..."` | Route the named nets of the ECO's database again, into `5_4_reroute.odb` (run m4r: an open trunk net that the ECO's route left) |
| `GROUTE_REPAIR=1` | Repair slew and hold at global route as well (off by default: 100 minutes and GRT-0232 on m2); antennas are repaired there by default |
| `make groute-probe` | A global route of the tree stage's database with capacity held back and no overflow limit, to compare placements |
| `make hub-report` | The stall hub to every stall endpoint, against the B step's budget |
| `make clock-report`, `make final-picture` | Insertion delay and skew of each clock at each corner, and a picture of the final database by unit |
| `make views`, `make views-bad` | Hand-off views from the final database and their check |
| `make b-sources`, `make b-bench` | The B step's sources (a copy of the RTL, model and testbench with the patches of `eco/` applied, in `build/b/src`) and its testbench |
| `make b-step`, `make b-checks` | The B step from the A step's final database, into `build/flow_b/` (`FLOW_B=build/NAME`), then its release-path report, scan shift and base-layer comparison |
| `make compare-base B_GDS=PATH`, `make compare-base-bad` | Every layer through li1 of the two steppings' GDS files, by XOR |
| `PLACE_DENSITY=D` | Target density of global placement (default 0.5; run p17 tried 0.3) |
| `make model` | The two Murphi models of the tile-list protocol (outside CI) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.
