module egret_cell_fifo (
  input  logic        in_clock,
  input  logic        in_reset_n,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        test_enable,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [41:0] write_data,

  output logic        read_valid,
  input  logic        read,
  output logic [41:0] read_data,
  output logic        input_reset
);

  // Reset levels of both domains. These synchronizers and those of the pointers
  // have no reset of their own, so that they keep tracking through a reset of
  // either domain.
  logic core_reset_seen_n;
  logic in_reset_level_n;
  logic in_reset_seen_n;
  logic core_reset_level_n;

  egret_sync u_core_reset_to_in (
    .clock    (in_clock),
    .reset_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_reset_seen_n)
  );

  egret_sync u_in_reset_level (
    .clock    (in_clock),
    .reset_n  (1'b1),
    .data_in  (in_reset_n),
    .data_out (in_reset_level_n)
  );

  egret_sync u_in_reset_to_core (
    .clock    (core_clock),
    .reset_n  (1'b1),
    .data_in  (in_reset_n),
    .data_out (in_reset_seen_n)
  );

  egret_sync u_core_reset_level (
    .clock    (core_clock),
    .reset_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_reset_level_n)
  );

  // write side
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_in;
  logic       read_enabled;
  logic       read_enabled_in;
  logic       write_active;
  logic       write_pointer_clear;
  logic       write_empty;
  logic       write_full;
  logic       write;
  logic [4:0] write_binary_next;

  egret_sync #(.WIDTH(5)) u_read_pointer_to_in (
    .clock    (in_clock),
    .reset_n  (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_in)
  );

  egret_sync u_read_enabled_to_in (
    .clock    (in_clock),
    .reset_n  (in_reset_n),
    .data_in  (read_enabled),
    .data_out (read_enabled_in)
  );

  // The pointer clears only while both domains are in reset, and synchronously,
  // so that a reset of one domain never moves the Gray code the other samples.
  // The raw in_reset_n term is masked until its own synchronized level follows.
  assign write_pointer_clear = !in_reset_n && !in_reset_level_n && !core_reset_seen_n;

  assign write_empty = write_gray == read_gray_in;
  assign write_full = write_gray == {~read_gray_in[4:3], read_gray_in[2:0]};
  assign write_ready = write_active && read_enabled_in && !write_full;
  assign write = write_valid && write_ready;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge in_clock) begin
    if (write_pointer_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // accept again once the read side runs and the memory is empty
  always_ff @(posedge in_clock or negedge in_reset_n) begin
    if (!in_reset_n) begin
      write_active <= 1'b0;
    end else if (!read_enabled_in) begin
      write_active <= 1'b0;
    end else if (write_empty) begin
      write_active <= 1'b1;
    end
  end

  // storage, one gated word per entry
  logic [41:0] word [16];

  for (genvar i = 0; i < 16; i++) begin : gen_word
    logic word_clock;

    egret_clock_gate u_word_gate (
      .clock       (in_clock),
      .enable      (write && write_binary[3:0] == i),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    logic [41:0] stored;

    always_ff @(posedge word_clock) begin
      stored <= write_data;
    end

    assign word[i] = stored;
  end

  // read side
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_core;
  logic [1:0] input_settle;
  logic       core_release_seen_n;
  logic       read_pointer_clear;
  logic       read_empty;
  logic       read_step;

  egret_sync #(.WIDTH(5)) u_write_pointer_to_core (
    .clock    (core_clock),
    .reset_n  (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // the write side's view of the core reset, returned to the core
  egret_sync u_core_release_to_core (
    .clock    (core_clock),
    .reset_n  (1'b1),
    .data_in  (core_reset_seen_n),
    .data_out (core_release_seen_n)
  );

  assign read_pointer_clear = !core_reset_n && !core_reset_level_n && !in_reset_seen_n;

  assign read_empty = read_gray == write_gray_core;
  assign read_valid = read_enabled && !read_empty;
  assign read_data = word[read_binary[3:0]];
  assign input_reset = !in_reset_seen_n;

  // the flush moves one Gray code a cycle up to the write pointer
  assign read_step = read_enabled ? read && read_valid : input_settle[1] && !read_empty;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge core_clock) begin
    if (read_pointer_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_step) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // The write pointer is used only once the write side is out of reset and has
  // seen the core out of reset, after which it can no longer clear. Two more
  // cycles follow because the pointer and the level may resolve a cycle apart.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_settle <= 2'b00;
    end else if (!in_reset_seen_n || !core_release_seen_n) begin
      input_settle <= 2'b00;
    end else begin
      input_settle <= {input_settle[0], 1'b1};
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_enabled <= 1'b0;
    end else if (!in_reset_seen_n) begin
      read_enabled <= 1'b0;
    end else if (input_settle[1] && read_empty) begin
      read_enabled <= 1'b1;
    end
  end

endmodule
