module egret_core #(
  parameter int TAPS = 12
) (
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,
  input  logic entry_valid,
  input  egret_pkg::entry_t entry,
  output logic result_valid,
  output egret_pkg::result_t result,
  input  logic coefficient_valid,
  input  logic [3:0] coefficient_index,
  input  logic [31:0] coefficient_word,
  input  egret_pkg::time_coefficients_t time_next,
  output logic [3:0] doppler_class_next,
  output logic [3:0] delay_class_next,
  output logic [1:0] threshold_set,
  output logic [3:0] threshold_index,
  input  logic [15:0] threshold_value
);

  import egret_pkg::*;

  // An entry is at the port in cycle -10 and enters the equalizer in cycle 0,
  // and cell_slot[ENTER + k] is high in cycle k. Its result leaves in cycle
  // RESULT, late enough for the threshold reads of a symbol end.
  localparam int ENTER  = 10;
  localparam int RESULT = 39;
  localparam int LAST   = ENTER + RESULT - 1;

  logic [31:0]   cell_slot;
  logic [LAST:0] entry_slot;

  assign cell_slot[0] = entry_valid && entry.kind == ENTRY_CELL;
  assign entry_slot[0] = entry_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cell_slot[31:1] <= '0;
      entry_slot[LAST:1] <= '0;
      result_valid <= 1'b0;
    end else begin
      cell_slot[31:1] <= cell_slot[30:0];
      entry_slot[LAST:1] <= entry_slot[LAST-1:0];
      result_valid <= entry_slot[LAST];
    end
  end

  // entry copies: cycles -9 to -2, -1 to 6 and 7 to 14
  entry_t entry_prepared;
  entry_t entry_early;
  entry_t entry_late;
  logic   prepared_clock;
  logic   early_clock;
  logic   late_clock;

  egret_clock_gate u_prepared_gate (
    .clock       (clock),
    .enable      (entry_slot[0]),
    .test_enable (test_enable),
    .gated_clock (prepared_clock)
  );

  egret_clock_gate u_early_gate (
    .clock       (clock),
    .enable      (entry_slot[ENTER - 2]),
    .test_enable (test_enable),
    .gated_clock (early_clock)
  );

  egret_clock_gate u_late_gate (
    .clock       (clock),
    .enable      (entry_slot[ENTER + 6]),
    .test_enable (test_enable),
    .gated_clock (late_clock)
  );

  always_ff @(posedge prepared_clock) begin
    entry_prepared <= entry;
  end

  always_ff @(posedge early_clock) begin
    entry_early <= entry_prepared;
  end

  always_ff @(posedge late_clock) begin
    entry_late <= entry_early;
  end

  // equalizer and slicer
  logic [31:0]        estimate_even;
  logic [31:0]        estimate_odd;
  logic [23:0]        cell_value;
  logic [31:0]        cell_estimate;
  logic [23:0]        equalized;
  logic [7:0]         csi;
  logic               csi_ok;
  logic signed [13:0] decision_i;
  logic signed [13:0] decision_q;
  logic [15:0]        reciprocal;
  logic               power_ok;
  logic [8:0]         weight;

  egret_equalizer u_equalizer (
    .clock          (clock),
    .test_enable    (test_enable),
    .cell_slot      (cell_slot),
    .entry_prepared (entry_prepared),
    .entry_early    (entry_early),
    .estimate_even  (estimate_even),
    .estimate_odd   (estimate_odd),
    .cell_value     (cell_value),
    .cell_estimate  (cell_estimate),
    .equalized      (equalized),
    .csi            (csi),
    .csi_ok         (csi_ok),
    .decision_i     (decision_i),
    .decision_q     (decision_q),
    .reciprocal     (reciprocal),
    .power_ok       (power_ok),
    .weight         (weight)
  );

  // virtual-pilot former
  logic        sample_valid;
  logic [31:0] sample;
  logic [8:0]  sample_weight;
  logic        decided;

  egret_pilot_former u_former (
    .clock         (clock),
    .test_enable   (test_enable),
    .cell_slot     (cell_slot),
    .entry_early   (entry_early),
    .cell_value    (cell_value),
    .csi_ok        (csi_ok),
    .decision_i    (decision_i),
    .decision_q    (decision_q),
    .reciprocal    (reciprocal),
    .power_ok      (power_ok),
    .weight        (weight),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .sample_weight (sample_weight),
    .decided       (decided)
  );

  // frequency interpolator
  logic        prediction_valid;
  logic [31:0] prediction;
  logic        waiting_valid;
  logic [3:0]  waiting_index;
  logic [31:0] waiting_class;
  logic [31:0] waiting_frame;
  logic [31:0] waiting_held;
  logic [31:0] observation;
  logic [31:0] point_prediction;

  egret_interpolator #(.TAPS(TAPS)) u_interpolator (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .cell_slot         (cell_slot),
    .entry             (entry),
    .entry_prepared    (entry_prepared),
    .entry_early       (entry_early),
    .entry_late        (entry_late),
    .coefficient_valid (coefficient_valid),
    .coefficient_index (coefficient_index),
    .coefficient_word  (coefficient_word),
    .cell_estimate     (cell_estimate),
    .sample_valid      (sample_valid),
    .sample            (sample),
    .sample_weight     (sample_weight),
    .prediction_valid  (prediction_valid),
    .prediction        (prediction),
    .waiting_valid     (waiting_valid),
    .waiting_index     (waiting_index),
    .waiting_class     (waiting_class),
    .waiting_frame     (waiting_frame),
    .waiting_held      (waiting_held),
    .estimate_even     (estimate_even),
    .estimate_odd      (estimate_odd),
    .observation       (observation),
    .point_prediction  (point_prediction)
  );

  // time predictor and channel grid
  logic        raw_read;
  logic        raw_write;
  logic [8:0]  raw_address;
  logic [31:0] raw_write_data;
  logic [31:0] raw_read_data;

  egret_time_predictor #(.TAPS(TAPS)) u_predictor (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .cell_slot        (cell_slot),
    .entry_early      (entry_early),
    .entry_late       (entry_late),
    .time_next        (time_next),
    .observation      (observation),
    .point_prediction (point_prediction),
    .raw_read         (raw_read),
    .raw_write        (raw_write),
    .raw_address      (raw_address),
    .raw_write_data   (raw_write_data),
    .raw_read_data    (raw_read_data),
    .prediction_valid (prediction_valid),
    .prediction       (prediction),
    .waiting_valid    (waiting_valid),
    .waiting_index    (waiting_index),
    .waiting_class    (waiting_class),
    .waiting_frame    (waiting_frame),
    .waiting_held     (waiting_held)
  );

  // Doppler and delay-spread estimator
  logic [23:0] report_data;

  egret_estimator u_estimator (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (test_enable),
    .cell_slot          (cell_slot),
    .entry              (entry),
    .entry_early        (entry_early),
    .entry_late         (entry_late),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .raw_read           (raw_read),
    .raw_write          (raw_write),
    .raw_address        (raw_address),
    .raw_write_data     (raw_write_data),
    .raw_read_data      (raw_read_data),
    .result_valid       (result_valid),
    .result             (result),
    .threshold_set      (threshold_set),
    .threshold_index    (threshold_index),
    .threshold_value    (threshold_value),
    .doppler_class_next (doppler_class_next),
    .delay_class_next   (delay_class_next),
    .report_data        (report_data)
  );

  // results, in entry order at a fixed delay
  result_t result_first;
  logic    result_clock [4];

  always_comb begin
    result_first = '0;
    result_first.kind = entry_early.kind;
    result_first.index = entry_early.index;
    result_first.data = entry_early.data;
    result_first.flags = entry_early.flags;
    if (entry_early.kind == ENTRY_CELL) begin
      result_first.data = equalized;
      result_first.csi = csi;
      result_first.flags = {2'b00, entry_early.reference_pilot || entry_early.continual_pilot, entry_early.flags[2:0]};
      result_first.symbol_report = entry_early.flags[1];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_result_stage
    egret_clock_gate u_result_gate (
      .clock       (clock),
      .enable      (entry_slot[ENTER + 6 + 8 * s]),
      .test_enable (test_enable),
      .gated_clock (result_clock[s])
    );
  end

  result_t result_stage0;
  result_t result_stage1;
  result_t result_stage2;
  result_t result_stage3;

  always_ff @(posedge result_clock[0]) begin
    result_stage0 <= result_first;
  end

  // the decided flag joins at the second stage
  always_ff @(posedge result_clock[1]) begin
    result_stage1 <= result_stage0;
    if (result_stage0.kind == ENTRY_CELL) begin
      result_stage1.flags[5] <= decided;
    end
  end

  always_ff @(posedge result_clock[2]) begin
    result_stage2 <= result_stage1;
  end

  always_ff @(posedge result_clock[3]) begin
    result_stage3 <= result_stage2;
  end

  always_ff @(posedge clock) begin
    if (entry_slot[LAST]) begin
      result <= result_stage3;
      result.report_data <= result_stage3.symbol_report ? report_data : 24'd0;
    end
  end

endmodule
