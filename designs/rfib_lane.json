{
  "top": "rfib_lane",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_hist.sv",
    "rtl/lib/sram_state.sv",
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
    "rtl/lane/rfib_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfib_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/lib/bit_sync.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sram_spectrum.sv",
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
      "rtl/top/rfib.sv",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfib_lane/config.mk",
    "sdc": [
      "constraints/rfib_lane_flow.sdc"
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
