`timescale 1ns/1ps

module mmr_frontend_registers;

  localparam logic [31:0] ID_VALUE = 32'h4D4D5201;
  localparam logic [31:0] SCRATCH_VALUE = 32'hA5C30F96;
  localparam int POLL_LIMIT = 400;

  logic         rx_clk0 = 1'b0;
  logic         rx_clk1 = 1'b0;
  logic         rx_clk2 = 1'b0;
  logic         rx_clk3 = 1'b0;
  logic         rx_rst_n0 = 1'b0;
  logic         rx_rst_n1 = 1'b0;
  logic         rx_rst_n2 = 1'b0;
  logic         rx_rst_n3 = 1'b0;
  logic [31:0]  rx_data0, rx_data1, rx_data2, rx_data3;
  logic [3:0]   rx_ctrl0, rx_ctrl1, rx_ctrl2, rx_ctrl3;
  logic         rx_verify0, rx_verify1, rx_verify2, rx_verify3;
  logic         rx_respond0, rx_respond1, rx_respond2, rx_respond3;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [1:0]   out_port;
  logic         out_class;
  logic         out_first;
  logic         out_last;
  logic [3:0]   out_bytes;
  logic         out_error;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic [127:0] desc_vector;
  logic [1:0]   desc_port;
  logic         desc_class;
  logic [10:0]  desc_length;
  logic [3:0]   desc_status;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [11:0]  s_axi_awaddr = 12'd0;
  logic [2:0]   s_axi_awprot = 3'd0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = 32'd0;
  logic [3:0]   s_axi_wstrb = 4'd0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = 12'd0;
  logic [2:0]   s_axi_arprot = 3'd0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;

  mmr_frontend dut (.*);

  // clocks: axi rising edges on every other core rising edge
  initial forever #4.0 core_clk = ~core_clk;

  initial begin
    #4.0;
    forever begin
      axi_clk = ~axi_clk;
      #8.0;
    end
  end

  initial begin #1.3; forever #6.4 rx_clk0 = ~rx_clk0; end
  initial begin #4.7; forever #6.4 rx_clk1 = ~rx_clk1; end
  initial begin #9.1; forever #6.4 rx_clk2 = ~rx_clk2; end
  initial begin #6.5; forever #6.4 rx_clk3 = ~rx_clk3; end

  // receive lines: idles, or erred-SMD mPackets when a port's send count is set. port p gets
  // p + 1 of them, so that each port's counter 9 ends at a value of its own.
  wire  [3:0]  rx_clocks = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  logic [35:0] line_word [4];
  int          erred_sent [4] = '{0, 0, 0, 0};
  bit          send_events = 1'b0;

  assign {rx_ctrl0, rx_data0} = line_word[0];
  assign {rx_ctrl1, rx_data1} = line_word[1];
  assign {rx_ctrl2, rx_data2} = line_word[2];
  assign {rx_ctrl3, rx_data3} = line_word[3];

  for (genvar p = 0; p < 4; p++) begin : g_line
    // /S/, preamble, erred SMD 0xAB, eight data bytes, /T/ in lane 0, then idles
    logic [35:0] mpacket [0:8];

    initial begin
      mpacket[0] = {4'b0001, 32'h555555FB};
      mpacket[1] = {4'b0000, 32'hAB555555};
      mpacket[2] = {4'b0000, 32'h03020100};
      mpacket[3] = {4'b0000, 32'h07060504};
      mpacket[4] = {4'b1111, 32'h070707FD};
      for (int k = 5; k < 9; k++)
        mpacket[k] = {4'b1111, 32'h07070707};
      line_word[p] = {4'b1111, 32'h07070707};
      wait (send_events);
      for (int n = 0; n <= p; n++) begin
        for (int k = 0; k < 9; k++) begin
          @(posedge rx_clocks[p]);
          #1;
          line_word[p] = mpacket[k];
        end
        erred_sent[p]++;
      end
    end
  end

  // reporting
  int errors = 0;
  int reads = 0;

  task automatic error(string message);
    if (errors < 40)
      $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endtask

  // axi master: inputs change at falling axi edges, and a handshake is taken at the rising edge
  // after a falling edge that sees valid and ready both 1
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    done = 1'b0;
    data = 32'hxxxxxxxx;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < POLL_LIMIT && !done; n++) begin
      if (s_axi_arready === 1'b1)
        done = 1'b1;
      @(negedge axi_clk);
    end
    s_axi_arvalid = 1'b0;
    if (done) begin
      done = 1'b0;
      for (int n = 0; n < POLL_LIMIT && !done; n++) begin
        if (s_axi_rvalid === 1'b1) begin
          data = s_axi_rdata;
          done = 1'b1;
          if (s_axi_rresp !== 2'b00)
            error($sformatf("read of %03x: rresp %b", address, s_axi_rresp));
        end
        @(negedge axi_clk);
      end
    end
    reads++;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done);
    done = 1'b0;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int n = 0; n < POLL_LIMIT && !done; n++) begin
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        done = 1'b1;
      @(negedge axi_clk);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (done) begin
      done = 1'b0;
      for (int n = 0; n < POLL_LIMIT && !done; n++) begin
        if (s_axi_bvalid === 1'b1) begin
          done = 1'b1;
          if (s_axi_bresp !== 2'b00)
            error($sformatf("write of %03x: bresp %b", address, s_axi_bresp));
        end
        @(negedge axi_clk);
      end
    end
  endtask

  // the specified value of every word, for the scratch value and port p's counter 9
  function automatic logic [31:0] expected(input logic [11:0] address, input logic [31:0] scratch,
                                           input logic [3:0][31:0] erred);
    logic [9:0] word;
    word = address[11:2];
    expected = 32'd0;
    if (word == 10'h000)
      expected = ID_VALUE;
    else if (word == 10'h001)
      expected = 32'h0000000F;
    else if (word == 10'h003)
      expected = scratch;
    else if (address[11:8] == 4'h1 && address[5:2] == 4'd9)
      expected = erred[address[7:6]];
  endfunction

  task automatic read_every_word(input string phase, input logic [31:0] scratch,
                                 input logic [3:0][31:0] erred);
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    bit          done;
    int          misses;
    misses = errors;
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      axi_read(address, data, done);
      value = expected(address, scratch, erred);
      if (!done)
        error($sformatf("%s: read of %03x did not complete", phase, address));
      else if (data !== value)
        error($sformatf("%s: read of %03x gave %08x, expected %08x", phase, address, data, value));
    end
    $display("%s: 1024 words read, %0d wrong", phase, errors - misses);
  endtask

  logic [3:0][31:0] zero_counts = {32'd0, 32'd0, 32'd0, 32'd0};
  logic [3:0][31:0] erred_counts = {32'd4, 32'd3, 32'd2, 32'd1};

  initial begin
    logic [31:0] data;
    bit          done;

    // resets released away from clock edges, receive ports after the core
    #101.3 core_rst_n = 1'b1;
    #2.9   axi_rst_n = 1'b1;
    #5.3   rx_rst_n0 = 1'b1;
    #3.1   rx_rst_n1 = 1'b1;
    #7.7   rx_rst_n2 = 1'b1;
    #4.2   rx_rst_n3 = 1'b1;

    // every port running and none flushed
    for (int n = 0; n < 100 && data !== 32'h0000000F; n++)
      axi_read(12'h004, data, done);
    if (data !== 32'h0000000F)
      error($sformatf("STATUS reads %08x, expected 0000000F", data));

    read_every_word("after reset", 32'd0, zero_counts);

    axi_write(12'h00C, SCRATCH_VALUE, done);
    if (!done)
      error("write of SCRATCH did not complete");
    send_events = 1'b1;
    wait (erred_sent[0] == 1 && erred_sent[1] == 2 && erred_sent[2] == 3 && erred_sent[3] == 4);
    #1000;

    read_every_word("after events", SCRATCH_VALUE, erred_counts);

    $display("%0d reads, %0d errors", reads, errors);
    $display("REGISTERS %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #400us;
    $display("ERROR watchdog: register reads not finished");
    $display("REGISTERS FAIL");
    $finish;
  end

endmodule
