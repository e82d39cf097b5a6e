module egret_slicer_tb;

  import egret_pkg::*;

  logic        clock = 1'b0;
  logic [31:0] cell_slot = '0;
  entry_t      entry;
  logic [31:0] estimate;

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

  egret_equalizer dut (
    .clock          (clock),
    .cell_slot      (cell_slot),
    .entry_prepared (entry),
    .entry_early    (entry),
    .estimate_even  (estimate),
    .estimate_odd   (estimate),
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

  logic start = 1'b0;

  always #5 clock = ~clock;

  always_ff @(posedge clock) begin
    cell_slot <= {cell_slot[30:0], start};
  end

  // A flat channel of 24528 on each axis is what boost-4/3 pilots at
  // y = 2044 + 2044j give. The rotated 16-QAM cell y = -1867 + 1758j then
  // lands on level 7 of the Q axis, whose scaled level 43416 has bit 15 set,
  // at a distance of 259 against a limit of 1048.
  initial begin
    entry = '0;
    entry.kind = ENTRY_CELL;
    entry.data = {12'sd1758, -12'sd1867};
    entry.index = 12'd101;
    entry.decisions_on = 1'b1;
    entry.constellation = CONSTELLATION_QAM16;
    entry.rotated = 1'b1;
    entry.kmax = 12'd3408;
    estimate = {16'sd24528, 16'sd24528};

    repeat (4) @(posedge clock);
    start <= 1'b1;
    @(posedge clock);
    start <= 1'b0;
    repeat (40) @(posedge clock);

    if (weight != 9'd128 || decision_q != 14'sd4843 || decision_i != -14'sd117 || !power_ok) begin
      $error("slicer: weight %0d, decision %0d %0d, power_ok %0d; expected 128, -117 4843, 1",
             weight, decision_i, decision_q, power_ok);
      $display("SLICER FAIL");
    end else begin
      $display("SLICER PASS");
    end
    $finish;
  end

endmodule
