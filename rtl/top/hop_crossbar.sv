module hop_crossbar (
  input  logic           clk,

  // core reset, and a copy one edge later for each output
  input  logic           rst_n,
  input  logic [4:0]     launch_rst_n,
  input  logic           scan_en,

  // partitions, two ways each: read stage valid and output code, launch
  // register codeword one edge later
  input  logic [1:0]     xm_next_valid,
  input  logic [5:0]     xm_next_dest,
  input  logic [2469:0]  xm_code,
  input  logic [1:0]     xp_next_valid,
  input  logic [5:0]     xp_next_dest,
  input  logic [2469:0]  xp_code,
  input  logic [1:0]     ym_next_valid,
  input  logic [5:0]     ym_next_dest,
  input  logic [2469:0]  ym_code,
  input  logic [1:0]     yp_next_valid,
  input  logic [5:0]     yp_next_dest,
  input  logic [2469:0]  yp_code,

  // inject unit: input register valid and link code, codeword one edge later
  input  logic           inject_next_valid,
  input  logic [1:0]     inject_next_port,
  input  logic [1234:0]  inject_code,

  // cross registers, one an output code, each with the valid of its next load
  output logic           xp_out_next_valid,
  output logic [1234:0]  xp_out_code,
  output logic           xm_out_next_valid,
  output logic [1234:0]  xm_out_code,
  output logic           yp_out_next_valid,
  output logic [1234:0]  yp_out_code,
  output logic           ym_out_next_valid,
  output logic [1234:0]  ym_out_code,
  output logic           eject_next_valid,
  output logic [1234:0]  eject_code,

  // losers of each output, 3 bits an output code
  output logic [14:0]    conflicts
);

  localparam int CODE_WIDTH = 1235;

  // requests of the next cycle, decoded a cycle ahead of the codewords
  // source order: xm way 0, xm way 1, xp way 0, xp way 1, ym way 0, ym way 1, yp way 0, yp way 1
  logic [7:0]  way_valid;
  logic [23:0] way_dest;
  logic [4:0]  target [8];
  logic [3:0]  inject_target;

  assign way_valid = {yp_next_valid, ym_next_valid, xp_next_valid, xm_next_valid};
  assign way_dest = {yp_next_dest, ym_next_dest, xp_next_dest, xm_next_dest};

  for (genvar source = 0; source < 8; source++) begin : g_target
    for (genvar output_code = 0; output_code < 5; output_code++) begin : g_code
      assign target[source][output_code] = way_valid[source] && (way_dest[3*source +: 3] == 3'(output_code));
    end
  end

  // the inject codeword register is cleared by the core reset one edge
  // before the partitions' launch registers, so its request is too
  for (genvar output_code = 0; output_code < 4; output_code++) begin : g_inject_target
    assign inject_target[output_code] = rst_n && inject_next_valid && (inject_next_port == 2'(output_code));
  end

  // X+: xm way 0, xm way 1, inject
  hop_crossbar_output #(
    .SOURCES    (3),
    .CODE_WIDTH (CODE_WIDTH)
  ) u_output_xp (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch_rst_n (launch_rst_n[0]),
    .scan_en      (scan_en),
    .next_request ({inject_target[0], target[1][0], target[0][0]}),
    .source_code  ({inject_code, xm_code}),
    .out_next_valid (xp_out_next_valid),
    .out_code     (xp_out_code),
    .conflicts    (conflicts[2:0])
  );

  // X-: xp way 0, xp way 1, inject
  hop_crossbar_output #(
    .SOURCES    (3),
    .CODE_WIDTH (CODE_WIDTH)
  ) u_output_xm (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch_rst_n (launch_rst_n[1]),
    .scan_en      (scan_en),
    .next_request ({inject_target[1], target[3][1], target[2][1]}),
    .source_code  ({inject_code, xp_code}),
    .out_next_valid (xm_out_next_valid),
    .out_code     (xm_out_code),
    .conflicts    (conflicts[5:3])
  );

  // Y+: xm, xp and ym ways, inject
  hop_crossbar_output #(
    .SOURCES    (7),
    .CODE_WIDTH (CODE_WIDTH),
    .APART      (7'b0110000)
  ) u_output_yp (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch_rst_n (launch_rst_n[2]),
    .scan_en      (scan_en),
    .next_request ({inject_target[2], target[5][2], target[4][2], target[3][2], target[2][2], target[1][2], target[0][2]}),
    .source_code  ({inject_code, ym_code, xp_code, xm_code}),
    .out_next_valid (yp_out_next_valid),
    .out_code     (yp_out_code),
    .conflicts    (conflicts[8:6])
  );

  // Y-: xm, xp and yp ways, inject
  hop_crossbar_output #(
    .SOURCES    (7),
    .CODE_WIDTH (CODE_WIDTH),
    .APART      (7'b0110000)
  ) u_output_ym (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch_rst_n (launch_rst_n[3]),
    .scan_en      (scan_en),
    .next_request ({inject_target[3], target[7][3], target[6][3], target[3][3], target[2][3], target[1][3], target[0][3]}),
    .source_code  ({inject_code, yp_code, xp_code, xm_code}),
    .out_next_valid (ym_out_next_valid),
    .out_code     (ym_out_code),
    .conflicts    (conflicts[11:9])
  );

  // eject: every way
  hop_crossbar_output #(
    .SOURCES    (8),
    .CODE_WIDTH (CODE_WIDTH),
    .APART      (8'b11110000)
  ) u_output_eject (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch_rst_n (launch_rst_n[4]),
    .scan_en      (scan_en),
    .next_request ({target[7][4], target[6][4], target[5][4], target[4][4], target[3][4], target[2][4], target[1][4], target[0][4]}),
    .source_code  ({yp_code, ym_code, xp_code, xm_code}),
    .out_next_valid (eject_next_valid),
    .out_code     (eject_code),
    .conflicts    (conflicts[14:12])
  );

endmodule
