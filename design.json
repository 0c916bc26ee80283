{
  "top": "indri_feq",
  "files": [
    "rtl/booth_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/csa_tree.sv",
    "rtl/egress_fifo.sv",
    "rtl/egress_pack.sv",
    "rtl/egress_tx.sv",
    "rtl/feq_eq.sv",
    "rtl/gain_divider.sv",
    "rtl/indri_core.sv",
    "rtl/indri_feq.sv",
    "rtl/ingress_fifo.sv",
    "rtl/ingress_rx.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/slicer.sv",
    "rtl/snr_est.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_ctrl.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_bm.sv",
    "rtl/trellis_decoder.sv",
    "rtl/trellis_tb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ig_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "indri_feq_tb",
    "files": [
      "tb/indri_feq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_lines",
      "+test=idle",
      "+test=peak",
      "+test=resets +seed=1",
      "+test=swaps +seed=1",
      "+test=host +seed=1",
      "+test=cut +seed=1",
      "+test=host_order +seed=1",
      "+test=lms_shift +seed=1",
      "+test=bist_reset +seed=1",
      "+test=host_load +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/indri_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mtones",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
