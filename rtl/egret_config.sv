module egret_config (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        access_valid,
  input  logic [11:0] access_index,
  input  logic [15:0] access_data,
  output logic [15:0] access_read_value,

  input  logic        load_active,
  output logic [7:0]  written_mode,
  output logic [12:0] written_frame,
  output logic [3:0]  written_acquisition,
  output logic [7:0]  written_csi_floor,
  output logic [11:0] written_min_terms,
  output logic [7:0]  written_default_class,
  output logic [7:0]  active_mode,
  output logic [7:0]  active_csi_floor,
  output logic [11:0] active_min_terms,
  output logic [7:0]  active_default_class,

  input  logic        coefficient_load,
  input  logic [3:0]  coefficient_load_index,
  input  logic        restart_load,
  output logic        restart_busy,

  output logic        coefficient_valid,
  output logic [3:0]  coefficient_index,
  output logic [31:0] coefficient_word,
  output egret_pkg::time_coefficients_t time_next,
  input  logic [3:0]  doppler_class_next,
  input  logic [3:0]  delay_class_next,
  input  logic [1:0]  threshold_set,
  input  logic [3:0]  threshold_index,
  output logic [15:0] threshold_value,

  input  logic        status_write,
  input  logic [10:0] status_address,
  input  logic [15:0] status_data,
  output logic        status_threshold,
  output logic [15:0] status_read_value
);

  // address decode
  logic [10:0] address;
  logic [10:0] read_address;
  logic        access_write;
  logic        access_read;
  logic        working_address;
  logic        tap_address;

  assign address = access_index[10:0];
  assign access_write = access_valid && !access_index[11];
  assign access_read = access_valid && access_index[11];
  assign working_address = address <= 11'h005;
  assign tap_address = address[10:9] == 2'b10;

  // Banks with a reset value have their clock enabled during reset, because a
  // two-state simulation can start with the reset low and never see its edge.

  // written copy of the working registers
  logic written_clock;

  egret_clock_gate u_written_gate (
    .clock       (clock),
    .enable      (access_write && working_address || !reset_n),
    .test_enable (test_enable),
    .gated_clock (written_clock)
  );

  always_ff @(posedge written_clock or negedge reset_n) begin
    if (!reset_n) begin
      written_mode <= 8'h01;
      written_frame <= 13'h0040;
      written_acquisition <= 4'h2;
      written_csi_floor <= 8'h08;
      written_min_terms <= 12'h020;
      written_default_class <= 8'h00;
    end else begin
      if (address == 11'h000) begin
        written_mode <= access_data[7:0];
      end
      if (address == 11'h001) begin
        written_frame <= access_data[12:0];
      end
      if (address == 11'h002) begin
        written_acquisition <= access_data[3:0];
      end
      if (address == 11'h003) begin
        written_csi_floor <= access_data[7:0];
      end
      if (address == 11'h004) begin
        written_min_terms <= access_data[11:0];
      end
      if (address == 11'h005) begin
        written_default_class <= access_data[7:0];
      end
    end
  end

  // active copy, loaded at a symbol start
  logic active_clock;

  egret_clock_gate u_active_gate (
    .clock       (clock),
    .enable      (load_active || !reset_n),
    .test_enable (test_enable),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock or negedge reset_n) begin
    if (!reset_n) begin
      active_mode <= 8'h01;
      active_csi_floor <= 8'h08;
      active_min_terms <= 12'h020;
      active_default_class <= 8'h00;
    end else begin
      active_mode <= written_mode;
      active_csi_floor <= written_csi_floor;
      active_min_terms <= written_min_terms;
      active_default_class <= written_default_class;
    end
  end

  // frame coefficients and the time coefficients of the Doppler classes
  logic [15:0] frame_a1_0;
  logic [15:0] frame_a2_0;
  logic [15:0] frame_a1_1;
  logic [15:0] frame_a2_1;
  logic [15:0] class_a1 [16];
  logic [15:0] class_a2 [16];
  logic [15:0] class_b [16];

  egret_table_register #(.RESET_VALUE(16'h4000)) u_frame_a1_0 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .write       (access_write && address == 11'h006),
    .write_data  (access_data),
    .value       (frame_a1_0)
  );

  egret_table_register #(.RESET_VALUE(16'h0000)) u_frame_a2_0 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .write       (access_write && address == 11'h007),
    .write_data  (access_data),
    .value       (frame_a2_0)
  );

  egret_table_register #(.RESET_VALUE(16'h4000)) u_frame_a1_1 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .write       (access_write && address == 11'h008),
    .write_data  (access_data),
    .value       (frame_a1_1)
  );

  egret_table_register #(.RESET_VALUE(16'h0000)) u_frame_a2_1 (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .write       (access_write && address == 11'h009),
    .write_data  (access_data),
    .value       (frame_a2_1)
  );

  for (genvar d = 0; d < 16; d++) begin : gen_class
    egret_table_register #(.RESET_VALUE(16'h4000)) u_a1 (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .write       (access_write && address == 11'h010 + d),
      .write_data  (access_data),
      .value       (class_a1[d])
    );

    egret_table_register #(.RESET_VALUE(16'h0000)) u_a2 (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .write       (access_write && address == 11'h020 + d),
      .write_data  (access_data),
      .value       (class_a2[d])
    );

    egret_table_register #(.RESET_VALUE(16'h2000)) u_b (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .write       (access_write && address == 11'h030 + d),
      .write_data  (access_data),
      .value       (class_b[d])
    );
  end

  // thresholds, written when their entry leaves the core
  logic [1:0]  status_set;
  logic [3:0]  status_select;
  logic [15:0] threshold [4][16];

  assign status_set = status_address[5:4];
  assign status_select = status_address[3:0];
  assign status_threshold = status_address[10:6] == 5'd1 && status_set != 2'd3 && status_select != 4'hf;

  for (genvar s = 0; s < 3; s++) begin : gen_threshold_set
    for (genvar j = 0; j < 15; j++) begin : gen_threshold
      egret_table_register u_threshold (
        .clock       (clock),
        .reset_n     (reset_n),
        .test_enable (test_enable),
        .write       (status_write && status_threshold && status_set == s && status_select == j),
        .write_data  (status_data),
        .value       (threshold[s][j])
      );
    end

    assign threshold[s][15] = 16'h0000;
  end

  // the unused set and the sixteenth entry of each read as 0
  for (genvar j = 0; j < 16; j++) begin : gen_threshold_empty
    assign threshold[3][j] = 16'h0000;
  end

  assign status_read_value = status_threshold ? threshold[status_set][status_select] : 16'h0000;
  assign threshold_value = threshold[threshold_set][threshold_index];

  // even tap holding register
  logic        holding_clock;
  logic [15:0] holding;

  egret_clock_gate u_holding_gate (
    .clock       (clock),
    .enable      (access_write && tap_address && !address[0]),
    .test_enable (test_enable),
    .gated_clock (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding <= access_data;
  end

  // restart load of the default classes
  logic [4:0] restart_count;
  logic       restart_reading;
  logic       restart_time;

  assign restart_reading = restart_busy && restart_count < 5'd16;
  assign restart_time = restart_busy && restart_count == 5'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_busy <= 1'b0;
      restart_count <= 5'd0;
    end else if (restart_load) begin
      restart_busy <= 1'b1;
      restart_count <= 5'd0;
    end else if (restart_busy) begin
      restart_busy <= restart_count != 5'd17;
      restart_count <= restart_count + 5'd1;
    end
  end

  // coefficient memory port
  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_read_data;
  logic        tap_access;
  logic        load_reading;

  assign tap_access = access_valid && tap_address && (access_index[11] || address[0]);
  assign load_reading = coefficient_load || restart_reading;
  assign ram_select = tap_access || load_reading;
  assign ram_write = tap_access && !access_index[11];

  always_comb begin
    if (restart_reading) begin
      ram_address = {active_default_class[7:4], restart_count[3:0]};
    end else if (coefficient_load) begin
      ram_address = {delay_class_next, coefficient_load_index};
    end else begin
      ram_address = address[8:1];
    end
  end

  egret_coef_ram u_coef_ram (
    .clock       (clock),
    .test_enable (test_enable),
    .select      (ram_select),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  ({access_data, holding}),
    .read_data   (ram_read_data)
  );

  // coefficient words into the core, two cycles after their read
  logic [1:0] load_valid;
  logic [3:0] load_index [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_valid <= 2'b00;
    end else begin
      load_valid <= {load_valid[0], load_reading};
    end
  end

  always_ff @(posedge clock) begin
    load_index[0] <= restart_reading ? restart_count[3:0] : coefficient_load_index;
    load_index[1] <= load_index[0];
  end

  assign coefficient_valid = load_valid[1];
  assign coefficient_index = load_index[1];
  assign coefficient_word = ram_read_data;

  // time coefficients for the next symbol
  logic       time_load;
  logic [3:0] time_class;
  logic       time_clock;

  logic time_pending;

  // a cycle after cell 16's slot opens, to keep the accept logic off the select
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_pending <= 1'b0;
    end else begin
      time_pending <= coefficient_load && coefficient_load_index == 4'd0;
    end
  end

  assign time_load = time_pending || restart_time;
  assign time_class = restart_time ? active_default_class[3:0] : doppler_class_next;

  // One class multiplexer serves the time load and register reads, which
  // never fall in the same cycle because their slots are eight cycles apart.
  logic [3:0]  class_select;
  logic [15:0] selected_a1;
  logic [15:0] selected_a2;
  logic [15:0] selected_b;

  assign class_select = time_load ? time_class : read_address[3:0];
  assign selected_a1 = class_a1[class_select];
  assign selected_a2 = class_a2[class_select];
  assign selected_b = class_b[class_select];

  egret_clock_gate u_time_gate (
    .clock       (clock),
    .enable      (time_load),
    .test_enable (test_enable),
    .gated_clock (time_clock)
  );

  always_ff @(posedge time_clock) begin
    time_next.a1 <= selected_a1;
    time_next.a2 <= selected_a2;
    time_next.b <= selected_b;
    time_next.frame_a1_0 <= frame_a1_0;
    time_next.frame_a2_0 <= frame_a2_0;
    time_next.frame_a1_1 <= frame_a1_1;
    time_next.frame_a2_1 <= frame_a2_1;
  end

  // read answers, two cycles after the access like the memory's
  logic [15:0] read_value;
  logic [15:0] read_stage;
  logic [1:0]  tap_read;
  logic        tap_high;

  logic read_address_clock;

  egret_clock_gate u_read_address_gate (
    .clock       (clock),
    .enable      (access_read),
    .test_enable (test_enable),
    .gated_clock (read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_address <= address;
  end

  always_comb begin
    read_value = 16'h0000;
    if (read_address <= 11'h005) begin
      case (read_address[2:0])
        3'd0: read_value = {8'h00, written_mode};
        3'd1: read_value = {3'b000, written_frame};
        3'd2: read_value = {12'h000, written_acquisition};
        3'd3: read_value = {8'h00, written_csi_floor};
        3'd4: read_value = {4'h0, written_min_terms};
        default: read_value = {8'h00, written_default_class};
      endcase
    end else if (read_address >= 11'h006 && read_address <= 11'h009) begin
      case (read_address[1:0])
        2'd2: read_value = frame_a1_0;
        2'd3: read_value = frame_a2_0;
        2'd0: read_value = frame_a1_1;
        default: read_value = frame_a2_1;
      endcase
    end else if (read_address >= 11'h010 && read_address <= 11'h03f) begin
      case (read_address[5:4])
        2'd1: read_value = selected_a1;
        2'd2: read_value = selected_a2;
        default: read_value = selected_b;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    read_stage <= read_value;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_read <= 2'b00;
    end else begin
      tap_read <= {tap_read[0], access_read && tap_address};
    end
  end

  always_ff @(posedge clock) begin
    if (tap_read[0]) begin
      tap_high <= read_address[0];
    end
  end

  always_comb begin
    if (!tap_read[1]) begin
      access_read_value = read_stage;
    end else if (tap_high) begin
      access_read_value = ram_read_data[31:16];
    end else begin
      access_read_value = ram_read_data[15:0];
    end
  end

endmodule
