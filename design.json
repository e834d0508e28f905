{
  "top": "vqm",
  "files": [
    "rtl/eco_const.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_ram.sv",
    "rtl/stream_ram.sv",
    "rtl/gate_ram.sv",
    "rtl/link_ram.sv",
    "rtl/count_ram.sv",
    "rtl/ingress_write.sv",
    "rtl/stream_filter.sv",
    "rtl/queue_engine.sv",
    "rtl/gate_control.sv",
    "rtl/egress_pick.sv",
    "rtl/egress_read.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/bist_access.sv",
    "rtl/vqm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vqm_tb",
    "files": ["tb/vqm_model.sv", "tb/vqm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=drops",
      "+test=gates",
      "+test=registers",
      "+test=resets",
      "+test=bist",
      "+test=schedules,read_ahead,gate_cases,past_base,resend_twice,resend_step_back,resend_port_off,resend_all_ports",
      "+test=queues",
      "+test=guard_overhead",
      "+test=refusal_flag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vqm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vqm_func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
