{
  "top": "mctl",
  "files": [
    "rtl/mctl_pkg.sv",
    "rtl/mctl.sv",
    "rtl/mctl_async_fifo.sv",
    "rtl/mctl_axi.sv",
    "rtl/mctl_axi_addr.sv",
    "rtl/mctl_axi_bqueue.sv",
    "rtl/mctl_axi_slice.sv",
    "rtl/mctl_axi_wbeat.sv",
    "rtl/mctl_clock_gate.sv",
    "rtl/mctl_clock_out.sv",
    "rtl/mctl_delay_segment.sv",
    "rtl/mctl_launch.sv",
    "rtl/mctl_launch_delay.sv",
    "rtl/mctl_launch_exec.sv",
    "rtl/mctl_regs.sv",
    "rtl/mctl_regs_ahb.sv",
    "rtl/mctl_regs_field.sv",
    "rtl/mctl_reset_sync.sv",
    "rtl/mctl_rpath.sv",
    "rtl/mctl_rpath_lane.sv",
    "rtl/mctl_rpath_return.sv",
    "rtl/mctl_rs_codeword.sv",
    "rtl/mctl_rs_encoder.sv",
    "rtl/mctl_sched.sv",
    "rtl/mctl_sched_oldest.sv",
    "rtl/mctl_sched_wblines.sv",
    "rtl/mctl_scrub.sv",
    "rtl/mctl_scrub_log.sv",
    "rtl/mctl_scrub_walk.sv",
    "rtl/mctl_sram_1p_256x16.sv",
    "rtl/mctl_sram_1p_256x48.sv",
    "rtl/mctl_sram_2p_256x16.sv",
    "rtl/mctl_sram_2p_256x32.sv",
    "rtl/mctl_sync.sv",
    "rtl/mctl_wpath.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_mem",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rck0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rck1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rck2",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mctl_tb",
    "files": [
      "tb/mctl_tb_ref_pkg.sv",
      "tb/mctl_tb_memory_pkg.sv",
      "tb/mctl_tb_score_pkg.sv",
      "tb/mctl_tb_sdram.sv",
      "tb/mctl_tb_board.sv",
      "tb/mctl_tb_axi.sv",
      "tb/mctl_tb_ahb.sv",
      "tb/mctl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=partial +seed=1",
      "+test=errors +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_mem +seed=1",
      "+test=reset_ahb +seed=1",
      "+test=calibration +seed=1",
      "+test=drift +seed=1",
      "+test=fill +seed=1",
      "+test=retry +seed=1",
      "+test=axi +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reed_solomon.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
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
    "figure": "bench_seq_read_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}