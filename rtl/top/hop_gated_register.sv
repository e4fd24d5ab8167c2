module hop_gated_register #(
  parameter int WIDTH = 1235,
  parameter int GATE_LIMIT = 300
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int GATES = (WIDTH + GATE_LIMIT - 1) / GATE_LIMIT;
  localparam int SLICE = (WIDTH + GATES - 1) / GATES;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_slice
    localparam int LOW = gate * SLICE;
    localparam int HIGH = (LOW + SLICE < WIDTH) ? LOW + SLICE - 1 : WIDTH - 1;

    logic              gated_clk;
    logic [HIGH:LOW]   data;

    hop_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= data_in[HIGH:LOW];
    end

    assign data_out[HIGH:LOW] = data;
  end

endmodule
