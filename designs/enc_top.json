{
  "top": "enc_top",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.68, "target_ns": 0.68}, {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/karaka_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64", "enc_part"],
  "platform": "asap7",
  "flow": {"config": "tools/tools.mk", "sdc": ["constraints/enc_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
