`timescale 1ns/1ps

// Self-checking top-level bench of caerleon_cms, selected by +test=NAME.
module caerleon_cms_tb;
  import cms_ref_pkg::*;

  localparam int HIST = 4096;
  localparam longint FOREVER = 64'sd1 <<< 60;
  localparam logic [5:0] CODE_CONFIG_DONE = 6'b100000;

  typedef enum int {
    GEN_OFF,
    GEN_STREAM,
    GEN_RANDOM
  } generator_e;

  typedef enum int {
    RSP_ALWAYS,
    RSP_RANDOM,
    RSP_STRETCH
  } rsp_mode_e;

  typedef struct {
    bit head;
    logic [255:0] data;
    int gap;
  } request_beat_t;

  // READs and WRITEs that a config_done in cycle done_at must follow
  typedef struct {
    int port;
    int slot;
    longint header_cycle;
    longint done_at;
  } drain_read_t;

  typedef struct {
    int unsigned addr;
    logic [511:0] data;
    longint queue_cycle;
    longint done_at;
  } drain_write_t;

  // A rank or bank of -1 walks with the stream
  typedef struct {
    int channel;
    int position;
    int rank;
    int bank;
    int row;
  } stream_target_t;

  typedef enum int {
    LINK_PARAMS,
    LINK_DRAM_TREFI,
    LINK_RESET_START,
    LINK_RESET_END,
    LINK_ARM,
    LINK_NOISE
  } link_command_e;

  typedef enum int {
    WAIT_RESET_RELEASED,
    WAIT_READY,
    WAIT_SCRIPTS_EMPTY,
    WAIT_CONFIG_DONE,
    WAIT_CONFIGURED,
    WAIT_DRAINED
  } wait_condition_e;

  class link_command;
    link_command_e kind;
    longint at;
    cms_params params;
    bit flag;
  endclass

  // Clock, reset and scan
  real period_ns = 1.111;
  string test_name = "workload";
  int unsigned seed = 1;
  event cycle_done;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Requester ports
  logic req_valid [PORTS];
  logic req_head [PORTS];
  logic [255:0] req_data [PORTS];
  logic req_ready [PORTS];
  logic rsp_valid [PORTS];
  logic [255:0] rsp_data [PORTS];
  logic [5:0] rsp_slot [PORTS];
  logic rsp_last [PORTS];
  logic rsp_ready [PORTS];
  logic done_valid [PORTS];
  logic [5:0] done_slot [PORTS];
  logic stat_valid [PORTS];
  logic [5:0] stat_code [PORTS];

  // Channel ports
  logic dn_frame [CHANNELS];
  logic [23:0] dn_row [CHANNELS];
  logic [13:0] dn_col0 [CHANNELS];
  logic [13:0] dn_col1 [CHANNELS];
  logic [127:0] dn_wdata [CHANNELS];
  logic up_valid [CHANNELS];
  logic [255:0] up_data [CHANNELS];

  caerleon_cms dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rp0_req_valid(req_valid[0]),
    .rp0_req_head(req_head[0]),
    .rp0_req_data(req_data[0]),
    .rp0_req_ready(req_ready[0]),
    .rp0_rsp_valid(rsp_valid[0]),
    .rp0_rsp_data(rsp_data[0]),
    .rp0_rsp_slot(rsp_slot[0]),
    .rp0_rsp_last(rsp_last[0]),
    .rp0_rsp_ready(rsp_ready[0]),
    .rp0_done_valid(done_valid[0]),
    .rp0_done_slot(done_slot[0]),
    .rp0_stat_valid(stat_valid[0]),
    .rp0_stat_code(stat_code[0]),
    .rp1_req_valid(req_valid[1]),
    .rp1_req_head(req_head[1]),
    .rp1_req_data(req_data[1]),
    .rp1_req_ready(req_ready[1]),
    .rp1_rsp_valid(rsp_valid[1]),
    .rp1_rsp_data(rsp_data[1]),
    .rp1_rsp_slot(rsp_slot[1]),
    .rp1_rsp_last(rsp_last[1]),
    .rp1_rsp_ready(rsp_ready[1]),
    .rp1_done_valid(done_valid[1]),
    .rp1_done_slot(done_slot[1]),
    .rp1_stat_valid(stat_valid[1]),
    .rp1_stat_code(stat_code[1]),
    .rp2_req_valid(req_valid[2]),
    .rp2_req_head(req_head[2]),
    .rp2_req_data(req_data[2]),
    .rp2_req_ready(req_ready[2]),
    .rp2_rsp_valid(rsp_valid[2]),
    .rp2_rsp_data(rsp_data[2]),
    .rp2_rsp_slot(rsp_slot[2]),
    .rp2_rsp_last(rsp_last[2]),
    .rp2_rsp_ready(rsp_ready[2]),
    .rp2_done_valid(done_valid[2]),
    .rp2_done_slot(done_slot[2]),
    .rp2_stat_valid(stat_valid[2]),
    .rp2_stat_code(stat_code[2]),
    .rp3_req_valid(req_valid[3]),
    .rp3_req_head(req_head[3]),
    .rp3_req_data(req_data[3]),
    .rp3_req_ready(req_ready[3]),
    .rp3_rsp_valid(rsp_valid[3]),
    .rp3_rsp_data(rsp_data[3]),
    .rp3_rsp_slot(rsp_slot[3]),
    .rp3_rsp_last(rsp_last[3]),
    .rp3_rsp_ready(rsp_ready[3]),
    .rp3_done_valid(done_valid[3]),
    .rp3_done_slot(done_slot[3]),
    .rp3_stat_valid(stat_valid[3]),
    .rp3_stat_code(stat_code[3]),
    .ch0_dn_frame(dn_frame[0]),
    .ch0_dn_row(dn_row[0]),
    .ch0_dn_col0(dn_col0[0]),
    .ch0_dn_col1(dn_col1[0]),
    .ch0_dn_wdata(dn_wdata[0]),
    .ch0_up_valid(up_valid[0]),
    .ch0_up_data(up_data[0]),
    .ch1_dn_frame(dn_frame[1]),
    .ch1_dn_row(dn_row[1]),
    .ch1_dn_col0(dn_col0[1]),
    .ch1_dn_col1(dn_col1[1]),
    .ch1_dn_wdata(dn_wdata[1]),
    .ch1_up_valid(up_valid[1]),
    .ch1_up_data(up_data[1]),
    .ch2_dn_frame(dn_frame[2]),
    .ch2_dn_row(dn_row[2]),
    .ch2_dn_col0(dn_col0[2]),
    .ch2_dn_col1(dn_col1[2]),
    .ch2_dn_wdata(dn_wdata[2]),
    .ch2_up_valid(up_valid[2]),
    .ch2_up_data(up_data[2]),
    .ch3_dn_frame(dn_frame[3]),
    .ch3_dn_row(dn_row[3]),
    .ch3_dn_col0(dn_col0[3]),
    .ch3_dn_col1(dn_col1[3]),
    .ch3_dn_wdata(dn_wdata[3]),
    .ch3_up_valid(up_valid[3]),
    .ch3_up_data(up_data[3])
  );

  cms_dimm_model u_dimm0 (
    .clk(clk_core), .channel(2'd0), .dn_frame(dn_frame[0]), .dn_row(dn_row[0]),
    .dn_col0(dn_col0[0]), .dn_col1(dn_col1[0]), .dn_wdata(dn_wdata[0]),
    .up_valid(up_valid[0]), .up_data(up_data[0])
  );
  cms_dimm_model u_dimm1 (
    .clk(clk_core), .channel(2'd1), .dn_frame(dn_frame[1]), .dn_row(dn_row[1]),
    .dn_col0(dn_col0[1]), .dn_col1(dn_col1[1]), .dn_wdata(dn_wdata[1]),
    .up_valid(up_valid[1]), .up_data(up_data[1])
  );
  cms_dimm_model u_dimm2 (
    .clk(clk_core), .channel(2'd2), .dn_frame(dn_frame[2]), .dn_row(dn_row[2]),
    .dn_col0(dn_col0[2]), .dn_col1(dn_col1[2]), .dn_wdata(dn_wdata[2]),
    .up_valid(up_valid[2]), .up_data(up_data[2])
  );
  cms_dimm_model u_dimm3 (
    .clk(clk_core), .channel(2'd3), .dn_frame(dn_frame[3]), .dn_row(dn_row[3]),
    .dn_col0(dn_col0[3]), .dn_col1(dn_col1[3]), .dn_wdata(dn_wdata[3]),
    .up_valid(up_valid[3]), .up_data(up_data[3])
  );

  class bench_state;
    // Bench state
    real period_ns = 1.111;
    longint cycle = 0;
    int errors = 0;
    string first_error = "";
    bit finish_requested = 0;
    int config_mark = 0;
    int frame_errors = 0;
    int errors_shown = 0;
    int done_run [PORTS];
    int longest_done_run [PORTS];
    int done_with_report [PORTS];
    cms_ref_model model;
    cms_random rng;

    // Port values of the current cycle, and what we drive
    logic rst_n = 1'b0;
    logic req_valid [PORTS];
    logic req_head [PORTS];
    logic [255:0] req_data [PORTS];
    logic req_ready [PORTS];
    logic rsp_valid [PORTS];
    logic [255:0] rsp_data [PORTS];
    logic [5:0] rsp_slot [PORTS];
    logic rsp_last [PORTS];
    logic rsp_ready [PORTS];
    logic done_valid [PORTS];
    logic [5:0] done_slot [PORTS];
    logic stat_valid [PORTS];
    logic [5:0] stat_code [PORTS];
    logic dn_frame [CHANNELS];

    // Traffic with the link models
    link_event_t link_events [CHANNELS][$];
    link_command link_commands [$];

    // Reset bookkeeping: edge E is the first sampled low, edge R the first sampled high again
    bit armed = 0;
    bit in_reset = 0;
    int reset_request = 0;
    longint reset_at = FOREVER;
    int reset_low_left = 0;
    longint last_e = FOREVER;
    longint last_r = 0;
    int reset_count = 0;

    // Configuration bookkeeping
    longint config_cycle = FOREVER;
    longint ready_required_at = FOREVER;
    int config_count = 0;
    drain_read_t drain_reads [$];
    drain_write_t drain_writes [$];
    int drain_checks = 0;
    int config_window_requests = 0;

    // Drivers
    request_beat_t script [PORTS][$];
    bit beat_pending [PORTS];
    request_beat_t beat_now [PORTS];
    generator_e generator [PORTS];

    // Stream generators
    stream_target_t stream_targets [PORTS][$];
    int stream_index [PORTS];
    int stream_next_slot [PORTS];
    int stream_reserved_slot [PORTS];
    int stream_lag [PORTS];
    int stream_gap [PORTS];
    bit stream_write [PORTS];
    int stream_bound [PORTS];
    int stream_issued [PORTS][$];

    // Random generators
    int random_read [PORTS];
    int random_write [PORTS];
    int random_release [PORTS];
    int random_config [PORTS];
    int random_error [PORTS];
    int random_idle [PORTS];
    int random_channels [PORTS];
    int random_occupancy [PORTS];
    int random_row_base [PORTS];
    int pool_positions = 3;
    int pool_ranks = 3;
    int pool_banks = 2;
    int pool_rows = 2;
    int pool_columns = 4;

    // Response side
    rsp_mode_e rsp_mode [PORTS];
    int rsp_percent [PORTS];
    int rsp_run_left [PORTS];
    bit rsp_run_level [PORTS];
    bit rsp_mid [PORTS];
    int rsp_mid_slot [PORTS];
    bit rsp_hold [PORTS];
    logic [255:0] rsp_prev_data [PORTS];
    logic [5:0] rsp_prev_slot [PORTS];
    logic rsp_prev_last [PORTS];
    longint first_present [PORTS][SLOTS];

    // Reports expected at cycle % 8
    logic [5:0] expect_stat [PORTS][8];

    // Landings seen on the links
    link_event_t landings [CHANNELS][$];
    int rd_version [longint];

    // Histories for the release latency rule
    bit done_hist [PORTS][HIST];
    bit ready_hist [PORTS][HIST];
    byte waiting_hist [PORTS][HIST];

    // Link commands for reset triggers
    longint last_command_at [8];
    link_event_t last_command [8];
    int last_command_channel [8];

    // Checks that tests switch on
    int max_read_latency = 0;
    int latency_checks = 0;
    int read_bound [PORTS][SLOTS];
    int read_latency [PORTS][SLOTS];
    int bound_checks = 0;
    int order_checks = 0;
    longint refresh_seen [CHANNELS][4];
    link_event_t refresh_log [CHANNELS][$];

    // End of the timers of each channel's last row command, for the CONFIG idle run
    longint row_timer_end [CHANNELS];
    int idle_run_checks = 0;

    // Column command order on the link, kept while a test checks it
    bit track_order = 0;
    longint read_header_at [int unsigned];
    longint write_header_at [int unsigned];
    longint rd_at [int unsigned];
    longint rd_next_at [int unsigned];
    longint wr_at [int unsigned];
    longint max_cycles = 60000;
    longint last_progress = 0;

    // Phases of a run, each with its own error count
    string phase_name = "";
    int phase_errors_at = 0;
    int phase_link_errors_at = 0;

    // One line whose WR the test times, and the cycle of each port's last complete WRITE
    int unsigned watch_line = 0;
    longint watch_wr_at = NEVER;
    longint write_queued_at [PORTS];
    longint config_taken_at [$];

    // Statistics
    int beats_accepted = 0;
    int reads_accepted = 0;
    int writes_accepted = 0;
    int reports_seen = 0;
    int lines_landed = 0;
    int lines_returned = 0;
    int refused_headers = 0;
    longint measure_from = FOREVER;
    longint measure_to = 0;
    int window_dones [PORTS];
    int window_lines [CHANNELS];

    // Failure reporting
    function void bench_fail(string text);
      errors++;
      if (first_error == "")
        first_error = text;
      if (errors_shown < 30) begin
        errors_shown++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        $error("cycle %0d: %s", cycle, text);
      end
    endfunction

    // Requests to the four link models
    function void link_request(link_command_e kind, longint at, cms_params params, bit flag);
      link_command command;
      command = new();
      command.kind = kind;
      command.at = at;
      command.params = new();
      if (params != null)
        command.params.copy_from(params);
      command.flag = flag;
      link_commands.push_back(command);
    endfunction

    // Link events, oldest first
    function void process_link_events();
      link_event_t ev;
      for (int c = 0; c < CHANNELS; c++) begin
        while (link_events[c].size() > 0 && link_events[c][0].at < cycle) begin
          string problem;
          int version;
          ev = link_events[c].pop_front();
          last_command_at[ev.kind] = ev.at;
          last_command[ev.kind] = ev;
          last_command_channel[ev.kind] = c;
          case (ev.kind)
            EV_RD: begin
              problem = model.link_read(ev.addr, ev.line, version);
              if (problem != "")
                bench_fail($sformatf("channel %0d: %s", c, problem));
              rd_version[ev.at * 4 + c] = version;
              if (track_order && rd_at.exists(ev.addr) && !rd_next_at.exists(ev.addr))
                rd_next_at[ev.addr] = ev.at;
              if (track_order && !rd_at.exists(ev.addr))
                rd_at[ev.addr] = ev.at;
            end
            EV_WRITE_DATA: begin
              bit cut;
              check_drained_write(ev);
              cut = ev.at >= last_e - 1 && ev.command_cycle < last_r + 4;
              problem = model.link_write(ev.addr, ev.line, ev.command_cycle, cut);
              if (problem != "")
                bench_fail($sformatf("channel %0d: %s", c, problem));
            end
            EV_PREA, EV_REF: begin
              refresh_seen[c][ev.rank] = ev.at;
              refresh_log[c].push_back(ev);
              note_row_timer(c, ev);
            end
            EV_ACT, EV_PRE: note_row_timer(c, ev);
            EV_WR: begin
              if (track_order)
                wr_at[ev.addr] = ev.at;
              if (ev.addr == watch_line)
                watch_wr_at = ev.at;
            end
            EV_BEAT1: begin
              landings[c].push_back(ev);
              if (ev.at >= measure_from && ev.at < measure_to)
                window_lines[c]++;
            end
            default: ;
          endcase
        end
      end
    endfunction

    // Bank and rank timers that a row command starts, under the parameters in force
    function void note_row_timer(int c, link_event_t ev);
      int length;
      case (ev.kind)
        EV_ACT: begin
          length = model.params.value[P_TRAS];
          if (model.params.value[P_TRC] > length)
            length = model.params.value[P_TRC];
          if (model.params.value[P_TRRD] > length)
            length = model.params.value[P_TRRD];
          if (model.params.value[P_TFAW] > length)
            length = model.params.value[P_TFAW];
        end
        EV_REF: length = model.params.value[P_TRFC];
        default: length = model.params.value[P_TRP];
      endcase
      if (ev.at + length > row_timer_end[c])
        row_timer_end[c] = ev.at + length;
    endfunction

    // A CONFIG loads only after three cycles in a row in which every unit reports idle,
    // so a timer that runs out in cycle T allows config_done on the status pins from T+3
    function void check_idle_run();
      for (int c = 0; c < CHANNELS; c++) begin
        idle_run_checks++;
        if (cycle < row_timer_end[c] + 3)
          bench_fail($sformatf("config_done in cycle %0d, but a row command's timer on channel %0d runs out only in cycle %0d",
                               cycle, c, row_timer_end[c]));
      end
    endfunction

    // A landing before reset needs its report; reads cut by reset are lost
    function bit landing_required(link_event_t ev);
      longint report;
      report = ev.at + 4;
      if (report >= last_e && ev.command_cycle < last_r + 600)
        return 0;
      return 1;
    endfunction

    function bit relaxed_window();
      return cycle >= last_e && cycle < last_e + 3;
    endfunction

    function bit quiet_window();
      return cycle >= last_e + 3 && cycle < last_r + 600;
    endfunction

    // Completion reports against the links
    function void check_done();
      bit used [CHANNELS][$];
      longint landing_cycle;
      landing_cycle = cycle - 4;

      for (int p = 0; p < PORTS; p++) begin
        if (relaxed_window())
          continue;
        if (done_valid[p] !== 1'b0 && done_valid[p] !== 1'b1) begin
          bench_fail($sformatf("port %0d done_valid unknown", p));
          continue;
        end
        if (!done_valid[p])
          continue;
        if (quiet_window()) begin
          bench_fail($sformatf("port %0d completion report during reset or recovery", p));
          continue;
        end
        if ($isunknown(done_slot[p])) begin
          bench_fail($sformatf("port %0d done_slot unknown", p));
          continue;
        end
        begin
          int s;
          int unsigned addr;
          int c;
          int found;
          string problem;
          s = int'(done_slot[p]);
          addr = model.slot[p][s].addr;
          c = addr_channel(addr);
          if (!(model.slot[p][s].state == SLOT_OUTSTANDING
                || (model.slot[p][s].state == SLOT_RELEASED && !model.slot[p][s].landed))) begin
            bench_fail($sformatf("port %0d completion for slot %0d, which has no read outstanding", p, s));
            continue;
          end
          found = -1;
          for (int i = 0; i < landings[c].size(); i++)
            if (found < 0 && landings[c][i].at == landing_cycle && landings[c][i].addr == addr
                && landings[c][i].rank != -1)
              found = i;
          if (found < 0) begin
            bench_fail($sformatf("port %0d completion for slot %0d (line %h) with no second beat of that line on channel %0d in cycle %0d",
                                 p, s, addr, c, landing_cycle));
            continue;
          end
          landings[c][found].rank = -1;
          begin
            link_event_t ev;
            int version;
            longint key;
            ev = landings[c][found];
            key = ev.command_cycle * 4 + c;
            version = rd_version.exists(key) ? rd_version[key] : 0;
            rd_version.delete(key);
            if (max_read_latency > 0 && cycle - model.slot[p][s].header_cycle > max_read_latency)
              bench_fail($sformatf("port %0d slot %0d: READ accepted in cycle %0d reported only in cycle %0d",
                                   p, s, model.slot[p][s].header_cycle, cycle));
            check_read_bound(p, s, c);
            problem = model.land(p, s, cycle, ev.line, version, ev.command_cycle);
            if (problem != "")
              bench_fail(problem);
          end
          lines_landed++;
          last_progress = cycle;
          if (cycle >= measure_from && cycle < measure_to)
            window_dones[p]++;
        end
      end

      // Every landing in the checked cycle has its report
      for (int c = 0; c < CHANNELS; c++) begin
        while (landings[c].size() > 0 && landings[c][0].at <= landing_cycle) begin
          link_event_t ev;
          ev = landings[c].pop_front();
          if (ev.rank != -1 && landing_required(ev))
            bench_fail($sformatf("channel %0d: line %h landed in cycle %0d with no completion report in cycle %0d",
                                 c, ev.addr, ev.at, ev.at + 4));
        end
      end
    endfunction

    // Completion within the bound that the test set for the slot, unless a refresh of the rank came between
    function void check_read_bound(int p, int s, int c);
      longint accepted;
      int rank;
      accepted = model.slot[p][s].header_cycle;
      rank = int'((model.slot[p][s].addr >> 12) & 3);
      read_latency[p][s] = int'(cycle - accepted);
      if (read_bound[p][s] <= 0)
        return;
      if (refresh_seen[c][rank] < accepted) begin
        bound_checks++;
        if (cycle - accepted > read_bound[p][s])
          bench_fail($sformatf("port %0d slot %0d: READ of line %h accepted in cycle %0d reported in cycle %0d, bound %0d cycles",
                               p, s, model.slot[p][s].addr, accepted, cycle, read_bound[p][s]));
      end
      read_bound[p][s] = 0;
    endfunction

    // A WRITE passes an older READ of its row only while an earlier WR of the rank holds the READ back
    function void check_order(int turnaround);
      foreach (write_header_at[w]) begin
        if (!wr_at.exists(w))
          continue;
        foreach (read_header_at[r]) begin
          bit held;
          if ((r >> 9) != (w >> 9) || (r & 3) != (w & 3) || read_header_at[r] > write_header_at[w])
            continue;
          order_checks++;
          if (rd_at.exists(r) && rd_at[r] < wr_at[w])
            continue;
          held = 0;
          foreach (wr_at[other])
            if ((other & 3) == (w & 3) && ((other >> 12) & 3) == ((w >> 12) & 3)
                && wr_at[other] < wr_at[w] && wr_at[w] - wr_at[other] <= turnaround)
              held = 1;
          if (!held)
            bench_fail($sformatf("WR of line %h in cycle %0d went before the RD of line %h, whose READ was accepted first",
                                 w, wr_at[w], r));
        end
      end
      read_header_at.delete();
      write_header_at.delete();
      rd_at.delete();
      wr_at.delete();
    endfunction

    // A CONFIG takes effect only after every earlier READ has landed and every
    // earlier WRITE has had its WR. We note them at config_done in cycle X and
    // allow each READ's report until X+4, the delay from landing to report.
    function void note_config_drain();
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          if ((model.slot[p][s].state == SLOT_OUTSTANDING
               || (model.slot[p][s].state == SLOT_RELEASED && !model.slot[p][s].landed))
              && model.slot[p][s].header_cycle < cycle)
            drain_reads.push_back('{p, s, model.slot[p][s].header_cycle, cycle});
      foreach (model.pending[addr])
        foreach (model.pending[addr][i])
          if (model.pending[addr][i].queue_cycle < cycle)
            drain_writes.push_back('{addr, model.pending[addr][i].data, model.pending[addr][i].queue_cycle, cycle});
    endfunction

    function void check_drained_reads();
      for (int i = drain_reads.size() - 1; i >= 0; i--) begin
        drain_read_t r;
        r = drain_reads[i];
        if (cycle < r.done_at + 4)
          continue;
        drain_checks++;
        if (model.slot[r.port][r.slot].header_cycle == r.header_cycle && !model.slot[r.port][r.slot].landed
            && model.slot[r.port][r.slot].state != SLOT_EMPTY)
          bench_fail($sformatf("port %0d slot %0d: READ accepted in cycle %0d not reported by cycle %0d, after config_done in cycle %0d",
                               r.port, r.slot, r.header_cycle, r.done_at + 4, r.done_at));
        drain_reads.delete(i);
      end
      for (int i = drain_writes.size() - 1; i >= 0; i--)
        if (cycle >= drain_writes[i].done_at + 16) begin
          bench_fail($sformatf("WRITE of line %h complete in cycle %0d has no WR by cycle %0d, after config_done in cycle %0d",
                               drain_writes[i].addr, drain_writes[i].queue_cycle, cycle, drain_writes[i].done_at));
          drain_writes.delete(i);
        end
    endfunction

    function void check_drained_write(link_event_t ev);
      for (int i = drain_writes.size() - 1; i >= 0; i--)
        if (drain_writes[i].addr == ev.addr && drain_writes[i].data === ev.line) begin
          drain_checks++;
          if (ev.command_cycle > drain_writes[i].done_at)
            bench_fail($sformatf("WRITE of line %h complete in cycle %0d has its WR in cycle %0d, after config_done in cycle %0d",
                                 ev.addr, drain_writes[i].queue_cycle, ev.command_cycle, drain_writes[i].done_at));
          drain_writes.delete(i);
        end
    endfunction

    // Status reports
    function void check_status();
      for (int p = 0; p < PORTS; p++) begin
        logic [5:0] expected;
        logic [5:0] got;
        expected = expect_stat[p][cycle % 8];
        expect_stat[p][cycle % 8] = '0;
        if (relaxed_window())
          continue;
        if (stat_valid[p] !== 1'b0 && stat_valid[p] !== 1'b1) begin
          bench_fail($sformatf("port %0d stat_valid unknown", p));
          continue;
        end
        got = stat_valid[p] ? stat_code[p] : 6'd0;
        if (stat_valid[p] && $isunknown(stat_code[p])) begin
          bench_fail($sformatf("port %0d stat_code unknown", p));
          continue;
        end
        if (stat_valid[p])
          reports_seen++;
        if (quiet_window()) begin
          if (stat_valid[p])
            bench_fail($sformatf("port %0d status report %b during reset or recovery", p, got));
          continue;
        end
        if (got === expected)
          continue;
        if (p == 0 && got == CODE_CONFIG_DONE && expected == 0 && model.config_pending
            && cycle >= config_cycle + 2) begin
          check_idle_run();
          note_config_drain();
          model.take_config();
          link_request(LINK_PARAMS, cycle, model.params, 0);
          link_request(LINK_DRAM_TREFI, cycle, model.params, 0);
          ready_required_at = cycle + 1;
            config_count++;
          last_progress = cycle;
          continue;
        end
        bench_fail($sformatf("port %0d status report %b, expected %b", p, got, expected));
      end
    endfunction

    // req_ready around reset and CONFIG
    function void check_ready();
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p] !== 1'b0 && req_ready[p] !== 1'b1) begin
          bench_fail($sformatf("port %0d req_ready unknown", p));
          continue;
        end
        if (cycle >= last_e && cycle < last_r + 600) begin
          if (req_ready[p])
            bench_fail($sformatf("port %0d req_ready high during reset or recovery (E %0d, R %0d)",
                                 p, last_e, last_r));
        end else if (cycle == last_r + 600) begin
          if (!req_ready[p])
            bench_fail($sformatf("port %0d req_ready not high in cycle R+600", p));
        end else if (model.config_pending && cycle >= config_cycle + 2 && model.framing[p] == EXPECT_HEADER) begin
          if (req_ready[p])
            bench_fail($sformatf("port %0d req_ready high while the CONFIG of cycle %0d is pending", p, config_cycle));
        end else if (cycle == ready_required_at) begin
          if (!req_ready[p])
            bench_fail($sformatf("port %0d intake did not resume in the cycle after config_done", p));
        end
      end
    endfunction

    // Frame marker, shared by all channels
    function void check_frames();
      for (int c = 0; c < CHANNELS; c++) begin
        bit expected;
        if (relaxed_window())
          continue;
        if (cycle < last_r + 6)
          expected = 0;
        else
          expected = ((cycle - last_r - 6) % 4) == 0;
        if (dn_frame[c] !== expected)
        begin
          frame_errors++;
          if (frame_errors <= 4)
            bench_fail($sformatf("channel %0d dn_frame %b, expected %b (R %0d)", c, dn_frame[c], expected, last_r));
          else
            errors++;
        end
      end
    endfunction

    // Response interface
    function void check_responses();
      for (int p = 0; p < PORTS; p++) begin
        if (relaxed_window()) begin
          rsp_hold[p] = 0;
          rsp_mid[p] = 0;
          continue;
        end
        if (rsp_valid[p] !== 1'b0 && rsp_valid[p] !== 1'b1) begin
          bench_fail($sformatf("port %0d rsp_valid unknown", p));
          continue;
        end
        if (quiet_window()) begin
          if (rsp_valid[p])
            bench_fail($sformatf("port %0d response during reset or recovery", p));
          rsp_hold[p] = 0;
          rsp_mid[p] = 0;
          continue;
        end

        if (rsp_hold[p]) begin
          if (!rsp_valid[p] || rsp_data[p] !== rsp_prev_data[p] || rsp_slot[p] !== rsp_prev_slot[p]
              || rsp_last[p] !== rsp_prev_last[p])
            bench_fail($sformatf("port %0d response beat changed before it was taken", p));
        end

        if (rsp_valid[p]) begin
          int s;
          bit last;
          if ($isunknown({rsp_slot[p], rsp_last[p]})) begin
            bench_fail($sformatf("port %0d response slot or last unknown", p));
            continue;
          end
          s = int'(rsp_slot[p]);
          last = rsp_last[p];
          if (rsp_mid[p]) begin
            if (s != rsp_mid_slot[p] || !last)
              bench_fail($sformatf("port %0d beat of slot %0d last %0d inside the line of slot %0d",
                                   p, s, last, rsp_mid_slot[p]));
          end else begin
            if (last)
              bench_fail($sformatf("port %0d rsp_last on the first beat of slot %0d", p, s));
            if (!(model.slot[p][s].state == SLOT_RELEASED && model.slot[p][s].landed))
              bench_fail($sformatf("port %0d returns slot %0d, which holds no released line", p, s));
            else if (first_present[p][s] == NEVER)
              first_present[p][s] = cycle;
          end
          if (rsp_data[p] !== (last ? model.slot[p][s].line[511:256] : model.slot[p][s].line[255:0]))
            bench_fail($sformatf("port %0d slot %0d beat %0d data %h, expected %h", p, s, last,
                                 rsp_data[p], last ? model.slot[p][s].line[511:256] : model.slot[p][s].line[255:0]));

          if (rsp_ready[p]) begin
            last_progress = cycle;
            if (!last) begin
              rsp_mid[p] = 1;
              rsp_mid_slot[p] = s;
            end else begin
              rsp_mid[p] = 0;
              check_release_latency(p, s);
              model.returned(p, s, cycle);
              lines_returned++;
            end
          end
        end

        rsp_hold[p] = rsp_valid[p] && !rsp_ready[p];
        rsp_prev_data[p] = rsp_data[p];
        rsp_prev_slot[p] = rsp_slot[p];
        rsp_prev_last[p] = rsp_last[p];
      end
    endfunction

    // A line released alone and read out with rsp_ready high starts at S+4, one cycle later per report in the way
    function void check_release_latency(int p, int s);
      longint start;
      longint predicted;
      longint presented;
      bit alone;
      start = model.slot[p][s].release_cycle > model.slot[p][s].done_cycle
            ? model.slot[p][s].release_cycle : model.slot[p][s].done_cycle;
      presented = first_present[p][s];
      if (start < last_r + 600 || cycle - start >= HIST - 8 || presented == NEVER)
        return;
      alone = 1;
      for (longint t = start; t <= cycle; t++) begin
        if (!ready_hist[p][t % HIST] && t != cycle)
          alone = 0;
        if (t < cycle && waiting_hist[p][t % HIST] != 1)
          alone = 0;
      end
      if (!rsp_ready[p])
        alone = 0;
      if (!alone)
        return;
      predicted = start + 4;
      while (predicted < cycle && done_hist[p][predicted % HIST])
        predicted++;
      latency_checks++;
      if (presented != predicted || cycle != presented + 1)
        bench_fail($sformatf("port %0d slot %0d: released (start %0d) beat 0 in cycle %0d and beat 1 in cycle %0d, expected %0d and %0d",
                             p, s, start, presented, cycle, predicted, predicted + 1));
    endfunction

    // rsp_ready patterns
    function void drive_rsp_ready();
      for (int p = 0; p < PORTS; p++) begin
        case (rsp_mode[p])
          RSP_ALWAYS: rsp_ready[p] = 1'b1;
          RSP_RANDOM: rsp_ready[p] = rng.chance(rsp_percent[p]);
          default: begin
            if (rsp_run_left[p] <= 0) begin
              rsp_run_level[p] = !rsp_run_level[p];
              rsp_run_left[p] = rsp_run_level[p] ? rng.range(20, 200) : rng.range(30, 300);
            end
            rsp_run_left[p]--;
            rsp_ready[p] = rsp_run_level[p] ? rng.chance(rsp_percent[p]) : 1'b0;
          end
        endcase
      end
    endfunction

    // Generators
    function void push_beat(int p, bit head, logic [255:0] data, int gap);
      request_beat_t beat;
      beat.head = head;
      beat.data = data;
      beat.gap = gap;
      script[p].push_back(beat);
    endfunction

    function void push_header(int p, logic [1:0] cmd, int slot, bit release_enable,
                                        int release_slot, int unsigned addr, int gap);
      push_beat(p, 1'b1, make_header(rng, cmd, slot, release_enable, release_slot, addr), gap);
    endfunction

    function void push_write(int p, int unsigned addr, int gap);
      push_header(p, CMD_WRITE, rng.range(0, 63), 1'b0, rng.range(0, 63), addr, gap);
      push_beat(p, 1'b0, rng.bits256(), rng.chance(30) ? rng.range(0, 3) : 0);
      push_beat(p, 1'b0, rng.bits256(), rng.chance(30) ? rng.range(0, 3) : 0);
    endfunction

    function void push_config(int p, cms_params params, int gap);
      push_beat(p, 1'b1, params.make_header(rng), gap);
    endfunction

    function int unsigned stream_address(int p);
      stream_target_t target;
      int n;
      int j;
      n = stream_targets[p].size();
      target = stream_targets[p][stream_index[p] % n];
      j = stream_index[p] / n;
      if (target.bank >= 0)
        return line_address(target.channel, target.position, target.rank, target.bank, target.row, j % 128);
      return line_address(target.channel, target.position, target.rank >= 0 ? target.rank : (j / 1024) % 2,
                          (j / 128) % 8, target.row + j / 2048, j % 128);
    endfunction

    function void generate_stream(int p);
      int s;
      bit release_enable;
      int release_slot;
      if (stream_write[p]) begin
        push_write(p, stream_address(p), stream_gap[p] > 0 ? stream_gap[p] : 0);
        stream_index[p]++;
        return;
      end
      if (stream_next_slot[p] == stream_reserved_slot[p])
        stream_next_slot[p] = (stream_next_slot[p] + 1) % SLOTS;
      s = stream_next_slot[p];
      if (!model.slot_free(p, s, cycle))
        return;
      release_enable = 0;
      release_slot = rng.range(0, 63);
      if (stream_issued[p].size() >= stream_lag[p]) begin
        release_slot = stream_issued[p].pop_front();
        release_enable = 1;
      end
      // A negative gap is the percent chance of one idle cycle before the header
      if (stream_gap[p] >= 0)
        push_header(p, CMD_READ, s, release_enable, release_slot, stream_address(p), stream_gap[p]);
      else
        push_header(p, CMD_READ, s, release_enable, release_slot, stream_address(p),
                    rng.chance(-stream_gap[p]) ? 1 : 0);
      read_bound[p][s] = stream_bound[p];
      stream_issued[p].push_back(s);
      stream_next_slot[p] = (s + 1) % SLOTS;
      stream_index[p]++;
    endfunction

    function int unsigned random_address(int p);
      int channel;
      int position;
      int rank;
      int tries;
      tries = 0;
      do begin
        channel = rng.range(0, 3);
        tries++;
      end while (((random_channels[p] >> channel) & 1) == 0 && tries < 32);
      do
        position = rng.range(0, 1);
      while (((pool_positions >> position) & 1) == 0);
      do
        rank = rng.range(0, 1);
      while (((pool_ranks >> rank) & 1) == 0);
      return line_address(channel, position, rank, rng.range(0, pool_banks - 1),
                          random_row_base[p] + rng.range(0, pool_rows - 1), rng.range(0, pool_columns - 1));
    endfunction

    function int pick_slot(int p, bit want_free);
      int start;
      start = rng.range(0, 63);
      for (int k = 0; k < SLOTS; k++) begin
        int s;
        s = (start + k) % SLOTS;
        if (want_free ? model.slot_free(p, s, cycle) : model.slot_releasable(p, s))
          return s;
      end
      return -1;
    endfunction

    function void generate_random(int p);
      int total;
      int dice;
      int gap;
      total = random_read[p] + random_write[p] + random_release[p] + random_config[p] + random_error[p];
      dice = rng.range(0, total - 1);
      gap = rng.chance(random_idle[p]) ? rng.range(1, 6) : 0;

      if (dice < random_read[p]) begin
        int s;
        int r;
        bit release_enable;
        s = pick_slot(p, 1);
        r = pick_slot(p, 0);
        if (s < 0 || model.outstanding_count(p) >= random_occupancy[p]) begin
          if (r >= 0)
            push_header(p, CMD_NONE, rng.range(0, 63), 1'b1, r, rng.next32(), gap);
          return;
        end
        release_enable = r >= 0 && rng.chance(40);
        push_header(p, CMD_READ, s, release_enable, release_enable ? r : rng.range(0, 63),
                    random_address(p), gap);
        return;
      end
      dice -= random_read[p];

      if (dice < random_write[p]) begin
        int r;
        r = pick_slot(p, 0);
        if (r >= 0 && rng.chance(20)) begin
          logic [255:0] header;
          header = make_header(rng, CMD_WRITE, rng.range(0, 63), 1'b1, r, random_address(p));
          push_beat(p, 1'b1, header, gap);
          push_beat(p, 1'b0, rng.bits256(), 0);
          push_beat(p, 1'b0, rng.bits256(), rng.chance(20) ? 1 : 0);
        end else begin
          push_write(p, random_address(p), gap);
        end
        return;
      end
      dice -= random_write[p];

      if (dice < random_release[p]) begin
        int r;
        r = pick_slot(p, 0);
        if (r >= 0)
          push_header(p, CMD_NONE, rng.range(0, 63), 1'b1, r, rng.next32(), gap);
        return;
      end
      dice -= random_release[p];

      if (dice < random_config[p]) begin
        cms_params params;
        params = new();
        random_moderate_params(params);
        push_config(p, params, gap);
        return;
      end

      // Refused or dropped on purpose
      case (rng.range(0, 4))
        0: push_beat(p, 1'b0, rng.bits256(), gap);
        1: begin
          int s;
          s = -1;
          for (int k = 0; k < SLOTS && s < 0; k++)
            if (model.slot[p][k].state == SLOT_EMPTY || model.slot[p][k].state == SLOT_RELEASED)
              s = k;
          if (s >= 0)
            push_header(p, CMD_NONE, rng.range(0, 63), 1'b1, s, rng.next32(), gap);
        end
        2: begin
          int s;
          s = pick_slot(p, 0);
          if (s >= 0)
            push_header(p, CMD_READ, s, 1'b0, rng.range(0, 63), random_address(p), gap);
        end
        // A WRITE cut short by a header, which is dropped too
        3: begin
          push_header(p, CMD_WRITE, rng.range(0, 63), 1'b0, 0, random_address(p), gap);
          if (rng.chance(50))
            push_beat(p, 1'b0, rng.bits256(), 0);
          push_header(p, CMD_NONE, rng.range(0, 63), 1'b0, rng.range(0, 63), rng.next32(), rng.range(0, 2));
        end
        default: push_header(p, CMD_NONE, rng.range(0, 63), 1'b0, rng.range(0, 63), rng.next32(), gap);
      endcase
    endfunction

    // Legal timing sets that keep runs short
    function void random_moderate_params(cms_params params);
      params.value[P_RL0] = rng.range(8, 40);
      params.value[P_RL1] = rng.range(8, 40);
      params.value[P_TRCD] = rng.range(2, 12);
      params.value[P_TRP] = rng.range(2, 12);
      params.value[P_TRAS] = rng.range(4, 24);
      params.value[P_TRC] = rng.range(6, 36);
      params.value[P_TRTP] = rng.range(1, 15);
      params.value[P_TWR] = rng.range(8, 24);
      params.value[P_TRRD] = rng.range(1, 8);
      params.value[P_TFAW] = rng.range(4, 32);
      params.value[P_TWTR] = rng.range(8, 20);
      params.value[P_TRFC] = rng.range(16, 120);
      params.value[P_TREFI] = rng.range(600, 2500);
      for (int k = 0; k < 2; k++) begin
        params.value[P_TRDWR0 + k] = bus_rdwr(k) + rng.range(0, 6);
        params.value[P_TWRRD0 + k] = bus_wrrd(k) + rng.range(0, 6);
      end
    endfunction

    // Request drivers
    function void drive_requests();
      for (int p = 0; p < PORTS; p++) begin
        if (in_reset || !armed) begin
          req_valid[p] = 1'b0;
          req_head[p] = rng.chance(50);
          req_data[p] = rng.bits256();
          continue;
        end

        if (!beat_pending[p]) begin
          if (script[p].size() == 0) begin
            case (generator[p])
              GEN_STREAM: generate_stream(p);
              GEN_RANDOM: generate_random(p);
              default: ;
            endcase
          end
          if (script[p].size() > 0) begin
            if (script[p][0].gap > 0) begin
              script[p][0].gap--;
            end else begin
              beat_now[p] = script[p].pop_front();
              beat_pending[p] = 1;
            end
          end
        end

        if (!beat_pending[p]) begin
          req_valid[p] = 1'b0;
          req_head[p] = rng.chance(50);
          req_data[p] = rng.bits256();
          continue;
        end

        req_valid[p] = 1'b1;
        req_head[p] = beat_now[p].head;
        req_data[p] = beat_now[p].data;
        if (req_ready[p] === 1'b1)
          accept(p);
      end
    endfunction

    function void accept(int p);
      beat_result_t result;
      result = model.accept_beat(p, beat_now[p].head, beat_now[p].data, cycle);
      beat_pending[p] = 0;
      beats_accepted++;
      last_progress = cycle;
      expect_stat[p][(cycle + 2) % 8] = result.code;
      if (result.code != 0 && result.header)
        refused_headers++;
      if (result.read_issued)
        reads_accepted++;
      if (result.write_queued) begin
        writes_accepted++;
        write_queued_at[p] = cycle;
      end
      if (track_order && result.read_issued)
        read_header_at[result.read_addr] = cycle;
      if (track_order && result.write_queued)
        write_header_at[result.write_addr] = model.write_header_cycle[p];
      if (result.release_done)
        first_present[p][result.release_slot] = NEVER;
      if (result.config_taken) begin
        config_cycle = cycle;
        config_taken_at.push_back(cycle);
      end
      if (model.config_pending && cycle <= config_cycle + 1
          && (result.read_issued || (result.header && beat_now[p].data[1:0] == CMD_WRITE)))
        config_window_requests++;
    endfunction

    // Reset sequencing
    function void drive_reset();
      if (in_reset) begin
        reset_low_left--;
        if (reset_low_left == 0) begin
          rst_n = 1'b1;
          in_reset = 0;
          last_r = cycle + 1;
          link_request(LINK_RESET_END, last_r, null, 0);
        end
        return;
      end
      if (reset_request > 0 && (reset_at == FOREVER || cycle >= reset_at)) begin
        rst_n = 1'b0;
        in_reset = 1;
        reset_low_left = reset_request;
        reset_request = 0;
        reset_at = FOREVER;
        reset_count++;
        last_e = cycle + 1;
        last_r = FOREVER;
        model.reset(last_e);
        for (int p = 0; p < PORTS; p++) begin
          beat_pending[p] = 0;
          script[p].delete();
          rsp_mid[p] = 0;
          rsp_hold[p] = 0;
          for (int s = 0; s < SLOTS; s++) begin
            first_present[p][s] = NEVER;
            read_bound[p][s] = 0;
          end
          stream_issued[p].delete();
        end
        config_cycle = FOREVER;
        ready_required_at = FOREVER;
        drain_reads.delete();
        drain_writes.delete();
        begin
          cms_params defaults;
          defaults = new();
          link_request(LINK_PARAMS, last_e + 3, defaults, 0);
        end
        link_request(LINK_RESET_START, last_e, null, 0);
        if (!armed) begin
          armed = 1;
          link_request(LINK_ARM, last_e + 3, null, 0);
        end
      end
    endfunction

    // Histories for the latency rule
    function void record_history();
      for (int p = 0; p < PORTS; p++) begin
        int waiting;
        if (done_valid[p] === 1'b1) begin
          done_run[p]++;
          if (done_run[p] > longest_done_run[p])
            longest_done_run[p] = done_run[p];
          if (stat_valid[p] === 1'b1)
            done_with_report[p]++;
        end else begin
          done_run[p] = 0;
        end
        waiting = 0;
        for (int s = 0; s < SLOTS; s++)
          if (model.slot[p][s].state == SLOT_RELEASED && model.slot[p][s].landed)
            waiting++;
        done_hist[p][cycle % HIST] = done_valid[p] === 1'b1 && !relaxed_window();
        ready_hist[p][cycle % HIST] = rsp_ready[p];
        waiting_hist[p][cycle % HIST] = byte'(waiting);
      end
    endfunction

    function void tick();
      cycle++;
      drive_rsp_ready();
      if (armed) begin
        process_link_events();
        check_ready();
        check_frames();
        check_status();
        check_done();
        check_drained_reads();
        check_responses();
      end
      drive_reset();
      drive_requests();
      if (armed)
        record_history();
      if (cycle > max_cycles) begin
        bench_fail($sformatf("watchdog: test still running after %0d cycles", max_cycles));
        finish_requested = 1;
      end
      if (armed && cycle - last_progress > 20000 && !in_reset) begin
        bench_fail("watchdog: no progress for 20000 cycles");
        finish_requested = 1;
      end
    endfunction

    function void start_stream(int p, int lag, int gap);
      generator[p] = GEN_STREAM;
      stream_index[p] = 0;
      stream_lag[p] = lag;
      stream_gap[p] = gap;
      stream_write[p] = 0;
      stream_bound[p] = 0;
      stream_issued[p].delete();
    endfunction

    function void start_write_stream(int p, int gap);
      start_stream(p, 0, gap);
      stream_write[p] = 1;
    endfunction

    function void add_target(int p, int channel, int position, int row);
      add_fixed_target(p, channel, position, -1, -1, row);
    endfunction

    function void add_fixed_target(int p, int channel, int position, int rank, int bank, int row);
      stream_target_t target;
      target.channel = channel;
      target.position = position;
      target.rank = rank;
      target.bank = bank;
      target.row = row;
      stream_targets[p].push_back(target);
    endfunction

    // Back to plain requesters for a new phase
    function void quiet_ports();
      for (int p = 0; p < PORTS; p++) begin
        generator[p] = GEN_OFF;
        stream_targets[p].delete();
        stream_write[p] = 0;
        stream_bound[p] = 0;
        rsp_mode[p] = RSP_ALWAYS;
      end
      max_read_latency = 0;
    endfunction

    function void set_random(int p, int read, int write, int release_weight, int config_weight,
                                       int error_weight, int idle, int channels, int occupancy);
      generator[p] = GEN_RANDOM;
      random_read[p] = read;
      random_write[p] = write;
      random_release[p] = release_weight;
      random_config[p] = config_weight;
      random_error[p] = error_weight;
      random_idle[p] = idle;
      random_channels[p] = channels;
      random_occupancy[p] = occupancy;
      random_row_base[p] = 100;
    endfunction

    function real rate_gbps(int lines, int window);
      return real'(lines) * 64.0 / (real'(window) * period_ns);
    endfunction

    // Conditions that the test program waits for
    function bit condition_met(int condition);
      case (condition)
        WAIT_RESET_RELEASED: return !in_reset && reset_request == 0;
        WAIT_READY: return cycle >= last_r + 600 && !in_reset && reset_request == 0;
        WAIT_SCRIPTS_EMPTY: return !scripts_busy();
        WAIT_CONFIG_DONE: return config_count != config_mark;
        WAIT_CONFIGURED: return model.configured && !model.config_pending;
        default: return !scripts_busy() && model.pending_writes() == 0 && all_slots_empty();
      endcase
    endfunction

    function bit scripts_busy();
      for (int p = 0; p < PORTS; p++)
        if (script[p].size() > 0 || beat_pending[p])
          return 1;
      return 0;
    endfunction

    function bit all_slots_empty();
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          if (model.slot[p][s].state != SLOT_EMPTY)
            return 0;
      return 1;
    endfunction

    function void dump_slots();
      $display("  %0d writes not on the link", model.pending_writes());
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          if (model.slot[p][s].state != SLOT_EMPTY)
            $display("  port %0d slot %0d state %s landed %0d line %h", p, s,
                     model.slot[p][s].state.name(), model.slot[p][s].landed, model.slot[p][s].addr);
    endfunction

    function void stop_generators();
      for (int p = 0; p < PORTS; p++)
        generator[p] = GEN_OFF;
    endfunction

    function void release_all();
      for (int p = 0; p < PORTS; p++) begin
        stream_issued[p].delete();
        for (int s = 0; s < SLOTS; s++)
          if (model.slot_releasable(p, s))
            push_header(p, CMD_NONE, rng.range(0, 63), 1'b1, s, rng.next32(), 0);
      end
    endfunction

    function void start_measure(int window);
      for (int p = 0; p < PORTS; p++)
        window_dones[p] = 0;
      for (int c = 0; c < CHANNELS; c++)
        window_lines[c] = 0;
      measure_from = cycle + 1;
      measure_to = cycle + 1 + window;
    endfunction

    function new(int unsigned seed, string test_name);
      rng = new(64'(seed) * 64'h100000001 + 64'(test_name.len()));
      model = new();
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p] = 1'b0;
        req_head[p] = 1'b0;
        req_data[p] = '0;
        rsp_ready[p] = 1'b1;
        beat_pending[p] = 0;
          generator[p] = GEN_OFF;
        stream_index[p] = 0;
        stream_next_slot[p] = 0;
        stream_reserved_slot[p] = -1;
        stream_lag[p] = 32;
        stream_gap[p] = 0;
        stream_write[p] = 0;
        stream_bound[p] = 0;
        write_queued_at[p] = NEVER;
          rsp_mode[p] = RSP_ALWAYS;
        rsp_percent[p] = 100;
        rsp_run_left[p] = 0;
        rsp_run_level[p] = 0;
        rsp_mid[p] = 0;
        rsp_mid_slot[p] = 0;
        rsp_hold[p] = 0;
        rsp_prev_data[p] = '0;
        rsp_prev_slot[p] = '0;
        rsp_prev_last[p] = 1'b0;
        random_read[p] = 1;
        random_write[p] = 0;
        random_release[p] = 0;
        random_config[p] = 0;
        random_error[p] = 0;
        random_idle[p] = 0;
        random_channels[p] = 15;
        random_occupancy[p] = 32;
        random_row_base[p] = 100;
        for (int s = 0; s < SLOTS; s++) begin
          first_present[p][s] = NEVER;
          read_bound[p][s] = 0;
          read_latency[p][s] = 0;
        end
        done_run[p] = 0;
        longest_done_run[p] = 0;
        done_with_report[p] = 0;
        for (int k = 0; k < 8; k++)
          expect_stat[p][k] = '0;
        for (int h = 0; h < HIST; h++) begin
          done_hist[p][h] = 0;
          ready_hist[p][h] = 0;
          waiting_hist[p][h] = 0;
        end
      end
      for (int k = 0; k < 8; k++)
        last_command_at[k] = NEVER;
      for (int c = 0; c < CHANNELS; c++) begin
        window_lines[c] = 0;
        row_timer_end[c] = NEVER;
        for (int r = 0; r < 4; r++)
          refresh_seen[c][r] = NEVER;
      end
    endfunction

  endclass

  bench_state bench;

  // Link model control, applied to all four channels
  function automatic void apply_link_command(link_command command);
    case (command.kind)
      LINK_PARAMS: begin
        u_dimm0.link.set_params(command.params, command.at);
        u_dimm1.link.set_params(command.params, command.at);
        u_dimm2.link.set_params(command.params, command.at);
        u_dimm3.link.set_params(command.params, command.at);
      end
      LINK_DRAM_TREFI: begin
        u_dimm0.link.set_dram_trefi(command.params.value[P_TREFI], command.at);
        u_dimm1.link.set_dram_trefi(command.params.value[P_TREFI], command.at);
        u_dimm2.link.set_dram_trefi(command.params.value[P_TREFI], command.at);
        u_dimm3.link.set_dram_trefi(command.params.value[P_TREFI], command.at);
      end
      LINK_RESET_START: begin
        u_dimm0.link.reset_started(command.at);
        u_dimm1.link.reset_started(command.at);
        u_dimm2.link.reset_started(command.at);
        u_dimm3.link.reset_started(command.at);
      end
      LINK_RESET_END: begin
        u_dimm0.link.reset_ended(command.at);
        u_dimm1.link.reset_ended(command.at);
        u_dimm2.link.reset_ended(command.at);
        u_dimm3.link.reset_ended(command.at);
      end
      LINK_ARM: begin
        u_dimm0.link.arm(command.at);
        u_dimm1.link.arm(command.at);
        u_dimm2.link.arm(command.at);
        u_dimm3.link.arm(command.at);
      end
      default: begin
        u_dimm0.link.link_noise = command.flag;
        u_dimm1.link.link_noise = command.flag;
        u_dimm2.link.link_noise = command.flag;
        u_dimm3.link.link_noise = command.flag;
      end
    endcase
  endfunction

  function automatic int link_errors();
    return u_dimm0.link.errors + u_dimm1.link.errors + u_dimm2.link.errors + u_dimm3.link.errors;
  endfunction

  // Closes the running phase with its error count and opens the next
  function automatic void phase(string name);
    if (bench.phase_name != "")
      $display("phase %s: %0d bench and %0d link errors, cycles up to %0d", bench.phase_name,
               bench.errors - bench.phase_errors_at, link_errors() - bench.phase_link_errors_at, bench.cycle);
    bench.phase_name = name;
    bench.phase_errors_at = bench.errors;
    bench.phase_link_errors_at = link_errors();
    if (name != "")
      $display("phase %s from cycle %0d", name, bench.cycle);
  endfunction

  function automatic int bus_checks(int channel);
    case (channel)
      0: return u_dimm0.link.bus_checks;
      1: return u_dimm1.link.bus_checks;
      2: return u_dimm2.link.bus_checks;
      default: return u_dimm3.link.bus_checks;
    endcase
  endfunction

  // One bench cycle, in the middle of the clock period
  always @(negedge clk_core) begin
    bench.req_ready = req_ready;
    bench.rsp_valid = rsp_valid;
    bench.rsp_data = rsp_data;
    bench.rsp_slot = rsp_slot;
    bench.rsp_last = rsp_last;
    bench.done_valid = done_valid;
    bench.done_slot = done_slot;
    bench.stat_valid = stat_valid;
    bench.stat_code = stat_code;
    bench.dn_frame = dn_frame;
    while (u_dimm0.link.events.size() > 0)
      bench.link_events[0].push_back(u_dimm0.link.events.pop_front());
    while (u_dimm1.link.events.size() > 0)
      bench.link_events[1].push_back(u_dimm1.link.events.pop_front());
    while (u_dimm2.link.events.size() > 0)
      bench.link_events[2].push_back(u_dimm2.link.events.pop_front());
    while (u_dimm3.link.events.size() > 0)
      bench.link_events[3].push_back(u_dimm3.link.events.pop_front());

    bench.tick();

    while (bench.link_commands.size() > 0)
      apply_link_command(bench.link_commands.pop_front());
    rst_n = bench.rst_n;
    req_valid = bench.req_valid;
    req_head = bench.req_head;
    req_data = bench.req_data;
    rsp_ready = bench.rsp_ready;
    if (bench.finish_requested)
      finish_run();
    ->cycle_done;
  end

  function automatic void finish_run();
    int dimm_total;
    phase("");
    dimm_total = link_errors();
    $display("summary: test %s, %0d cycles, %0d beats, %0d reads, %0d writes, %0d landed, %0d returned, %0d refused headers, %0d reports, %0d CONFIGs, %0d resets, %0d latency checks",
             test_name, bench.cycle, bench.beats_accepted, bench.reads_accepted, bench.writes_accepted, bench.lines_landed,
             bench.lines_returned, bench.refused_headers, bench.reports_seen, bench.config_count, bench.reset_count, bench.latency_checks);
    $display("link: ACT %0d %0d %0d %0d, REF %0d %0d %0d %0d, RD %0d %0d %0d %0d, WR %0d %0d %0d %0d",
             u_dimm0.link.act_count, u_dimm1.link.act_count, u_dimm2.link.act_count, u_dimm3.link.act_count,
             u_dimm0.link.ref_count, u_dimm1.link.ref_count, u_dimm2.link.ref_count, u_dimm3.link.ref_count,
             u_dimm0.link.rd_count, u_dimm1.link.rd_count, u_dimm2.link.rd_count, u_dimm3.link.rd_count,
             u_dimm0.link.wr_count, u_dimm1.link.wr_count, u_dimm2.link.wr_count, u_dimm3.link.wr_count);
    $display("link: most refreshes owed per rank, channel 0: %0d %0d %0d %0d, DRAM bus comparisons %0d %0d %0d %0d",
             u_dimm0.link.most_owed[0], u_dimm0.link.most_owed[1], u_dimm0.link.most_owed[2], u_dimm0.link.most_owed[3],
             u_dimm0.link.bus_checks, u_dimm1.link.bus_checks, u_dimm2.link.bus_checks, u_dimm3.link.bus_checks);
    $display("config_done checked %0d times against the timers of the last row commands", bench.idle_run_checks / CHANNELS);
    $display("FIGURE cycles %0d", bench.cycle);
    if (bench.errors == 0 && dimm_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d bench and %0d link errors, first: %s", bench.errors, dimm_total, bench.first_error);
    $finish;
  endfunction

  // Test helpers
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // Waits for a condition of the bench, with a time limit
  task automatic wait_for(int condition, longint limit, string what);
    longint start;
    start = bench.cycle;
    while (!bench.condition_met(condition)) begin
      @(cycle_done);
      if (bench.cycle - start > limit) begin
        bench.bench_fail($sformatf("timeout: %s", what));
        bench.dump_slots();
        finish_run();
      end
    end
  endtask

  // Reset of the given length in cycles; returns in the cycle before R+600
  task automatic reset_dut(int length);
    bench.reset_request = length;
    wait_for(WAIT_RESET_RELEASED, 1000, "reset release");
    while (bench.cycle < bench.last_r + 599)
      @(cycle_done);
  endtask

  task automatic wait_until_ready(longint limit);
    wait_for(WAIT_READY, limit, "recovery after reset");
  endtask

  task automatic wait_scripts_empty(longint limit);
    wait_for(WAIT_SCRIPTS_EMPTY, limit, "requests not taken");
  endtask

  // One port's requests taken, while other ports keep streaming
  task automatic wait_port_taken(int p, longint limit);
    longint start;
    start = bench.cycle;
    while (bench.script[p].size() > 0 || bench.beat_pending[p]) begin
      @(cycle_done);
      if (bench.cycle - start > limit) begin
        bench.bench_fail($sformatf("timeout: requests of port %0d not taken", p));
        finish_run();
      end
    end
  endtask

  task automatic configure(cms_params params);
    bench.config_mark = bench.config_count;
    bench.push_config(0, params, 0);
    wait_for(WAIT_CONFIG_DONE, 20000, "config_done after a CONFIG");
  endtask

  task automatic stop_generators();
    bench.stop_generators();
    wait_scripts_empty(20000);
  endtask

  // Release every line still held and wait until all lines and writes are through
  task automatic drain(longint limit);
    stop_generators();
    bench.release_all();
    wait_for(WAIT_DRAINED, limit, "drain");
    wait_cycles(8);
  endtask

  task automatic measure(int window);
    bench.start_measure(window);
    wait_cycles(window + 8);
  endtask

  // Tests

  task automatic wait_landed(int p, int s, longint limit);
    longint start;
    start = bench.cycle;
    while (!bench.model.slot[p][s].landed && bench.cycle - start <= limit)
      @(cycle_done);
  endtask

  // Read latency bounds
  function automatic int open_row_bound(cms_params params, int position);
    return params.rl(position) + (params.value[P_TRCD] > 6 ? params.value[P_TRCD] : 6) + 14;
  endfunction

  function automatic int closed_bank_bound(cms_params params, int position);
    return open_row_bound(params, position) + 6;
  endfunction

  function automatic int other_row_bound(cms_params params, int position);
    return closed_bank_bound(params, position) + params.value[P_TRP] + 4;
  endfunction

  // One READ per port to the port's own channel in slot p, optionally followed by a WRITE of the same row
  task automatic bounded_reads(int unsigned addr [PORTS], int bound, bit with_write);
    for (int p = 0; p < PORTS; p++) begin
      bench.read_bound[p][p] = bound;
      bench.push_header(p, CMD_READ, p, 1'b0, 0, addr[p], p);
      if (with_write) begin
        bench.push_header(p, CMD_WRITE, 0, 1'b0, 0, addr[p] ^ 32'h4, 0);
        bench.push_beat(p, 1'b0, bench.rng.bits256(), 0);
        bench.push_beat(p, 1'b0, bench.rng.bits256(), 0);
      end
    end
    for (int p = 0; p < PORTS; p++)
      wait_landed(p, p, 2000);
    drain(2000);
  endtask

  // Isolated reads to a closed bank, the open row and another row, then a READ followed by a WRITE
  task automatic isolated_reads(cms_params params, int row);
    int unsigned addr [PORTS];
    configure(params);
    for (int k = 0; k < 2; k++) begin
      for (int step = 0; step < 4; step++) begin
        int bound;
        for (int p = 0; p < PORTS; p++)
          addr[p] = line_address(p, k, 1, step == 3 ? 7 : 6, step == 2 ? row + 1 : row, 8 * step);
        case (step)
          1: bound = open_row_bound(params, k);
          2: bound = other_row_bound(params, k);
          default: bound = closed_bank_bound(params, k);
        endcase
        bounded_reads(addr, bound, step == 3);
      end
    end
  endtask

  task automatic test_latency();
    cms_params params;
    int checks;
    params = new();
    params.set_fast(12, 17, 16383);
    params.value[P_TRCD] = 5;
    params.value[P_TRP] = 6;
    params.value[P_TRAS] = 10;
    params.value[P_TRC] = 18;
    params.value[P_TRTP] = 2;
    params.value[P_TWR] = 10;
    params.value[P_TWTR] = 40;
    isolated_reads(params, 300);
    params.set_fast(22, 9, 16383);
    params.value[P_TRCD] = 12;
    params.value[P_TRP] = 9;
    params.value[P_TRAS] = 20;
    params.value[P_TRC] = 30;
    params.value[P_TWTR] = 40;
    isolated_reads(params, 310);
    if (bench.bound_checks < 64)
      bench.bench_fail($sformatf("only %0d of 64 isolated reads were checked against their bound", bench.bound_checks));

    // READ and WRITE of one row, queued together
    bench.track_order = 1;
    for (int g = 0; g < 30; g++) begin
      for (int p = 0; p < PORTS; p++) begin
        int unsigned line;
        line = line_address(p, 0, 0, 2 + g % 2, 700 + (g / 2) % 2, 2 * g);
        bench.push_header(p, CMD_READ, g, 1'b0, 0, line, bench.rng.range(0, 12));
        bench.push_header(p, CMD_WRITE, 0, 1'b0, 0, line + 4, 0);
        bench.push_beat(p, 1'b0, bench.rng.bits256(), 0);
        bench.push_beat(p, 1'b0, bench.rng.bits256(), 0);
      end
    end
    wait_scripts_empty(20000);
    drain(5000);
    bench.check_order(params.value[P_TWTR] + 12);

    // The same behind four misses to one bank of the other rank, so that the pair sits high in the queue
    params.value[P_TRCD] = 20;
    params.value[P_TRP] = 20;
    params.value[P_TRAS] = 24;
    params.value[P_TRC] = 44;
    configure(params);
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 4; i++)
          bench.push_header(p, CMD_READ, i, 1'b0, 0, line_address(p, 0, 0, 0, 1100 + 4 * round + i, i), 0);
        bench.push_header(p, CMD_READ, 4, 1'b0, 0, line_address(p, 0, 1, 1, 1200 + round, 0), 0);
        bench.push_header(p, CMD_WRITE, 0, 1'b0, 0, line_address(p, 0, 1, 1, 1200 + round, 1), 0);
        bench.push_beat(p, 1'b0, bench.rng.bits256(), 0);
        bench.push_beat(p, 1'b0, bench.rng.bits256(), 0);
      end
      wait_scripts_empty(5000);
      drain(5000);
    end
    bench.check_order(params.value[P_TWTR] + 12);
    bench.track_order = 0;
    if (bench.order_checks < 400)
      bench.bench_fail($sformatf("only %0d READ and WRITE pairs were checked for order", bench.order_checks));

    // A row miss queued behind a slower request to the other rank
    checks = bench.bound_checks;
    for (int p = 0; p < PORTS; p++) begin
      bench.push_header(p, CMD_READ, 0, 1'b0, 0, line_address(p, 0, 0, 3, 1500, 0), 0);
      bench.push_header(p, CMD_READ, 1, 1'b0, 0, line_address(p, 0, 1, 3, 1600, 0), 0);
    end
    for (int p = 0; p < PORTS; p++)
      wait_landed(p, 1, 2000);
    drain(2000);
    for (int p = 0; p < PORTS; p++) begin
      bench.push_header(p, CMD_READ, 0, 1'b0, 0, line_address(p, 0, 1, 3, 1600, 1), 0);
      bench.push_header(p, CMD_READ, 1, 1'b0, 0, line_address(p, 0, 1, 3, 1601, 2), 0);
      for (int i = 2; i < 5; i++)
        bench.push_header(p, CMD_READ, i, 1'b0, 0, line_address(p, 0, 0, 3, 1500, i), 0);
      bench.read_bound[p][5] = other_row_bound(params, 0) + 8;
      bench.push_header(p, CMD_READ, 5, 1'b0, 0, line_address(p, 0, 0, 3, 1501, 5), 30);
    end
    for (int p = 0; p < PORTS; p++)
      wait_landed(p, 5, 2000);
    drain(2000);
    if (bench.bound_checks - checks < 4)
      bench.bench_fail("a row miss behind another rank's request was not checked against its bound");

    // Row misses of a full queue with tRCD above 16
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < PORTS; p++)
        bench.push_header(p, CMD_READ, i, 1'b0, 0, line_address(p, i % 2, (i / 2) % 2, (i / 4) % 4, 800 + i % 3, i), 0);
    wait_scripts_empty(5000);
    drain(5000);

    // A READ to another row behind a burst of row hits from another port
    params.value[P_TRCD] = 2;
    params.value[P_TRP] = 6;
    params.value[P_TRAS] = 10;
    params.value[P_TRC] = 18;
    params.value[P_TRTP] = 15;
    configure(params);
    checks = bench.bound_checks;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 45; i++)
        bench.push_header(0, CMD_READ, i, 1'b0, 0, line_address(c, 0, 0, 5, 900, i), 0);
      bench.read_bound[1][0] = other_row_bound(params, 0) + params.value[P_TRTP] + 8 * 4;
      bench.push_header(1, CMD_READ, 0, 1'b0, 0, line_address(c, 0, 0, 5, 901, 0), 5);
      wait_landed(1, 0, 2000);
      wait_scripts_empty(5000);
      drain(5000);
    end
    if (bench.bound_checks - checks < 4)
      bench.bench_fail("a READ behind row hits was not checked against its bound");
  endtask

  task automatic test_workload();
    cms_params params;
    real total;
    real lowest;
    params = new();
    reset_dut(8);
    params.set_fast(16, 16, 16383);
    configure(params);
    for (int p = 0; p < PORTS; p++) begin
      bench.stream_targets[p].delete();
      bench.add_target(p, p, 0, 40 + p);
      bench.start_stream(p, 32, 0);
    end
    wait_cycles(400);
    measure(1000);
    total = 0.0;
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = bench.rate_gbps(bench.window_dones[p], 1000);
      $display("port %0d: %0d lines in 1000 cycles, %0.2f GB/s", p, bench.window_dones[p], rate);
      total += rate;
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE read_gbps %0.2f", total);
    $display("FIGURE channel_read_gbps %0.2f", lowest);
    if (lowest < 28.8 * 1.111 / period_ns - 0.005)
      bench.bench_fail($sformatf("a channel returned %0.2f GB/s, below one line every two cycles", lowest));
    drain(5000);
    test_latency();
  endtask

  task automatic test_random(int variant);
    cms_params params;
    params = new();
    reset_dut(variant == 0 ? 6 : 13);
    bench.random_moderate_params(params);
    configure(params);
    bench.link_request(LINK_NOISE, 0, null, 1);
    bench.pool_positions = 3;
    bench.pool_ranks = 3;
    bench.pool_banks = variant == 0 ? 3 : 2;
    bench.pool_rows = 3;
    bench.pool_columns = variant == 0 ? 6 : 3;
    if (variant == 0) begin
      bench.set_random(0, 40, 25, 15, 2, 4, 20, 15, 40);
      bench.set_random(1, 50, 20, 15, 1, 4, 10, 15, 48);
      bench.set_random(2, 30, 40, 15, 1, 4, 30, 15, 32);
      bench.set_random(3, 60, 10, 20, 1, 4, 5, 15, 60);
      bench.rsp_mode[0] = RSP_RANDOM;
      bench.rsp_percent[0] = 70;
      bench.rsp_mode[1] = RSP_ALWAYS;
      bench.rsp_mode[2] = RSP_STRETCH;
      bench.rsp_percent[2] = 90;
      bench.rsp_mode[3] = RSP_RANDOM;
      bench.rsp_percent[3] = 95;
    end else begin
      bench.set_random(0, 30, 40, 15, 2, 6, 10, 15, 24);
      bench.set_random(1, 30, 40, 15, 1, 6, 10, 5, 40);
      bench.set_random(2, 40, 30, 15, 1, 6, 10, 10, 40);
      bench.set_random(3, 40, 30, 15, 1, 6, 10, 15, 56);
      for (int p = 0; p < PORTS; p++) begin
        bench.rsp_mode[p] = RSP_RANDOM;
        bench.rsp_percent[p] = 50 + 15 * p;
      end
    end
    wait_cycles(5000);
    drain(20000);
  endtask

  // Same-line hazards: a tiny pool of lines shared by all ports, writes heavy
  task automatic test_hazard();
    cms_params params;
    int unsigned line_a;
    int unsigned line_b;
    params = new();
    reset_dut(4);
    params.set_fast(18, 22, 2000);
    params.value[P_TWTR] = 12;
    params.value[P_TWR] = 14;
    configure(params);

    // One port strictly ordered: WRITE, READ, WRITE, READ, READ on one line
    line_a = line_address(1, 0, 0, 3, 77, 5);
    line_b = line_address(1, 1, 1, 3, 78, 5);
    for (int round = 0; round < 6; round++) begin
      bench.push_write(0, line_a, 0);
      bench.push_header(0, CMD_READ, 2 * round, 1'b0, 0, line_a, 0);
      bench.push_write(0, line_a, 0);
      bench.push_header(0, CMD_READ, 2 * round + 1, 1'b0, 0, line_a, 0);
      bench.push_header(0, CMD_READ, 20 + round, 1'b0, 0, line_a, 0);
      bench.push_write(0, line_a, 0);
      bench.push_write(0, line_b, 0);
      bench.push_header(0, CMD_READ, 30 + round, 1'b0, 0, line_b, 0);
      bench.push_write(1, line_a, 0);
      bench.push_header(1, CMD_READ, round, 1'b0, 0, line_a, 0);
      bench.push_header(1, CMD_READ, 10 + round, 1'b0, 0, line_b, 0);
      bench.push_write(1, line_b, 0);
      bench.push_header(2, CMD_READ, round, 1'b0, 0, line_a, 0);
      bench.push_write(2, line_a, 0);
      bench.push_header(2, CMD_READ, 10 + round, 1'b0, 0, line_a, 0);
      bench.push_write(3, line_b, 0);
      bench.push_header(3, CMD_READ, round, 1'b0, 0, line_b, 0);
    end
    wait_scripts_empty(10000);
    drain(10000);

    // Random traffic on a handful of lines
    bench.pool_positions = 3;
    bench.pool_ranks = 1;
    bench.pool_banks = 1;
    bench.pool_rows = 2;
    bench.pool_columns = 2;
    for (int p = 0; p < PORTS; p++) begin
      bench.set_random(p, 45, 45, 10, 0, 0, 15, 15, 40);
      bench.rsp_mode[p] = RSP_RANDOM;
      bench.rsp_percent[p] = 85;
    end
    wait_cycles(3000);
    drain(20000);
  endtask

  // Landings of all channels at one port, then design review case R3
  task automatic test_collide();
    cms_params params;
    params = new();
    reset_dut(5);
    params.set_fast(12, 15, 16000);
    configure(params);
    bench.max_read_latency = 0;
    for (int c = 0; c < CHANNELS; c++)
      bench.add_target(0, c, c % 2, 60 + c);
    bench.start_stream(0, 40, 0);
    for (int p = 1; p < PORTS; p++) begin
      bench.add_target(p, p, p % 2, 70 + p);
      bench.add_target(p, (p + 1) % 4, 0, 80 + p);
      bench.start_stream(p, 40, p - 1);
    end
    wait_cycles(1200);
    drain(5000);

    params.set_fast(20, 24, 16000);
    configure(params);
    bench.max_read_latency = 200;
    for (int p = 0; p < PORTS; p++)
      bench.stream_targets[p].delete();
    bench.add_target(0, 1, 1, 90);
    bench.add_target(0, 1, 1, 90);
    bench.add_target(0, 1, 1, 90);
    bench.add_target(0, 0, 0, 91);
    bench.start_stream(0, 40, 0);
    bench.add_target(1, 0, 0, 92);
    bench.start_stream(1, 40, 0);
    wait_cycles(1500);
    drain(5000);
    bench.max_read_latency = 0;

    // Four sequential streams that visit every channel, with 25% request gaps
    params.set_fast(16, 16, 16000);
    configure(params);
    for (int p = 0; p < PORTS; p++) begin
      bench.stream_targets[p].delete();
      for (int c = 0; c < CHANNELS; c++)
        bench.add_target(p, (c + p) % CHANNELS, p % 2, 100 + (c + p) % CHANNELS);
      bench.start_stream(p, 32, -25);
    end
    wait_cycles(300);
    measure(1000);
    begin
      real total;
      total = 0.0;
      for (int p = 0; p < PORTS; p++)
        total += bench.rate_gbps(bench.window_dones[p], 1000);
      $display("FIGURE r8_streams_gbps %0.2f", total);
    end
    drain(5000);
  endtask

  // Two ports on one channel, one per cascade position (R2, R9)
  task automatic test_cascade();
    cms_params params;
    int rl1 [3];
    string names [3];
    params = new();
    rl1 = '{25, 24, 26};
    names = '{"r9_odd_gbps", "r2_even_gbps", "r9_even_gbps"};
    reset_dut(7);
    for (int phase = 0; phase < 3; phase++) begin
      real rate;
      real floor_rate;
      params.set_fast(20, rl1[phase], 16000);
      configure(params);
      for (int p = 0; p < 2; p++) begin
        bench.stream_targets[p].delete();
        bench.add_target(p, 2, p, 120 + 4 * phase + p);
        bench.start_stream(p, 28, 0);
      end
      wait_cycles(300);
      measure(900);
      rate = bench.rate_gbps(bench.window_lines[2] + 1, 900);
      floor_rate = ((rl1[phase] - 20) % 4) != 0 ? 19.2 : 27.6;
      floor_rate = floor_rate * 1.111 / period_ns;
      $display("RL0 20 RL1 %0d: %0d lines on channel 2 in 900 cycles", rl1[phase], bench.window_lines[2]);
      $display("FIGURE %s %0.2f", names[phase], bench.rate_gbps(bench.window_lines[2], 900));
      if (rate < floor_rate - 0.005)
        bench.bench_fail($sformatf("channel rate %0.2f GB/s with RL1-RL0=%0d, floor %0.2f",
                             bench.rate_gbps(bench.window_lines[2], 900), rl1[phase] - 20, floor_rate));
      drain(5000);
    end
  endtask

  // R7: 64 reads outstanding on one port while doubly refused headers arrive back to back.
  // Channel 1 reads position 1 with RL1 one below RL0, so the two channels land in alternate cycles.
  task automatic test_outstanding();
    cms_params params;
    params = new();
    reset_dut(3);
    params.set_fast(40, 39, 16000);
    configure(params);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLOTS; s++)
        bench.push_header(0, CMD_READ, s, 1'b0, 0,
                    line_address(s % 2, s % 2, 0, round, 200 + round, s / 2), 0);
      bench.push_header(0, CMD_READ, 63, 1'b1, 63, line_address(0, 0, 0, 5, 9, 9), 0);
      for (int k = 0; k < 60; k++)
        bench.push_header(0, CMD_READ, k, 1'b1, 63, line_address(1, 0, 0, 5, 9, k), 0);
      bench.push_header(1, CMD_NONE, 0, 1'b1, 5, 0, 20);
      wait_scripts_empty(5000);
      drain(5000);
    end
    $display("port 0: longest run of completion reports %0d cycles, %0d reports next to a completion",
             bench.longest_done_run[0], bench.done_with_report[0]);
    if (bench.longest_done_run[0] < 32 || bench.done_with_report[0] < 20)
      bench.bench_fail("landings and refusals did not overlap as intended");
  endtask

  // Long bench.rsp_ready back-pressure
  task automatic test_backpressure();
    cms_params params;
    params = new();
    reset_dut(9);
    params.set_fast(14, 17, 4000);
    configure(params);
    bench.pool_positions = 3;
    bench.pool_ranks = 3;
    bench.pool_banks = 4;
    bench.pool_rows = 2;
    bench.pool_columns = 16;
    for (int p = 0; p < PORTS; p++) begin
      bench.set_random(p, 60, 15, 25, 0, 2, 5, 15, 64);
      bench.rsp_mode[p] = RSP_STRETCH;
      bench.rsp_percent[p] = 40 + 20 * p;
    end
    bench.rsp_run_level[1] = 1;
    wait_cycles(4000);
    for (int p = 0; p < PORTS; p++)
      bench.rsp_mode[p] = RSP_RANDOM;
    drain(20000);
  endtask

  // Refresh under steady traffic at the smallest tREFI
  task automatic test_refresh();
    cms_params params;
    params = new();
    reset_dut(4);
    params.set_fast(16, 19, 256);
    params.value[P_TRFC] = 40;
    params.value[P_TRP] = 5;
    params.value[P_TRCD] = 4;
    params.value[P_TRAS] = 12;
    params.value[P_TRC] = 18;
    configure(params);
    for (int p = 0; p < 2; p++) begin
      bench.add_target(p, p, 0, 10);
      bench.add_target(p, p + 2, 1, 11);
      bench.start_stream(p, 32, 0);
    end
    bench.pool_positions = 3;
    bench.pool_ranks = 3;
    bench.pool_banks = 8;
    bench.pool_rows = 4;
    bench.pool_columns = 8;
    bench.set_random(2, 40, 40, 20, 0, 0, 10, 15, 40);
    bench.set_random(3, 40, 40, 20, 0, 0, 10, 15, 40);
    wait_cycles(3200);
    drain(10000);
  endtask

  // CONFIG in mid traffic, refused CONFIGs, and R6
  task automatic test_config();
    cms_params params;
    params = new();

    // R6: CONFIG on port 0 and READ on port 1 in the first ready bench.cycle
    bench.reset_request = 6;
    @(cycle_done);
    while (bench.in_reset)
      @(cycle_done);
    params.set_fast(18, 21, 3000);
    bench.push_config(0, params, 0);
    bench.push_header(1, CMD_READ, 7, 1'b0, 0, line_address(2, 0, 0, 1, 5, 5), 0);
    bench.push_header(2, CMD_CONFIG, 0, 1'b0, 0, 0, 0);
    bench.push_write(3, line_address(3, 1, 0, 2, 6, 6), 0);
    wait_until_ready(2000);
    wait_scripts_empty(5000);
    wait_for(WAIT_CONFIGURED, 20000, "first CONFIG");

    bench.pool_positions = 3;
    bench.pool_ranks = 3;
    bench.pool_banks = 3;
    bench.pool_rows = 3;
    bench.pool_columns = 8;
    bench.set_random(0, 40, 30, 15, 0, 2, 10, 15, 40);
    bench.set_random(1, 40, 30, 15, 3, 2, 10, 15, 40);
    bench.set_random(2, 40, 30, 15, 3, 2, 10, 15, 40);
    bench.set_random(3, 40, 30, 15, 3, 2, 10, 15, 40);
    bench.rsp_mode[2] = RSP_RANDOM;
    bench.rsp_percent[2] = 80;
    for (int k = 0; k < 5; k++) begin
      wait_cycles(600);
      bench.random_moderate_params(params);
      bench.push_config(0, params, 0);
      begin
        int count_before;
        count_before = bench.config_count;
        while (bench.config_count == count_before)
          @(cycle_done);
      end
    end
    wait_cycles(400);
    drain(20000);
  endtask

  // Framing and refusal cases, with R5 and R14
  task automatic test_errors();
    cms_params params;
    logic [255:0] fake;
    int unsigned line_a;
    int unsigned line_b;
    params = new();
    reset_dut(5);

    // Before the first CONFIG
    bench.push_header(1, CMD_READ, 3, 1'b0, 0, line_address(0, 0, 0, 0, 1, 1), 0);
    bench.push_header(2, CMD_CONFIG, 0, 1'b0, 0, 0, 0);
    bench.push_beat(3, 1'b0, bench.rng.bits256(), 0);
    bench.push_beat(3, 1'b0, bench.rng.bits256(), 0);
    bench.push_write(0, line_address(1, 0, 1, 2, 3, 4), 0);
    bench.push_header(1, CMD_NONE, 0, 1'b1, 4, 0, 2);
    wait_scripts_empty(1000);
    wait_cycles(200);

    // R5: reset after WRITE header and beat 0
    line_a = line_address(2, 0, 0, 4, 11, 12);
    line_b = line_address(3, 1, 1, 5, 13, 14);
    bench.push_header(0, CMD_WRITE, 0, 1'b0, 0, line_a, 0);
    bench.push_beat(0, 1'b0, bench.rng.bits256(), 0);
    bench.push_header(1, CMD_WRITE, 0, 1'b0, 0, line_b, 0);
    bench.push_beat(1, 1'b0, bench.rng.bits256(), 0);
    wait_scripts_empty(1000);
    wait_cycles(3);
    bench.reset_request = 3;
    @(cycle_done);
    while (bench.in_reset)
      @(cycle_done);
    params.set_fast(10, 13, 3000);
    fake = params.make_header(bench.rng);
    bench.push_beat(0, 1'b0, fake, 0);
    fake = make_header(bench.rng, CMD_WRITE, 1, 1'b0, 0, line_a);
    bench.push_beat(1, 1'b0, fake, 0);
    bench.push_header(1, CMD_READ, 9, 1'b0, 0, line_b, 0);
    bench.push_beat(1, 1'b0, bench.rng.bits256(), 0);
    wait_until_ready(2000);
    wait_scripts_empty(1000);
    wait_cycles(10);
    configure(params);

    // A WRITE cut short by a header, and one cut before its first data beat
    bench.push_header(2, CMD_WRITE, 0, 1'b0, 0, line_a, 0);
    bench.push_beat(2, 1'b0, bench.rng.bits256(), 0);
    bench.push_header(2, CMD_READ, 5, 1'b0, 0, line_a, 0);
    bench.push_header(2, CMD_READ, 5, 1'b0, 0, line_a, 0);
    bench.push_header(2, CMD_WRITE, 0, 1'b0, 0, line_b, 3);
    bench.push_header(2, CMD_READ, 6, 1'b1, 5, line_b, 0);
    bench.push_header(2, CMD_READ, 6, 1'b1, 5, line_b, 0);

    // Refused releases and reads
    bench.push_header(1, CMD_NONE, 0, 1'b1, 9, 0, 0);
    bench.push_header(1, CMD_READ, 3, 1'b0, 0, line_address(0, 1, 0, 6, 2, 2), 0);
    bench.push_header(1, CMD_NONE, 0, 1'b1, 3, 0, 0);
    bench.push_header(1, CMD_NONE, 0, 1'b1, 3, 0, 0);
    bench.push_header(1, CMD_READ, 4, 1'b0, 0, line_address(1, 1, 0, 6, 2, 3), 0);
    bench.push_header(1, CMD_READ, 4, 1'b0, 0, line_address(1, 1, 0, 6, 2, 4), 0);
    bench.push_header(1, CMD_READ, 4, 1'b1, 10, line_address(1, 1, 0, 6, 2, 4), 200);
    bench.push_header(1, CMD_READ, 4, 1'b1, 4, line_address(1, 1, 0, 6, 2, 4), 0);
    bench.push_header(1, CMD_READ, 4, 1'b1, 4, line_address(1, 1, 0, 6, 2, 4), 0);

    // CONFIG refused on ports 1 to 3, stray data beats
    bench.push_header(3, CMD_CONFIG, 0, 1'b0, 0, 0, 0);
    bench.push_beat(3, 1'b0, bench.rng.bits256(), 0);
    bench.push_header(3, CMD_CONFIG, 0, 1'b1, 2, 0, 0);
    bench.push_header(2, CMD_CONFIG, 0, 1'b0, 0, 0, 40);
    bench.push_header(1, CMD_CONFIG, 0, 1'b0, 0, 0, 40);

    // R14: a burst of READs closed by a bare RELEASE
    for (int k = 0; k < 8; k++)
      bench.push_header(3, CMD_READ, 20 + k, k > 0, 19 + k, line_address(k % 4, k % 2, 1, 7, 30, k), 0);
    bench.push_header(3, CMD_NONE, 0, 1'b1, 27, 0, 0);
    bench.push_header(3, CMD_NONE, 0, 1'b1, 27, 0, 60);

    // A WRITE carrying a RELEASE
    bench.push_header(0, CMD_READ, 12, 1'b0, 0, line_address(2, 1, 1, 1, 1, 1), 0);
    begin
      logic [255:0] header;
      header = make_header(bench.rng, CMD_WRITE, 0, 1'b1, 12, line_address(2, 1, 1, 1, 1, 1));
      bench.push_beat(0, 1'b1, header, 0);
      bench.push_beat(0, 1'b0, bench.rng.bits256(), 0);
      bench.push_beat(0, 1'b0, bench.rng.bits256(), 0);
    end
    bench.push_header(0, CMD_READ, 13, 1'b0, 0, line_address(2, 1, 1, 1, 1, 1), 0);
    wait_scripts_empty(5000);
    wait_cycles(300);
    drain(5000);
  endtask

  // Reset in mid traffic (R4), with R1 traffic
  task automatic test_reset();
    cms_params params;
    link_event_kind_e kinds [3];
    int lengths [3];
    params = new();
    kinds = '{EV_ACT, EV_REF, EV_WR};
    lengths = '{1, 2, 20};
    reset_dut(5);
    for (int k = 0; k < 3; k++) begin
      for (int l = 0; l < 3; l++) begin
        longint seen;
        link_event_t trigger;
        int c;
        int unsigned line;
        params.set_fast(12 + l, 17 + k, 300);
        params.value[P_TRFC] = 30;
        params.value[P_TRAS] = 10;
        params.value[P_TRC] = 16;
        params.value[P_TWR] = 12;
        configure(params);

        // R1: two ports on two rows of one bank, others elsewhere
        bench.pool_positions = 1;
        bench.pool_ranks = 1;
        bench.pool_banks = 1;
        bench.pool_columns = 8;
        bench.pool_rows = 1;
        bench.set_random(0, 50, 50, 20, 0, 0, 5, 8, 40);
        bench.set_random(1, 50, 50, 20, 0, 0, 5, 8, 40);
        bench.set_random(2, 50, 40, 20, 0, 0, 5, 7, 40);
        bench.set_random(3, 50, 40, 20, 0, 0, 5, 7, 40);
        bench.random_row_base[0] = 500;
        bench.random_row_base[1] = 501;
        bench.random_row_base[2] = 600;
        bench.random_row_base[3] = 601;
        wait_cycles(120);

        // Reset one frame after the next command of the kind
        seen = bench.last_command_at[kinds[k]];
        while (bench.last_command_at[kinds[k]] == seen || bench.last_command_at[kinds[k]] < bench.cycle - 2)
          @(cycle_done);
        trigger = bench.last_command[kinds[k]];
        c = bench.last_command_channel[kinds[k]];
        bench.reset_at = trigger.at + 3;
        bench.reset_request = lengths[l];
        for (int p = 0; p < PORTS; p++)
          bench.generator[p] = GEN_OFF;
        @(cycle_done);
        while (bench.in_reset || bench.reset_request != 0)
          @(cycle_done);

        // WRITE to the same bank, other row, taken in bench.cycle R+600
        line = line_address(c, trigger.rank >> 1, trigger.rank & 1, trigger.bank,
                            (kinds[k] == EV_ACT ? int'(trigger.addr) : int'(trigger.addr >> 14)) + 7, 3);
        bench.push_write(0, line, 0);
        bench.script[0][1].gap = 0;
        bench.script[0][2].gap = 0;
        for (int s = 0; s < 4; s++)
          bench.push_header(2, CMD_NONE, 0, 1'b1, s, 0, 0);
        wait_until_ready(2000);
        wait_scripts_empty(1000);
        params.set_fast(10, 11, 300);
        configure(params);
        bench.push_header(1, CMD_READ, 0, 1'b0, 0, line, 0);
        bench.push_header(3, CMD_READ, 0, 1'b0, 0, line, 0);
        wait_scripts_empty(1000);
        drain(5000);
      end
    end
  endtask

  // Shared DRAM bus, ageing, landing claims, CONFIG in a WRITE and refresh across reset

  // STARVATION_BOUND is the longest wait, in cycles from acceptance, of a request that
  // younger traffic holds back. The other two give the bound of a READ behind a full queue.
  // Bounds of these tests
  localparam int STARVATION_BOUND = 400;
  localparam int CHANNEL_QUEUE_ENTRIES = 6;
  localparam int CHECKER_FRAMES = 13;

  // A new phase; a run that starts with it needs the first reset
  task automatic start_phase(string name, longint budget);
    if (!bench.armed) begin
      reset_dut(5);
      wait_cycles(2);
    end
    bench.quiet_ports();
    phase(name);
    bench.max_cycles = bench.cycle + budget;
  endtask

  // Bus turnaround: WR and RD to the two ranks of one position, close together in both orders.
  // Position 0 has the shorter read delay on its DRAM bus and position 1 the longer one.
  task automatic test_turnaround();
    cms_params params;
    int checks_before;
    start_phase("turnaround", 30000);
    params = new();
    params.set_fast(16, 24, 16383);
    params.value[P_TWTR] = 8;
    configure(params);
    $display("tRDWR %0d %0d, tWRRD %0d %0d", params.trdwr(0), params.trdwr(1), params.twrrd(0), params.twrrd(1));
    checks_before = bus_checks(1);
    for (int k = 0; k < 2; k++) begin
      for (int order = 0; order < 2; order++) begin
        for (int g = 0; g < 24; g++) begin
          int unsigned write_line;
          int unsigned read_line;
          int offset;
          write_line = line_address(1, k, 0, 2, 400 + k, 4 * g + order);
          read_line = line_address(1, k, 1, 3, 410 + k, 4 * g + order);
          offset = bench.rng.range(0, 6);
          if (order == 0) begin
            bench.push_write(1, write_line, g == 0 ? 0 : 4);
            bench.script[1][bench.script[1].size() - 1].gap = 0;
            bench.script[1][bench.script[1].size() - 2].gap = 0;
            bench.push_header(2, CMD_READ, g, 1'b0, 0, read_line, g == 0 ? 2 + offset : 5);
          end else begin
            bench.push_header(2, CMD_READ, g, 1'b0, 0, read_line, g == 0 ? 0 : 5);
            bench.push_write(1, write_line, g == 0 ? offset : 4);
            bench.script[1][bench.script[1].size() - 1].gap = 0;
            bench.script[1][bench.script[1].size() - 2].gap = 0;
          end
        end
        wait_scripts_empty(5000);
        drain(5000);
      end
    end
    $display("channel 1: %0d read and write bursts compared on the DRAM buses", bus_checks(1) - checks_before);
    if (bus_checks(1) - checks_before < 150)
      bench.bench_fail($sformatf("only %0d read and write bursts were compared on the DRAM buses",
                                 bus_checks(1) - checks_before));
  endtask

  // Write recovery in every bank of every channel: a WRITE, then a READ of another row of its bank,
  // one pair per channel at a time. Each WR thus has no WR behind it in the next frame, and the
  // READ's PRE waits for tWR alone, which the DIMM model checks. We take a tWR of 21, one cycle
  // over five frames, so that a PRE allowed one cycle early comes a whole frame early.
  localparam int WRITE_RECOVERY = 21;

  task automatic test_write_recovery();
    cms_params params;
    int pressed;
    start_phase("write_recovery", 20000);
    params = new();
    params.set_fast(20, 24, 16383);
    params.value[P_TWR] = WRITE_RECOVERY;
    configure(params);
    pressed = 0;
    for (int b = 0; b < 32; b++) begin
      int unsigned write_line [CHANNELS];
      int unsigned read_line [CHANNELS];
      bench.rd_at.delete();
      bench.wr_at.delete();
      bench.track_order = 1;

      // One pair per channel
      for (int c = 0; c < CHANNELS; c++) begin
        write_line[c] = line_address(c, b / 16, (b / 8) % 2, b % 8, 20, b);
        read_line[c] = line_address(c, b / 16, (b / 8) % 2, b % 8, 21, b);
        bench.push_write(c, write_line[c], 0);
        bench.push_header(c, CMD_READ, b, 1'b0, 0, read_line[c], 0);
      end
      for (int c = 0; c < CHANNELS; c++)
        wait_landed(c, b, 1000);
      bench.track_order = 0;

      // PRE held by tWR alone
      for (int c = 0; c < CHANNELS; c++) begin
        if (!bench.wr_at.exists(write_line[c]) || !bench.rd_at.exists(read_line[c]))
          bench.bench_fail($sformatf("channel %0d bank %0d: WRITE of line %h or READ of line %h had no column command",
                                     c, b, write_line[c], read_line[c]));
        else if (bench.rd_at[read_line[c]] - bench.wr_at[write_line[c]] <= WRITE_RECOVERY + 24)
          pressed++;
      end
    end
    bench.rd_at.delete();
    bench.wr_at.delete();
    drain(3000);
    $display("%0d of %0d READs to another row had their RD within tWR + 24 cycles of the WR before them", pressed, 32 * CHANNELS);
    if (pressed < 32 * CHANNELS)
      bench.bench_fail($sformatf("only %0d of %0d READs to another row followed the WR before them within tWR + 24 cycles",
                                 pressed, 32 * CHANNELS));
  endtask

  // One READ to position k whose row is open, timed against the starvation bound
  task automatic starved_reads(int k, int row, int first_slot, int count, output int checked, output int longest);
    checked = 0;
    longest = 0;
    for (int i = 0; i < count; i++) begin
      int s;
      int checks;
      s = first_slot + i;
      checks = bench.bound_checks;
      bench.read_bound[0][s] = STARVATION_BOUND;
      bench.push_header(0, CMD_READ, s, 1'b0, 0, line_address(0, k, 0, 4, row, 1 + i), 0);
      wait_port_taken(0, 1000);
      wait_landed(0, s, STARVATION_BOUND + 200);
      if (!bench.model.slot[0][s].landed) begin
        bench.bench_fail($sformatf("READ of port 0 slot %0d to position %0d not reported %0d cycles after it was accepted",
                                   s, k, STARVATION_BOUND + 200));
      end else begin
        if (bench.bound_checks > checks)
          checked++;
        if (bench.read_latency[0][s] > longest)
          longest = bench.read_latency[0][s];
      end
      wait_cycles(bench.rng.range(100, 300));
    end
  endtask

  // Opens the row of the starved READs on channel 0 and empties slot 0 again
  task automatic open_row(int k, int row);
    bench.push_header(0, CMD_READ, 0, 1'b0, 0, line_address(0, k, 0, 4, row, 0), 0);
    wait_landed(0, 0, 2000);
    bench.push_header(0, CMD_NONE, 0, 1'b1, 0, 0, 0);
    wait_port_taken(0, 1000);
    wait_cycles(20);
  endtask

  // Ageing: READs to one position against a READ to the other, and the turnaround timers
  task automatic test_starvation();
    cms_params params;
    int rl0 [2];
    int checked;
    int longest;
    start_phase("starvation", 60000);
    params = new();
    rl0 = '{20, 40};
    for (int order = 0; order < 2; order++) begin
      params.set_fast(rl0[order], 60 - rl0[order], 16383);
      configure(params);
      open_row(0, 500 + order);
      bench.add_fixed_target(1, 0, 1, 0, 1, 600);
      bench.add_fixed_target(2, 0, 1, 1, 2, 601);
      bench.add_fixed_target(3, 0, 1, 0, 3, 602);
      bench.add_fixed_target(3, 0, 1, 1, 3, 603);
      for (int p = 1; p < PORTS; p++)
        bench.start_stream(p, 24, 0);
      wait_cycles(300);
      measure(200);
      $display("channel 0: %0d lines in 200 cycles from the position 1 streams", bench.window_lines[0]);
      starved_reads(0, 500 + order, 1, 12, checked, longest);
      $display("RL0 %0d RL1 %0d: %0d READs to position 0 checked, longest %0d cycles, bound %0d",
               rl0[order], 60 - rl0[order], checked, longest, STARVATION_BOUND);
      if (checked < 8)
        bench.bench_fail($sformatf("only %0d READs to position 0 behind position 1 streams were checked", checked));
      drain(5000);
      bench.quiet_ports();
    end

    // A WRITE behind READs to its position, with a large tRDWR
    params.set_fast(16, 20, 16383);
    params.value[P_TRDWR0] = 40;
    params.value[P_TRDWR1] = 40;
    configure(params);
    bench.add_fixed_target(1, 0, 0, 0, 1, 610);
    bench.add_fixed_target(2, 0, 0, 1, 2, 611);
    bench.add_fixed_target(3, 0, 0, 1, 3, 612);
    for (int p = 1; p < PORTS; p++)
      bench.start_stream(p, 24, 0);
    wait_cycles(400);
    begin
      int checked_writes;
      int longest_write;
      checked_writes = 0;
      longest_write = 0;
      for (int i = 0; i < 10; i++) begin
        int unsigned line;
        line = line_address(0, 0, 0, 4, 620, i);
        bench.watch_line = line;
        bench.watch_wr_at = NEVER;
        bench.push_write(0, line, 0);
        wait_port_taken(0, 1000);
        while (bench.watch_wr_at == NEVER && bench.cycle - bench.write_queued_at[0] <= STARVATION_BOUND + 200)
          @(cycle_done);
        if (bench.watch_wr_at == NEVER) begin
          bench.bench_fail($sformatf("WRITE of line %h completed in cycle %0d had no WR %0d cycles later",
                                     line, bench.write_queued_at[0], STARVATION_BOUND + 200));
        end else begin
          int wait_time;
          wait_time = int'(bench.watch_wr_at - bench.write_queued_at[0]);
          checked_writes++;
          if (wait_time > longest_write)
            longest_write = wait_time;
          if (wait_time > STARVATION_BOUND)
            bench.bench_fail($sformatf("WR of line %h in cycle %0d, %0d cycles after its WRITE, bound %0d",
                                       line, bench.watch_wr_at, wait_time, STARVATION_BOUND));
        end
        wait_cycles(bench.rng.range(100, 300));
      end
      bench.watch_line = 0;
      $display("tRDWR 40: %0d WRITEs behind READs checked, longest %0d cycles to the WR", checked_writes, longest_write);
      if (checked_writes < 10)
        bench.bench_fail($sformatf("only %0d WRITEs behind READs were checked", checked_writes));
    end
    drain(5000);
    bench.quiet_ports();

    // A READ behind WRITEs to its position, with a large tWRRD
    params.set_fast(16, 20, 16383);
    params.value[P_TWRRD0] = 40;
    params.value[P_TWRRD1] = 40;
    configure(params);
    open_row(0, 630);
    bench.add_fixed_target(1, 0, 0, 0, 1, 640);
    bench.add_fixed_target(2, 0, 0, 1, 2, 641);
    bench.add_fixed_target(3, 0, 0, 1, 3, 642);
    for (int p = 1; p < PORTS; p++)
      bench.start_write_stream(p, 0);
    wait_cycles(400);
    starved_reads(0, 630, 1, 10, checked, longest);
    $display("tWRRD 40: %0d READs behind WRITEs checked, longest %0d cycles, bound %0d", checked, longest, STARVATION_BOUND);
    if (checked < 7)
      bench.bench_fail($sformatf("only %0d READs behind WRITEs were checked", checked));
    drain(5000);
  endtask

  // Landing claims: three channels always holding READs for port 0, all RL equal
  task automatic test_claims();
    cms_params params;
    int bound;
    int longest;
    int checks;
    start_phase("claims", 30000);
    params = new();
    params.set_fast(20, 20, 16383);
    configure(params);
    bound = closed_bank_bound(params, 0) + CHANNEL_QUEUE_ENTRIES * CHECKER_FRAMES * 4;
    bench.add_target(0, 0, 0, 300);
    bench.add_target(0, 1, 1, 301);
    bench.add_target(0, 2, 0, 302);
    bench.start_stream(0, 32, 0);
    bench.stream_bound[0] = bound;
    checks = bench.bound_checks;
    wait_cycles(400);
    for (int window = 0; window < 4; window++) begin
      measure(1000);
      $display("port 0: %0d lines landed in 1000 cycles, channels %0d %0d %0d", bench.window_dones[0],
               bench.window_lines[0], bench.window_lines[1], bench.window_lines[2]);
      if (bench.window_dones[0] < 495)
        bench.bench_fail($sformatf("port 0 landed %0d lines in 1000 cycles, below one line every two cycles",
                                   bench.window_dones[0]));
    end
    drain(5000);
    longest = 0;
    for (int s = 0; s < SLOTS; s++)
      if (bench.read_latency[0][s] > longest)
        longest = bench.read_latency[0][s];
    $display("port 0: %0d READs checked against %0d cycles, longest of the last 64 %0d cycles",
             bench.bound_checks - checks, bound, longest);
    if (bench.bound_checks - checks < 1500)
      bench.bench_fail($sformatf("only %0d READs of three channels to port 0 were checked against their bound",
                                 bench.bound_checks - checks));
  endtask

  // A CONFIG while port 1 is inside a WRITE, and WRITEs cut short by a header
  task automatic test_config_write();
    cms_params params;
    int unsigned line_a;
    int unsigned line_b;
    int unsigned line_c;
    int unsigned line_d;
    longint taken;
    start_phase("config_write", 30000);
    params = new();
    params.set_fast(18, 22, 3000);
    configure(params);

    // Last beat of a WRITE after a CONFIG
    for (int round = 0; round < 2; round++) begin
      line_a = line_address(0, round, 0, 1, 50, 3);
      bench.push_header(1, CMD_WRITE, 0, 1'b0, 0, line_a, 0);
      bench.push_beat(1, 1'b0, bench.rng.bits256(), 0);
      while (bench.model.framing[1] != EXPECT_DATA1)
        @(cycle_done);
      params.set_fast(20 - 4 * round, 22, 3000);
      bench.config_mark = bench.config_count;
      bench.push_config(0, params, 0);
      while (!bench.model.config_pending)
        @(cycle_done);
      bench.push_beat(1, 1'b0, bench.rng.bits256(), 3 + 20 * round);
      wait_for(WAIT_CONFIG_DONE, 5000, "config_done with a WRITE open on port 1");
      wait_scripts_empty(1000);
      taken = bench.write_queued_at[1];
      $display("CONFIG in cycle %0d, last WRITE beat in cycle %0d, config_done by cycle %0d",
               bench.config_cycle, taken, bench.cycle);
      if (taken <= bench.config_cycle + 1)
        bench.bench_fail("the last WRITE beat was taken before the CONFIG stopped headers");
      bench.push_header(2, CMD_READ, 0, 1'b0, 0, line_a, 0);
      wait_landed(2, 0, 2000);
      drain(2000);
      if (bench.model.pending_writes() != 0)
        bench.bench_fail("the WRITE open at the CONFIG never reached the link");
    end

    // A READ header instead of the last beat while the CONFIG is pending
    line_b = line_address(0, 1, 1, 5, 51, 4);
    bench.push_header(2, CMD_WRITE, 0, 1'b0, 0, line_b, 0);
    bench.push_beat(2, 1'b0, bench.rng.bits256(), 0);
    while (bench.model.framing[2] != EXPECT_DATA1)
      @(cycle_done);
    bench.config_mark = bench.config_count;
    bench.push_config(0, params, 0);
    while (!bench.model.config_pending)
      @(cycle_done);
    bench.push_header(2, CMD_READ, 1, 1'b0, 0, line_b, 4);
    wait_for(WAIT_CONFIG_DONE, 5000, "config_done with a WRITE cut by a header");
    wait_scripts_empty(1000);
    bench.push_header(3, CMD_READ, 1, 1'b0, 0, line_b, 0);
    wait_landed(3, 1, 2000);
    drain(2000);

    // A WRITE cut by a READ header, then other ports on the same channel at once.
    // The last two rounds leave out the cut WRITE, for comparison.
    for (int round = 0; round < 6; round++) begin
      int unsigned line_e;
      line_c = line_address(0, 0, 0, 6, 52 + round, 5);
      line_d = line_address(0, 0, 1, 7, 60 + round, 6);
      line_e = line_address(0, 1, 0, 2, 70 + round, 7);
      if (round < 4) begin
        bench.push_header(1, CMD_WRITE, 0, 1'b0, 0, line_c, 0);
        bench.push_beat(1, 1'b0, bench.rng.bits256(), 0);
        bench.push_header(1, CMD_READ, 2, 1'b0, 0, line_d, round % 2);
        wait_port_taken(1, 1000);
      end
      bench.push_write(2, line_d, 0);
      bench.read_bound[3][2] = (round == 0 ? closed_bank_bound(params, 1) : other_row_bound(params, 1)) + 8;
      bench.push_header(3, CMD_READ, 2, 1'b0, 0, line_e, 0);
      wait_landed(3, 2, 2000);
      $display("round %0d: READ on port 3 reported after %0d cycles, cut WRITE before it %0d", round,
               bench.read_latency[3][2], round < 4);
      wait_scripts_empty(1000);
      bench.read_bound[3][3] = other_row_bound(params, 0) + 8;
      bench.push_header(3, CMD_READ, 3, 1'b0, 0, line_c, 0);
      bench.push_header(3, CMD_READ, 4, 1'b0, 0, line_d, 0);
      wait_landed(3, 4, 2000);
      drain(2000);
    end
  endtask

  // READs and WRITEs on every port close to a CONFIG on port 0 taken in cycle C.
  // Those of cycles C and C+1 go through before config_done, which the drain
  // check follows up. Offsets, channels and the frame phase change every round.
  task automatic test_config_drain();
    cms_params params;
    int checks_before;
    int window_before;
    start_phase("config_drain", 40000);
    params = new();
    checks_before = bench.drain_checks;
    window_before = bench.config_window_requests;
    for (int round = 0; round < 48; round++) begin
      int config_gap;
      int slot;
      config_gap = bench.rng.range(1, 3);
      wait_cycles(round % 4);
      params.set_fast(bench.rng.range(8, 40), bench.rng.range(8, 40), 3000);
      bench.config_mark = bench.config_count;
      bench.push_config(0, params, config_gap);
      if (round % 3 == 0)
        bench.push_header(0, CMD_READ, 0, 1'b0, 0, line_address(round % 4, round % 2, 1, 3, 290, round), 0);
      slot = 0;
      for (int p = 1; p < PORTS; p++) begin
        int gap;
        int count;
        gap = config_gap + bench.rng.range(-3, 1);
        count = bench.rng.range(1, 2);
        for (int k = 0; k < count; k++) begin
          int unsigned addr;
          addr = line_address(bench.rng.range(0, 3), bench.rng.range(0, 1), bench.rng.range(0, 1),
                              bench.rng.range(0, 7), 300 + 8 * p + k, bench.rng.range(0, 127));
          if (bench.rng.chance(50)) begin
            bench.push_header(p, CMD_READ, slot, 1'b0, 0, addr, gap);
            slot++;
          end else begin
            bench.push_write(p, addr, gap);
          end
          gap = 0;
        end
      end
      wait_for(WAIT_CONFIG_DONE, 5000, "config_done with requests around the CONFIG");
      wait_scripts_empty(1000);
      drain(3000);
    end
    $display("%0d READs and WRITEs taken in cycles C and C+1 of a CONFIG, %0d outstanding at its config_done",
             bench.config_window_requests - window_before, bench.drain_checks - checks_before);
    if (bench.config_window_requests - window_before < 48)
      bench.bench_fail("too few READs and WRITEs were taken in cycles C and C+1 of a CONFIG");
  endtask

  // Two CONFIG headers back to back on port 0, the second taken in cycle C+1
  task automatic test_double_config();
    cms_params first;
    cms_params second;
    int back_to_back;
    start_phase("double_config", 30000);
    first = new();
    second = new();
    back_to_back = 0;
    for (int round = 0; round < 4; round++) begin
      int count_before;
      first.set_fast(36 - round, 34, 2000);
      second.set_fast(10 + 2 * round, 13 + round, 3000);
      bench.config_taken_at.delete();
      count_before = bench.config_count;
      bench.push_config(0, first, 0);
      bench.push_config(0, second, 0);
      wait_scripts_empty(5000);
      while (bench.config_count == count_before || bench.model.config_pending)
        @(cycle_done);
      wait_cycles(20);
      if (bench.config_taken_at.size() == 2 && bench.config_taken_at[1] == bench.config_taken_at[0] + 1) begin
        back_to_back++;
        if (bench.config_count != count_before + 1)
          bench.bench_fail("two CONFIGs back to back gave more than one config_done");
      end
      if (bench.model.params.value[P_RL0] != second.value[P_RL0])
        bench.bench_fail("the second CONFIG's parameters are not the ones in force");
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 2; k++)
          bench.push_header(c, CMD_READ, 2 * k, 1'b0, 0, line_address(c, k, 0, 1, 90, round), k);
      for (int c = 0; c < CHANNELS; c++)
        wait_landed(c, 2, 2000);
      drain(2000);
    end
    $display("%0d of 4 CONFIG pairs taken in cycles C and C+1", back_to_back);
    if (back_to_back < 2)
      bench.bench_fail($sformatf("only %0d CONFIG pairs were taken in consecutive cycles", back_to_back));
  endtask

  // Refreshes owed at a reset. Row hits to one rank let the scheduler postpone
  // its REFs, and a short reset comes after six intervals without one.
  task automatic test_refresh_reset();
    cms_params params;
    localparam int TREFI = 1200;
    longint seen;
    start_phase("refresh_reset", 60000);
    params = new();
    params.set_fast(16, 19, TREFI);
    params.value[P_TRFC] = 40;
    params.value[P_TRP] = 5;
    params.value[P_TRCD] = 4;
    params.value[P_TRAS] = 12;
    params.value[P_TRC] = 18;
    configure(params);

    // Idle first, so that the scheduler pays back what it owes, then row hits.
    // A forced REF closes the rows and the scheduler then pays back all it owes,
    // so the reset must come inside a long stretch without a REF.
    wait_cycles(TREFI);
    for (int p = 0; p < 2; p++) begin
      bench.add_fixed_target(p, 0, 1, 1, 2 + p, 40 + p);
      bench.start_stream(p, 32, 0);
    end
    seen = bench.cycle;
    while (bench.cycle - u_dimm0.link.rank_ref[3] < 6 * TREFI && bench.cycle - seen < 12 * TREFI)
      @(cycle_done);
    $display("channel 0 rank 3: %0d refreshes owed in cycle %0d, last REF in cycle %0d", u_dimm0.link.owed[3],
             bench.cycle, u_dimm0.link.rank_ref[3]);
    if (bench.cycle - u_dimm0.link.rank_ref[3] < 6 * TREFI)
      bench.bench_fail("the rank with the row hits never went six intervals without a REF");
    bench.stop_generators();
    bench.reset_request = 2;
    wait_for(WAIT_RESET_RELEASED, 1000, "reset release");
    wait_until_ready(2000);
    configure(params);
    for (int p = 0; p < 2; p++)
      bench.start_stream(p, 32, 0);
    wait_cycles(12 * TREFI);
    $display("channel 0 rank 3: most refreshes owed %0d", u_dimm0.link.most_owed[3]);
    drain(10000);
  endtask

  // Refreshes in a CONFIG wait. A rank that owes fewer than eight may still get a PREA on the
  // pins up to PREA_LEAD cycles after the CONFIG is taken, and none later until config_done.
  localparam int PREA_LEAD = 4;
  localparam int WAIT_FRAMES = 6;

  // Refresh steps of one kind to a rank of channel c on the pins in cycles from to to
  function automatic int refresh_steps(int c, int rank, link_event_kind_e kind, longint from, longint to);
    int count;
    count = 0;
    foreach (bench.refresh_log[c][i])
      if (bench.refresh_log[c][i].kind == kind && bench.refresh_log[c][i].rank == rank
          && bench.refresh_log[c][i].at >= from && bench.refresh_log[c][i].at <= to)
        count++;
    return count;
  endfunction

  // In the wait of a CONFIG, no PREA to a rank other than forced_rank after PREA_LEAD, and a REF after every PREA
  function automatic void check_refresh_wait(longint taken, longint done, int forced_rank, string what);
    $display("%s: CONFIG in cycle %0d, config_done in cycle %0d", what, taken, done);
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (bench.refresh_log[c][i]) begin
        link_event_t ev;
        ev = bench.refresh_log[c][i];
        if (ev.kind != EV_PREA || ev.at < taken || ev.at > done)
          continue;
        if (ev.rank != forced_rank && ev.at > taken + PREA_LEAD)
          bench.bench_fail($sformatf("%s: PREA to channel %0d rank %0d in cycle %0d, in the wait of the CONFIG of cycle %0d",
                                     what, c, ev.rank, ev.at, taken));
        if (refresh_steps(c, ev.rank, EV_REF, ev.at, done) == 0)
          bench.bench_fail($sformatf("%s: PREA to channel %0d rank %0d in cycle %0d has no REF before config_done",
                                     what, c, ev.rank, ev.at));
      end
    end
  endfunction

  task automatic test_config_refresh();
    cms_params params;
    longint taken;
    longint done;
    longint target;
    longint last_wr;
    longint streamed;
    start_phase("config_refresh", 20000);
    params = new();
    params.set_fast(20, 24, 3500);
    params.value[P_TRFC] = 100;

    // CONFIG in the first ready cycle after a reset. Rank 0 owes eight again when its first
    // interval ends, inside the wait, and its forced REF must go ahead at the reset tRFC.
    bench.reset_request = 5;
    wait_for(WAIT_RESET_RELEASED, 1000, "reset release");
    for (int c = 0; c < CHANNELS; c++)
      bench.refresh_log[c].delete();
    bench.config_mark = bench.config_count;
    bench.push_config(0, params, 0);
    wait_for(WAIT_CONFIG_DONE, 3000, "config_done of the CONFIG after reset");
    taken = bench.config_cycle;
    done = bench.ready_required_at - 1;
    check_refresh_wait(taken, done, 0, "CONFIG after reset");
    $display("CONFIG at R+%0d, config_done at R+%0d", taken - bench.last_r, done - bench.last_r);
    for (int c = 0; c < CHANNELS; c++)
      if (refresh_steps(c, 0, EV_REF, taken, done) != 1)
        bench.bench_fail($sformatf("channel %0d rank 0 owed eight in the wait of the CONFIG of cycle %0d but got %0d REFs",
                                   c, taken, refresh_steps(c, 0, EV_REF, taken, done)));

    // A CONFIG while the ranks pay back what they owe from the reset, each in the tRFC of a REF
    wait_cycles(150);
    bench.config_mark = bench.config_count;
    bench.push_config(0, params, 0);
    wait_for(WAIT_CONFIG_DONE, 3000, "config_done of a CONFIG with refreshes owed");
    taken = bench.config_cycle;
    done = bench.ready_required_at - 1;
    check_refresh_wait(taken, done, -1, "CONFIG with refreshes owed");
    if (done - taken > params.value[P_TRP] + params.value[P_TRFC] + 4 * WAIT_FRAMES)
      bench.bench_fail($sformatf("config_done in cycle %0d, %0d cycles after the CONFIG", done, done - taken));

    // The same, taken PREA_LEAD cycles before rank 0's next PREA is due, which still goes out
    while (refresh_steps(0, 0, EV_REF, done, bench.cycle) == 0)
      @(cycle_done);
    target = bench.refresh_seen[0][0] + params.value[P_TRFC] - PREA_LEAD;
    while (bench.cycle < target - 1)
      @(cycle_done);
    bench.config_mark = bench.config_count;
    bench.push_config(0, params, 0);
    wait_for(WAIT_CONFIG_DONE, 3000, "config_done of a CONFIG as a PREA is picked");
    taken = bench.config_cycle;
    done = bench.ready_required_at - 1;
    check_refresh_wait(taken, done, -1, "CONFIG as a PREA is picked");
    if (taken != target || refresh_steps(0, 0, EV_PREA, taken + PREA_LEAD, taken + PREA_LEAD) != 1)
      bench.bench_fail($sformatf("CONFIG in cycle %0d for cycle %0d, and no PREA to channel 0 rank 0 in cycle %0d",
                                 taken, target, target + PREA_LEAD));
    if (done - taken > PREA_LEAD + params.value[P_TRP] + params.value[P_TRFC] + 4 * WAIT_FRAMES)
      bench.bench_fail($sformatf("config_done in cycle %0d, %0d cycles after the CONFIG", done, done - taken));

    // A refresh held by its rank's banks rather than by tRFC. Row hits postpone rank 1's refresh
    // past an interval end, and the CONFIG comes in the tWR of the last WR.
    params.set_fast(20, 24, 400);
    params.value[P_TRFC] = 20;
    params.value[P_TWR] = 63;
    configure(params);
    wait_cycles(800);
    for (int p = 1; p < 3; p++) begin
      bench.add_fixed_target(p, 0, 0, 1, 2 + p, 40);
      bench.start_write_stream(p, 0);
    end
    streamed = bench.cycle;
    while (bench.cycle - bench.refresh_seen[0][1] < 600 && bench.cycle - streamed < 3000)
      @(cycle_done);
    if (bench.cycle - bench.refresh_seen[0][1] < 600)
      bench.bench_fail("the row hits of rank 1 never held its refresh back for 600 cycles");
    bench.stop_generators();
    wait_scripts_empty(1000);
    while (bench.cycle - bench.last_command_at[EV_WR] < 8)
      @(cycle_done);
    last_wr = bench.last_command_at[EV_WR];
    bench.config_mark = bench.config_count;
    bench.push_config(0, params, 0);
    wait_for(WAIT_CONFIG_DONE, 3000, "config_done of a CONFIG in a tWR");
    taken = bench.config_cycle;
    done = bench.ready_required_at - 1;
    check_refresh_wait(taken, done, -1, "CONFIG in a tWR");
    if (done - last_wr > params.value[P_TWR] + 4 * WAIT_FRAMES)
      bench.bench_fail($sformatf("config_done in cycle %0d, %0d cycles after the last WR", done, done - last_wr));
    drain(2000);
  endtask

  // A READ refused in slot 0 for a landing at its port, with a WRITE of its rank taking slot 0
  // instead. With tWRRD of 1 a RD may follow a WR of the other rank two cycles later, so only the
  // rank's tWTR keeps the READ out of slot 1 of the same frame, and the DIMM model checks it.
  // Position 0's DRAM bus needs a tWRRD of 11, but here each position sees one rank only, and
  // a tWTR of 12 keeps its bursts apart.
  task automatic test_fallback();
    cms_params params;
    int passed;
    start_phase("fallback", 30000);
    params = new();
    params.set_fast(20, 20, 16383);
    params.value[P_TRCD] = 8;
    params.value[P_TRP] = 12;
    params.value[P_TRAS] = 10;
    params.value[P_TRC] = 24;
    params.value[P_TWTR] = 12;
    params.value[P_TWRRD0] = 1;
    configure(params);
    passed = 0;
    for (int round = 0; round < 64; round++) begin
      int c;
      int position;
      int rank;
      int rival;
      int unsigned read_line;
      int unsigned write_line;
      c = round % CHANNELS;
      position = (round / 8) % 2;
      rank = (round / 4) % 2;
      rival = c == 0 ? 2 : 0;
      read_line = line_address(c, position, rank, 3, 100 + round, 0);
      write_line = line_address(c, position, rank, 3, 100 + round, 1);

      // Another row of the bank is opened first, so that the READ and the WRITE both wait
      // for the PRE and the ACT, and their column commands become ready together
      bench.push_header(2, CMD_READ, 0, 1'b0, 0, line_address(c, position, rank, 3, 600 + round, 0), 0);
      wait_landed(2, 0, 1000);

      // Port 0's reads on a rival channel compete for the READ's landings. Whether the rival
      // is decided ahead of channel c depends on the decision, so each group of rounds sends
      // the READ's header at another cycle of a two-frame period.
      for (int i = 0; i < 12; i++)
        bench.push_header(0, CMD_READ, i, 1'b0, 0, line_address(rival, 0, 0, i % 4, 40, 32 * round + i), 0);
      wait_port_taken(0, 1000);
      wait_cycles(12);
      while ((bench.cycle - bench.last_r - 6) % 8 != 2 * (round / 16))
        @(cycle_done);
      bench.read_header_at.delete();
      bench.rd_at.delete();
      bench.wr_at.delete();
      bench.track_order = 1;
      bench.push_header(0, CMD_READ, 12, 1'b0, 0, read_line, 0);
      for (int i = 0; i < 16; i++)
        bench.push_header(0, CMD_READ, 13 + i, 1'b0, 0, line_address(rival, 0, 0, i % 4, 40, 32 * round + 12 + i), 0);
      bench.push_header(1, CMD_WRITE, 0, 1'b0, 0, write_line, 6);
      bench.push_beat(1, 1'b0, bench.rng.bits256(), 0);
      bench.push_beat(1, 1'b0, bench.rng.bits256(), 0);
      wait_scripts_empty(1000);
      drain(3000);
      bench.track_order = 0;
      if (bench.wr_at.exists(write_line) && bench.rd_at.exists(read_line) && bench.wr_at[write_line] < bench.rd_at[read_line])
        passed++;
    end
    bench.read_header_at.delete();
    bench.write_header_at.delete();
    bench.rd_at.delete();
    bench.wr_at.delete();
    $display("%0d of 64 WRITEs went out before the older READ of their row", passed);
    if (passed < 16)
      bench.bench_fail($sformatf("only %0d WRITEs took slot 0 ahead of an older READ of their row", passed));
  endtask

  // Two ports refused together on one channel. A stream from a channel of the longer RL takes
  // every landing of each port, so both READs depend on claims, and a channel holds only one
  // claim at a time. Each READ must be reported within its other-row bound plus the checker's
  // 13 frames.
  task automatic test_claim_pairs();
    cms_params params;
    int bound;
    int checks;
    start_phase("claim_pairs", 20000);
    params = new();
    params.set_fast(20, 24, 16383);
    params.value[P_TRP] = 16;
    params.value[P_TRAS] = 10;
    params.value[P_TRC] = 28;
    configure(params);
    bound = other_row_bound(params, 0) + CHECKER_FRAMES * 4;
    checks = bench.bound_checks;
    for (int round = 0; round < 8; round++) begin
      int c;
      int first;
      int second;
      c = round % CHANNELS;
      first = round < 4 ? (c + 1) % 4 : (c + 3) % 4;
      second = round < 4 ? (c + 3) % 4 : (c + 1) % 4;
      bench.quiet_ports();
      bench.stream_targets[first].delete();
      bench.stream_targets[second].delete();
      bench.add_target(first, (c + 1) % 4, 1, 200 + round);
      bench.add_target(second, (c + 2) % 4, 1, 210 + round);
      bench.start_stream(first, 32, 0);
      bench.start_stream(second, 32, 0);
      bench.stream_reserved_slot[first] = 63;
      bench.stream_reserved_slot[second] = 63;
      wait_cycles(150);

      // Both READs miss a row that port c opens, so that they wait for one PRE and ACT
      // and meet the checker in the same decision
      bench.push_header(c, CMD_READ, 62, 1'b0, 0, line_address(c, 0, 1, 5, 400 + round, 0), 0);
      wait_landed(c, 62, 1000);
      bench.generator[first] = GEN_OFF;
      bench.generator[second] = GEN_OFF;
      wait_port_taken(first, 1000);
      wait_port_taken(second, 1000);
      bench.read_bound[first][63] = bound;
      bench.read_bound[second][63] = bound;

      // The second READ follows two cycles later, so the first is the older in the queue;
      // rounds 4 to 7 swap the two ports
      bench.push_header(first, CMD_READ, 63, 1'b0, 0, line_address(c, 0, 1, 5, 300 + round, 0), 0);
      bench.push_header(second, CMD_READ, 63, 1'b0, 0, line_address(c, 0, 1, 5, 300 + round, 1), 2);
      wait_port_taken(first, 1000);
      bench.generator[first] = GEN_STREAM;
      wait_port_taken(second, 1000);
      bench.generator[second] = GEN_STREAM;
      wait_landed(first, 63, 4 * bound);
      wait_landed(second, 63, 4 * bound);
      if (!bench.model.slot[first][63].landed || !bench.model.slot[second][63].landed)
        bench.bench_fail($sformatf("READs of ports %0d and %0d on channel %0d not reported %0d cycles after they were accepted",
                                   first, second, c, 4 * bound));
      drain(5000);
    end
    bench.quiet_ports();
    for (int p = 0; p < PORTS; p++)
      bench.stream_reserved_slot[p] = -1;
    $display("%0d READs refused together with another port's checked against %0d cycles", bench.bound_checks - checks, bound);
    if (bench.bound_checks - checks < 12)
      bench.bench_fail($sformatf("only %0d READs refused together with another port's were checked", bench.bound_checks - checks));
  endtask

  // A READ to position 0 behind a stream of reads to position 1 of its channel, with
  // RL1 = RL0 + 4, so that the stream's read of the frame before takes the READ's link cycles.
  // The plan holds the other position back once the READ has stayed the oldest for three
  // decisions, and no longer. Stream reads that came after the READ therefore go out in at
  // least one and at most three of those decisions, and the stream resumes in the decision
  // after the READ's own. The interface specification leaves this order free; its bound is
  // checked by the starvation test.
  task automatic test_hold_order();
    cms_params params;
    int checked;
    start_phase("hold_order", 20000);
    params = new();
    params.set_fast(20, 24, 16383);
    configure(params);
    checked = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      bench.quiet_ports();
      bench.push_header(0, CMD_READ, 0, 1'b0, 0, line_address(c, 0, 0, 2, 60, 0), 0);
      wait_landed(0, 0, 1000);
      bench.stream_targets[1].delete();
      bench.add_fixed_target(1, c, 1, 0, 1, 50);
      bench.start_stream(1, 32, 0);
      wait_cycles(100);
      for (int i = 0; i < 4; i++) begin
        int unsigned line;
        int younger;
        longint resumed;
        line = line_address(c, 0, 0, 2, 60, 1 + i);
        bench.read_header_at.delete();
        bench.rd_at.delete();
        bench.track_order = 1;
        bench.push_header(0, CMD_READ, 1 + i, 1'b0, 0, line, 0);
        wait_landed(0, 1 + i, 1000);
        bench.track_order = 0;
        if (!bench.rd_at.exists(line)) begin
          bench.bench_fail($sformatf("READ of line %h on channel %0d had no RD", line, c));
          continue;
        end
        younger = 0;
        resumed = NEVER;
        foreach (bench.rd_at[a]) begin
          if (a != line && bench.read_header_at.exists(a) && bench.read_header_at[a] > bench.read_header_at[line]
              && bench.rd_at[a] < bench.rd_at[line])
            younger++;
          if (bench.rd_at[a] > bench.rd_at[line] && (resumed == NEVER || bench.rd_at[a] < resumed))
            resumed = bench.rd_at[a];
        end
        checked++;
        if (younger == 0 || younger > 3)
          bench.bench_fail($sformatf("channel %0d: %0d younger reads of the stream went out before the READ of line %h in cycle %0d",
                                     c, younger, line, bench.rd_at[line]));
        if (resumed != bench.rd_at[line] + 2)
          bench.bench_fail($sformatf("channel %0d: the stream resumed in cycle %0d after the READ of line %h in cycle %0d",
                                     c, resumed, line, bench.rd_at[line]));
        wait_cycles(40 + 3 * i);
      end
      drain(3000);
    end
    bench.quiet_ports();
    bench.read_header_at.delete();
    bench.rd_at.delete();
    $display("%0d READs behind a stream to the other position checked for the hold order", checked);
  endtask

  // A READ to position 0 behind a stream to position 1 of one read per frame, with
  // RL1 = RL0 + 4. Each stream read takes the link cycles that the READ would need a frame later,
  // so the READ can find its link free in one decision and taken in the next. The hold of the
  // pick order can then still be set in the cycle that grants the READ, and it must end with that
  // grant, so the stream resumes in the decision after the READ's own. The READ waits out a tWTR
  // of 25 after a WR of its row, and the stream starts in each of the four cycles of a frame, so
  // that the READ turns ready ahead of both kinds of decision.
  task automatic test_hold_grant();
    cms_params params;
    start_phase("hold_grant", 20000);
    params = new();
    params.set_fast(20, 24, 16383);
    params.value[P_TWTR] = 25;
    configure(params);
    for (int round = 0; round < 4 * CHANNELS; round++) begin
      int c;
      int unsigned line;
      longint resumed;
      c = round / 4;
      bench.quiet_ports();

      // Stream of one read per frame
      while ((bench.cycle - bench.last_r - 6) % 4 != round % 4)
        @(cycle_done);
      bench.stream_targets[1].delete();
      bench.add_fixed_target(1, c, 1, 0, 1, 50);
      bench.start_stream(1, 32, 3);
      wait_cycles(60);

      // WRITE and READ of one row
      line = line_address(c, 0, 0, 2, 60, 1 + round);
      bench.rd_at.delete();
      bench.track_order = 1;
      bench.push_write(0, line_address(c, 0, 0, 2, 60, 0), 0);
      bench.push_header(0, CMD_READ, round, 1'b0, 0, line, 0);
      wait_landed(0, round, 1000);
      wait_cycles(12);
      bench.track_order = 0;
      if (!bench.rd_at.exists(line)) begin
        bench.bench_fail($sformatf("READ of line %h on channel %0d had no RD", line, c));
        drain(3000);
        continue;
      end

      // First stream read after the READ
      resumed = NEVER;
      foreach (bench.rd_at[a])
        if (bench.rd_at[a] > bench.rd_at[line] && (resumed == NEVER || bench.rd_at[a] < resumed))
          resumed = bench.rd_at[a];
      if (resumed != bench.rd_at[line] + 2)
        bench.bench_fail($sformatf("channel %0d: a stream of one read per frame resumed in cycle %0d after the READ of line %h in cycle %0d",
                                   c, resumed, line, bench.rd_at[line]));
      drain(3000);
    end
    bench.quiet_ports();
    bench.rd_at.delete();
    $display("%0d READs behind a stream of one read per frame checked for the end of the hold", 4 * CHANNELS);
  endtask

  // Three requests to one bank, each from its own port: a hit to row 3, a request to row 76 and
  // another hit to row 3. Once the first has its column command, the second is the oldest
  // request of the queue and needs another row, so the third must wait for the second's column
  // command. Every triple has a bank of its own, closed at the start or, with a READ from port 3
  // first, open on row 3. The first one's column command then goes in slot 1 or slot 0 of its
  // frame, and the third request reaches the queue one to four cycles after the second. With
  // the eight mixes of READs and WRITEs these make 64 triples.
  task automatic test_bank_order();
    cms_params params;
    int waited;
    start_phase("bank_order", 20000);
    params = new();
    params.set_fast(20, 24, 16383);
    params.value[P_TRFC] = 40;
    configure(params);
    wait_cycles(600);
    waited = 0;
    for (int triple = 0; triple < 64; triple++) begin
      int c;
      int rank;
      int bank;
      bit row_open;
      bit is_write [3];
      int unsigned line [3];
      int sent [3];
      int queued [3];
      longint queue_at [3];
      longint command_at [3];
      longint start;
      c = triple % CHANNELS;
      rank = (triple / 4) % 2;
      bank = (triple / 8 + 5) % 8;
      row_open = (triple % 8) >= 4;
      for (int k = 0; k < 3; k++) begin
        is_write[k] = ((triple / 8) >> k) & 1;
        line[k] = line_address(c, 0, rank, bank, k == 1 ? 76 : 3, k + 1);
      end

      if (row_open) begin
        bench.push_header(3, CMD_READ, triple, 1'b0, 0, line_address(c, 0, rank, bank, 3, 0), 0);
        wait_landed(3, triple, 1000);
      end

      // A WRITE holds the channel's intake for its header and both data beats, so each request
      // starts after the one before it has ended, and the queue takes them in this order. A
      // READ reaches the queue with its header and a WRITE with its second data beat.
      sent[0] = 0;
      sent[1] = is_write[0] ? 3 : 1;
      sent[2] = sent[1] + (is_write[1] ? 3 : 1) + triple % 4;
      for (int k = 0; k < 3; k++)
        queued[k] = sent[k] + (is_write[k] ? 2 : 0);
      while ((bench.cycle - bench.last_r - (row_open ? 4 : 3)) % 4 != 0)
        @(cycle_done);
      start = bench.cycle + 3;
      bench.read_header_at.delete();
      bench.rd_at.delete();
      bench.wr_at.delete();
      bench.track_order = 1;
      for (int k = 0; k < 3; k++) begin
        if (is_write[k]) begin
          bench.push_header(k, CMD_WRITE, 0, 1'b0, 0, line[k], sent[k] + 2);
          bench.push_beat(k, 1'b0, bench.rng.bits256(), 0);
          bench.push_beat(k, 1'b0, bench.rng.bits256(), 0);
        end else begin
          bench.push_header(k, CMD_READ, triple, 1'b0, 0, line[k], sent[k] + 2);
        end
      end
      wait_scripts_empty(1000);

      for (int k = 0; k < 3; k++) begin
        wait_command(line[k], is_write[k], start + 500 - bench.cycle);
        queue_at[k] = is_write[k] ? bench.write_queued_at[k] : bench.read_header_at[line[k]];
        command_at[k] = command_cycle(line[k], is_write[k]);
      end
      bench.track_order = 0;
      for (int k = 0; k < 3; k++) begin
        if (queue_at[k] != start + queued[k])
          bench.bench_fail($sformatf("%s of line %h queued in cycle %0d, not %0d",
                                     is_write[k] ? "WRITE" : "READ", line[k], queue_at[k], start + queued[k]));
        if (command_at[k] == NEVER)
          bench.bench_fail($sformatf("%s of line %h on channel %0d had no column command",
                                     is_write[k] ? "WRITE" : "READ", line[k], c));
      end

      // From the first one's column command on, the second is the oldest request
      if (command_at[0] != NEVER && command_at[1] != NEVER && command_at[2] > command_at[0]) begin
        waited++;
        if (command_at[2] < command_at[1])
          bench.bench_fail($sformatf("%s of line %h queued in cycle %0d had its column command in cycle %0d, before the oldest request, the %s of line %h, in cycle %0d",
                                     is_write[2] ? "WRITE" : "READ", line[2], queue_at[2], command_at[2],
                                     is_write[1] ? "WRITE" : "READ", line[1], command_at[1]));
      end
      drain(2000);
    end
    bench.read_header_at.delete();
    bench.rd_at.delete();
    bench.wr_at.delete();
    $display("64 triples to one bank: in %0d the third request waited behind the second as the oldest", waited);
    if (waited < 48)
      bench.bench_fail($sformatf("only %0d triples had the third request wait behind the second as the oldest", waited));
  endtask

  // First RD or WR of a line on the link, with a time limit
  task automatic wait_command(int unsigned line, bit is_write, longint limit);
    longint start;
    start = bench.cycle;
    while (!(is_write ? bench.wr_at.exists(line) : bench.rd_at.exists(line)) && bench.cycle - start < limit)
      @(cycle_done);
  endtask

  // Cycle of that command, or NEVER
  function automatic longint command_cycle(int unsigned line, bit is_write);
    if (is_write)
      return bench.wr_at.exists(line) ? bench.wr_at[line] : NEVER;
    return bench.rd_at.exists(line) ? bench.rd_at[line] : NEVER;
  endfunction

  // The triples of bank_order, sitting in other queue entries. Two READs at position 1 take the
  // queue ahead of each triple. One of them waits out tWTR after a WR of its rank and the other
  // leaves at once, so the second request of the triple takes the entry that the quick one frees
  // and the third takes the slow one's. Half the rounds send the slow one first, so that the
  // second and third requests land in entries 1 and 0, and half send it second. The triple's
  // READs follow a WR to their row and wait out tWRRD0 of 48, so the first and the third become
  // ready in the same cycle, after both fillers have left.
  task automatic test_bank_entries();
    cms_params params;
    int placed;
    start_phase("bank_entries", 20000);
    params = new();
    params.set_fast(20, 24, 16383);
    params.value[P_TRFC] = 40;
    params.value[P_TWTR] = 32;
    params.value[P_TWRRD0] = 48;
    configure(params);
    wait_cycles(600);
    placed = 0;
    for (int round = 0; round < 2 * CHANNELS; round++) begin
      int c;
      int rank;
      int bank;
      bit slow_first;
      int unsigned opener;
      int unsigned slow_opener;
      int unsigned slow_line;
      int unsigned quick_line;
      int unsigned line [3];
      longint command_at [3];
      c = round % CHANNELS;
      rank = (round / 2) % 2;
      bank = 4 + round % 4;
      slow_first = round < CHANNELS;
      opener = line_address(c, 0, rank, bank, 3, 0);
      for (int k = 0; k < 3; k++)
        line[k] = line_address(c, 0, rank, bank, k == 1 ? 76 : 3, k + 1);
      slow_opener = line_address(c, 1, 0, 2, 40 + round, 0);
      slow_line = line_address(c, 1, 0, 2, 40 + round, 1);
      quick_line = line_address(c, 1, 1, 3, 60 + round, 0);
      bench.read_header_at.delete();
      bench.rd_at.delete();
      bench.wr_at.delete();
      bench.track_order = 1;

      // WRs that open the rows of the slow filler and of the triple
      bench.push_write(0, slow_opener, 0);
      bench.push_write(1, opener, 0);
      wait_scripts_empty(200);
      wait_command(slow_opener, 1, 200);
      wait_command(opener, 1, 200);

      // Fillers in entries 0 and 1, then the first request of the triple
      bench.push_header(2, CMD_READ, round, 1'b0, 0, slow_line, slow_first ? 0 : 2);
      bench.push_header(3, CMD_READ, round, 1'b0, 0, quick_line, slow_first ? 2 : 0);
      bench.push_header(0, CMD_READ, round, 1'b0, 0, line[0], 4);
      wait_command(quick_line, 0, 200);
      bench.push_header(1, CMD_READ, round, 1'b0, 0, line[1], 0);
      wait_command(slow_line, 0, 200);
      bench.push_header(2, CMD_READ, 32 + round, 1'b0, 0, line[2], 0);
      for (int k = 0; k < 3; k++) begin
        wait_command(line[k], 0, 500);
        command_at[k] = command_cycle(line[k], 0);
      end
      bench.track_order = 0;

      for (int k = 0; k < 3; k++)
        if (command_at[k] == NEVER)
          bench.bench_fail($sformatf("READ of line %h on channel %0d had no column command", line[k], c));
      if (command_at[0] != NEVER && command_at[1] != NEVER && command_at[2] != NEVER) begin
        // A READ enters the queue four cycles after its header, and the flags see it two cycles later
        if (bench.rd_at.exists(quick_line) && bench.rd_at.exists(slow_line)
            && bench.read_header_at[line[1]] > bench.rd_at[quick_line]
            && bench.read_header_at[line[1]] + 8 <= bench.rd_at[slow_line]
            && bench.read_header_at[line[2]] > bench.rd_at[slow_line]
            && bench.read_header_at[line[2]] + 6 <= command_at[0])
          placed++;
        if (command_at[2] < command_at[1])
          bench.bench_fail($sformatf("READ of line %h queued in cycle %0d had its RD in cycle %0d, before the oldest request, the READ of line %h, in cycle %0d",
                                     line[2], bench.read_header_at[line[2]], command_at[2], line[1], command_at[1]));
      end
      drain(2000);
    end
    bench.read_header_at.delete();
    bench.rd_at.delete();
    bench.wr_at.delete();
    $display("%0d of %0d triples behind two fillers had the second request queued between the fillers' RDs and the third ready when the first left",
             placed, 2 * CHANNELS);
    if (placed < 2 * CHANNELS)
      bench.bench_fail($sformatf("only %0d of %0d triples were placed behind the fillers as intended", placed, 2 * CHANNELS));
  endtask

  // Ageing when the oldest request leaves. A WRITE O to position 0 waits out tRDWR0 of 40
  // behind a stream of READs to position 0, which nothing stops while an older READ A to
  // position 1 is the oldest request: A waits for its bank's third ACT with tRC = 127. Once A
  // has its RD, O is the oldest request, aged and with its row open, so no RD to position 0
  // may follow A's before O's WR, not even in the decision made in the cycle in which A leaves.
  // The last RD of the older READs comes in slot 1 of its frame, so the decision checked is the
  // slot 0 one made in the cycle of its grant. The rounds shift O and the stream by up to three
  // cycles.
  task automatic test_aged_handover();
    cms_params params;
    int checked;
    start_phase("aged_handover", 20000);
    params = new();
    params.set_fast(20, 20, 16383);
    params.value[P_TRAS] = 63;
    params.value[P_TRC] = 127;
    params.value[P_TRFC] = 40;
    params.value[P_TRDWR0] = 40;
    configure(params);
    wait_cycles(600);
    checked = 0;
    for (int round = 0; round < 8; round++) begin
      int unsigned line_x [2];
      int unsigned line_a;
      int unsigned line_o;
      longint rd_a;
      longint rd_last;
      longint wr_o;
      longint o_queued;
      line_x[0] = line_address(1, 1, 0, 0, 10 + 4 * round, 5);
      line_x[1] = line_address(1, 1, 0, 0, 11 + 4 * round, 9);
      line_a = line_address(1, 1, 0, 0, 12 + 4 * round, 3);
      line_o = line_address(1, 0, 0, 1, 5 + round, 99);
      for (int b = 2; b <= 5; b++)
        bench.add_fixed_target(2, 1, 0, 1, b, 3 + round);
      bench.start_stream(2, 24, 0);
      wait_cycles(80 + round % 4);
      bench.rd_at.delete();
      bench.rd_next_at.delete();
      bench.wr_at.delete();
      bench.read_header_at.delete();
      bench.track_order = 1;
      bench.push_header(3, CMD_READ, 2 * round, 1'b0, 0, line_x[0], 0);
      bench.push_header(3, CMD_READ, 2 * round + 1, 1'b0, 0, line_x[1], 1);
      bench.push_header(0, CMD_READ, round, 1'b0, 0, line_a, 3);
      bench.push_write(1, line_o, 40 + round / 4);
      wait_port_taken(1, 200);
      o_queued = bench.write_queued_at[1];
      wait_command(line_a, 0, 600);
      wait_command(line_x[0], 0, 600);
      wait_command(line_x[1], 0, 600);
      wait_command(line_o, 1, 200);
      bench.track_order = 0;
      rd_a = command_cycle(line_a, 0);
      rd_last = rd_a;
      for (int k = 0; k < 2; k++)
        if (command_cycle(line_x[k], 0) > rd_last)
          rd_last = command_cycle(line_x[k], 0);
      wr_o = command_cycle(line_o, 1);
      if (rd_last == NEVER || wr_o == NEVER) begin
        bench.bench_fail($sformatf("round %0d: a READ to position 1 or the WRITE of line %h had no column command", round, line_o));
      end else if (wr_o > rd_last && rd_last - o_queued >= 64) begin
        checked++;
        foreach (bench.rd_at[r])
          if (addr_channel(r) == 1 && addr_position(r) == 0 && bench.rd_at[r] > rd_last && bench.rd_at[r] < wr_o)
            bench.bench_fail($sformatf("round %0d: RD of line %h in cycle %0d, after the last RD of the older READs to position 1 in cycle %0d, pushed back the WRITE of line %h queued in cycle %0d, the oldest and aged, whose WR came in cycle %0d",
                                       round, r, bench.rd_at[r], rd_last, line_o, o_queued, wr_o));
      end
      drain(3000);
      bench.quiet_ports();
    end
    bench.rd_at.delete();
    bench.rd_next_at.delete();
    bench.wr_at.delete();
    bench.read_header_at.delete();
    $display("%0d of 8 rounds had the aged WRITE wait behind the older READ", checked);
    if (checked < 8)
      bench.bench_fail($sformatf("only %0d of 8 rounds had the aged WRITE wait behind the older READ", checked));
  endtask

  // Same-line order when a READ leaves. Port 1 alone uses channel 1: the WR of a WRITE W0 to
  // rank 0 of position 0 holds the READs of that position for tWRRD0, two READs of one line
  // of another bank of that rank follow it, and a WRITE W1 of the READs' row reaches the queue
  // about when the hold ends. Once the first READ has its RD, only W1 is younger than the second READ, and no
  // hold of the list in the interface specification (Latency and throughput) stops that READ,
  // so W1's WR must not come before it. A tWRRD0 of 48 puts the first READ's RD in slot 0 of
  // its frame and one of 50 in slot 1, and the rounds move W1 over sixteen cycles.
  task automatic test_line_handover();
    cms_params params;
    int checked;
    start_phase("line_handover", 20000);
    params = new();
    params.set_fast(20, 20, 16383);
    checked = 0;
    for (int round = 0; round < 32; round++) begin
      int unsigned line_w0;
      int unsigned line_x;
      int unsigned line_w1;
      longint wr_w0;
      longint rd_first;
      longint rd_second;
      longint wr_w1;
      int row;
      if (round % 16 == 0) begin
        params.value[P_TWRRD0] = 48 + 2 * (round / 16);
        configure(params);
        wait_cycles(600);
      end
      row = 200 + round;
      line_w0 = line_address(1, 0, 0, 2, row, 7);
      line_x = line_address(1, 0, 0, 1, row, 8);
      line_w1 = line_address(1, 0, 0, 1, row, 9);
      bench.rd_at.delete();
      bench.rd_next_at.delete();
      bench.wr_at.delete();
      bench.read_header_at.delete();
      bench.track_order = 1;
      bench.push_write(1, line_w0, 0);
      wait_command(line_w0, 1, 200);
      wr_w0 = command_cycle(line_w0, 1);
      if (wr_w0 == NEVER)
        bench.bench_fail($sformatf("round %0d: WRITE of line %h had no WR", round, line_w0));
      bench.push_header(1, CMD_READ, 2 * round, 1'b0, 0, line_x, 0);
      bench.push_header(1, CMD_READ, 2 * round + 1, 1'b0, 0, line_x, 0);
      wait_port_taken(1, 100);
      while (bench.cycle < wr_w0 + params.value[P_TWRRD0] - 24 + round % 16)
        @(cycle_done);
      bench.push_write(1, line_w1, 0);
      wait_command(line_w1, 1, 300);
      while (!bench.rd_next_at.exists(line_x) && bench.cycle < wr_w0 + 300)
        @(cycle_done);
      bench.track_order = 0;
      rd_first = command_cycle(line_x, 0);
      rd_second = bench.rd_next_at.exists(line_x) ? bench.rd_next_at[line_x] : NEVER;
      wr_w1 = command_cycle(line_w1, 1);
      if (rd_first == NEVER || rd_second == NEVER || wr_w1 == NEVER) begin
        bench.bench_fail($sformatf("round %0d: the READs of line %h or the WRITE of line %h had no column command", round, line_x, line_w1));
      end else if (wr_w1 > rd_first && bench.write_queued_at[1] < rd_first) begin
        checked++;
        if (wr_w1 < rd_second)
          bench.bench_fail($sformatf("round %0d: WR of line %h in cycle %0d went before the second RD of line %h in cycle %0d, whose older READ of the line had its RD in cycle %0d",
                                     round, line_w1, wr_w1, line_x, rd_second, rd_first));
      end
      drain(2000);
    end
    bench.rd_at.delete();
    bench.rd_next_at.delete();
    bench.wr_at.delete();
    bench.read_header_at.delete();
    $display("%0d of 32 rounds had the WRITE queued before the first RD of the line and its WR after it", checked);
    if (checked < 8)
      bench.bench_fail($sformatf("only %0d of 32 rounds had the WRITE queued before the first RD of the line and its WR after it", checked));
  endtask

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  // W of the interface specification, the longest stay of a request in its channel queue
  function automatic int channel_queue_wait(cms_params params);
    int turnaround;
    int step;
    turnaround = larger(larger(params.value[P_TWTR], larger(params.twrrd(0), params.twrrd(1))),
                        larger(larger(params.trdwr(0), params.trdwr(1)),
                               larger(params.rl(1) - params.rl(0), params.rl(0) - params.rl(1)) + 2));
    step = larger(larger(params.value[P_TRAS], params.value[P_TRC] - params.value[P_TRP]),
                  larger(params.value[P_TWR], params.value[P_TRTP] + 2))
         + params.value[P_TRP] + larger(params.value[P_TRRD], params.value[P_TFAW])
         + larger(params.value[P_TRCD], 6) + turnaround + 4 * CHANNEL_QUEUE_ENTRIES + 32;
    return 64 + CHANNEL_QUEUE_ENTRIES * step;
  endfunction

  // A WRITE on port 0 of channel 0 whose second data beat comes long after the
  // first. Port 2 reads channel 0 meanwhile, and port 3 reads channels 0 and 1 in
  // turn. A READ of the WRITE's line on port 1 between the header and the second
  // data beat reaches the channel queue first, so it returns the old line. Last,
  // WRITEs cut short right after their headers must not hold up a CONFIG.
  localparam int HELD_DATA_CYCLES = 1200;

  task automatic test_held_write();
    cms_params params;
    int unsigned line;
    logic [255:0] beat [2];
    logic [511:0] old_line;
    longint header_at;
    int bound;
    int checks;
    start_phase("held_write", 20000);
    params = new();
    params.set_fast(20, 24, 16383);
    configure(params);
    bound = channel_queue_wait(params) + params.rl(0) + 9;
    $display("W %0d cycles, READs of ports 1 to 3 bounded by W + RL0 + 9 = %0d cycles", channel_queue_wait(params), bound);

    line = line_address(0, 0, 1, 6, 4000, 3);
    old_line = bench.model.line_content(line);
    beat[0] = bench.rng.bits256();
    beat[1] = bench.rng.bits256();
    bench.add_fixed_target(2, 0, 0, 0, 1, 4001);
    bench.add_fixed_target(3, 0, 0, 0, 2, 4002);
    bench.add_fixed_target(3, 1, 0, 0, 2, 4003);
    for (int p = 2; p < PORTS; p++) begin
      bench.start_stream(p, 32, 0);
      bench.stream_bound[p] = bound;
    end
    wait_cycles(200);

    // Header and first data beat now, second data beat after the hold
    bench.push_header(0, CMD_WRITE, 0, 1'b0, 0, line, 0);
    bench.push_beat(0, 1'b0, beat[0], 0);
    wait_port_taken(0, 100);
    header_at = bench.cycle;
    checks = bench.bound_checks;
    bench.start_measure(HELD_DATA_CYCLES);
    bench.read_bound[1][0] = bound;
    bench.push_header(1, CMD_READ, 0, 1'b0, 0, line, 10);
    while (bench.cycle < header_at + HELD_DATA_CYCLES)
      @(cycle_done);
    bench.push_beat(0, 1'b0, beat[1], 0);
    wait_port_taken(0, 100);
    $display("WRITE data held %0d cycles: ports 2 and 3 landed %0d and %0d lines, channel 1 returned %0d",
             HELD_DATA_CYCLES, bench.window_dones[2], bench.window_dones[3], bench.window_lines[1]);
    if (bench.window_dones[2] < HELD_DATA_CYCLES / 10 || bench.window_dones[3] < HELD_DATA_CYCLES / 10
        || bench.window_lines[1] < HELD_DATA_CYCLES / 20)
      bench.bench_fail("READs of other ports stalled while a WRITE's data were held back");
    if (bench.bound_checks - checks < HELD_DATA_CYCLES / 5)
      bench.bench_fail($sformatf("only %0d READs were checked against their bound while a WRITE's data were held back",
                                 bench.bound_checks - checks));

    // The READ in between returns the old line, one after the WRITE the new line
    wait_landed(1, 0, 2 * bound);
    if (!bench.model.slot[1][0].landed)
      bench.bench_fail("READ of port 1 between a WRITE header and its data was never reported");
    else if (bench.model.slot[1][0].line !== old_line)
      bench.bench_fail($sformatf("READ of line %h accepted in cycle %0d, before the second data beat, returned the written line",
                                 line, bench.model.slot[1][0].header_cycle));
    bench.read_bound[1][1] = bound;
    bench.push_header(1, CMD_READ, 1, 1'b0, 0, line, 0);
    wait_landed(1, 1, 2 * bound);
    if (bench.model.slot[1][1].line !== {beat[1], beat[0]})
      bench.bench_fail($sformatf("READ of line %h after the WRITE's second data beat did not return the written line", line));
    drain(5000);
    bench.quiet_ports();

    // Three rounds put each port's cut WRITE header in every entry of its queue
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        bench.push_header(p, CMD_WRITE, 0, 1'b0, 0, line_address(p, 1, 0, 2, 4010, round), 0);
        bench.push_header(p, CMD_NONE, 0, 1'b0, 0, 0, 0);
      end
      wait_scripts_empty(100);
      configure(params);
    end
  endtask

  initial begin
    int value;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    bench = new(seed, test_name);
    bench.period_ns = period_ns;
    rst_n = 1'b0;
    req_valid = bench.req_valid;
    req_head = bench.req_head;
    req_data = bench.req_data;
    rsp_ready = bench.rsp_ready;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
    join_none

    phase(test_name);
    case (test_name)
      "workload": test_workload();
      "random": test_random(0);
      "random2": test_random(1);
      "hazard": test_hazard();
      "collide": test_collide();
      "cascade": test_cascade();
      "outstanding": test_outstanding();
      "backpressure": test_backpressure();
      "refresh": test_refresh();
      "config": test_config();
      "errors": test_errors();
      "reset": test_reset();
      "turnaround", "write_recovery", "starvation", "hold_order", "hold_grant", "claims", "claim_pairs", "fallback", "config_write", "double_config",
      "config_drain", "refresh_reset", "config_refresh", "bank_order", "bank_entries", "held_write",
      "aged_handover", "line_handover": ;
      default: bench.bench_fail($sformatf("unknown test %s", test_name));
    endcase

    // Later phases of a run, or a run alone; each task is called once
    // because the simulator build grows with every call of a task that waits
    if (test_name == "cascade" || test_name == "turnaround")
      test_turnaround();
    if (test_name == "cascade" || test_name == "write_recovery")
      test_write_recovery();
    if (test_name == "cascade" || test_name == "starvation")
      test_starvation();
    if (test_name == "cascade" || test_name == "hold_order")
      test_hold_order();
    if (test_name == "cascade" || test_name == "hold_grant")
      test_hold_grant();
    if (test_name == "cascade" || test_name == "aged_handover")
      test_aged_handover();
    if (test_name == "collide" || test_name == "claims")
      test_claims();
    if (test_name == "collide" || test_name == "claim_pairs")
      test_claim_pairs();
    if (test_name == "hazard" || test_name == "fallback")
      test_fallback();
    if (test_name == "hazard" || test_name == "bank_order")
      test_bank_order();
    if (test_name == "hazard" || test_name == "bank_entries")
      test_bank_entries();
    if (test_name == "hazard" || test_name == "held_write")
      test_held_write();
    if (test_name == "hazard" || test_name == "line_handover")
      test_line_handover();
    if (test_name == "config" || test_name == "config_write")
      test_config_write();
    if (test_name == "config" || test_name == "double_config")
      test_double_config();
    if (test_name == "config" || test_name == "config_drain")
      test_config_drain();
    if (test_name == "refresh" || test_name == "refresh_reset")
      test_refresh_reset();
    if (test_name == "refresh" || test_name == "config_refresh")
      test_config_refresh();
    finish_run();
  end

endmodule
