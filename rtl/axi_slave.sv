module axi_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_ready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        reg_write,
  output logic [11:0] reg_write_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  output logic [11:0] reg_read_address,
  input  logic [31:0] reg_read_data
);

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // core side out of reset. core_ready clears it at once, so the readies and
  // accept terms drop with the core reset's assertion, and it rises at the
  // first axi_clk edge after the synchronized release. the axi reset leaves it
  // alone, so the first access after an axi reset is taken at full speed.
  logic core_up;

  always_ff @(posedge clock or negedge core_ready) begin
    if (!core_ready)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

  // write channel
  logic write_ready;
  logic write_accept;
  logic write_stage;

  assign s_axi_awready = write_ready && core_up;
  assign s_axi_wready = write_ready && core_up;
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= core_up && !write_ready && !write_stage && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid;
      if (write_accept)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end
  end

  // The signals that core_regs samples on core_clk change only at axi_clk edges,
  // with a synchronous clear, so an axi reset ends a write whole or not at all.
  // An asynchronous clear would reach each scratch and counter flop at its own
  // moment against the core edge.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reg_write_address <= 12'd0;
      reg_write_data <= 32'd0;
      reg_write_strobe <= 4'd0;
    end else if (write_accept) begin
      reg_write_address <= s_axi_awaddr;
      reg_write_data <= s_axi_wdata;
      reg_write_strobe <= s_axi_wstrb;
    end
  end

  // the pulse starts one cycle after the accept. a read accepted in the same
  // cycle captures its data at the start of the pulse, before the core clock
  // edge that applies the write, so it returns the old value.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_stage <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      write_stage <= write_accept || (write_stage && !core_up);
      reg_write <= write_stage && core_up;
    end
  end

  // read channel
  logic read_ready;
  logic read_accept;
  logic read_capture;

  assign s_axi_arready = read_ready && core_up;
  assign read_accept = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      read_capture <= 1'b0;
      s_axi_rvalid <= 1'b0;
      reg_read_address <= 12'd0;
      s_axi_rdata <= 32'd0;
    end else begin
      read_ready <= core_up && !read_accept && !read_capture && !(s_axi_rvalid && !s_axi_rready);
      read_capture <= read_accept || (read_capture && !core_up);
      if (read_accept)
        reg_read_address <= s_axi_araddr;
      if (read_capture && core_up) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= reg_read_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
