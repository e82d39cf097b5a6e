`timescale 1ns / 1ps

module egret_cet_scan_tb;

  localparam real PERIOD = 50.0;
  localparam real IN_CLOCK_OFFSET = 15.0;
  localparam real DRIVE = 5.0;
  localparam real SAMPLE = 45.0;
  localparam int MAX_CYCLES = 65536;

  logic       core_clk = 1'b0;
  logic       in_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  logic [7:0] stimulus [MAX_CYCLES];
  logic [7:0] samples [MAX_CYCLES];
  int         cycles;
  string      stimulus_file;
  string      samples_file;
  bit         core_done;
  bit         in_done;

  egret_cet dut (
    .ci_data    (24'h000000),
    .ci_index   (12'h000),
    .ci_flags   (6'h00),
    .ci_valid   (1'b0),
    .ci_ready   (),
    .co_data    (),
    .co_csi     (),
    .co_index   (),
    .co_flags   (),
    .co_valid   (),
    .co_ready   (1'b0),
    .core_clk   (core_clk),
    .in_clk     (in_clk),
    .core_rst_n (1'b1),
    .in_rst_n   (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, in_clk later by a fixed offset
  initial begin
    #(PERIOD);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD + IN_CLOCK_OFFSET);
    forever begin
      in_clk = 1'b1;
      #(PERIOD / 2);
      in_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // chains 0 to 6 shift on core_clk
  initial begin
    wait (cycles > 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE);
      scan_in[6:0] = stimulus[cycle][6:0];
      #(SAMPLE - DRIVE);
      samples[cycle][6:0] = scan_out[6:0];
    end
    core_done = 1'b1;
  end

  // chain 7 shifts on in_clk
  initial begin
    wait (cycles > 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge in_clk);
      #(DRIVE);
      scan_in[7] = stimulus[cycle][7];
      #(SAMPLE - DRIVE);
      samples[cycle][7] = scan_out[7];
    end
    in_done = 1'b1;
  end

  initial begin
    int handle;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", samples_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan bench: +stimulus, +samples and +cycles are required");
    end
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan bench: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    wait (core_done && in_done);
    handle = $fopen(samples_file, "w");
    if (handle == 0) begin
      $fatal(1, "scan bench: cannot write %s", samples_file);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(handle, "%b\n", samples[cycle]);
    end
    $fclose(handle);
    $display("SCAN SAMPLES %0d", cycles);
    $finish;
  end

endmodule
