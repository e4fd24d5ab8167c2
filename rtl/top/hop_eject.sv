module hop_eject (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           in_next_valid,
  input  logic [1234:0]  in_code,
  output logic           eject_valid,
  output logic [1087:0]  eject_flit,
  output logic [4:0]     corrected,
  output logic           uncorrectable,
  output logic           ledger_valid,
  output logic [9:0]     ledger_stream,
  output logic [15:0]    ledger_slack
);

  hop_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_next_valid     (in_next_valid),
    .in_code           (in_code),
    .out_valid         (eject_valid),
    .out_flit          (eject_flit),
    .out_corrected     (corrected),
    .out_uncorrectable (uncorrectable)
  );

  // the eject register doubles as the ledger's request stage
  assign ledger_valid = eject_valid;
  assign ledger_stream = eject_flit[9:0];
  assign ledger_slack = eject_flit[57:42];

endmodule
