// FP32 unit bench: multiply-add, reciprocal and integer conversion against the model's vectors.
module tb_fp32;

  logic clk;
  logic rst_n;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic negate;
  logic [31:0] fma_result;
  logic start;
  logic [31:0] recip_in;
  logic recip_done;
  logic [31:0] recip_result;
  logic [47:0] int_in;
  logic [31:0] int_result;

  mei_fp32_fma u_fma (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .negate(negate),
    .result(fma_result)
  );

  mei_fp32_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .operand(recip_in),
    .done(recip_done),
    .result(recip_result)
  );

  mei_fp32_from_int u_from_int (
    .clk(clk),
    .value(int_in),
    .result(int_result)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  int passed;
  int failed;

  task automatic check(input string what, input logic [31:0] operand_value, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s %08h: got %08h, expected %08h", what, operand_value, got, want);
      end
    end
  endtask

  int fd;
  int n;
  logic [31:0] va;
  logic [31:0] vb;
  logic [31:0] vc;
  logic [3:0] vn;
  logic [31:0] vr;
  logic [47:0] vi;
  logic [31:0] want [8];
  logic [31:0] first [8];
  string path;

  initial begin
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    start = 1'b0;
    a = '0;
    b = '0;
    c = '0;
    negate = 1'b0;
    recip_in = '0;
    int_in = '0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = ".";
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // A result leaves the multiply-add four cycles after its operands.
    fd = $fopen({path, "/fma.txt"}, "r");
    n = 0;
    while ($fscanf(fd, "%h %h %h %h %h\n", va, vb, vc, vn, vr) == 5) begin
      a = va;
      b = vb;
      c = vc;
      negate = vn[0];
      want[n % 8] = vr;
      first[n % 8] = va;
      @(negedge clk);
      if (n >= 3) begin
        check("fma", first[(n - 3) % 8], fma_result, want[(n - 3) % 8]);
      end
      n++;
    end
    $fclose(fd);
    a = '0;
    repeat (3) begin
      @(negedge clk);
      check("fma", first[(n - 3) % 8], fma_result, want[(n - 3) % 8]);
      n++;
    end

    fd = $fopen({path, "/recip.txt"}, "r");
    while ($fscanf(fd, "%h %h\n", va, vr) == 2) begin
      recip_in = va;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      while (!recip_done) begin
        @(negedge clk);
      end
      @(negedge clk);
      check("recip", va, recip_result, vr);
    end
    $fclose(fd);

    fd = $fopen({path, "/from_int.txt"}, "r");
    while ($fscanf(fd, "%h %h\n", vi, vr) == 2) begin
      int_in = vi;
      @(negedge clk);
      check("from_int", vi[31:0], int_result, vr);
    end
    $fclose(fd);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FP32 bench failed");
    end
    $finish;
  end

endmodule
