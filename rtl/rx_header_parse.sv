module rx_header_parse (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         update_valid,
  input  logic [2:0]   update_index,
  input  logic [31:0]  update_data,
  input  logic         update_shown,
  input  logic         skid_valid,
  input  logic [2:0]   skid_index,
  input  logic [31:0]  skid_data,
  input  logic [10:0]  length,
  output logic [127:0] vector,
  output logic         vlan_tagged
);

  // frame bytes 0 to 17 of the newest frame of the class
  logic [7:0] context_byte [0:17];
  logic [7:0] written [0:17];
  logic [7:0] context_next [0:17];
  logic [7:0] shown [0:17];

  // a word that lost the write port is taken from the skid one cycle after it
  // completed, as from the write register, so the closing frame's descriptor
  // sees it in time. It is the newer word when both update one slot.
  always_comb begin
    for (int index = 0; index < 18; index++) begin
      written[index] = context_byte[index];
      if (update_valid && (index / 4 == int'(update_index))) begin
        written[index] = update_data[8 * (index % 4) +: 8];
      end
      context_next[index] = written[index];
      if (skid_valid && (index / 4 == int'(skid_index))) begin
        context_next[index] = skid_data[8 * (index % 4) +: 8];
      end
    end
  end

  // each word of the bank loads only when the write register or the skid updates it
  for (genvar slot = 0; slot < 5; slot++) begin : g_word
    localparam int FIRST = 4 * slot;
    localparam int BYTES = (slot == 4) ? 2 : 4;

    logic [8 * BYTES - 1:0] word_next;
    logic [8 * BYTES - 1:0] word_value;

    for (genvar lane = 0; lane < BYTES; lane++) begin : g_lane
      assign word_next[8 * lane +: 8] = context_next[FIRST + lane];
      assign context_byte[FIRST + lane] = word_value[8 * lane +: 8];
    end

    gated_register #(
      .WIDTH (8 * BYTES)
    ) u_word (
      .clock       (clock),
      .reset_n     (1'b1),
      .enable      ((update_valid && (update_index == 3'(slot))) || (skid_valid && (skid_index == 3'(slot)))),
      .test_enable (scan_enable),
      .data        (word_next),
      .value       (word_value)
    );
  end

  // bytes the frame did not reach read 0; the word in the write register at the
  // store belongs to the closing frame only when it is that frame's last word
  always_comb begin
    for (int index = 0; index < 18; index++) begin
      shown[index] = (length <= 11'(index)) ? 8'd0 : (update_shown ? written[index] : context_byte[index]);
    end
  end

  assign vlan_tagged = (length > 11'd13) && (shown[12] == 8'h81) && (shown[13] == 8'h00);

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      vector[127 - 8 * index -: 8] = shown[index];
    end
    vector[31:24] = vlan_tagged ? shown[14] : 8'd0;
    vector[23:16] = vlan_tagged ? shown[15] : 8'd0;
    vector[15:8] = vlan_tagged ? shown[16] : shown[12];
    vector[7:0] = vlan_tagged ? shown[17] : shown[13];
  end

endmodule
