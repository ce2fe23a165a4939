module fe_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        uplink_win,
  input  logic        frame_busy,
  input  logic        search_stopped,
  input  logic        request_toggle,
  input  logic [1:0]  request_op,
  input  logic [3:0]  request_mask,
  input  logic [3:0]  request_index,
  input  logic [15:0] request_data,
  output logic        done_toggle,
  output logic        fe_run,
  output logic        stop_request,
  output logic        fe_clear,
  output logic [3:0]  coef_we,
  output logic [3:0]  coef_addr,
  output logic [15:0] coef_data,
  output logic [3:0]  coef_commit,
  input  logic [3:0]  coef_ack
);

  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    COMMIT_WAIT,
    CLEAR_HOLD,
    FINISH
  } state_t;

  state_t state;
  logic win_sync;
  logic frame_busy_sync;
  logic stopped_sync;
  logic request_sync;
  logic request_pending;
  logic run_request;
  logic [7:0] drain_count;
  logic [2:0] run_age;
  logic [3:0] clear_count;
  logic [3:0] ack_start;
  logic commit_complete;

  sync_2ff u_win_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (uplink_win),
    .q    (win_sync)
  );

  sync_2ff u_frame_busy_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (frame_busy),
    .q    (frame_busy_sync)
  );

  sync_2ff u_stopped_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (search_stopped),
    .q    (stopped_sync)
  );

  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign request_pending = request_sync != done_toggle;
  assign run_request = win_sync | frame_busy_sync | request_pending;

  // run enable with drain and a confirmed stop
  // The search can still declare on samples written in the drain, so the enable falls only after the
  // core confirms that its search is held. The request then stays up until the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      fe_run <= 1'b0;
      stop_request <= 1'b0;
      run_age <= '0;
    end else begin
      if (run_request) begin
        drain_count <= 8'd160;
      end else if (drain_count != 8'd0) begin
        drain_count <= drain_count - 8'd1;
      end

      if (run_request) begin
        fe_run <= 1'b1;
        stop_request <= 1'b0;
      end else if (fe_run && drain_count == 8'd0) begin
        if (!stop_request) begin
          stop_request <= !stopped_sync;
        end else if (stopped_sync) begin
          fe_run <= 1'b0;
        end
      end

      if (!fe_run) begin
        run_age <= '0;
      end else if (run_age != 3'd7) begin
        run_age <= run_age + 3'd1;
      end
    end
  end

  assign commit_complete = ((coef_ack ^ ack_start) & request_mask) == request_mask;

  // coefficient and clear requests
  // actions wait until the front-end root gates have been open for a few cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done_toggle <= 1'b0;
      fe_clear <= 1'b0;
      coef_we <= '0;
      coef_addr <= '0;
      coef_data <= '0;
      coef_commit <= '0;
      clear_count <= '0;
      ack_start <= '0;
    end else begin
      coef_we <= '0;
      coef_commit <= '0;
      case (state)
        IDLE: begin
          if (request_pending) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (run_age >= 3'd4) begin
            case (request_op)
              OP_LOAD: begin
                coef_we <= request_mask;
                coef_addr <= request_index;
                coef_data <= request_data;
                state <= FINISH;
              end
              OP_COMMIT: begin
                coef_commit <= request_mask;
                ack_start <= coef_ack;
                state <= COMMIT_WAIT;
              end
              OP_CLEAR: begin
                fe_clear <= 1'b1;
                clear_count <= 4'd15;
                state <= CLEAR_HOLD;
              end
              default: begin
                state <= FINISH;
              end
            endcase
          end
        end
        COMMIT_WAIT: begin
          if (commit_complete) begin
            state <= FINISH;
          end
        end
        CLEAR_HOLD: begin
          if (clear_count == 4'd0) begin
            fe_clear <= 1'b0;
            state <= FINISH;
          end else begin
            clear_count <= clear_count - 4'd1;
          end
        end
        FINISH: begin
          done_toggle <= request_sync;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
