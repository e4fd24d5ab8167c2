module hop_register_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,

  // request held on the management clock
  input  logic         request_level,
  input  logic         held_write,
  input  logic [15:0]  held_address,
  input  logic [31:0]  held_write_data,
  output logic         acknowledge_level,
  output logic [31:0]  held_read_data,

  // top registers
  output logic         top_access,
  output logic         top_write,
  output logic [15:0]  top_address,
  output logic [31:0]  top_write_data,
  input  logic [31:0]  top_read_data,

  // partition register buses, by output code (0 xp, 1 xm, 2 yp, 3 ym)
  output logic [3:0]   cfg_req,
  output logic [3:0]   cfg_write,
  output logic [31:0]  cfg_addr,
  output logic [127:0] cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  // request from the management clock
  logic request_seen;

  hop_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // access capture
  // the held request is stable while request_level is high, so it is taken
  // only once the synchronizer shows that level
  logic        decoding;
  logic        waiting;
  logic        start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;

  assign start = request_seen && !acknowledge_level && !decoding && !waiting && ready;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // decode
  logic       partition_access;
  logic [1:0] partition;

  assign partition_access = (access_address[15:10] == 6'b000100);
  assign partition = access_address[9:8];

  assign top_access = decoding && !partition_access;
  assign top_write = access_write;
  assign top_address = access_address;
  assign top_write_data = access_write_data;

  // partition buses, one request outstanding
  logic [3:0]   answer;
  logic [127:0] answer_data;
  logic         answered;
  logic [31:0]  partition_data;

  for (genvar code = 0; code < 4; code++) begin : g_partition
    logic selected;

    assign selected = decoding && partition_access && (partition == 2'(code));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_req[code] <= 1'b0;
      end else begin
        cfg_req[code] <= selected;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        cfg_write[code] <= access_write;
        cfg_addr[8*code +: 8] <= access_address[7:0];
        cfg_wdata[32*code +: 32] <= access_write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer[code] <= 1'b0;
      end else begin
        answer[code] <= cfg_ack[code];
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_ack[code]) begin
        answer_data[32*code +: 32] <= cfg_rdata[32*code +: 32];
      end
    end
  end

  assign answered = waiting && (answer != 4'd0);

  always_comb begin
    partition_data = '0;
    for (int code = 0; code < 4; code++) begin
      partition_data = partition_data | ({32{answer[code]}} & answer_data[32*code +: 32]);
    end
  end

  // access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      waiting <= 1'b0;
    end else begin
      decoding <= start;
      if (decoding && partition_access) begin
        waiting <= 1'b1;
      end else if (answered) begin
        waiting <= 1'b0;
      end
    end
  end

  // read data and acknowledge
  // the read data is loaded at the edge that raises the acknowledge and holds
  // while it is high, for the management side to sample
  always_ff @(posedge clk) begin
    if (top_access) begin
      held_read_data <= top_read_data;
    end else if (answered) begin
      held_read_data <= partition_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (top_access || answered) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

endmodule
