module hop_register_mgmt (
  input  logic        mgmt_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        acknowledge_level,
  input  logic [31:0] held_read_data
);

  // acknowledge from the core clock
  logic acknowledge_seen;

  hop_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (mgmt_clk),
    .rst_n    (rst_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  // handshake
  // a new request waits until the core side has dropped the previous acknowledge
  // an acknowledge that falls while reg_ack and reg_req are high comes from a
  // core reset, and the request is held for its repeat; a request whose
  // reg_req falls while reg_ack is high is complete and closes at once
  // a request that reg_req leaves before its reg_ack is abandoned: its repeat
  // still runs on the core side and closes without reg_ack, and a new request
  // waits for that, so that it never takes an answer that is not its own
  logic request_taken;
  logic answer_taken;
  logic request_closed;
  logic abandoned;

  assign request_taken = reg_req && !request_level && !reg_ack && !acknowledge_seen;
  assign request_closed = request_level && ((reg_ack && !reg_req) || (abandoned && acknowledge_seen));
  assign answer_taken = request_level && !reg_ack && acknowledge_seen && reg_req && !abandoned;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else if (request_taken) begin
      request_level <= 1'b1;
    end else if (request_closed) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else if (answer_taken) begin
      reg_ack <= 1'b1;
    end else if (reg_ack && !acknowledge_seen) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (request_closed) begin
      abandoned <= 1'b0;
    end else if (request_level && !reg_ack && !reg_req) begin
      abandoned <= 1'b1;
    end
  end

  // request held for the core side
  always_ff @(posedge mgmt_clk) begin
    if (request_taken) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // read data, stable while the core side holds its acknowledge
  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (answer_taken) begin
      reg_rdata <= held_read_data;
    end
  end

endmodule
