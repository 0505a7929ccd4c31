# lahontan-dlp

The display-list processor and tile binner of an automotive instrument-cluster graphics controller. It fetches display lists over a 64-bit AXI4 read port, decodes state, triangle, rectangle and flow-control commands, and appends each primitive's address to the lists of the 64 x 64-pixel tiles that it covers, eight tiles a cycle, for a rasterizer that reads them back one tile at a time. The block `dlp_top` is built in sky130 (sky130_fd_sc_hd, sky130_sram_macros) at 86.4 MHz, with nine 512 x 32 SRAMs.

![dlp_top placed](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), what is seen at the ports and registers (`doc/interface.rst`), and the design review (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The design is not signed off. The RTL, the testbench and the flow through placement exist. Clock tree, routing, GDS and the B step do not exist yet, so most sign-off checks have not run.

TARGETS_TABLE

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
