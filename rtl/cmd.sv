module cmd
  import rsu_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        command_toggle,
  input  logic [31:0] command_bytes,
  input  logic [2:0]  command_count,
  input  logic        command_odd,
  input  logic        command_overrun,
  output logic        command_done_toggle,
  input  logic        link_done_toggle,
  output logic        fe_request_toggle,
  output logic [1:0]  fe_request_op,
  output logic [3:0]  fe_request_mask,
  output logic [3:0]  fe_request_index,
  output logic [15:0] fe_request_data,
  input  logic        fe_done_toggle,
  output logic        dp_clear,
  output logic        table_read_request,
  output logic [7:0]  table_read_index,
  input  logic        table_read_done,
  input  logic [63:0] table_read_key,
  input  logic [63:0] table_read_data,
  output logic        table_clear_request,
  input  logic        table_clear_done,
  input  logic        table_clear_busy,
  output logic        reply_request,
  output logic [2:0]  reply_length,
  output logic [4:0][31:0] reply_words,
  input  logic        reply_done,
  input  logic        event_frame_ok,
  input  logic        event_crc_error,
  input  logic        event_aborted,
  input  logic        event_dropped,
  input  logic        event_table_full,
  input  logic        event_report,
  input  logic        win_sync,
  input  logic        frame_busy,
  input  logic        fe_run_sync,
  input  logic [31:0] tick_count,
  input  logic [15:0] window_count,
  output logic        cfg_search_en,
  output logic        cfg_tx_enable,
  output logic [7:0]  cfg_det_threshold,
  output logic [3:0]  cfg_det_blocks,
  output logic        irq_level,
  output logic        wake
);

  localparam logic [7:0] OP_READ_REG = 8'h01;
  localparam logic [7:0] OP_WRITE_REG = 8'h02;
  localparam logic [7:0] OP_LOAD_COEF = 8'h03;
  localparam logic [7:0] OP_COMMIT_COEF = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_READ_TABLE = 8'h06;
  localparam logic [7:0] OP_CLEAR_TABLE = 8'h07;

  localparam logic [7:0] ERROR_LENGTH = 8'd1;
  localparam logic [7:0] ERROR_OPCODE = 8'd2;
  localparam logic [7:0] ERROR_ARGUMENT = 8'd3;
  localparam logic [7:0] ERROR_OVERRUN = 8'd4;

  localparam logic [1:0] FE_LOAD = 2'd1;
  localparam logic [1:0] FE_COMMIT = 2'd2;
  localparam logic [1:0] FE_CLEAR = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h52535501;

  typedef enum logic [2:0] {
    IDLE,
    FE_WAIT,
    DP_CLEAR,
    TABLE_WAIT,
    REPLY
  } state_t;

  state_t state;
  logic command_sync;
  logic link_sync;
  logic fe_done_sync;
  logic link_seen;
  logic command_pending;
  logic link_pending;
  logic from_host;
  logic [3:0] dp_clear_count;

  logic [7:0] opcode;
  logic [7:0] argument;
  logic [15:0] data;
  logic [7:0] opcode_byte;
  logic [2:0] expected_count;
  logic [7:0] error_code;

  logic [1:0] control;
  logic [7:0] det_threshold;
  logic [3:0] det_blocks;
  logic [3:0] irq_status;
  logic [3:0] irq_mask;
  logic [31:0] header;
  logic [31:0] register_value;
  logic reply_from_table;

  logic write_strobe;
  logic [31:0] read_value;
  logic address_known;
  logic [5:0] counter_clear;
  logic [15:0] frames_ok_count;
  logic [15:0] crc_error_count;
  logic [15:0] aborted_count;
  logic [15:0] dropped_count;
  logic [15:0] table_full_count;
  logic [15:0] command_error_count;
  logic event_command_error;

  // crossings on the core trunk
  sync_2ff u_command_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (command_toggle),
    .q    (command_sync)
  );

  sync_2ff u_link_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (link_done_toggle),
    .q    (link_sync)
  );

  sync_2ff u_fe_done_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (fe_done_toggle),
    .q    (fe_done_sync)
  );

  assign command_pending = command_sync != command_done_toggle;
  assign link_pending = link_sync != link_seen;

  // packet classification, the held bytes stay stable until the done toggle
  assign opcode = command_bytes[7:0];
  assign argument = command_bytes[15:8];
  assign data = command_bytes[31:16];
  assign opcode_byte = command_count == 3'd0 ? 8'h00 : opcode;

  always_comb begin
    case (opcode)
      OP_WRITE_REG: expected_count = 3'd6;
      OP_LOAD_COEF: expected_count = 3'd6;
      OP_READ_REG: expected_count = 3'd2;
      OP_COMMIT_COEF: expected_count = 3'd2;
      OP_RESET: expected_count = 3'd2;
      OP_READ_TABLE: expected_count = 3'd2;
      OP_CLEAR_TABLE: expected_count = 3'd2;
      default: expected_count = 3'd0;
    endcase
  end

  always_comb begin
    error_code = 8'd0;
    if (command_overrun) begin
      error_code = ERROR_OVERRUN;
    end else if (command_odd || command_count == 3'd0) begin
      error_code = ERROR_LENGTH;
    end else if (expected_count == 3'd0) begin
      error_code = ERROR_OPCODE;
    end else if (command_count != expected_count) begin
      error_code = ERROR_LENGTH;
    end else if (opcode == OP_LOAD_COEF) begin
      if (argument[7:4] == 4'd0 || int'(argument[3:0]) >= FIR_HALF) begin
        error_code = ERROR_ARGUMENT;
      end
    end else if (opcode == OP_COMMIT_COEF) begin
      if (argument[7:4] != 4'd0 || argument[3:0] == 4'd0) begin
        error_code = ERROR_ARGUMENT;
      end
    end else if (opcode == OP_RESET) begin
      if (argument != 8'h01 && argument != 8'h02 && argument != 8'h04) begin
        error_code = ERROR_ARGUMENT;
      end
    end
  end

  // register read
  always_comb begin
    address_known = 1'b1;
    case (argument)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {30'd0, control};
      8'h02: read_value = {20'd0, det_blocks, det_threshold};
      8'h03: read_value = {28'd0, table_clear_busy, fe_run_sync, frame_busy, win_sync};
      8'h04: read_value = {16'd0, frames_ok_count};
      8'h05: read_value = {16'd0, crc_error_count};
      8'h06: read_value = {16'd0, aborted_count};
      8'h07: read_value = {16'd0, dropped_count};
      8'h08: read_value = {16'd0, table_full_count};
      8'h09: read_value = {16'd0, command_error_count};
      8'h0A: read_value = tick_count;
      8'h0B: read_value = {16'd0, window_count};
      8'h0C: read_value = {28'd0, irq_status};
      8'h0D: read_value = {28'd0, irq_mask};
      default: begin
        read_value = 32'd0;
        address_known = 1'b0;
      end
    endcase
  end

  assign write_strobe = state == IDLE && !link_pending && command_pending
                     && error_code == 8'd0 && opcode == OP_WRITE_REG;
  assign event_command_error = state == IDLE && !link_pending && command_pending
                            && error_code != 8'd0;

  // command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      command_done_toggle <= 1'b0;
      link_seen <= 1'b0;
      from_host <= 1'b0;
      fe_request_toggle <= 1'b0;
      fe_request_op <= '0;
      fe_request_mask <= '0;
      fe_request_index <= '0;
      fe_request_data <= '0;
      dp_clear <= 1'b0;
      dp_clear_count <= '0;
      table_read_request <= 1'b0;
      table_read_index <= '0;
      table_clear_request <= 1'b0;
      reply_request <= 1'b0;
      reply_length <= 3'd1;
      reply_from_table <= 1'b0;
      header <= '0;
      register_value <= '0;
    end else begin
      case (state)
        IDLE: begin
          reply_from_table <= 1'b0;
          if (link_pending) begin
            link_seen <= link_sync;
            from_host <= 1'b0;
            header <= {8'h80 | OP_RESET, 8'd1, 8'h04, 8'h00};
            reply_length <= 3'd1;
            state <= REPLY;
          end else if (command_pending) begin
            from_host <= 1'b1;
            reply_length <= 3'd1;
            header <= {8'h80 | opcode, 8'd1, argument, 8'h00};
            if (error_code != 8'd0) begin
              header <= {8'hFF, 8'd1, opcode_byte, error_code};
              state <= REPLY;
            end else begin
              case (opcode)
                OP_READ_REG: begin
                  register_value <= read_value;
                  reply_length <= 3'd2;
                  header <= {8'h80 | opcode, 8'd2, argument, address_known ? 8'h00 : 8'h01};
                  state <= REPLY;
                end
                OP_WRITE_REG: begin
                  header <= {8'h80 | opcode, 8'd1, argument, address_known ? 8'h00 : 8'h01};
                  state <= REPLY;
                end
                OP_LOAD_COEF: begin
                  fe_request_op <= FE_LOAD;
                  fe_request_mask <= argument[7:4];
                  fe_request_index <= argument[3:0];
                  fe_request_data <= data[15:0];
                  fe_request_toggle <= !fe_request_toggle;
                  state <= FE_WAIT;
                end
                OP_COMMIT_COEF: begin
                  fe_request_op <= FE_COMMIT;
                  fe_request_mask <= argument[3:0];
                  fe_request_toggle <= !fe_request_toggle;
                  state <= FE_WAIT;
                end
                OP_RESET: begin
                  if (argument == 8'h01) begin
                    fe_request_op <= FE_CLEAR;
                    fe_request_mask <= 4'hF;
                    fe_request_toggle <= !fe_request_toggle;
                    state <= FE_WAIT;
                  end else if (argument == 8'h02) begin
                    dp_clear <= 1'b1;
                    dp_clear_count <= 4'd15;
                    state <= DP_CLEAR;
                  end else begin
                    state <= REPLY;
                  end
                end
                OP_READ_TABLE: begin
                  table_read_request <= 1'b1;
                  table_read_index <= argument;
                  reply_length <= 3'd5;
                  reply_from_table <= 1'b1;
                  header <= {8'h80 | opcode, 8'd5, argument, 8'h00};
                  state <= TABLE_WAIT;
                end
                default: begin
                  table_clear_request <= 1'b1;
                  state <= TABLE_WAIT;
                end
              endcase
            end
          end
        end
        FE_WAIT: begin
          if (fe_done_sync == fe_request_toggle) begin
            state <= REPLY;
            // an adc reset leaves a gap in the stream, so the datapath is cleared behind it
            if (fe_request_op == FE_CLEAR) begin
              dp_clear <= 1'b1;
              dp_clear_count <= 4'd15;
              state <= DP_CLEAR;
            end
          end
        end
        DP_CLEAR: begin
          if (dp_clear_count == 4'd0) begin
            dp_clear <= 1'b0;
            state <= REPLY;
          end else begin
            dp_clear_count <= dp_clear_count - 4'd1;
          end
        end
        TABLE_WAIT: begin
          if ((table_read_request && table_read_done) || (table_clear_request && table_clear_done)) begin
            table_read_request <= 1'b0;
            table_clear_request <= 1'b0;
            state <= REPLY;
          end
        end
        REPLY: begin
          reply_request <= 1'b1;
          if (reply_done) begin
            reply_request <= 1'b0;
            if (from_host) begin
              command_done_toggle <= command_sync;
            end
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign reply_words[0] = header;
  assign reply_words[1] = reply_from_table ? table_read_key[31:0] : register_value;
  assign reply_words[2] = table_read_key[63:32];
  assign reply_words[3] = table_read_data[31:0];
  assign reply_words[4] = table_read_data[63:32];

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'b11;
      det_threshold <= 8'd8;
      det_blocks <= 4'd8;
      irq_mask <= '0;
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_strobe && argument == 8'h01) begin
        control <= data[1:0];
      end
      if (write_strobe && argument == 8'h02) begin
        det_threshold <= data[7:0];
        det_blocks <= data[11:8];
      end
      if (write_strobe && argument == 8'h0D) begin
        irq_mask <= data[3:0];
      end
      // a new event in the cycle of a clear is kept
      irq_status <= (irq_status & ~(write_strobe && argument == 8'h0C ? data[3:0] : 4'd0))
                  | {event_command_error, event_table_full, event_dropped, event_report};
      // a flop of its own for the host clock's synchronizer
      irq_level <= (irq_status & irq_mask) != 4'd0;
    end
  end

  for (genvar index = 0; index < 6; index++) begin : counter_write
    assign counter_clear[index] = write_strobe && argument == 8'h04 + 8'(index);
  end

  event_counter u_frames_ok (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[0]),
    .increment(event_frame_ok),
    .count    (frames_ok_count)
  );

  event_counter u_crc_error (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[1]),
    .increment(event_crc_error),
    .count    (crc_error_count)
  );

  event_counter u_aborted (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[2]),
    .increment(event_aborted),
    .count    (aborted_count)
  );

  event_counter u_dropped (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[3]),
    .increment(event_dropped),
    .count    (dropped_count)
  );

  event_counter u_table_full (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[4]),
    .increment(event_table_full),
    .count    (table_full_count)
  );

  event_counter u_command_error (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[5]),
    .increment(event_command_error),
    .count    (command_error_count)
  );

  assign cfg_search_en = control[0];
  assign cfg_tx_enable = control[1];
  assign cfg_det_threshold = det_threshold;
  assign cfg_det_blocks = det_blocks == 4'd0 ? 4'd1 : det_blocks;
  assign wake = state != IDLE || command_pending || link_pending;

endmodule
