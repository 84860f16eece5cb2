{
  "top": "tomura_qm",
  "files": [
    "rtl/qm_sync.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_secded_enc32.sv",
    "rtl/qm_secded_dec32.sv",
    "rtl/qm_secded_enc114.sv",
    "rtl/qm_secded_dec114.sv",
    "rtl/qm_link_ram.sv",
    "rtl/qm_free_ram.sv",
    "rtl/qm_cache_ram.sv",
    "rtl/qm_count_ram.sv",
    "rtl/qm_queue_state.sv",
    "rtl/qm_link.sv",
    "rtl/qm_dequeue.sv",
    "rtl/qm_free_list.sv",
    "rtl/qm_drop_report.sv",
    "rtl/qm_enqueue.sv",
    "rtl/qm_counters.sv",
    "rtl/qm_config.sv",
    "rtl/qm_ring_cdc.sv",
    "rtl/qm_ring_node.sv",
    "rtl/tomura_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.156, "target_ns": 1.156},
    {"port": "ring_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tomura_qm_tb",
    "files": ["tb/qm_tb_pkg.sv", "tb/tomura_qm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_queue",
      "+test=admission",
      "+test=exhaustion",
      "+test=drop_report",
      "+test=counters",
      "+test=ring_poll",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ecc",
      "+test=bank_conflict"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tomura_qm.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/tomura_qm.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Congestion management and buffering in data center networks"]}
}
