module hop_port #(
  parameter int WAYS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           link_id,
  input  logic                 rx_valid,
  input  logic [1087:0]        rx_flit,
  output logic                 tx_valid,
  output logic [1087:0]        tx_flit,
  input  logic [31:0]          sched_count,
  output logic [WAYS-1:0]      xb_out_next_valid,
  output logic [3*WAYS-1:0]    xb_out_next_dest,
  output logic [1235*WAYS-1:0] xb_out_code,
  input  logic                 xb_in_next_valid,
  input  logic [1234:0]        xb_in_code,
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic                 ready,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  logic          lookup_valid;
  logic [9:0]    stream;
  logic [31:0]   arrival;
  logic [1234:0] code;
  logic          table_valid;
  logic          schedule_valid;
  logic          place_valid;
  logic [2:0]    place_output;
  logic [5:0]    place_wait;
  logic [5:0]    place_target;
  logic [63:0]   place_target_hot;
  logic          drop_invalid;
  logic          drop_route;
  logic          drop_late;
  logic          drop_early;
  logic          placed;
  logic          slot_full;
  logic [5:0]    read_slot;
  logic          access_pending;
  logic          access_write;
  logic [9:0]    access_stream;
  logic [31:0]   access_data;
  logic          access_done;
  logic [31:0]   access_read_data;
  logic [10:0]   error_bit_a;
  logic          error_enable_a;
  logic [10:0]   error_bit_b;
  logic          error_enable_b;
  logic [4:0]    tx_corrected;
  logic          tx_uncorrectable;

  hop_port_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .rx_valid       (rx_valid),
    .rx_flit        (rx_flit),
    .sched_count    (sched_count),
    .table_valid    (table_valid),
    .schedule_valid (schedule_valid),
    .place_wait     (place_wait),
    .lookup_valid   (lookup_valid),
    .stream         (stream),
    .arrival        (arrival),
    .code           (code)
  );

  hop_port_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_id          (link_id),
    .lookup_valid     (lookup_valid),
    .stream           (stream),
    .arrival          (arrival),
    .read_slot        (read_slot),
    .access_pending   (access_pending),
    .access_write     (access_write),
    .access_stream    (access_stream),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .ready            (ready),
    .table_valid      (table_valid),
    .schedule_valid   (schedule_valid),
    .place_valid      (place_valid),
    .place_output     (place_output),
    .place_wait       (place_wait),
    .place_target     (place_target),
    .place_target_hot (place_target_hot),
    .drop_invalid     (drop_invalid),
    .drop_route       (drop_route),
    .drop_late        (drop_late),
    .drop_early       (drop_early)
  );

  hop_port_wheel #(.WAYS(WAYS)) u_wheel (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .place_valid       (place_valid),
    .place_output      (place_output),
    .place_target      (place_target),
    .place_target_hot  (place_target_hot),
    .code              (code),
    .error_bit_a       (error_bit_a),
    .error_enable_a    (error_enable_a),
    .error_bit_b       (error_bit_b),
    .error_enable_b    (error_enable_b),
    .placed            (placed),
    .slot_full         (slot_full),
    .read_slot         (read_slot),
    .xb_out_next_valid (xb_out_next_valid),
    .xb_out_next_dest  (xb_out_next_dest),
    .xb_out_code       (xb_out_code)
  );

  hop_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_next_valid     (xb_in_next_valid),
    .in_code           (xb_in_code),
    .out_valid         (tx_valid),
    .out_flit          (tx_flit),
    .out_corrected     (tx_corrected),
    .out_uncorrectable (tx_uncorrectable)
  );

  hop_port_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .access_pending   (access_pending),
    .access_write     (access_write),
    .access_stream    (access_stream),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .error_bit_a      (error_bit_a),
    .error_enable_a   (error_enable_a),
    .error_bit_b      (error_bit_b),
    .error_enable_b   (error_enable_b),
    .rx_taken         (lookup_valid),
    .placed           (placed),
    .slot_full        (slot_full),
    .drop_invalid     (drop_invalid),
    .drop_route       (drop_route),
    .drop_late        (drop_late),
    .drop_early       (drop_early),
    .tx_sent          (tx_valid),
    .tx_corrected     (tx_corrected),
    .tx_uncorrectable (tx_uncorrectable)
  );

endmodule
