module hop_port_gated_bank #(
  parameter int WIDTH = 1088,
  parameter int GATES = 4
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICE = (WIDTH + GATES - 1) / GATES;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int LOW = gate * SLICE;
    localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

    logic            gated_clk;
    logic [HIGH:LOW] bank;

    hop_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bank;
  end

endmodule
