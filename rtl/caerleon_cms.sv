// Caerleon-CMS memory switch, top level
module caerleon_cms
  import cms_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         rp0_req_valid,
  input  logic         rp0_req_head,
  input  logic [255:0] rp0_req_data,
  output logic         rp0_req_ready,
  output logic         rp0_rsp_valid,
  output logic [255:0] rp0_rsp_data,
  output logic [5:0]   rp0_rsp_slot,
  output logic         rp0_rsp_last,
  input  logic         rp0_rsp_ready,
  output logic         rp0_done_valid,
  output logic [5:0]   rp0_done_slot,
  output logic         rp0_stat_valid,
  output logic [5:0]   rp0_stat_code,
  input  logic         rp1_req_valid,
  input  logic         rp1_req_head,
  input  logic [255:0] rp1_req_data,
  output logic         rp1_req_ready,
  output logic         rp1_rsp_valid,
  output logic [255:0] rp1_rsp_data,
  output logic [5:0]   rp1_rsp_slot,
  output logic         rp1_rsp_last,
  input  logic         rp1_rsp_ready,
  output logic         rp1_done_valid,
  output logic [5:0]   rp1_done_slot,
  output logic         rp1_stat_valid,
  output logic [5:0]   rp1_stat_code,
  input  logic         rp2_req_valid,
  input  logic         rp2_req_head,
  input  logic [255:0] rp2_req_data,
  output logic         rp2_req_ready,
  output logic         rp2_rsp_valid,
  output logic [255:0] rp2_rsp_data,
  output logic [5:0]   rp2_rsp_slot,
  output logic         rp2_rsp_last,
  input  logic         rp2_rsp_ready,
  output logic         rp2_done_valid,
  output logic [5:0]   rp2_done_slot,
  output logic         rp2_stat_valid,
  output logic [5:0]   rp2_stat_code,
  input  logic         rp3_req_valid,
  input  logic         rp3_req_head,
  input  logic [255:0] rp3_req_data,
  output logic         rp3_req_ready,
  output logic         rp3_rsp_valid,
  output logic [255:0] rp3_rsp_data,
  output logic [5:0]   rp3_rsp_slot,
  output logic         rp3_rsp_last,
  input  logic         rp3_rsp_ready,
  output logic         rp3_done_valid,
  output logic [5:0]   rp3_done_slot,
  output logic         rp3_stat_valid,
  output logic [5:0]   rp3_stat_code,
  output logic         ch0_dn_frame,
  output logic [23:0]  ch0_dn_row,
  output logic [13:0]  ch0_dn_col0,
  output logic [13:0]  ch0_dn_col1,
  output logic [127:0] ch0_dn_wdata,
  input  logic         ch0_up_valid,
  input  logic [255:0] ch0_up_data,
  output logic         ch1_dn_frame,
  output logic [23:0]  ch1_dn_row,
  output logic [13:0]  ch1_dn_col0,
  output logic [13:0]  ch1_dn_col1,
  output logic [127:0] ch1_dn_wdata,
  input  logic         ch1_up_valid,
  input  logic [255:0] ch1_up_data,
  output logic         ch2_dn_frame,
  output logic [23:0]  ch2_dn_row,
  output logic [13:0]  ch2_dn_col0,
  output logic [13:0]  ch2_dn_col1,
  output logic [127:0] ch2_dn_wdata,
  input  logic         ch2_up_valid,
  input  logic [255:0] ch2_up_data,
  output logic         ch3_dn_frame,
  output logic [23:0]  ch3_dn_row,
  output logic [13:0]  ch3_dn_col0,
  output logic [13:0]  ch3_dn_col1,
  output logic [127:0] ch3_dn_wdata,
  input  logic         ch3_up_valid,
  input  logic [255:0] ch3_up_data
);

  // Reset tree
  logic [NUM_RESETS-1:0] reset;

  // Configuration
  logic                    cfg_valid;
  params_t                 cfg_params;
  logic                    hold_headers;
  logic                    configured;
  logic [NUM_PORTS-1:1]    cfg_valid_unused;
  params_t [NUM_PORTS-1:1] cfg_params_unused;
  logic                    config_done;
  logic [NUM_PORTS-1:0]    port_idle;
  logic                    xbar_idle;
  logic [NUM_CHANNELS-1:0] sched_idle;
  params_t                 params;
  logic                    config_wait;

  // Ports to read buffers
  logic [NUM_PORTS-1:0][NUM_SLOTS-1:0] slot_busy;
  logic [NUM_PORTS-1:0][NUM_SLOTS-1:0] slot_releasable;
  logic [NUM_PORTS-1:0]                alloc_valid;
  logic [NUM_PORTS-1:0][5:0]           alloc_slot;
  logic [NUM_PORTS-1:0]                release_valid;
  logic [NUM_PORTS-1:0][5:0]           release_slot;

  // Ports to request crossbar
  logic [NUM_PORTS-1:0]        req_valid;
  logic [NUM_PORTS-1:0][1:0]   req_kind;
  logic [NUM_PORTS-1:0][1:0]   req_channel;
  entry_t [NUM_PORTS-1:0]      req_entry;
  logic [NUM_PORTS-1:0][255:0] req_data;
  logic [NUM_PORTS-1:0]        req_take;

  // Request crossbar to schedulers
  logic [NUM_CHANNELS-1:0]      push_valid;
  entry_t [NUM_CHANNELS-1:0]    push_entry;
  logic [NUM_CHANNELS-1:0][1:0] entry_freed;
  logic [NUM_CHANNELS-1:0]      wbuf_free_valid;
  logic [NUM_CHANNELS-1:0][5:0] wbuf_free_line;
  logic [NUM_CHANNELS-1:0]      wbuf_alloc;
  logic [NUM_CHANNELS-1:0]      wbuf_abort_valid;
  logic [NUM_CHANNELS-1:0][5:0] wbuf_abort_line;

  // Request crossbar to write buffers
  logic [NUM_CHANNELS-1:0]        wr_valid;
  logic [NUM_CHANNELS-1:0]        wr_sram;
  logic [NUM_CHANNELS-1:0][5:0]   wr_line;
  logic [NUM_CHANNELS-1:0][255:0] wr_data;

  // Schedulers to write buffers
  logic [NUM_CHANNELS-1:0]      wr_out_valid;
  logic [NUM_CHANNELS-1:0][5:0] wr_out_line;

  // Schedulers and slot checker
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]                cand_valid;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]                cand_pos;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] cand_older;
  logic [NUM_CHANNELS-1:0]                               grant_valid;
  logic [NUM_CHANNELS-1:0][1:0]                          grant_port;
  logic [NUM_CHANNELS-1:0]                               claim_valid;
  logic [NUM_CHANNELS-1:0][1:0]                          claim_port;
  logic [NUM_CHANNELS-1:0][3:0]                          claim_frames;

  // Return calendars
  logic [NUM_CHANNELS-1:0]      cal_valid;
  logic [NUM_CHANNELS-1:0][5:0] cal_index;
  cal_rec_t [NUM_CHANNELS-1:0]  cal_rec;

  // Recovery
  logic [NUM_CHANNELS-1:0] recovered;

  // Channel pins
  logic [NUM_CHANNELS-1:0]        up_valid;
  logic [NUM_CHANNELS-1:0][255:0] up_data;

  // Return crossbar to read buffers
  logic [NUM_PORTS-1:0]        land0_valid;
  logic [NUM_PORTS-1:0][5:0]   land0_slot;
  logic [NUM_PORTS-1:0][255:0] land0_data;
  logic [NUM_PORTS-1:0]        land1_valid;
  logic [NUM_PORTS-1:0][5:0]   land1_slot;
  logic [NUM_PORTS-1:0][255:0] land1_data;

  // Read buffers to response ports
  logic [NUM_PORTS-1:0]        beat_valid;
  logic [NUM_PORTS-1:0][255:0] beat_data;
  logic [NUM_PORTS-1:0][5:0]   beat_slot;
  logic [NUM_PORTS-1:0]        beat_last;
  logic [NUM_PORTS-1:0]        credit_return;

  // Scan chains are stitched after placement
  logic scan_unused;

  assign scan_out = '0;
  assign scan_unused = ^scan_in;

  cms_reset_pipe u_reset_pipe (
    .clk   (clk_core),
    .rst_n (rst_n),
    .reset (reset)
  );

  cms_config u_config (
    .clk          (clk_core),
    .reset        (reset[7]),
    .cfg_valid    (cfg_valid),
    .cfg_params   (cfg_params),
    .hold_headers (hold_headers),
    .configured   (configured),
    .config_done  (config_done),
    .config_wait  (config_wait),
    .port_idle    (port_idle),
    .xbar_idle    (xbar_idle),
    .sched_idle   (sched_idle),
    .params       (params)
  );

  cms_req_port #(
    .PORT (0)
  ) u_req_port0 (
    .clk             (clk_core),
    .reset           (reset[0]),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .rp_req_valid    (rp0_req_valid),
    .rp_req_head     (rp0_req_head),
    .rp_req_data     (rp0_req_data),
    .rp_req_ready    (rp0_req_ready),
    .rp_stat_valid   (rp0_stat_valid),
    .rp_stat_code    (rp0_stat_code),
    .slot_busy       (slot_busy[0]),
    .slot_releasable (slot_releasable[0]),
    .alloc_valid     (alloc_valid[0]),
    .alloc_slot      (alloc_slot[0]),
    .release_valid   (release_valid[0]),
    .release_slot    (release_slot[0]),
    .hold_headers    (hold_headers),
    .configured      (configured),
    .config_done     (config_done),
    .cfg_valid       (cfg_valid),
    .cfg_params      (cfg_params),
    .port_idle       (port_idle[0]),
    .recovered       (recovered),
    .req_valid       (req_valid[0]),
    .req_kind        (req_kind[0]),
    .req_channel     (req_channel[0]),
    .req_entry       (req_entry[0]),
    .req_data        (req_data[0]),
    .req_take        (req_take[0])
  );

  cms_req_port #(
    .PORT (1)
  ) u_req_port1 (
    .clk             (clk_core),
    .reset           (reset[1]),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .rp_req_valid    (rp1_req_valid),
    .rp_req_head     (rp1_req_head),
    .rp_req_data     (rp1_req_data),
    .rp_req_ready    (rp1_req_ready),
    .rp_stat_valid   (rp1_stat_valid),
    .rp_stat_code    (rp1_stat_code),
    .slot_busy       (slot_busy[1]),
    .slot_releasable (slot_releasable[1]),
    .alloc_valid     (alloc_valid[1]),
    .alloc_slot      (alloc_slot[1]),
    .release_valid   (release_valid[1]),
    .release_slot    (release_slot[1]),
    .hold_headers    (hold_headers),
    .configured      (configured),
    .config_done     (1'b0),
    .cfg_valid       (cfg_valid_unused[1]),
    .cfg_params      (cfg_params_unused[1]),
    .port_idle       (port_idle[1]),
    .recovered       (recovered),
    .req_valid       (req_valid[1]),
    .req_kind        (req_kind[1]),
    .req_channel     (req_channel[1]),
    .req_entry       (req_entry[1]),
    .req_data        (req_data[1]),
    .req_take        (req_take[1])
  );

  cms_req_port #(
    .PORT (2)
  ) u_req_port2 (
    .clk             (clk_core),
    .reset           (reset[2]),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .rp_req_valid    (rp2_req_valid),
    .rp_req_head     (rp2_req_head),
    .rp_req_data     (rp2_req_data),
    .rp_req_ready    (rp2_req_ready),
    .rp_stat_valid   (rp2_stat_valid),
    .rp_stat_code    (rp2_stat_code),
    .slot_busy       (slot_busy[2]),
    .slot_releasable (slot_releasable[2]),
    .alloc_valid     (alloc_valid[2]),
    .alloc_slot      (alloc_slot[2]),
    .release_valid   (release_valid[2]),
    .release_slot    (release_slot[2]),
    .hold_headers    (hold_headers),
    .configured      (configured),
    .config_done     (1'b0),
    .cfg_valid       (cfg_valid_unused[2]),
    .cfg_params      (cfg_params_unused[2]),
    .port_idle       (port_idle[2]),
    .recovered       (recovered),
    .req_valid       (req_valid[2]),
    .req_kind        (req_kind[2]),
    .req_channel     (req_channel[2]),
    .req_entry       (req_entry[2]),
    .req_data        (req_data[2]),
    .req_take        (req_take[2])
  );

  cms_req_port #(
    .PORT (3)
  ) u_req_port3 (
    .clk             (clk_core),
    .reset           (reset[3]),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .rp_req_valid    (rp3_req_valid),
    .rp_req_head     (rp3_req_head),
    .rp_req_data     (rp3_req_data),
    .rp_req_ready    (rp3_req_ready),
    .rp_stat_valid   (rp3_stat_valid),
    .rp_stat_code    (rp3_stat_code),
    .slot_busy       (slot_busy[3]),
    .slot_releasable (slot_releasable[3]),
    .alloc_valid     (alloc_valid[3]),
    .alloc_slot      (alloc_slot[3]),
    .release_valid   (release_valid[3]),
    .release_slot    (release_slot[3]),
    .hold_headers    (hold_headers),
    .configured      (configured),
    .config_done     (1'b0),
    .cfg_valid       (cfg_valid_unused[3]),
    .cfg_params      (cfg_params_unused[3]),
    .port_idle       (port_idle[3]),
    .recovered       (recovered),
    .req_valid       (req_valid[3]),
    .req_kind        (req_kind[3]),
    .req_channel     (req_channel[3]),
    .req_entry       (req_entry[3]),
    .req_data        (req_data[3]),
    .req_take        (req_take[3])
  );

  cms_req_xbar #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_req_xbar (
    .clk              (clk_core),
    .reset            (reset[4]),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_kind         (req_kind),
    .req_channel      (req_channel),
    .req_entry        (req_entry),
    .req_data         (req_data),
    .req_take         (req_take),
    .push_valid       (push_valid),
    .push_entry       (push_entry),
    .entry_freed      (entry_freed),
    .wbuf_free_valid  (wbuf_free_valid),
    .wbuf_free_line   (wbuf_free_line),
    .wbuf_alloc       (wbuf_alloc),
    .wbuf_abort_valid (wbuf_abort_valid),
    .wbuf_abort_line  (wbuf_abort_line),
    .wr_valid         (wr_valid),
    .wr_sram          (wr_sram),
    .wr_line          (wr_line),
    .wr_data          (wr_data),
    .xbar_idle        (xbar_idle)
  );

  cms_chan_sched #(
    .CHANNEL     (0),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched0 (
    .clk              (clk_core),
    .reset            (reset[0]),
    .scan_en          (scan_en),
    .ch_dn_frame      (ch0_dn_frame),
    .ch_dn_row        (ch0_dn_row),
    .ch_dn_col0       (ch0_dn_col0),
    .ch_dn_col1       (ch0_dn_col1),
    .push_valid       (push_valid[0]),
    .push_entry       (push_entry[0]),
    .entry_freed      (entry_freed[0]),
    .wbuf_free_valid  (wbuf_free_valid[0]),
    .wbuf_free_line   (wbuf_free_line[0]),
    .wbuf_alloc       (wbuf_alloc[0]),
    .wbuf_abort_valid (wbuf_abort_valid[0]),
    .wbuf_abort_line  (wbuf_abort_line[0]),
    .params           (params),
    .config_wait      (config_wait),
    .cand_valid       (cand_valid[0]),
    .cand_pos         (cand_pos[0]),
    .cand_older       (cand_older[0]),
    .grant_valid      (grant_valid[0]),
    .grant_port       (grant_port[0]),
    .claim_valid      (claim_valid[0]),
    .claim_port       (claim_port[0]),
    .claim_frames     (claim_frames[0]),
    .cal_valid        (cal_valid[0]),
    .cal_index        (cal_index[0]),
    .cal_rec          (cal_rec[0]),
    .wr_out_valid     (wr_out_valid[0]),
    .wr_out_line      (wr_out_line[0]),
    .recovered        (recovered[0]),
    .sched_idle       (sched_idle[0])
  );

  cms_chan_sched #(
    .CHANNEL     (1),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched1 (
    .clk              (clk_core),
    .reset            (reset[1]),
    .scan_en          (scan_en),
    .ch_dn_frame      (ch1_dn_frame),
    .ch_dn_row        (ch1_dn_row),
    .ch_dn_col0       (ch1_dn_col0),
    .ch_dn_col1       (ch1_dn_col1),
    .push_valid       (push_valid[1]),
    .push_entry       (push_entry[1]),
    .entry_freed      (entry_freed[1]),
    .wbuf_free_valid  (wbuf_free_valid[1]),
    .wbuf_free_line   (wbuf_free_line[1]),
    .wbuf_alloc       (wbuf_alloc[1]),
    .wbuf_abort_valid (wbuf_abort_valid[1]),
    .wbuf_abort_line  (wbuf_abort_line[1]),
    .params           (params),
    .config_wait      (config_wait),
    .cand_valid       (cand_valid[1]),
    .cand_pos         (cand_pos[1]),
    .cand_older       (cand_older[1]),
    .grant_valid      (grant_valid[1]),
    .grant_port       (grant_port[1]),
    .claim_valid      (claim_valid[1]),
    .claim_port       (claim_port[1]),
    .claim_frames     (claim_frames[1]),
    .cal_valid        (cal_valid[1]),
    .cal_index        (cal_index[1]),
    .cal_rec          (cal_rec[1]),
    .wr_out_valid     (wr_out_valid[1]),
    .wr_out_line      (wr_out_line[1]),
    .recovered        (recovered[1]),
    .sched_idle       (sched_idle[1])
  );

  cms_chan_sched #(
    .CHANNEL     (2),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched2 (
    .clk              (clk_core),
    .reset            (reset[2]),
    .scan_en          (scan_en),
    .ch_dn_frame      (ch2_dn_frame),
    .ch_dn_row        (ch2_dn_row),
    .ch_dn_col0       (ch2_dn_col0),
    .ch_dn_col1       (ch2_dn_col1),
    .push_valid       (push_valid[2]),
    .push_entry       (push_entry[2]),
    .entry_freed      (entry_freed[2]),
    .wbuf_free_valid  (wbuf_free_valid[2]),
    .wbuf_free_line   (wbuf_free_line[2]),
    .wbuf_alloc       (wbuf_alloc[2]),
    .wbuf_abort_valid (wbuf_abort_valid[2]),
    .wbuf_abort_line  (wbuf_abort_line[2]),
    .params           (params),
    .config_wait      (config_wait),
    .cand_valid       (cand_valid[2]),
    .cand_pos         (cand_pos[2]),
    .cand_older       (cand_older[2]),
    .grant_valid      (grant_valid[2]),
    .grant_port       (grant_port[2]),
    .claim_valid      (claim_valid[2]),
    .claim_port       (claim_port[2]),
    .claim_frames     (claim_frames[2]),
    .cal_valid        (cal_valid[2]),
    .cal_index        (cal_index[2]),
    .cal_rec          (cal_rec[2]),
    .wr_out_valid     (wr_out_valid[2]),
    .wr_out_line      (wr_out_line[2]),
    .recovered        (recovered[2]),
    .sched_idle       (sched_idle[2])
  );

  cms_chan_sched #(
    .CHANNEL     (3),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched3 (
    .clk              (clk_core),
    .reset            (reset[3]),
    .scan_en          (scan_en),
    .ch_dn_frame      (ch3_dn_frame),
    .ch_dn_row        (ch3_dn_row),
    .ch_dn_col0       (ch3_dn_col0),
    .ch_dn_col1       (ch3_dn_col1),
    .push_valid       (push_valid[3]),
    .push_entry       (push_entry[3]),
    .entry_freed      (entry_freed[3]),
    .wbuf_free_valid  (wbuf_free_valid[3]),
    .wbuf_free_line   (wbuf_free_line[3]),
    .wbuf_alloc       (wbuf_alloc[3]),
    .wbuf_abort_valid (wbuf_abort_valid[3]),
    .wbuf_abort_line  (wbuf_abort_line[3]),
    .params           (params),
    .config_wait      (config_wait),
    .cand_valid       (cand_valid[3]),
    .cand_pos         (cand_pos[3]),
    .cand_older       (cand_older[3]),
    .grant_valid      (grant_valid[3]),
    .grant_port       (grant_port[3]),
    .claim_valid      (claim_valid[3]),
    .claim_port       (claim_port[3]),
    .claim_frames     (claim_frames[3]),
    .cal_valid        (cal_valid[3]),
    .cal_index        (cal_index[3]),
    .cal_rec          (cal_rec[3]),
    .wr_out_valid     (wr_out_valid[3]),
    .wr_out_line      (wr_out_line[3]),
    .recovered        (recovered[3]),
    .sched_idle       (sched_idle[3])
  );

  cms_wrbuf #(
    .CHANNEL (0)
  ) u_wrbuf0 (
    .clk          (clk_core),
    .reset        (reset[0]),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[0]),
    .wr_sram      (wr_sram[0]),
    .wr_line      (wr_line[0]),
    .wr_data      (wr_data[0]),
    .wr_out_valid (wr_out_valid[0]),
    .wr_out_line  (wr_out_line[0]),
    .ch_dn_wdata  (ch0_dn_wdata)
  );

  cms_wrbuf #(
    .CHANNEL (1)
  ) u_wrbuf1 (
    .clk          (clk_core),
    .reset        (reset[1]),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[1]),
    .wr_sram      (wr_sram[1]),
    .wr_line      (wr_line[1]),
    .wr_data      (wr_data[1]),
    .wr_out_valid (wr_out_valid[1]),
    .wr_out_line  (wr_out_line[1]),
    .ch_dn_wdata  (ch1_dn_wdata)
  );

  cms_wrbuf #(
    .CHANNEL (2)
  ) u_wrbuf2 (
    .clk          (clk_core),
    .reset        (reset[2]),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[2]),
    .wr_sram      (wr_sram[2]),
    .wr_line      (wr_line[2]),
    .wr_data      (wr_data[2]),
    .wr_out_valid (wr_out_valid[2]),
    .wr_out_line  (wr_out_line[2]),
    .ch_dn_wdata  (ch2_dn_wdata)
  );

  cms_wrbuf #(
    .CHANNEL (3)
  ) u_wrbuf3 (
    .clk          (clk_core),
    .reset        (reset[3]),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[3]),
    .wr_sram      (wr_sram[3]),
    .wr_line      (wr_line[3]),
    .wr_data      (wr_data[3]),
    .wr_out_valid (wr_out_valid[3]),
    .wr_out_line  (wr_out_line[3]),
    .ch_dn_wdata  (ch3_dn_wdata)
  );

  cms_slot_checker u_checker (
    .clk          (clk_core),
    .reset        (reset[6]),
    .params       (params),
    .cand_valid   (cand_valid),
    .cand_pos     (cand_pos),
    .cand_older   (cand_older),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .claim_valid  (claim_valid),
    .claim_port   (claim_port),
    .claim_frames (claim_frames)
  );

  // Channel pins in index order
  assign up_valid[0] = ch0_up_valid;
  assign up_valid[1] = ch1_up_valid;
  assign up_valid[2] = ch2_up_valid;
  assign up_valid[3] = ch3_up_valid;
  assign up_data[0] = ch0_up_data;
  assign up_data[1] = ch1_up_data;
  assign up_data[2] = ch2_up_data;
  assign up_data[3] = ch3_up_data;

  cms_ret_xbar u_ret_xbar (
    .clk         (clk_core),
    .reset       (reset[5]),
    .scan_en     (scan_en),
    .ch_up_valid (up_valid),
    .ch_up_data  (up_data),
    .cal_valid   (cal_valid),
    .cal_index   (cal_index),
    .cal_rec     (cal_rec),
    .land0_valid (land0_valid),
    .land0_slot  (land0_slot),
    .land0_data  (land0_data),
    .land1_valid (land1_valid),
    .land1_slot  (land1_slot),
    .land1_data  (land1_data)
  );

  cms_rdbuf #(
    .PORT (0)
  ) u_rdbuf0 (
    .clk             (clk_core),
    .reset           (reset[0]),
    .scan_en         (scan_en),
    .land0_valid     (land0_valid[0]),
    .land0_slot      (land0_slot[0]),
    .land0_data      (land0_data[0]),
    .land1_valid     (land1_valid[0]),
    .land1_slot      (land1_slot[0]),
    .land1_data      (land1_data[0]),
    .rp_done_valid   (rp0_done_valid),
    .rp_done_slot    (rp0_done_slot),
    .slot_busy       (slot_busy[0]),
    .slot_releasable (slot_releasable[0]),
    .alloc_valid     (alloc_valid[0]),
    .alloc_slot      (alloc_slot[0]),
    .release_valid   (release_valid[0]),
    .release_slot    (release_slot[0]),
    .beat_valid      (beat_valid[0]),
    .beat_data       (beat_data[0]),
    .beat_slot       (beat_slot[0]),
    .beat_last       (beat_last[0]),
    .credit_return   (credit_return[0])
  );

  cms_rdbuf #(
    .PORT (1)
  ) u_rdbuf1 (
    .clk             (clk_core),
    .reset           (reset[1]),
    .scan_en         (scan_en),
    .land0_valid     (land0_valid[1]),
    .land0_slot      (land0_slot[1]),
    .land0_data      (land0_data[1]),
    .land1_valid     (land1_valid[1]),
    .land1_slot      (land1_slot[1]),
    .land1_data      (land1_data[1]),
    .rp_done_valid   (rp1_done_valid),
    .rp_done_slot    (rp1_done_slot),
    .slot_busy       (slot_busy[1]),
    .slot_releasable (slot_releasable[1]),
    .alloc_valid     (alloc_valid[1]),
    .alloc_slot      (alloc_slot[1]),
    .release_valid   (release_valid[1]),
    .release_slot    (release_slot[1]),
    .beat_valid      (beat_valid[1]),
    .beat_data       (beat_data[1]),
    .beat_slot       (beat_slot[1]),
    .beat_last       (beat_last[1]),
    .credit_return   (credit_return[1])
  );

  cms_rdbuf #(
    .PORT (2)
  ) u_rdbuf2 (
    .clk             (clk_core),
    .reset           (reset[2]),
    .scan_en         (scan_en),
    .land0_valid     (land0_valid[2]),
    .land0_slot      (land0_slot[2]),
    .land0_data      (land0_data[2]),
    .land1_valid     (land1_valid[2]),
    .land1_slot      (land1_slot[2]),
    .land1_data      (land1_data[2]),
    .rp_done_valid   (rp2_done_valid),
    .rp_done_slot    (rp2_done_slot),
    .slot_busy       (slot_busy[2]),
    .slot_releasable (slot_releasable[2]),
    .alloc_valid     (alloc_valid[2]),
    .alloc_slot      (alloc_slot[2]),
    .release_valid   (release_valid[2]),
    .release_slot    (release_slot[2]),
    .beat_valid      (beat_valid[2]),
    .beat_data       (beat_data[2]),
    .beat_slot       (beat_slot[2]),
    .beat_last       (beat_last[2]),
    .credit_return   (credit_return[2])
  );

  cms_rdbuf #(
    .PORT (3)
  ) u_rdbuf3 (
    .clk             (clk_core),
    .reset           (reset[3]),
    .scan_en         (scan_en),
    .land0_valid     (land0_valid[3]),
    .land0_slot      (land0_slot[3]),
    .land0_data      (land0_data[3]),
    .land1_valid     (land1_valid[3]),
    .land1_slot      (land1_slot[3]),
    .land1_data      (land1_data[3]),
    .rp_done_valid   (rp3_done_valid),
    .rp_done_slot    (rp3_done_slot),
    .slot_busy       (slot_busy[3]),
    .slot_releasable (slot_releasable[3]),
    .alloc_valid     (alloc_valid[3]),
    .alloc_slot      (alloc_slot[3]),
    .release_valid   (release_valid[3]),
    .release_slot    (release_slot[3]),
    .beat_valid      (beat_valid[3]),
    .beat_data       (beat_data[3]),
    .beat_slot       (beat_slot[3]),
    .beat_last       (beat_last[3]),
    .credit_return   (credit_return[3])
  );

  cms_rsp_port u_rsp_port0 (
    .clk           (clk_core),
    .reset         (reset[0]),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid[0]),
    .beat_data     (beat_data[0]),
    .beat_slot     (beat_slot[0]),
    .beat_last     (beat_last[0]),
    .credit_return (credit_return[0]),
    .rp_rsp_valid  (rp0_rsp_valid),
    .rp_rsp_data   (rp0_rsp_data),
    .rp_rsp_slot   (rp0_rsp_slot),
    .rp_rsp_last   (rp0_rsp_last),
    .rp_rsp_ready  (rp0_rsp_ready)
  );

  cms_rsp_port u_rsp_port1 (
    .clk           (clk_core),
    .reset         (reset[1]),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid[1]),
    .beat_data     (beat_data[1]),
    .beat_slot     (beat_slot[1]),
    .beat_last     (beat_last[1]),
    .credit_return (credit_return[1]),
    .rp_rsp_valid  (rp1_rsp_valid),
    .rp_rsp_data   (rp1_rsp_data),
    .rp_rsp_slot   (rp1_rsp_slot),
    .rp_rsp_last   (rp1_rsp_last),
    .rp_rsp_ready  (rp1_rsp_ready)
  );

  cms_rsp_port u_rsp_port2 (
    .clk           (clk_core),
    .reset         (reset[2]),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid[2]),
    .beat_data     (beat_data[2]),
    .beat_slot     (beat_slot[2]),
    .beat_last     (beat_last[2]),
    .credit_return (credit_return[2]),
    .rp_rsp_valid  (rp2_rsp_valid),
    .rp_rsp_data   (rp2_rsp_data),
    .rp_rsp_slot   (rp2_rsp_slot),
    .rp_rsp_last   (rp2_rsp_last),
    .rp_rsp_ready  (rp2_rsp_ready)
  );

  cms_rsp_port u_rsp_port3 (
    .clk           (clk_core),
    .reset         (reset[3]),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid[3]),
    .beat_data     (beat_data[3]),
    .beat_slot     (beat_slot[3]),
    .beat_last     (beat_last[3]),
    .credit_return (credit_return[3]),
    .rp_rsp_valid  (rp3_rsp_valid),
    .rp_rsp_data   (rp3_rsp_data),
    .rp_rsp_slot   (rp3_rsp_slot),
    .rp_rsp_last   (rp3_rsp_last),
    .rp_rsp_ready  (rp3_rsp_ready)
  );
endmodule
