{
  "top": "enc_part",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.68, "target_ns": 0.68}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/karaka_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "tools/tools.mk", "sdc": ["constraints/enc_part/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
