{
  "top": "lst_bank",
  "files": [
    "rtl/lst_bank.v",
    "rtl/lst_bank_complete.v",
    "rtl/lst_bank_lanes.v",
    "rtl/lst_bank_lookup.v",
    "rtl/lst_bank_ready.v",
    "rtl/lst_bank_records.v",
    "rtl/lst_bank_retry.v",
    "rtl/lst_clock_gate.v",
    "rtl/lst_fifo.v",
    "rtl/lst_record_ram.v",
    "rtl/lst_rr_arbiter.v",
    "rtl/lst_tag_ram.v"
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
    "top": "lst_tb",
    "files": [
      "rtl/lst_port.v",
      "rtl/lst_port_inbuf.v",
      "rtl/lst_port_m2s.v",
      "rtl/lst_port_response.v",
      "rtl/lst_port_s2m.v",
      "rtl/lst_queue_ram.v",
      "rtl/lst_reset_sync.v",
      "rtl/lst_sync.v",
      "rtl/lst_top.v",
      "rtl/lst_top_channel.v",
      "rtl/lst_top_completion.v",
      "rtl/lst_top_config.v",
      "rtl/lst_top_decode.v",
      "rtl/lst_top_queue.v",
      "rtl/lst_top_quota.v",
      "rtl/lst_top_request.v",
      "rtl/lst_top_reset.v",
      "rtl/lst_top_ring.v",
      "rtl/lst_top_skid.v",
      "tb/lst_ref_pkg.sv",
      "tb/lst_mesh_model.sv",
      "tb/lst_cxl_model.sv",
      "tb/lst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=collide +seed=3",
      "+test=fullset +seed=4",
      "+test=records +seed=5",
      "+test=hotset +seed=6",
      "+test=port_stall +seed=7",
      "+test=s2m_pairs +seed=8",
      "+test=badtag_quota +seed=9",
      "+test=core_reset +seed=10",
      "+test=ring_reset +seed=11",
      "+test=ring +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lst_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lst_bank/setup.tcl",
    "sdc": [
      "constraints/lst_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
