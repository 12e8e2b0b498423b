// One group of fields of one configuration copy, behind its own clock gate.
// The gate opens for a write of this copy to the group, or while the three
// copies of the group disagree, so an upset is repaired at the next edge.
module mei_cfg_copy #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic open,                      // this copy's write strobe hits the group
  input  logic repair,                    // the copies of the group disagree
  input  logic accept,                    // the write is not refused
  input  logic [WIDTH-1:0] written,
  input  logic [WIDTH-1:0] voted,
  output logic [WIDTH-1:0] q
);

  logic enable;
  logic gclk;

  assign enable = open | repair;

  mei_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else if (open & accept) begin
      q <= written;
    end else begin
      q <= voted;
    end
  end

endmodule
