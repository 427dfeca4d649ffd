// the formal models load a gated register through an enable, which is what the latch-based gate
// gives when its enable settles before the clock edge (the gating check)
module gated_register #(
  parameter int WIDTH = 8,
  parameter bit RESET = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  if (RESET) begin : g_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        value <= '0;
      else if (enable || test_enable)
        value <= data;
    end
  end else begin : g_plain
    always_ff @(posedge clock) begin
      if (enable || test_enable)
        value <= data;
    end
  end

endmodule
