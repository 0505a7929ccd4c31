# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top routed, run r22 on 8e73f4f's RTL (lanes green along the gap between the bank rows, SRAMs grey)](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers in both steppings (`doc/interface.rst`), the notes for chip integration (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The A step of `dlp_top` signed off in run r22 (`SIGNOFF PASS`), a build from the committed files with an empty build folder, and met the insertion delay; the design as a whole does not sign off, since the B step's sign-off fails and the project's own checks miss three targets (below). The lane count was set by size to 4 (run s1). The RTL is frozen at commit 8e73f4f, which mends how the block stops on LISTS_FULL: the fault is latched again while an append still waits with no frame to free a chunk, the decode takes no word once a fault event has entered `FAULT`, and after a fault only the bursts in flight hold `STATUS.BUSY`. Later RTL changes need a reason from a report, a review or a failing test.

r22's layout was built in two clones (`runs/r20-clean-build.rst`, `runs/r21-r22-signoff.rst`). Run r20, a fresh clone of 203879e with an empty build folder, ran synthesis through the antenna stage at 8 threads. r22, a fresh clone of ffe6c83, took a copy of r20's flow folder through the antenna stage, whose stamps found those stages' inputs unchanged, and ran `make signoff` (`JOBS=8`, `SIGNOFF_RECORD=1`) from the timing stage on. No single `make signoff` from a clean checkout has run from synthesis to the B step in one go; at 8 threads that took about 4 h 20 min to the antenna stage's end (r20) and 165 minutes from the timing stage through the B step (r22). A clean build does not repeat r14's layout: r20 matched r14 through the global route (setup -1.141 ns at ss after its diodes in both) and then differed, with 2 router markers and 264 antenna nets after the detailed route against r14's 6 and 259. The figures below are r22's unless a row names another run, and `runs/signoff.csv` holds r22's sign-off figures.

