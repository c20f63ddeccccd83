// Write buffer of one channel, 64 lines in two SRAMs. The request crossbar
// writes data beat 0 of a line into SRAM 0 and beat 1 into SRAM 1. When a
// frame with a WR is on the channel pins in cycle F, we read SRAM 0 in cycle
// F+2 and SRAM 1 in cycle F+4, and the write-data pin register carries the
// four 128-bit quarters in cycles F+4 to F+7.
module cms_wrbuf
  import cms_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic         wr_sram,
  input  logic [5:0]   wr_line,
  input  logic [255:0] wr_data,
  input  logic         wr_out_valid,
  input  logic [5:0]   wr_out_line,
  output logic [127:0] ch_dn_wdata
);

  // No clock gate here: the only wide register is a pin register
  logic scan_unused;

  assign scan_unused = scan_en;

  // Frame phase, equal in every unit
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Line of the WR on the pins, held until its SRAM 1 read
  logic       read_active_q;
  logic [5:0] read_line_q;
  logic       out_active_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active_q <= 1'b0;
    end else if (phase_q == 2'd0) begin
      read_active_q <= wr_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 2'd0 && wr_out_valid) begin
      read_line_q <= wr_out_line;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_active_q <= 1'b0;
    end else if (phase_q == 2'd2) begin
      out_active_q <= read_active_q;
    end
  end

  // SRAM ports, reads in fixed phases and crossbar writes otherwise
  logic         read0;
  logic         read1;
  logic         write0;
  logic         write1;
  logic [255:0] rdata0;
  logic [255:0] rdata1;

  assign read0 = read_active_q && phase_q == 2'd2;
  assign read1 = read_active_q && phase_q == 2'd0;
  assign write0 = wr_valid && !wr_sram;
  assign write1 = wr_valid && wr_sram;

  cms_sram_64x256 u_sram0 (
    .clk   (clk),
    .ce    (read0 || write0),
    .we    (!read0),
    .addr  (read0 ? read_line_q : wr_line),
    .wdata (wr_data),
    .rdata (rdata0)
  );

  cms_sram_64x256 u_sram1 (
    .clk   (clk),
    .ce    (read1 || write1),
    .we    (!read1),
    .addr  (read1 ? read_line_q : wr_line),
    .wdata (wr_data),
    .rdata (rdata1)
  );

  // Write-data pins, one quarter per cycle
  logic [127:0] quarter;

  always_comb begin
    case (phase_q)
      2'd3: quarter = rdata0[127:0];
      2'd0: quarter = rdata0[255:128];
      2'd1: quarter = rdata1[127:0];
      default: quarter = rdata1[255:128];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || !out_active_q) begin
      ch_dn_wdata <= '0;
    end else begin
      ch_dn_wdata <= quarter;
    end
  end

endmodule
