{
  "top": "viu_cluster",
  "files": [
    "rtl/viu_pkg.sv",
    "rtl/viu_clock_gate.sv",
    "rtl/viu_regfile_sram.sv",
    "rtl/viu_regfile.sv",
    "rtl/viu_operand_select.sv",
    "rtl/viu_mul_array.sv",
    "rtl/viu_compressor_tree.sv",
    "rtl/viu_mul_pipe.sv",
    "rtl/viu_shifter.sv",
    "rtl/viu_reduce_first.sv",
    "rtl/viu_prefix_adder.sv",
    "rtl/viu_add_pipe.sv",
    "rtl/viu_slice_load_queue.sv",
    "rtl/viu_slice.sv",
    "rtl/viu_reset_sync.sv",
    "rtl/viu_config.sv",
    "rtl/viu_mask_file.sv",
    "rtl/viu_issue_port.sv",
    "rtl/viu_decode.sv",
    "rtl/viu_scoreboard.sv",
    "rtl/viu_read_ports.sv",
    "rtl/viu_load_order.sv",
    "rtl/viu_sequencer.sv",
    "rtl/viu_crossbar.sv",
    "rtl/viu_reduce_tree.sv",
    "rtl/viu_load_port.sv",
    "rtl/viu_store_port.sv",
    "rtl/viu_scalar_port.sv",
    "rtl/viu_cluster.sv"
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
    "sync": false
  },
  "bench": {
    "top": "viu_tb",
    "files": [
      "models/viu_ref_pkg.sv",
      "tb/viu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=loads",
      "+test=accum",
      "+test=narrow",
      "+test=scalar",
      "+test=config",
      "+test=reset",
      "+test=ops",
      "+test=load_behind_stall,pending_writes,inactive_elements"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "models/viu_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "viu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/viu_cluster/config.mk",
    "sdc": [
      "flow/viu_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_int8_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
