{
  "top": "egret_cet",
  "files": [
    "build/release/rtl/egret_pkg.sv",
    "build/release/rtl/egret_sync.sv",
    "build/release/rtl/egret_reset_sync.sv",
    "build/release/rtl/egret_clock_gate.sv",
    "build/release/rtl/egret_table_register.sv",
    "build/release/rtl/egret_cell_fifo.sv",
    "build/release/rtl/egret_front_end.sv",
    "build/release/rtl/egret_coef_ram.sv",
    "build/release/rtl/egret_loss_count.sv",
    "build/release/rtl/egret_loss_merge.sv",
    "build/release/rtl/egret_config.sv",
    "build/release/rtl/egret_multiplier.sv",
    "build/release/rtl/egret_equalizer.sv",
    "build/release/rtl/egret_pilot_former.sv",
    "build/release/rtl/egret_interpolator.sv",
    "build/release/rtl/egret_grid_ram.sv",
    "build/release/rtl/egret_time_predictor.sv",
    "build/release/rtl/egret_estimator.sv",
    "build/release/rtl/egret_core.sv",
    "build/release/rtl/egret_output.sv",
    "build/release/rtl/egret_cet.sv"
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
    "files": ["build/release/tb/egret_cet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=frames +gaps=10",
      "+test=pilots +sink=random +seed=3",
      "+test=backtoback +sink=random +seed=5",
      "+test=config_1_2 +gaps=30 +sink=random +seed=7",
      "+test=resets +then=fixed_resets +fixed_reports=5",
      "+test=random_start +random_start +seed=11 +verilator+rand+reset+2 +then=closing_pp1",
      "+test=doppler +then=fixed_ramp +fixed_reports=9",
      "+test=workload +sink=workload",
      "+test=pilots_tracking +then=sparse_acquisition",
      "+test=loss_count +phase=2 +loss_reads=340 +then=restart +then_phase=6",
      "+test=loss_count_fifo +fill_at_cut +all_cuts_filled +phase=4 +loss_reads=4 +then=input_reset +then_fill_at_cut +then_phase=3",
      "+test=loss_count_resets +offer_at_reset +reset_at_answer +phase=1 +loss_reads=6 +then=stagger +then_stagger +then_phase=5 +then_ready_within=16"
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
