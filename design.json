{
  "top": "ginan_vs",
  "files": [
    "rtl/address_slot.sv",
    "rtl/attr_input.sv",
    "rtl/bypass_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/collector.sv",
    "rtl/control_registers.sv",
    "rtl/delay_line.sv",
    "rtl/export_port.sv",
    "rtl/export_unit.sv",
    "rtl/fma32.sv",
    "rtl/lane.sv",
    "rtl/leading_zero_count.sv",
    "rtl/ram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/scalar_compress.sv",
    "rtl/scalar_normalize.sv",
    "rtl/scalar_slot.sv",
    "rtl/scalar_table.sv",
    "rtl/sequencer.sv",
    "rtl/state_load.sv",
    "rtl/sync_2ff.sv",
    "rtl/vec4_slot.sv",
    "rtl/ginan_vs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
    "top": "ginan_vs_tb",
    "files": [
      "tb/ginan_vs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=ops +seed=3",
      "+test=flow +seed=4",
      "+test=hazard +seed=5",
      "+test=handover +seed=6",
      "+test=loads +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=ring +seed=10",
      "+test=exp_ready +seed=11",
      "+test=slow_clock +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ginan.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertex_cycles_per_bundle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a vertex shader processor based on very long instruction word, Microelectronics and Computer, 2018"
    ]
  }
}
