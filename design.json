{
  "top": "angora_trd",
  "files": [
    "rtl/trd_pkg.sv",
    "rtl/adc_fifo.sv",
    "rtl/aligner.sv",
    "rtl/angora_trd.sv",
    "rtl/cfg_port.sv",
    "rtl/cordic_angle.sv",
    "rtl/cordic_vector.sv",
    "rtl/cp_sync.sv",
    "rtl/detector.sv",
    "rtl/farrow.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/nco_mixer.sv",
    "rtl/pilot_loop.sv",
    "rtl/sat_if.sv",
    "rtl/tbuf_ctrl.sv",
    "rtl/trd_clock_gate.sv",
    "rtl/trd_clock_mux.sv",
    "rtl/trd_reset_sync.sv",
    "rtl/trd_sram.sv",
    "rtl/trd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "adc_clk",
      "period_ns": 30.518,
      "target_ns": 30.518
    },
    {
      "port": "sat_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sat_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "angora_trd_tb",
    "files": [
      "tb/angora_trd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acq_r0",
      "+test=acq_r1_p1900",
      "+test=overflow_ready",
      "+test=handoff",
      "+test=coherent",
      "+test=reset_core",
      "+test=acq_noise",
      "+test=reset_sat",
      "+test=backpressure",
      "+test=markers",
      "+test=packets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/angora_model/receiver_fixed.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
