module egret_output #(
  parameter int DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        result_valid,
  input  egret_pkg::result_t result,
  output logic [4:0]  output_free,

  output logic        status_write,
  output logic [10:0] status_address,
  output logic [15:0] status_data,
  input  logic        status_threshold,
  input  logic [15:0] status_read_value,

  output logic        co_valid,
  input  logic        co_ready,
  output logic [5:0]  co_flags,
  output logic [11:0] co_index,
  output logic [7:0]  co_csi,
  output logic [23:0] co_data
);

  import egret_pkg::*;

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  typedef struct packed {
    logic [5:0]  flags;
    logic [11:0] index;
    logic [7:0]  csi;
    logic [23:0] data;
  } word_t;

  // words made from one result
  word_t       first_word;
  word_t       report_word;
  logic        write_first;
  logic        write_report;
  logic        is_config;
  logic        is_read;
  logic [15:0] read_value;

  assign is_config = result.kind == ENTRY_CONFIG;
  assign is_read = is_config && result.index[11];
  assign status_write = result_valid && is_config && !result.index[11];
  assign status_address = result.index[10:0];
  assign status_data = result.data[15:0];
  assign read_value = status_threshold ? status_read_value : result.data[15:0];

  assign write_first = result_valid && (!is_config || is_read);
  assign write_report = result_valid && result.kind == ENTRY_CELL && result.symbol_report;

  always_comb begin
    first_word.flags = 6'b010000;
    first_word.index = result.index;
    first_word.csi = 8'd0;
    first_word.data = result.data;
    case (result.kind)
      ENTRY_CELL: begin
        first_word.flags = result.flags;
        first_word.csi = result.csi;
      end
      ENTRY_CONFIG: begin
        first_word.flags[1:0] = STATUS_READ;
        first_word.data = {8'h00, read_value};
      end
      default: begin
        first_word.flags[1:0] = STATUS_LOSS;
      end
    endcase
  end

  always_comb begin
    report_word.flags = {4'b0100, STATUS_SYMBOL};
    report_word.index = result.index;
    report_word.csi = 8'd0;
    report_word.data = result.report_data;
  end

  // buffer ring, pointers with one bit more than the address
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH:0] read_pointer;
  logic [POINTER_WIDTH:0] read_pointer_next;
  logic [POINTER_WIDTH:0] count;
  logic                   head_load;
  word_t                  ring [DEPTH];

  assign write_pointer_next = write_pointer[POINTER_WIDTH-1:0] + 1'b1;
  assign read_pointer_next = read_pointer + 1'b1;
  assign count = write_pointer - read_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    logic  word_clock;
    logic  first_here;
    logic  report_here;
    word_t stored;

    assign first_here = write_first && write_pointer[POINTER_WIDTH-1:0] == i;
    assign report_here = write_report && (write_first ? write_pointer_next : write_pointer[POINTER_WIDTH-1:0]) == i;

    egret_clock_gate u_word_gate (
      .clock       (clock),
      .enable      (first_here || report_here),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= first_here ? first_word : report_word;
    end

    assign ring[i] = stored;
  end

  // co_ready arrives late, so it only enables registers
  assign head_load = write_pointer != read_pointer && (!co_valid || co_ready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_WIDTH + 1)'(write_first) + (POINTER_WIDTH + 1)'(write_report);
      if (head_load) begin
        read_pointer <= read_pointer_next;
      end
    end
  end

  // output register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      co_valid <= 1'b0;
    end else if (head_load) begin
      co_valid <= 1'b1;
    end else if (co_ready) begin
      co_valid <= 1'b0;
    end
  end

  // The gate opens while the ring holds a word, because co_ready is too late
  // for it.
  logic head_clock;

  egret_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (write_pointer != read_pointer),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_load) begin
      {co_flags, co_index, co_csi, co_data} <= ring[read_pointer[POINTER_WIDTH-1:0]];
    end
  end

  assign output_free = 5'(DEPTH + 1) - 5'(count) - 5'(co_valid);

endmodule
