# Display-list processor built with eight lanes: testbench configuration
include = "signoff/dlp_top.limits.toml"

# Written by make bench-lanes8 from design.json, with DLP_LANES=8 and the lanes and workload runs
design = "build/bench_lanes8/design.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
