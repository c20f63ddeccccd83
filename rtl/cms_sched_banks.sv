// Bank and rank tables of one channel. Each of the 32 banks keeps its open
// row and one down-counter: while the bank is open it counts until a PRE is
// allowed (tRAS, tRTP, tWR), and once closed until the next ACT (tRP). An
// ACT loads at least tRC-tRP, so that ACT to ACT keeps tRC. Each rank keeps
// counters for tRP and tRFC, tWTR, tRRD and its last four ACTs, and each
// cascade position one for tRDWR and one for tWRRD, because its two ranks
// share one data bus. A frame's commands are applied at
// the end of the cycle before they reach the pins, so a counter value c in
// cycle x means that the command is allowed from cycle x+c on, and the flags
// compare against the cycles left until the command they are used for.
module cms_sched_banks
  import cms_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  // Frame applied at the end of this cycle
  input  logic                  update,
  input  logic [2:0]            row_cmd,
  input  logic [4:0]            row_bank,
  input  logic [15:0]           row_row,
  input  logic [1:0]            col0_cmd,
  input  logic [4:0]            col0_bank,
  input  logic                  col1_read,
  input  logic [4:0]            col1_bank,
  input  params_t               params,
  // Open row of one bank, for requests entering the queue
  input  logic [4:0]            lookup_bank,
  output logic                  lookup_open,
  output logic [15:0]           lookup_row,
  // Flags, six cycles ahead for column commands and three for row commands
  output logic [NUM_BANKS-1:0]  bank_ready,
  output logic [NUM_RANKS-1:0]  rank_col_ok,
  output logic [NUM_RANKS-1:0]  rank_read_ok,
  output logic [NUM_RANKS-1:0]  rank_row_ok,
  output logic [NUM_RANKS-1:0]  rank_act_ok,
  output logic [NUM_RANKS-1:0]  rank_prea_ok,
  output logic [1:0]            pos_read_ok,
  output logic [1:0]            pos_write_ok,
  output logic [NUM_BANKS-1:0]  bank_open
);

  // The read latencies, tRCD and tREFI are used elsewhere
  logic params_unused;

  assign params_unused = ^{params.trefi, params.trcd, params.rl1, params.rl0};

  function automatic logic [5:0] count_down(logic [5:0] value);
    return value == '0 ? '0 : value - 6'd1;
  endfunction

  function automatic logic [6:0] bank_down(logic [6:0] value);
    return value == '0 ? '0 : value - 7'd1;
  endfunction

  // Commands of the frame, decoded per bank and rank
  logic [NUM_BANKS-1:0] act_hit;
  logic [NUM_BANKS-1:0] pre_hit;
  logic [NUM_BANKS-1:0] col0_read_hit;
  logic [NUM_BANKS-1:0] col0_write_hit;
  logic [NUM_BANKS-1:0] col1_hit;
  logic [NUM_RANKS-1:0] prea_hit;
  logic [NUM_RANKS-1:0] ref_hit;
  logic [NUM_RANKS-1:0] act_rank_hit;
  logic [NUM_RANKS-1:0] write_rank_hit;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      act_hit[b] = update && row_cmd == 3'(ROW_ACT) && row_bank == 5'(b);
      pre_hit[b] = update && row_cmd == 3'(ROW_PRE) && row_bank == 5'(b);
      col0_read_hit[b] = update && col0_cmd == 2'(COL_RD) && col0_bank == 5'(b);
      col0_write_hit[b] = update && col0_cmd == 2'(COL_WR) && col0_bank == 5'(b);
      col1_hit[b] = update && col1_read && col1_bank == 5'(b);
    end
    for (int r = 0; r < NUM_RANKS; r++) begin
      prea_hit[r] = update && row_cmd == 3'(ROW_PREA) && row_bank[4:3] == 2'(r);
      ref_hit[r] = update && row_cmd == 3'(ROW_REF) && row_bank[4:3] == 2'(r);
      act_rank_hit[r] = update && row_cmd == 3'(ROW_ACT) && row_bank[4:3] == 2'(r);
      write_rank_hit[r] = update && col0_cmd == 2'(COL_WR) && col0_bank[4:3] == 2'(r);
    end
  end

  // Bank table
  logic [NUM_BANKS-1:0]       open_q;
  logic [NUM_BANKS-1:0][15:0] row_q;
  logic [NUM_BANKS-1:0][6:0]  pre_count_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (reset || pre_hit[b] || prea_hit[b / BANKS_PER_RANK]) begin
        open_q[b] <= 1'b0;
      end else if (act_hit[b]) begin
        open_q[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (act_hit[b]) begin
        row_q[b] <= row_row;
      end
    end
  end

  // ACT load: tRAS, or tRC-tRP when that is longer
  logic [6:0] cycle_gap;
  logic [6:0] act_load;

  assign cycle_gap = params.trc - 7'(params.trp);

  always_comb begin
    act_load = 7'(params.tras);
    if (params.trc > 7'(params.trp) && cycle_gap > 7'(params.tras)) begin
      act_load = cycle_gap;
    end
  end

  // The counter only grows at a column command, so we take the maximum once per slot
  logic [6:0] col0_base;
  logic [6:0] col0_value;
  logic [6:0] col1_base;
  logic [6:0] col1_value;
  logic [6:0] read_load;

  assign read_load = 7'(params.trtp);

  always_comb begin
    col0_base = bank_down(pre_count_q[col0_bank]);
    col0_value = col0_cmd == 2'(COL_WR) ? 7'(params.twr) : read_load;
    if (col0_base > col0_value) begin
      col0_value = col0_base;
    end
    col1_base = bank_down(pre_count_q[col1_bank]);
    if (col0_cmd != 2'(COL_NOP) && col0_bank == col1_bank) begin
      col1_base = col0_value;
    end
    col1_value = read_load + 7'd2;
    if (col1_base > col1_value) begin
      col1_value = col1_base;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (reset) begin
        pre_count_q[b] <= '0;
      end else if (act_hit[b]) begin
        pre_count_q[b] <= act_load;
      end else if (pre_hit[b]) begin
        pre_count_q[b] <= 7'(params.trp);
      end else if (col1_hit[b]) begin
        pre_count_q[b] <= col1_value;
      end else if (col0_read_hit[b] || col0_write_hit[b]) begin
        pre_count_q[b] <= col0_value;
      end else begin
        pre_count_q[b] <= bank_down(pre_count_q[b]);
      end
    end
  end

  // Bank flag: a PRE may follow while open, an ACT once closed
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_ready[b] = pre_count_q[b] <= 7'd3;
    end
  end

  assign lookup_open = open_q[lookup_bank];
  assign bank_open = open_q;
  assign lookup_row = row_q[lookup_bank];

  // Rank counters
  logic [NUM_RANKS-1:0][8:0] rank_count_q;
  logic [NUM_RANKS-1:0][5:0] wtr_count_q;
  logic [NUM_RANKS-1:0][3:0] rrd_count_q;
  logic [NUM_RANKS-1:0][3:0][5:0] faw_count_q;

  // tRP after PREA and tRFC after REF share one counter
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (reset) begin
        rank_count_q[r] <= '0;
      end else if (ref_hit[r]) begin
        rank_count_q[r] <= params.trfc;
      end else if (prea_hit[r]) begin
        rank_count_q[r] <= 9'(params.trp);
      end else if (rank_count_q[r] != '0) begin
        rank_count_q[r] <= rank_count_q[r] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (reset) begin
        wtr_count_q[r] <= '0;
      end else if (write_rank_hit[r]) begin
        wtr_count_q[r] <= params.twtr;
      end else if (wtr_count_q[r] != '0) begin
        wtr_count_q[r] <= wtr_count_q[r] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (reset) begin
        rrd_count_q[r] <= '0;
      end else if (act_rank_hit[r]) begin
        rrd_count_q[r] <= params.trrd;
      end else if (rrd_count_q[r] != '0) begin
        rrd_count_q[r] <= rrd_count_q[r] - 4'd1;
      end
    end
  end

  // Last four ACTs, most recent first
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      if (reset) begin
        faw_count_q[r] <= '0;
      end else if (act_rank_hit[r]) begin
        faw_count_q[r][0] <= params.tfaw;
        faw_count_q[r][1] <= count_down(faw_count_q[r][0]);
        faw_count_q[r][2] <= count_down(faw_count_q[r][1]);
        faw_count_q[r][3] <= count_down(faw_count_q[r][2]);
      end else begin
        faw_count_q[r][0] <= count_down(faw_count_q[r][0]);
        faw_count_q[r][1] <= count_down(faw_count_q[r][1]);
        faw_count_q[r][2] <= count_down(faw_count_q[r][2]);
        faw_count_q[r][3] <= count_down(faw_count_q[r][3]);
      end
    end
  end

  // Bus turnaround per cascade position. A slot 1 RD counts from the frame's
  // third cycle, and its load always covers what is left of an earlier one.
  logic [1:0][6:0] rdwr_count_q;
  logic [1:0][5:0] wrrd_count_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset) begin
        rdwr_count_q[k] <= '0;
      end else if (update && col1_read && col1_bank[4] == 1'(k)) begin
        rdwr_count_q[k] <= 7'(params.trdwr[k]) + 7'd2;
      end else if (update && col0_cmd == 2'(COL_RD) && col0_bank[4] == 1'(k)) begin
        rdwr_count_q[k] <= 7'(params.trdwr[k]);
      end else if (rdwr_count_q[k] != '0) begin
        rdwr_count_q[k] <= rdwr_count_q[k] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset) begin
        wrrd_count_q[k] <= '0;
      end else if (update && col0_cmd == 2'(COL_WR) && col0_bank[4] == 1'(k)) begin
        wrrd_count_q[k] <= params.twrrd[k];
      end else if (wrrd_count_q[k] != '0) begin
        wrrd_count_q[k] <= wrrd_count_q[k] - 6'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pos_read_ok[k] = wrrd_count_q[k] <= 6'd6;
      pos_write_ok[k] = rdwr_count_q[k] <= 7'd6;
    end
  end

  // Rank flags
  always_comb begin
    for (int r = 0; r < NUM_RANKS; r++) begin
      rank_col_ok[r] = rank_count_q[r] <= 9'd6;
      rank_read_ok[r] = wtr_count_q[r] <= 6'd6;
      rank_row_ok[r] = rank_count_q[r] <= 9'd3;
      rank_act_ok[r] = rrd_count_q[r] <= 4'd3 && faw_count_q[r][3] <= 6'd3;
      rank_prea_ok[r] = rank_count_q[r] <= 9'd3;
      for (int b = r * BANKS_PER_RANK; b < (r + 1) * BANKS_PER_RANK; b++) begin
        if (open_q[b] && !bank_ready[b]) begin
          rank_prea_ok[r] = 1'b0;
        end
      end
    end
  end

endmodule
