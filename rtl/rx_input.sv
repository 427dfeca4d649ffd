module rx_input (
  input  logic        clock,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_ctrl,
  output logic [31:0] data,
  output logic [3:0]  ctrl
);

  always_ff @(posedge clock) begin
    data <= rx_data;
    ctrl <= rx_ctrl;
  end

endmodule
