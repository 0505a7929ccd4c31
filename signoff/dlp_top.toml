# Display-list processor and tile binner: sign-off configuration
include = "signoff/dlp_top.limits.toml"
design = "design.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
