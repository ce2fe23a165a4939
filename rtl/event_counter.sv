module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  // full is count at 16'hFFFF, kept in a flop so that the enable stays short
  logic full;

  // an increment in the cycle of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      full <= 1'b0;
    end else if (clear) begin
      count <= {15'd0, increment};
      full <= 1'b0;
    end else if (increment && !full) begin
      count <= count + 16'd1;
      full <= count == 16'hFFFE;
    end
  end

endmodule
