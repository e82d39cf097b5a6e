`timescale 1ns/1ps

module egret_cet_xcheck_tb;

  // ports
  logic        core_clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        in_rst_n = 1'b0;
  logic [23:0] ci_data = 'x;
  logic [11:0] ci_index = 'x;
  logic [5:0]  ci_flags = 'x;
  logic        ci_valid = 1'b0;
  wire         ci_ready;
  wire  [23:0] co_data;
  wire  [7:0]  co_csi;
  wire  [11:0] co_index;
  wire  [5:0]  co_flags;
  wire         co_valid;
  logic        co_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  egret_cet dut (
    .core_clk   (core_clk),
    .in_clk     (in_clk),
    .core_rst_n (core_rst_n),
    .in_rst_n   (in_rst_n),
    .ci_data    (ci_data),
    .ci_index   (ci_index),
    .ci_flags   (ci_flags),
    .ci_valid   (ci_valid),
    .ci_ready   (ci_ready),
    .co_data    (co_data),
    .co_csi     (co_csi),
    .co_index   (co_index),
    .co_flags   (co_flags),
    .co_valid   (co_valid),
    .co_ready   (co_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  localparam real CorePeriodNs = 12.5;
  localparam real InPeriodNs = 13.672;
  localparam real ResetNs = 8.0 * InPeriodNs;
  localparam real DriveNs = 1.0;

  string test_name = "resets";
  int    word_limit = 400;
  bit    checking = 1'b0;
  int    unknowns = 0;
  int    grid_probes = 0;
  int    coefficient_probes = 0;
  int    gate_probes = 0;
  int    words_sent = 0;
  int    outputs_seen = 0;
  string phase_name = "power-up reset";

  logic [5:0]  in_flags[$];
  logic [11:0] in_index[$];
  logic [23:0] in_data[$];
  int          next_word = 0;

  task automatic report(string what);
    unknowns++;
    if (unknowns <= 10)
      $error("unknown control signal during %0s: %0s", phase_name, what);
  endtask

  // clocks
  initial begin
    #5.0;
    forever begin
      core_clk = 1'b1;
      #(CorePeriodNs / 2.0);
      core_clk = 1'b0;
      #(CorePeriodNs / 2.0);
    end
  end

  initial begin
    #3.117;
    forever begin
      in_clk = 1'b1;
      #(InPeriodNs / 2.0);
      in_clk = 1'b0;
      #(InPeriodNs / 2.0);
    end
  end

  // port checks
  always @(posedge in_clk)
    if (checking && $isunknown(ci_ready))
      report($sformatf("ci_ready is %b", ci_ready));

  always @(posedge core_clk) begin
    if (checking && $isunknown(co_valid))
      report($sformatf("co_valid is %b", co_valid));
    if (co_valid === 1'b1 && co_ready === 1'b1)
      outputs_seen++;
  end

  task automatic load_words();
    int fd;
    int field_flags, field_index, field_data;
    string line;
    fd = $fopen({"tests/cases/", test_name, ".vec"}, "r");
    if (fd == 0) begin
      $error("cannot open tests/cases/%0s.vec", test_name);
      $display("XCHECK FAIL");
      $finish;
    end
    while ($fgets(line, fd) != 0 && in_flags.size() < word_limit) begin
      if (line.len() > 0 && line.getc(0) == "I" &&
          $sscanf(line, "I %h %h %h", field_flags, field_index, field_data) == 3) begin
        in_flags.push_back(field_flags[5:0]);
        in_index.push_back(field_index[11:0]);
        in_data.push_back(field_data[23:0]);
      end
    end
    $fclose(fd);
    if (in_flags.size() == 0) begin
      $error("no input words in tests/cases/%0s.vec", test_name);
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

  // every round starts again from the case's first word, so that cells flow after each reset
  task automatic send_words();
    int waited;
    next_word = 0;
    while (next_word < in_flags.size()) begin
      @(posedge in_clk);
      #(DriveNs);
      ci_flags = in_flags[next_word];
      ci_index = in_index[next_word];
      ci_data = in_data[next_word];
      ci_valid = 1'b1;
      waited = 0;
      do begin
        @(posedge in_clk);
        waited++;
      end while (ci_ready !== 1'b1 && waited < 5000);
      if (ci_ready !== 1'b1) begin
        $error("input word %0d not accepted during %0s", next_word, phase_name);
        unknowns++;
        return;
      end
      #(DriveNs);
      ci_valid = 1'b0;
      ci_flags = 'x;
      ci_index = 'x;
      ci_data = 'x;
      next_word++;
      words_sent++;
      repeat (6) @(posedge in_clk);
    end
  endtask

  task automatic pulse_reset(bit input_side, bit core_side, string name);
    phase_name = name;
    if (input_side)
      in_rst_n = 1'b0;
    if (core_side)
      core_rst_n = 1'b0;
    #(ResetNs);
    in_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    phase_name = {"traffic after the ", name};
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("words=%d", word_limit));
    load_words();

    // power-up: both resets from time 0, checks once they have acted
    #(4.0 * InPeriodNs);
    checking = 1'b1;
    #(ResetNs);
    in_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    phase_name = "traffic after the power-up reset";
    $display("xcheck: %0d grid, %0d coefficient macros and %0d clock gates watched", grid_probes,
             coefficient_probes, gate_probes);
    if (grid_probes != 8 || coefficient_probes != 1 || gate_probes == 0) begin
      $error("expected 8 grid macros, 1 coefficient macro and at least one clock gate");
      unknowns++;
    end

    send_words();
    pulse_reset(1'b1, 1'b0, "input reset");
    send_words();
    pulse_reset(1'b0, 1'b1, "core reset");
    send_words();
    pulse_reset(1'b1, 1'b1, "reset of both domains");
    send_words();
    repeat (400) @(posedge core_clk);

    $display("xcheck: %0d input words sent, %0d output words seen, %0d unknown control values", words_sent,
             outputs_seen, unknowns);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control values after reset", unknowns);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

// probes placed in every macro and clock gate of the design
module egret_cet_xcheck_sram_probe #(
  parameter bit Grid = 1'b1
) (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);

  int number;

  if (Grid) begin : grid
    initial begin
      number = egret_cet_xcheck_tb.grid_probes;
      egret_cet_xcheck_tb.grid_probes++;
      if (number == 0 && $test$plusargs("xcheck_inject")) begin
        wait (egret_cet_xcheck_tb.checking);
        #2000.0;
        $display("xcheck: csb0 of %m forced unknown");
        force sky130_sram_2kbyte_1rw1r_32x512_8.csb0 = 1'bx;
      end
    end
  end else begin : coefficients
    initial begin
      number = egret_cet_xcheck_tb.coefficient_probes;
      egret_cet_xcheck_tb.coefficient_probes++;
    end
  end

  always @(posedge clk0)
    if (egret_cet_xcheck_tb.checking && $isunknown({csb0, web0, csb1}))
      egret_cet_xcheck_tb.report($sformatf("%m csb0 %b web0 %b csb1 %b", csb0, web0, csb1));

  always @(posedge clk1)
    if (egret_cet_xcheck_tb.checking && $isunknown(csb1))
      egret_cet_xcheck_tb.report($sformatf("%m csb1 %b", csb1));

endmodule

module egret_cet_xcheck_gate_probe (
  input logic CLK,
  input logic GATE
);

  initial
    egret_cet_xcheck_tb.gate_probes++;

  always @(posedge CLK)
    if (egret_cet_xcheck_tb.checking && $isunknown(GATE))
      egret_cet_xcheck_tb.report($sformatf("%m GATE %b", GATE));

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 egret_cet_xcheck_sram_probe #(.Grid(1'b1)) u_xcheck (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 egret_cet_xcheck_sram_probe #(.Grid(1'b0)) u_xcheck (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind sky130_fd_sc_hd__sdlclkp_4 egret_cet_xcheck_gate_probe u_xcheck (
  .CLK  (CLK),
  .GATE (GATE)
);
