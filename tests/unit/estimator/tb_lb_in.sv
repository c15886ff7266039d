// Testbench of the loopback correction, desired value and energy against the model.
module tb_lb_in;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst;
  logic [31:0]  lb_iq;
  logic         lb_stb;
  logic         take;
  logic [223:0] r_window;
  logic [31:0]  cfg_lb_dc;
  logic [31:0]  cfg_lb_image;
  logic         done;
  logic [37:0]  desired;
  logic [33:0]  energy;
  logic [223:0] window;

  lb_in u_lb (
    .clk(clk), .rst(rst), .lb_iq(lb_iq), .lb_stb(lb_stb), .take(take), .r_window(r_window),
    .cfg_lb_dc(cfg_lb_dc), .cfg_lb_image(cfg_lb_image), .done(done), .desired(desired),
    .energy(energy), .window(window)
  );

  logic [39:0] words [4096];
  string       path;
  int          passed;
  int          failed;
  int          latency;

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $display("RESULT lb_in passed=0 failed=1 (no case given)");
      $finish;
    end
    $readmemh(path, words);
    passed = 0;
    failed = 0;
    rst = 1'b1;
    lb_stb = 1'b0;
    take = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < int'(words[0]); n++) begin
      int base;
      base = 1 + n * 12;
      cfg_lb_dc = words[base][31:0];
      cfg_lb_image = words[base + 1][31:0];

      // Sample in one cycle, take in the next, with a second strobe that
      // must not replace the sample being processed.
      @(negedge clk);
      lb_stb = 1'b1;
      lb_iq = words[base + 2][31:0];
      @(negedge clk);
      lb_iq = ~words[base + 2][31:0];
      take = 1'b1;
      for (int e = 0; e < 7; e++) begin
        r_window[32*e +: 32] = words[base + 3 + e][31:0];
      end
      @(negedge clk);
      lb_stb = 1'b0;
      take = 1'b0;
      r_window = ~r_window;
      latency = 1;
      while (!done && (latency < 100)) begin
        @(negedge clk);
        latency++;
      end
      if (done && (latency == 22) && (desired == words[base + 10][37:0]) && (energy == words[base + 11][33:0])) begin
        passed++;
      end else begin
        failed++;
        $display("mismatch: vector %0d done %0d after %0d desired %h expected %h energy %h expected %h",
                 n, done, latency, desired, words[base + 10][37:0], energy, words[base + 11][33:0]);
      end
      repeat (3) @(negedge clk);
    end
    $display("RESULT %s passed=%0d failed=%0d", path, passed, failed);
    $finish;
  end

endmodule
