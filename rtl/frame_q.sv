module frame_q (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        frame_busy,
  input  logic        frm_start,
  input  logic [31:0] frm_time,
  input  logic [15:0] frm_freq,
  input  logic [15:0] frm_angle1,
  input  logic [15:0] frm_angle2,
  input  logic [15:0] frm_angle3,
  input  logic [15:0] frm_level,
  input  logic [15:0] frm_replay_cycles,
  input  logic [15:0] frm_replay_samples,
  input  logic        frm_byte_valid,
  input  logic [7:0]  frm_byte,
  input  logic        frm_end,
  input  logic [1:0]  frm_status,
  output logic        frm_done,
  output logic        update_request,
  output logic [31:0] update_id,
  output logic [15:0] update_time,
  output logic [63:0] update_data,
  input  logic        update_done,
  input  logic [7:0]  update_index,
  input  logic [7:0]  update_count,
  input  logic        update_full,
  input  logic        update_new,
  input  logic        reply_request,
  input  logic [2:0]  reply_length,
  input  logic [4:0][31:0] reply_words,
  output logic        reply_done,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [9:0]  publish_pointer,
  output logic        publish_toggle,
  input  logic        publish_ack_toggle,
  input  logic [9:0]  read_gray,
  output logic        event_frame_ok,
  output logic        event_crc_error,
  output logic        event_aborted,
  output logic        event_dropped,
  output logic        event_table_full,
  output logic        event_report,
  output logic        wake
);

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_ABORT = 2'd2;
  localparam logic [9:0] REPORT_ROOM = 10'd490;

  typedef enum logic [2:0] {
    IDLE,
    REPLY,
    REPORT,
    TABLE,
    HEADER,
    PAD,
    FINISH
  } state_t;

  state_t state;
  logic publish_ack_sync;
  logic [9:0] read_gray_sync;
  logic [9:0] read_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] used;
  logic room_report;
  logic room_reply;

  logic report_started;
  logic report_ended;
  logic [1:0] end_status;
  logic [31:0] field_time;
  logic [15:0] field_freq;
  logic [15:0] field_angle1;
  logic [15:0] field_angle2;
  logic [15:0] field_angle3;
  logic [15:0] field_level;
  logic length_seen;
  logic [7:0] length_byte;
  logic [31:0] pack_word;
  logic [1:0] pack_count;
  logic word_ready;
  logic [31:0] ready_word;
  logic first_word;
  logic [31:0] frame_id;
  logic clear_frame;
  logic take_word;

  logic [9:0] base;
  logic drop;
  logic [4:0] payload_written;
  logic [4:0] words_needed;
  logic [2:0] word_index;
  logic [7:0] table_index;
  logic [7:0] table_count;
  logic table_full;
  logic table_new;
  logic [7:0] report_length;
  logic [31:0] header_word;

  // crossings on the core trunk
  sync_2ff u_publish_ack_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (publish_ack_toggle),
    .q    (publish_ack_sync)
  );

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : read_gray_bit
    sync_2ff u_sync (
      .clk  (core_clk),
      .rst_n(rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : read_binary_bit
    assign read_pointer[bit_index] = ^read_gray_sync[9:bit_index];
  end

  assign used = commit_pointer - read_pointer;
  assign room_report = used <= REPORT_ROOM;
  assign room_reply = {1'b0, used} + {8'd0, reply_length} <= 11'd512;

  // frame capture
  assign clear_frame = dp_clear && (state == IDLE || (state == REPORT && !report_ended));
  assign take_word = state == REPORT && word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_started <= 1'b0;
      report_ended <= 1'b0;
      end_status <= '0;
      field_time <= '0;
      field_freq <= '0;
      field_angle1 <= '0;
      field_angle2 <= '0;
      field_angle3 <= '0;
      field_level <= '0;
      length_seen <= 1'b0;
      length_byte <= '0;
      pack_word <= '0;
      pack_count <= '0;
      word_ready <= 1'b0;
      ready_word <= '0;
      first_word <= 1'b1;
      frame_id <= '0;
    end else if (clear_frame || state == FINISH) begin
      report_started <= 1'b0;
      report_ended <= 1'b0;
      length_seen <= 1'b0;
      length_byte <= '0;
      pack_word <= '0;
      pack_count <= '0;
      word_ready <= 1'b0;
      first_word <= 1'b1;
    end else begin
      if (frm_start) begin
        report_started <= 1'b1;
        field_time <= frm_time;
        field_freq <= frm_freq;
        field_angle1 <= frm_angle1;
        field_angle2 <= frm_angle2;
        field_angle3 <= frm_angle3;
        field_level <= frm_level;
      end
      if (frm_end) begin
        report_ended <= 1'b1;
        end_status <= frm_status;
      end
      if (take_word) begin
        word_ready <= 1'b0;
      end
      if (frm_byte_valid && (report_started || frm_start)) begin
        if (!length_seen) begin
          length_seen <= 1'b1;
          length_byte <= frm_byte;
        end else begin
          // fixed slices: Verilator misreads the negative-start part-select that
          // Yosys writes for a variable byte index
          case (pack_count)
            2'd0: pack_word[7:0] <= frm_byte;
            2'd1: pack_word[15:8] <= frm_byte;
            2'd2: pack_word[23:16] <= frm_byte;
            2'd3: pack_word[31:24] <= frm_byte;
          endcase
          pack_count <= pack_count + 2'd1;
          if (pack_count == 2'd3) begin
            word_ready <= 1'b1;
            ready_word <= {frm_byte, pack_word[23:0]};
            pack_word <= '0;
            first_word <= 1'b0;
            if (first_word) begin
              frame_id <= {frm_byte, pack_word[23:0]};
            end
          end
        end
      end else if (report_ended && pack_count != 2'd0 && (!word_ready || take_word)) begin
        // last partial word, zero padded
        word_ready <= 1'b1;
        ready_word <= pack_word;
        pack_word <= '0;
        pack_count <= '0;
        first_word <= 1'b0;
        if (first_word) begin
          frame_id <= pack_word;
        end
      end
    end
  end

  assign words_needed = length_byte > 8'd64 ? 5'd16 : 5'((length_byte + 8'd3) >> 2);
  assign report_length = 8'd6 + {3'd0, words_needed};

  always_comb begin
    case (word_index)
      3'd0: header_word = {8'h01, report_length, length_byte, 5'd0, table_new, table_full, end_status[0]};
      3'd1: header_word = field_time;
      3'd2: header_word = {field_freq, field_level};
      3'd3: header_word = {field_angle2, field_angle1};
      3'd4: header_word = {table_index, table_count, field_angle3};
      // snap_seq holds the replay figures until its next pass 2, which cannot start before this
      // header is written, since even a datapath reset leaves a new search and pass 1 to run first
      default: header_word = {frm_replay_cycles, frm_replay_samples};
    endcase
  end

  assign update_id = frame_id;
  assign update_time = field_time[15:0];
  assign update_data = {field_level, field_angle3, field_angle2, field_angle1};

  // packet writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      commit_pointer <= '0;
      base <= '0;
      drop <= 1'b0;
      payload_written <= '0;
      word_index <= '0;
      table_index <= '0;
      table_count <= '0;
      table_full <= 1'b0;
      table_new <= 1'b0;
      update_request <= 1'b0;
      reply_done <= 1'b0;
      frm_done <= 1'b0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      event_frame_ok <= 1'b0;
      event_crc_error <= 1'b0;
      event_aborted <= 1'b0;
      event_dropped <= 1'b0;
      event_table_full <= 1'b0;
      event_report <= 1'b0;
    end else begin
      wr_en <= 1'b0;
      reply_done <= 1'b0;
      frm_done <= 1'b0;
      event_frame_ok <= 1'b0;
      event_crc_error <= 1'b0;
      event_aborted <= 1'b0;
      event_dropped <= 1'b0;
      event_table_full <= 1'b0;
      event_report <= 1'b0;
      case (state)
        IDLE: begin
          word_index <= '0;
          payload_written <= '0;
          table_index <= '0;
          table_count <= '0;
          table_full <= 1'b0;
          table_new <= 1'b0;
          if (clear_frame) begin
            state <= IDLE;
          end else if (report_started) begin
            base <= commit_pointer;
            drop <= !room_report;
            state <= REPORT;
          end else if (report_ended) begin
            event_aborted <= 1'b1;
            state <= FINISH;
          end else if (reply_request && !reply_done && room_reply) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          wr_en <= 1'b1;
          wr_addr <= commit_pointer[8:0] + {6'd0, word_index};
          wr_data <= reply_words[word_index];
          word_index <= word_index + 3'd1;
          if (word_index + 3'd1 >= reply_length) begin
            commit_pointer <= commit_pointer + {7'd0, reply_length};
            reply_done <= 1'b1;
            state <= IDLE;
          end
        end
        REPORT: begin
          if (clear_frame) begin
            state <= IDLE;
          end else if (word_ready) begin
            if (!drop && payload_written < 5'd16) begin
              wr_en <= 1'b1;
              wr_addr <= base[8:0] + 9'd6 + {4'd0, payload_written};
              wr_data <= ready_word;
              payload_written <= payload_written + 5'd1;
            end
          end else if (report_ended && pack_count == 2'd0) begin
            if (end_status == STATUS_ABORT) begin
              event_aborted <= 1'b1;
              state <= FINISH;
            end else if (end_status == STATUS_GOOD) begin
              update_request <= 1'b1;
              state <= TABLE;
            end else begin
              state <= HEADER;
            end
          end
        end
        TABLE: begin
          if (update_done) begin
            update_request <= 1'b0;
            table_index <= update_index;
            table_count <= update_count;
            table_full <= update_full;
            table_new <= update_new;
            state <= HEADER;
          end
        end
        HEADER: begin
          if (drop) begin
            event_dropped <= 1'b1;
            event_frame_ok <= end_status == STATUS_GOOD;
            event_crc_error <= end_status != STATUS_GOOD;
            event_table_full <= table_full;
            state <= FINISH;
          end else begin
            wr_en <= 1'b1;
            wr_addr <= base[8:0] + {6'd0, word_index};
            wr_data <= header_word;
            word_index <= word_index + 3'd1;
            if (word_index == 3'd5) begin
              state <= PAD;
            end
          end
        end
        PAD: begin
          if (payload_written < words_needed) begin
            wr_en <= 1'b1;
            wr_addr <= base[8:0] + 9'd6 + {4'd0, payload_written};
            wr_data <= '0;
            payload_written <= payload_written + 5'd1;
          end else begin
            commit_pointer <= base + {2'd0, report_length};
            event_report <= 1'b1;
            event_frame_ok <= end_status == STATUS_GOOD;
            event_crc_error <= end_status != STATUS_GOOD;
            event_table_full <= table_full;
            state <= FINISH;
          end
        end
        FINISH: begin
          frm_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // publish whole packets, one handshake at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_pointer <= '0;
      publish_toggle <= 1'b0;
    end else if (publish_toggle == publish_ack_sync && publish_pointer != commit_pointer) begin
      publish_pointer <= commit_pointer;
      publish_toggle <= !publish_toggle;
    end
  end

  assign wake = state != IDLE
             || report_started
             || report_ended
             || frame_busy
             || frm_start
             || frm_byte_valid
             || frm_end
             || frm_done
             || wr_en
             || reply_done
             || event_frame_ok
             || event_crc_error
             || event_aborted
             || event_dropped
             || event_table_full
             || event_report
             || publish_toggle != publish_ack_sync
             || publish_pointer != commit_pointer;

endmodule
