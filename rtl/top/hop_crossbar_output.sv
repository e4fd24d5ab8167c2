module hop_crossbar_output #(
  parameter int SOURCES = 8,
  parameter int CODE_WIDTH = 1235,
  parameter int COPIES = 20,
  parameter logic [SOURCES-1:0] APART = '0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          launch_rst_n,
  input  logic                          scan_en,
  input  logic [SOURCES-1:0]            next_request,
  input  logic [SOURCES*CODE_WIDTH-1:0] source_code,
  output logic                          out_next_valid,
  output logic [CODE_WIDTH-1:0]         out_code,
  output logic [2:0]                    conflicts
);

  localparam int SLICE = (CODE_WIDTH + COPIES - 1) / COPIES;

  // one-hot grant, bit 0 first
  logic [SOURCES-1:0] blocked;
  logic [SOURCES-1:0] next_grant;

  assign blocked[0] = 1'b0;

  for (genvar source = 1; source < SOURCES; source++) begin : g_blocked
    assign blocked[source] = blocked[source-1] | next_request[source-1];
  end

  assign next_grant = next_request & ~blocked;

  // launch stage: the requests, and a copy of the grant for each slice of
  // the select. They stand for the partitions' launch registers and take
  // their reset copy.
  logic [SOURCES-1:0] launch_request;
  logic [SOURCES-1:0] grant [COPIES];

  always_ff @(posedge clk) begin
    if (!launch_rst_n) begin
      launch_request <= '0;
    end else begin
      launch_request <= next_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!launch_rst_n) begin
        grant[copy] <= '0;
      end else begin
        grant[copy] <= next_grant;
      end
    end
  end

  // and-or select
  // the sources marked apart lie on the far side of the die, so they are
  // merged on their own and one bus crosses the middle column, in place of
  // every way; keep holds the two merges as they are written
  logic [CODE_WIDTH-1:0] selected;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_slice
    localparam int LOW = copy * SLICE;
    localparam int HIGH = (LOW + SLICE < CODE_WIDTH) ? LOW + SLICE - 1 : CODE_WIDTH - 1;

    (* keep *) logic [HIGH:LOW] near_selected;
    logic [HIGH:LOW] apart_selected;

    always_comb begin
      near_selected = '0;
      apart_selected = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (APART[source]) begin
          apart_selected = apart_selected
                           | ({(HIGH - LOW + 1){grant[copy][source]}} & source_code[source*CODE_WIDTH + LOW +: HIGH - LOW + 1]);
        end else begin
          near_selected = near_selected
                          | ({(HIGH - LOW + 1){grant[copy][source]}} & source_code[source*CODE_WIDTH + LOW +: HIGH - LOW + 1]);
        end
      end
    end

    if (APART != '0) begin : g_apart
      (* keep *) logic [HIGH:LOW] apart_kept;

      assign apart_kept = apart_selected;
      assign selected[HIGH:LOW] = near_selected | apart_kept;
    end else begin : g_near
      assign selected[HIGH:LOW] = near_selected;
    end
  end

  // cross register
  // its valid leaves a cycle ahead, so that the receiving bank's clock gate
  // is enabled from a register on the far side
  logic taken;

  assign taken = |grant[0];
  assign out_next_valid = taken;

  hop_gated_register #(
    .WIDTH (CODE_WIDTH)
  ) u_code (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (taken),
    .data_in  (selected),
    .data_out (out_code)
  );

  // losers, counted from the launch requests and reported one edge after the cross register
  logic [3:0] requests;
  logic [2:0] cross_losers;

  always_comb begin
    requests = '0;
    for (int source = 0; source < SOURCES; source++) begin
      requests = requests + {3'd0, launch_request[source]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_losers <= '0;
    end else if (requests == 4'd0) begin
      cross_losers <= '0;
    end else begin
      cross_losers <= 3'(requests - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflicts <= '0;
    end else begin
      conflicts <= cross_losers;
    end
  end

endmodule
