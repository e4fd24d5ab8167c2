module hop_port_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ready,
  input  logic          rx_valid,
  input  logic [1087:0] rx_flit,
  input  logic [31:0]   sched_count,
  input  logic          table_valid,
  input  logic          schedule_valid,
  input  logic [5:0]    place_wait,
  output logic          lookup_valid,
  output logic [9:0]    stream,
  output logic [31:0]   arrival,
  output logic [1234:0] code
);

  localparam logic [31:0] LATENCY = 32'd12;

  // rx
  logic          take;
  logic [1087:0] rx_flit_q;
  logic [31:0]   count_q;

  assign take = rx_valid && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    count_q <= sched_count;
  end

  hop_port_gated_bank #(.WIDTH(1088), .GATES(4)) u_rx (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       (rx_flit),
    .q       (rx_flit_q)
  );

  assign stream = rx_flit_q[9:0];

  // table: arrival term beside the flit
  logic [31:0]   arrival_next;
  logic [1087:0] table_flit;

  assign arrival_next = rx_flit_q[41:10] - count_q - LATENCY;

  hop_port_gated_bank #(.WIDTH(1120), .GATES(4)) u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lookup_valid),
    .d       ({arrival_next, rx_flit_q}),
    .q       ({arrival, table_flit})
  );

  // schedule
  logic [1087:0] schedule_flit;

  hop_port_gated_bank #(.WIDTH(1088), .GATES(4)) u_schedule (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_valid),
    .d       (table_flit),
    .q       (schedule_flit)
  );

  // trim
  logic [1087:0] trim_flit;

  hop_port_gated_bank #(.WIDTH(1088), .GATES(4)) u_trim (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (schedule_valid),
    .d       (schedule_flit),
    .q       (trim_flit)
  );

  // the wait is known only at the trim stage, so the codeword is formed there
  hop_flit_encode u_encode (
    .flit        (trim_flit),
    .wait_cycles (place_wait),
    .code        (code)
  );

endmodule
