# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top placed](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers (`doc/interface.rst`), and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The RTL, the testbench, the two protocol models and the flow through placement exist, and the testbench, coverage and mutants pass. Placed timing misses the core clock by 2.6 ns (run p3). Of the four classes that failed at the first placement, the edge tests, the setup multipliers and the APPENDS counter now meet, and the bank half-cycle reads, setup's issue logic and the request-ready flop still fail, behind a new worst path from the prefetch buffer's read into decode (runs/p3-placement.rst). Each miss of the project's own scripts stands in `signoff/pending`. The clock tree, routing, GDS and the B step do not exist yet, so most sign-off checks have not run. The runs behind each figure are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 11.574 ns, WNS >= 0 | WNS -2.593 ns, TNS -1,092 ns after placement (placement parasitics, ideal clocks); -7.927 ns with global-route wires before the fixes | p3, 5db2893; p1, 4236a00 |
| Hold at ff | >= 0 | not timed (no clock tree) | |
| Register-port clock, 25 MHz | WNS >= 0 | +14.814 ns after placement | p3, 5db2893 |
| Scan shift at 20 MHz | WNS >= 0 | constraints read and checked, not timed | p1, 4236a00 |
| Core insertion delay | <= 3.5 ns | no clock tree yet | |
| AXI4 input and output budget | 6.3 ns | slack +2.056 and +3.219 ns | p3, 5db2893 |
| Rasterizer input and output budget | 4.6 ns | slack -1.848 and +4.614 ns | p3, 5db2893 |
| Register-port budget | 20 ns | slack +14.814 ns | p3, 5db2893 |
| Outline and utilization | about 1.4:1 at 46% | 1.399:1 at 45.96% (48.1% as placed) | p1, 4236a00 |
| Pin sides | AXI4 north, rasterizer east, the rest west | as planned, held by the floorplan check | p1, 4236a00 |
| Routing layers | met1 to met5 | met1 to met5 set, not routed | |
| Static IR drop | <= 3% per rail | not run | |
| Spare cells | >= 2% of cell area, a group within 150 um of every cell | 3.0%, 137 um | p1, 4236a00 |
| Hub to lane clock-gate enable, and to every other stall endpoint | <= 3.0 ns, and 4.6 ns | 2.853 ns; 58 free-map flops up to 4.947 ns | p3, 5db2893 |
| Triangle rate | <= 4.0 cycles a triangle | 4.0 | f1, f000748 |
| Append rate | >= 4.0 a cycle, 8 lanes | 8.0 | f1, f000748 |
| First entry after a request | <= 5 cycles | 5 (bench assertion on every idle request) | f1, f000748 |
| Size as placed | about 37,000 cells | 78,948 cells, 772,481 um2 | p1, 4236a00 |
| B step (metal-only) | both steppings signed off | not started | |

## Tools

The project needs the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang, Verilator, KLayout, and rumur for `make model`, as installed on the build machine, with the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants on the RTL, synthesis and global placement, the early sign-off run on the placed database, and the floorplan check |
| `make bench` | Testbench runs on the RTL |
| `make synth`, `make floorplan`, `make pdn`, `make place` | Flow stages, each writing its database to `build/flow/` |
| `make model` | The two Murphi models of the tile-list protocol (outside CI) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.
