module hop_port_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        access_pending,
  output logic        access_write,
  output logic [9:0]  access_stream,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  output logic [10:0] error_bit_a,
  output logic        error_enable_a,
  output logic [10:0] error_bit_b,
  output logic        error_enable_b,
  input  logic        rx_taken,
  input  logic        placed,
  input  logic        slot_full,
  input  logic        drop_invalid,
  input  logic        drop_route,
  input  logic        drop_late,
  input  logic        drop_early,
  input  logic        tx_sent,
  input  logic [4:0]  tx_corrected,
  input  logic        tx_uncorrectable
);

  localparam logic [7:0] TABLE_CMD = 8'h00;
  localparam logic [7:0] TABLE_DATA = 8'h01;
  localparam logic [7:0] ERR_INJECT = 8'h02;
  localparam logic [7:0] FIRST_COUNTER = 8'h08;
  localparam int COUNTERS = 10;

  // register bus, registered at the boundary
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        write_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  assign write_strobe = request && request_write;

  // table command and data
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_write <= 1'b0;
      access_stream <= '0;
      access_data <= '0;
    end else if (busy) begin
      if (access_done) begin
        busy <= 1'b0;
        if (!access_write) begin
          access_data <= access_read_data;
        end
      end
    end else if (write_strobe && request_address == TABLE_CMD) begin
      busy <= 1'b1;
      access_write <= request_data[16];
      access_stream <= request_data[9:0];
    end else if (write_strobe && request_address == TABLE_DATA) begin
      access_data <= request_data;
    end
  end

  assign access_pending = busy;

  // error injection: a write arms it, the next placed flit takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bit_a <= '0;
      error_enable_a <= 1'b0;
      error_bit_b <= '0;
      error_enable_b <= 1'b0;
    end else if (write_strobe && request_address == ERR_INJECT) begin
      error_bit_a <= request_data[10:0];
      error_enable_a <= request_data[11];
      error_bit_b <= request_data[22:12];
      error_enable_b <= request_data[23];
    end else if (placed) begin
      error_enable_a <= 1'b0;
      error_enable_b <= 1'b0;
    end
  end

  // place stage events are registered before they are counted
  logic event_placed;
  logic event_slot_full;
  logic event_invalid;
  logic event_route;
  logic event_late;
  logic event_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_placed <= 1'b0;
      event_slot_full <= 1'b0;
      event_invalid <= 1'b0;
      event_route <= 1'b0;
      event_late <= 1'b0;
      event_early <= 1'b0;
    end else begin
      event_placed <= placed;
      event_slot_full <= slot_full;
      event_invalid <= drop_invalid;
      event_route <= drop_route;
      event_late <= drop_late;
      event_early <= drop_early;
    end
  end

  // counters, in register order from FIRST_COUNTER
  logic [4:0]  increment [COUNTERS];
  logic [31:0] counter_value [COUNTERS];

  assign increment[0] = {4'b0, rx_taken};
  assign increment[1] = {4'b0, event_placed};
  assign increment[2] = {4'b0, event_late};
  assign increment[3] = {4'b0, event_early};
  assign increment[4] = {4'b0, event_route};
  assign increment[5] = {4'b0, event_invalid};
  assign increment[6] = {4'b0, event_slot_full};
  assign increment[7] = {4'b0, tx_sent};
  assign increment[8] = tx_corrected;
  assign increment[9] = {4'b0, tx_uncorrectable};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;

    assign clear = write_strobe && request_address == FIRST_COUNTER + 8'(index);

    hop_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear),
      .increment (increment[index]),
      .value     (counter_value[index])
    );
  end

  // read data and acknowledge, one cycle after the registered request
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      TABLE_CMD: read_value = {busy, 14'b0, access_write, 6'b0, access_stream};
      TABLE_DATA: read_value = access_data;
      ERR_INJECT: read_value = {8'b0, error_enable_b, error_bit_b, error_enable_a, error_bit_a};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (request_address == FIRST_COUNTER + 8'(index)) begin
            read_value = counter_value[index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= (request && !request_write) ? read_value : 32'b0;
    end
  end

endmodule
