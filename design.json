{
  "top": "paterna_rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/common/rtu_icg.sv",
    "rtl/common/rtu_ram_256x128.sv",
    "rtl/common/rtu_ram_256x64.sv",
    "rtl/common/rtu_ram_64x256.sv",
    "rtl/common/rtu_regfile_128x64.sv",
    "rtl/common/rtu_regfile_32x46.sv",
    "rtl/common/rtu_reset_sync.sv",
    "rtl/common/rtu_sync.sv",
    "rtl/slice/box_if.sv",
    "rtl/slice/child_sort.sv",
    "rtl/slice/leaf_if.sv",
    "rtl/slice/node_fetch.sv",
    "rtl/slice/ray_sched.sv",
    "rtl/slice/ray_state.sv",
    "rtl/slice/rtu_slice.sv",
    "rtl/slice/trav_stack.sv",
    "rtl/top/hit_route.sv",
    "rtl/top/l1_arb.sv",
    "rtl/top/leaf_arb.sv",
    "rtl/top/paterna_rtu.sv",
    "rtl/top/ray_dispatch.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/ring_regs.sv",
    "rtl/top/spill_xbar.sv",
    "rtl/top/stack_pages.sv",
    "rtl/top/top_broadcast_stage.sv",
    "rtl/top/top_column_stage.sv",
    "rtl/top/top_register_stage.sv",
    "rtl/top/top_round_robin.sv",
    "rtl/top/top_skid_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.142857,
      "target_ns": 1.142857
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_tb_pkg.sv",
      "tb/box_tester.sv",
      "tb/l1_model.sv",
      "tb/ray_requester.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=deep",
      "+test=ooo",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=ring",
      "+test=rebuild",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stack"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "rtu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/paterna_rtu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_visits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
