{
  "top": "ilv_channel",
  "files": [
    "rtl/ilv_pkg.sv",
    "rtl/ilv_clock_gate.sv",
    "rtl/ilv_sram_1r1w_128x64.sv",
    "rtl/ilv_sram_1rw_256x64.sv",
    "rtl/ilv_input_slicer.sv",
    "rtl/ilv_crc32.sv",
    "rtl/ilv_conv_encoder.sv",
    "rtl/ilv_codeword_writer.sv",
    "rtl/ilv_codeword_banks.sv",
    "rtl/ilv_qpp_address.sv",
    "rtl/ilv_bit_pick.sv",
    "rtl/ilv_symbol_mapper.sv",
    "rtl/ilv_row_pointers.sv",
    "rtl/ilv_channel_interleaver.sv",
    "rtl/ilv_slot_mapper.sv",
    "rtl/ilv_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "ilv_tb",
    "files": [
      "rtl/ilv_sync.sv",
      "rtl/ilv_reset_sync.sv",
      "rtl/ilv_reset_stage.sv",
      "rtl/ilv_ingress.sv",
      "rtl/ilv_egress.sv",
      "rtl/ilv_ahb_regs.sv",
      "rtl/ilv_config_sync.sv",
      "rtl/ilv_status_sync.sv",
      "rtl/ilv_top.sv",
      "tb/ilv_tb_pkg.sv",
      "tb/ilv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_channel_0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=blocks",
      "+test=gaps +seed=1",
      "+test=underflow",
      "+test=enable",
      "+test=credit",
      "+test=regs",
      "+test=core_reset +seed=3",
      "+test=ahb_reset +seed=4",
      "+test=reset_min +seed=5",
      "+test=gaps +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilv_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilv_channel/config.mk",
    "sdc": [
      "flow/ilv_channel/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_gslots_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optical Communications Coding and Synchronization (CCSDS), sections on the SCPPM encoder, the bit interleaver and the channel interleaver"
    ]
  }
}
