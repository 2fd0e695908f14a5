{
  "top": "evr_chip",
  "files": [
    "rtl/evr_pkg.sv",
    "rtl/evr_sync.sv",
    "rtl/evr_reset_sync.sv",
    "rtl/evr_clock_gate.sv",
    "rtl/evr_clock_mux.sv",
    "rtl/evr_pad_in.sv",
    "rtl/evr_pad_out.sv",
    "rtl/evr_pad_supply.sv",
    "rtl/evr_sram_1p.sv",
    "rtl/evr_sram_2p.sv",
    "rtl/evr_ddr_out.sv",
    "rtl/evr_hit_fifo.sv",
    "rtl/evr_rx.sv",
    "rtl/evr_window.sv",
    "rtl/evr_depth.sv",
    "rtl/evr_cluster.sv",
    "rtl/evr_module.sv",
    "rtl/evr_correct.sv",
    "rtl/evr_bank.sv",
    "rtl/evr_xbar.sv",
    "rtl/evr_merge.sv",
    "rtl/evr_outbuf.sv",
    "rtl/evr_link_tx.sv",
    "rtl/evr_ring.sv",
    "rtl/evr_regs.sv",
    "rtl/evr_core.sv",
    "rtl/evr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "fe0_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "fe1_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "fe2_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "fe3_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "out_refclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "evr_tb", "files": ["tb/evr_tb.sv"], "inc": [], "data": ["tb/vectors"], "seconds": 20, "plusargs": ["+test=workload", "+test=saturate", "+test=latency", "+test=intake", "+test=ring", "+test=windows", "+test=errors", "+test=holdoff", "+test=tsync", "+test=chip_reset", "+test=link_reset", "+test=output_reset"]},
  "spec": "doc/plan.rst",
  "model": "model/evr_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/evr_chip_func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
