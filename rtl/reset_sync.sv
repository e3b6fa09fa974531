// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Sample the reset pin twice
  // The flops have no asynchronous clear, so assertion is synchronised as well as release.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  // Bypass the flops in test mode
  // The raw pin passes through a kept gate that test_mode alone opens. Merged into the select or the
  // logic behind it, the pin would reach the registers of the domain past the synchroniser.
  (* keep *) logic bypass_n;

  assign bypass_n  = test_mode & rst_in_n;
  assign rst_out_n = bypass_n | (~test_mode & stage[1]);

endmodule
