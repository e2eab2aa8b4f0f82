{
  "top": "xsw",
  "files": [
    "rtl/xsw_clock_gate.sv",
    "rtl/xsw_revision.sv",
    "rtl/xsw_sync.sv",
    "rtl/xsw_reset_sync.sv",
    "rtl/xsw_sram_256x256.sv",
    "rtl/xsw_sram_256x34.sv",
    "rtl/xsw_sram_128x64.sv",
    "rtl/xsw_ingress.sv",
    "rtl/xsw_staging_fifo.sv",
    "rtl/xsw_voq_pointers.sv",
    "rtl/xsw_buffer.sv",
    "rtl/xsw_slot_table.sv",
    "rtl/xsw_read_ctrl.sv",
    "rtl/xsw_crossbar.sv",
    "rtl/xsw_egress.sv",
    "rtl/xsw_jitter_monitor.sv",
    "rtl/xsw_mbist.sv",
    "rtl/xsw_regs.sv",
    "rtl/xsw_apb_bridge.sv",
    "rtl/xsw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9142857,
      "target_ns": 0.9142857
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xsw_tb",
    "files": [
      "model/xsw_model.sv",
      "tb/xsw_tb_pkg.sv",
      "tb/xsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_port",
      "+test=resets",
      "+test=swap",
      "+test=queues",
      "+test=parity_inject",
      "+test=drop_status",
      "+test=bist",
      "+test=monitors",
      "+test=mesh",
      "+test=bridge_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xsw_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": 100.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Terabit Switching: A Survey of Techniques and Current Products"
    ]
  }
}
