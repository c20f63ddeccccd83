// Response pin registers with a skid buffer behind them. Beats from the read
// buffer go straight into the pin registers when these are free or being
// taken, and into the skid buffer otherwise. The read buffer sends a beat only
// with a credit in hand, so the skid buffer never overflows, and each beat
// taken on the pins returns its credit a cycle later.
module cms_rsp_port
  import cms_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_slot,
  input  logic         beat_last,
  output logic         credit_return,
  output logic         rp_rsp_valid,
  output logic [255:0] rp_rsp_data,
  output logic [5:0]   rp_rsp_slot,
  output logic         rp_rsp_last,
  input  logic         rp_rsp_ready
);

  localparam int SKID_DEPTH = RSP_BEATS - 1;

  typedef struct packed {
    logic         last;
    logic [5:0]   slot;
    logic [255:0] data;
  } beat_t;

  beat_t      incoming;
  beat_t      skid [SKID_DEPTH];
  logic [1:0] skid_read_q;
  logic [1:0] skid_write_q;
  logic [2:0] skid_count_q;
  logic       skid_empty;
  beat_t      skid_head;
  logic       transfer;
  logic       output_free;
  logic       load_output;
  logic       skid_push;
  logic       skid_pop;

  assign incoming = '{last: beat_last, slot: beat_slot, data: beat_data};
  assign skid_empty = (skid_count_q == 3'd0);
  assign skid_head = skid[skid_read_q];

  // Output handshake
  assign transfer = rp_rsp_valid & rp_rsp_ready;
  assign output_free = !rp_rsp_valid | rp_rsp_ready;
  assign load_output = output_free & (!skid_empty | beat_valid);
  assign skid_pop = output_free & !skid_empty;
  assign skid_push = beat_valid & !(output_free & skid_empty);

  // Pin registers, held by recirculation
  always_ff @(posedge clk) begin
    if (reset) begin
      rp_rsp_valid <= 1'b0;
    end else if (output_free) begin
      rp_rsp_valid <= !skid_empty | beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      if (!skid_empty) begin
        rp_rsp_data <= skid_head.data;
        rp_rsp_slot <= skid_head.slot;
        rp_rsp_last <= skid_head.last;
      end else begin
        rp_rsp_data <= incoming.data;
        rp_rsp_slot <= incoming.slot;
        rp_rsp_last <= incoming.last;
      end
    end
  end

  // Skid buffer storage
  logic [SKID_DEPTH-1:0] skid_clock;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    cms_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && (skid_write_q == 2'(i))),
      .test_enable (scan_en),
      .gclk        (skid_clock[i])
    );

    beat_t entry_q;

    always_ff @(posedge skid_clock[i]) begin
      entry_q <= incoming;
    end

    assign skid[i] = entry_q;
  end

  // Skid buffer pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_read_q <= '0;
      skid_write_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (skid_push) begin
        skid_write_q <= (skid_write_q == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write_q + 2'd1;
      end
      if (skid_pop) begin
        skid_read_q <= (skid_read_q == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read_q + 2'd1;
      end
      skid_count_q <= skid_count_q + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // Credit for every beat taken on the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= transfer;
    end
  end

endmodule
