// Testbench of the reciprocal unit against the model.
module tb_reciprocal;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst;
  logic        start;
  logic [25:0] value;
  logic        ready;
  logic [4:0]  lz;
  logic [19:0] q;

  reciprocal u_recip (.clk(clk), .rst(rst), .start(start), .value(value), .ready(ready), .lz(lz), .q(q));

  logic [31:0] words [2048];
  string       path;
  int          passed;
  int          failed;
  int          cycles;

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $display("RESULT reciprocal passed=0 failed=1 (no case given)");
      $finish;
    end
    $readmemh(path, words);
    passed = 0;
    failed = 0;
    rst = 1'b1;
    start = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < int'(words[0]); n++) begin
      @(negedge clk);
      start = 1'b1;
      value = words[1 + 2 * n][25:0];
      @(negedge clk);
      start = 1'b0;
      value = ~value;
      cycles = 1;
      while (!ready && (cycles < 50)) begin
        @(negedge clk);
        cycles++;
      end
      if (ready && (cycles == 22) && ({lz, q} == words[2 + 2 * n][24:0])) begin
        passed++;
      end else begin
        failed++;
        $display("mismatch: R_ii %h ready %0d after %0d lz %0d q %h expected %h", words[1 + 2 * n], ready, cycles, lz, q,
                 words[2 + 2 * n]);
      end
    end
    $display("RESULT %s passed=%0d failed=%0d", path, passed, failed);
    $finish;
  end

endmodule
