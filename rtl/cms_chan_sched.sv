// Channel scheduler. Requests wait in a queue of QUEUE_DEPTH entries with an
// age matrix and per-entry flags that are registered every cycle from the
// bank and rank tables, and every pick is an oldest-first choice over those
// flags, masked by the commands already picked for a frame that the tables do
// not show yet. One frame is built every four cycles: slot 0 and slot 1 read
// candidates go to the return-slot checker, a WRITE takes slot 0 when it is
// the oldest ready column request or when no read is granted, and the row
// pick serves refresh, then PRE, then ACT.
module cms_chan_sched
  import cms_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  output logic                                 ch_dn_frame,
  output logic [ROW_CMD_BITS-1:0]              ch_dn_row,
  output logic [COL_CMD_BITS-1:0]              ch_dn_col0,
  output logic [COL_CMD_BITS-1:0]              ch_dn_col1,
  input  logic                                 push_valid,
  input  entry_t                               push_entry,
  output logic [1:0]                           entry_freed,
  output logic                                 wbuf_free_valid,
  output logic [5:0]                           wbuf_free_line,
  input  logic                                 wbuf_alloc,
  input  logic                                 wbuf_abort_valid,
  input  logic [5:0]                           wbuf_abort_line,
  input  params_t                              params,
  input  logic                                 config_wait,
  output logic [NUM_PORTS-1:0]                 cand_valid,
  output logic [NUM_PORTS-1:0]                 cand_pos,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  cand_older,
  input  logic                                 grant_valid,
  input  logic [1:0]                           grant_port,
  input  logic                                 claim_valid,
  input  logic [1:0]                           claim_port,
  input  logic [3:0]                           claim_frames,
  output logic                                 cal_valid,
  output logic [5:0]                           cal_index,
  output cal_rec_t                             cal_rec,
  output logic                                 wr_out_valid,
  output logic [5:0]                           wr_out_line,
  output logic                                 recovered,
  output logic                                 sched_idle
);

  localparam int N = QUEUE_DEPTH;
  localparam int LINK_LENGTH = 48;
  localparam int RECOVERY_PREA = RECOVERY_WAIT - 2;
  localparam int RECOVERY_REF = RECOVERY_PREA + 4 * ((int'(PARAMS_RESET.trp) + 3) / 4);
  localparam int OWED_FORCE = 8;
  localparam int AGE_LIMIT = 64;
  localparam int AGE_LEAD = 6;

  localparam logic [1:0] REFRESH_IDLE = 2'd0;
  localparam logic [1:0] REFRESH_PENDING = 2'd1;
  localparam logic [1:0] REFRESH_PRECHARGED = 2'd2;

  // Frame phase and cycle counters, equal in every unit
  logic [1:0] phase_q;
  logic [5:0] cycle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
      cycle_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
      cycle_q <= cycle_q + 6'd1;
    end
  end

  logic assemble;
  logic slot0_form;
  logic slot1_form;
  logic row_form;

  assign assemble = phase_q == 2'd3;
  assign slot0_form = phase_q == 2'd3;
  assign slot1_form = phase_q == 2'd1;
  assign row_form = phase_q == 2'd2;

  // Recovery after reset
  logic [9:0] recovery_count_q;
  logic       recovery_prea;
  logic       recovery_ref;
  logic [1:0] recovery_rank;
  logic [9:0] recovery_step;
  logic [9:0] recovery_ref_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      recovery_count_q <= '0;
    end else if (recovery_count_q != 10'(READY_CYCLE)) begin
      recovery_count_q <= recovery_count_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recovered <= 1'b0;
    end else if (recovery_count_q == 10'(READY_CYCLE - 4)) begin
      recovered <= 1'b1;
    end
  end

  // One PREA per rank in the four frames from RECOVERY_WAIT on, and one REF per rank the
  // largest tRP later
  assign recovery_step = recovery_count_q - 10'(RECOVERY_PREA);
  assign recovery_ref_step = recovery_count_q - 10'(RECOVERY_REF);
  assign recovery_prea = recovery_step < 10'd16 && recovery_step[1:0] == 2'd0;
  assign recovery_ref = recovery_ref_step < 10'd16 && recovery_ref_step[1:0] == 2'd0;
  assign recovery_rank = recovery_prea ? recovery_step[3:2] : recovery_ref_step[3:2];

  // Timing derived from the parameters
  logic [5:0] offset0_q;
  logic [5:0] offset1_q;
  logic [7:0] offset_diff_q;
  logic [6:0] act_load_q;
  logic [1:0][1:0] grant_overlap_q;
  logic [6:0] act_load;

  always_comb begin
    act_load = params.trc;
    if (7'(params.tras) > act_load) begin
      act_load = 7'(params.tras);
    end
  end

  // A read granted two cycles earlier at position g holds link cycles that a read at position k needs
  logic [7:0] diff_next;

  assign diff_next = 8'(params.rl1) - 8'(params.rl0);

  // Turnarounds longer than the two cycles between the slots of a frame, or the four between frames
  logic [1:0] rdwr_over_slot_q;
  logic [1:0] rdwr_over_frame_q;
  logic [1:0] wrrd_over_slot_q;
  logic [1:0] wrrd_over_frame_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      rdwr_over_slot_q[k] <= params.trdwr[k] > 6'd2;
      rdwr_over_frame_q[k] <= params.trdwr[k] > 6'd4;
      wrrd_over_slot_q[k] <= params.twrrd[k] > 6'd2;
      wrrd_over_frame_q[k] <= params.twrrd[k] > 6'd4;
    end
  end

  always_ff @(posedge clk) begin
    offset0_q <= params.rl0 + 6'd4;
    offset1_q <= params.rl1 + 6'd4;
    offset_diff_q <= diff_next;
    act_load_q <= act_load;
    grant_overlap_q[0][0] <= 1'b0;
    grant_overlap_q[1][1] <= 1'b0;
    grant_overlap_q[1][0] <= diff_next >= 8'd1 && diff_next <= 8'd3;
    grant_overlap_q[0][1] <= diff_next >= 8'd253;
  end

  // Queue storage
  logic [N-1:0]        valid_q;
  logic [N-1:0]        hit_q;
  logic [N-1:0]        open_q;
  logic [N-1:0][4:0]   col_wait_q;
  entry_t              entry_q [N];
  logic [N-1:0][N-1:0] older;
  logic [N-1:0][N-1:0] same_bank;
  logic [N-1:0][N-1:0] same_page;
  logic [N-1:0][N-1:0] same_line;

  logic [N-1:0][4:0]   entry_bank;
  logic [N-1:0][1:0]   entry_rank;
  logic [N-1:0][1:0]   entry_port;
  logic [N-1:0]        entry_pos;
  logic [N-1:0]        entry_write;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_bank[e] = {entry_q[e].pos, entry_q[e].rank, entry_q[e].bank};
      entry_rank[e] = {entry_q[e].pos, entry_q[e].rank};
      entry_port[e] = entry_q[e].port;
      entry_pos[e] = entry_q[e].pos;
      entry_write[e] = entry_q[e].is_write;
    end
  end

  // Free slot for a push, lowest first
  logic [N-1:0] push_slot;

  always_comb begin
    push_slot = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        push_slot = '0;
        push_slot[e] = push_valid;
      end
    end
  end

  // Request fields, clock-gated per entry
  logic [N-1:0] entry_clock;

  for (genvar e = 0; e < N; e++) begin : g_entry
    cms_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_slot[e]),
      .test_enable (scan_en),
      .gclk        (entry_clock[e])
    );

    entry_t fields_q;

    always_ff @(posedge entry_clock[e]) begin
      fields_q <= push_entry;
    end

    assign entry_q[e] = fields_q;
  end

  // Comparison of the new request with the queue
  logic [4:0]   push_bank;
  logic [N-1:0] push_same_bank;
  logic [N-1:0] push_same_page;
  logic [N-1:0] push_same_line;

  assign push_bank = {push_entry.pos, push_entry.rank, push_entry.bank};

  always_comb begin
    for (int e = 0; e < N; e++) begin
      push_same_bank[e] = entry_bank[e] == push_bank;
      push_same_page[e] = push_same_bank[e] && entry_q[e].row == push_entry.row;
      push_same_line[e] = push_same_page[e] && entry_q[e].col == push_entry.col;
    end
  end

  // Ages and pair relations, written at the push. Only pairs i<j are stored: i older than j, and
  // whether the two requests share bank, row and line.
  logic [N-1:0][N-1:0] older_pair_q;
  logic [N-1:0][N-1:0] bank_pair_q;
  logic [N-1:0][N-1:0] page_pair_q;
  logic [N-1:0][N-1:0] line_pair_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < N; n++) begin
      if (push_slot[n]) begin
        for (int e = 0; e < N; e++) begin
          if (e < n) begin
            older_pair_q[e][n] <= 1'b1;
            bank_pair_q[e][n] <= push_same_bank[e];
            page_pair_q[e][n] <= push_same_page[e];
            line_pair_q[e][n] <= push_same_line[e];
          end
          if (e > n) begin
            older_pair_q[n][e] <= 1'b0;
            bank_pair_q[n][e] <= push_same_bank[e];
            page_pair_q[n][e] <= push_same_page[e];
            line_pair_q[n][e] <= push_same_line[e];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          older[i][j] = older_pair_q[i][j];
          same_bank[i][j] = bank_pair_q[i][j];
          same_page[i][j] = page_pair_q[i][j];
          same_line[i][j] = line_pair_q[i][j];
        end else if (i > j) begin
          older[i][j] = !older_pair_q[j][i];
          same_bank[i][j] = bank_pair_q[j][i];
          same_page[i][j] = page_pair_q[j][i];
          same_line[i][j] = line_pair_q[j][i];
        end else begin
          older[i][j] = 1'b0;
          same_bank[i][j] = 1'b1;
          same_page[i][j] = 1'b1;
          same_line[i][j] = 1'b1;
        end
      end
    end
  end

  // Frame under construction
  logic [2:0]   row_cmd_q;
  logic [4:0]   row_bank_q;
  logic [15:0]  row_row_q;
  logic [N-1:0] row_entry_q;

  logic         slot0_valid_q;
  logic         slot0_write_q;
  logic [4:0]   slot0_bank_q;
  logic [6:0]   slot0_col_q;
  logic [5:0]   slot0_wbuf_q;
  logic         fallback_valid_q;
  logic [N-1:0] fallback_entry_q;

  // Candidates offered in the last decision
  logic [NUM_PORTS-1:0][N-1:0] cand_entry_q;
  logic [NUM_PORTS-1:0]        cand_pos_q;
  logic [NUM_PORTS-1:0]        last_pos_q;

  // Bank and rank tables
  logic [1:0]           slot1_cmd;
  logic [4:0]           slot1_bank;
  logic [6:0]           slot1_col;
  logic                 lookup_open;
  logic [15:0]          lookup_row;
  logic [NUM_BANKS-1:0] bank_ready;
  logic [NUM_BANKS-1:0] bank_open;
  logic [NUM_RANKS-1:0] rank_col_ok;
  logic [NUM_RANKS-1:0] rank_read_ok;
  logic [NUM_RANKS-1:0] rank_row_ok;
  logic [NUM_RANKS-1:0] rank_act_ok;
  logic [NUM_RANKS-1:0] rank_prea_ok;
  logic [1:0]           pos_read_ok;
  logic [1:0]           pos_write_ok;
  logic [1:0]           slot0_cmd;

  assign slot0_cmd = !slot0_valid_q ? 2'(COL_NOP) : slot0_write_q ? 2'(COL_WR) : 2'(COL_RD);

  cms_sched_banks u_banks (
    .clk          (clk),
    .reset        (reset),
    .update       (assemble),
    .row_cmd      (row_cmd_q),
    .row_bank     (row_bank_q),
    .row_row      (row_row_q),
    .col0_cmd     (slot0_cmd),
    .col0_bank    (slot0_bank_q),
    .col1_read    (slot1_cmd == 2'(COL_RD)),
    .col1_bank    (slot1_bank),
    .params       (params),
    .lookup_bank  (push_bank),
    .lookup_open  (lookup_open),
    .lookup_row   (lookup_row),
    .bank_ready   (bank_ready),
    .rank_col_ok  (rank_col_ok),
    .rank_read_ok (rank_read_ok),
    .rank_row_ok  (rank_row_ok),
    .rank_act_ok  (rank_act_ok),
    .rank_prea_ok (rank_prea_ok),
    .pos_read_ok  (pos_read_ok),
    .pos_write_ok (pos_write_ok),
    .bank_open    (bank_open)
  );

  // Refresh per rank
  logic [NUM_RANKS-1:0][13:0] interval_q;
  logic [NUM_RANKS-1:0][3:0]  owed_q;
  logic [NUM_RANKS-1:0][1:0]  refresh_q;
  logic [NUM_RANKS-1:0]       refresh_block;
  logic [NUM_RANKS-1:0]       rank_hits;
  logic [NUM_RANKS-1:0]       tick;
  logic [NUM_RANKS-1:0]       prea_issued;
  logic [NUM_RANKS-1:0]       ref_issued;
  logic [NUM_RANKS-1:0]       forced;

  always_comb begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      refresh_block[r] = refresh_q[r] != REFRESH_IDLE;
      forced[r] = owed_q[r] >= 4'(OWED_FORCE);
      tick[r] = interval_q[r] >= params.trefi - 14'd1;
      prea_issued[r] = assemble && row_cmd_q == 3'(ROW_PREA) && row_bank_q[4:3] == 2'(r);
      ref_issued[r] = assemble && row_cmd_q == 3'(ROW_REF) && row_bank_q[4:3] == 2'(r);
      rank_hits[r] = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (valid_q[e] && hit_q[e] && entry_rank[e] == 2'(r)) begin
          rank_hits[r] = 1'b1;
        end
      end
    end
  end

  // The ranks start a quarter of the reset tREFI apart
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (reset) begin
        interval_q[r] <= 14'((3 - r) * (int'(PARAMS_RESET.trefi) / 4));
      end else if (tick[r]) begin
        interval_q[r] <= '0;
      end else begin
        interval_q[r] <= interval_q[r] + 14'd1;
      end
    end
  end

  // A reset leaves the DRAM as it was, so every rank is taken to owe the most it can
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (reset) begin
        owed_q[r] <= 4'(OWED_FORCE);
      end else if (tick[r] && !ref_issued[r] && owed_q[r] != 4'd15) begin
        owed_q[r] <= owed_q[r] + 4'd1;
      end else if (!tick[r] && ref_issued[r] && owed_q[r] != 4'd0) begin
        owed_q[r] <= owed_q[r] - 4'd1;
      end
    end
  end

  // A due refresh waits while the rank has queued row hits, up to eight intervals
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (reset) begin
        refresh_q[r] <= REFRESH_IDLE;
      end else begin
        case (refresh_q[r])
          REFRESH_IDLE: begin
            if (recovered && owed_q[r] != '0 && ((!rank_hits[r] && !config_wait) || forced[r])) begin
              refresh_q[r] <= REFRESH_PENDING;
            end
          end
          // A waiting CONFIG takes back a refresh that can wait. We keep it in the row pick cycle,
          // since a PREA picked there still reaches the pins and needs its REF.
          REFRESH_PENDING: begin
            if (prea_issued[r]) begin
              refresh_q[r] <= REFRESH_PRECHARGED;
            end else if (config_wait && !forced[r] && !row_form) begin
              refresh_q[r] <= REFRESH_IDLE;
            end
          end
          default: begin
            if (ref_issued[r]) begin
              refresh_q[r] <= REFRESH_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Per-entry flags, registered every cycle from the tables. The column flag leaves out the
  // older requests of the entry's line, which are registered as a set, so that a pick can drop
  // the ones that leave in its own cycle.
  logic [N-1:0] col_flag_q;
  logic [N-1:0] pre_flag_q;
  logic [N-1:0] act_flag_q;
  logic [N-1:0] col_flag;
  logic [N-1:0] pre_flag;
  logic [N-1:0] act_flag;
  logic [N-1:0] oldest_to_bank;
  logic [N-1:0][N-1:0] older_same_line;
  logic [N-1:0][N-1:0] older_same_line_q;
  logic [N-1:0] bank_has_hit;
  logic [N-1:0] behind_oldest;
  logic [N-1:0] oldest_entry;
  logic [N-1:0] without_oldest;
  logic [N-1:0] next_entry;
  logic [N-1:0] behind_next;

  // The oldest request of the queue is never passed at its bank, so every request is served
  cms_sched_oldest #(.N(N)) u_oldest_entry (
    .request (valid_q),
    .older   (older),
    .select  (oldest_entry)
  );

  // The request that becomes the oldest when the oldest leaves
  assign without_oldest = valid_q & ~oldest_entry;

  cms_sched_oldest #(.N(N)) u_oldest_next (
    .request (without_oldest),
    .older   (older),
    .select  (next_entry)
  );

  always_comb begin
    for (int e = 0; e < N; e++) begin
      oldest_to_bank[e] = 1'b1;
      older_same_line[e] = '0;
      bank_has_hit[e] = 1'b0;
      behind_oldest[e] = 1'b0;
      behind_next[e] = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j != e && valid_q[j] && older[j][e] && same_bank[e][j]) begin
          oldest_to_bank[e] = 1'b0;
        end
        if (j != e && valid_q[j] && older[j][e] && same_line[e][j]) begin
          older_same_line[e][j] = 1'b1;
        end
        if (valid_q[j] && hit_q[j] && same_bank[e][j]) begin
          bank_has_hit[e] = 1'b1;
        end
        if (j != e && oldest_entry[j] && !hit_q[j] && same_bank[e][j]) begin
          behind_oldest[e] = 1'b1;
        end
        if (j != e && next_entry[j] && !hit_q[j] && same_bank[e][j]) begin
          behind_next[e] = 1'b1;
        end
      end
      col_flag[e] = valid_q[e]
                  && hit_q[e]
                  && col_wait_q[e] <= 5'd6
                  && rank_col_ok[entry_rank[e]]
                  && (entry_write[e] ? pos_write_ok[entry_pos[e]]
                                     : rank_read_ok[entry_rank[e]] && pos_read_ok[entry_pos[e]])
                  && !refresh_block[entry_rank[e]]
                  && !behind_oldest[e];
      pre_flag[e] = valid_q[e]
                  && oldest_to_bank[e]
                  && !hit_q[e]
                  && (!bank_has_hit[e] || oldest_entry[e])
                  && open_q[e]
                  && bank_ready[entry_bank[e]]
                  && rank_row_ok[entry_rank[e]]
                  && !refresh_block[entry_rank[e]];
      act_flag[e] = valid_q[e]
                  && oldest_to_bank[e]
                  && !open_q[e]
                  && bank_ready[entry_bank[e]]
                  && rank_row_ok[entry_rank[e]]
                  && rank_act_ok[entry_rank[e]]
                  && !refresh_block[entry_rank[e]];
    end
  end

  logic [NUM_RANKS-1:0] rank_prea_ok_q;
  logic [NUM_RANKS-1:0] rank_ref_ok_q;
  logic [N-1:0]         oldest_q;
  logic [N-1:0]         behind_next_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      col_flag_q <= '0;
      older_same_line_q <= '0;
      pre_flag_q <= '0;
      act_flag_q <= '0;
      rank_prea_ok_q <= '0;
      rank_ref_ok_q <= '0;
      oldest_q <= '0;
      behind_next_q <= '0;
    end else begin
      col_flag_q <= col_flag;
      older_same_line_q <= older_same_line;
      pre_flag_q <= pre_flag;
      act_flag_q <= act_flag;
      rank_prea_ok_q <= rank_prea_ok;
      rank_ref_ok_q <= rank_row_ok;
      oldest_q <= oldest_entry;
      behind_next_q <= behind_next;
    end
  end

  // Ageing. Each entry counts the cycles since it entered, up to the flags' lead short of
  // AGE_LIMIT, so a full count means AGE_LIMIT cycles by the slot the flags are for.
  logic [N-1:0][5:0] age_q;
  logic [N-1:0]      aged;
  logic [N-1:0]      aged_ready;
  logic [N-1:0]      aged_ready_next;
  logic [1:0]        aged_read;
  logic [1:0]        aged_write;
  logic [1:0]        aged_read_next;
  logic [1:0]        aged_write_next;
  logic [1:0]        aged_read_q;
  logic [1:0]        aged_link_q;
  logic [1:0]        aged_write_q;
  logic [1:0]        aged_read_next_q;
  logic [1:0]        aged_link_next_q;
  logic [1:0]        aged_write_next_q;
  logic              oldest_aged_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (push_slot[e]) begin
        age_q[e] <= '0;
      end else if (!aged[e]) begin
        age_q[e] <= age_q[e] + 6'd1;
      end
    end
  end

  // The oldest entry, once aged and held back only by turnarounds, stops the column commands
  // that would restart them or take its link cycles. With equal read latencies a read of the
  // other position takes only the link cycles of its own slot, so it is not stopped. The same
  // holds are registered for the next oldest entry, which a pick made in the cycle in which the
  // oldest leaves applies instead.
  always_comb begin
    aged_read = '0;
    aged_write = '0;
    aged_read_next = '0;
    aged_write_next = '0;
    for (int e = 0; e < N; e++) begin
      aged[e] = age_q[e] == 6'(AGE_LIMIT - AGE_LEAD);
      aged_ready[e] = valid_q[e]
                    && oldest_entry[e]
                    && aged[e]
                    && hit_q[e]
                    && col_wait_q[e] <= 5'd6
                    && rank_col_ok[entry_rank[e]]
                    && !refresh_block[entry_rank[e]];
      aged_ready_next[e] = valid_q[e]
                         && next_entry[e]
                         && aged[e]
                         && hit_q[e]
                         && col_wait_q[e] <= 5'd6
                         && rank_col_ok[entry_rank[e]]
                         && !refresh_block[entry_rank[e]];
      if (aged_ready[e]) begin
        aged_read[entry_pos[e]] = !entry_write[e];
        aged_write[entry_pos[e]] = entry_write[e];
      end
      if (aged_ready_next[e]) begin
        aged_read_next[entry_pos[e]] = !entry_write[e];
        aged_write_next[entry_pos[e]] = entry_write[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aged_read_q <= '0;
      aged_link_q <= '0;
      aged_write_q <= '0;
      aged_read_next_q <= '0;
      aged_link_next_q <= '0;
      aged_write_next_q <= '0;
      oldest_aged_q <= 1'b0;
    end else begin
      aged_read_q <= aged_read;
      aged_link_q <= params.rl0 == params.rl1 ? 2'b00 : aged_read;
      aged_write_q <= aged_write;
      aged_read_next_q <= aged_read_next;
      aged_link_next_q <= params.rl0 == params.rl1 ? 2'b00 : aged_read_next;
      aged_write_next_q <= aged_write_next;
      oldest_aged_q <= |(oldest_entry & valid_q & aged);
    end
  end

  // Link window, one bit per future link cycle with a granted beat
  logic [LINK_LENGTH-1:0] link_q;
  logic [LINK_LENGTH-1:0] link_mark;
  logic [1:0]             link_free;
  logic [1:0]             link_free_q;
  logic                   granted_pos;
  logic [5:0]             granted_offset;

  assign granted_pos = cand_pos_q[grant_port];
  assign granted_offset = granted_pos ? offset1_q : offset0_q;

  // A grant arrives the cycle after its decision, so its beats sit o-2 and o-1 cycles after the next edge
  always_comb begin
    link_mark = '0;
    if (grant_valid && (slot0_form || slot1_form)) begin
      link_mark[granted_offset - 6'd2] = 1'b1;
      link_mark[granted_offset - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_q <= '0;
    end else begin
      link_q <= {1'b0, link_q[LINK_LENGTH-1:1]} | link_mark;
    end
  end

  // Read at the decision two cycles ahead. Read latencies above the legal range read the window's end.
  logic [1:0][5:0] link_tap;
  logic [63:0]     link_wide;

  assign link_wide = 64'(link_q);

  always_comb begin
    link_tap[0] = offset0_q > 6'(LINK_LENGTH - 4) ? 6'(LINK_LENGTH - 2) : offset0_q + 6'd2;
    link_tap[1] = offset1_q > 6'(LINK_LENGTH - 4) ? 6'(LINK_LENGTH - 2) : offset1_q + 6'd2;
    for (int k = 0; k < 2; k++) begin
      link_free[k] = !link_wide[link_tap[k]] && !link_wide[link_tap[k] + 6'd1];
    end
  end

  always_ff @(posedge clk) begin
    link_free_q <= link_free;
  end

  // Claim placed by the checker for this channel, at most one at a time
  logic                      claim_rec_valid_q;
  logic [1:0]                claim_rec_port_q;
  logic                      claim_rec_pos_q;
  logic [5:0]                claim_rec_count_q;
  logic                      claim_eff_valid;
  logic [1:0]                claim_eff_port;
  logic                      claim_eff_pos;
  logic [5:0]                claim_eff_count;
  logic [NUM_PORTS-1:0]      claim_round;
  logic [NUM_PORTS-1:0][1:0] claim_block;
  logic [NUM_PORTS-1:0][1:0] claim_block_q;

  // A claim arrives two cycles after its decision, 4N-2 cycles before its round
  always_comb begin
    claim_eff_valid = claim_rec_valid_q;
    claim_eff_port = claim_rec_port_q;
    claim_eff_pos = claim_rec_pos_q;
    claim_eff_count = claim_rec_count_q;
    if (claim_valid) begin
      claim_eff_valid = 1'b1;
      claim_eff_port = claim_port;
      claim_eff_pos = last_pos_q[claim_port];
      claim_eff_count = {claim_frames, 2'b00} - 6'd2;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      claim_round[p] = claim_rec_valid_q && claim_rec_port_q == 2'(p) && claim_rec_count_q == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_rec_valid_q <= 1'b0;
    end else if (grant_valid && grant_port == claim_rec_port_q) begin
      claim_rec_valid_q <= 1'b0;
    end else begin
      claim_rec_valid_q <= claim_eff_valid && claim_eff_count != '0;
    end
    claim_rec_port_q <= claim_eff_port;
    claim_rec_pos_q <= claim_eff_pos;
    claim_rec_count_q <= claim_eff_count - 6'd1;
  end

  // Link cycles of the claim that another port's read at the decision two cycles ahead would overlap
  logic [1:0][7:0] claim_distance;

  always_comb begin
    claim_block = '0;
    for (int k = 0; k < 2; k++) begin
      claim_distance[k] = 8'(claim_eff_count);
      if (claim_eff_pos && k == 0) begin
        claim_distance[k] = claim_distance[k] + offset_diff_q;
      end
      if (!claim_eff_pos && k == 1) begin
        claim_distance[k] = claim_distance[k] - offset_diff_q;
      end
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (claim_eff_valid
            && claim_eff_port != 2'(q)
            && claim_distance[k] >= 8'd1
            && claim_distance[k] <= 8'd3) begin
          claim_block[q][k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    claim_block_q <= claim_block;
  end

  // Link order. A pair of link cycles that the shorter read latency can still take is lost once
  // its last decision passes, so we rank reads of the shorter latency first. When the oldest read
  // has waited two decisions, we rank by age instead, and while its own link cycles are taken
  // we offer only reads of its position.
  logic [N-1:0] bank_ready_read;
  logic [N-1:0] oldest_read;
  logic         oldest_read_any;
  logic [N-1:0] oldest_read_q;
  logic         waited_q;
  logic         age_order_q;
  logic         blocked_next;
  logic         hold_pos_next;
  logic         hold_q;
  logic         hold_pos_q;
  logic         short_pos_q;
  logic         equal_latency_q;

  always_ff @(posedge clk) begin
    short_pos_q <= params.rl1 < params.rl0;
    equal_latency_q <= params.rl1 == params.rl0;
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      bank_ready_read[e] = col_flag_q[e] && valid_q[e] && !entry_write[e] && !(|older_same_line_q[e]);
    end
  end

  cms_sched_oldest #(.N(N)) u_oldest_read (
    .request (bank_ready_read),
    .older   (older),
    .select  (oldest_read)
  );

  assign oldest_read_any = |bank_ready_read;

  always_comb begin
    blocked_next = 1'b0;
    hold_pos_next = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (oldest_read[e]) begin
        hold_pos_next = entry_pos[e];
        blocked_next = !link_free[entry_pos[e]] || claim_block[entry_port[e]][entry_pos[e]];
      end
    end
  end

  logic same_oldest;

  assign same_oldest = oldest_read_any && oldest_read == oldest_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_read_q <= '0;
      waited_q <= 1'b0;
      age_order_q <= 1'b0;
      hold_q <= 1'b0;
    end else if (!(slot0_form || slot1_form)) begin
      oldest_read_q <= oldest_read;
      waited_q <= same_oldest;
      age_order_q <= same_oldest && waited_q;
      hold_q <= same_oldest && waited_q && blocked_next;
    end
    if (!(slot0_form || slot1_form)) begin
      hold_pos_q <= hold_pos_next;
    end
  end

  // A grant of the oldest read in the decision just made ends the age order at once
  logic age_order;
  logic hold;

  assign age_order = age_order_q && !(grant_valid && |(cand_entry_q[grant_port] & oldest_read_q));
  assign hold = hold_q && !(grant_valid && |(cand_entry_q[grant_port] & oldest_read_q));

  // Commands picked for this frame that the flags do not show yet
  logic [N-1:0]         granted_entry;
  logic [N-1:0]         withheld;
  logic [N-1:0]         leaving;
  logic                 leaving_oldest;
  logic [N-1:0]         col_ready;
  logic [1:0]           aged_read_use;
  logic [1:0]           aged_link_use;
  logic [1:0]           aged_write_use;
  logic [N-1:0]         bank_block;
  logic [NUM_RANKS-1:0] rank_read_block;
  logic [NUM_RANKS-1:0] rank_write_block;
  logic [1:0]           pos_read_block;
  logic [1:0]           pos_write_block;
  logic [1:0]           link_ok;

  assign granted_entry = grant_valid ? cand_entry_q[grant_port] : '0;

  always_comb begin
    bank_block = '0;
    rank_read_block = '0;
    rank_write_block = '0;
    if (slot0_form) begin
      for (int e = 0; e < N; e++) begin
        if (row_cmd_q == 3'(ROW_PRE) && row_bank_q == entry_bank[e]) begin
          bank_block[e] = 1'b1;
        end
      end
      for (int r = 0; r < NUM_RANKS; r++) begin
        if (row_cmd_q == 3'(ROW_PREA) && row_bank_q[4:3] == 2'(r)) begin
          rank_read_block[r] = 1'b1;
          rank_write_block[r] = 1'b1;
        end
        if (slot0_valid_q && slot0_write_q && slot0_bank_q[4:3] == 2'(r)) begin
          rank_read_block[r] = 1'b1;
        end
      end
    end
  end

  // Turnarounds against the frame being assembled: its slot 0 is a frame ahead of the new slot 0,
  // and its slot 1 read, granted in this cycle, two cycles ahead
  always_comb begin
    pos_read_block = '0;
    pos_write_block = '0;
    if (slot0_form) begin
      for (int k = 0; k < 2; k++) begin
        if (slot0_valid_q && slot0_bank_q[4] == 1'(k)) begin
          pos_read_block[k] = slot0_write_q && wrrd_over_frame_q[k];
          pos_write_block[k] = !slot0_write_q && rdwr_over_frame_q[k];
        end
        if (grant_valid && granted_pos == 1'(k) && rdwr_over_slot_q[k]) begin
          pos_write_block[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      link_ok[k] = link_free_q[k] && !(grant_valid && grant_overlap_q[granted_pos][k]);
    end
  end

  // Slot 0 WRITE, taken at once when it is the oldest ready column request
  logic [N-1:0] ready_read;
  logic [N-1:0] ready_write;
  logic [N-1:0] write_pick;
  logic         write_any;
  logic         read_before_write;
  logic         write_now;
  logic         any_round;

  assign any_round = |claim_round;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      ready_write[e] = col_ready[e]
                     && valid_q[e]
                     && entry_write[e]
                     && !withheld[e]
                     && !bank_block[e]
                     && !rank_write_block[entry_rank[e]]
                     && !pos_write_block[entry_pos[e]]
                     && !aged_read_use[entry_pos[e]];
    end
  end

  cms_sched_oldest #(.N(N)) u_oldest_write (
    .request (ready_write),
    .older   (older),
    .select  (write_pick)
  );

  assign write_any = |ready_write;

  always_comb begin
    read_before_write = 1'b0;
    for (int e = 0; e < N; e++) begin
      for (int w = 0; w < N; w++) begin
        if (ready_read[e] && write_pick[w] && older[e][w]) begin
          read_before_write = 1'b1;
        end
      end
    end
  end

  assign write_now = slot0_form && write_any && !read_before_write && !any_round;

  // Slot 0 at phase 1: the granted read, else the WRITE kept from phase 3
  logic [N-1:0] slot0_pick;
  logic         slot0_pick_write;
  logic         slot0_take;
  logic         fallback_ready;
  logic         fallback_take;

  assign fallback_ready = !slot0_valid_q && fallback_valid_q && |(fallback_entry_q & valid_q);
  assign fallback_take = slot1_form && !grant_valid && fallback_ready;
  assign slot0_take = (slot1_form && !slot0_valid_q && grant_valid) || fallback_take;
  assign slot0_pick = fallback_take ? fallback_entry_q : granted_entry;
  assign slot0_pick_write = fallback_take;

  // An entry that leaves the queue in a form cycle is left out of that cycle's picks. The flags
  // still see it, so when it is the oldest, the hits behind the next oldest are left out with it.
  // We take both from registers, which is exact because no entry leaves in the cycle before.
  logic [NUM_PORTS-1:0][N-1:0] cand_leaving;
  logic [N-1:0]                fallback_leaving;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      cand_leaving[p] = cand_entry_q[p];
      if (|(cand_entry_q[p] & oldest_q)) begin
        cand_leaving[p] = cand_entry_q[p] | behind_next_q;
      end
    end
    fallback_leaving = '0;
    if (fallback_ready) begin
      fallback_leaving = fallback_entry_q;
      if (|(fallback_entry_q & oldest_q)) begin
        fallback_leaving = fallback_entry_q | behind_next_q;
      end
    end
  end

  // Only the form cycles read withheld. A grant comes only in one, and fallback_valid_q is clear
  // in the slot 0 form cycle.
  assign withheld = grant_valid ? cand_leaving[grant_port] : fallback_leaving;

  // The picks of a form cycle also drop the leaving entry from the older requests of each line,
  // and, when it is the oldest, apply the ageing holds of the next oldest instead of its own.
  assign leaving = grant_valid ? cand_entry_q[grant_port] : (fallback_ready ? fallback_entry_q : '0);
  assign leaving_oldest = |(leaving & oldest_q);
  assign aged_read_use = leaving_oldest ? aged_read_next_q : aged_read_q;
  assign aged_link_use = leaving_oldest ? aged_link_next_q : aged_link_q;
  assign aged_write_use = leaving_oldest ? aged_write_next_q : aged_write_q;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      col_ready[e] = col_flag_q[e] && !(|(older_same_line_q[e] & ~leaving));
    end
  end

  // Slot 1 must not read a rank that slot 0 writes, nor its position within tWRRD
  logic [NUM_RANKS-1:0] slot1_rank_block;
  logic [1:0]           slot1_pos_block;
  logic [1:0]           slot0_rank_next;

  always_comb begin
    slot0_rank_next = '0;
    for (int e = 0; e < N; e++) begin
      if (slot0_pick[e]) begin
        slot0_rank_next = entry_rank[e];
      end
    end
    slot1_rank_block = '0;
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (slot1_form && slot0_valid_q && slot0_write_q && slot0_bank_q[4:3] == 2'(r)) begin
        slot1_rank_block[r] = 1'b1;
      end
      if (fallback_take && slot0_rank_next == 2'(r)) begin
        slot1_rank_block[r] = 1'b1;
      end
    end
    slot1_pos_block = '0;
    for (int k = 0; k < 2; k++) begin
      if (slot1_form && slot0_valid_q && slot0_write_q && slot0_bank_q[4] == 1'(k)) begin
        slot1_pos_block[k] = wrrd_over_slot_q[k];
      end
      if (fallback_take && slot0_rank_next[1] == 1'(k)) begin
        slot1_pos_block[k] = wrrd_over_slot_q[k];
      end
    end
  end

  // Ready reads, one candidate per port
  always_comb begin
    for (int e = 0; e < N; e++) begin
      ready_read[e] = col_ready[e]
                    && valid_q[e]
                    && !entry_write[e]
                    && !withheld[e]
                    && !bank_block[e]
                    && !rank_read_block[entry_rank[e]]
                    && !slot1_rank_block[entry_rank[e]]
                    && !pos_read_block[entry_pos[e]]
                    && !slot1_pos_block[entry_pos[e]]
                    && !aged_link_use[!entry_pos[e]]
                    && !aged_write_use[entry_pos[e]]
                    && link_ok[entry_pos[e]]
                    && !claim_block_q[entry_port[e]][entry_pos[e]]
                    && (!hold || entry_pos[e] == hold_pos_q || claim_round[entry_port[e]]);
    end
  end

  logic [NUM_PORTS-1:0][N-1:0] port_pick;
  logic [NUM_PORTS-1:0]        port_any;
  logic [NUM_PORTS-1:0][N-1:0] port_request;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    always_comb begin
      for (int e = 0; e < N; e++) begin
        port_request[p][e] = ready_read[e] && entry_port[e] == 2'(p);
      end
    end

    cms_sched_oldest #(.N(N)) u_oldest_port (
      .request (port_request[p]),
      .older   (older),
      .select  (port_pick[p])
    );

    assign port_any[p] = |port_request[p];
  end

  // Candidate positions and relative ages
  logic [NUM_PORTS-1:0]              pick_pos;
  logic [NUM_PORTS-1:0][N-1:0]       older_than_pick;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] pick_older;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick_pos[p] = |(port_pick[p] & entry_pos);
      for (int a = 0; a < N; a++) begin
        older_than_pick[p][a] = |(port_pick[p] & older[a]);
      end
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        pick_older[i][j] = |(port_pick[i] & older_than_pick[j]);
        if (!age_order && !equal_latency_q && pick_pos[i] != pick_pos[j]) begin
          pick_older[i][j] = pick_pos[i] == short_pos_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !(slot0_form || slot1_form) || write_now) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= port_any;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_pos <= '0;
      cand_older <= '0;
      cand_pos_q <= '0;
      cand_entry_q <= '0;
    end else if (slot0_form || slot1_form) begin
      cand_pos <= pick_pos;
      cand_older <= pick_older;
      cand_pos_q <= pick_pos;
      cand_entry_q <= port_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!(slot0_form || slot1_form)) begin
      last_pos_q <= cand_pos_q;
    end
  end

  // Slot 0 and its WRITE fallback
  logic [4:0] slot0_pick_bank;
  logic [6:0] slot0_pick_col;
  logic [5:0] slot0_pick_wbuf;
  logic [4:0] granted_bank;
  logic [6:0] granted_col;
  logic [1:0] granted_port;
  logic [5:0] granted_slot;

  always_comb begin
    slot0_pick_bank = '0;
    slot0_pick_col = '0;
    slot0_pick_wbuf = '0;
    for (int e = 0; e < N; e++) begin
      if (write_now ? write_pick[e] : slot0_pick[e]) begin
        slot0_pick_bank = entry_bank[e];
        slot0_pick_col = entry_q[e].col;
        slot0_pick_wbuf = entry_q[e].wbuf;
      end
    end
    granted_bank = '0;
    granted_col = '0;
    granted_port = '0;
    granted_slot = '0;
    for (int e = 0; e < N; e++) begin
      if (granted_entry[e]) begin
        granted_bank = entry_bank[e];
        granted_col = entry_q[e].col;
        granted_port = entry_q[e].port;
        granted_slot = entry_q[e].slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot0_valid_q <= 1'b0;
      fallback_valid_q <= 1'b0;
    end else if (slot0_form) begin
      slot0_valid_q <= write_now;
      fallback_valid_q <= write_any && !write_now;
    end else if (slot1_form) begin
      slot0_valid_q <= slot0_valid_q || slot0_take;
      fallback_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot0_form) begin
      slot0_write_q <= 1'b1;
      fallback_entry_q <= write_pick;
    end else if (slot1_form && slot0_take) begin
      slot0_write_q <= slot0_pick_write;
    end
    if (write_now || (slot1_form && slot0_take)) begin
      slot0_bank_q <= slot0_pick_bank;
      slot0_col_q <= slot0_pick_col;
      slot0_wbuf_q <= slot0_pick_wbuf;
    end
  end

  // Slot 1 read, granted in the assembly cycle
  assign slot1_cmd = (assemble && grant_valid) ? 2'(COL_RD) : 2'(COL_NOP);
  assign slot1_bank = granted_bank;
  assign slot1_col = granted_col;

  // Idle banks are closed: a sweep visits one bank per frame and precharges it when it is open,
  // has no queued request and saw no command since the last visit. Slot 1 candidates come from
  // queued requests, so only slot 0 can have a column command in flight to that bank.
  logic [4:0]           sweep_q;
  logic [NUM_BANKS-1:0] used_q;
  logic                 sweep_idle;
  logic                 sweep_ok_q;

  always_comb begin
    sweep_idle = bank_open[sweep_q] && bank_ready[sweep_q] && !used_q[sweep_q];
    for (int e = 0; e < N; e++) begin
      if (valid_q[e] && entry_bank[e] == sweep_q) begin
        sweep_idle = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_q <= '0;
      sweep_ok_q <= 1'b0;
    end else begin
      if (row_form) begin
        sweep_q <= sweep_q + 5'd1;
      end
      sweep_ok_q <= sweep_idle && !(push_valid && push_bank == sweep_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (reset) begin
        used_q[b] <= 1'b0;
      end else if (assemble && ((slot0_valid_q && slot0_bank_q == 5'(b))
                                || (slot1_cmd == 2'(COL_RD) && slot1_bank == 5'(b))
                                || (row_cmd_q == 3'(ROW_ACT) && row_bank_q == 5'(b)))) begin
        used_q[b] <= 1'b1;
      end else if (row_form && sweep_q == 5'(b)) begin
        used_q[b] <= 1'b0;
      end
    end
  end

  // Row pick
  logic [NUM_RANKS-1:0] rank_column_busy;
  logic [N-1:0]         bank_column_busy;
  logic [N-1:0]         cand_entries;
  logic [N-1:0]         pre_request;
  logic [N-1:0]         act_request;
  logic [N-1:0]         pre_pick;
  logic [N-1:0]         act_pick;
  logic                 pre_any;
  logic                 act_any;
  logic [2:0]           row_cmd_next;
  logic [4:0]           row_bank_next;
  logic [15:0]          row_row_next;
  logic [N-1:0]         row_entry_next;
  logic [4:0]           row_pick_bank;
  logic [15:0]          row_pick_row;

  always_comb begin
    cand_entries = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cand_valid[p]) begin
        cand_entries = cand_entries | cand_entry_q[p];
      end
    end
    rank_column_busy = '0;
    bank_column_busy = '0;
    for (int e = 0; e < N; e++) begin
      if (slot0_valid_q && slot0_bank_q == entry_bank[e]) begin
        bank_column_busy[e] = 1'b1;
      end
      if (|(cand_entries & same_bank[e])) begin
        bank_column_busy[e] = 1'b1;
      end
      if (cand_entries[e]) begin
        rank_column_busy[entry_rank[e]] = 1'b1;
      end
    end
    if (slot0_valid_q) begin
      rank_column_busy[slot0_bank_q[4:3]] = 1'b1;
    end
  end

  assign pre_request = pre_flag_q & valid_q & ~bank_column_busy;
  // An ACT for the shorter read latency goes first: a read there that misses its decision leaves
  // a link gap that no later read can fill. Once the oldest entry has aged, its ACT goes by age.
  logic [N-1:0] act_ready;
  logic [N-1:0] act_short;

  always_comb begin
    act_ready = act_flag_q & valid_q;
    for (int e = 0; e < N; e++) begin
      act_short[e] = act_ready[e] && (equal_latency_q || entry_pos[e] == short_pos_q);
    end
  end

  assign act_request = (|act_short && !oldest_aged_q) ? act_short : act_ready;

  cms_sched_oldest #(.N(N)) u_oldest_pre (
    .request (pre_request),
    .older   (older),
    .select  (pre_pick)
  );

  assign pre_any = |pre_request;

  cms_sched_oldest #(.N(N)) u_oldest_act (
    .request (act_request),
    .older   (older),
    .select  (act_pick)
  );

  assign act_any = |act_request;

  // Refresh steps, those of ranks that owe the most first
  logic [NUM_RANKS-1:0] refresh_prea;
  logic [NUM_RANKS-1:0] refresh_ref;
  logic [NUM_RANKS-1:0] refresh_first;

  always_comb begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      refresh_prea[r] = refresh_q[r] == REFRESH_PENDING && rank_prea_ok_q[r] && !rank_column_busy[r];
      refresh_ref[r] = refresh_q[r] == REFRESH_PRECHARGED && rank_ref_ok_q[r];
    end
    refresh_first = |((refresh_prea | refresh_ref) & forced) ? forced : '1;
  end

  always_comb begin
    row_cmd_next = 3'(ROW_NOP);
    row_bank_next = '0;
    row_row_next = '0;
    row_entry_next = '0;
    row_pick_bank = '0;
    row_pick_row = '0;
    if (!recovered) begin
      if (recovery_prea) begin
        row_cmd_next = 3'(ROW_PREA);
        row_bank_next = {recovery_rank, 3'd0};
      end
      if (recovery_ref) begin
        row_cmd_next = 3'(ROW_REF);
        row_bank_next = {recovery_rank, 3'd0};
      end
    end else begin
      for (int r = NUM_RANKS - 1; r >= 0; r--) begin
        if (refresh_prea[r] && refresh_first[r]) begin
          row_cmd_next = 3'(ROW_PREA);
          row_bank_next = {2'(r), 3'd0};
        end
      end
      for (int r = NUM_RANKS - 1; r >= 0; r--) begin
        if (refresh_ref[r] && refresh_first[r]) begin
          row_cmd_next = 3'(ROW_REF);
          row_bank_next = {2'(r), 3'd0};
        end
      end
      if (row_cmd_next == 3'(ROW_NOP)) begin
        row_entry_next = pre_any ? pre_pick : act_pick;
        for (int e = 0; e < N; e++) begin
          if (row_entry_next[e]) begin
            row_pick_bank = entry_bank[e];
            row_pick_row = entry_q[e].row;
          end
        end
        if (pre_any) begin
          row_cmd_next = 3'(ROW_PRE);
          row_bank_next = row_pick_bank;
        end else if (act_any) begin
          row_cmd_next = 3'(ROW_ACT);
          row_bank_next = row_pick_bank;
          row_row_next = row_pick_row;
        end else if (sweep_ok_q
                     && !(slot0_valid_q && slot0_bank_q == sweep_q)
                     && !(push_valid && push_bank == sweep_q)) begin
          row_cmd_next = 3'(ROW_PRE);
          row_bank_next = sweep_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_cmd_q <= 3'(ROW_NOP);
    end else if (row_form) begin
      row_cmd_q <= row_cmd_next;
    end else if (assemble) begin
      row_cmd_q <= 3'(ROW_NOP);
    end
  end

  always_ff @(posedge clk) begin
    if (row_form) begin
      row_bank_q <= row_bank_next;
      row_row_q <= row_row_next;
      row_entry_q <= row_entry_next;
    end
  end

  // Queue state
  logic [N-1:0] removed;
  logic [N-1:0] act_same_bank;
  logic [N-1:0] act_same_page;
  logic         push_hit;

  always_comb begin
    removed = '0;
    if (slot0_form) begin
      removed = granted_entry | (write_now ? write_pick : '0);
    end
    if (slot1_form && slot0_take) begin
      removed = slot0_pick;
    end
    for (int e = 0; e < N; e++) begin
      act_same_bank[e] = |(row_entry_q & same_bank[e]);
      act_same_page[e] = |(row_entry_q & same_page[e]);
    end
  end

  // Bank state of a new request: the table, or this cycle's row command
  logic push_open;

  always_comb begin
    push_open = lookup_open;
    push_hit = lookup_open && lookup_row == push_entry.row;
    if (assemble && row_cmd_q == 3'(ROW_ACT) && row_bank_q == push_bank) begin
      push_open = 1'b1;
      push_hit = row_row_q == push_entry.row;
    end
    if (assemble && row_cmd_q == 3'(ROW_PRE) && row_bank_q == push_bank) begin
      push_open = 1'b0;
      push_hit = 1'b0;
    end
    if (assemble && row_cmd_q == 3'(ROW_PREA) && row_bank_q[4:3] == push_bank[4:3]) begin
      push_open = 1'b0;
      push_hit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~removed) | push_slot;
    end
  end

  logic act_now;
  logic pre_now;
  logic prea_now;

  assign act_now = assemble && row_cmd_q == 3'(ROW_ACT);
  assign pre_now = assemble && row_cmd_q == 3'(ROW_PRE);
  assign prea_now = assemble && row_cmd_q == 3'(ROW_PREA);

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (reset) begin
        hit_q[e] <= 1'b0;
        open_q[e] <= 1'b0;
      end else if (push_slot[e]) begin
        hit_q[e] <= push_hit;
        open_q[e] <= push_open;
      end else if (act_now && act_same_bank[e]) begin
        hit_q[e] <= act_same_page[e];
        open_q[e] <= 1'b1;
      end else if ((pre_now && act_same_bank[e]) || (prea_now && row_bank_q[4:3] == entry_rank[e])) begin
        hit_q[e] <= 1'b0;
        open_q[e] <= 1'b0;
      end
    end
  end

  // ACT to column command: a request that finds its row already open waits a full tRCD
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (reset) begin
        col_wait_q[e] <= '0;
      end else if (push_slot[e] || (act_now && act_same_page[e])) begin
        col_wait_q[e] <= params.trcd;
      end else if (col_wait_q[e] != '0) begin
        col_wait_q[e] <= col_wait_q[e] - 5'd1;
      end
    end
  end

  // Credits back to the crossbar, one bit per entry that left
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_freed <= '0;
    end else begin
      entry_freed[0] <= |(removed & ~entry_write);
      entry_freed[1] <= |(removed & entry_write);
    end
  end

  // Channel pins
  logic [ROW_CMD_BITS-1:0] row_word;
  logic [COL_CMD_BITS-1:0] col0_word;
  logic [COL_CMD_BITS-1:0] col1_word;

  always_comb begin
    row_word = '0;
    row_word[23:21] = row_cmd_q;
    row_word[20:19] = row_bank_q[4:3];
    if (row_cmd_q == 3'(ROW_ACT) || row_cmd_q == 3'(ROW_PRE)) begin
      row_word[18:16] = row_bank_q[2:0];
    end
    if (row_cmd_q == 3'(ROW_ACT)) begin
      row_word[15:0] = row_row_q;
    end
    if (row_cmd_q == 3'(ROW_NOP)) begin
      row_word = '0;
    end
    col0_word = '0;
    if (slot0_valid_q) begin
      col0_word = {slot0_cmd, slot0_bank_q, slot0_col_q};
    end
    col1_word = '0;
    if (slot1_cmd == 2'(COL_RD)) begin
      col1_word = {slot1_cmd, slot1_bank, slot1_col};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !assemble) begin
      ch_dn_frame <= 1'b0;
      ch_dn_row <= '0;
      ch_dn_col0 <= '0;
      ch_dn_col1 <= '0;
    end else begin
      ch_dn_frame <= 1'b1;
      ch_dn_row <= row_word;
      ch_dn_col0 <= col0_word;
      ch_dn_col1 <= col1_word;
    end
  end

  // Return calendar, written at each grant with the arrival cycle of beat 0
  always_ff @(posedge clk) begin
    if (reset) begin
      cal_valid <= 1'b0;
    end else begin
      cal_valid <= grant_valid && (slot0_form || slot1_form);
    end
    cal_index <= cycle_q + 6'd3 + 6'(granted_pos ? params.rl1 : params.rl0);
    cal_rec.valid <= 1'b1;
    cal_rec.port <= granted_port;
    cal_rec.slot <= granted_slot;
  end

  // Write data, and the line's return to the free list after its SRAM 1 read
  logic       release_valid_q;
  logic [5:0] release_line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_out_valid <= 1'b0;
    end else begin
      wr_out_valid <= assemble && slot0_valid_q && slot0_write_q;
    end
    if (assemble) begin
      wr_out_line <= slot0_wbuf_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid_q <= 1'b0;
    end else if (phase_q == 2'd0) begin
      release_valid_q <= wr_out_valid;
    end
    if (phase_q == 2'd0) begin
      release_line_q <= wr_out_line;
    end
  end

  // Write-buffer free list. The line on offer is taken in the cycle the crossbar raises wbuf_alloc,
  // so we keep the next offer ready from the lines other than the one on offer.
  logic [WBUF_LINES-1:0] free_q;
  logic [WBUF_LINES-1:0] free_next;
  logic [WBUF_LINES-1:0] free_other;
  logic [5:0]            lowest_free;
  logic [5:0]            lowest_other;

  always_comb begin
    free_next = free_q;
    if (wbuf_alloc) begin
      free_next[wbuf_free_line] = 1'b0;
    end
    if (release_valid_q && phase_q == 2'd0) begin
      free_next[release_line_q] = 1'b1;
    end
    if (wbuf_abort_valid) begin
      free_next[wbuf_abort_line] = 1'b1;
    end
    free_other = free_q;
    free_other[wbuf_free_line] = 1'b0;
    lowest_free = '0;
    lowest_other = '0;
    for (int i = WBUF_LINES - 1; i >= 0; i--) begin
      if (free_q[i]) begin
        lowest_free = 6'(i);
      end
      if (free_other[i]) begin
        lowest_other = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
      wbuf_free_valid <= 1'b0;
      wbuf_free_line <= '0;
    end else begin
      free_q <= free_next;
      wbuf_free_valid <= wbuf_alloc ? |free_other : |free_q;
      wbuf_free_line <= wbuf_alloc ? lowest_other : lowest_free;
    end
  end

  // Idle: empty queue, nothing picked, no read beat to come, every timer run out
  logic [8:0] quiet_q;
  logic [8:0] quiet_next;
  logic [8:0] quiet_load;

  always_comb begin
    quiet_load = '0;
    if (row_cmd_q == 3'(ROW_ACT)) begin
      quiet_load = 9'(act_load_q);
      if (9'(params.tfaw) > quiet_load) begin
        quiet_load = 9'(params.tfaw);
      end
      if (9'(params.trrd) > quiet_load) begin
        quiet_load = 9'(params.trrd);
      end
    end
    if (row_cmd_q == 3'(ROW_PRE) || row_cmd_q == 3'(ROW_PREA)) begin
      quiet_load = 9'(params.trp);
    end
    if (row_cmd_q == 3'(ROW_REF)) begin
      quiet_load = params.trfc;
    end
    if (slot0_valid_q && 9'd72 > quiet_load) begin
      quiet_load = 9'd72;
    end
    if (slot1_cmd == 2'(COL_RD) && 9'd72 > quiet_load) begin
      quiet_load = 9'd72;
    end
    quiet_next = quiet_q == '0 ? '0 : quiet_q - 9'd1;
    if (assemble && quiet_load > quiet_next) begin
      quiet_next = quiet_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_q <= '0;
    end else begin
      quiet_q <= quiet_next;
    end
  end

  logic refresh_busy;

  always_comb begin
    refresh_busy = 1'b0;
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (refresh_q[r] != REFRESH_IDLE) begin
        refresh_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_idle <= 1'b0;
    end else begin
      sched_idle <= recovered
                 && valid_q == '0
                 && !push_valid
                 && !slot0_valid_q
                 && row_cmd_q == 3'(ROW_NOP)
                 && quiet_q == '0
                 && !refresh_busy
                 && !release_valid_q
                 && !wr_out_valid;
    end
  end

endmodule
