# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top routed, run n6 (lanes green along the gap between the bank rows, SRAMs grey)](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers in both steppings (`doc/interface.rst`), the notes for chip integration (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The lane count was set by size to 4 (run s1), and the RTL is frozen again at commit c54dcb0. The latest database through sign-off is run n6: commit 8645d8d built from an empty build folder on a new machine, through global route (no overflow), detailed route (no marker, 296 antenna nets), one ECO round that routes the whole design again after its repairs, GDS and `signoff run`. It ended `SIGNOFF FAIL` only on two pending rows that no longer fail (the clock trunk net stayed whole, and the port-register skew is within 0.5 ns); both rows are removed, so the same database now reads `SIGNOFF OPEN`. Function, equivalence, the bench, coverage, mutants, crossings, placement, the grid, IR drop, power, gate-level simulation, corners and the constraint checks pass, and hold, recovery and the shift mode are met at every corner. Open: setup -1.861 ns at ss (12 endpoints, the slot's copy index into lane 2), 1,671 slew and 3 capacitance pins at ss, 225 antenna nets (the run left the ECO's antenna round out), 94 router markers with 20 DRC markers and 9 LVS shorts, all in one spot of the street between columns 2 and 3 where the register unit is packed (as on m3n and m4rf), and the core clock's insertion delay, 3.622 ns at ss against 3.5 ns. The ECO's route of the whole design took 91 minutes on 7 threads and stopped at its 16th round with 94 markers. Moving the reader's port logic beside the rasterizer pins met setup at placement (+0.313 ns, run p17c) but its global route did not converge (63 tracks), so it stays behind `READER_PORT_BOX`, off by default. The B step's edit ran on n6's database with spare cells only (run n6b), but its route was refused each time beside the same hot spot, so no B database exists. Every miss stands in `signoff/pending` with its figure and run.

`make signoff` last ran to its end from a clean checkout as run r2 (commit 7d54fc7, 8 lanes), in 161 minutes, and ended `SIGNOFF OPEN`. On the 4-lane flow it reached the ECO stage (run n5, df2dd95), where it was stopped. CI (`make ci`) passed from a clean clone at commit 8b021dd in 1,099 s (run c20).

RTL freeze: commit c54dcb0 at 4 lanes, 52,342 cells and 556,746 um2 of cells after scan replacement (run s1), 60,431 cells as placed. At 46% utilization (cells, taps and the nine SRAMs over the core) and 1.4:1 that gives a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (7.05 mm2), which the floorplan script derives from the synthesized area. Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | -1.861 ns in sign-off after one ECO round (12 of 29,021 endpoints, the slot's copy index into lane 2's word and copy-pointer registers); earlier -0.910 ns after one round and -0.376 ns after a second (m4rf, m4b2, older flow) | n6, 8645d8d; m4rf and m4b2, 55033da |
| Hold at ss, tt and ff | >= 0 | met at every corner in both modes (0.025 ns at worst), recovery met | n6, 8645d8d |
| Core insertion delay | <= 3.5 ns at ss (plan 3.0) | 3.622 ns max, 3.018 ns mean, routed and extracted (clock report) | n6, 8645d8d |
| Clock-pin slew | <= 150 ps | 149.1 ps at ss after the clock tree | m2, f7fe21a |
| Port budgets, register-port clock | as in the specification; port-register skew <= 0.5 ns | port-register skew within 0.5 ns (sign-off's clocks check passes); the port paths are timed in sign-off's slack check, which misses as above | n6, 8645d8d |
| Outline and utilization | about 1.4:1 at 46%, die at most 7,150,000 um2 | 3,133 x 2,249 um (7,046,117 um2), 1.397:1 at 46% | m2, c54dcb0 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | c5, 4eec2d8 |
| Routing layers | met1 to met5, no marker | no global-route overflow and 0 markers after the first detailed route; 94 after the ECO's route of the whole design (sign-off: met1 short 57, met1 spacing 21, met2 short 8, met2 spacing 5, 23 shorts), all at x 1,900 to 1,980 um, y 1,010 to 1,335 um among u_regs, the traverse and lane 2 | n6, 8645d8d |
| Antennas | none | 225 nets in sign-off (296 after the detailed route; the ECO's antenna round was left out) | n6, 8645d8d |
| DRC and LVS | clean | DRC m1.2 15 and m2.2 5, no npc.2; LVS 9 shorts, VPWR and VGND with u_regs nets among them, all at the router's markers | n6, 8645d8d |
| Slew and capacitance | within the library's and the specification's limits | 1,671 slew and 3 capacitance pins over at ss after one ECO round (worst 5.899 ns at a repair buffer, 533.8 fF) | n6, 8645d8d |
| Static IR drop | <= 3% per rail | passes in sign-off (ir group) | n6, 8645d8d |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 21,688 um2 (2.88% of the final cell area), every cell within 149 um, groups 21.0 um from the hub and 9.6 um from the spare register (floorplan check on the final database) | n6, 8645d8d |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 3.348 ns and 6.233 ns, routed and extracted (116 endpoints over) | n6, 8645d8d |
| Lane clock gates' clock ahead of the mean arrival | <= 1.0 ns (B-step budget) | 0.568 to 1.033 ns after the clock tree | m2, f7fe21a |
| Scan chains | 8, each shifting | 7 x 1,480 or 1,481 core_clk flops and 137 reg_clk flops; shift passes through every chain of the final netlist, with 428 spare flops off the chains | n6, 8645d8d |
| Triangle rate | <= 4.0 cycles a triangle | 4.000 | f4, 24500e7 |
| Append rate | >= 4.0 a cycle | 4.000 at 4 lanes (8.000 at 8 lanes) | f4, 24500e7 |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f4, 24500e7 |
| Coverage and mutants | 90% of lines and of branches | 99.8% and 99.8%, 30 of 30 mutants caught | f4, 24500e7 |
| Size as placed | about 37,000 cells | 60,684 cells, 691,240 um2 | m2, f7fe21a |
| B step (metal-only) | both steppings signed off | patches, specification, testbench (16 of 16) and configuration; on n6's final database the edit used 7 and 6 spare cells and added, moved or resized none, but every route attempt of the touched nets was refused (42 markers, then 214) beside the register unit's hot spot | n6b, 8645d8d |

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
