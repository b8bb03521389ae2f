{
  "top": "vmac_slice",
  "files": ["rtl/vmac_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vmac_tb",
    "instance": "dut.u_slice_0",
    "files": ["rtl/spine/*.sv", "rtl/vmac.sv", "tb/vmac_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=fir", "+test=rates", "+test=permute", "+test=reserve", "+test=swap", "+test=reset_core",
                 "+test=reset_fabric", "+test=rewrite", "+test=cancel", "+test=ahb", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/vmac_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/vmac_slice/config.mk", "sdc": ["constraints/vmac_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Reconfigurable Mixed-Radix FFT Processor"]}
}
