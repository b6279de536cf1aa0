{
  "top": "llc_bank",
  "files": [
    "build/release_1_1/rtl/llc_pkg.sv",
    "build/release_1_1/rtl/clock_gate.sv",
    "build/release_1_1/rtl/sync_2ff.sv",
    "build/release_1_1/rtl/reset_sync.sv",
    "build/release_1_1/rtl/handshake_sync.sv",
    "build/release_1_1/rtl/sram_data.sv",
    "build/release_1_1/rtl/sram_secded.sv",
    "build/release_1_1/rtl/sram_bch.sv",
    "build/release_1_1/rtl/sram_tag.sv",
    "build/release_1_1/rtl/secded_enc.sv",
    "build/release_1_1/rtl/secded_dec.sv",
    "build/release_1_1/rtl/tag_ecc.sv",
    "build/release_1_1/rtl/bch_enc.sv",
    "build/release_1_1/rtl/bch_lane.sv",
    "build/release_1_1/rtl/bch_unit.sv",
    "build/release_1_1/rtl/rmw_merge.sv",
    "build/release_1_1/rtl/plru.sv",
    "build/release_1_1/rtl/tag_lookup.sv",
    "build/release_1_1/rtl/data_tile.sv",
    "build/release_1_1/rtl/req_stage.sv",
    "build/release_1_1/rtl/rsp_queue.sv",
    "build/release_1_1/rtl/mbist.sv",
    "build/release_1_1/rtl/bank_regs.sv",
    "build/release_1_1/rtl/ring_node.sv",
    "build/release_1_1/rtl/issue_control.sv",
    "build/release_1_1/rtl/sector_check.sv",
    "build/release_1_1/rtl/llc_bank.sv"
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
      "build/release_1_1/tb/llc_fault_pkg.sv",
      "build/release_1_1/tb/llc_ref_pkg.sv",
      "build/release_1_1/tb/llc_bank_tb.sv"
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
  "model": "build/release_1_1/tb/llc_ref_pkg.sv",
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
