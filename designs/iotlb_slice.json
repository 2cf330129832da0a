{
  "top": "iotlb_slice",
  "files": [
    "rtl/iotlb_pkg.sv",
    "rtl/iotlb_clock_gate.sv",
    "rtl/iotlb_range_match.sv",
    "rtl/iotlb_missq.sv",
    "rtl/iotlb_slice_in.sv",
    "rtl/iotlb_sram_256x64.sv",
    "rtl/iotlb_slice_pipe.sv",
    "rtl/iotlb_slice_state.sv",
    "rtl/iotlb_sweep.sv",
    "rtl/iotlb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iotlb_tb",
    "files": [
      "rtl/iotlb_sync.sv",
      "rtl/iotlb_cdc.sv",
      "rtl/iotlb_apb.sv",
      "rtl/iotlb_ctx.sv",
      "rtl/iotlb_inv.sv",
      "rtl/iotlb_port_in.sv",
      "rtl/iotlb_ptw_if.sv",
      "rtl/iotlb_regs.sv",
      "rtl/iotlb_req_xbar.sv",
      "rtl/iotlb_reset_clocked.sv",
      "rtl/iotlb_reset_sync.sv",
      "rtl/iotlb_rsp_xbar.sv",
      "rtl/iotlb_top.sv",
      "tb/iotlb_page_table.sv",
      "tb/iotlb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/page_table_vectors.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=hit_latency +seed=1",
      "+test=workload +seed=1",
      "+test=walks +seed=2",
      "+test=invalidate +seed=3",
      "+test=backpressure +seed=4",
      "+test=apb +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=min_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=review +seed=9",
      "+test=random +seed=10",
      "+test=array +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iotlb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/iotlb_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
