{
  "top": "strand_bank",
  "files": [
    "rtl/strand_pkg.sv",
    "rtl/strand_clock_gate.sv",
    "rtl/strand_sync.sv",
    "rtl/strand_reset_sync.sv",
    "rtl/strand_secded_encode.sv",
    "rtl/strand_secded_decode.sv",
    "rtl/strand_data_ram.sv",
    "rtl/strand_check_ram.sv",
    "rtl/strand_bank_subbank.sv",
    "rtl/strand_bank_merge_entry.sv",
    "rtl/strand_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "strand_slice_tb",
    "files": [
      "rtl/strand_tag_ram.sv",
      "rtl/strand_age_ram.sv",
      "rtl/strand_ingress_order.sv",
      "rtl/strand_ingress.sv",
      "rtl/strand_egress.sv",
      "rtl/strand_egress_room.sv",
      "rtl/strand_io_ctrl.sv",
      "rtl/strand_csr.sv",
      "rtl/strand_ring_node.sv",
      "rtl/strand_merge_table.sv",
      "rtl/strand_miss_table.sv",
      "rtl/strand_tag_compare.sv",
      "rtl/strand_tag_hazard.sv",
      "rtl/strand_tag_replay.sv",
      "rtl/strand_tag_victim.sv",
      "rtl/strand_tag_return.sv",
      "rtl/strand_tag_pipe.sv",
      "rtl/strand_slice.sv",
      "model/strand_model.sv",
      "tb/strand_tb_pkg.sv",
      "tb/strand_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=misses",
      "+test=ioways",
      "+test=walk",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ecc",
      "+test=backpressure",
      "+test=random +seed=7",
      "+test=links"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/strand_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/strand_bank/config.mk",
    "sdc": [
      "constraints/strand_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_hit_lines_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
