{
  "top": "dlp_top",
  "files": [
    "rtl/dlp_pkg.sv",
    "rtl/dlp_sync.sv",
    "rtl/dlp_reset_sync.sv",
    "rtl/dlp_clock_gate.sv",
    "rtl/dlp_sram_512x32.sv",
    "rtl/dlp_regport.sv",
    "rtl/dlp_regs.sv",
    "rtl/dlp_fetch.sv",
    "rtl/dlp_decode.sv",
    "rtl/dlp_setup.sv",
    "rtl/dlp_traverse.sv",
    "rtl/dlp_lane.sv",
    "rtl/dlp_freemap.sv",
    "rtl/dlp_stall_hub.sv",
    "rtl/dlp_slot.sv",
    "rtl/dlp_reader.sv",
    "rtl/dlp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.574, "target_ns": 11.574},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dlp_tb",
    "files": [
      "model/dlp_model_pkg.sv",
      "tb/dlp_axi_memory.sv",
      "tb/dlp_raster_model.sv",
      "tb/dlp_reg_host.sv",
      "tb/dlp_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=faults",
      "+test=lists",
      "+test=exhaustion",
      "+test=frames",
      "+test=resets",
      "+test=registers",
      "+test=lanes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dlp_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
