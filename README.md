# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top routed, run r12 (lanes green along the gap between the bank rows, SRAMs grey)](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers in both steppings (`doc/interface.rst`), the notes for chip integration (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The lane count was set by size to 4 (run s1), and the RTL is frozen again at commit c54dcb0. The latest database through sign-off from a clean checkout is run r12 (`runs/r12-signoff.rst`): `make signoff` in a fresh clone of commit e567146 with an empty build folder, stopped once its ECO stage had ended, and continued in the same clone at commit 7352c32, which changes only the antenna stage. Its ECO gives each early port register a clock delay buffer and routes the whole edited design from one global route, as in r9 (`runs/r9-signoff.rst`), and two antenna rounds follow on the routed database. Setup and hold are met at every corner in both modes (+0.105 ns at ss, 0.033 ns of hold at ff). The core clock's insertion delay meets 3.5 ns (3.310 ns at ss), and the port-register skew is 0.405 ns. Sign-off found no router marker and no short, and DRC and LVS are clean. Function, equivalence, the bench, coverage, mutants, crossings, placement, the grid, IR drop (1.04%), power, gate-level simulation, corners and the constraint checks pass. Open: 50 antenna nets, 761 slew pins at ss (none over capacitance), the release-stall budgets (hub report), the placed size and the B step.

Probe x6 (`runs/x6-targeted-rounds.rst`) ran the antenna stage's new targeted rounds (d09e395's scripts; one port-naming fault of 2cb181e mended on its database by a one-off script, as that commit now does in the round) on r12's routed database, then the final stage and sign-off: 26 checks passed, setup +0.103 ns and hold 0.030 ns, and only 4 antenna nets and 6 slew pins at ss (all on the clock trunk `clock_register_0_net`) are left open; the record check failed on one figure recorded from r12 (excepted endpoints 4,828 against 4,808). The rounds buffer the SRAM inputs that no diode area can cure and every net over the slew limit along its routed wire, each split net guided along its old route. Run r13, `make signoff` from a clean clone at 2cb181e, fast-forwarded to d09e395 and restarted at its antenna stage (the stages before it kept by their stamps), then finished: its antenna stage matched x6 round for round, and its sign-off gave the same figures (27 passed; setup +0.103 ns, hold 0.030 ns; open: 4 antenna nets and 6 slew pins at ss on the clock trunk; failed: record only, on r12's recorded figures), the project's scripts passed, the hub report and the B step stayed open as listed (its attempts refused again), so r13 is the clean-checkout run of d09e395's A step, restarted once at its antenna stage.

The paragraph below describes r12, before the targeted rounds. The slew pins are left by the ECO's route of the whole design, which lays some nets about twice as long as the repair before it saw: the worst, the output `rast_rsp_data[10]` (3.432 ns), is driven by a buf_16 1,570 um from its pin over a 3,728 um wire. Three repairs were tried and are not in the flow. A repair on the ECO's own global route (e8, 703 to 195 pins) stopped r10's ECO in the global router (GRT-0183). A repair in each antenna round on the round's own extraction (probe x3, `runs/x3-antenna-round-slew-repair.rst`; `ANTENNA_SLEW_REPAIR=1`) took 2,267 pins to 799, but its incremental global route detoured the changed nets, and setup fell to -2.273 ns. A wire-length limit in the ECO's repair (probe x4, `runs/x4-eco-wire-length.rst`; `ECO_MAX_WIRE_LENGTH`) cured the outputs, but left 619 pins and broke setup (-0.255 ns) and hold.

`runs/signoff.csv` holds r12's figures, recorded by a second sign-off run on its final database (`--record`, 4 jobs): its verdict was `SIGNOFF OPEN`, every failure on the pending list (antennas and slew). CI (`make ci`) passed from a clean clone at commit 4399e7c in 13 min (run c26); d09e395 changes only the targeted rounds, which CI does not run.

