module hop_retimer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           mgmt_clk,
  input  logic           mgmt_rst_n,

  input  logic           link_xm_rx_valid,
  input  logic [1087:0]  link_xm_rx_flit,
  output logic           link_xm_tx_valid,
  output logic [1087:0]  link_xm_tx_flit,
  input  logic           link_xp_rx_valid,
  input  logic [1087:0]  link_xp_rx_flit,
  output logic           link_xp_tx_valid,
  output logic [1087:0]  link_xp_tx_flit,
  input  logic           link_ym_rx_valid,
  input  logic [1087:0]  link_ym_rx_flit,
  output logic           link_ym_tx_valid,
  output logic [1087:0]  link_ym_tx_flit,
  input  logic           link_yp_rx_valid,
  input  logic [1087:0]  link_yp_rx_flit,
  output logic           link_yp_tx_valid,
  output logic [1087:0]  link_yp_tx_flit,

  input  logic           inject_valid,
  input  logic [1:0]     inject_port,
  input  logic [1087:0]  inject_flit,
  output logic           eject_valid,
  output logic [1087:0]  eject_flit,

  input  logic [31:0]    sched_count,

  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [39:0]    scan_in,
  output logic [39:0]    scan_out
);

  // resets
  logic       core_rst_n;
  logic       mgmt_sync_rst_n;
  logic [3:0] port_reset_copy;
  logic [3:0] port_rst_n;
  logic [4:0] launch_reset_copy;

  hop_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  hop_reset_sync u_reset_sync_mgmt (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mgmt_sync_rst_n)
  );

  // partition chains
  // their ends are held low while scan_en is low, so that no functional path
  // runs between the partitions and the scan pins across the die
  logic [31:0] port_scan_in;
  logic [31:0] port_scan_out;

  assign port_scan_in = scan_in[31:0] & {32{scan_en}};
  assign scan_out[31:0] = port_scan_out & {32{scan_en}};

  // one copy a partition (0 xm, 1 xp, 2 ym, 3 yp)
  // no bypass here: in test mode the copy is a scan flop behind the bypassed
  // synchronizer, and a second bypass gave the raw reset a path to the partitions
  always_ff @(posedge clk) begin
    port_reset_copy <= {4{core_rst_n}};
  end

  assign port_rst_n = port_reset_copy;

  // one copy for each crossbar output, whose grant registers stand for the
  // partitions' launch registers and must clear in step with them
  always_ff @(posedge clk) begin
    launch_reset_copy <= {5{core_rst_n}};
  end

  // readiness
  logic       ready;
  logic       ledger_ready;
  logic [3:0] port_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ledger_ready && (port_ready == 4'hf);
    end
  end

  // partitions
  logic [1:0]    xm_next_valid;
  logic [5:0]    xm_next_dest;
  logic [2469:0] xm_out_code;
  logic [1:0]    xp_next_valid;
  logic [5:0]    xp_next_dest;
  logic [2469:0] xp_out_code;
  logic [1:0]    ym_next_valid;
  logic [5:0]    ym_next_dest;
  logic [2469:0] ym_out_code;
  logic [1:0]    yp_next_valid;
  logic [5:0]    yp_next_dest;
  logic [2469:0] yp_out_code;

  logic          xm_in_next_valid;
  logic [1234:0] xm_in_code;
  logic          xp_in_next_valid;
  logic [1234:0] xp_in_code;
  logic          ym_in_next_valid;
  logic [1234:0] ym_in_code;
  logic          yp_in_next_valid;
  logic [1234:0] yp_in_code;

  logic [3:0]    cfg_req;
  logic [3:0]    cfg_write;
  logic [31:0]   cfg_addr;
  logic [127:0]  cfg_wdata;
  logic [3:0]    cfg_ack;
  logic [127:0]  cfg_rdata;

  // register buses are indexed by output code: 0 xp, 1 xm, 2 yp, 3 ym
  hop_port u_port_xm (
    .clk               (clk),
    .rst_n             (port_rst_n[0]),
    .link_id           (2'd1),
    .rx_valid          (link_xm_rx_valid),
    .rx_flit           (link_xm_rx_flit),
    .tx_valid          (link_xm_tx_valid),
    .tx_flit           (link_xm_tx_flit),
    .sched_count       (sched_count),
    .xb_out_next_valid (xm_next_valid),
    .xb_out_next_dest  (xm_next_dest),
    .xb_out_code       (xm_out_code),
    .xb_in_next_valid  (xm_in_next_valid),
    .xb_in_code        (xm_in_code),
    .cfg_req           (cfg_req[1]),
    .cfg_write         (cfg_write[1]),
    .cfg_addr          (cfg_addr[15:8]),
    .cfg_wdata         (cfg_wdata[63:32]),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[63:32]),
    .ready             (port_ready[0]),
    .scan_en           (scan_en),
    .scan_in           (port_scan_in[7:0]),
    .scan_out          (port_scan_out[7:0])
  );

  hop_port u_port_xp (
    .clk               (clk),
    .rst_n             (port_rst_n[1]),
    .link_id           (2'd0),
    .rx_valid          (link_xp_rx_valid),
    .rx_flit           (link_xp_rx_flit),
    .tx_valid          (link_xp_tx_valid),
    .tx_flit           (link_xp_tx_flit),
    .sched_count       (sched_count),
    .xb_out_next_valid (xp_next_valid),
    .xb_out_next_dest  (xp_next_dest),
    .xb_out_code       (xp_out_code),
    .xb_in_next_valid  (xp_in_next_valid),
    .xb_in_code        (xp_in_code),
    .cfg_req           (cfg_req[0]),
    .cfg_write         (cfg_write[0]),
    .cfg_addr          (cfg_addr[7:0]),
    .cfg_wdata         (cfg_wdata[31:0]),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[31:0]),
    .ready             (port_ready[1]),
    .scan_en           (scan_en),
    .scan_in           (port_scan_in[15:8]),
    .scan_out          (port_scan_out[15:8])
  );

  hop_port u_port_ym (
    .clk               (clk),
    .rst_n             (port_rst_n[2]),
    .link_id           (2'd3),
    .rx_valid          (link_ym_rx_valid),
    .rx_flit           (link_ym_rx_flit),
    .tx_valid          (link_ym_tx_valid),
    .tx_flit           (link_ym_tx_flit),
    .sched_count       (sched_count),
    .xb_out_next_valid (ym_next_valid),
    .xb_out_next_dest  (ym_next_dest),
    .xb_out_code       (ym_out_code),
    .xb_in_next_valid  (ym_in_next_valid),
    .xb_in_code        (ym_in_code),
    .cfg_req           (cfg_req[3]),
    .cfg_write         (cfg_write[3]),
    .cfg_addr          (cfg_addr[31:24]),
    .cfg_wdata         (cfg_wdata[127:96]),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[127:96]),
    .ready             (port_ready[2]),
    .scan_en           (scan_en),
    .scan_in           (port_scan_in[23:16]),
    .scan_out          (port_scan_out[23:16])
  );

  hop_port u_port_yp (
    .clk               (clk),
    .rst_n             (port_rst_n[3]),
    .link_id           (2'd2),
    .rx_valid          (link_yp_rx_valid),
    .rx_flit           (link_yp_rx_flit),
    .tx_valid          (link_yp_tx_valid),
    .tx_flit           (link_yp_tx_flit),
    .sched_count       (sched_count),
    .xb_out_next_valid (yp_next_valid),
    .xb_out_next_dest  (yp_next_dest),
    .xb_out_code       (yp_out_code),
    .xb_in_next_valid  (yp_in_next_valid),
    .xb_in_code        (yp_in_code),
    .cfg_req           (cfg_req[2]),
    .cfg_write         (cfg_write[2]),
    .cfg_addr          (cfg_addr[23:16]),
    .cfg_wdata         (cfg_wdata[95:64]),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[95:64]),
    .ready             (port_ready[3]),
    .scan_en           (scan_en),
    .scan_in           (port_scan_in[31:24]),
    .scan_out          (port_scan_out[31:24])
  );

  // the top's own chains are stitched after placement
  assign scan_out[39:32] = '0;

  // inject
  logic          inject_taken;
  logic [1:0]    inject_taken_port;
  logic [1234:0] inject_code;

  hop_inject u_inject (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ready        (ready),
    .inject_valid (inject_valid),
    .inject_port  (inject_port),
    .inject_flit  (inject_flit),
    .taken        (inject_taken),
    .taken_port   (inject_taken_port),
    .code         (inject_code)
  );

  // crossbar
  logic          eject_in_next_valid;
  logic [1234:0] eject_in_code;
  logic [14:0]   conflicts;

  hop_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .launch_rst_n      (launch_reset_copy),
    .scan_en           (scan_en),
    .xm_next_valid     (xm_next_valid),
    .xm_next_dest      (xm_next_dest),
    .xm_code           (xm_out_code),
    .xp_next_valid     (xp_next_valid),
    .xp_next_dest      (xp_next_dest),
    .xp_code           (xp_out_code),
    .ym_next_valid     (ym_next_valid),
    .ym_next_dest      (ym_next_dest),
    .ym_code           (ym_out_code),
    .yp_next_valid     (yp_next_valid),
    .yp_next_dest      (yp_next_dest),
    .yp_code           (yp_out_code),
    .inject_next_valid (inject_taken),
    .inject_next_port  (inject_taken_port),
    .inject_code       (inject_code),
    .xp_out_next_valid (xp_in_next_valid),
    .xp_out_code       (xp_in_code),
    .xm_out_next_valid (xm_in_next_valid),
    .xm_out_code       (xm_in_code),
    .yp_out_next_valid (yp_in_next_valid),
    .yp_out_code       (yp_in_code),
    .ym_out_next_valid (ym_in_next_valid),
    .ym_out_code       (ym_in_code),
    .eject_next_valid  (eject_in_next_valid),
    .eject_code        (eject_in_code),
    .conflicts         (conflicts)
  );

  // eject
  logic [4:0]  eject_corrected;
  logic        eject_uncorrectable;
  logic        ledger_eject;
  logic [9:0]  ledger_stream;
  logic [15:0] ledger_slack;

  hop_eject u_eject (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_next_valid (eject_in_next_valid),
    .in_code       (eject_in_code),
    .eject_valid   (eject_valid),
    .eject_flit    (eject_flit),
    .corrected     (eject_corrected),
    .uncorrectable (eject_uncorrectable),
    .ledger_valid  (ledger_eject),
    .ledger_stream (ledger_stream),
    .ledger_slack  (ledger_slack)
  );

  // slack ledger
  logic        command_start;
  logic [1:0]  command_operation;
  logic [9:0]  command_stream;
  logic [63:0] command_data;
  logic        command_done;
  logic [63:0] command_result;

  hop_ledger u_ledger (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .eject_valid       (ledger_eject),
    .eject_stream      (ledger_stream),
    .eject_slack       (ledger_slack),
    .command_start     (command_start),
    .command_operation (command_operation),
    .command_stream    (command_stream),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_result    (command_result),
    .ready             (ledger_ready)
  );

  // register port, management side
  logic        request_level;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_level;
  logic [31:0] held_read_data;

  hop_register_mgmt u_register_mgmt (
    .mgmt_clk          (mgmt_clk),
    .rst_n             (mgmt_sync_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .held_read_data    (held_read_data)
  );

  // register port, core side
  logic        top_access;
  logic        top_write;
  logic [15:0] top_address;
  logic [31:0] top_write_data;
  logic [31:0] top_read_data;

  hop_register_core u_register_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ready             (ready),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .held_read_data    (held_read_data),
    .top_access        (top_access),
    .top_write         (top_write),
    .top_address       (top_address),
    .top_write_data    (top_write_data),
    .top_read_data     (top_read_data),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // top registers and counters
  hop_top_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access              (top_access),
    .write               (top_write),
    .address             (top_address),
    .write_data          (top_write_data),
    .read_data           (top_read_data),
    .ready               (ready),
    .conflicts           (conflicts),
    .inject_taken        (inject_taken),
    .eject_valid         (eject_valid),
    .eject_corrected     (eject_corrected),
    .eject_uncorrectable (eject_uncorrectable),
    .command_start       (command_start),
    .command_operation   (command_operation),
    .command_stream      (command_stream),
    .command_data        (command_data),
    .command_done        (command_done),
    .command_result      (command_result)
  );

endmodule
