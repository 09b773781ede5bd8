{
  "top": "dcmp",
  "files": ["rtl/dcmp_pkg.sv", "rtl/dcmp_sync.sv", "rtl/dcmp_clock_gate.sv", "rtl/dcmp_bank.sv",
            "rtl/dcmp_dict.sv", "rtl/dcmp_ingress.sv", "rtl/dcmp_sched.sv", "rtl/dcmp_align.sv",
            "rtl/dcmp_stage.sv", "rtl/dcmp_egress.sv", "rtl/dcmp.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "dcmp_tb",
            "files": ["tb/dcmp_model_pkg.sv", "tb/dcmp_stim_pkg.sv", "tb/fakeram_256x128_model.sv", "tb/dcmp_tb.sv"],
            "inc": [], "data": [], "seconds": 2, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=latency", "+test=reset", "+test=config", "+test=close_load",
                         "+test=short_offset", "+test=bypass", "+test=literals", "+test=packet_end",
                         "+test=window_edge", "+test=backpressure", "+test=random +seed=1"]},
  "spec": "doc/specification.rst",
  "model": "tb/dcmp_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
