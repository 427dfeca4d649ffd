module core_regs (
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

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CLEAR = 10'h002;
  localparam logic [9:0] WORD_SCRATCH = 10'h003;
  localparam logic [31:0] ID_VALUE = 32'h4D4D5201;
  localparam int COUNTERS = 14;

  // descriptor transfers, registered first because desc_ready arrives late
  logic       frame_fire;
  logic [1:0] frame_port;
  logic       frame_class;
  logic [2:0] frame_code;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_fire <= 1'b0;
      frame_port <= 2'd0;
      frame_class <= 1'b0;
      frame_code <= 3'd0;
    end else begin
      frame_fire <= desc_valid && desc_ready;
      frame_port <= desc_port;
      frame_class <= desc_class;
      frame_code <= desc_status[2:0];
    end
  end

  // status code to counter
  logic       frame_counted;
  logic [3:0] frame_index;

  always_comb begin
    frame_counted = 1'b1;
    frame_index = 4'd0;
    case (frame_code)
      3'd0: frame_index = frame_class ? 4'd0 : 4'd4;
      3'd1: frame_index = frame_class ? 4'd1 : 4'd5;
      3'd2: frame_index = frame_class ? 4'd2 : 4'd6;
      3'd3: frame_index = frame_class ? 4'd2 : 4'd6;
      3'd4: frame_index = frame_class ? 4'd2 : 4'd6;
      3'd5: frame_index = frame_class ? 4'd3 : 4'd7;
      3'd6: frame_index = 4'd8;
      default: frame_counted = 1'b0;
    endcase
  end

  logic [3:0][COUNTERS-1:0] increment;

  for (genvar port = 0; port < 4; port++) begin : g_increment
    for (genvar index = 0; index < 9; index++) begin : g_frame
      assign increment[port][index] = frame_fire && frame_counted && (frame_port == 2'(port)) && (frame_index == 4'(index));
    end
    for (genvar event_type = 0; event_type < 5; event_type++) begin : g_event
      assign increment[port][9 + event_type] = event_pulse[port][event_type];
    end
  end

  // register writes, taken on the first core cycle of the pulse
  logic       write_seen;
  logic       write_now;
  logic [9:0] write_word;
  logic [3:0] clear_select;
  logic       scratch_select;
  logic [3:0] clear_port;

  // address and data hold from one accept to the next, at least three axi
  // cycles, so the decode is registered here and the axi-to-core path ends at
  // these flops instead of at every counter
  assign write_word = reg_write_address[11:2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
      clear_select <= 4'd0;
      scratch_select <= 1'b0;
    end else begin
      write_seen <= reg_write;
      clear_select <= ((write_word == WORD_CLEAR) && reg_write_strobe[0]) ? reg_write_data[3:0] : 4'd0;
      scratch_select <= (write_word == WORD_SCRATCH);
    end
  end

  assign write_now = reg_write && !write_seen;
  assign clear_port = write_now ? clear_select : 4'd0;

  logic [31:0] scratch;

  for (genvar lane = 0; lane < 4; lane++) begin : scratch_lane
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        scratch[8 * lane +: 8] <= 8'd0;
      else if (write_now && scratch_select && reg_write_strobe[lane])
        scratch[8 * lane +: 8] <= reg_write_data[8 * lane +: 8];
    end
  end

  // counters, a clear wins over an increment in the same cycle. a bit toggles
  // when the bits below it are all ones, found in groups of four from the
  // count alone, so the increment enters only at the last gate
  logic [31:0] count_value [0:3][0:COUNTERS-1];

  for (genvar port = 0; port < 4; port++) begin : port_counters
    for (genvar index = 0; index < COUNTERS; index++) begin : counter
      wire  [31:0] count;
      logic [31:0] ones_below;
      logic [8:0]  groups_below;

      assign groups_below[0] = 1'b1;
      for (genvar group = 0; group < 8; group++) begin : ones
        assign groups_below[group + 1] = groups_below[group] && (&count[4 * group +: 4]);
        assign ones_below[4 * group] = groups_below[group];
        assign ones_below[4 * group + 1] = groups_below[group] && count[4 * group];
        assign ones_below[4 * group + 2] = groups_below[group] && (&count[4 * group +: 2]);
        assign ones_below[4 * group + 3] = groups_below[group] && (&count[4 * group +: 3]);
      end

      // the gate opens for an increment, and for a clear written to this port. clear_select
      // stands for the clear here, because write_now comes from reg_write on axi_clk.
      gated_register #(
        .WIDTH (32),
        .RESET (1'b1)
      ) u_count (
        .clock       (clock),
        .reset_n     (reset_n),
        .enable      (increment[port][index] || clear_select[port]),
        .test_enable (scan_enable),
        .data        (clear_port[port] ? 32'd0 : count ^ (ones_below & {32{increment[port][index]}})),
        .value       (count)
      );

      assign count_value[port][index] = count;
    end
  end

  // read. the counter of the addressed index is taken for every port into
  // registers on core_clk, and the port and the other words are selected
  // after them. the address is loaded at the axi accept edge and s_axi_rdata
  // one axi cycle later, so each half of the mux gets one core cycle. the
  // value read is the one just after the accept edge.
  logic [9:0]       read_word;
  logic [1:0]       read_port;
  logic [3:0]       read_index;
  logic             read_counters;
  logic [3:0][31:0] port_value;

  assign read_word = reg_read_address[11:2];
  assign read_port = reg_read_address[7:6];
  assign read_index = reg_read_address[5:2];
  assign read_counters = (reg_read_address[11:8] == 4'h1);

  for (genvar port = 0; port < 4; port++) begin : port_read
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        port_value[port] <= 32'd0;
      else if (read_index < 4'(COUNTERS))
        port_value[port] <= count_value[port][read_index];
      else
        port_value[port] <= 32'd0;
    end
  end

  always_comb begin
    reg_read_data = 32'd0;
    case (read_word)
      WORD_ID: reg_read_data = ID_VALUE;
      WORD_STATUS: reg_read_data = {24'd0, flushed, running};
      WORD_SCRATCH: reg_read_data = scratch;
      default: begin
        if (read_counters)
          reg_read_data = port_value[read_port];
      end
    endcase
  end

endmodule
