# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top routed, run r9 (lanes green along the gap between the bank rows, SRAMs grey)](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers in both steppings (`doc/interface.rst`), the notes for chip integration (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The lane count was set by size to 4 (run s1), and the RTL is frozen again at commit c54dcb0. The latest database through sign-off from a clean checkout is run r9: `make signoff` in a fresh clone of commit cfd9182 with an empty build folder (`runs/r9-signoff.rst`). Its ECO stage gives each early port register a clock delay buffer and routes the whole edited design from one global route. Setup and hold are met at every corner in both modes (+0.186 ns at ss, 0.036 ns of hold at ff). The core clock's insertion delay meets 3.5 ns (3.294 ns at ss), and the port-register skew is 0.407 ns. Sign-off found no router marker and no short, and DRC and LVS are clean. Function, equivalence, the bench, coverage, mutants, crossings, placement, the grid, IR drop (1.04%), power, gate-level simulation, corners and the constraint checks pass. The verdict was `SIGNOFF FAIL` only because four rows of `signoff/pending` (routing, DRC, LVS, clocks) no longer matched a miss; they are removed. Open: 535 antenna nets, 703 slew pins at ss (none over capacitance), the release-stall budgets (hub report), the placed size and the B step.

Commit cdf82e5 added a new antenna stage after the ECO, and a repair of slew, capacitance and hold on the ECO's own global route (`runs/e8-eco-repair-and-antennas.rst`). The antenna stage repairs the routed database and routes the repaired nets again: probe x2, on e6's database, went from 535 nets to 80 with no router marker. The repair on the global route cut the slew pins of run e8 (on n8's route) from 703 to 195. In the clean-checkout run r10 (7 threads), though, the global router's incremental maze route stopped the ECO twice (GRT-0183, then GRT-0187). The ECO stage is therefore back to 61b80bc's (commit 3caa5f9), and that repair is left as an open idea. Run r11 takes r9's clean-clone folder, whose stages through the ECO have the same inputs, through the antenna stage and the rest of `make signoff` at commit 3caa5f9; its sign-off read setup +0.175 ns, hold 0.031 ns, DRC and LVS clean, 80 antenna nets and 615 slew pins at ss, and failed only on the record, which is r9's (`runs/r9-signoff.rst`).

`runs/signoff.csv` holds r9's figures, recorded by a second sign-off run on its final database (`--record`, 4 jobs) with the pending list of commit 50b156e: its verdict was `SIGNOFF OPEN`, every failure on that list (antennas and slew). CI (`make ci`) passed from a clean clone at commit 50b156e in 17 min (run c23).

RTL freeze: commit c54dcb0 at 4 lanes, 52,342 cells and 556,746 um2 of cells after scan replacement (run s1), 60,431 cells as placed. At 46% utilization (cells, taps and the nine SRAMs over the core) and 1.4:1 that gives a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (7.05 mm2), which the floorplan script derives from the synthesized area. Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | +0.186 ns at ss in sign-off (+2.935 ns at tt, +3.719 ns at ff; shift mode +2.253 ns at ss); n8: +0.082 ns | r9, cfd9182; n8, d321b5e |
| Hold at ss, tt and ff | >= 0 | met at every corner in both modes (0.036 ns at ff at worst, 0.098 ns at tt), recovery met | r9, cfd9182 |
| Core insertion delay | <= 3.5 ns at ss (plan 3.0) | 3.294 ns max, 2.905 ns mean, 2.231 ns min, routed and extracted (clock report, PASS at every corner) | r9, cfd9182 |
| Clock-pin slew | <= 150 ps | 149.1 ps at ss after the clock tree | m2, f7fe21a |
| Port budgets, register-port clock | as in the specification; port-register skew <= 0.5 ns | port-register skew of core_clk 0.407 ns at ss, none of 226 over, after the ECO's clock delay buffers (n8 without them: 0.514 ns); the port paths are timed in sign-off's slack check | r9, cfd9182 |
| Outline and utilization | about 1.4:1 at 46%, die at most 7,150,000 um2 | 3,133 x 2,249 um (7,046,117 um2), 1.397:1 at 46% | m2, c54dcb0 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | c5, 4eec2d8 |
| Routing layers | met1 to met5, no marker | no global-route overflow, 30 markers after the detailed route, 0 after the ECO's route of the whole design, no rule marker or short in sign-off | r9, cfd9182 |
| Antennas | none | 535 nets in sign-off (276 after the detailed route; the ECO's diodes were placed for the route that it replaced); n8: 273; with the new antenna stage 80 nets (run r11, r9's folder at 3caa5f9) | r9, cfd9182; r11, 3caa5f9 |
| DRC and LVS | clean | DRC clean, LVS clean | r9, cfd9182 |
| Slew and capacitance | within the library's and the specification's limits | 703, 272 and 82 slew pins over at ss, tt and ff (worst 3.51 ns at the output rast_rsp_data[10]), no capacitance pin; a repair on the ECO's own global route gave 195 at ss on the stage's extraction (e8), but stopped r10's ECO in the global router (GRT-0183) and is not in the flow | r9, cfd9182; e8; r10 |
| Static IR drop | <= 3% per rail | 1.04% (18.8 mV) on each rail in sign-off | r9, cfd9182 |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 21,688 um2 (2.91% of the final cell area), every cell within 149 um, groups 21.0 um from the hub and 8.6 um from the spare register (floorplan check on the final database) | n8, d321b5e |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 3.245 ns to 84 enables and 5.070 ns to 1,029 other endpoints, 86 over, routed and extracted | r9, cfd9182 |
| Lane clock gates' clock ahead of the mean arrival | <= 1.0 ns (B-step budget) | 0.568 to 1.033 ns after the clock tree | m2, f7fe21a |
| Scan chains | 8, each shifting | 7 x 1,480 or 1,481 core_clk flops and 137 reg_clk flops; shift passes through every chain of the final netlist | n8, d321b5e |
| Triangle rate | <= 4.0 cycles a triangle | 4.000 | f4, 24500e7 |
| Append rate | >= 4.0 a cycle | 4.000 at 4 lanes (8.000 at 8 lanes) | f4, 24500e7 |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f4, 24500e7 |
| Coverage and mutants | 90% of lines and of branches | 99.8% and 99.8%, 30 of 30 mutants caught | f4, 24500e7 |
| Size as placed | about 37,000 cells | 60,684 cells, 691,240 um2 | m2, f7fe21a |
| B step (metal-only) | both steppings signed off | patches, specification, testbench (16 of 16) and configuration; on r9's final database (no router marker in the A step) the edit used spare cells only and added, moved or resized none, but all four route attempts of the touched nets were refused (28, 68, 153 and 172 markers at the spare cells' pins beside held wires) | r9, cfd9182 |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang, Verilator, KLayout, and rumur for `make model`, as installed on the build machine, with the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants on the RTL, a short testbench run at 8 lanes, the four-state check after reset, synthesis and placement, the street-copy check of the synthesized netlist, the early sign-off run on the placed database, and the floorplan check, each check with its bad input |
| `make signoff` | The whole flow from the committed files to GDS in `build/flow/`, the full sign-off run, the project's own checks (clock report at each corner, scan shift on the final netlist, four-state check, floorplan and hub reports), the hand-off views, and the B step with its checks and sign-off run, each check with its bad input |
| `make bench`, `make bench-lanes8`, `make function` | Testbench runs on the RTL at 4 lanes, at 8 lanes, and with coverage and mutants |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make antenna`, `make final`, `make gds` | Flow stages, each writing its database to `build/flow/` (another folder with `FLOW_DIR=build/NAME`). A stage runs again when the content of one of its inputs changes |
| `make reroute REROUTE_NETS="NET ..."` | Route the named nets of the ECO's database again, into `5_4_reroute.odb` (run m4r: an open trunk net that the ECO's route left) |
| `ANTENNA_ROUNDS=N`, `ANTENNA_SLEW_REPAIR=1` | Rounds after the ECO's route (default 2), each a repair on the routed database and a route of the repaired nets: diodes on the nets over the antenna ratio (probe x2), and with `ANTENNA_SLEW_REPAIR=1` slew, capacitance and hold on the round's own extraction as well (off: probe x3 lost 2.4 ns of setup with it) |
| `GROUTE_REPAIR=1` | Repair slew and hold at global route as well (off by default: 100 minutes and GRT-0232 on m2); antennas are repaired there by default |
| `make groute-probe` | A global route of the tree stage's database with capacity held back and no overflow limit, to compare placements |
| `make hub-report` | The stall hub to every stall endpoint, against the B step's budget |
| `make clock-report`, `make final-picture` | Insertion delay and skew of each clock at each corner, and a picture of the final database by unit |
| `make views`, `make views-bad` | Hand-off views from the final database and their check |
| `make b-sources`, `make b-bench` | The B step's sources (a copy of the RTL, model and testbench with the patches of `eco/` applied, in `build/b/src`) and its testbench |
| `make b-step`, `make b-checks` | The B step from the A step's final database, into `build/flow_b/` (`FLOW_B=build/NAME`), then its release-path report, scan shift and base-layer comparison |
| `make compare-base B_GDS=PATH`, `make compare-base-bad` | Every layer through li1 of the two steppings' GDS files, by XOR |
| `PLACE_DENSITY=D` | Target density of global placement (default 0.5; run p17 tried 0.3) |
| `PDN_MET4_PITCH=P`, `STREET_DENSITY=N`, `READER_PORT_BOX=1` | Pitch of the met4 straps a rail (default 54.28 um), a partial blockage over the street between columns 2 and 3, the reader's port logic beside the rasterizer pins (both off; runs p19 and p20) |
| `make model` | The two Murphi models of the tile-list protocol (outside CI) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.
