module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives resets straight from the pin. The bypass is built from
  // kit cells: a multiplexer that synthesis shapes itself can keep a
  // consensus term of the pin and stage2, which case analysis on test_mode
  // does not remove, so the pin would seem to reach the logic in func mode.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(stage2),
    .A2(functional),
    .B1(rst_n_in),
    .B2(test_mode),
    .Y(rst_n_out)
  );

endmodule
