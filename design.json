{
  "top": "salalah_pc",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/salalah_pc.sv",
    "rtl/spc_block_scale.sv",
    "rtl/spc_butterfly.sv",
    "rtl/spc_carry_save_multiplier.sv",
    "rtl/spc_clock_gate.sv",
    "rtl/spc_complex_multiplier.sv",
    "rtl/spc_core_regs.sv",
    "rtl/spc_ddc.sv",
    "rtl/spc_ddc_round.sv",
    "rtl/spc_drain.sv",
    "rtl/spc_engine.sv",
    "rtl/spc_engine_control.sv",
    "rtl/spc_fabric_regs.sv",
    "rtl/spc_inverse_butterfly.sv",
    "rtl/spc_line_control.sv",
    "rtl/spc_osb.sv",
    "rtl/spc_output.sv",
    "rtl/spc_regfile.sv",
    "rtl/spc_reset_sync.sv",
    "rtl/spc_round.sv",
    "rtl/spc_scheduler.sv",
    "rtl/spc_sram_bank.sv",
    "rtl/spc_sram_history.sv",
    "rtl/spc_sram_spectrum.sv",
    "rtl/spc_sram_work.sv",
    "rtl/spc_sync.sv",
    "rtl/spc_twiddle_lookup.sv",
    "rtl/spc_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "salalah_pc_tb",
    "files": [
      "tb/spc_tb_pkg.sv",
      "tb/spc_tb_ahb_master.sv",
      "tb/salalah_pc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hops8",
      "+test=ready_bursts",
      "+test=cut",
      "+test=config_midline",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=spectrum",
      "+test=stop",
      "+test=overrun",
      "+test=saturation",
      "+test=history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/salalah/chain.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/salalah_pc.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Development of a system for compressing echo signals of different duration"
    ]
  }
}
