{
  "top": "talus_dpc",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/dpc_beam.sv",
    "rtl/dpc_block_control.sv",
    "rtl/dpc_config_rx.sv",
    "rtl/dpc_fft.sv",
    "rtl/dpc_fft_booth.sv",
    "rtl/dpc_fft_butterfly.sv",
    "rtl/dpc_fft_cmul.sv",
    "rtl/dpc_fft_compress.sv",
    "rtl/dpc_fft_rotate.sv",
    "rtl/dpc_fft_round.sv",
    "rtl/dpc_fft_slot.sv",
    "rtl/dpc_fft_stage.sv",
    "rtl/dpc_fft_stage_ram.sv",
    "rtl/dpc_fft_w32.sv",
    "rtl/dpc_fft_w8.sv",
    "rtl/dpc_framer.sv",
    "rtl/dpc_ramp.sv",
    "rtl/dpc_reorder.sv",
    "rtl/dpc_reorder_ram.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_sram_1p.sv",
    "rtl/dpc_sram_2p.sv",
    "rtl/dpc_sync.sv",
    "rtl/dpc_top_branch.sv",
    "rtl/dpc_top_cfg_tx.sv",
    "rtl/dpc_top_egress.sv",
    "rtl/dpc_top_framer.sv",
    "rtl/dpc_top_ingress.sv",
    "rtl/dpc_top_reg_access.sv",
    "rtl/dpc_top_reg_port.sv",
    "rtl/dpc_top_sequencer.sv",
    "rtl/dpc_top_twiddle.sv",
    "rtl/talus_dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "talus_dpc_tb",
    "files": [
      "tb/talus_dpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=sustained +pattern=strobe:0,3,5 +reg_period_ns=40",
      "+test=dwell +case=short_dwells +pattern=strobe:1,4,6 +reg_period_ns=10.3",
      "+test=dwell +case=reload +pattern=sixteen:0,2,4,6,9,13 +reg_period_ns=10.3",
      "+test=dwell +case=saturation +pattern=burst:30 +late_commit +reg_period_ns=10.3",
      "+test=register +case=port +reg_period_ns=40",
      "+test=reset,interrupt,held_access,sram_steps +case=unity +reg_period_ns=40 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=cadence,frame_short,frame_long,frame_break,frame_exact,interrupt +case=unity +reg_period_ns=10.3",
      "+test=saturation +case=saturation_clear +reg_period_ns=10.3",
      "+test=sweep +case=unity +reg_period_ns=10.3",
      "+test=strobes,bursts +case=short_dwells,unity +reg_period_ns=10.3",
      "+test=link_reset,handover +case=unity,saturation +reg_period_ns=10.3",
      "+test=restart +case=saturation +reg_period_ns=10.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dpc_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/talus_dpc/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
