// Testbench of the histories and the alignment against the model.
module tb_align;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst;
  logic [31:0]  tx_iq [2];
  logic [1:0]   tx_stb;
  logic         cfg_chain;
  logic [9:0]   cfg_delay;
  logic [255:0] cfg_align_taps;
  logic [1:0]   wr_stb;
  logic [19:0]  wr_index;
  logic [21:0]  count;
  logic [1:0]   broken;
  logic         rd_req;
  logic         rd_chain;
  logic [9:0]   rd_index;
  logic [1:0]   rd_valid_chain;
  logic [31:0]  rd_data0;
  logic [31:0]  rd_data1;
  logic [223:0] r_window;

  hist u_hist0 (
    .clk(clk), .rst(rst), .tx_iq(tx_iq[0]), .tx_stb(tx_stb[0]), .clear(1'b0),
    .wr_stb(wr_stb[0]), .wr_index(wr_index[9:0]), .count(count[10:0]), .broken(broken[0]),
    .rd_req(rd_req && !rd_chain), .rd_index(rd_index), .rd_valid(rd_valid_chain[0]), .rd_data(rd_data0)
  );

  hist u_hist1 (
    .clk(clk), .rst(rst), .tx_iq(tx_iq[1]), .tx_stb(tx_stb[1]), .clear(1'b0),
    .wr_stb(wr_stb[1]), .wr_index(wr_index[19:10]), .count(count[21:11]), .broken(broken[1]),
    .rd_req(rd_req && rd_chain), .rd_index(rd_index), .rd_valid(rd_valid_chain[1]), .rd_data(rd_data1)
  );

  align u_align (
    .clk(clk), .rst(rst), .cfg_chain(cfg_chain), .cfg_delay(cfg_delay), .cfg_align_taps(cfg_align_taps),
    .wr_stb(wr_stb), .wr_index(wr_index), .rd_req(rd_req), .rd_chain(rd_chain), .rd_index(rd_index),
    .rd_valid(rd_valid_chain[0] || rd_valid_chain[1]), .rd_data(rd_valid_chain[1] ? rd_data1 : rd_data0),
    .r_window(r_window)
  );

  logic [31:0] words [8192];
  string       path;
  int          samples;
  int          passed;
  int          failed;

  function automatic logic [31:0] stream(int chain, int j);
    return words[11 + chain * samples + j];
  endfunction

  function automatic logic unknown(int j);
    return words[11 + 2 * samples + j] != 0;
  endfunction

  function automatic logic [31:0] expected(int j);
    return words[11 + 3 * samples + j];
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $display("RESULT align passed=0 failed=1 (no case given)");
      $finish;
    end
    $readmemh(path, words);
    cfg_chain = words[0][0];
    cfg_delay = words[1][9:0];
    for (int k = 0; k < 8; k++) begin
      cfg_align_taps[32*k +: 32] = words[2 + k];
    end
    samples = int'(words[10]);
    passed = 0;
    failed = 0;
    rst = 1'b1;
    tx_stb = 2'b00;
    tx_iq[0] = 32'd0;
    tx_iq[1] = 32'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Chain c strobes in cycle 8j + 3c, and the window is checked two
    // cycles after each strobe of the calibrated chain.
    for (int cycle = 0; cycle < 8 * samples + 8; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < 2; c++) begin
        tx_stb[c] = 1'b0;
        if ((cycle % 8 == 3 * c) && (cycle / 8 < samples)) begin
          tx_stb[c] = 1'b1;
          tx_iq[c] = stream(c, cycle / 8);
        end
      end
      if ((cycle >= 2) && ((cycle - 2 - 3 * cfg_chain) % 8 == 0) && ((cycle - 2) / 8 < samples) && (cycle - 2 >= 3 * cfg_chain)) begin
        int j;
        j = (cycle - 2 - 3 * cfg_chain) / 8;
        for (int e = 0; e < 7; e++) begin
          int m;
          m = j - 1 - e;
          if ((m >= 0) && !unknown(m)) begin
            if (r_window[32*e +: 32] == expected(m)) begin
              passed++;
            end else begin
              failed++;
              if (failed < 10) begin
                $display("mismatch: sample %0d window %0d r[%0d] got %h expected %h", j, e, m, r_window[32*e +: 32], expected(m));
              end
            end
          end
        end
      end
    end
    $display("RESULT %s passed=%0d failed=%0d", path, passed, failed);
    $finish;
  end

endmodule
