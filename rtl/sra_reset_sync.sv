module sra_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;

  // the pin is sampled like any asynchronous input, so assertion also takes two edges
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    reset_n_out <= first_stage;
  end

endmodule
