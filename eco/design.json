{
  "top": "egret_cet",
  "files": [
    "build/eco/rtl/egret_pkg.sv",
    "build/eco/rtl/egret_sync.sv",
    "build/eco/rtl/egret_reset_sync.sv",
    "build/eco/rtl/egret_clock_gate.sv",
    "build/eco/rtl/egret_table_register.sv",
    "build/eco/rtl/egret_cell_fifo.sv",
    "build/eco/rtl/egret_front_end.sv",
    "build/eco/rtl/egret_coef_ram.sv",
    "build/eco/rtl/egret_config.sv",
    "build/eco/rtl/egret_multiplier.sv",
    "build/eco/rtl/egret_equalizer.sv",
    "build/eco/rtl/egret_pilot_former.sv",
    "build/eco/rtl/egret_interpolator.sv",
    "build/eco/rtl/egret_grid_ram.sv",
    "build/eco/rtl/egret_time_predictor.sv",
    "build/eco/rtl/egret_estimator.sv",
    "build/eco/rtl/egret_core.sv",
    "build/eco/rtl/egret_output.sv",
    "build/eco/rtl/egret_cet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "in_clk", "period_ns": 13.672, "target_ns": 13.672}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "in_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "egret_cet_tb",
    "files": ["build/eco/tb/egret_cet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=frames +gaps=10",
      "+test=pilots +sink=random +seed=3",
      "+test=backtoback +sink=random +seed=5",
      "+test=config_1_2 +gaps=30 +sink=random +seed=7",
      "+test=restart +phase=6",
      "+test=input_reset +fill_at_cut +phase=3",
      "+test=resets +then=fixed_resets +fixed_reports=5",
      "+test=stagger +stagger +phase=5 +ready_within=16",
      "+test=random_start +random_start +seed=11 +verilator+rand+reset+2",
      "+test=doppler +then=fixed_ramp +fixed_reports=9",
      "+test=workload +sink=workload",
      "+test=pilots_tracking +then=sparse_acquisition"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/egret_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow.mk", "sdc": ["constraints/egret_cet.sdc"]},
  "goal": {"figure": "bench_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
