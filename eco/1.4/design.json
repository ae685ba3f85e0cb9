{
  "top": "adapazari_intc",
  "files": [
    "build/adapazari_intc/eco4/sources/rtl/intc_pkg.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_clock_gate.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_sync.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_reset_sync.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_sram_64x28.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_event_port.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_source_state.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_source_bank.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_scanner.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_broadcast.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_core_tree.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_presenter.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_link.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_update_engine.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_axi_slave.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_cfg_bridge.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_regs.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_mbist.sv",
    "build/adapazari_intc/eco4/sources/rtl/intc_tap.sv",
    "build/adapazari_intc/eco4/sources/rtl/adapazari_intc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.702,
      "target_ns": 1.702
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adapazari_intc_tb",
    "files": [
      "sim/fakeram_fault_pkg.sv",
      "sim/fakeram7_64x28.sv",
      "build/adapazari_intc/eco4/sources/tb/adapazari_intc_tb.sv"
    ],
    "inc": [
      "build/adapazari_intc/eco4/sources/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=present",
      "+test=trees",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=ecc",
      "+test=bist",
      "+test=tap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/intc_model.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
