module rx_crc (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic [31:0] data,
  input  logic [3:0]  ctrl,
  input  logic [31:0] word,
  input  logic [2:0]  tail_offset,
  input  logic        tail_init,
  input  logic        tail_update_express,
  input  logic        tail_update_preempt,
  input  logic        tail_select_express,
  input  logic        tail_select_preempt,
  output logic        express_crc_match,
  output logic        express_mcrc_match,
  output logic        preempt_crc_match,
  output logic        preempt_mcrc_match
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // column of the crc-32 update matrix for one output bit, over {data, state}
  function automatic logic [63:0] update_mask(input int bytes, input logic [4:0] out_bit);
    logic [31:0] value;
    logic [31:0] data_in;
    logic [63:0] column;
    column = 64'd0;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      value = 32'd0;
      data_in = 32'd0;
      if (input_bit < 32) begin
        value = 32'd1 << input_bit;
      end else begin
        data_in = 32'd1 << (input_bit - 32);
      end
      for (int step = 0; step < bytes * 8; step++) begin
        value = {1'b0, value[31:1]} ^ ((value[0] ^ data_in[step]) ? POLYNOMIAL : 32'd0);
      end
      column[input_bit] = value[out_bit];
    end
    return column;
  endfunction

  logic [31:0] state_express;
  logic [31:0] state_preempt;
  logic [31:0] field;
  logic        field_short;
  logic        field_express;

  logic [2:0]  first_control;
  logic [2:0]  fold_bytes;
  logic [31:0] fold_data;
  logic [31:0] fold_state;
  logic [31:0] fold_result;
  logic [31:0] folded [1:4];
  logic [31:0] field_next;
  logic [63:0] pair;
  logic [31:0] difference;

  // first control lane of the new word ends the data
  always_comb begin
    first_control = 3'd4;
    for (int lane = 3; lane >= 0; lane--) begin
      if (ctrl[lane]) begin
        first_control = 3'(lane);
      end
    end
  end

  // bytes of the previous word that now lie before the last four
  assign fold_bytes = (first_control > tail_offset) ? (first_control - tail_offset) : 3'd0;
  assign fold_data = word >> (8 * tail_offset);
  assign fold_state[15:0] = tail_init ? 16'hFFFF : (tail_select_express ? state_express[15:0] : state_preempt[15:0]);
  assign fold_state[31:16] = tail_init ? 16'hFFFF : (tail_select_preempt ? state_preempt[31:16] : state_express[31:16]);

  for (genvar bytes = 1; bytes <= 4; bytes++) begin : g_fold
    for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_bit
      localparam logic [63:0] MASK = update_mask(bytes, 5'(out_bit));
      assign folded[bytes][out_bit] = ^({fold_data, fold_state} & MASK);
    end
  end

  always_comb begin
    case (fold_bytes)
      3'd1: fold_result = folded[1];
      3'd2: fold_result = folded[2];
      3'd3: fold_result = folded[3];
      3'd4: fold_result = folded[4];
      default: fold_result = fold_state;
    endcase
  end

  // running state of each class
  gated_register #(
    .WIDTH (32)
  ) u_state_express (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (tail_update_express),
    .test_enable (scan_enable),
    .data        (fold_result),
    .value       (state_express)
  );

  gated_register #(
    .WIDTH (32)
  ) u_state_preempt (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (tail_update_preempt),
    .test_enable (scan_enable),
    .data        (fold_result),
    .value       (state_preempt)
  );

  // crc field, the four bytes before the control character
  assign pair = {data, word};
  assign field_next = pair[8 * first_control[1:0] +: 32];

  always_ff @(posedge clock) begin
    field <= field_next;
    field_short <= (first_control < tail_offset);
    field_express <= tail_select_express;
  end

  // compare against the fcs and the mcrc pattern
  assign difference = field ^ ~(field_express ? state_express : state_preempt);

  // one result per class, so that each write control has its own start point
  always_ff @(posedge clock) begin
    express_crc_match <= field_express && !field_short && (difference == 32'h00000000);
    express_mcrc_match <= field_express && !field_short && (difference == 32'h0000FFFF);
    preempt_crc_match <= !field_express && !field_short && (difference == 32'h00000000);
    preempt_mcrc_match <= !field_express && !field_short && (difference == 32'h0000FFFF);
  end

endmodule
