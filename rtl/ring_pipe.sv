module ring_pipe (
  input  logic ring_clk,
  input  logic rst_n,
  input  logic [271:0] ring_e_in,
  output logic [271:0] ring_e_out,
  input  logic [271:0] ring_w_in,
  output logic [271:0] ring_w_out
);

  logic [271:0] e_stage1;
  logic [271:0] e_stage2;
  logic [271:0] w_stage1;
  logic [271:0] w_stage2;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      e_stage1 <= '0;
      e_stage2 <= '0;
      w_stage1 <= '0;
      w_stage2 <= '0;
    end else begin
      e_stage1 <= ring_e_in;
      e_stage2 <= e_stage1;
      w_stage1 <= ring_w_in;
      w_stage2 <= w_stage1;
    end
  end

  assign ring_e_out = e_stage2;
  assign ring_w_out = w_stage2;

endmodule
