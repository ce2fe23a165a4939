module host_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [3:0]  rx_data,
  output logic        link_clear,
  output logic        link_done_toggle,
  output logic        command_toggle,
  input  logic        command_done_toggle,
  output logic [31:0] command_bytes,
  output logic [2:0]  command_count,
  output logic        command_odd,
  output logic        command_overrun
);

  logic valid_in;
  logic [3:0] data_in;
  logic in_packet;
  logic high_nibble;
  logic [3:0] low_nibble;
  logic [2:0] byte_count;
  logic [31:0] packet_bytes;
  logic packet_end;
  logic link_reset_packet;
  logic done_sync;
  logic holding_busy;
  logic refused;
  logic overrun_pending;
  logic reset_owed;
  logic reset_answer;
  logic [7:0] overrun_opcode;
  logic [4:0] clear_count;

  sync_2ff u_done_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (command_done_toggle),
    .q    (done_sync)
  );

  // pad capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      data_in <= '0;
    end else begin
      valid_in <= rx_valid;
      data_in <= rx_data;
    end
  end

  // nibble and byte assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      high_nibble <= 1'b0;
      low_nibble <= '0;
      byte_count <= '0;
      packet_bytes <= '0;
    end else if (link_clear || packet_end) begin
      in_packet <= 1'b0;
      high_nibble <= 1'b0;
      byte_count <= '0;
      packet_bytes <= '0;
    end else if (valid_in) begin
      in_packet <= 1'b1;
      high_nibble <= !high_nibble;
      if (!high_nibble) begin
        low_nibble <= data_in;
      end else begin
        // no register or coefficient uses the upper data bytes
        // fixed slices: Verilator misreads the negative-start part-select that
        // Yosys writes for a variable byte index
        case (byte_count)
          3'd0: packet_bytes[7:0] <= {data_in, low_nibble};
          3'd1: packet_bytes[15:8] <= {data_in, low_nibble};
          3'd2: packet_bytes[23:16] <= {data_in, low_nibble};
          3'd3: packet_bytes[31:24] <= {data_in, low_nibble};
          default: ;
        endcase
        if (byte_count != 3'd7) begin
          byte_count <= byte_count + 3'd1;
        end
      end
    end
  end

  assign packet_end = in_packet && !valid_in && !link_clear;
  assign link_reset_packet = !high_nibble && byte_count == 3'd2 && packet_bytes[15:0] == 16'h0405;
  assign holding_busy = command_toggle != done_sync;
  assign refused = holding_busy || reset_owed;

  // command holding register, kept through a link reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_toggle <= 1'b0;
      command_bytes <= '0;
      command_count <= '0;
      command_odd <= 1'b0;
      command_overrun <= 1'b0;
      overrun_pending <= 1'b0;
      overrun_opcode <= '0;
    end else begin
      if (packet_end && !link_reset_packet && refused) begin
        if (!overrun_pending) begin
          overrun_pending <= 1'b1;
          overrun_opcode <= byte_count == 3'd0 ? 8'h00 : packet_bytes[7:0];
        end
      end else if (!holding_busy && overrun_pending) begin
        command_toggle <= !command_toggle;
        command_bytes <= {24'd0, overrun_opcode};
        command_count <= 3'd1;
        command_odd <= 1'b0;
        command_overrun <= 1'b1;
        overrun_pending <= 1'b0;
        if (packet_end && !link_reset_packet) begin
          overrun_pending <= 1'b1;
          overrun_opcode <= byte_count == 3'd0 ? 8'h00 : packet_bytes[7:0];
        end
      end else if (packet_end && !link_reset_packet) begin
        command_toggle <= !command_toggle;
        command_bytes <= packet_bytes;
        command_count <= byte_count;
        command_odd <= high_nibble;
        command_overrun <= 1'b0;
      end
    end
  end

  // link reset, counted outside the cleared logic
  // A link reset acts while a command is unanswered, since only its flush frees room for a reply
  // that waits with tx_enable = 0. Its own reply is requested once the commands held before it are
  // answered, so it follows their replies.
  assign reset_answer = (link_clear ? clear_count == 5'd0 : reset_owed)
                     && !holding_busy && !overrun_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_clear <= 1'b0;
      clear_count <= '0;
      reset_owed <= 1'b0;
      link_done_toggle <= 1'b0;
    end else begin
      if (link_clear) begin
        if (clear_count == 5'd0) begin
          link_clear <= 1'b0;
          reset_owed <= 1'b1;
        end else begin
          clear_count <= clear_count - 5'd1;
        end
      end else if (packet_end && link_reset_packet) begin
        link_clear <= 1'b1;
        clear_count <= 5'd31;
      end

      if (reset_answer) begin
        reset_owed <= 1'b0;
        link_done_toggle <= !link_done_toggle;
      end
    end
  end

endmodule
