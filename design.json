{
  "top": "unbrx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/conditioner.sv",
    "rtl/conditioner_comb.sv",
    "rtl/conditioner_fir.sv",
    "rtl/conditioner_integrator.sv",
    "rtl/conditioner_output.sv",
    "rtl/demodulator.sv",
    "rtl/demodulator_frame.sv",
    "rtl/demodulator_slots.sv",
    "rtl/deskew.sv",
    "rtl/detector.sv",
    "rtl/detector_datapath.sv",
    "rtl/detector_multiplier.sv",
    "rtl/detector_queue.sv",
    "rtl/detector_twiddle.sv",
    "rtl/engine.sv",
    "rtl/engine_admission.sv",
    "rtl/engine_datapath.sv",
    "rtl/engine_energy.sv",
    "rtl/engine_mask.sv",
    "rtl/engine_mixer.sv",
    "rtl/engine_nco.sv",
    "rtl/engine_reader.sv",
    "rtl/engine_sine_rom.sv",
    "rtl/engine_test_port.sv",
    "rtl/lane_rx.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_bit.sv",
    "rtl/sample_buffer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/unbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 38.14,
      "target_ns": 38.14
    },
    {
      "port": "lane_clk1",
      "period_ns": 38.14,
      "target_ns": 38.14
    },
    {
      "port": "lane_clk2",
      "period_ns": 38.14,
      "target_ns": 38.14
    },
    {
      "port": "lane_clk3",
      "period_ns": 38.14,
      "target_ns": 38.14
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "unbrx_tb",
    "files": [
      "tb/lane_driver.sv",
      "tb/register_driver.sv",
      "tb/frame_monitor.sv",
      "tb/unbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=align +seed=1",
      "+test=skew6 +seed=2",
      "+test=conditioner +seed=3",
      "+test=lane_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=detector",
      "+test=admission +seed=6",
      "+test=regport +seed=7",
      "+test=frames +seed=8",
      "+test=workload",
      "+test=search +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/unbrx_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/unbrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
