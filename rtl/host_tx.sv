module host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clear,
  input  logic        tx_enable,
  input  logic        irq_level,
  input  logic [9:0]  publish_pointer,
  input  logic        publish_toggle,
  output logic        publish_ack_toggle,
  output logic [9:0]  read_gray,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  output logic        irq
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    SEND
  } state_t;

  state_t state;
  logic tx_enable_sync;
  logic publish_sync;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [9:0] flush_target;
  logic flushing;
  logic [31:0] word;
  logic [31:0] next_word;
  logic [1:0] byte_index;
  logic [7:0] words_left;
  logic words_available;
  logic fetch;

  sync_2ff u_tx_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tx_enable),
    .q    (tx_enable_sync)
  );

  sync_2ff u_publish_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (publish_toggle),
    .q    (publish_sync)
  );

  sync_2ff u_irq_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (irq_level),
    .q    (irq)
  );

  // published write pointer, held stable by the writer until acknowledged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      publish_ack_toggle <= 1'b0;
    end else if (publish_sync != publish_ack_toggle) begin
      write_pointer <= publish_pointer;
      publish_ack_toggle <= publish_sync;
    end
  end

  assign words_available = write_pointer != read_pointer;
  assign fetch = (state == IDLE && !link_clear && !flushing && tx_enable_sync && words_available)
              || (state == SEND && byte_index == 2'd1 && words_left != 8'd0);
  assign rd_en = fetch;
  assign rd_addr = read_pointer[8:0];

  // read pointer and flush
  // once a link reset has ended the pointer steps one word a cycle to the flush target, so the
  // gray copy seen by the writer never jumps, and a reply that waits for room is published after
  // the target is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      flushing <= 1'b0;
      flush_target <= '0;
    end else begin
      if (link_clear) begin
        flushing <= 1'b1;
        flush_target <= write_pointer;
      end else if (flushing && read_pointer == flush_target) begin
        flushing <= 1'b0;
      end
      if ((flushing && !link_clear && read_pointer != flush_target) || fetch) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

  // packet send, four bytes a word, low byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= '0;
      next_word <= '0;
      byte_index <= '0;
      words_left <= '0;
      tx_data <= '0;
      tx_valid <= 1'b0;
    end else if (link_clear) begin
      state <= IDLE;
      byte_index <= '0;
      words_left <= '0;
      tx_data <= '0;
      tx_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          tx_valid <= 1'b0;
          if (fetch) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          word <= rd_data;
          words_left <= rd_data[23:16] == 8'd0 ? 8'd0 : rd_data[23:16] - 8'd1;
          byte_index <= '0;
          state <= SEND;
        end
        SEND: begin
          tx_valid <= 1'b1;
          tx_data <= word[byte_index*8 +: 8];
          byte_index <= byte_index + 2'd1;
          if (byte_index == 2'd2 && words_left != 8'd0) begin
            next_word <= rd_data;
          end
          if (byte_index == 2'd3) begin
            if (words_left == 8'd0) begin
              state <= IDLE;
            end else begin
              word <= next_word;
              words_left <= words_left - 8'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
