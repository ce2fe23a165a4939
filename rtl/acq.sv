module acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        search_restart,
  input  logic        sample_valid,
  input  logic [1:0]  sample_element,
  input  logic [31:0] sample_data,
  input  logic [9:0]  sample_index,
  input  logic        sample_search,
  input  logic [7:0]  cfg_det_threshold,
  input  logic [3:0]  cfg_det_blocks,
  input  logic [31:0] time_now,
  input  logic        angle_request,
  input  logic [41:0] angle_x,
  input  logic [41:0] angle_y,
  output logic        angle_done,
  output logic [15:0] angle,
  output logic        declare,
  output logic [9:0]  replay_start,
  output logic [3:0]  train_blocks,
  output logic        freq_valid,
  output logic [15:0] nco_increment,
  output logic [31:0] frm_time,
  output logic [15:0] frm_freq
);

  logic clear;
  logic searching;
  logic take;
  assign clear = dp_clear || search_restart;
  assign take = sample_valid && sample_search && searching && !clear;

  // stage k is k cycles after the sample
  logic [8:1] stage;
  logic [1:0] element [1:8];
  logic [8:1] block_end;
  logic [3:0] block_sample;
  logic [9:0] end_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      block_end <= '0;
      block_sample <= '0;
      end_index <= '0;
      for (int index = 1; index <= 8; index++) begin
        element[index] <= '0;
      end
    end else if (clear) begin
      stage <= '0;
      block_end <= '0;
      block_sample <= '0;
    end else begin
      stage <= {stage[7:1], take};
      block_end <= {block_end[7:1], take && sample_element == 2'd3 && block_sample == 4'd15};
      element[1] <= sample_element;
      for (int index = 2; index <= 8; index++) begin
        element[index] <= element[index - 1];
      end
      if (take && sample_element == 2'd3) begin
        block_sample <= block_sample + 4'd1;
        if (block_sample == 4'd15) begin
          end_index <= sample_index;
        end
      end
    end
  end

  // squares of x >>> 2: I^2, Q^2 and (I + Q)^2, one a cycle
  logic signed [13:0] reduced_re;
  logic signed [13:0] reduced_im;
  logic signed [14:0] reduced_sum;
  logic signed [14:0] square_operand;
  logic [14:0] square_input;
  logic [28:0] square_value;
  assign reduced_re = sample_data[31:18];
  assign reduced_im = sample_data[15:2];
  assign reduced_sum = 15'(reduced_re) + 15'(reduced_im);

  always_comb begin
    if (stage[1]) begin
      square_operand = 15'(reduced_im);
    end else if (stage[2]) begin
      square_operand = reduced_sum;
    end else begin
      square_operand = 15'(reduced_re);
    end
  end

  // cross terms once each, doubled by their position; the input is at most 2^14
  function automatic logic [28:0] square(input logic [14:0] value);
    logic [28:0] total;
    total = '0;
    for (int position = 0; position < 15; position++) begin
      total[2 * position] = value[position];
    end
    for (int position = 0; position < 14; position++) begin
      total = total + ((value[position] ? 29'(value >> (position + 1)) : 29'd0) << (2 * position + 2));
    end
    return total;
  endfunction

  // eighth of a turn of x': quadrant from the signs, then the upper half of the quadrant when
  // |Q'| >= |I'| in quadrants 0 and 2 or |I'| >= |Q'| in quadrants 1 and 3
  logic [13:0] size_i;
  logic [13:0] size_q;
  logic [1:0] quadrant;
  logic [2:0] octant_in;
  logic [2:0] sample_octant;
  assign size_i = reduced_re[13] ? 14'(-reduced_re) : 14'(reduced_re);
  assign size_q = reduced_im[13] ? 14'(-reduced_im) : 14'(reduced_im);
  assign quadrant = {reduced_im[13], reduced_re[13] ^ reduced_im[13]};
  assign octant_in = {quadrant, quadrant[0] ? size_i >= size_q : size_q >= size_i};

  // held from the sample's cycle to stage 3, since samples are at least three cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_octant <= '0;
    end else if (take) begin
      sample_octant <= octant_in;
    end
  end

  // two stages, as the shared multiplier
  always_ff @(posedge clk) begin
    square_input <= square_operand[14] ? 15'(-square_operand) : 15'(square_operand);
    square_value <= square(square_input);
  end

  // y = x'^2 and p = |x'|^2, rounded and scaled by 2^-8, with 2 I'Q' = (I' + Q')^2 - I'^2 - Q'^2
  logic [26:0] square_re;
  logic [27:0] power_total;
  logic [27:0] power_raw;
  logic [28:0] power_sum;
  logic signed [28:0] square_difference;
  logic signed [29:0] twice_cross;
  logic [14:0] power;
  logic signed [15:0] lag_re_now;
  logic signed [15:0] lag_im_now;

  assign power_raw = 28'(square_re) + 28'(square_value[26:0]);
  assign power_sum = 29'(power_raw) + 29'd128;
  assign square_difference = $signed(29'(square_re)) - $signed(29'(square_value[26:0])) + 29'sd128;
  assign twice_cross = $signed(30'(square_value)) - $signed(30'(power_total)) + 30'sd128;

  // the previous sample of each element: y, T p and whether p was nonzero
  logic signed [15:0] previous_re [4];
  logic signed [15:0] previous_im [4];
  logic [22:0] previous_weighted [4];
  logic [3:0] previous_live;
  logic signed [32:0] energy_product;

  // z = y conj(y_previous) = k1 + k3 + j (k1 - k2): k1 = c (a + b), k2 = a (c + d), k3 = b (d - c)
  // k2 is subtracted because -(c + d) reaches +65,536, beyond 17 bits, when c = d = -32,768
  logic signed [16:0] lag_pair;
  logic signed [16:0] lag_turn;
  logic signed [15:0] lag_re;
  logic [14:0] weighted_high;
  logic [7:0] weighted_low;
  logic live_before;
  logic live_term;
  logic signed [16:0] lag_sum;
  logic [2:0] previous_octant [4];
  logic [2:0] octant_step;
  logic turn_forward;
  logic turn_backward;

  assign octant_step = sample_octant - previous_octant[element[3]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_re <= '0;
      power_total <= '0;
      power <= '0;
      lag_re_now <= '0;
      lag_im_now <= '0;
      lag_pair <= '0;
      lag_turn <= '0;
      lag_re <= '0;
      weighted_high <= '0;
      weighted_low <= '0;
      live_before <= 1'b0;
      live_term <= 1'b0;
      lag_sum <= '0;
      previous_live <= '0;
      turn_forward <= 1'b0;
      turn_backward <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        previous_re[index] <= '0;
        previous_im[index] <= '0;
        previous_weighted[index] <= '0;
        previous_octant[index] <= '0;
      end
    end else if (clear) begin
      previous_live <= '0;
      for (int index = 0; index < 4; index++) begin
        previous_re[index] <= '0;
        previous_im[index] <= '0;
        previous_weighted[index] <= '0;
      end
    end else begin
      if (stage[2]) begin
        square_re <= square_value[26:0];
      end
      if (stage[3]) begin
        power_total <= power_raw;
        power <= power_sum[28:8] > 21'd32767 ? 15'd32767 : power_sum[22:8];
        if (square_difference >>> 8 > 29'sd32767) begin
          lag_re_now <= 16'sd32767;
        end else if (square_difference >>> 8 < -29'sd32768) begin
          lag_re_now <= -16'sd32768;
        end else begin
          lag_re_now <= 16'(square_difference >>> 8);
        end
        lag_pair <= 17'(previous_re[element[3]]) + 17'(previous_im[element[3]]);
        lag_turn <= 17'(previous_im[element[3]]) - 17'(previous_re[element[3]]);
        lag_re <= previous_re[element[3]];
        weighted_high <= previous_weighted[element[3]][22:8];
        weighted_low <= previous_weighted[element[3]][7:0];
        live_before <= previous_live[element[3]];
        // x' turned by 1 to 3 or by 5 to 7 eighths of a turn since the element's previous sample
        turn_forward <= octant_step != 3'd0 && !octant_step[2];
        turn_backward <= octant_step[2] && octant_step != 3'd4;
        previous_octant[element[3]] <= sample_octant;
      end
      if (stage[4]) begin
        if (twice_cross >>> 8 > 30'sd32767) begin
          lag_im_now <= 16'sd32767;
        end else if (twice_cross >>> 8 < -30'sd32768) begin
          lag_im_now <= -16'sd32768;
        end else begin
          lag_im_now <= 16'(twice_cross >>> 8);
        end
        live_term <= live_before && power != 15'd0;
      end
      if (stage[5]) begin
        lag_sum <= 17'(lag_re_now) + 17'(lag_im_now);
        previous_re[element[5]] <= lag_re_now;
        previous_im[element[5]] <= lag_im_now;
        previous_live[element[5]] <= power != 15'd0;
      end
      if (stage[8]) begin
        previous_weighted[element[8]] <= energy_product[22:0];
      end
    end
  end

  // products in the order k2, k3, k1
  logic signed [16:0] lag_a;
  logic signed [15:0] lag_b;
  logic signed [32:0] lag_product;

  always_comb begin
    if (stage[5]) begin
      lag_a = lag_turn;
      lag_b = lag_im_now;
    end else if (stage[6]) begin
      lag_a = lag_sum;
      lag_b = lag_re;
    end else begin
      lag_a = lag_pair;
      lag_b = lag_re_now;
    end
  end

  mult_17x16 u_lag (
    .clk(clk),
    .a(lag_a),
    .b(lag_b),
    .product(lag_product)
  );

  // T p_previous p: (T p_previous) split in two, then T p for the next sample
  logic [14:0] energy_a;

  always_comb begin
    if (stage[5]) begin
      energy_a = {7'd0, weighted_low};
    end else if (stage[6]) begin
      energy_a = {7'd0, cfg_det_threshold};
    end else begin
      energy_a = weighted_high;
    end
  end

  mult_17x16 u_energy (
    .clk(clk),
    .a({2'd0, energy_a}),
    .b({1'b0, power}),
    .product(energy_product)
  );

  // block sums: 64 products of up to 2^31 each (y = (-32768, -32768) twice) need 39 bits
  logic signed [38:0] sum_re;
  logic signed [38:0] sum_im;
  logic [45:0] sum_energy;
  logic sum_live;
  logic signed [38:0] next_re;
  logic signed [38:0] next_im;
  logic block_ready;
  logic signed [38:0] block_re;
  logic signed [38:0] block_im;
  logic [45:0] block_energy;
  logic block_live;

  assign next_re = sum_re + 39'(lag_product);
  assign next_im = sum_im + 39'(lag_product);

  // turn term w = +p, -p or 0 (0 when the element's previous p was 0), and the power p, summed over
  // the block: 64 powers of up to 32,767 need 21 bits; the block before is kept for the pair test
  logic signed [21:0] turn_term;
  logic signed [21:0] sum_turn;
  logic [20:0] sum_power;
  logic signed [21:0] next_turn;
  logic [20:0] next_power;
  logic signed [21:0] turn_block;
  logic [20:0] power_block;
  logic signed [21:0] turn_before;
  logic [20:0] power_before;

  assign turn_term = !live_before ? 22'sd0 : turn_forward ? 22'(power) : turn_backward ? -22'(power) : 22'sd0;
  assign next_turn = sum_turn + turn_term;
  assign next_power = sum_power + 21'(power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_turn <= '0;
      sum_power <= '0;
      turn_block <= '0;
      power_block <= '0;
      turn_before <= '0;
      power_before <= '0;
    end else if (clear) begin
      sum_turn <= '0;
      sum_power <= '0;
      turn_block <= '0;
      power_block <= '0;
      turn_before <= '0;
      power_before <= '0;
    end else if (stage[4]) begin
      if (block_end[4]) begin
        turn_block <= next_turn;
        power_block <= next_power;
        turn_before <= turn_block;
        power_before <= power_block;
        sum_turn <= '0;
        sum_power <= '0;
      end else begin
        sum_turn <= next_turn;
        sum_power <= next_power;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_energy <= '0;
      sum_live <= 1'b0;
      block_ready <= 1'b0;
      block_re <= '0;
      block_im <= '0;
      block_energy <= '0;
      block_live <= 1'b0;
    end else if (clear) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_energy <= '0;
      sum_live <= 1'b0;
      block_ready <= 1'b0;
    end else begin
      block_ready <= stage[8] && block_end[8];
      if (stage[6] || stage[7]) begin
        sum_energy <= sum_energy + (stage[6] ? {6'd0, energy_product[31:0], 8'd0} : {14'd0, energy_product[31:0]});
      end
      if (stage[6]) begin
        sum_im <= sum_im - 39'(lag_product);
      end
      if (stage[7]) begin
        sum_re <= next_re;
        sum_live <= sum_live || live_term;
      end
      if (stage[8]) begin
        if (block_end[8]) begin
          block_re <= next_re;
          block_im <= next_im;
          block_energy <= sum_energy;
          block_live <= sum_live;
          sum_re <= '0;
          sum_im <= '0;
          sum_energy <= '0;
          sum_live <= 1'b0;
        end else begin
          sum_re <= next_re;
          sum_im <= next_im;
        end
      end
    end
  end

  // coherence: 16 |Zb| >= T Eb and T Eb >= 256 T with |Zb| ~ max + min / 2, -Zb within
  // 63.4 degrees of the positive real axis (|im| <= 2 (-re)), and 2 |Wb + Wb-1| <= Pb + Pb-1, then
  // K blocks in a row
  // below Eb = 256, four rounding steps of q per lag product, Zb and Eb are mostly rounding
  // a steady tone squares to a steady turn and passes the first test at any T; the sector keeps
  // those whose turn is not that of a preamble within 361 kHz of the carrier, and the turn balance
  // those that turn one way, where a preamble's two FSK tones turn either way about equally
  // max + min / 2 is the larger of re + im / 2 and im + re / 2
  logic [38:0] size_re;
  logic [38:0] size_im;
  logic size_ready;
  logic [39:0] estimate_re;
  logic [39:0] estimate_im;
  logic signed [41:0] total_re;
  logic signed [41:0] total_im;
  logic [3:0] run;
  logic [3:0] blocks;
  logic [9:0] run_first;
  logic [9:0] block_first;
  logic signed [22:0] pair_turn_sum;
  logic [22:0] pair_turn;
  logic [21:0] pair_power;
  logic coherent;

  assign pair_turn_sum = 23'(turn_block) + 23'(turn_before);

  assign blocks = cfg_det_blocks == 4'd0 ? 4'd1 : cfg_det_blocks;
  assign block_first = end_index - 10'd15;
  assign estimate_re = 40'(size_re) + 40'(size_im >> 1);
  assign estimate_im = 40'(size_im) + 40'(size_re >> 1);
  assign coherent = block_live && block_energy >= {30'd0, cfg_det_threshold, 8'd0}
    && ({2'd0, estimate_re, 4'd0} >= block_energy || {2'd0, estimate_im, 4'd0} >= block_energy)
    && block_re[38] && {1'b0, size_im} <= {size_re, 1'b0}
    && {pair_turn, 1'b0} <= {2'd0, pair_power};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_re <= '0;
      size_im <= '0;
      size_ready <= 1'b0;
      pair_turn <= '0;
      pair_power <= '0;
      total_re <= '0;
      total_im <= '0;
      run <= '0;
      run_first <= '0;
      searching <= 1'b1;
      declare <= 1'b0;
      replay_start <= '0;
      train_blocks <= 4'd1;
      frm_time <= '0;
    end else if (clear) begin
      size_ready <= 1'b0;
      run <= '0;
      searching <= 1'b1;
      declare <= 1'b0;
    end else begin
      declare <= 1'b0;
      size_ready <= block_ready;
      if (block_ready) begin
        size_re <= block_re[38] ? 39'(-block_re) : 39'(block_re);
        size_im <= block_im[38] ? 39'(-block_im) : 39'(block_im);
        pair_turn <= pair_turn_sum[22] ? 23'(-pair_turn_sum) : 23'(pair_turn_sum);
        pair_power <= 22'(power_block) + 22'(power_before);
      end
      if (size_ready && searching) begin
        if (coherent) begin
          run <= run + 4'd1;
          total_re <= (run == 4'd0 ? 42'sd0 : total_re) + 42'(block_re);
          total_im <= (run == 4'd0 ? 42'sd0 : total_im) + 42'(block_im);
          if (run == 4'd0) begin
            run_first <= block_first;
          end
          if (run + 4'd1 >= blocks) begin
            declare <= 1'b1;
            searching <= 1'b0;
            replay_start <= run == 4'd0 ? block_first : run_first;
            train_blocks <= blocks;
            frm_time <= time_now;
          end
        end else begin
          run <= '0;
        end
      end
    end
  end

  // frequency from the angle of -Zacc, which is twice the offset per sample
  // the array's angles use the same CORDIC after training, never during acquisition
  logic [15:0] offset;
  logic frequency_pending;

  cordic_vector u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .clear(dp_clear),
    .start(declare || angle_request),
    .x_in(angle_request ? angle_x : total_re),
    .y_in(angle_request ? angle_y : total_im),
    .done(angle_done),
    .angle(angle)
  );

  assign offset = {!angle[15], !angle[15], angle[14:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_pending <= 1'b0;
      freq_valid <= 1'b0;
      nco_increment <= '0;
      frm_freq <= '0;
    end else if (clear) begin
      frequency_pending <= 1'b0;
      freq_valid <= 1'b0;
    end else if (declare) begin
      frequency_pending <= 1'b1;
      freq_valid <= 1'b0;
    end else if (angle_done && frequency_pending) begin
      frequency_pending <= 1'b0;
      freq_valid <= 1'b1;
      nco_increment <= -offset;
      frm_freq <= offset;
    end
  end

endmodule
