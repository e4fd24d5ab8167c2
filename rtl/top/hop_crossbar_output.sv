module hop_crossbar_output #(
  parameter int SOURCES = 8,
  parameter int CODE_WIDTH = 1235
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SOURCES-1:0]            request,
  input  logic [SOURCES*CODE_WIDTH-1:0] source_code,
  output logic                          out_valid,
  output logic [CODE_WIDTH-1:0]         out_code,
  output logic [2:0]                    conflicts
);

  // one-hot grant, bit 0 first
  logic [SOURCES-1:0] blocked;
  logic [SOURCES-1:0] grant;

  assign blocked[0] = 1'b0;

  for (genvar source = 1; source < SOURCES; source++) begin : g_blocked
    assign blocked[source] = blocked[source-1] | request[source-1];
  end

  assign grant = request & ~blocked;

  // and-or select
  logic [CODE_WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      selected = selected | ({CODE_WIDTH{grant[source]}} & source_code[source*CODE_WIDTH +: CODE_WIDTH]);
    end
  end

  // cross register
  logic taken;

  assign taken = |request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= taken;
    end
  end

  hop_gated_register #(
    .WIDTH (CODE_WIDTH)
  ) u_code (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (taken),
    .data_in  (selected),
    .data_out (out_code)
  );

  // losers, counted two cycles later off the critical path
  logic [SOURCES-1:0] request_seen;
  logic [3:0]         requests;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= request;
    end
  end

  always_comb begin
    requests = '0;
    for (int source = 0; source < SOURCES; source++) begin
      requests = requests + {3'd0, request_seen[source]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflicts <= '0;
    end else if (requests == 4'd0) begin
      conflicts <= '0;
    end else begin
      conflicts <= 3'(requests - 4'd1);
    end
  end

endmodule
