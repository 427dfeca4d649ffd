`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real SCAN_PERIOD = 40.0;

  logic       core_clk = 1'b1;
  logic [3:0] rx_clk = 4'b0;
  logic       axi_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  int lengths [CHAINS];
  logic [CHAINS-1:0] selected;
  int longest;
  int pattern_bits;
  int cycles;
  logic pattern [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];

  // shift mode, resets inactive at the pins, functional inputs quiet
  mmr_frontend dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (1'b1),
    .rx_rst_n1     (1'b1),
    .rx_rst_n2     (1'b1),
    .rx_rst_n3     (1'b1),
    .rx_data0      (32'd0),
    .rx_data1      (32'd0),
    .rx_data2      (32'd0),
    .rx_data3      (32'd0),
    .rx_ctrl0      (4'd0),
    .rx_ctrl1      (4'd0),
    .rx_ctrl2      (4'd0),
    .rx_ctrl3      (4'd0),
    .out_ready     (1'b0),
    .desc_ready    (1'b0),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0)
  );

  // The functional clock pins keep running at their own rates, so that a flop
  // still clocked from one of them corrupts its chain.
  always #(SCAN_PERIOD / 2) core_clk = ~core_clk;
  always #6.4 rx_clk[0] = ~rx_clk[0];
  always #6.5 rx_clk[1] = ~rx_clk[1];
  always #6.3 rx_clk[2] = ~rx_clk[2];
  always #6.6 rx_clk[3] = ~rx_clk[3];
  always #8.1 axi_clk = ~axi_clk;

  // chain lengths and patterns
  initial begin
    logic [31:0] state;
    int length;

    // chains simulated elsewhere are absent from this netlist
    if (!$value$plusargs("chains=%h", selected))
      selected = '1;
    if (selected == 0) begin
      $display("ERROR no chain selected");
      $display("SCAN FAIL");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      if (!selected[chain])
        continue;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("ERROR no +length%0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      lengths[chain] = length;
      if (length > longest)
        longest = lengths[chain];
    end
    pattern_bits = longest + 64;
    cycles = longest + pattern_bits;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end

    // a different xorshift sequence per chain, so that crossed chains are seen too
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 * (chain + 1);
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // shift: sample and drive at the falling edge, away from the capturing edge
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
    end
    judge();
    $finish;
  end

  function automatic bit arrives_after(int chain, int delay);
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
      if (received[chain][delay + bit_index] !== pattern[chain][bit_index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge();
    int failures = 0;
    int found;
    int first_bad;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!selected[chain])
        continue;
      if (arrives_after(chain, lengths[chain])) begin
        $display("chain %0d: %0d bits arrived intact after %0d cycles", chain, pattern_bits,
                 lengths[chain]);
        continue;
      end
      failures++;
      first_bad = -1;
      for (int bit_index = 0; bit_index < pattern_bits && first_bad < 0; bit_index++)
        if (received[chain][lengths[chain] + bit_index] !== pattern[chain][bit_index])
          first_bad = bit_index;
      found = -1;
      for (int delay = 0; delay + pattern_bits <= cycles && found < 0; delay++)
        if (arrives_after(chain, delay))
          found = delay;
      $display("ERROR chain %0d: bit %0d of the pattern is %b after %0d cycles, expected %b", chain,
               first_bad, received[chain][lengths[chain] + first_bad], lengths[chain],
               pattern[chain][first_bad]);
      if (found >= 0)
        $display("ERROR chain %0d: the pattern arrives intact after %0d cycles, not %0d", chain,
                 found, lengths[chain]);
      else
        $display("ERROR chain %0d: the pattern never arrives intact", chain);
    end
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