The timing stage repairs what the routed database's own checks find, in up to six rounds until they find nothing (five in r22): setup and hold, diodes on nets over the antenna ratio and a buffer beside each SRAM input among them, buffers along the routed wire of each net over the slew or capacitance limit, a new route along a straight corridor for each clock net that the router laid over half as long again as its span, and a new route for each net whose wire the extraction finds broken. Its first round also moves each lane clock-gate enable gate that lies over 100 um from the stall's driver of it beside that driver, with buf_16 roots to its enable buffers (`flow/hub_enables.tcl`; lanes 0 and 1 in r22). Each net that a round does not lay again keeps the guides that it was laid from, and a route that stops on a pin without an access point (DRT-1231) starts again (r22's second round met it once, on `u_setup/_18554_/Y`). Sign-off of r22's A step: `SIGNOFF PASS dlp_top`, 28 checks passed (lock, frozen, rebuilt, levels and faults not applicable; record written, not compared). Its clone had no lock beside it, so that run compared none; `signoff run --only lock` with the lock in place then passed. Setup +0.132 ns at ss, hold 0.057 ns at ff, no router marker, short or open, DRC and LVS clean, no antenna net and no slew pin at any corner, IR drop 1.04%, 196.9 mW. The clock report passes at every corner: `core_clk` insertion delay 3.427 ns at ss.

The A step misses three targets of the plan, measured by the project's own scripts on r22 and listed in `signoff/pending`:
- the hub budgets of the B step: 14 of the 83 clock-gate enables are reached later than 3.0 ns, up to 3.093 ns (r19: 2.977 ns, none over), and 58 of the 1,029 other endpoints later than 4.6 ns, up to 5.046 ns, all in the free maps (r19: 4.887 ns, 50 over);
- the B step's budget for the lane clock gates' clock: 0.593 to 1.127 ns ahead of the mean register arrival against 1.0 ns, 23 of 83 over;
- the size as placed: 60,828 cells against about 37,000 (the plan's size is corrected to the measured figure).

The B step did not route on r22's final database: its edit (7c7ac08's, whose relays pass pairs of spare inverters where single ones can't keep the polarity) used spare cells only, 50 nets touched, but the route was refused after four attempts, with 3, 2, 8 and 13 router markers on the routed nets (shorts and spacing on met1, met2 and met4 around the relays of `spare[0]`, x 1,771 to 1,882 um, y 934 to 1,000 um), each attempt laying again the held nets beside the last one's markers. So r22 has no B database, and B sign-off (`SIGNOFF FAIL dlp_top_b`, 5 passed, among them the B bench) and the B checks judged no layout; `make signoff` counts them open under `b_step` in `signoff/pending`. On r19's final database the same edit used 21 spare cells and its route was accepted at the first attempt with no marker. B sign-off there: `SIGNOFF OPEN dlp_top_b`, 27 checks passed, among them routing, LVS, DRC, antenna, electrical, equivalence, gate-level simulation and the B bench, and scan shift on the B database passed. Open, each under its row: slack (-2.176 ns at ss from `rast_release`, 477 endpoints), clocks (port-register skew 0.516 ns) and frozen on li1, which counts 36 new li1-to-met1 contacts; the GDS comparison through li1 read no difference and stands in for that item, which `signoff/pending` lists as a fault of the tool. `make b-timing` missed its budgets. The release path's slack can't be met by a metal-only change of this A step: the plan's budget covers the lane clock gates only, and the free-map registers, which take the stall as the select of their next state, would see it about 1.3 ns late at ss even at the hub's 4.6 ns budget (`doc/plan.rst`, B step). So the B stepping does not sign off.

Setup and hold at ss and ff are estimates wherever a path starts or ends at an SRAM. The SRAM has only a typical view (tt, 1.8 V, 25 C). At ss and ff its arcs are timed from that view with a cell-delay derate of 1.10 late and 0.90 early, and the derate leaves the SRAM's own setup and hold checks without margin. The plan's half-cycle head and chunk-link reads run through these arcs. `make sram-paths` reports the worst path of each kind on sign-off's parasitics, and the table below gives both.

CI (`make ci`) passed from a clean clone at commit f5d8ec6 in 13 min (run c40).

RTL freeze: commit 8e73f4f at 4 lanes, 52,551 cells and 556,945 um2 of cells after synthesis and scan replacement (r14; s1 at c54dcb0, before the LISTS_FULL mend, read 52,342 cells and 556,746 um2). At 46% utilization (cells, taps and the nine SRAMs over the core) and 1.4:1 that gives a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (7.05 mm2), which the floorplan script derives from the synthesized area.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | +0.132 ns at ss in sign-off, worst path u_setup/token[238] to u_setup/prim_edge[13], which touches no SRAM; the worst path into an SRAM has +1.884 ns and from an SRAM +2.097 ns, both estimates (typical-only SRAM view); +3.372 ns at tt, +4.010 ns at ff (from an SRAM to an SRAM, an estimate); shift mode +1.562 ns at ss | r22, ffe6c83 on 8e73f4f |
| Hold at ss, tt and ff | >= 0 | met at every corner in both modes: 0.057 ns at ff (u_fetch/word_data[34] to the scan input of u_fetch/word_data[8], no SRAM), 0.139 ns at tt, 0.373 ns at ss (no SRAM); the worst hold into an SRAM is 0.217 ns at ff, an estimate (typical-only SRAM view); recovery met | r22, ffe6c83 on 8e73f4f |
| Core insertion delay | <= 3.5 ns at ss (plan 3.0) | 3.427 ns max, 3.003 ns mean, 2.328 ns min at ss, routed and extracted (clock report PASS at ss, tt and ff) | r22, ffe6c83 |
| Clock-pin slew | <= 150 ps at registers' clock pins at tt (sign-off's limit) | 104.4 ps at tt (u_traverse/queue[263]), 0 of 10,499 pins over, in sign-off's clock check | r22, ffe6c83 on 8e73f4f |
| Port budgets, register-port clock | as in the specification; port-register skew <= 0.5 ns | port-register skew of core_clk 0.420 ns at ss in sign-off, none of 228 over; the port paths are timed in sign-off's slack check | r22, ffe6c83 on 8e73f4f |
| Outline and utilization | about 1.4:1 at 46%, die at most 7,150,000 um2 | 3,133 x 2,249 um (7,046,117 um2), 1.397:1 at 46% | m2, c54dcb0 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | c5, 4eec2d8 |
| Routing layers | met1 to met5, no marker | no global-route overflow; no router marker, rule violation, short or open in sign-off's routing check | r22, ffe6c83 on 8e73f4f |
| Antennas | none | none in sign-off | r22, ffe6c83 on 8e73f4f |
| DRC and LVS | clean | DRC clean (236 KLayout rules); LVS clean | r22, ffe6c83 on 8e73f4f |
| Slew and capacitance | within the library's and the specification's limits | no pin over at any corner (worst 0.720 ns at ss against 0.75 ns, an SRAM address pin against the SDC's limit); no capacitance pin over | r22, ffe6c83 on 8e73f4f |
| Static IR drop | <= 3% per rail | 1.04% (18.7 mV) on each rail in sign-off | r22, ffe6c83 on 8e73f4f |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 21,486 um2 (2.79% of the final cell area), every cell within 146 um (floorplan check on the final database) | r22, ffe6c83 |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 3.093 ns to 83 enables, 14 over; 5.046 ns to 1,029 other endpoints, 58 over, all free-map registers; routed and extracted (hub report) | r22, ffe6c83 |
| Lane clock gates' clock ahead of the mean arrival | <= 1.0 ns (B-step budget) | 0.593 to 1.127 ns at ss, 23 of 83 over, routed and extracted (hub report) | r22, ffe6c83 |
| Scan chains | 8, each shifting | 7 x 1,480 or 1,481 core_clk flops and 137 reg_clk flops; shift passes through every chain of the final netlist | r22, ffe6c83 |
| Triangle rate | <= 4.0 cycles a triangle | 4.000 | f4, 24500e7 |
| Append rate | >= 4.0 a cycle | 4.000 at 4 lanes (8.000 at 8 lanes) | f4, 24500e7 |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f4, 24500e7 |
| Coverage and mutants | 90% of lines and of branches | 99.8% of lines and 99.8% of branches at 4 lanes in r22's sign-off, with the LISTS_FULL tests, 30 of 30 mutants caught; 100% and 99.8%, 30 of 30 at 8 lanes | r22, ffe6c83 on 8e73f4f; f5, 4ea16c6 |
| Size as placed | about 37,000 cells | 60,828 cells, 691,957 um2 after detailed placement (`scripts/size_report.tcl` on r22's placement, as on r14's); 64,861 in the final database | r22, 8e73f4f |
| B step (metal-only) | both steppings signed off | on r22's final database the edit used spare cells only (50 nets touched) and its route was refused after four attempts (3, 2, 8 and 13 router markers on the routed nets), so no B database exists and B sign-off judged none (SIGNOFF FAIL, 5 passed); on r19's final database the route's first attempt was accepted, B sign-off read SIGNOFF OPEN (27 passed), with slack (-2.176 ns at ss from rast_release, which this A step can't meet by metal alone), clocks (port-register skew 0.516 ns) and frozen on li1 (36 new li1-to-met1 contacts; listed as a fault of the tool, the GDS comparison standing in) open under their rows, and base layers through li1 unchanged (0 differences on 33 layers) | r22, ffe6c83; r19, decdd27 |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang, Verilator, KLayout, and rumur for `make model`, as installed on the build machine, with the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants on the RTL, a short testbench run at 8 lanes, the four-state check after reset, synthesis and placement, the street-copy check of the synthesized netlist, the early sign-off run on the placed database, and the floorplan check, each check with its bad input |
| `make signoff` | The whole flow from the committed files to GDS in `build/flow/`, the full sign-off run, the project's own checks (clock report at each corner, scan shift on the final netlist, four-state check, floorplan and hub reports), the hand-off views, and the B step with its checks and sign-off run, each check with its bad input. `SIGNOFF_RECORD=1` writes both sign-off runs' figures to `runs/signoff.csv` |
| `make bench`, `make bench-lanes8`, `make function` | Testbench runs on the RTL at 4 lanes, at 8 lanes, and with coverage and mutants |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make antenna`, `make timing`, `make final`, `make gds` | Flow stages, each writing its database to `build/flow/` (another folder with `FLOW_DIR=build/NAME`). A stage runs again when the content of one of its inputs changes |
| `make reroute REROUTE_NETS="NET ..."` | Route the named nets of the ECO's database again, into `5_4_reroute.odb` (run m4r: an open trunk net that the ECO's route left) |
| `ANTENNA_ROUNDS=N`, `ANTENNA_SLEW_REPAIR=1` | Rounds after the ECO's route (default 2), each a repair on the routed database and a route of the repaired nets: diodes on the nets over the antenna ratio (probe x2), and with `ANTENNA_SLEW_REPAIR=1` slew, capacitance and hold on the round's own extraction as well (off: probe x3 lost 2.4 ns of setup with it) |
| `ANTENNA_TARGETED=N`, `ANTENNA_TARGETED_SPACING=UM` | Targeted rounds after the diode rounds (default 2; 0 leaves them and the diode round after them out): a buffer beside each SRAM input that diodes can't bring under the antenna ratio, and buffers every 700 um along the routed wire of each net over the slew or capacitance limit at ss, the split nets guided along their old route (probe x6, `flow/targeted_repair.tcl`, `flow/route_buffers.py`); one diode round follows |
| `ANTENNA_RESUME=N` | Start a stopped antenna stage again at round N from the routed database of round N-1 (`5_4_antenna_round.odb`), where nothing that the earlier rounds read has changed; no stamp knob. Then `make -t build/flow/5_4_antenna.odb` takes the stage as built (run r15) |
| `make timing` | The timing ECO after the antenna stage, in up to six rounds until its own checks read no miss: setup and hold repaired on the routed database's own extraction by sizing, pin swaps and hold buffers; diodes on nets over the antenna ratio and a buffer beside each SRAM input among them; buffers along the routed wire of each net over the slew or capacitance limit at ss, clock nets included (`flow/wire_repair.tcl`); each clock net routed over half as long again as its span laid again along a straight corridor (`flow/straight_guides.py`); each lane clock-gate enable gate over 100 um from the stall's driver of it moved beside that driver, with buf_16 roots to its enable buffers (`flow/hub_enables.tcl`); one net of each router marker, and each net whose wire the extraction finds broken, laid again; only the new and resized cells legalized, and only the nets that changed laid again (`flow/timing.tcl`), each other net with the guides that it had at the round's start (`flow/keep_guides.py`), which the global router's antenna repair writes again. A route that stops on a pin without an access point (DRT-1231) starts again, up to four attempts, with the wires of each net that the router names removed, as in the ECO and antenna stages, or, where that net has no wire, with the pin's cell moved two sites and legalized away from its spot and its nets guided again. Its check session stops on any signal net without a wire, and the stage on a broken wire left after its last round |
| `TIMING_BUFFER_SPACING=UM`, `TIMING_CLOCK_BUFFER_SPACING=UM` | The timing stage's buffers along routed wires: buf_8 every 700 um on data nets, clkbuf_16 every 1,400 um on clock nets (defaults) |
| `make legal-check-bad` | The placement check that follows each legalization of new cells in the antenna and timing stages (`flow/legal_check.tcl`, which lists padding failures and stops on any other), on the ECO's database with one cell moved onto another |
| `GROUTE_REPAIR=1` | Repair slew and hold at global route as well (off by default: 100 minutes and GRT-0232 on m2); antennas are repaired there by default |
| `make groute-probe` | A global route of the tree stage's database with capacity held back and no overflow limit, to compare placements |
| `make hub-report` | The stall hub to every stall endpoint, and the lane clock gates' clock against the mean register arrival, against the B step's budget |
| `make sram-paths` | The worst setup and hold paths at ss and ff on sign-off's parasitics (`PATHS_SIGNOFF`, default `build/signoff/dlp_top`): all paths, those into and from an SRAM, and each interface's ports, each marked by whether it touches an SRAM |
| `make clock-report`, `make final-picture` | Insertion delay and skew of each clock at each corner, and a picture of the final database by unit |
| `make views`, `make views-bad` | Hand-off views from the final database and their check |
| `make b-sources`, `make b-bench` | The B step's sources (a copy of the RTL, model and testbench with the patches of `eco/` applied, in `build/b/src`) and its testbench |
| `make b-step`, `make b-checks` | The B step from the A step's final database, into `build/flow_b/` (`FLOW_B=build/NAME`), then its release-path report, scan shift and base-layer comparison |
| `make compare-base B_GDS=PATH`, `make compare-base-bad` | Every layer through li1 of the two steppings' GDS files, by XOR |
| `PLACE_DENSITY=D` | Target density of global placement (default 0.5; run p17 tried 0.3) |
| `PDN_MET4_PITCH=P`, `STREET_DENSITY=N`, `READER_PORT_BOX=1` | Pitch of the met4 straps a rail (default 54.28 um), a partial blockage over the street between columns 2 and 3, the reader's port logic beside the rasterizer pins (both off; runs p19 and p20) |
| `make model` | The two Murphi models of the tile-list protocol (outside CI) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.
