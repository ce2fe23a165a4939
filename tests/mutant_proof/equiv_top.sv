module equiv_top (
  input logic clk,
  input logic rst_n,
  input logic rx_valid,
  input logic [3:0] rx_data,
  input logic command_done_toggle
);
  logic [39:0] gold_out;
  logic [39:0] gate_out;
  logic first_cycle = 1'b1;

  host_rx gold (.clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_data(rx_data),
    .link_clear(gold_out[0]), .link_done_toggle(gold_out[1]), .command_toggle(gold_out[2]),
    .command_done_toggle(command_done_toggle), .command_bytes(gold_out[34:3]),
    .command_count(gold_out[37:35]), .command_odd(gold_out[38]), .command_overrun(gold_out[39]));
  host_rx_mut gate (.clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_data(rx_data),
    .link_clear(gate_out[0]), .link_done_toggle(gate_out[1]), .command_toggle(gate_out[2]),
    .command_done_toggle(command_done_toggle), .command_bytes(gate_out[34:3]),
    .command_count(gate_out[37:35]), .command_odd(gate_out[38]), .command_overrun(gate_out[39]));

  always_ff @(posedge clk) first_cycle <= 1'b0;
  always_comb if (first_cycle) assume (!rst_n);
  always_comb if (!first_cycle) assert (gold_out == gate_out);
endmodule
