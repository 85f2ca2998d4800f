{
  "top": "quad",
  "files": [
    "rtl/common/ikaite_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_1r1w_128x64.sv",
    "rtl/common/ram_sp_256x32.sv",
    "rtl/router/router_crossbar.sv",
    "rtl/router/router_dest_fifo.sv",
    "rtl/router/router_epoch_tracker.sv",
    "rtl/router/router_local_input.sv",
    "rtl/router/router_lookup.sv",
    "rtl/router/router_mesh_input.sv",
    "rtl/router/router_route_decode.sv",
    "rtl/router/router_route_state.sv",
    "rtl/router/router_rr_arbiter.sv",
    "rtl/router/router_switch_alloc.sv",
    "rtl/router/router_vc_alloc.sv",
    "rtl/router/router.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/quad/quad_reset_stretch.sv",
    "rtl/quad/quad_faults.sv",
    "rtl/quad/quad_epoch.sv",
    "rtl/quad/quad_apb.sv",
    "rtl/quad/quad_ni_inject.sv",
    "rtl/quad/quad_ni_eject.sv",
    "rtl/quad/quad_ni.sv",
    "rtl/quad/quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
    "top": "quad_tb",
    "files": [
      "model/quad_ref_pkg.sv",
      "tb/quad_tb_pkg.sv",
      "tb/quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=heads",
      "+test=stream",
      "+test=random +seed=1",
      "+test=fault_repair",
      "+test=fault_timing",
      "+test=apb",
      "+test=resets",
      "+test=fill",
      "+test=power_on"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/quad_ref_pkg.sv",
  "macros": [
    "router",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quad/config.mk",
    "sdc": [
      "constraints/quad.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
