{
  "top": "llc_bank",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/handshake_sync.sv",
    "rtl/sram_data.sv",
    "rtl/sram_secded.sv",
    "rtl/sram_bch.sv",
    "rtl/sram_tag.sv",
    "rtl/secded_enc.sv",
    "rtl/secded_dec.sv",
    "rtl/tag_ecc.sv",
    "rtl/bch_enc.sv",
    "rtl/bch_lane.sv",
    "rtl/bch_unit.sv",
    "rtl/rmw_merge.sv",
    "rtl/plru.sv",
    "rtl/tag_lookup.sv",
    "rtl/data_tile.sv",
    "rtl/req_stage.sv",
    "rtl/rsp_queue.sv",
    "rtl/mbist.sv",
    "rtl/bank_regs.sv",
    "rtl/ring_node.sv",
    "rtl/issue_control.sv",
    "rtl/sector_check.sv",
    "rtl/llc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "llc_bank_tb",
    "files": [
      "tb/llc_fault_pkg.sv",
      "tb/llc_ref_pkg.sv",
      "tb/llc_bank_tb.sv"
    ],
    "inc": [],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=ecc",
      "+test=hazards +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stream",
      "+test=rmw_flagged",
      "+test=bist",
      "+test=core_reset +seed=3",
      "+test=ring_reset",
      "+test=ring +ring_period_ns=6.601",
      "+test=load"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "tb/llc_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the source paper on adaptive fault-tolerant caches for low supply voltages"
    ]
  }
}
