module hop_inject (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           ready,
  input  logic           inject_valid,
  input  logic [1:0]     inject_port,
  input  logic [1087:0]  inject_flit,
  output logic           taken,
  output logic [1:0]     taken_port,
  output logic [1234:0]  code
);

  // edge 1: input register
  logic          accept;
  logic          flit_valid;
  logic [1:0]    flit_port;
  logic [1087:0] flit;

  assign accept = inject_valid & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= accept;
    end
  end

  // the flit register loads every cycle, because its valid arrives at the
  // port too late to enable a clock gate
  always_ff @(posedge clk) begin
    flit_port <= inject_port;
    flit <= inject_flit;
  end

  // the crossbar grants from these, one edge ahead of the codeword
  assign taken = flit_valid;
  assign taken_port = flit_port;

  // edge 2: codeword with a zero wait
  logic [1234:0] encoded;

  hop_flit_encode u_encode (
    .flit        (flit),
    .wait_cycles (6'd0),
    .code        (encoded)
  );

  hop_gated_register #(
    .WIDTH (1235)
  ) u_code (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (flit_valid),
    .data_in  (encoded),
    .data_out (code)
  );

endmodule
