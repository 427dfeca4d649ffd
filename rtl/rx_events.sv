module rx_events (
  input  logic        clock,
  input  logic        clear,
  input  logic [4:0]  event_pulse,
  output logic [19:0] event_gray
);

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int position = 2; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // counts hold through a reset and are read by the core like pointers
  always_ff @(posedge clock) begin
    for (int index = 0; index < 5; index++) begin
      if (clear) begin
        event_gray[4 * index +: 4] <= 4'd0;
      end else if (event_pulse[index]) begin
        event_gray[4 * index +: 4] <= gray_increment(event_gray[4 * index +: 4]);
      end
    end
  end

endmodule
