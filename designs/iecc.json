{
  "top": "iecc",
  "files": [
    "rtl/iecc_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/cache_fill_unit.sv",
    "rtl/cache_lookup.sv",
    "rtl/cache_state.sv",
    "rtl/cache_write_queue.sv",
    "rtl/check_cache.sv",
    "rtl/check_sequencer.sv",
    "rtl/clamp.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/csr_axil.sv",
    "rtl/ecc_codec.sv",
    "rtl/hit_queue.sv",
    "rtl/iecc.sv",
    "rtl/pending_arbiter.sv",
    "rtl/pending_table.sv",
    "rtl/power_control.sv",
    "rtl/priority_encoder.sv",
    "rtl/read_arbiter.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reorder_drain.sv",
    "rtl/reorder_output.sv",
    "rtl/reorder_slots.sv",
    "rtl/request_mapper.sv",
    "rtl/secded_decoder.sv",
    "rtl/secded_encoder.sv",
    "rtl/slot_table.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_reorder.sv",
    "rtl/sram_tag.sv",
    "rtl/synchronizer.sv",
    "rtl/write_beat_fifo.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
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
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iecc_tb",
    "files": [
      "tb/iecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hsiao_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream",
      "+test=latency",
      "+test=errors",
      "+test=workload",
      "+test=hazards",
      "+test=resets",
      "+test=power",
      "+test=registers",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iecc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "check_cache"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iecc/config.mk",
    "sdc": [
      "constraints/iecc_func_on.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architectures for Reliable High-Performance Circuits"
    ]
  }
}