module egret_cet #(
  parameter int TAPS = 12
) (
  input  logic [23:0] ci_data,
  input  logic [11:0] ci_index,
  input  logic [5:0]  ci_flags,
  input  logic        ci_valid,
  output logic        ci_ready,
  output logic [23:0] co_data,
  output logic [7:0]  co_csi,
  output logic [11:0] co_index,
  output logic [5:0]  co_flags,
  output logic        co_valid,
  input  logic        co_ready,
  input  logic        core_clk,
  input  logic        in_clk,
  input  logic        core_rst_n,
  input  logic        in_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import egret_pkg::*;

  // resets
  logic core_reset_n;
  logic in_reset_n;

  egret_reset_sync u_core_reset_sync (
    .clock                (core_clk),
    .reset_n              (core_rst_n),
    .scan_mode            (scan_mode),
    .synchronized_reset_n (core_reset_n)
  );

  egret_reset_sync u_in_reset_sync (
    .clock                (in_clk),
    .reset_n              (in_rst_n),
    .scan_mode            (scan_mode),
    .synchronized_reset_n (in_reset_n)
  );

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // input FIFO
  logic        fifo_valid;
  logic        fifo_read;
  logic [41:0] fifo_data;
  logic        input_reset;

  egret_cell_fifo u_fifo (
    .in_clock     (in_clk),
    .in_reset_n   (in_reset_n),
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .test_enable  (scan_en),
    .write_valid  (ci_valid),
    .write_ready  (ci_ready),
    .write_data   ({ci_flags, ci_index, ci_data}),
    .read_valid   (fifo_valid),
    .read         (fifo_read),
    .read_data    (fifo_data),
    .input_reset  (input_reset)
  );

  // front end
  logic        access_valid;
  logic [11:0] access_index;
  logic [15:0] access_data;
  logic [15:0] access_read_value;
  logic        load_active;
  logic [7:0]  written_mode;
  logic [12:0] written_frame;
  logic [3:0]  written_acquisition;
  logic [7:0]  written_csi_floor;
  logic [11:0] written_min_terms;
  logic [7:0]  written_default_class;
  logic [7:0]  active_mode;
  logic [7:0]  active_csi_floor;
  logic [11:0] active_min_terms;
  logic [7:0]  active_default_class;
  logic        coefficient_load;
  logic [3:0]  coefficient_load_index;
  logic        restart_load;
  logic        restart_busy;
  logic [4:0]  output_free;
  logic        entry_valid;
  entry_t      entry;
  logic        result_valid;
  result_t     result;

  egret_front_end u_front (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .test_enable            (scan_en),
    .fifo_valid             (fifo_valid),
    .fifo_read              (fifo_read),
    .fifo_data              (fifo_data),
    .input_reset            (input_reset),
    .output_free            (output_free),
    .result_valid           (result_valid),
    .access_valid           (access_valid),
    .access_index           (access_index),
    .access_data            (access_data),
    .access_read_value      (access_read_value),
    .load_active            (load_active),
    .written_mode           (written_mode),
    .written_frame          (written_frame),
    .written_acquisition    (written_acquisition),
    .written_csi_floor      (written_csi_floor),
    .written_min_terms      (written_min_terms),
    .written_default_class  (written_default_class),
    .active_mode            (active_mode),
    .active_csi_floor       (active_csi_floor),
    .active_min_terms       (active_min_terms),
    .active_default_class   (active_default_class),
    .coefficient_load       (coefficient_load),
    .coefficient_load_index (coefficient_load_index),
    .restart_load           (restart_load),
    .restart_busy           (restart_busy),
    .entry_valid            (entry_valid),
    .entry                  (entry)
  );

  // configuration
  logic               coefficient_valid;
  logic [3:0]         coefficient_index;
  logic [31:0]        coefficient_word;
  time_coefficients_t time_next;
  logic [3:0]         doppler_class_next;
  logic [3:0]         delay_class_next;
  logic [1:0]         threshold_set;
  logic [3:0]         threshold_index;
  logic [15:0]        threshold_value;
  logic               status_write;
  logic [10:0]        status_address;
  logic [15:0]        status_data;
  logic               status_threshold;
  logic [15:0]        status_read_value;

  egret_config u_config (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .test_enable            (scan_en),
    .access_valid           (access_valid),
    .access_index           (access_index),
    .access_data            (access_data),
    .access_read_value      (access_read_value),
    .load_active            (load_active),
    .written_mode           (written_mode),
    .written_frame          (written_frame),
    .written_acquisition    (written_acquisition),
    .written_csi_floor      (written_csi_floor),
    .written_min_terms      (written_min_terms),
    .written_default_class  (written_default_class),
    .active_mode            (active_mode),
    .active_csi_floor       (active_csi_floor),
    .active_min_terms       (active_min_terms),
    .active_default_class   (active_default_class),
    .coefficient_load       (coefficient_load),
    .coefficient_load_index (coefficient_load_index),
    .restart_load           (restart_load),
    .restart_busy           (restart_busy),
    .coefficient_valid      (coefficient_valid),
    .coefficient_index      (coefficient_index),
    .coefficient_word       (coefficient_word),
    .time_next              (time_next),
    .doppler_class_next     (doppler_class_next),
    .delay_class_next       (delay_class_next),
    .threshold_set          (threshold_set),
    .threshold_index        (threshold_index),
    .threshold_value        (threshold_value),
    .status_write           (status_write),
    .status_address         (status_address),
    .status_data            (status_data),
    .status_threshold       (status_threshold),
    .status_read_value      (status_read_value)
  );

  // decision loop, grid and estimator
  egret_core #(.TAPS(TAPS)) u_core (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .result_valid       (result_valid),
    .result             (result),
    .coefficient_valid  (coefficient_valid),
    .coefficient_index  (coefficient_index),
    .coefficient_word   (coefficient_word),
    .time_next          (time_next),
    .doppler_class_next (doppler_class_next),
    .delay_class_next   (delay_class_next),
    .threshold_set      (threshold_set),
    .threshold_index    (threshold_index),
    .threshold_value    (threshold_value)
  );

  // output buffer and status packets
  egret_output u_output (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .result_valid      (result_valid),
    .result            (result),
    .output_free       (output_free),
    .status_write      (status_write),
    .status_address    (status_address),
    .status_data       (status_data),
    .status_threshold  (status_threshold),
    .status_read_value (status_read_value),
    .co_valid          (co_valid),
    .co_ready          (co_ready),
    .co_flags          (co_flags),
    .co_index          (co_index),
    .co_csi            (co_csi),
    .co_data           (co_data)
  );

endmodule
