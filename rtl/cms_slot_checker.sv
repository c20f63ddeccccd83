// Return-slot checker. In every decision cycle (phase 0 for slot 0, phase 2
// for slot 1) it grants at most one read per channel and one landing per port
// and cycle, matching channels to ports greedily in a channel order that
// rotates every decision. Each port keeps a window of future beat-0 landing
// cycles, read one cycle ahead at the fixed taps RL(k)+4. A candidate refused
// for a port conflict leaves a claim N frames ahead (at most one per channel),
// which is decided the cycle after the decision and reported one cycle later,
// so N puts it beyond every tap of the next decision too.
module cms_slot_checker
  import cms_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  params_t                                              params,
  input  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]               cand_valid,
  input  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0]               cand_pos,
  input  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] cand_older,
  output logic [NUM_CHANNELS-1:0]                              grant_valid,
  output logic [NUM_CHANNELS-1:0][1:0]                         grant_port,
  output logic [NUM_CHANNELS-1:0]                              claim_valid,
  output logic [NUM_CHANNELS-1:0][1:0]                         claim_port,
  output logic [NUM_CHANNELS-1:0][3:0]                         claim_frames
);

  localparam int C = NUM_CHANNELS;
  localparam int P = NUM_PORTS;
  localparam int WINDOW = 46;

  // Only the read latencies matter here
  logic params_unused;

  assign params_unused = ^{params.trefi, params.trfc, params.twtr, params.tfaw, params.trrd, params.twr,
                           params.trtp, params.trc, params.tras, params.trp, params.trcd, params.trdwr,
                           params.twrrd};

  // Frame phase, equal in every unit
  logic [1:0] phase_q;
  logic       decide;
  logic       claim_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign decide = !phase_q[0];
  assign claim_cycle = phase_q[0];

  // Taps and claim distances from the read latencies
  logic [1:0][6:0]        tap_q;
  logic [1:0][3:0]        claim_count_q;
  logic [1:0][1:0][5:0]   round_match_q;
  logic [1:0][1:0][5:0]   target_match_q;
  logic                   same_tap_q;
  logic                   same_claim_q;
  logic [1:0][1:0]        claim_link_q;
  logic [1:0][WINDOW-1:0] mark_q;
  logic [1:0][6:0]        tap;
  logic [6:0]             max_tap;
  logic [1:0][3:0]        claim_count;
  logic [1:0][6:0]        claim_tap;

  always_comb begin
    tap[0] = 7'(params.rl0) + 7'd4;
    tap[1] = 7'(params.rl1) + 7'd4;
    max_tap = tap[0] > tap[1] ? tap[0] : tap[1];
    for (int k = 0; k < 2; k++) begin
      claim_count[k] = 4'((max_tap + 7'd2 - tap[k]) >> 2) + 4'd1;
      claim_tap[k] = tap[k] + {1'b0, claim_count[k], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    tap_q <= tap;
    claim_count_q <= claim_count;
    same_tap_q <= tap[0] == tap[1];
    same_claim_q <= claim_tap[0] == claim_tap[1];
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < 2; k++) begin
        round_match_q[a][k] <= 6'd1 - 6'(tap[a]) + 6'(tap[k]);
        target_match_q[a][k] <= 6'(claim_tap[k]) - 6'd1 - 6'(tap[a]);
        claim_link_q[a][k] <= claim_tap[a] - tap[k] >= 7'd1 && claim_tap[a] - tap[k] <= 7'd3;
      end
      for (int i = 0; i < WINDOW; i++) begin
        mark_q[a][i] <= 7'(i) == tap[a] - 7'd1;
      end
    end
  end

  // Port windows, one bit per future cycle with a beat 0 landing. Read latencies above the legal
  // range read the window's end.
  logic [P-1:0][WINDOW-1:0] window_q;
  logic [P-1:0][63:0]       window_wide;
  logic [1:0][5:0]          window_index;
  logic [P-1:0][1:0]        window_tap;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      window_index[k] = tap_q[k] > 7'(WINDOW - 2) ? 6'(WINDOW - 1) : 6'(tap_q[k] + 7'd1);
    end
    for (int p = 0; p < P; p++) begin
      window_wide[p] = 64'(window_q[p]);
      for (int k = 0; k < 2; k++) begin
        window_tap[p][k] = window_wide[p][window_index[k]];
      end
    end
  end

  // Claim records, at most one per channel, counted down to their decision
  logic [C-1:0]      record_valid_q;
  logic [C-1:0][1:0] record_port_q;
  logic [C-1:0]      record_pos_q;
  logic [C-1:0][5:0] record_count_q;

  // Precomputed in the cycle before the decision: a record lands at tap k when count+tap(pos)-tap(k) is 1
  logic [P-1:0][1:0][C-1:0] claimed;
  logic [P-1:0][1:0][C-1:0] avail;
  logic [P-1:0][1:0][C-1:0] avail_q;
  logic [P-1:0][1:0][C-1:0] own_q;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < C; c++) begin
          claimed[p][k][c] = record_valid_q[c]
                          && record_port_q[c] == 2'(p)
                          && record_count_q[c] == round_match_q[record_pos_q[c]][k];
        end
        for (int c = 0; c < C; c++) begin
          avail[p][k][c] = !window_tap[p][k];
          for (int other = 0; other < C; other++) begin
            if (other != c && claimed[p][k][other]) begin
              avail[p][k][c] = 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    avail_q <= avail;
    own_q <= claimed;
  end

  // Rotating channel order
  logic [1:0] rotate_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_q <= '0;
    end else if (decide) begin
      rotate_q <= rotate_q + 2'd1;
    end
  end

  // Candidates that the decision may grant
  logic [C-1:0][P-1:0] eligible;
  logic [C-1:0][P-1:0] priority_cand;
  logic [C-1:0][P-1:0] base_conflict;
  logic [C-1:0][P-1:0] landing;
  logic [C-1:0][P-1:0] own_link_block;
  logic [C-1:0]        claim_pos_q;

  // A claim reported this cycle holds link cycles that its scheduler could not yet mask
  always_comb begin
    for (int c = 0; c < C; c++) begin
      for (int p = 0; p < P; p++) begin
        own_link_block[c][p] = claim_valid[c]
                            && claim_port[c] != 2'(p)
                            && claim_link_q[claim_pos_q[c]][cand_pos[c][p]];
        eligible[c][p] = cand_valid[c][p]
                      && avail_q[p][cand_pos[c][p]][c]
                      && !own_link_block[c][p];
        priority_cand[c][p] = eligible[c][p] && own_q[p][cand_pos[c][p]][c];
        base_conflict[c][p] = cand_valid[c][p] && !avail_q[p][cand_pos[c][p]][c];
        landing[c][p] = cand_pos[c][p] && !same_tap_q;
      end
    end
  end

  // Greedy matching, one hard-wired chain per rotation
  logic [3:0][C-1:0][P-1:0] chain_select;
  logic [3:0][C-1:0][P-1:0] chain_conflict;

  for (genvar r = 0; r < 4; r++) begin : g_rotation
    for (genvar s = 0; s < C; s++) begin : g_step
      localparam int CH = (r + s) % C;

      logic [P-1:0][1:0] taken_in;
      logic [P-1:0]      free;
      logic [P-1:0]      pick_priority;
      logic [P-1:0]      pick_age;
      logic [P-1:0]      pick;
      logic [P-1:0]      refused;
      logic              any_priority;

      if (s == 0) begin : g_first
        assign taken_in = '0;
      end else begin : g_next
        assign taken_in = g_step[s - 1].g_taken.taken_out;
      end

      always_comb begin
        for (int p = 0; p < P; p++) begin
          free[p] = eligible[CH][p] && !taken_in[p][landing[CH][p]];
        end
      end

      cms_sched_oldest #(.N(P)) u_priority (
        .request (free & priority_cand[CH]),
        .older   (cand_older[CH]),
        .select  (pick_priority)
      );

      assign any_priority = |(free & priority_cand[CH]);

      cms_sched_oldest #(.N(P)) u_age (
        .request (free),
        .older   (cand_older[CH]),
        .select  (pick_age)
      );

      assign pick = any_priority ? pick_priority : pick_age;

      always_comb begin
        for (int p = 0; p < P; p++) begin
          refused[p] = base_conflict[CH][p] || (cand_valid[CH][p] && taken_in[p][landing[CH][p]]);
        end
      end

      // The last channel of the order passes nothing on
      if (s < C - 1) begin : g_taken
        logic [P-1:0][1:0] taken_out;

        always_comb begin
          taken_out = taken_in;
          for (int p = 0; p < P; p++) begin
            if (pick[p]) begin
              taken_out[p][landing[CH][p]] = 1'b1;
            end
          end
        end
      end

      assign chain_select[r][CH] = pick;
      assign chain_conflict[r][CH] = refused;
    end
  end

  logic [C-1:0][P-1:0] select;
  logic [C-1:0][P-1:0] conflict;

  assign select = chain_select[rotate_q];
  assign conflict = chain_conflict[rotate_q];

  // Grants, and the landings they take in the port windows
  logic [C-1:0]        grant_next;
  logic [C-1:0][1:0]   grant_port_next;
  logic [P-1:0][1:0]   port_mark;

  always_comb begin
    port_mark = '0;
    for (int c = 0; c < C; c++) begin
      grant_next[c] = decide && |select[c];
      grant_port_next[c] = '0;
      for (int p = 0; p < P; p++) begin
        if (select[c][p]) begin
          grant_port_next[c] = 2'(p);
          port_mark[p][cand_pos[c][p]] = decide;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= grant_next;
    end
    grant_port <= grant_port_next;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (reset) begin
        window_q[p] <= '0;
      end else begin
        window_q[p] <= {1'b0, window_q[p][WINDOW-1:1]}
                     | (port_mark[p][0] ? mark_q[0] : '0)
                     | (port_mark[p][1] ? mark_q[1] : '0);
      end
    end
  end

  // Refusals kept for the claim cycle
  logic [C-1:0][P-1:0]        refused_q;
  logic [C-1:0][P-1:0]        refused_pos_q;
  logic [C-1:0][P-1:0][P-1:0] refused_older_q;
  logic [1:0]                 decided_rotate_q;

  always_ff @(posedge clk) begin
    if (reset || !decide) begin
      refused_q <= '0;
    end else begin
      refused_q <= conflict;
    end
    refused_pos_q <= cand_pos;
    refused_older_q <= cand_older;
    decided_rotate_q <= rotate_q;
  end

  // A new claim must not land where another channel's claim lands
  logic [C-1:0][1:0] record_target;
  logic [C-1:0][P-1:0] claim_request;
  logic [C-1:0][P-1:0] claim_pick;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      for (int k = 0; k < 2; k++) begin
        record_target[c][k] = record_valid_q[c] && record_count_q[c] == target_match_q[record_pos_q[c]][k];
      end
    end
    for (int c = 0; c < C; c++) begin
      for (int p = 0; p < P; p++) begin
        claim_request[c][p] = refused_q[c][p] && !record_valid_q[c];
        for (int other = 0; other < C; other++) begin
          if (record_port_q[other] == 2'(p) && record_target[other][refused_pos_q[c][p]]) begin
            claim_request[c][p] = 1'b0;
          end
        end
      end
    end
  end

  for (genvar c = 0; c < C; c++) begin : g_claim
    cms_sched_oldest #(.N(P)) u_claim (
      .request (claim_request[c]),
      .older   (refused_older_q[c]),
      .select  (claim_pick[c])
    );
  end

  // Two channels never claim one landing; the earlier channel of the decision keeps it
  logic [C-1:0]        claim_next;
  logic [C-1:0][1:0]   claim_port_next;
  logic [C-1:0]        claim_pos_next;
  logic [P-1:0][1:0]   claim_taken;
  logic [1:0]          channel;
  logic                pos;

  always_comb begin
    claim_next = '0;
    claim_port_next = '0;
    claim_pos_next = '0;
    claim_taken = '0;
    channel = '0;
    pos = 1'b0;
    for (int s = 0; s < C; s++) begin
      channel = decided_rotate_q + 2'(s);
      for (int p = 0; p < P; p++) begin
        if (claim_pick[channel][p]) begin
          pos = refused_pos_q[channel][p];
          claim_port_next[channel] = 2'(p);
          claim_pos_next[channel] = pos;
          if (claim_cycle && !claim_taken[p][pos]) begin
            claim_next[channel] = 1'b1;
            claim_taken[p][pos] = 1'b1;
            if (same_claim_q) begin
              claim_taken[p] = 2'b11;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid <= '0;
    end else begin
      claim_valid <= claim_next;
    end
    claim_port <= claim_port_next;
    claim_pos_q <= claim_pos_next;
    for (int c = 0; c < C; c++) begin
      claim_frames[c] <= claim_count_q[claim_pos_next[c]];
    end
  end

  // Records: placed with the claim, cleared by a grant to its port or after its decision
  always_ff @(posedge clk) begin
    for (int c = 0; c < C; c++) begin
      if (reset) begin
        record_valid_q[c] <= 1'b0;
      end else if (claim_next[c]) begin
        record_valid_q[c] <= 1'b1;
        record_port_q[c] <= claim_port_next[c];
        record_pos_q[c] <= claim_pos_next[c];
        record_count_q[c] <= {claim_count_q[claim_pos_next[c]], 2'b00} - 6'd2;
      end else if (decide && select[c][record_port_q[c]]) begin
        record_valid_q[c] <= 1'b0;
      end else begin
        record_valid_q[c] <= record_valid_q[c] && record_count_q[c] != '0;
        record_count_q[c] <= record_count_q[c] - 6'd1;
      end
    end
  end

endmodule
