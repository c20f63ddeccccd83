// Scan shift through every chain of a gate netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  // Clock, reset and scan
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  // Pattern
  // One word a cycle, bit i for chain i, read from the file that the check
  // script wrote. Each line printed below is what the chains gave out after
  // the edge of that cycle.
  int cycles;
  string pattern_file;
  logic [CHAINS-1:0] pattern [];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)) begin
      $fatal(1, "scan_shift_tb: +cycles= and +patterns= are required");
    end
    pattern = new[cycles + 1];
    $readmemb(pattern_file, pattern);
    if ($isunknown(pattern[cycles])) begin
      $fatal(1, "scan_shift_tb: %s holds fewer than %0d words", pattern_file, cycles + 1);
    end

    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $display("shift %0d %b", cycle, scan_out);
      scan_in = pattern[cycle + 1];
    end
    $display("shift done %0d", cycles);
    $finish;
  end

endmodule
