module snap_seq (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        fe_run_sync,
  input  logic        stop_request,
  input  logic        cfg_search_en,
  input  logic [9:0]  snap_wcount_gray0,
  input  logic [9:0]  snap_wcount_gray1,
  input  logic [9:0]  snap_wcount_gray2,
  input  logic [9:0]  snap_wcount_gray3,
  output logic [3:0]  snap_rd_en,
  output logic [8:0]  snap_rd_addr,
  input  logic [31:0] snap_rd_data0,
  input  logic [31:0] snap_rd_data1,
  input  logic [31:0] snap_rd_data2,
  input  logic [31:0] snap_rd_data3,
  output logic        sample_valid,
  output logic [1:0]  sample_element,
  output logic [31:0] sample_data,
  output logic [9:0]  sample_index,
  output logic        sample_search,
  output logic        sample_train,
  output logic        sample_combine,
  output logic        sample_first,
  output logic        sample_last,
  output logic        search_restart,
  input  logic        declare,
  input  logic [9:0]  replay_start,
  input  logic [3:0]  train_blocks,
  input  logic        nco_ready,
  input  logic        train_done,
  input  logic        rotate_first,
  input  logic        frm_end,
  input  logic        frm_done,
  output logic        abort_request,
  output logic        frame_busy,
  output logic        frame_busy_registered,
  output logic        search_stopped,
  output logic        dp_busy,
  output logic [15:0] frm_replay_cycles,
  output logic [15:0] frm_replay_samples
);

  localparam logic [2:0] SEARCH = 3'd0;
  localparam logic [2:0] TRAIN = 3'd1;
  localparam logic [2:0] WEIGH = 3'd2;
  localparam logic [2:0] COMBINE = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;

  // largest backlog in samples before the frame is aborted
  localparam logic [9:0] BACKLOG_LIMIT = 10'd448;

  // synchronized write counts, on the free clock so that they track a stopped datapath
  logic [9:0] gray_in [4];
  logic [9:0] gray_sync [4];
  logic [9:0] write_count [4];

  assign gray_in[0] = snap_wcount_gray0;
  assign gray_in[1] = snap_wcount_gray1;
  assign gray_in[2] = snap_wcount_gray2;
  assign gray_in[3] = snap_wcount_gray3;

  for (genvar element = 0; element < 4; element++) begin : g_element
    for (genvar position = 0; position < 10; position++) begin : g_bit
      sync_2ff u_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .d(gray_in[element][position]),
        .q(gray_sync[element][position])
      );
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_count[element] <= '0;
      end else begin
        for (int position = 0; position < 10; position++) begin
          write_count[element][position] <= ^(gray_sync[element] >> position);
        end
      end
    end
  end

  // a sample is readable once every element has written it
  function automatic logic written(input logic [9:0] count, input logic [9:0] index);
    logic [9:0] ahead;
    ahead = count - index;
    return ahead != 10'd0 && !ahead[9];
  endfunction

  logic [2:0] state;
  logic [9:0] read_count;
  logic [9:0] replay_first;
  logic [7:0] train_left;
  logic available;
  logic [9:0] backlog;
  logic overrun;

  assign available = written(write_count[0], read_count) && written(write_count[1], read_count)
    && written(write_count[2], read_count) && written(write_count[3], read_count);
  assign backlog = write_count[0] - (state == COMBINE ? read_count : replay_first);
  assign overrun = (state == TRAIN || state == WEIGH || state == COMBINE) && backlog > BACKLOG_LIMIT;

  // front-end stop request, synchronized on the free clock
  logic stop_sync;

  sync_2ff u_stop_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (stop_request),
    .q    (stop_sync)
  );

  // search restarts at the write count after a frame, a clear, a front-end start, while disabled
  // and while the front ends are asked to stop
  // Disabled or stopping, the search takes no new sample and restarts only once the reads in flight
  // have left acq, because a restart that meets a declaration would clear the frequency estimate of
  // a frame that goes on. A front-end start needs no wait: the search takes no sample while the
  // front ends are stopped, and the start's restart comes before their first new sample is written.
  logic run_before;
  logic [4:0] hold;
  logic restart;
  assign restart = dp_clear
    || (state == SEARCH && (((!cfg_search_en || stop_sync) && hold == 5'd0) || (fe_run_sync && !run_before))
      && !declare)
    || (state == CLOSE && frm_done);

  // read slots: one element every three cycles, twelve cycles a sample
  logic slot_busy;
  logic [3:0] slot;
  logic slot_free;
  logic allowed;
  logic start;
  logic first_pending;
  logic kill;

  assign slot_free = !slot_busy || slot == 4'd11;
  assign kill = restart || declare || overrun || frm_end;

  always_comb begin
    case (state)
      SEARCH: allowed = cfg_search_en && !stop_sync;
      TRAIN: allowed = train_left != 8'd0 && (first_pending || nco_ready);
      COMBINE: allowed = 1'b1;
      default: allowed = 1'b0;
    endcase
  end

  assign start = slot_free && allowed && available && !kill;

  // flags of the sample in the slot, copied to the outputs with its first element
  logic issue_search;
  logic issue_train;
  logic issue_combine;
  logic issue_first;
  logic issue_last;
  logic [9:0] issue_index;
  logic [3:0] read_enable;
  logic [4:1] start_delay;
  logic [3:1] return_valid;
  logic [1:0] return_element [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      read_count <= '0;
      replay_first <= '0;
      train_left <= '0;
      run_before <= 1'b0;
      slot_busy <= 1'b0;
      slot <= '0;
      first_pending <= 1'b0;
      issue_search <= 1'b0;
      issue_train <= 1'b0;
      issue_combine <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_index <= '0;
      read_enable <= '0;
      snap_rd_addr <= '0;
      search_restart <= 1'b0;
      abort_request <= 1'b0;
      hold <= '0;
    end else begin
      run_before <= fe_run_sync;
      search_restart <= restart;
      abort_request <= overrun;

      if (kill) begin
        slot_busy <= 1'b0;
      end else if (start) begin
        slot_busy <= 1'b1;
        slot <= '0;
      end else if (slot_busy) begin
        slot <= slot + 4'd1;
        if (slot == 4'd11) begin
          slot_busy <= 1'b0;
        end
      end

      read_enable[0] <= start;
      read_enable[1] <= slot_busy && slot == 4'd2 && !kill;
      read_enable[2] <= slot_busy && slot == 4'd5 && !kill;
      read_enable[3] <= slot_busy && slot == 4'd8 && !kill;

      if (start) begin
        snap_rd_addr <= read_count[8:0];
        issue_index <= read_count;
        issue_search <= state == SEARCH;
        issue_train <= state == TRAIN;
        issue_combine <= state == COMBINE;
        issue_first <= first_pending;
        issue_last <= state == TRAIN && train_left == 8'd1;
        read_count <= read_count + 10'd1;
        first_pending <= 1'b0;
        hold <= 5'd31;
        if (state == TRAIN) begin
          train_left <= train_left - 8'd1;
        end
      end else if (hold != 5'd0) begin
        hold <= hold - 5'd1;
      end

      if (restart) begin
        state <= SEARCH;
        read_count <= write_count[0];
      end else if (declare && state == SEARCH) begin
        state <= TRAIN;
        read_count <= replay_start;
        replay_first <= replay_start;
        train_left <= {train_blocks, 4'd0};
        first_pending <= 1'b1;
      end else if (overrun || frm_end) begin
        state <= CLOSE;
      end else begin
        case (state)
          TRAIN: begin
            if (train_left == 8'd0 && !slot_busy) begin
              state <= WEIGH;
            end
          end
          WEIGH: begin
            if (train_done) begin
              state <= COMBINE;
              read_count <= replay_first;
              first_pending <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign snap_rd_en = read_enable;

  // read data three cycles after the address, registered here with its flags
  logic [1:0] enable_element;
  assign enable_element = read_enable[3] ? 2'd3 : read_enable[2] ? 2'd2 : read_enable[1] ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      return_valid <= '0;
      for (int index = 1; index <= 3; index++) begin
        return_element[index] <= '0;
      end
      sample_valid <= 1'b0;
      sample_element <= '0;
      sample_data <= '0;
      sample_index <= '0;
      sample_search <= 1'b0;
      sample_train <= 1'b0;
      sample_combine <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else if (kill) begin
      start_delay <= '0;
      return_valid <= '0;
      sample_valid <= 1'b0;
    end else begin
      start_delay <= {start_delay[3:1], start};
      return_valid <= {return_valid[2:1], |read_enable};
      return_element[1] <= enable_element;
      return_element[2] <= return_element[1];
      return_element[3] <= return_element[2];
      sample_valid <= return_valid[3];
      if (return_valid[3]) begin
        sample_element <= return_element[3];
        case (return_element[3])
          2'd0: sample_data <= snap_rd_data0;
          2'd1: sample_data <= snap_rd_data1;
          2'd2: sample_data <= snap_rd_data2;
          default: sample_data <= snap_rd_data3;
        endcase
      end
      if (start_delay[4]) begin
        sample_index <= issue_index;
        sample_search <= issue_search;
        sample_train <= issue_train;
        sample_combine <= issue_combine;
        sample_first <= issue_first;
        sample_last <= issue_last;
      end
    end
  end

  // replay figures, from the first combining read until the reads reach the write count
  // the full flags mark a count at 16'hFFFF, kept in flops so that the enables stay short
  logic replay_active;
  logic cycles_full;
  logic samples_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      frm_replay_cycles <= '0;
      frm_replay_samples <= '0;
      cycles_full <= 1'b0;
      samples_full <= 1'b0;
    end else if (restart || declare) begin
      replay_active <= 1'b0;
    end else begin
      if (replay_active && !cycles_full) begin
        frm_replay_cycles <= frm_replay_cycles + 16'd1;
        cycles_full <= frm_replay_cycles == 16'hFFFE;
      end
      if (start && state == COMBINE && first_pending) begin
        replay_active <= 1'b1;
        frm_replay_cycles <= '0;
        frm_replay_samples <= 16'd1;
        cycles_full <= 1'b0;
        samples_full <= 1'b0;
      end else if (replay_active) begin
        if (start && !samples_full) begin
          frm_replay_samples <= frm_replay_samples + 16'd1;
          samples_full <= frm_replay_samples == 16'hFFFE;
        end
        if ((slot_free && !available) || state != COMBINE) begin
          replay_active <= 1'b0;
        end
      end
    end
  end

  // frame busy from the declaration until the report is done
  assign frame_busy = state != SEARCH;

  // a flop of its own for the adc clock's synchronizer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy_registered <= 1'b0;
    end else begin
      frame_busy_registered <= frame_busy;
    end
  end

  // The stop is confirmed once a restart has reached acq with no declaration. acq then stays clear,
  // since the search takes no sample while the request is high.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_stopped <= 1'b0;
    end else begin
      search_stopped <= stop_sync && search_restart && state == SEARCH && !declare;
    end
  end

  // the gate stays on while samples are unread, a frame runs or the pipeline drains
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_busy <= 1'b0;
    end else begin
      dp_busy <= dp_clear || frame_busy || write_count[0] != read_count || hold != 5'd0;
    end
  end

  // acquisition budget: 48 cycles from the write at the front end, of which at most 3 for the crossing
  localparam int ACQUISITION_CYCLES = 45;

  logic [9:0] last_block_sample;
  assign last_block_sample = replay_first + {2'b0, train_blocks, 4'd0} - 10'd1;

  always @(posedge core_clk) begin
    if (rst_n && rotate_first) begin
      assert (!(written($past(write_count[0], ACQUISITION_CYCLES), last_block_sample)
          && written($past(write_count[1], ACQUISITION_CYCLES), last_block_sample)
          && written($past(write_count[2], ACQUISITION_CYCLES), last_block_sample)
          && written($past(write_count[3], ACQUISITION_CYCLES), last_block_sample)))
        else $error("acquisition over budget");
    end
  end

endmodule
