{
  "top": "sjf_slice",
  "files": [
    "build/eco/src/rtl/common/sjf_pkg.sv",
    "build/eco/src/rtl/common/sjf_sync.sv",
    "build/eco/src/rtl/common/sjf_clock_gate.sv",
    "build/eco/src/rtl/common/sjf_bank_ram.sv",
    "build/eco/src/rtl/common/sjf_keyset_ram.sv",
    "build/eco/src/rtl/slice/*.sv"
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
      "build/eco/src/rtl/common/sjf_record_ram.sv",
      "build/eco/src/rtl/common/sjf_fifo.sv",
      "build/eco/src/rtl/common/sjf_async_fifo.sv",
      "build/eco/src/rtl/reorder/*.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/model/sjf_model_pkg.sv",
      "build/eco/src/model/sjf_model_slice.sv",
      "build/eco/src/model/sjf_model_reorder.sv",
      "build/eco/src/model/sjf_model.sv",
      "build/eco/src/tb/sjf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/keyset256.hex"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=filter +seed=2 +then=backlog",
      "+test=window +seed=3",
      "+test=frames +seed=4",
      "+test=build +seed=5 +then=build_long",
      "+test=keyset +seed=6",
      "+test=clear +seed=7",
      "+test=reset +seed=8 +then=scan_ring",
      "+test=ring +seed=10",
      "+test=bloom +seed=12",
      "+test=workload +seed=1 +older_first=f",
      "+test=hot_keys +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/sjf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sjf_slice/settings.tcl",
    "sdc": [
      "constraints/sjf_slice.func.sdc"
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
