// Read-data buffer of one port. Landing beats from the return crossbar pass a
// buffer-side register and are written into SRAM 0 (beat 0) and SRAM 1
// (beat 1) at the slot address, and a written beat 1 is reported on the
// completion pins. Released lines that have landed are read out, SRAM 0 in a
// cycle without a landing write and SRAM 1 in the next, in rotating slot
// order and only with two response credits in hand.
module cms_rdbuf
  import cms_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 land0_valid,
  input  logic [5:0]           land0_slot,
  input  logic [255:0]         land0_data,
  input  logic                 land1_valid,
  input  logic [5:0]           land1_slot,
  input  logic [255:0]         land1_data,
  output logic                 rp_done_valid,
  output logic [5:0]           rp_done_slot,
  output logic [NUM_SLOTS-1:0] slot_busy,
  output logic [NUM_SLOTS-1:0] slot_releasable,
  input  logic                 alloc_valid,
  input  logic [5:0]           alloc_slot,
  input  logic                 release_valid,
  input  logic [5:0]           release_slot,
  output logic                 beat_valid,
  output logic [255:0]         beat_data,
  output logic [5:0]           beat_slot,
  output logic                 beat_last,
  input  logic                 credit_return
);

  // Slot states
  logic [NUM_SLOTS-1:0] busy_q;
  logic [NUM_SLOTS-1:0] landed_q;
  logic [NUM_SLOTS-1:0] released_q;
  logic [NUM_SLOTS-1:0] waiting;
  logic [NUM_SLOTS-1:0] alloc_mask;
  logic [NUM_SLOTS-1:0] release_mask;
  logic [NUM_SLOTS-1:0] land_mask;
  logic [NUM_SLOTS-1:0] pick_mask;
  logic [NUM_SLOTS-1:0] empty_mask;

  // Release reads
  logic [5:0]           rotate_q;
  logic [NUM_SLOTS-1:0] waiting_upper;
  logic [5:0]           waiting_pick;
  logic                 any_waiting;
  logic                 direct_release;
  logic [2:0]           credits_q;
  logic [3:0]           credits_available;
  logic                 pick_valid;
  logic [5:0]           pick_slot;
  logic                 read1_pending_q;
  logic [5:0]           read_slot_q;

  // SRAM inputs, one register stage ahead of each macro
  logic                 sram0_ce_q;
  logic                 sram0_we_q;
  logic [5:0]           sram0_addr_q;
  logic [255:0]         sram0_wdata_q;
  logic [255:0]         sram0_rdata;
  logic                 sram1_ce_q;
  logic                 sram1_we_q;
  logic [5:0]           sram1_addr_q;
  logic [255:0]         sram1_wdata_q;
  logic [255:0]         sram1_rdata;
  logic                 sram0_clock;
  logic                 sram1_clock;

  // Read data toward the response port
  logic                 beat0_q;
  logic                 beat1_q;
  logic [5:0]           beat_slot_q;

  assign waiting = busy_q & landed_q & released_q;
  assign any_waiting = |waiting;
  assign slot_busy = busy_q;
  assign slot_releasable = busy_q & ~released_q;

  // First waiting slot at or after the rotation pointer
  assign waiting_upper = waiting & ({NUM_SLOTS{1'b1}} << rotate_q);

  always_comb begin
    waiting_pick = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (waiting[i]) begin
        waiting_pick = 6'(i);
      end
    end
    if (|waiting_upper) begin
      for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
        if (waiting_upper[i]) begin
          waiting_pick = 6'(i);
        end
      end
    end
  end

  // A release of a landed line goes straight to SRAM 0 when nothing waits
  assign direct_release = release_valid & landed_q[release_slot] & !any_waiting;
  assign credits_available = 4'(credits_q) + 4'(credit_return);
  // One line every other cycle, so that the two SRAMs never deliver together
  assign pick_valid = !land0_valid && !read1_pending_q && (credits_available >= 4'd2) && (any_waiting || direct_release);
  assign pick_slot = any_waiting ? waiting_pick : release_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_q <= '0;
      credits_q <= 3'(RSP_BEATS);
      read1_pending_q <= 1'b0;
    end else begin
      if (pick_valid) begin
        rotate_q <= pick_slot + 6'd1;
      end
      credits_q <= 3'(credits_available - (pick_valid ? 4'd2 : 4'd0));
      read1_pending_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_slot_q <= pick_slot;
    end
  end

  // Slot state updates
  always_comb begin
    alloc_mask = '0;
    release_mask = '0;
    land_mask = '0;
    pick_mask = '0;
    empty_mask = '0;
    alloc_mask[alloc_slot] = alloc_valid;
    release_mask[release_slot] = release_valid;
    land_mask[rp_done_slot] = rp_done_valid;
    pick_mask[pick_slot] = pick_valid;
    empty_mask[sram1_addr_q] = sram1_ce_q & !sram1_we_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= '0;
      landed_q <= '0;
      released_q <= '0;
    end else begin
      busy_q <= (busy_q | alloc_mask) & ~empty_mask;
      landed_q <= (landed_q | (land_mask & busy_q)) & ~pick_mask & ~alloc_mask;
      released_q <= (released_q | release_mask) & ~empty_mask & ~alloc_mask;
    end
  end

  // SRAM 0 landing writes and first reads
  always_ff @(posedge clk) begin
    if (reset) begin
      sram0_ce_q <= 1'b0;
      sram0_we_q <= 1'b0;
    end else begin
      sram0_ce_q <= land0_valid | pick_valid;
      sram0_we_q <= land0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (land0_valid) begin
      sram0_addr_q <= land0_slot;
    end else if (pick_valid) begin
      sram0_addr_q <= pick_slot;
    end
  end

  cms_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (land0_valid),
    .test_enable (scan_en),
    .gclk        (sram0_clock)
  );

  always_ff @(posedge sram0_clock) begin
    sram0_wdata_q <= land0_data;
  end

  // SRAM 1 landing writes and second reads. A landing beat 1 never meets the
  // second read of a line, because its beat 0 would have kept SRAM 0 busy in
  // the cycle of the pick.
  always_ff @(posedge clk) begin
    if (reset) begin
      sram1_ce_q <= 1'b0;
      sram1_we_q <= 1'b0;
    end else begin
      sram1_ce_q <= land1_valid | read1_pending_q;
      sram1_we_q <= land1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (land1_valid) begin
      sram1_addr_q <= land1_slot;
    end else if (read1_pending_q) begin
      sram1_addr_q <= read_slot_q;
    end
  end

  cms_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (land1_valid),
    .test_enable (scan_en),
    .gclk        (sram1_clock)
  );

  always_ff @(posedge sram1_clock) begin
    sram1_wdata_q <= land1_data;
  end

  cms_sram_64x256 u_sram0 (
    .clk   (clk),
    .ce    (sram0_ce_q),
    .we    (sram0_we_q),
    .addr  (sram0_addr_q),
    .wdata (sram0_wdata_q),
    .rdata (sram0_rdata)
  );

  cms_sram_64x256 u_sram1 (
    .clk   (clk),
    .ce    (sram1_ce_q),
    .we    (sram1_we_q),
    .addr  (sram1_addr_q),
    .wdata (sram1_wdata_q),
    .rdata (sram1_rdata)
  );

  // Completion report for every written beat 1
  always_ff @(posedge clk) begin
    if (reset) begin
      rp_done_valid <= 1'b0;
    end else begin
      rp_done_valid <= sram1_ce_q & sram1_we_q;
    end
  end

  always_ff @(posedge clk) begin
    rp_done_slot <= sram1_addr_q;
  end

  // Beats read out, one cycle after the SRAM read
  always_ff @(posedge clk) begin
    if (reset) begin
      beat0_q <= 1'b0;
      beat1_q <= 1'b0;
    end else begin
      beat0_q <= sram0_ce_q & !sram0_we_q;
      beat1_q <= sram1_ce_q & !sram1_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sram0_ce_q && !sram0_we_q) begin
      beat_slot_q <= sram0_addr_q;
    end
  end

  assign beat_valid = beat0_q | beat1_q;
  assign beat_data = beat1_q ? sram1_rdata : sram0_rdata;
  assign beat_slot = beat_slot_q;
  assign beat_last = beat1_q;

endmodule
