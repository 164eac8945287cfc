{
  "top": "msec_tx",
  "files": [
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram7_128x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_keys.sv",
    "rtl/ram_hash.sv",
    "rtl/ram_sci.sv",
    "rtl/ram_pn.sv",
    "rtl/ram_buffer.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_unit.sv",
    "rtl/ghash.sv",
    "rtl/fcs_crc32.sv",
    "rtl/ahb_regs.sv",
    "rtl/cmd_crossing.sv",
    "rtl/sa_table.sv",
    "rtl/ingress.sv",
    "rtl/sectag.sv",
    "rtl/aes_dispatch.sv",
    "rtl/keystream.sv",
    "rtl/egress.sv",
    "rtl/msec_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "msec_tx_tb",
    "files": [
      "tb/msec_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=vectors",
      "+test=workload",
      "+test=errors",
      "+test=install",
      "+test=resets",
      "+test=handshake",
      "+test=bypass",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=threshold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msec.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/msec_tx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
