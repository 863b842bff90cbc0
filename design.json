{
  "top": "rans_enc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/lane_prefix_adder.sv",
    "rtl/lane_product_rows.sv",
    "rtl/lane_product_sum.sv",
    "rtl/coding_lane.sv",
    "rtl/context_model.sv",
    "rtl/reciprocal_filler.sv",
    "rtl/reciprocal_table.sv",
    "rtl/record_packer.sv",
    "rtl/register_counter.sv",
    "rtl/register_bank.sv",
    "rtl/return_unpacker.sv",
    "rtl/ring_node.sv",
    "rtl/symbol_input.sv",
    "rtl/word_merger.sv",
    "rtl/rans_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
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
    "top": "rans_enc_tb",
    "files": [
      "tb/rans_ref_pkg.sv",
      "tb/rans_enc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tandem +seed=2",
      "+test=short +seed=3",
      "+test=chunks +seed=4",
      "+test=extremes +seed=5",
      "+test=backpressure +seed=6",
      "+test=registers +seed=7",
      "+test=ring_reset +seed=8",
      "+test=core_reset +seed=9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mixed +seed=11",
      "+test=registers,reply_window +seed=12 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rans_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
