`timescale 1ns/1ps

// directed tests of reset and AXI rules, each printing PASS or FAIL, then DIRECTED PASS or FAIL
module mmr_frontend_directed;

  localparam real CORE_PERIOD = 8.0;
  localparam real AXI_PERIOD = 16.0;
  localparam real RX_PERIOD = 12.8;
  localparam logic [31:0] ID_VALUE = 32'h4D4D5201;

  logic         rx_clk0, rx_clk1, rx_clk2, rx_clk3;
  logic         rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3;
  logic [31:0]  rx_data0, rx_data1, rx_data2, rx_data3;
  logic [3:0]   rx_ctrl0, rx_ctrl1, rx_ctrl2, rx_ctrl3;
  logic         rx_verify0, rx_verify1, rx_verify2, rx_verify3;
  logic         rx_respond0, rx_respond1, rx_respond2, rx_respond3;
  logic         core_clk;
  logic         core_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [1:0]   out_port;
  logic         out_class;
  logic         out_first;
  logic         out_last;
  logic [3:0]   out_bytes;
  logic         out_error;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_vector;
  logic [1:0]   desc_port;
  logic         desc_class;
  logic [10:0]  desc_length;
  logic [3:0]   desc_status;
  logic         axi_clk;
  logic         axi_rst_n;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  mmr_frontend dut (.*);

  // clocks: axi rising edges on every other core rising edge
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    rx_clk0 = 1'b0;
    #1.3;
    forever #(RX_PERIOD / 2) rx_clk0 = ~rx_clk0;
  end

  initial begin
    rx_clk1 = 1'b0;
    #4.7;
    forever #(RX_PERIOD / 2) rx_clk1 = ~rx_clk1;
  end

  initial begin
    rx_clk2 = 1'b0;
    #9.1;
    forever #(RX_PERIOD / 2) rx_clk2 = ~rx_clk2;
  end

  initial begin
    rx_clk3 = 1'b0;
    #6.5;
    forever #(RX_PERIOD / 2) rx_clk3 = ~rx_clk3;
  end

  // receive lines: one word a cycle from each port's queue, idles when it is empty
  logic [35:0] line_queue [4][$];
  logic [35:0] line_word [4];
  wire  [3:0]  rx_clocks = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  assign {rx_ctrl0, rx_data0} = line_word[0];
  assign {rx_ctrl1, rx_data1} = line_word[1];
  assign {rx_ctrl2, rx_data2} = line_word[2];
  assign {rx_ctrl3, rx_data3} = line_word[3];

  for (genvar p = 0; p < 4; p++) begin : g_line
    initial begin
      line_word[p] = {4'hf, 32'h07070707};
      forever begin
        @(posedge rx_clocks[p]);
        #1;
        line_word[p] = (line_queue[p].size() > 0) ? line_queue[p].pop_front() : {4'hf, 32'h07070707};
      end
    end
  end

  task automatic wait_rx(input int p);
    case (p)
      0: @(posedge rx_clk0);
      1: @(posedge rx_clk1);
      2: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
  endtask

  // an express mpacket of the given number of data bytes, /s/ in lane 0, then idles
  task automatic send_express(input int p, input int length, input int seed);
    logic [8:0] chars [$];
    logic [35:0] word;
    chars.push_back({1'b1, 8'hFB});
    repeat (6) chars.push_back({1'b0, 8'h55});
    chars.push_back({1'b0, 8'hD5});
    for (int i = 0; i < length; i++)
      chars.push_back({1'b0, 8'(seed * 31 + i * 7 + (i >> 3))});
    chars.push_back({1'b1, 8'hFD});
    while (chars.size() % 4 != 0 || chars.size() < 8 + length + 12)
      chars.push_back({1'b1, 8'h07});
    for (int k = 0; k < chars.size() / 4; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        word[32 + lane] = chars[4 * k + lane][8];
        word[8 * lane +: 8] = chars[4 * k + lane][7:0];
      end
      line_queue[p].push_back(word);
    end
  endtask

  // reporting
  int failures = 0;
  int test_errors = 0;

  function automatic void fail(string message);
    $display("  %0t ps: %s", $time, message);
    test_errors++;
  endfunction

  function automatic void verdict(string name);
    if (test_errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
      failures++;
    end
    test_errors = 0;
  endfunction

  // axi master, inputs change at the falling axi edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done,
                           input int limit = 400);
    done = 1'b0;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int n = 0; n < limit; n++) begin
      @(negedge axi_clk);
      if (s_axi_awready && s_axi_wready) begin
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        done = 1'b1;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (done) begin
      done = 1'b0;
      for (int n = 0; n < limit; n++) begin
        if (s_axi_bvalid) begin
          done = 1'b1;
          break;
        end
        @(negedge axi_clk);
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done,
                          input int limit = 400);
    done = 1'b0;
    data = 32'hxxxxxxxx;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < limit; n++) begin
      @(negedge axi_clk);
      if (s_axi_arready) begin
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        done = 1'b1;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    if (done) begin
      done = 1'b0;
      for (int n = 0; n < limit; n++) begin
        if (s_axi_rvalid) begin
          data = s_axi_rdata;
          done = 1'b1;
          break;
        end
        @(negedge axi_clk);
      end
    end
  endtask

  task automatic read_expect(input string name, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit done;
    axi_read(address, data, done);
    if (!done)
      fail($sformatf("%s: read of %03x did not complete", name, address));
    else if (data !== value)
      fail($sformatf("%s: read of %03x gave %08x, expected %08x", name, address, data, value));
  endtask

  // transfers accepted while core_rst_n is low, sampled 1 ns before each axi rising edge
  bit watch_core_reset = 1'b0;
  int accepted_in_reset = 0;

  initial begin
    forever begin
      @(posedge axi_clk);
      #(AXI_PERIOD - 1.0);
      if (watch_core_reset && !core_rst_n
          && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)
              || (s_axi_arvalid && s_axi_arready)))
        accepted_in_reset++;
    end
  end

  // the register write signals toward core_clk change only at rising edges of the slave's clock
  realtime axi_edge = -1.0;
  int      write_glitches = 0;

  always @(posedge dut.u_axi.clock)
    axi_edge = $realtime;

  always @(dut.u_axi.reg_write or dut.u_axi.reg_write_data or dut.u_axi.reg_write_strobe
           or dut.u_axi.reg_write_address) begin
    if ($realtime > 0.0 && $realtime != axi_edge) begin
      write_glitches++;
      $display("  %0t ps: reg_write signals change between axi_clk edges", $time);
    end
  end

  // core reset window, from a core_rst_n fall to the second core_clk edge after its rise
  bit      core_reset_window = 1'b0;
  int      release_edges = 0;
  realtime core_release = -1.0;

  always @(negedge core_rst_n) begin
    core_reset_window = 1'b1;
    release_edges = 0;
    core_release = -1.0;
  end

  always @(posedge core_clk) begin
    if (core_reset_window && core_rst_n) begin
      release_edges++;
      if (release_edges == 2) begin
        core_reset_window = 1'b0;
        core_release = $realtime;
      end
    end
  end

  // handshakes inside the window, sampled 0.5 ns before each axi rising edge
  event    before_axi_edge;
  bit      watch_reset_window = 1'b0;
  int      accepted_in_window = 0;

  initial begin
    @(posedge axi_clk);
    forever begin
      string taken;
      #(AXI_PERIOD - 0.5);
      -> before_axi_edge;
      taken = "";
      if (watch_reset_window && core_reset_window) begin
        if (s_axi_awvalid && s_axi_awready)
          taken = {taken, " aw"};
        if (s_axi_wvalid && s_axi_wready)
          taken = {taken, " w"};
        if (s_axi_arvalid && s_axi_arready)
          taken = {taken, " ar"};
      end
      @(posedge axi_clk);
      if (taken != "") begin
        accepted_in_window++;
        $display("  %0t ps:%s accepted inside the core reset window", $time, taken);
      end
    end
  end

  task automatic close_reset_window();
    wait (!core_reset_window);
    @(posedge axi_clk);
    #1;
    watch_reset_window = 1'b0;
  endtask

  // held accesses: valids rise at the call and stay until an edge takes them. readies are
  // sampled just before each edge because a core reset may drop them between edges.
  realtime taken_at = -1.0;

  task automatic write_held(input logic [11:0] address, input logic [31:0] data,
                            output realtime accepted, output realtime responded,
                            input int limit = 40);
    bit taken = 1'b0;
    accepted = -1.0;
    responded = -1.0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int n = 0; n < limit && !taken; n++) begin
      @(before_axi_edge);
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      taken = s_axi_awready && s_axi_wready;
      @(posedge axi_clk);
    end
    if (taken) begin
      accepted = $realtime;
      taken_at = accepted;
      @(negedge axi_clk);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    for (int n = 0; n < limit && taken && responded < 0.0; n++) begin
      @(before_axi_edge);
      if (s_axi_bvalid) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write response %b, expected OKAY", s_axi_bresp));
        @(posedge axi_clk);
        responded = $realtime;
      end else begin
        @(posedge axi_clk);
      end
    end
  endtask

  task automatic read_held(input logic [11:0] address, output realtime accepted,
                           output realtime returned, output logic [31:0] data,
                           input int limit = 40);
    bit taken = 1'b0;
    accepted = -1.0;
    returned = -1.0;
    data = 32'hxxxxxxxx;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < limit && !taken; n++) begin
      @(before_axi_edge);
      taken = s_axi_arready;
      @(posedge axi_clk);
    end
    if (taken) begin
      accepted = $realtime;
      taken_at = accepted;
      @(negedge axi_clk);
    end
    s_axi_arvalid = 1'b0;

    for (int n = 0; n < limit && taken && returned < 0.0; n++) begin
      @(before_axi_edge);
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("read response %b, expected OKAY", s_axi_rresp));
        @(posedge axi_clk);
        returned = $realtime;
      end else begin
        @(posedge axi_clk);
      end
    end
  endtask

  task automatic set_scratch(input string name, input logic [31:0] value);
    bit done;
    axi_write(12'h00C, value, done);
    if (!done)
      fail($sformatf("%s: write of %08x to SCRATCH did not complete", name, value));
    read_expect(name, 12'h00C, value);
  endtask

  task automatic window_checks(input string name, input realtime accepted);
    if (accepted_in_window > 0)
      fail($sformatf("%s: %0d axi edges took a transfer between the core_rst_n fall and the synchronized release",
                     name, accepted_in_window));
    if (accepted < 0.0)
      fail($sformatf("%s: access not accepted", name));
    else if (accepted <= core_release)
      fail($sformatf("%s: accepted at %0t ps, synchronized release at %0t ps", name, accepted,
                     core_release));
  endtask

  // port 0: a descriptor store decided at the edge before rx_rst_n0 falls completes at the next
  // edge, into the entry at the fifo's write index
  task automatic test_store_reset();
    bit           found = 1'b0;
    logic [2:0]   index;
    logic [154:0] expected;
    logic [154:0] earlier;
    logic [154:0] after;

    for (int f = 0; f < 3; f++)
      send_express(0, 60 + 4 * f, 1 + f);
    for (int n = 0; n < 600 && !found; n++) begin
      wait_rx(0);
      #1;
      if (dut.g_port[0].u_rx.u_express.store_pending === 1'b1)
        found = 1'b1;
    end
    if (!found) begin
      fail("no descriptor store became pending on port 0");
    end else begin
      index = dut.g_port[0].u_rx.u_express.u_fifo.write_index;
      expected = dut.g_port[0].u_rx.u_express.entry;
      earlier = dut.g_port[0].u_rx.u_express.u_fifo.storage[index];
      if (earlier === expected)
        fail("entry already holds the descriptor before the store");
      rx_rst_n0 = 1'b0;
      wait_rx(0);
      #1;
      after = dut.g_port[0].u_rx.u_express.u_fifo.storage[index];
      if (after !== expected)
        fail($sformatf("entry %0d after the edge %039x, expected the decided descriptor %039x",
                       index, after, expected));
    end
    rx_rst_n0 = 1'b0;
    repeat (20)
      wait_rx(0);
    rx_rst_n0 = 1'b1;
    verdict("store_before_port_reset");
  endtask

  // port 1: a write whose address registers point at a published, unread word is refused by
  // the sram, and the writes after it still land
  task automatic test_write_guard();
    bit          found = 1'b0;
    logic [9:0]  published;
    logic [9:0]  read;
    logic [8:0]  target;
    logic [8:0]  address;
    logic [31:0] data;
    logic [31:0] earlier;
    int          checked = 0;

    out_ready = 1'b0;
    send_express(1, 240, 7);
    send_express(1, 240, 9);
    for (int n = 0; n < 400 && !found; n++) begin
      wait_rx(1);
      #1;
      published = dut.g_port[1].u_rx.u_express.publish_pointer;
      read = dut.g_port[1].u_rx.u_express.read_pointer;
      target = 9'(published - 10'd1);
      if (dut.g_port[1].u_sram_e.write_enable === 1'b1 && published - read >= 10'd8
          && published - read < 10'd512
          && dut.g_port[1].u_sram_e.u_macro.memory[target] !== dut.g_port[1].u_sram_e.write_data)
        found = 1'b1;
    end
    if (!found) begin
      fail("no write on port 1 with enough published words");
    end else begin
      earlier = dut.g_port[1].u_sram_e.u_macro.memory[target];
      // the request stays, the address registers take a published word until the next edge
      $assertoff(0, dut);
      force dut.g_port[1].u_rx.u_express.write_address = target;
      #(RX_PERIOD - 2.0);
      release dut.g_port[1].u_rx.u_express.write_address;
      wait_rx(1);
      #1;
      $asserton(0, dut);
      if (dut.g_port[1].u_sram_e.u_macro.memory[target] !== earlier)
        fail($sformatf("sram word %03x, published and unread, written from %08x to %08x", target,
                       earlier, dut.g_port[1].u_sram_e.u_macro.memory[target]));
      // later writes of the frame land
      for (int n = 0; n < 40 && checked < 4; n++) begin
        if (dut.g_port[1].u_sram_e.write_enable === 1'b1) begin
          address = dut.g_port[1].u_sram_e.write_address;
          data = dut.g_port[1].u_sram_e.write_data;
          wait_rx(1);
          #1;
          if (dut.g_port[1].u_sram_e.u_macro.memory[address] !== data)
            fail($sformatf("legitimate write of %08x to %03x not taken", data, address));
          checked++;
        end else begin
          wait_rx(1);
          #1;
        end
      end
      if (checked == 0)
        fail("no legitimate write after the refused one");
    end
    out_ready = 1'b1;
    repeat (300)
      wait_rx(1);
    verdict("sram_write_guard");
  endtask

  // no axi transfer while core_rst_n is low; accesses made during it complete after it
  task automatic test_core_reset_access();
    logic [31:0] scratch;
    logic [31:0] count;
    logic [31:0] id;
    bit          write_done;
    bit          scratch_done;
    bit          count_done;
    bit          id_done;
    bit          done;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    watch_core_reset = 1'b1;
    accepted_in_reset = 0;
    repeat (5)
      @(negedge axi_clk);
    fork
      axi_write(12'h00C, 32'h5555AAAA, write_done);
      begin
        axi_read(12'h00C, scratch, scratch_done);
        axi_read(12'h100, count, count_done);
        axi_read(12'h000, id, id_done);
      end
      begin
        repeat (150)
          @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    watch_core_reset = 1'b0;
    if (accepted_in_reset > 0)
      fail($sformatf("%0d axi transfers accepted while core_rst_n was low", accepted_in_reset));
    if (!write_done)
      fail("write of SCRATCH did not complete");
    if (!scratch_done || !count_done || !id_done)
      fail("a read made during the core reset did not complete");
    if (scratch_done && scratch !== 32'h0 && scratch !== 32'h5555AAAA)
      fail($sformatf("SCRATCH read during the reset gave %08x", scratch));
    if (count_done && count !== 32'h0)
      fail($sformatf("COUNT[0][0] read during the reset gave %08x", count));
    if (id_done && id !== ID_VALUE)
      fail($sformatf("ID read during the reset gave %08x", id));
    read_expect("after core reset", 12'h00C, 32'h5555AAAA);
    read_expect("after core reset", 12'h000, ID_VALUE);
    verdict("axi_during_core_reset");

    // an access that starts in the first cycle after core_rst_n rises
    @(negedge axi_clk);
    core_rst_n = 1'b0;
    repeat (20)
      @(negedge axi_clk);
    core_rst_n = 1'b1;
    fork
      begin
        s_axi_awaddr = 12'h00C;
        s_axi_wdata = 32'hA5A50F0F;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        write_done = 1'b0;
        for (int n = 0; n < 40 && !write_done; n++) begin
          @(negedge axi_clk);
          if (s_axi_awready && s_axi_wready)
            write_done = 1'b1;
        end
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      begin
        s_axi_araddr = 12'h000;
        s_axi_arvalid = 1'b1;
        id_done = 1'b0;
        for (int n = 0; n < 40 && !id_done; n++) begin
          @(negedge axi_clk);
          if (s_axi_arready)
            id_done = 1'b1;
        end
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        done = 1'b0;
        for (int n = 0; n < 10 && !done; n++) begin
          if (s_axi_rvalid) begin
            done = 1'b1;
            id = s_axi_rdata;
          end else begin
            @(negedge axi_clk);
          end
        end
        id_done = id_done && done;
      end
    join
    if (!write_done)
      fail("write started in the first cycle after the core reset not accepted");
    if (!id_done)
      fail("read started in the first cycle after the core reset did not complete");
    else if (id !== ID_VALUE)
      fail($sformatf("ID read after the core reset gave %08x", id));
    repeat (4)
      @(negedge axi_clk);
    read_expect("first cycle after core reset", 12'h00C, 32'hA5A50F0F);
    verdict("axi_first_cycle_after_core_reset");
  endtask

  // axi_rst_n falls 1 ns earlier the third core edge after a write's accept edge: SCRATCH
  // holds the old or the new value whole, and the write signals change only at axi edges
  task automatic test_axi_reset_write();
    bit          done;
    logic [31:0] data;
    realtime     accept;

    axi_write(12'h00C, 32'hCAFEBABE, done);
    if (!done)
      fail("write of CAFEBABE did not complete");
    read_expect("earlier axi reset", 12'h00C, 32'hCAFEBABE);
    write_glitches = 0;

    @(negedge axi_clk);
    s_axi_awaddr = 12'h00C;
    s_axi_wdata = 32'h12345678;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    done = 1'b0;
    for (int n = 0; n < 40 && !done; n++) begin
      @(negedge axi_clk);
      done = s_axi_awready && s_axi_wready;
    end
    if (!done) begin
      fail("write of 12345678 not accepted");
    end else begin
      @(posedge axi_clk);
      accept = $realtime;
      fork
        begin
          @(negedge axi_clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        begin
          #(3 * CORE_PERIOD - 1.0);
          axi_rst_n = 1'b0;
        end
      join
      repeat (10)
        @(negedge axi_clk);
      axi_rst_n = 1'b1;
      repeat (4)
        @(negedge axi_clk);
      axi_read(12'h00C, data, done);
      if (!done)
        fail("read of SCRATCH after the axi reset did not complete");
      else if (data !== 32'hCAFEBABE && data !== 32'h12345678)
        fail($sformatf("SCRATCH after a write met by an axi reset reads %08x", data));
      else
        $display("  SCRATCH reads %08x (write accepted at %0t ps)", data, accept);
    end
    if (write_glitches > 0)
      fail($sformatf("%0d changes of the reg_write signals between axi_clk edges", write_glitches));
    verdict("axi_reset_during_write");
  endtask

  // a write of SCRATCH raised after axi edge E0 and core_rst_n low for 20 core cycles from the
  // given time after E0; with check_ready the readies must be up 2 ns after E1
  task automatic core_reset_write(input string name, input realtime fall, input bit check_ready);
    realtime accepted;
    realtime responded;

    set_scratch(name, 32'hA5000070);
    accepted_in_window = 0;
    watch_reset_window = 1'b1;
    @(posedge axi_clk);
    fork
      begin
        @(negedge axi_clk);
        write_held(12'h00C, 32'h5A000070, accepted, responded);
      end
      begin
        if (check_ready) begin
          #(AXI_PERIOD + 2.0);
          if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
            fail($sformatf("%s: awready %b wready %b after E1, expected both 1", name,
                           s_axi_awready, s_axi_wready));
          #(fall - AXI_PERIOD - 2.0);
        end else begin
          #(fall);
        end
        core_rst_n = 1'b0;
        #(20 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
    join
    close_reset_window();

    window_checks(name, accepted);
    if (accepted >= 0.0 && responded < 0.0)
      fail($sformatf("%s: no write response", name));
    read_expect(name, 12'h00C, 32'h5A000070);
  endtask

  // case 1: aw and w seen at E1, readies up, core_rst_n falls one or two core cycles later
  task automatic test_core_reset_ready_up();
    core_reset_write("fall at E1+4 ns", AXI_PERIOD + 4.0, 1'b1);
    core_reset_write("fall at E1+12 ns", AXI_PERIOD + 12.0, 1'b1);
    verdict("core_reset_ready_up");
  endtask

  // case 2: core_rst_n falls in the core cycle before E1, after the valids rose
  task automatic test_core_reset_valids_first();
    core_reset_write("fall at E1-4 ns", AXI_PERIOD - 4.0, 1'b0);
    verdict("core_reset_valids_first");
  endtask

  // case 3: a read raised after E0 with core_rst_n falling in the core cycle before E1
  task automatic test_core_reset_read();
    realtime     accepted;
    realtime     returned;
    logic [31:0] data;

    set_scratch("read in core reset", 32'h3C3C0011);
    accepted_in_window = 0;
    watch_reset_window = 1'b1;
    @(posedge axi_clk);
    fork
      begin
        @(negedge axi_clk);
        read_held(12'h00C, accepted, returned, data);
      end
      begin
        #2.0;
        if (s_axi_arready !== 1'b1)
          fail($sformatf("arready %b while idle before the read", s_axi_arready));
        #(AXI_PERIOD - 6.0);
        core_rst_n = 1'b0;
        #(20 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
    join
    close_reset_window();

    window_checks("read in core reset", accepted);
    if (accepted >= 0.0 && returned < 0.0)
      fail("read of SCRATCH did not complete");
    else if (returned >= 0.0 && data !== 32'h0)
      fail($sformatf("read of SCRATCH gave %08x, expected 0 after the core reset", data));
    verdict("core_reset_read");
  endtask

  // axi_rst_n low for six axi cycles and released 4 ns after an edge, so the slave's own
  // reset ends at the second edge after the rise; returns that edge
  task automatic pulse_axi_reset(output realtime second_edge);
    @(posedge axi_clk);
    #4.0;
    axi_rst_n = 1'b0;
    repeat (6)
      @(posedge axi_clk);
    #4.0;
    axi_rst_n = 1'b1;
    repeat (2)
      @(posedge axi_clk);
    second_edge = $realtime;
  endtask

  // valids raised after the second edge after axi_rst_n rises (R2): the readies are up after
  // R3, so a write and a read are each taken at R4
  task automatic test_first_access_after_axi_reset();
    realtime     second_edge;
    realtime     accepted;
    realtime     responded;
    realtime     returned;
    logic [31:0] data;

    set_scratch("first write after axi reset", 32'h11112222);
    pulse_axi_reset(second_edge);
    fork
      begin
        @(negedge axi_clk);
        write_held(12'h00C, 32'h0F1E2D3C, accepted, responded);
      end
      begin
        @(posedge axi_clk);
        #2.0;
        if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
          fail($sformatf("awready %b wready %b right after R3, expected both 1", s_axi_awready,
                         s_axi_wready));
      end
    join
    if (accepted < 0.0)
      fail("write after the axi reset not accepted");
    else if (accepted != second_edge + 2 * AXI_PERIOD)
      fail($sformatf("write accepted %0.0f ns after R2, expected 32 ns (R4)",
                     accepted - second_edge));
    if (accepted >= 0.0 && responded < 0.0)
      fail("no response to the write after the axi reset");
    read_expect("first write after axi reset", 12'h00C, 32'h0F1E2D3C);
    verdict("first_write_after_axi_reset");

    pulse_axi_reset(second_edge);
    fork
      begin
        @(negedge axi_clk);
        read_held(12'h000, accepted, returned, data);
      end
      begin
        @(posedge axi_clk);
        #2.0;
        if (s_axi_arready !== 1'b1)
          fail($sformatf("arready %b right after R3, expected 1", s_axi_arready));
      end
    join
    if (accepted < 0.0)
      fail("read after the axi reset not accepted");
    else if (accepted != second_edge + 2 * AXI_PERIOD)
      fail($sformatf("read accepted %0.0f ns after R2, expected 32 ns (R4)", accepted - second_edge));
    if (accepted >= 0.0 && returned < 0.0)
      fail("read after the axi reset did not complete");
    else if (returned >= 0.0 && data !== ID_VALUE)
      fail($sformatf("ID read after the axi reset gave %08x", data));
    verdict("first_read_after_axi_reset");
  endtask

  // core_rst_n falls the given time after the edge A that accepts an access
  task automatic reset_after_accept(input bit write, input realtime delay, output realtime accepted,
                                    output realtime finished, output logic [31:0] data);
    bit master_done = 1'b0;

    taken_at = -1.0;
    accepted_in_window = 0;
    watch_reset_window = 1'b1;
    fork
      begin
        @(negedge axi_clk);
        if (write)
          write_held(12'h00C, 32'h5A000070, accepted, finished);
        else
          read_held(12'h00C, accepted, finished, data);
        master_done = 1'b1;
      end
      begin
        wait (taken_at >= 0.0 || master_done);
        if (taken_at >= 0.0) begin
          #(delay);
          core_rst_n = 1'b0;
          #(20 * CORE_PERIOD);
          core_rst_n = 1'b1;
        end
      end
    join
    if (taken_at >= 0.0)
      close_reset_window();
    watch_reset_window = 1'b0;
    if (accepted_in_window > 0)
      fail($sformatf("%0d axi edges took a transfer between the core_rst_n fall and the synchronized release",
                     accepted_in_window));
  endtask

  // a write taken at A lands after the release when core_rst_n falls before A+16 ns and is
  // lost after it; a read taken at A returns the value after the reset, once released
  task automatic test_core_reset_after_accept();
    realtime     accepted;
    realtime     finished;
    logic [31:0] data;
    realtime     delays [3] = '{4.0, 12.0, 20.0};
    string       name;

    foreach (delays[i]) begin
      name = $sformatf("write, fall at A+%0.0f ns", delays[i]);
      set_scratch(name, 32'hA5000070);
      reset_after_accept(1'b1, delays[i], accepted, finished, data);
      if (accepted < 0.0)
        fail($sformatf("%s: write not accepted", name));
      else if (finished < 0.0)
        fail($sformatf("%s: no write response", name));
      read_expect(name, 12'h00C, (delays[i] < AXI_PERIOD) ? 32'h5A000070 : 32'h0);
    end

    foreach (delays[i]) begin
      if (delays[i] >= AXI_PERIOD)
        continue;
      name = $sformatf("read, fall at A+%0.0f ns", delays[i]);
      set_scratch(name, 32'h3C3C0011);
      reset_after_accept(1'b0, delays[i], accepted, finished, data);
      if (accepted < 0.0)
        fail($sformatf("%s: read not accepted", name));
      else if (finished < 0.0)
        fail($sformatf("%s: read did not complete", name));
      else if (finished <= core_release)
        fail($sformatf("%s: read data returned at %0t ps, synchronized release at %0t ps", name,
                       finished, core_release));
      else if (data !== 32'h0)
        fail($sformatf("%s: read of SCRATCH gave %08x, expected 0 after the core reset", name, data));
    end
    verdict("core_reset_after_write_accept");
  endtask

  // a read response held by rready low: a second read presented meanwhile waits, and the held
  // response keeps its data until it transfers
  task automatic test_read_response_held();
    logic [31:0] value = 32'h6C3A91E5;
    logic [31:0] data;
    bit          taken = 1'b0;
    bit          held = 1'b0;
    bit          returned = 1'b0;

    set_scratch("read response held", value);

    // first read, rready low
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    s_axi_araddr = 12'h00C;
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < 40 && !taken; n++) begin
      @(before_axi_edge);
      taken = s_axi_arready;
      @(posedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    if (!taken)
      fail("read of SCRATCH not accepted");

    for (int n = 0; n < 40 && taken && !held; n++) begin
      @(before_axi_edge);
      held = s_axi_rvalid;
      if (held && s_axi_rdata !== value)
        fail($sformatf("read of SCRATCH presented %08x, expected %08x", s_axi_rdata, value));
      @(posedge axi_clk);
    end
    if (taken && !held)
      fail("no read response for SCRATCH");

    // second read of ID while the response is held
    if (held) begin
      @(negedge axi_clk);
      s_axi_araddr = 12'h000;
      s_axi_arvalid = 1'b1;
      for (int n = 1; n <= 6; n++) begin
        @(before_axi_edge);
        if (s_axi_rvalid !== 1'b1)
          fail($sformatf("hold edge %0d: rvalid %b with rready low, expected 1", n, s_axi_rvalid));
        if (s_axi_rdata !== value)
          fail($sformatf("hold edge %0d: rdata %08x with rready low, expected %08x", n, s_axi_rdata,
                         value));
        if (s_axi_arready !== 1'b0)
          fail($sformatf("hold edge %0d: arready %b with a response held, second read taken", n,
                         s_axi_arready));
        @(posedge axi_clk);
      end

      // rready up: the held response transfers, then the second read is taken
      @(negedge axi_clk);
      s_axi_rready = 1'b1;
      @(before_axi_edge);
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== value)
        fail($sformatf("transfer edge: rvalid %b rdata %08x, expected 1 and %08x", s_axi_rvalid,
                       s_axi_rdata, value));
      taken = s_axi_arready;
      @(posedge axi_clk);
      for (int n = 0; n < 40 && !taken; n++) begin
        @(before_axi_edge);
        taken = s_axi_arready;
        @(posedge axi_clk);
      end
      @(negedge axi_clk);
      s_axi_arvalid = 1'b0;
      if (!taken)
        fail("read of ID not accepted after the held response transferred");

      for (int n = 0; n < 40 && taken && !returned; n++) begin
        @(before_axi_edge);
        if (s_axi_rvalid) begin
          returned = 1'b1;
          data = s_axi_rdata;
        end
        @(posedge axi_clk);
      end
      if (taken && !returned)
        fail("no read response for ID");
      else if (returned && data !== ID_VALUE)
        fail($sformatf("read of ID gave %08x, expected %08x", data, ID_VALUE));
    end

    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    verdict("read_response_held");
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    out_ready = 1'b1;
    desc_ready = 1'b1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    rx_rst_n2 = 1'b0;
    rx_rst_n3 = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    repeat (16)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4)
      @(negedge core_clk);
    rx_rst_n0 = 1'b1;
    rx_rst_n1 = 1'b1;
    rx_rst_n2 = 1'b1;
    rx_rst_n3 = 1'b1;
    repeat (200)
      wait_rx(0);

    test_store_reset();
    test_write_guard();
    test_core_reset_access();
    test_axi_reset_write();
    test_core_reset_ready_up();
    test_core_reset_valids_first();
    test_core_reset_read();
    test_first_access_after_axi_reset();
    test_core_reset_after_accept();
    test_read_response_held();

    if (failures == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL (%0d tests)", failures);
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("watchdog: directed tests not finished");
    $display("DIRECTED FAIL");
    $finish;
  end

endmodule
