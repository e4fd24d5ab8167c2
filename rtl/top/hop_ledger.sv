module hop_ledger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eject_valid,
  input  logic [9:0]  eject_stream,
  input  logic [15:0] eject_slack,
  input  logic        command_start,
  input  logic [1:0]  command_operation,
  input  logic [9:0]  command_stream,
  input  logic [63:0] command_data,
  output logic        command_done,
  output logic [63:0] command_result,
  output logic        ready
);

  localparam logic [1:0] OPERATION_EJECT = 2'd0;
  localparam logic [1:0] OPERATION_READ = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR = 2'd2;
  localparam logic [1:0] OPERATION_WRITE = 2'd3;

  // reset sweep
  // the address runs in every reset cycle, so a reset of 128 cycles zeroes
  // every word from any power-up state
  // the sweep ends once it has written 128 words, or 128 cycles after the
  // reset where its count came up unknown
  logic       sweep_active;
  logic [6:0] sweep_address;
  logic [7:0] sweep_count;
  logic [7:0] cycles_since_reset;

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
    end else begin
      sweep_address <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_active) begin
      sweep_count <= '0;
    end else if (!sweep_count[7]) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_since_reset <= '0;
    end else if (!cycles_since_reset[7]) begin
      cycles_since_reset <= cycles_since_reset + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
    end else if (sweep_count[7] || cycles_since_reset[7]) begin
      sweep_active <= 1'b0;
    end
  end

  assign ready = !sweep_active;

  // request stage: the eject register, else a waiting command
  logic       command_waiting;
  logic       request_valid;
  logic [1:0] request_operation;
  logic [9:0] request_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_waiting <= 1'b0;
    end else if (command_start) begin
      command_waiting <= 1'b1;
    end else if (!eject_valid) begin
      command_waiting <= 1'b0;
    end
  end

  assign request_valid = eject_valid || command_waiting;
  assign request_operation = eject_valid ? OPERATION_EJECT : command_operation;
  assign request_stream = eject_valid ? eject_stream : command_stream;

  // read stage
  logic        read_valid;
  logic [1:0]  read_operation;
  logic [9:0]  read_stream;
  logic [15:0] read_slack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_operation <= request_operation;
    read_stream <= request_stream;
    read_slack <= eject_slack;
  end

  // banks
  // the write port is driven straight from registers that the sweep shares,
  // and the write data is a copy of the update entry, so the macro pins load
  // neither the forwarding paths nor the update logic
  logic [7:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] bank_data [8];

  logic        update_valid;
  logic [9:0]  update_stream;
  logic [63:0] update_entry;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    hop_ledger_rf u_rf (
      .clk           (clk),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (request_valid && (request_stream[9:7] == 3'(bank))),
      .read_address  (request_stream[6:0]),
      .read_data     (bank_data[bank])
    );
  end

  // data stage
  // a read that meets a write of the same word returns the old word, so the
  // three writes behind each read are matched here and forwarded
  logic        data_valid;
  logic [1:0]  data_operation;
  logic [9:0]  data_stream;
  logic [15:0] data_slack;
  logic [63:0] data_entry;
  logic        data_writes;
  logic        forward_update;
  logic        forward_written;
  logic        forward_older;
  logic        forward_none;

  logic        written_valid;
  logic [9:0]  written_stream;
  logic [63:0] written_entry;
  logic [63:0] older_entry;

  assign data_writes = data_valid && (data_operation != OPERATION_READ);

  // the youngest match wins, so the selects are made one-hot here
  logic match_update;
  logic match_written;
  logic match_older;

  assign match_update = data_writes && (read_stream == data_stream);
  assign match_written = update_valid && (read_stream == update_stream);
  assign match_older = written_valid && (read_stream == written_stream);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      forward_update <= 1'b0;
      forward_written <= 1'b0;
      forward_older <= 1'b0;
      forward_none <= 1'b0;
    end else begin
      data_valid <= read_valid;
      forward_update <= match_update;
      forward_written <= !match_update && match_written;
      forward_older <= !match_update && !match_written && match_older;
      forward_none <= !match_update && !match_written && !match_older;
    end
  end

  always_ff @(posedge clk) begin
    data_operation <= read_operation;
    data_stream <= read_stream;
    data_slack <= read_slack;
    data_entry <= bank_data[read_stream[9:7]];
  end

  // update stage
  logic [63:0] base;
  logic [32:0] slack_sum;
  logic [32:0] flit_count;
  logic [63:0] eject_entry;
  logic [63:0] new_entry;

  assign base = ({64{forward_update}} & update_entry)
              | ({64{forward_written}} & written_entry)
              | ({64{forward_older}} & older_entry)
              | ({64{forward_none}} & data_entry);

  assign slack_sum = {1'b0, base[31:0]} + {17'd0, data_slack};
  assign flit_count = {1'b0, base[63:32]} + 33'd1;
  assign eject_entry[31:0] = slack_sum[32] ? 32'hffff_ffff : slack_sum[31:0];
  assign eject_entry[63:32] = flit_count[32] ? 32'hffff_ffff : flit_count[31:0];

  always_comb begin
    case (data_operation)
      OPERATION_EJECT: new_entry = eject_entry;
      OPERATION_CLEAR: new_entry = 64'd0;
      OPERATION_WRITE: new_entry = command_data;
      default: new_entry = base;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      command_done <= 1'b0;
    end else begin
      update_valid <= data_writes && !sweep_active;
      command_done <= data_valid && (data_operation != OPERATION_EJECT);
    end
  end

  always_ff @(posedge clk) begin
    update_stream <= data_stream;
    command_result <= base;
  end

  always_ff @(posedge clk) begin
    update_entry <= new_entry;
  end

  // write port
  always_ff @(posedge clk) begin
    if (sweep_active) begin
      write_enable <= 8'hff;
    end else if (data_writes) begin
      write_enable <= 8'd1 << data_stream[9:7];
    end else begin
      write_enable <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      write_address <= sweep_address;
      write_data <= 64'd0;
    end else begin
      write_address <= data_stream[6:0];
      write_data <= new_entry;
    end
  end

  // writes of the last two edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_stream <= update_stream;
    written_entry <= update_entry;
    older_entry <= written_entry;
  end

endmodule
