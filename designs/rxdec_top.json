{
  "top": "rxdec_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rxdec_tb",
    "files": ["tb/rxdec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+cases=kat,epoch_config,overrun_replay",
      "+case=mixed_1 +out_ready_pct=60 +axi_delay=4 +seed=11",
      "+case=mixed_2 +in_gap_pct=30 +seed=12",
      "+case=workload128 +idle_window=5000",
      "+case=workload256",
      "+case=cycles256",
      "+cases=reinstall,midconn,replay_r9,window,empty,carries,cut16,short_length,sample_edge",
      "+cases=race,race_slots,egress_wait",
      "+case=mixed_1 +burst=8 +idle_gap=200 +seed=13",
      "+case=kat +test=reset_core",
      "+case=race +test=reset_axil +cancel_install=5",
      "+case=kat +test=phase"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram7_128x64", "fakeram_256x128", "rxdec_lane"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/rxdec_top_func.sdc"]
  },
  "goal": {"figure": "bench_aes128_gbps", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 9000, QUIC: A UDP-Based Multiplexed and Secure Transport",
      "RFC 9001, Using TLS to Secure QUIC",
      "RFC 9147, The Datagram Transport Layer Security (DTLS) Protocol Version 1.3",
      "NIST SP 800-38D, Galois/Counter Mode",
      "FIPS 197, Advanced Encryption Standard"
    ]
  }
}
