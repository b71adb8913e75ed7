{
  "top": "pqs",
  "files": [
    "rtl/pqs_reset_sync.sv",
    "rtl/pqs_synchronizer.sv",
    "rtl/pqs_clock_gate.sv",
    "rtl/pqs_sram_256x64.sv",
    "rtl/pqs_sram_256x32.sv",
    "rtl/pqs_ingress.sv",
    "rtl/pqs_queue.sv",
    "rtl/pqs_projection.sv",
    "rtl/pqs_visibility.sv",
    "rtl/pqs_pager.sv",
    "rtl/pqs_refill.sv",
    "rtl/pqs_sampler.sv",
    "rtl/pqs_slab_bank.sv",
    "rtl/pqs_crossbar.sv",
    "rtl/pqs_lane.sv",
    "rtl/pqs_result.sv",
    "rtl/pqs_through_bus.sv",
    "rtl/pqs_ahb_slave.sv",
    "rtl/pqs_config.sv",
    "rtl/pqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqs_tb",
    "files": [
      "tb/pqs_tb_pkg.sv",
      "tb/pqs_tb_ahb_master.sv",
      "tb/pqs_tb_query_source.sv",
      "tb/pqs_tb_result_sink.sv",
      "tb/pqs_tb_slab_source.sv",
      "tb/pqs_tb_through_bus.sv",
      "tb/pqs_tb_port_monitor.sv",
      "tb/pqs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=7",
      "+test=unseen +seed=3",
      "+test=wrap +seed=4",
      "+test=evict +seed=5",
      "+test=edge +seed=6",
      "+test=frames +seed=8",
      "+test=resets +seed=9",
      "+test=crossing +seed=10",
      "+test=ahb +seed=11",
      "+test=projection +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pqs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pqs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
