module nsq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Scan drives the reset pin straight to the flops. The selection is a kit cell, since synthesis
  // otherwise adds a consensus term that keeps the raw pin on the functional path.
  sg13g2_mux2_1 u_test_select (
    .A0(released),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
