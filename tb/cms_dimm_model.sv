`timescale 1ns/1ps

// Link and both cascaded DIMM buffers behind one channel port.
module cms_dimm_model
  import cms_ref_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   channel,
  input  logic         dn_frame,
  input  logic [23:0]  dn_row,
  input  logic [13:0]  dn_col0,
  input  logic [13:0]  dn_col1,
  input  logic [127:0] dn_wdata,
  output logic         up_valid,
  output logic [255:0] up_data
);

  // Nothing here follows the switch's reset: open rows, timers and beats in flight survive it
  class link_state;
    localparam int HISTORY = 64;
    localparam longint FOREVER = 64'sd1 <<< 60;

    typedef struct {
      longint at;
      logic [255:0] data;
      bit last;
      int unsigned addr;
      logic [511:0] line;
      longint command_cycle;
    } beat_t;

    typedef struct {
      longint command_cycle;
      int unsigned addr;
      logic [511:0] line;
    } write_frame_t;

    typedef struct {
      longint first;
      longint last;
      longint command_cycle;
      bit write;
    } burst_t;

    // A reset keeps the refresh record only when R - E is at most tREFI minus these
    localparam int REFRESH_FORCE_LATENCY = 160;
    localparam int RECOVERY_REF_LATEST = 574;

    // Control from the bench
    logic [1:0] channel = 2'd0;
    logic up_valid = 1'b0;
    logic [255:0] up_data = '0;
    longint cycle = 0;
    bit armed = 0;
    longint armed_from = FOREVER;
    bit link_noise = 0;
    longint relaxed_from = FOREVER;
    longint relaxed_to = 0;
    longint quiet_from = FOREVER;
    longint quiet_to = 0;
    int errors = 0;
    link_event_t events [$];

    // Parameter epochs
    int epoch_value [HISTORY][PARAM_COUNT];
    longint epoch_start [HISTORY];
    int epoch_count = 1;

    // Bank and rank state
    bit bank_open [4][8];
    int open_row [4][8];
    longint last_act [4][8];
    longint last_pre [4][8];
    longint last_rd [4][8];
    longint last_wr [4][8];
    longint rank_act [4][4];
    longint rank_wr [4];
    longint rank_ref [4];
    longint rank_prea [4];
    longint refresh_base [4];

    // Refresh as the DRAM counts it: its own tREFI, kept across resets
    int dram_trefi = 3500;
    int owed [4];
    int most_owed [4];
    longint next_interval [4];
    longint recovery_from = FOREVER;
    longint recovery_check_at = FOREVER;

    // DRAM bus of each cascade position
    burst_t bursts [2][$];
    longint position_rd [2];
    longint position_wr [2];
    int bus_checks = 0;

    // Memory, returns and write frames
    logic [511:0] memory [int unsigned];
    beat_t beats [$];
    write_frame_t write_frames [$];
    logic [63:0] noise_state = 64'h0;

    int act_count = 0;
    int ref_count = 0;
    int rd_count = 0;
    int wr_count = 0;

    function new();
      for (int i = 0; i < PARAM_COUNT; i++)
        epoch_value[0][i] = param_reset(i);
      epoch_start[0] = NEVER;
      for (int r = 0; r < 4; r++) begin
        for (int b = 0; b < 8; b++) begin
          bank_open[r][b] = 0;
          open_row[r][b] = 0;
          last_act[r][b] = NEVER;
          last_pre[r][b] = NEVER;
          last_rd[r][b] = NEVER;
          last_wr[r][b] = NEVER;
        end
        for (int k = 0; k < 4; k++)
          rank_act[r][k] = NEVER;
        rank_wr[r] = NEVER;
        rank_ref[r] = NEVER;
        rank_prea[r] = NEVER;
        refresh_base[r] = 0;
        owed[r] = 0;
        most_owed[r] = 0;
        next_interval[r] = FOREVER;
      end
      for (int k = 0; k < 2; k++) begin
        position_rd[k] = NEVER;
        position_wr[k] = NEVER;
      end
      up_valid = 1'b0;
      up_data = '0;
    endfunction

    // Bench interface
    function void violation(string text);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL channel %0d cycle %0d: %s", channel, cycle, text);
        $error("channel %0d cycle %0d: %s", channel, cycle, text);
      end
    endfunction

    function void arm(longint now);
      armed = 1;
      armed_from = now;
      noise_state = mix64(64'(channel) + 64'h1234);
      restart_refresh(now);
    endfunction

    // Parameters in force for commands from cycle start on
    function void set_params(cms_params params, longint start);
      int k;
      if (epoch_count == HISTORY) begin
        for (int e = 1; e < HISTORY; e++) begin
          epoch_start[e - 1] = epoch_start[e];
          for (int i = 0; i < PARAM_COUNT; i++)
            epoch_value[e - 1][i] = epoch_value[e][i];
        end
        epoch_count--;
      end
      k = epoch_count;
      epoch_start[k] = start;
      for (int i = 0; i < PARAM_COUNT; i++)
        epoch_value[k][i] = params.value[i];
      epoch_count++;
    endfunction

    function void restart_refresh(longint now);
      for (int r = 0; r < 4; r++) begin
        refresh_base[r] = now;
        owed[r] = 0;
        next_interval[r] = now + dram_trefi;
      end
    endfunction

    // The DRAM's own refresh interval, which CONFIG follows; a change starts the record afresh
    function void set_dram_trefi(int value, longint now);
      if (value == dram_trefi)
        return;
      dram_trefi = value;
      restart_refresh(now);
    endfunction

    // Reset of the switch: commands may be stale from e, are NOP from e + 3, frames resume at r + 4
    function void reset_started(longint e);
      relaxed_from = e;
      relaxed_to = FOREVER;
      quiet_from = e + 3;
      quiet_to = FOREVER;
      recovery_check_at = FOREVER;
    endfunction

    // The record of REFs runs on through a reset short enough for the recovery REF to
    // keep the DRAM's contents, and starts afresh after a longer one
    function void reset_ended(longint r);
      relaxed_to = r + 4;
      quiet_to = r + 4;
      recovery_from = r;
      recovery_check_at = r + 600;
      if (r - relaxed_from > dram_trefi - REFRESH_FORCE_LATENCY - RECOVERY_REF_LATEST)
        restart_refresh(r);
    endfunction

    function bit relaxed(longint t);
      return t >= relaxed_from && t < relaxed_to;
    endfunction

    // The rule between a first command in cycle t and a later one uses the value in force at t.
    // Just before a switch both sets are possible, so we take the smaller one.
    function int param_at(int index, longint t);
      int k;
      int value;
      k = epoch_count - 1;
      while (k > 0 && epoch_start[k] > t)
        k--;
      value = epoch_value[k][index];
      if (k + 1 < epoch_count && t >= epoch_start[k + 1] - 8 && epoch_value[k + 1][index] < value)
        value = epoch_value[k + 1][index];
      return value;
    endfunction

    function int param_now(int index);
      return epoch_value[epoch_count - 1][index];
    endfunction

    function void push_event(link_event_kind_e kind, longint at, longint command_cycle, int rank,
                             int bank, int unsigned addr, logic [511:0] line);
      link_event_t ev;
      ev.kind = kind;
      ev.at = at;
      ev.command_cycle = command_cycle;
      ev.rank = rank;
      ev.bank = bank;
      ev.addr = addr;
      ev.line = line;
      events.push_back(ev);
    endfunction

    function logic [511:0] read_memory(int unsigned addr);
      if (memory.exists(addr))
        return memory[addr];
      return initial_line(addr);
    endfunction

    function void need(longint gap, int index, longint first, string what);
      int limit;
      limit = param_at(index, first);
      if (gap < limit)
        violation($sformatf("%s: %0d cycles, %s is %0d", what, gap, param_name(index), limit));
    endfunction

    function int unsigned column_line(int rank, int bank, int column);
      return line_address(int'(channel), rank >> 1, rank & 1, bank, open_row[rank][bank], column);
    endfunction

    // Row commands
    function void row_command(logic [23:0] word, longint t);
      int command;
      int rank;
      int bank;
      int row;
      command = int'(word[23:21]);
      rank = int'(word[20:19]);
      bank = int'(word[18:16]);
      row = int'(word[15:0]);

      case (command)
        ROW_NOP: begin
          if (word != 0)
            violation($sformatf("row NOP with nonzero fields %h", word));
        end

        ROW_ACT: begin
          act_count++;
          if (bank_open[rank][bank])
            violation($sformatf("ACT to open bank %0d of rank %0d", bank, rank));
          need(t - last_pre[rank][bank], P_TRP, last_pre[rank][bank], "PRE to ACT");
          need(t - last_act[rank][bank], P_TRC, last_act[rank][bank], "ACT to ACT, same bank");
          need(t - rank_act[rank][0], P_TRRD, rank_act[rank][0], "ACT to ACT, same rank");
          need(t - rank_act[rank][3], P_TFAW, rank_act[rank][3], "four-activate window");
          need(t - rank_ref[rank], P_TRFC, rank_ref[rank], "REF to ACT");
          for (int k = 3; k > 0; k--)
            rank_act[rank][k] = rank_act[rank][k - 1];
          rank_act[rank][0] = t;
          bank_open[rank][bank] = 1;
          open_row[rank][bank] = row;
          last_act[rank][bank] = t;
          push_event(EV_ACT, t, t, rank, bank, 32'(row), '0);
        end

        ROW_PRE: begin
          if (row != 0)
            violation($sformatf("PRE with row field %h", row));
          if (!bank_open[rank][bank])
            violation($sformatf("PRE to closed bank %0d of rank %0d", bank, rank));
          need(t - last_act[rank][bank], P_TRAS, last_act[rank][bank], "ACT to PRE");
          need(t - last_rd[rank][bank], P_TRTP, last_rd[rank][bank], "RD to PRE");
          need(t - last_wr[rank][bank], P_TWR, last_wr[rank][bank], "WR to PRE");
          need(t - rank_ref[rank], P_TRFC, rank_ref[rank], "REF to PRE");
          bank_open[rank][bank] = 0;
          last_pre[rank][bank] = t;
          push_event(EV_PRE, t, t, rank, bank, 0, '0);
        end

        ROW_PREA: begin
          if (bank != 0 || row != 0)
            violation($sformatf("PREA with bank or row field %h", word));
          need(t - rank_ref[rank], P_TRFC, rank_ref[rank], "REF to PREA");
          for (int b = 0; b < 8; b++) begin
            if (bank_open[rank][b]) begin
              need(t - last_act[rank][b], P_TRAS, last_act[rank][b], "ACT to PREA");
              need(t - last_rd[rank][b], P_TRTP, last_rd[rank][b], "RD to PREA");
              need(t - last_wr[rank][b], P_TWR, last_wr[rank][b], "WR to PREA");
            end
            bank_open[rank][b] = 0;
            last_pre[rank][b] = t;
          end
          rank_prea[rank] = t;
          push_event(EV_PREA, t, t, rank, 0, 0, '0);
        end

        ROW_REF: begin
          ref_count++;
          if (bank != 0 || row != 0)
            violation($sformatf("REF with bank or row field %h", word));
          for (int b = 0; b < 8; b++)
            if (bank_open[rank][b])
              violation($sformatf("REF to rank %0d with bank %0d open", rank, b));
          need(t - rank_prea[rank], P_TRP, rank_prea[rank], "PREA to REF");
          need(t - rank_ref[rank], P_TRFC, rank_ref[rank], "REF to REF");
          rank_ref[rank] = t;
          if (owed[rank] > -8)
            owed[rank]--;
          push_event(EV_REF, t, t, rank, 0, 0, '0);
        end

        default: violation($sformatf("row command code %0d", command));
      endcase
    endfunction

    // A burst on the position's DRAM bus must keep BUS_GAP idle cycles from every burst of the other direction
    function void bus_burst(int position, longint t, bit write);
      burst_t burst;
      string kind;
      string other_kind;
      kind = "read";
      if (write)
        kind = "write";
      burst.first = t + (write ? BUS_WRITE_DELAY[position] : BUS_READ_DELAY[position]);
      burst.last = burst.first + BUS_BURST - 1;
      burst.command_cycle = t;
      burst.write = write;
      while (bursts[position].size() > 0 && bursts[position][0].last + 64 < t)
        void'(bursts[position].pop_front());
      foreach (bursts[position][i]) begin
        burst_t other;
        other = bursts[position][i];
        if (other.write == write)
          continue;
        other_kind = "read";
        if (other.write)
          other_kind = "write";
        bus_checks++;
        if (burst.first <= other.last + BUS_GAP && other.first <= burst.last + BUS_GAP)
          violation($sformatf("DRAM bus of position %0d: %s burst of cycles %0d-%0d (command cycle %0d) meets %s burst of cycles %0d-%0d (command cycle %0d)",
                              position, kind, burst.first, burst.last, t,
                              other_kind, other.first, other.last, other.command_cycle));
      end
      bursts[position].push_back(burst);
    endfunction

    // Column commands; t is the command cycle of the slot
    function void column_command(logic [13:0] word, longint t, bit second_slot);
      int command;
      int rank;
      int bank;
      int column;
      int unsigned addr;
      command = int'(word[13:12]);
      rank = int'(word[11:10]);
      bank = int'(word[9:7]);
      column = int'(word[6:0]);

      case (command)
        COL_NOP: begin
          if (word != 0)
            violation($sformatf("column NOP with nonzero fields %h", word));
        end

        COL_RD: begin
          int latency;
          logic [511:0] line;
          beat_t beat;
          rd_count++;
          if (!bank_open[rank][bank])
            violation($sformatf("RD to closed bank %0d of rank %0d", bank, rank));
          need(t - last_act[rank][bank], P_TRCD, last_act[rank][bank], "ACT to RD");
          need(t - rank_wr[rank], P_TWTR, rank_wr[rank], "WR to RD");
          need(t - position_wr[rank >> 1], P_TWRRD0 + (rank >> 1), position_wr[rank >> 1],
               $sformatf("WR to RD, position %0d", rank >> 1));
          need(t - rank_ref[rank], P_TRFC, rank_ref[rank], "REF to RD");
          bus_burst(rank >> 1, t, 0);
          position_rd[rank >> 1] = t;
          last_rd[rank][bank] = t;
          addr = column_line(rank, bank, column);
          line = read_memory(addr);
          latency = param_at((rank >> 1) != 0 ? P_RL1 : P_RL0, t);
          beat.addr = addr;
          beat.line = line;
          beat.command_cycle = t;
          beat.at = t + latency;
          beat.data = line[255:0];
          beat.last = 0;
          beats.push_back(beat);
          beat.at = t + latency + 1;
          beat.data = line[511:256];
          beat.last = 1;
          beats.push_back(beat);
          push_event(EV_RD, t, t, rank, bank, addr, line);
        end

        COL_WR: begin
          write_frame_t frame;
          wr_count++;
          if (second_slot)
            violation("WR in column slot 1");
          if (!bank_open[rank][bank])
            violation($sformatf("WR to closed bank %0d of rank %0d", bank, rank));
          need(t - last_act[rank][bank], P_TRCD, last_act[rank][bank], "ACT to WR");
          need(t - position_rd[rank >> 1], P_TRDWR0 + (rank >> 1), position_rd[rank >> 1],
               $sformatf("RD to WR, position %0d", rank >> 1));
          need(t - rank_ref[rank], P_TRFC, rank_ref[rank], "REF to WR");
          bus_burst(rank >> 1, t, 1);
          position_wr[rank >> 1] = t;
          last_wr[rank][bank] = t;
          rank_wr[rank] = t;
          addr = column_line(rank, bank, column);
          frame.command_cycle = t;
          frame.addr = addr;
          frame.line = '0;
          write_frames.push_back(frame);
          push_event(EV_WR, t, t, rank, bank, addr, '0);
        end

        default: violation($sformatf("column command code %0d", command));
      endcase
    endfunction

    function logic [63:0] noise();
      noise_state = noise_state + 64'h9e3779b97f4a7c15;
      return mix64(noise_state);
    endfunction

    function void step(logic dn_frame, logic [23:0] dn_row, logic [13:0] dn_col0,
                       logic [13:0] dn_col1, logic [127:0] dn_wdata);
      bit frame_cycle;
      bit any_command;
      bit data_cycle;
      int beat_count;
      beat_t beat;
      logic [63:0] dice;

      cycle = cycle + 1;

      if (armed && cycle >= armed_from) begin
        frame_cycle = dn_frame === 1'b1;
        any_command = (dn_row !== '0) || (dn_col0 !== '0) || (dn_col1 !== '0);

        // Commands
        if (cycle >= quiet_from && cycle < quiet_to) begin
          if (any_command)
            violation("command while the switch is in reset");
        end else if (relaxed(cycle)) begin
          if (any_command && !$isunknown({dn_row, dn_col0, dn_col1})) begin
            row_command(dn_row, cycle);
            column_command(dn_col0, cycle, 0);
            column_command(dn_col1, cycle + 2, 1);
          end
        end else if ($isunknown({dn_frame, dn_row, dn_col0, dn_col1})) begin
          violation("unknown value on the downstream commands");
        end else if (!frame_cycle) begin
          if (any_command)
            violation($sformatf("command outside a frame's first cycle: row %h col0 %h col1 %h",
                                dn_row, dn_col0, dn_col1));
        end else begin
          row_command(dn_row, cycle);
          column_command(dn_col0, cycle, 0);
          column_command(dn_col1, cycle + 2, 1);
        end

        // Write data, quarter q of a WR in cycle F arrives in cycle F + 4 + q
        data_cycle = 0;
        while (write_frames.size() > 0 && write_frames[0].command_cycle + 7 < cycle)
          void'(write_frames.pop_front());
        foreach (write_frames[i]) begin
          longint offset;
          offset = cycle - write_frames[i].command_cycle - 4;
          if (offset >= 0 && offset < 4) begin
            if (data_cycle && !relaxed(cycle))
              violation("write data frames overlap");
            data_cycle = 1;
            write_frames[i].line[128*offset +: 128] = dn_wdata;
            if (offset == 3) begin
              memory[write_frames[i].addr] = write_frames[i].line;
              push_event(EV_WRITE_DATA, cycle, write_frames[i].command_cycle, 0, 0,
                         write_frames[i].addr, write_frames[i].line);
            end
          end
        end
        if (!data_cycle && !relaxed(cycle) && dn_wdata !== '0)
          violation($sformatf("write data %h with no WR in the previous frame", dn_wdata));

        // Refresh interval and refreshes owed, for the DRAM's tREFI
        for (int r = 0; r < 4; r++) begin
          longint base;
          base = rank_ref[r] > refresh_base[r] ? rank_ref[r] : refresh_base[r];
          if (!relaxed(cycle) && cycle - base > 9 * longint'(dram_trefi)) begin
            violation($sformatf("rank %0d had no REF for %0d cycles, 9 x tREFI is %0d",
                                r, cycle - base, 9 * dram_trefi));
            refresh_base[r] = cycle;
          end
          if (cycle >= next_interval[r]) begin
            owed[r]++;
            next_interval[r] += dram_trefi;
            if (owed[r] > most_owed[r])
              most_owed[r] = owed[r];
          end
          // Two more than eight, for the phase of the switch's own interval counter and
          // an interval that ends while a forced REF is on its way
          if (owed[r] > 10) begin
            violation($sformatf("rank %0d owes %0d refreshes of %0d cycles", r, owed[r], dram_trefi));
            owed[r] = 8;
          end
        end

        // One REF to every rank in the recovery after a reset
        if (cycle == recovery_check_at) begin
          for (int r = 0; r < 4; r++)
            if (rank_ref[r] < recovery_from)
              violation($sformatf("rank %0d got no REF between R (%0d) and R+600", r, recovery_from));
        end
      end

      // Upstream beats
      beat_count = 0;
      dice = noise();
      up_data = {noise(), noise(), noise(), noise()};
      up_valid = link_noise ? dice[0] : 1'b0;
      foreach (beats[i]) begin
        if (beats[i].at == cycle) begin
          beat_count++;
          beat = beats[i];
        end
      end
      if (beat_count > 1)
        violation("read beats overlap on the link");
      if (beat_count > 0) begin
        up_data = beat.data;
        up_valid = !(link_noise && dice[7:4] == 0);
        if (beat.last)
          push_event(EV_BEAT1, cycle, beat.command_cycle, 0, 0, beat.addr, beat.line);
      end
      for (int i = beats.size() - 1; i >= 0; i--)
        if (beats[i].at <= cycle)
          beats.delete(i);
    endfunction
  endclass

  link_state link = new();

  always @(negedge clk) begin
    link.channel = channel;
    link.step(dn_frame, dn_row, dn_col0, dn_col1, dn_wdata);
    up_valid = link.up_valid;
    up_data = link.up_data;
  end

endmodule
