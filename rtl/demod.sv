module demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        declare,
  input  logic        abort_request,
  input  logic        combined_valid,
  input  logic        combined_first,
  input  logic [15:0] combined_re,
  input  logic [15:0] combined_im,
  output logic        frm_start,
  output logic        frm_byte_valid,
  output logic [7:0]  frm_byte,
  output logic        frm_end,
  output logic [1:0]  frm_status
);

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_CRC = 2'd1;
  localparam logic [1:0] STATUS_ABORT = 2'd2;

  localparam logic [2:0] HUNT = 3'd0;
  localparam logic [2:0] LENGTH = 3'd1;
  localparam logic [2:0] BODY = 3'd2;
  localparam logic [2:0] CHECK = 3'd3;
  localparam logic [2:0] IDLE = 3'd4;

  logic active;
  logic take;
  logic ending;
  assign take = combined_valid && active;

  // sample pipeline, stage k is k cycles after the sample
  logic [5:1] stage;
  logic first;
  logic [12:0] sample_count;
  logic [12:0] sample_index;

  // four-sample delay line and the difference that slides both matched filters
  logic signed [15:0] delay_re [4];
  logic signed [15:0] delay_im [4];
  logic signed [16:0] slide_re;
  logic signed [16:0] slide_im;
  logic [1:0] quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        delay_re[tap] <= '0;
        delay_im[tap] <= '0;
      end
      slide_re <= '0;
      slide_im <= '0;
      quarter <= '0;
      sample_count <= '0;
    end else if (take) begin
      delay_re[0] <= $signed(combined_re);
      delay_im[0] <= $signed(combined_im);
      for (int tap = 1; tap < 4; tap++) begin
        delay_re[tap] <= combined_first ? 16'sd0 : delay_re[tap - 1];
        delay_im[tap] <= combined_first ? 16'sd0 : delay_im[tap - 1];
      end
      slide_re <= 17'($signed(combined_re)) - (combined_first ? 17'sd0 : 17'(delay_re[3]));
      slide_im <= 17'($signed(combined_im)) - (combined_first ? 17'sd0 : 17'(delay_im[3]));
      quarter <= combined_first ? 2'd0 : sample_count[1:0];
      if (combined_first) begin
        sample_count <= 13'd1;
      end else if (sample_count != 13'h1FFF) begin
        sample_count <= sample_count + 13'd1;
      end
    end
  end

  // matched filters for +90 (A) and -90 (B) degrees a sample
  logic signed [18:0] filter_a_re;
  logic signed [18:0] filter_a_im;
  logic signed [18:0] filter_b_re;
  logic signed [18:0] filter_b_im;
  logic signed [18:0] turn_a_re;
  logic signed [18:0] turn_a_im;
  logic signed [18:0] turn_b_re;
  logic signed [18:0] turn_b_im;

  always_comb begin
    case (quarter)
      2'd0: begin
        turn_a_re = 19'(slide_re);
        turn_a_im = 19'(slide_im);
        turn_b_re = 19'(slide_re);
        turn_b_im = 19'(slide_im);
      end
      2'd1: begin
        turn_a_re = 19'(slide_im);
        turn_a_im = -19'(slide_re);
        turn_b_re = -19'(slide_im);
        turn_b_im = 19'(slide_re);
      end
      2'd2: begin
        turn_a_re = -19'(slide_re);
        turn_a_im = -19'(slide_im);
        turn_b_re = -19'(slide_re);
        turn_b_im = -19'(slide_im);
      end
      default: begin
        turn_a_re = -19'(slide_im);
        turn_a_im = 19'(slide_re);
        turn_b_re = 19'(slide_im);
        turn_b_im = -19'(slide_re);
      end
    endcase
  end

  logic [17:0] size_a_re;
  logic [17:0] size_a_im;
  logic [17:0] size_b_re;
  logic [17:0] size_b_im;
  logic [18:0] magnitude_a;
  logic [18:0] magnitude_b;
  logic signed [19:0] metric;

  function automatic logic [17:0] absolute(input logic signed [18:0] value);
    return value[18] ? 18'(-value) : 18'(value);
  endfunction

  function automatic logic [18:0] magnitude(input logic [17:0] first_part, input logic [17:0] second_part);
    if (first_part >= second_part) begin
      return 19'(first_part) + 19'(second_part >> 1);
    end
    return 19'(second_part) + 19'(first_part >> 1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_a_re <= '0;
      filter_a_im <= '0;
      filter_b_re <= '0;
      filter_b_im <= '0;
      size_a_re <= '0;
      size_a_im <= '0;
      size_b_re <= '0;
      size_b_im <= '0;
      magnitude_a <= '0;
      magnitude_b <= '0;
      metric <= '0;
    end else begin
      if (stage[1]) begin
        filter_a_re <= (first ? 19'sd0 : filter_a_re) + turn_a_re;
        filter_a_im <= (first ? 19'sd0 : filter_a_im) + turn_a_im;
        filter_b_re <= (first ? 19'sd0 : filter_b_re) + turn_b_re;
        filter_b_im <= (first ? 19'sd0 : filter_b_im) + turn_b_im;
      end
      if (stage[2]) begin
        size_a_re <= absolute(filter_a_re);
        size_a_im <= absolute(filter_a_im);
        size_b_re <= absolute(filter_b_re);
        size_b_im <= absolute(filter_b_im);
      end
      if (stage[3]) begin
        magnitude_a <= magnitude(size_a_re, size_a_im);
        magnitude_b <= magnitude(size_b_re, size_b_im);
      end
      if (stage[4]) begin
        metric <= $signed({1'b0, magnitude_a}) - $signed({1'b0, magnitude_b});
      end
    end
  end

  // samples are at least twelve cycles apart, so the count still holds at stage 5
  assign sample_index = sample_count - 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      first <= 1'b0;
    end else if (dp_clear || !active) begin
      stage <= '0;
      first <= 1'b0;
    end else begin
      stage <= {stage[4:1], take};
      first <= take && combined_first;
    end
  end

  // symbol timing: the phase with the largest metric energy over the first 64 samples
  // the energies turn by one entry a sample, so after 64 samples entry k holds phase k
  logic [24:0] phase_energy [4];
  logic [19:0] metric_size;
  logic timing_add;
  logic timing_last;
  logic timing_compare;
  logic timing_decide;
  logic [1:0] phase;
  logic [1:0] lead_low;
  logic [1:0] lead_high;
  logic timing_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        phase_energy[index] <= '0;
      end
      metric_size <= '0;
      timing_add <= 1'b0;
      timing_last <= 1'b0;
      timing_compare <= 1'b0;
      timing_decide <= 1'b0;
      lead_low <= '0;
      lead_high <= '0;
      phase <= '0;
      timing_known <= 1'b0;
    end else if (dp_clear || (take && combined_first)) begin
      for (int index = 0; index < 4; index++) begin
        phase_energy[index] <= '0;
      end
      timing_add <= 1'b0;
      timing_last <= 1'b0;
      timing_compare <= 1'b0;
      timing_decide <= 1'b0;
      timing_known <= 1'b0;
    end else begin
      timing_add <= stage[5] && sample_index < 13'd64;
      timing_last <= stage[5] && sample_index == 13'd63;
      timing_compare <= timing_last;
      timing_decide <= timing_compare;
      metric_size <= metric[19] ? 20'(-metric) : 20'(metric);
      if (timing_add) begin
        for (int index = 0; index < 3; index++) begin
          phase_energy[index] <= phase_energy[index + 1];
        end
        phase_energy[3] <= phase_energy[0] + 25'(metric_size);
      end

      // ties go to the lower phase
      if (timing_compare) begin
        lead_low <= phase_energy[1] > phase_energy[0] ? 2'd1 : 2'd0;
        lead_high <= phase_energy[3] > phase_energy[2] ? 2'd3 : 2'd2;
      end
      if (timing_decide) begin
        timing_known <= 1'b1;
        phase <= phase_energy[lead_high] > phase_energy[lead_low] ? lead_high : lead_low;
      end
    end
  end

  // chips: one metric in four, from chip 16 on
  logic chip_valid;
  logic chip_sign;
  logic signed [8:0] chip_branch;
  logic [10:0] chip_index;
  logic [12:0] chip_offset;
  logic signed [13:0] chip_scaled;

  assign chip_offset = sample_index - 13'(phase);
  assign chip_scaled = 14'(metric >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_sign <= 1'b0;
      chip_branch <= '0;
      chip_index <= '0;
    end else begin
      chip_valid <= stage[5] && timing_known && sample_index >= 13'd64 && chip_offset[1:0] == 2'd0;
      chip_sign <= metric[19];
      chip_index <= chip_offset[12:2];
      if (chip_scaled > 14'sd255) begin
        chip_branch <= 9'sd255;
      end else if (chip_scaled < -14'sd255) begin
        chip_branch <= -9'sd255;
      end else begin
        chip_branch <= 9'(chip_scaled);
      end
    end
  end

  // bit boundaries: sign changes at even and odd chip boundaries over chips 17 to 32
  logic last_sign;
  logic [4:0] changes_even;
  logic [4:0] changes_odd;
  logic pairing_known;
  logic bit_parity;
  logic [10:0] bit_chip;
  logic [10:0] current_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sign <= 1'b0;
      changes_even <= '0;
      changes_odd <= '0;
      pairing_known <= 1'b0;
      bit_parity <= 1'b0;
    end else if (dp_clear || (take && combined_first)) begin
      changes_even <= '0;
      changes_odd <= '0;
      pairing_known <= 1'b0;
    end else if (chip_valid && chip_index <= 11'd32) begin
      last_sign <= chip_sign;
      if (chip_index != 11'd16 && chip_sign != last_sign) begin
        if (chip_index[0]) begin
          changes_odd <= changes_odd + 5'd1;
        end else begin
          changes_even <= changes_even + 5'd1;
        end
      end
      // a bit starts at the boundary parity with more changes, ties to even
      if (chip_index == 11'd32) begin
        pairing_known <= 1'b1;
        bit_parity <= changes_even + 5'(chip_sign != last_sign) < changes_odd;
      end
    end
  end

  // held chips: the first 64 samples by phase, chips 16 to 31 in the bank of another phase, chip 32
  logic signed [8:0] phase_bank [4][16];
  logic signed [8:0] chip_last;
  logic [1:0] later_bank;
  logic [3:0] bank_shift;

  assign later_bank = {phase[1], ~phase[0]};

  // replay of chips 0 to 32 at one a cycle once the pairing is known
  logic replay_clear;
  logic replay_begin;
  logic replay_valid;
  logic [5:0] replay_index;
  logic [1:0] replay_bank;
  logic [1:0] replay_bank_next;
  logic signed [8:0] replay_branch;

  assign replay_clear = dp_clear || !active || (take && combined_first);
  assign replay_begin = chip_valid && chip_index == 11'd32;
  assign replay_bank = replay_index[4] ? later_bank : phase;
  assign replay_bank_next = replay_index >= 6'd15 ? later_bank : phase;
  assign replay_branch = replay_index[5] ? chip_last : phase_bank[replay_bank][0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_index <= '0;
    end else if (replay_clear) begin
      replay_valid <= 1'b0;
      replay_index <= '0;
    end else if (replay_begin) begin
      replay_valid <= 1'b1;
      replay_index <= '0;
    end else if (replay_valid) begin
      replay_valid <= !replay_index[5];
      replay_index <= replay_index + 6'd1;
    end
  end

  // bank shifts are decided a cycle ahead, so that each bank's enable comes from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_shift <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_shift[bank] <= (stage[5] && sample_index < 13'd64 && sample_index[1:0] == 2'(bank))
          || (stage[5] && timing_known && chip_offset[1:0] == 2'd0 && chip_offset[12:6] == 7'd1
            && later_bank == 2'(bank))
          || (!replay_clear && replay_begin && phase == 2'(bank))
          || (!replay_clear && replay_valid && replay_index < 6'd31 && replay_bank_next == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int entry = 0; entry < 16; entry++) begin
          phase_bank[bank][entry] <= '0;
        end
      end
      chip_last <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_shift[bank]) begin
          for (int entry = 0; entry < 15; entry++) begin
            phase_bank[bank][entry] <= phase_bank[bank][entry + 1];
          end
          phase_bank[bank][15] <= chip_branch;
        end
      end
      if (replay_begin) begin
        chip_last <= chip_branch;
      end
    end
  end

  // trellis input: held chips, then live chips from chip 33 on, in pairs from the bit parity
  logic feed_valid;
  logic feed_odd;
  logic signed [8:0] feed_branch;
  logic trellis_step;
  logic signed [8:0] branch_held;
  logic signed [8:0] branch_second;
  logic trellis_clear;
  logic flush;
  logic decoded_valid;
  logic decoded_bit;

  assign feed_valid = replay_valid ? !(replay_index == 6'd0 && bit_parity)
    : chip_valid && pairing_known && chip_index > 11'd32;
  assign feed_odd = replay_valid ? replay_index[0] : chip_index[0];
  assign feed_branch = replay_valid ? replay_branch : chip_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_step <= 1'b0;
      branch_held <= '0;
      branch_second <= '0;
    end else begin
      trellis_step <= 1'b0;
      if (feed_valid && !flush) begin
        if (feed_odd == bit_parity) begin
          branch_held <= feed_branch;
        end else begin
          trellis_step <= 1'b1;
        end
      end
      branch_second <= feed_branch;
    end
  end

  // chip 33 comes 48 cycles or more after chip 32, so the 33 cycles of replay end before it
  always @(posedge clk) begin
    if (rst_n && replay_valid) begin
      assert (!chip_valid) else $error("chip replay meets a live chip");
    end
  end

  assign trellis_clear = dp_clear || (take && combined_first);

  fm0_trellis u_trellis (
    .clk(clk),
    .rst_n(rst_n),
    .clear(trellis_clear),
    .step(trellis_step),
    .branch_first(branch_held),
    .branch_second(branch_second),
    .flush(flush),
    .bit_valid(decoded_valid),
    .bit_value(decoded_bit)
  );

  // frame: flag, length, payload and CRC
  logic [2:0] state;
  logic [7:0] window;
  logic [7:0] next_window;
  logic [9:0] bit_count;
  logic [6:0] length;
  logic [15:0] crc;
  logic crc_clear;
  logic crc_bit;
  logic length_pending;

  assign next_window = {decoded_bit, window[7:1]};
  assign crc_bit = decoded_valid && (state == LENGTH || state == BODY || state == CHECK);
  assign crc_clear = state == HUNT;

  crc16 u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .clear(crc_clear),
    .bit_valid(crc_bit),
    .bit_value(decoded_bit),
    .crc(crc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      state <= IDLE;
      window <= '0;
      bit_count <= '0;
      bit_chip <= '0;
      length <= '0;
      flush <= 1'b0;
      length_pending <= 1'b0;
      frm_start <= 1'b0;
      frm_byte_valid <= 1'b0;
      frm_byte <= '0;
      frm_end <= 1'b0;
      frm_status <= STATUS_GOOD;
    end else if (dp_clear) begin
      active <= 1'b0;
      state <= IDLE;
      flush <= 1'b0;
      length_pending <= 1'b0;
      frm_start <= 1'b0;
      frm_byte_valid <= 1'b0;
      frm_end <= 1'b0;
    end else begin
      frm_start <= 1'b0;
      frm_byte_valid <= 1'b0;
      frm_end <= 1'b0;
      length_pending <= 1'b0;

      // length byte leads the payload by one cycle after the start
      if (length_pending) begin
        frm_byte_valid <= 1'b1;
        frm_byte <= {1'b0, length};
      end

      if (declare) begin
        active <= 1'b1;
        state <= IDLE;
        flush <= 1'b0;
      end else if (take && combined_first) begin
        state <= HUNT;
        // ones, so that the flag's leading zero must be decoded, not taken from the clear
        window <= 8'hFF;
        bit_chip <= '0;
      end else if (ending) begin
        active <= 1'b0;
        state <= IDLE;
        flush <= 1'b0;
        frm_end <= 1'b1;
        frm_status <= abort_request || state == HUNT || state == LENGTH ? STATUS_ABORT
          : crc == 16'hF0B8 ? STATUS_GOOD : STATUS_CRC;
      end else if (decoded_valid) begin
        window <= next_window;
        case (state)
          HUNT: begin
            bit_chip <= current_chip + 11'd2;
            if (next_window == 8'h7E) begin
              state <= LENGTH;
              bit_count <= '0;
            end
          end
          LENGTH: begin
            bit_count <= bit_count + 10'd1;
            if (bit_count == 10'd7) begin
              length <= next_window[6:0];
              frm_start <= 1'b1;
              length_pending <= 1'b1;
              state <= BODY;
              bit_count <= '0;
            end
          end
          BODY: begin
            bit_count <= bit_count + 10'd1;
            if (bit_count[2:0] == 3'd7) begin
              frm_byte_valid <= 1'b1;
              frm_byte <= next_window;
            end
            if (bit_count == {length - 7'd1, 3'd7}) begin
              state <= CHECK;
              bit_count <= '0;
              flush <= 1'b1;
            end
          end
          CHECK: begin
            bit_count <= bit_count + 10'd1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // abort on overrun, a missing flag or a bad length, end after the CRC
  logic flag_missing;
  logic length_bad;
  logic crc_done;
  assign current_chip = bit_chip == 11'd0 ? 11'(bit_parity) : bit_chip;
  assign flag_missing = state == HUNT && decoded_valid && next_window != 8'h7E && current_chip >= 11'd192;
  assign length_bad = state == LENGTH && decoded_valid && bit_count == 10'd7
    && (next_window < 8'd4 || next_window > 8'd64);
  assign crc_done = state == CHECK && bit_count == 10'd16;
  assign ending = active && (abort_request || flag_missing || length_bad || crc_done);

endmodule
