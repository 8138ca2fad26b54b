{
  "top": "sjf_reorder",
  "files": [
    "rtl/common/sjf_pkg.sv",
    "rtl/common/sjf_sync.sv",
    "rtl/common/sjf_clock_gate.sv",
    "rtl/common/sjf_record_ram.sv",
    "rtl/reorder/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sjf_top_tb",
    "files": [
      "rtl/common/sjf_bank_ram.sv",
      "rtl/common/sjf_keyset_ram.sv",
      "rtl/common/sjf_fifo.sv",
      "rtl/common/sjf_async_fifo.sv",
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
      "model/sjf_model_pkg.sv",
      "model/sjf_model_slice.sv",
      "model/sjf_model_reorder.sv",
      "model/sjf_model.sv",
      "tb/sjf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/keyset256.hex"
    ],
    "instance": "dut.u_reorder",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=filter +seed=2 +then=backlog",
      "+test=window +seed=3",
      "+test=frames +seed=4",
      "+test=build +seed=5 +then=build_long",
      "+test=keyset +seed=6",
      "+test=clear +seed=7",
      "+test=reset +seed=8 +then=scan_ring",
      "+test=reset_sweep +seed=9",
      "+test=ring +seed=10",
      "+test=slots +seed=11",
      "+test=bloom +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sjf_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sjf_reorder/settings.tcl",
    "sdc": [
      "constraints/sjf_reorder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Zero-Waste FIFO for GPU pipelines",
      "Design and Verification of Asynchronous FIFO for Clock Domain Crossing Error Detection using UVM"
    ]
  }
}