`timescale 1ns/1ps

module xcheck_tb;

  localparam int SETTLE_CYCLES = 20;
  localparam int RUN_CORE_CYCLES = 600;

  // axi_clk rises with every other core_clk rising edge
  logic       core_clk = 1'b0;
  logic       axi_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;

  initial forever #4.0 core_clk = ~core_clk;
  initial begin
    #4.0;
    forever begin
      axi_clk = ~axi_clk;
      #8.0;
    end
  end

  // receive clocks at 78.125 MHz, each with its own phase
  initial begin #1.3; forever #6.4 rx_clk[0] = ~rx_clk[0]; end
  initial begin #4.7; forever #6.4 rx_clk[1] = ~rx_clk[1]; end
  initial begin #9.1; forever #6.4 rx_clk[2] = ~rx_clk[2]; end
  initial begin #6.5; forever #6.4 rx_clk[3] = ~rx_clk[3]; end

  // every reset asserted from the start, released away from any clock edge
  logic       core_rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;

  initial begin
    #101.3 core_rst_n = 1'b1;
    #2.9   rx_rst_n[0] = 1'b1;
    #5.3   rx_rst_n[1] = 1'b1;
    #3.1   axi_rst_n = 1'b1;
    #7.7   rx_rst_n[2] = 1'b1;
    #4.2   rx_rst_n[3] = 1'b1;
  end

  wire         out_valid;
  wire         desc_valid;
  wire [7:0]   scan_out;
  wire [3:0]   rx_verify;
  wire [3:0]   rx_respond;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;

  // idle lines, ready sinks, an AXI master with nothing to do
  mmr_frontend dut (
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (32'h07070707),
    .rx_ctrl0      (4'hF),
    .rx_verify0    (rx_verify[0]),
    .rx_respond0   (rx_respond[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (32'h07070707),
    .rx_ctrl1      (4'hF),
    .rx_verify1    (rx_verify[1]),
    .rx_respond1   (rx_respond[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (32'h07070707),
    .rx_ctrl2      (4'hF),
    .rx_verify2    (rx_verify[2]),
    .rx_respond2   (rx_respond[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data3      (32'h07070707),
    .rx_ctrl3      (4'hF),
    .rx_verify3    (rx_verify[3]),
    .rx_respond3   (rx_respond[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (),
    .out_port      (),
    .out_class     (),
    .out_first     (),
    .out_last      (),
    .out_bytes     (),
    .out_error     (),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_vector   (),
    .desc_port     (),
    .desc_class    (),
    .desc_length   (),
    .desc_status   (),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0)
  );

  // Each domain's outputs are sampled at its falling edges, from the twentieth rising edge after
  // its reset pin is released to the end of the run.
  int errors = 0;
  int core_cycles = 0;
  int axi_cycles = 0;
  int rx_cycles [4] = '{0, 0, 0, 0};
  int core_checks = 0;
  int axi_checks = 0;
  int rx_checks [4] = '{0, 0, 0, 0};

  task automatic unknown(string name, string value);
    if (errors < 20)
      $display("ERROR %0t ps: %s is %s", $realtime, name, value);
    errors++;
  endtask

  always @(posedge core_clk)
    if (core_rst_n)
      core_cycles++;

  always @(negedge core_clk)
    if (core_cycles >= SETTLE_CYCLES) begin
      core_checks++;
      if ($isunknown(out_valid))
        unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(desc_valid))
        unknown("desc_valid", $sformatf("%b", desc_valid));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end

  always @(posedge axi_clk)
    if (axi_rst_n)
      axi_cycles++;

  always @(negedge axi_clk)
    if (axi_cycles >= SETTLE_CYCLES) begin
      axi_checks++;
      if ($isunknown(s_axi_awready))
        unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready))
        unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid))
        unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready))
        unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid))
        unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
    end

  for (genvar p = 0; p < 4; p++) begin : g_rx
    always @(posedge rx_clk[p])
      if (rx_rst_n[p])
        rx_cycles[p]++;

    always @(negedge rx_clk[p])
      if (rx_cycles[p] >= SETTLE_CYCLES) begin
        rx_checks[p]++;
        if ($isunknown(rx_verify[p]))
          unknown($sformatf("rx_verify%0d", p), $sformatf("%b", rx_verify[p]));
        if ($isunknown(rx_respond[p]))
          unknown($sformatf("rx_respond%0d", p), $sformatf("%b", rx_respond[p]));
      end
  end

  // a domain that was never checked fails too
  initial begin
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    $display("checked cycles: core_clk %0d, axi_clk %0d, rx_clk %0d %0d %0d %0d", core_checks,
             axi_checks, rx_checks[0], rx_checks[1], rx_checks[2], rx_checks[3]);
    if (core_checks == 0 || axi_checks == 0 || rx_checks[0] == 0 || rx_checks[1] == 0 ||
        rx_checks[2] == 0 || rx_checks[3] == 0) begin
      $display("ERROR a domain was never checked");
      errors++;
    end
    $display("%0d unknown control outputs", errors);
    $display("XCHECK %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
