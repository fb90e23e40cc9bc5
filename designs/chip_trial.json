{
  "top": "chip_trial",
  "files": [
    "rtl/csi_agg_pkg.sv",
    "rtl/bank_mux.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/crc16_32.sv",
    "rtl/csi_agg.sv",
    "rtl/csi_rx.sv",
    "rtl/hdr_ecc.sv",
    "rtl/packetizer.sv",
    "rtl/pool_bank.sv",
    "rtl/pool_mgr.sv",
    "rtl/pool_reader.sv",
    "rtl/reg_file.sv",
    "rtl/reg_if.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_lane_align.sv",
    "rtl/rx_packet.sv",
    "rtl/sat_counter.sv",
    "rtl/sched_dwrr.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_writer.sv",
    "rtl/sync_2ff.sv",
    "rtl/write_xbar.sv",
    "trial/rtl/chip_trial.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_rx",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chip_trial_tb",
    "files": [
      "model/csi_agg_ref_pkg.sv",
      "trial/tb/chip_trial_tb.sv"
    ],
    "inc": [
      "tb",
      "trial/tb"
    ],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stagger",
      "+test=errors",
      "+test=samevc",
      "+test=banks",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=corereset",
      "+test=disable",
      "+test=frames",
      "+test=models"
    ]
  },
  "spec": "doc/chip_trial.rst",
  "model": "model/csi_agg_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "csi_agg"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "trial/flow/settings.tcl",
    "sdc": [
      "trial/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
