// Reset synchronizer: releases through STAGES flops, and asserts at once or through them too.
module mei_reset_sync #(
  parameter int STAGES = 2,               // two to synchronize, any more delay the reset
  parameter bit SYNC_ASSERT = 1'b0        // assertion waits for the clock as well
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic [STAGES:2] level_n,        // reset level behind each stage from the second
  output logic rst_out_n
);

  logic stage1;
  logic [STAGES:1] shifted;

  assign shifted = {level_n, stage1};

  if (SYNC_ASSERT) begin : g_sync_assert
    // Without a reset of their own the stages let the reset in on clock
    // edges only, so the flops behind them never change between two edges.
    // The clock must run while the reset is applied.
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      level_n <= shifted[STAGES-1:1];
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        level_n <= '0;
      end else begin
        stage1 <= 1'b1;
        level_n <= shifted[STAGES-1:1];
      end
    end
  end

  // Scan mode hands the reset port straight to the flops.
  assign rst_out_n = scan_mode ? rst_in_n : level_n[STAGES];

endmodule
