// Four-state reset check at the ports, with every port idle
`timescale 1ns/1ps
module reset_x_tb;

  localparam real PERIOD = 1.111;
  localparam int PORTS = 4;
  localparam int CHANNELS = 4;

  // Cycles after edges E and R, from the Caerleon-CMS interface specification,
  // section Reset
  localparam int READY_DELAY = 600;
  localparam int FRAME_DELAY = 6;
  localparam int QUIET_DELAY = 3;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Functional inputs, idle
  logic rp0_req_valid = 1'b0;
  logic rp0_req_head = 1'b0;
  logic [255:0] rp0_req_data = '0;
  logic rp0_rsp_ready = 1'b1;
  logic rp1_req_valid = 1'b0;
  logic rp1_req_head = 1'b0;
  logic [255:0] rp1_req_data = '0;
  logic rp1_rsp_ready = 1'b1;
  logic rp2_req_valid = 1'b0;
  logic rp2_req_head = 1'b0;
  logic [255:0] rp2_req_data = '0;
  logic rp2_rsp_ready = 1'b1;
  logic rp3_req_valid = 1'b0;
  logic rp3_req_head = 1'b0;
  logic [255:0] rp3_req_data = '0;
  logic rp3_rsp_ready = 1'b1;
  logic ch0_up_valid = 1'b0;
  logic [255:0] ch0_up_data = '0;
  logic ch1_up_valid = 1'b0;
  logic [255:0] ch1_up_data = '0;
  logic ch2_up_valid = 1'b0;
  logic [255:0] ch2_up_data = '0;
  logic ch3_up_valid = 1'b0;
  logic [255:0] ch3_up_data = '0;

  // Outputs
  wire rp0_req_ready;
  wire rp0_rsp_valid;
  wire [255:0] rp0_rsp_data;
  wire [5:0] rp0_rsp_slot;
  wire rp0_rsp_last;
  wire rp0_done_valid;
  wire [5:0] rp0_done_slot;
  wire rp0_stat_valid;
  wire [5:0] rp0_stat_code;
  wire rp1_req_ready;
  wire rp1_rsp_valid;
  wire [255:0] rp1_rsp_data;
  wire [5:0] rp1_rsp_slot;
  wire rp1_rsp_last;
  wire rp1_done_valid;
  wire [5:0] rp1_done_slot;
  wire rp1_stat_valid;
  wire [5:0] rp1_stat_code;
  wire rp2_req_ready;
  wire rp2_rsp_valid;
  wire [255:0] rp2_rsp_data;
  wire [5:0] rp2_rsp_slot;
  wire rp2_rsp_last;
  wire rp2_done_valid;
  wire [5:0] rp2_done_slot;
  wire rp2_stat_valid;
  wire [5:0] rp2_stat_code;
  wire rp3_req_ready;
  wire rp3_rsp_valid;
  wire [255:0] rp3_rsp_data;
  wire [5:0] rp3_rsp_slot;
  wire rp3_rsp_last;
  wire rp3_done_valid;
  wire [5:0] rp3_done_slot;
  wire rp3_stat_valid;
  wire [5:0] rp3_stat_code;
  wire ch0_dn_frame;
  wire [23:0] ch0_dn_row;
  wire [13:0] ch0_dn_col0;
  wire [13:0] ch0_dn_col1;
  wire [127:0] ch0_dn_wdata;
  wire ch1_dn_frame;
  wire [23:0] ch1_dn_row;
  wire [13:0] ch1_dn_col0;
  wire [13:0] ch1_dn_col1;
  wire [127:0] ch1_dn_wdata;
  wire ch2_dn_frame;
  wire [23:0] ch2_dn_row;
  wire [13:0] ch2_dn_col0;
  wire [13:0] ch2_dn_col1;
  wire [127:0] ch2_dn_wdata;
  wire ch3_dn_frame;
  wire [23:0] ch3_dn_row;
  wire [13:0] ch3_dn_col0;
  wire [13:0] ch3_dn_col1;
  wire [127:0] ch3_dn_wdata;

  caerleon_cms dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Control outputs
  wire [PORTS-1:0] req_ready = {rp3_req_ready, rp2_req_ready, rp1_req_ready, rp0_req_ready};
  wire [PORTS-1:0] rsp_valid = {rp3_rsp_valid, rp2_rsp_valid, rp1_rsp_valid, rp0_rsp_valid};
  wire [PORTS-1:0] done_valid = {rp3_done_valid, rp2_done_valid, rp1_done_valid, rp0_done_valid};
  wire [PORTS-1:0] stat_valid = {rp3_stat_valid, rp2_stat_valid, rp1_stat_valid, rp0_stat_valid};
  wire [CHANNELS-1:0] dn_frame = {ch3_dn_frame, ch2_dn_frame, ch1_dn_frame, ch0_dn_frame};
  wire [23:0] dn_row [CHANNELS] = '{ch0_dn_row, ch1_dn_row, ch2_dn_row, ch3_dn_row};
  wire [13:0] dn_col0 [CHANNELS] = '{ch0_dn_col0, ch1_dn_col0, ch2_dn_col0, ch3_dn_col0};
  wire [13:0] dn_col1 [CHANNELS] = '{ch0_dn_col1, ch1_dn_col1, ch2_dn_col1, ch3_dn_col1};
  wire [127:0] dn_wdata [CHANNELS] = '{ch0_dn_wdata, ch1_dn_wdata, ch2_dn_wdata, ch3_dn_wdata};

  // Data outputs, left unspecified while their valid is low
  wire [255:0] rsp_data [PORTS] = '{rp0_rsp_data, rp1_rsp_data, rp2_rsp_data, rp3_rsp_data};
  wire [5:0] rsp_slot [PORTS] = '{rp0_rsp_slot, rp1_rsp_slot, rp2_rsp_slot, rp3_rsp_slot};
  wire [PORTS-1:0] rsp_last = {rp3_rsp_last, rp2_rsp_last, rp1_rsp_last, rp0_rsp_last};
  wire [5:0] done_slot [PORTS] = '{rp0_done_slot, rp1_done_slot, rp2_done_slot, rp3_done_slot};
  wire [5:0] stat_code [PORTS] = '{rp0_stat_code, rp1_stat_code, rp2_stat_code, rp3_stat_code};

  int findings = 0;
  int reported [string];

  // The first three findings of each signal are printed, the rest counted
  function automatic void finding(string signal, int cycle, string what);
    findings++;
    if (!reported.exists(signal)) begin
      reported[signal] = 0;
    end
    reported[signal]++;
    if (reported[signal] <= 3) begin
      $display("reset_x: cycle %0d: %s %s", cycle, signal, what);
    end
  endfunction

  function automatic logic [255:0] low_bits(logic [255:0] value, int width);
    return value & ((256'd1 << width) - 1);
  endfunction

  function automatic void expect_known(string signal, int cycle, logic [255:0] value, int width);
    if ($isunknown(low_bits(value, width))) begin
      finding(signal, cycle, $sformatf("is %0h", low_bits(value, width)));
    end
  endfunction

  function automatic void expect_value(string signal, int cycle, logic [255:0] value, int width, logic [255:0] wanted);
    if (low_bits(value, width) !== wanted) begin
      finding(signal, cycle, $sformatf("is %0h, should be %0h", low_bits(value, width), wanted));
    end
  endfunction

  // Reset and checks
  // Edge 0 is the first rising edge, so edge E is 0 and edge R is the reset
  // length. The value of an output in cycle N is sampled at the falling edge
  // inside that cycle.
  int reset_cycles = 8;
  int extra_cycles = 400;
  int unknown_data [string];

  initial begin
    int edge_e;
    int edge_r;
    int last;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("extra_cycles=%d", extra_cycles));
    edge_e = 0;
    edge_r = reset_cycles;
    last = edge_r + READY_DELAY + extra_cycles;

    for (int cycle = 0; cycle <= last; cycle++) begin
      @(negedge clk_core);
      if (cycle == edge_r - 1) begin
        rst_n = 1'b1;
      end

      for (int p = 0; p < PORTS; p++) begin
        if (cycle >= edge_e) begin
          expect_known($sformatf("rp%0d_req_ready", p), cycle, req_ready[p], 1);
          expect_value($sformatf("rp%0d_req_ready", p), cycle, req_ready[p], 1, cycle >= edge_r + READY_DELAY);
        end
        if (cycle >= edge_e + QUIET_DELAY) begin
          expect_known($sformatf("rp%0d_rsp_valid", p), cycle, rsp_valid[p], 1);
          expect_known($sformatf("rp%0d_done_valid", p), cycle, done_valid[p], 1);
          expect_known($sformatf("rp%0d_stat_valid", p), cycle, stat_valid[p], 1);
          expect_value($sformatf("rp%0d_rsp_valid", p), cycle, rsp_valid[p], 1, 0);
          expect_value($sformatf("rp%0d_done_valid", p), cycle, done_valid[p], 1, 0);
          expect_value($sformatf("rp%0d_stat_valid", p), cycle, stat_valid[p], 1, 0);
        end
      end

      for (int c = 0; c < CHANNELS; c++) begin
        if (cycle >= edge_e + QUIET_DELAY) begin
          expect_known($sformatf("ch%0d_dn_frame", c), cycle, dn_frame[c], 1);
          expect_known($sformatf("ch%0d_dn_row", c), cycle, dn_row[c], 24);
          expect_known($sformatf("ch%0d_dn_col0", c), cycle, dn_col0[c], 14);
          expect_known($sformatf("ch%0d_dn_col1", c), cycle, dn_col1[c], 14);
          expect_known($sformatf("ch%0d_dn_wdata", c), cycle, dn_wdata[c], 128);
          expect_value($sformatf("ch%0d_dn_frame", c), cycle, dn_frame[c], 1,
                       cycle >= edge_r + FRAME_DELAY && (cycle - edge_r - FRAME_DELAY) % 4 == 0);
        end
        if (cycle >= edge_e + QUIET_DELAY && cycle < edge_r) begin
          expect_value($sformatf("ch%0d_dn_row", c), cycle, dn_row[c], 24, 0);
          expect_value($sformatf("ch%0d_dn_col0", c), cycle, dn_col0[c], 14, 0);
          expect_value($sformatf("ch%0d_dn_col1", c), cycle, dn_col1[c], 14, 0);
        end
      end

      // Data outputs in the last cycle, for the record only
      if (cycle == last) begin
        for (int p = 0; p < PORTS; p++) begin
          if ($isunknown(rsp_data[p])) unknown_data[$sformatf("rp%0d_rsp_data", p)] = 1;
          if ($isunknown(rsp_slot[p])) unknown_data[$sformatf("rp%0d_rsp_slot", p)] = 1;
          if ($isunknown(rsp_last[p])) unknown_data[$sformatf("rp%0d_rsp_last", p)] = 1;
          if ($isunknown(done_slot[p])) unknown_data[$sformatf("rp%0d_done_slot", p)] = 1;
          if ($isunknown(stat_code[p])) unknown_data[$sformatf("rp%0d_stat_code", p)] = 1;
        end
        if ($isunknown(scan_out)) unknown_data["scan_out"] = 1;
      end
    end

    begin
      string names;
      names = "";
      foreach (unknown_data[name]) names = {names, " ", name};
      $display("reset_x: data outputs unknown in cycle %0d:%s", last, names == "" ? " none" : names);
    end
    if (findings == 0) begin
      $display("reset_x: PASS every control output known from cycle E+%0d (E+0 for req_ready) to R+%0d, E %0d, R %0d",
               QUIET_DELAY, READY_DELAY + extra_cycles, edge_e, edge_r);
    end else begin
      $error("reset_x: FAIL %0d findings on %0d signals, E %0d, R %0d", findings, reported.num(), edge_e, edge_r);
    end
    $finish;
  end

endmodule
