{
  "top": "rfib",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_hist.sv",
    "rtl/lib/sram_state.sv",
    "rtl/lib/bit_sync.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_spectrum.sv",
    "rtl/lane/binner.sv",
    "rtl/lane/normalizer.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/hist_bank.sv",
    "rtl/lane/state_store.sv",
    "rtl/lane/search_compare.sv",
    "rtl/lane/search_cum_array.sv",
    "rtl/lane/search_window.sv",
    "rtl/lane/search_divider.sv",
    "rtl/lane/search_rebin.sv",
    "rtl/lane/hist_search.sv",
    "rtl/lane/rfib_lane.sv",
    "rtl/top/beat_delay.sv",
    "rtl/top/burst_detect.sv",
    "rtl/top/config_sync.sv",
    "rtl/top/core_status.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/spectrum_buffer.sv",
    "rtl/top/status_sync.sv",
    "rtl/top/stream_in.sv",
    "rtl/top/stream_out.sv",
    "rtl/top/zero_dm.sv",
    "rtl/top/rfib.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "rfib_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/rfib_tb_case.sv",
      "tb/rfib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clip",
      "+test=zero",
      "+test=burst",
      "+test=narrow",
      "+test=gaps",
      "+test=align",
      "+test=lost",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfib_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rfib_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfib/config.mk",
    "sdc": [
      "constraints/rfib_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
