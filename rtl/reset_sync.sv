// Core reset: asserted asynchronously, released on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset
);

  logic release1;
  logic release2;

  // The block has several of these, one per gated port, so the flops are kept apart from the
  // identical ones of the other instances.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release1 <= 1'b0;
      release2 <= 1'b0;
    end else begin
      release1 <= 1'b1;
      release2 <= release1;
    end
  end

  // in test mode the reset pin drives the logic directly
  assign core_reset = test_mode ? !rst_n : !release2;

endmodule
