{
  "top": "vmac",
  "files": ["rtl/vmac_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/spine/*.sv", "rtl/vmac.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vmac_tb",
    "files": ["tb/vmac_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=fir", "+test=rates", "+test=permute", "+test=reserve", "+test=swap", "+test=reset_core",
                 "+test=reset_fabric", "+test=rewrite", "+test=cancel", "+test=ahb", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vmac_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_32x46", "vmac_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/vmac/config.mk", "sdc": ["constraints/vmac_func.sdc"]},
  "goal": {"figure": "bench_fir_utilization_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Reconfigurable Mixed-Radix FFT Processor"]}
}
