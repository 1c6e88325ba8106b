// Reset synchronizer: asserted asynchronously, released on the second clock edge
module reset_sync #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  output logic [OUTPUTS-1:0] core_reset
);

  logic               release1;
  logic [OUTPUTS-1:0] release2;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release1 <= 1'b0;
    else
      release1 <= 1'b1;
  end

  // Every output has its own second stage, so that each can be placed by its loads. They all
  // sample the one first stage, so they release on the same edge. The flops are kept because
  // synthesis would otherwise merge the identical copies.
  for (genvar copy = 0; copy < OUTPUTS; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        release2[copy] <= 1'b0;
      else
        release2[copy] <= release1;
    end
  end

  // in test mode the reset pin drives the logic directly
  assign core_reset = test_mode ? {OUTPUTS{!rst_n}} : ~release2;

endmodule
