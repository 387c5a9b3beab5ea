{
  "top": "che_node",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_pilot.sv",
    "rtl/sram_work.sv",
    "rtl/sram_bank.sv",
    "rtl/link_rx_buffer.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_lane.sv",
    "rtl/fft_engine.sv",
    "rtl/power_sums.sv",
    "rtl/pil_rx.sv",
    "rtl/pil_fifo.sv",
    "rtl/ingress_corr.sv",
    "rtl/bank_arbiter.sv",
    "rtl/est_readout.sv",
    "rtl/chain_stats.sv",
    "rtl/chain_relay.sv",
    "rtl/axi_regs.sv",
    "rtl/ctl_bridge.sv",
    "rtl/occasion_ctrl.sv",
    "rtl/che_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.81818,
      "target_ns": 1.81818
    },
    {
      "port": "rx_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "che_node_tb",
    "files": [
      "tb/chain_neighbour.sv",
      "tb/che_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=roles_middle",
      "+test=roles_tail",
      "+test=taps",
      "+test=layers",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_ctl",
      "+test=relay_drop",
      "+test=backpressure",
      "+test=axi_pilot",
      "+test=fifo_absorb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/che_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
