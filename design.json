{
  "top": "lenc",
  "files": [
    "rtl/lenc_sync.v",
    "rtl/lenc_reset.v",
    "rtl/lenc_clock_gate.v",
    "rtl/lenc_regs.v",
    "rtl/lenc_desc_check.v",
    "rtl/lenc_schedule.v",
    "rtl/lenc_desc.v",
    "rtl/lenc_ingress.v",
    "rtl/lenc_base_matrix.v",
    "rtl/lenc_parity_lane.v",
    "rtl/lenc_parity.v",
    "rtl/lenc_emit_packer.v",
    "rtl/lenc_emit_divider.v",
    "rtl/lenc_emit_setup.v",
    "rtl/lenc_emitter.v",
    "rtl/lenc_sram_cw.v",
    "rtl/lenc_cwbuf.v",
    "rtl/lenc_parser.v",
    "rtl/lenc_halves.v",
    "rtl/lenc_bank_arbiter.v",
    "rtl/lenc_sram_tone.v",
    "rtl/lenc_bank_slice.v",
    "rtl/lenc_read_ahead.v",
    "rtl/lenc_tone_reader.v",
    "rtl/lenc_lane.v",
    "rtl/lenc_stream_out.v",
    "rtl/lenc_passthrough.v",
    "rtl/lenc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lenc_tb",
    "files": ["tb/lenc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=codes", "+test=ofdma", "+test=ofdma +seed=2", "+test=single", "+test=reset_core",
                 "+test=reset_reg", "+test=registers", "+test=backpressure", "+test=stalls",
                 "+test=axi", "+test=workload", "+test=banks"]
  },
  "spec": "doc/spec.rst",
  "model": "model/make_cases.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/lenc_func.sdc"]},
  "goal": {"figure": "bench_worst_code_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IEEE Std 802.11, Annex F, LDPC matrix definitions", "High Throughput, Parallel, Scalable LDPC Encoder/Decoder Architecture for OFDM Systems, section 2"]}
}
