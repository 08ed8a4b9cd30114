{
  "top": "pet_trainer",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "apb_pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low"}],
  "bench": {
    "top": "pet_trainer_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=close_bursts",
      "+test=arbitration",
      "+test=malformed",
      "+test=config",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pet_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_update_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
