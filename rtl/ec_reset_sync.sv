// Two-stage reset synchronizer, bypassed in scan mode.
module ec_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset pass the flops, so assertion is also seen
  // just after a clock edge and the reset arcs time as recovery and removal.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
