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

  // core side out of reset, seen at axi_clk edges. no transfer is accepted
  // while the registers behind the slave are in reset, and one accepted just
  // before a core reset waits for its release.
  logic core_up;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      core_up <= 1'b0;
    else
      core_up <= core_ready;
  end

  // write channel
  logic write_ready;
  logic write_accept;
  logic write_stage;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;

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
  logic read_accept;
  logic read_capture;

  assign read_accept = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_arready <= 1'b0;
      read_capture <= 1'b0;
      s_axi_rvalid <= 1'b0;
      reg_read_address <= 12'd0;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_arready <= core_up && !read_accept && !read_capture && !(s_axi_rvalid && !s_axi_rready);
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