RTL freeze: commit c54dcb0 at 4 lanes, 52,342 cells and 556,746 um2 of cells after scan replacement (run s1), 60,431 cells as placed. At 46% utilization (cells, taps and the nine SRAMs over the core) and 1.4:1 that gives a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (7.05 mm2), which the floorplan script derives from the synthesized area. Later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | +0.105 ns at ss in sign-off (+2.932 ns at tt, +3.711 ns at ff; shift mode +2.113 ns at ss); r9: +0.186 ns | r12, 7352c32; r9, cfd9182 |
| Hold at ss, tt and ff | >= 0 | met at every corner in both modes (0.033 ns at ff at worst, 0.095 ns at tt), recovery met | r12, 7352c32 |
| Core insertion delay | <= 3.5 ns at ss (plan 3.0) | 3.310 ns max, 2.899 ns mean, 2.233 ns min, routed and extracted (clock report, PASS at every corner) | r12, 7352c32 |
| Clock-pin slew | <= 150 ps | 149.1 ps at ss after the clock tree | m2, f7fe21a |
| Port budgets, register-port clock | as in the specification; port-register skew <= 0.5 ns | port-register skew of core_clk 0.405 ns at ss, none of 226 over, after the ECO's clock delay buffers (n8 without them: 0.514 ns); the port paths are timed in sign-off's slack check | r12, 7352c32 |
| Outline and utilization | about 1.4:1 at 46%, die at most 7,150,000 um2 | 3,133 x 2,249 um (7,046,117 um2), 1.397:1 at 46% | m2, c54dcb0 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | c5, 4eec2d8 |
| Routing layers | met1 to met5, no marker | no global-route overflow, 30 markers after the detailed route, 0 after the ECO's route of the whole design and after each antenna round, no rule marker or short in sign-off | r12, 7352c32 |
| Antennas | none | x6: 4 nets in sign-off after the targeted rounds (x6, d09e395's rounds on r12's database); r12: 50 nets in sign-off after two antenna rounds (535 after the ECO, 80 after the first round); r9 without the stage: 535 | r12, 7352c32; r9, cfd9182 |
| DRC and LVS | clean | DRC clean, LVS clean | r12, 7352c32 |
| Slew and capacitance | within the library's and the specification's limits | x6: 6 pins at ss on the clock trunk (clock_register_1/A 1.122 ns), none at tt and ff; r12: 761, 187 and 45 slew pins over at ss, tt and ff (worst 3.432 ns at the output rast_rsp_data[10]), no capacitance pin; r11 with one antenna round: 615 at ss; probes e8, x3 and x4 repaired more but are not in the flow (Status) | r12, 7352c32; r11; e8, x3, x4 |
| Static IR drop | <= 3% per rail | 1.04% (18.8 mV) on each rail in sign-off | r12, 7352c32 |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 21,688 um2 (2.86% of the final cell area), every cell within 149 um, groups 21.0 um from the hub and 8.6 um from the spare register (floorplan check on the final database) | r12, 7352c32 |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 3.282 ns to 84 enables and 5.018 ns to 1,029 other endpoints, 86 over, routed and extracted | r12, 7352c32 |
| Lane clock gates' clock ahead of the mean arrival | <= 1.0 ns (B-step budget) | 0.568 to 1.033 ns after the clock tree | m2, f7fe21a |
| Scan chains | 8, each shifting | 7 x 1,480 or 1,481 core_clk flops and 137 reg_clk flops; shift passes through every chain of the final netlist | r12, 7352c32 |
| Triangle rate | <= 4.0 cycles a triangle | 4.000 | f4, 24500e7 |
| Append rate | >= 4.0 a cycle | 4.000 at 4 lanes (8.000 at 8 lanes) | f4, 24500e7 |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f4, 24500e7 |
| Coverage and mutants | 90% of lines and of branches | 99.8% and 99.8%, 30 of 30 mutants caught | f4, 24500e7 |
| Size as placed | about 37,000 cells | 60,684 cells, 691,240 um2 | m2, f7fe21a |
| B step (metal-only) | both steppings signed off | patches, specification, testbench (16 of 16) and configuration; on r12's final database (no router marker in the A step) the edit used spare cells only and added, moved or resized none, but the route attempts of the touched nets were refused, worse at each release of held neighbours (24, 53, 104 and 127 markers; r9: 28, 68, 153, 172) | r12, 7352c32; r9, cfd9182 |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang, Verilator, KLayout, and rumur for `make model`, as installed on the build machine, with the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants on the RTL, a short testbench run at 8 lanes, the four-state check after reset, synthesis and placement, the street-copy check of the synthesized netlist, the early sign-off run on the placed database, and the floorplan check, each check with its bad input |
| `make signoff` | The whole flow from the committed files to GDS in `build/flow/`, the full sign-off run, the project's own checks (clock report at each corner, scan shift on the final netlist, four-state check, floorplan and hub reports), the hand-off views, and the B step with its checks and sign-off run, each check with its bad input |
| `make bench`, `make bench-lanes8`, `make function` | Testbench runs on the RTL at 4 lanes, at 8 lanes, and with coverage and mutants |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make antenna`, `make timing`, `make final`, `make gds` | Flow stages, each writing its database to `build/flow/` (another folder with `FLOW_DIR=build/NAME`). A stage runs again when the content of one of its inputs changes |
| `make reroute REROUTE_NETS="NET ..."` | Route the named nets of the ECO's database again, into `5_4_reroute.odb` (run m4r: an open trunk net that the ECO's route left) |
| `ANTENNA_ROUNDS=N`, `ANTENNA_SLEW_REPAIR=1` | Rounds after the ECO's route (default 2), each a repair on the routed database and a route of the repaired nets: diodes on the nets over the antenna ratio (probe x2), and with `ANTENNA_SLEW_REPAIR=1` slew, capacitance and hold on the round's own extraction as well (off: probe x3 lost 2.4 ns of setup with it) |
| `ANTENNA_TARGETED=N`, `ANTENNA_TARGETED_SPACING=UM` | Targeted rounds after the diode rounds (default 2; 0 leaves them and the diode round after them out): a buffer beside each SRAM input that diodes can't bring under the antenna ratio, and buffers every 700 um along the routed wire of each net over the slew or capacitance limit at ss, the split nets guided along their old route (probe x6, `flow/targeted_repair.tcl`, `flow/route_buffers.py`); one diode round follows |
| `make timing` | The timing ECO after the antenna stage: setup and hold repaired on the routed database's own extraction by sizing, pin swaps and hold buffers, only the new and resized cells legalized, and only the nets that changed laid again (`flow/timing.tcl`) |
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
