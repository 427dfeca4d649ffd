module counter_step (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_enable,
  input  logic            desc_valid,
  input  logic            desc_ready,
  input  logic [1:0]      desc_port,
  input  logic            desc_class,
  input  logic [3:0]      desc_status,
  input  logic [3:0][4:0] event_pulse,
  input  logic [3:0]      running,
  input  logic [3:0]      flushed,
  input  logic            reg_write,
  input  logic [11:0]     reg_write_address,
  input  logic [31:0]     reg_write_data,
  input  logic [3:0]      reg_write_strobe,
  input  logic [11:0]     reg_read_address,
  output logic [31:0]     reg_read_data
);

  core_regs u_regs (.*);

  logic started = 1'b0;

  always_ff @(posedge clock)
    started <= 1'b1;

  // the fault task starts from any state, because no short trace from reset reaches 2^24
`ifndef ANY_START
  always @(*) begin
    if (!started)
      assume (!reset_n);
  end
`endif

  // from any value a counter steps by exactly its increment, or clears
  for (genvar port = 0; port < 4; port++) begin : g_port
    for (genvar index = 0; index < 14; index++) begin : g_counter
      logic [31:0] previous;
      logic        stepped;
      logic        cleared;
      logic        known = 1'b0;

      always_ff @(posedge clock) begin
        previous <= u_regs.port_counters[port].counter[index].count;
        stepped <= u_regs.increment[port][index];
        cleared <= u_regs.clear_port[port];
        known <= reset_n;
      end

      always @(posedge clock) begin
        if (known && reset_n)
          assert (u_regs.port_counters[port].counter[index].count
                  == (cleared ? 32'd0 : previous + {31'd0, stepped}));
      end
    end
  end

endmodule
