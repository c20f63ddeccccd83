// Request crossbar from the four port queues to the four channels. Each
// channel grants queue heads round-robin. A header needs a free entry in the
// channel's queue, counted by credits, and a WRITE header also takes a line
// from the channel's write-buffer free list and then keeps the channel until
// its two data beats have gone to the write buffer, or until its abort. The
// port offers the header only with those beats queued behind it, so the hold
// is short. A data beat waits while its SRAM would be in the write buffer's
// read phase.
module cms_req_xbar
  import cms_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [NUM_PORTS-1:0]            req_valid,
  input  logic [NUM_PORTS-1:0][1:0]       req_kind,
  input  logic [NUM_PORTS-1:0][1:0]       req_channel,
  input  entry_t [NUM_PORTS-1:0]          req_entry,
  input  logic [NUM_PORTS-1:0][255:0]     req_data,
  output logic [NUM_PORTS-1:0]            req_take,
  output logic [NUM_CHANNELS-1:0]         push_valid,
  output entry_t [NUM_CHANNELS-1:0]       push_entry,
  input  logic [NUM_CHANNELS-1:0][1:0]    entry_freed,
  input  logic [NUM_CHANNELS-1:0]         wbuf_free_valid,
  input  logic [NUM_CHANNELS-1:0][5:0]    wbuf_free_line,
  output logic [NUM_CHANNELS-1:0]         wbuf_alloc,
  output logic [NUM_CHANNELS-1:0]         wbuf_abort_valid,
  output logic [NUM_CHANNELS-1:0][5:0]    wbuf_abort_line,
  output logic [NUM_CHANNELS-1:0]         wr_valid,
  output logic [NUM_CHANNELS-1:0]         wr_sram,
  output logic [NUM_CHANNELS-1:0][5:0]    wr_line,
  output logic [NUM_CHANNELS-1:0][255:0]  wr_data,
  output logic                            xbar_idle
);

  // Frame phase, equal in every unit
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // SRAM 0 is read in phase 2 and SRAM 1 in phase 0, and a beat taken now is
  // written in the next cycle.
  logic data0_allowed;
  logic data1_allowed;

  assign data0_allowed = (phase_q != 2'd1);
  assign data1_allowed = (phase_q != 2'd3);

  // Channel state
  logic [NUM_CHANNELS-1:0]      owned_q;
  logic [NUM_CHANNELS-1:0][1:0] owner_q;
  logic [NUM_CHANNELS-1:0]      second_beat_q;
  entry_t [NUM_CHANNELS-1:0]    write_entry_q;
  logic [NUM_CHANNELS-1:0][3:0] credits_q;
  logic [NUM_CHANNELS-1:0][1:0] rotate_q;

  // Grants
  logic [NUM_CHANNELS-1:0]      grant;
  logic [NUM_CHANNELS-1:0][1:0] grant_port;
  logic [NUM_CHANNELS-1:0]      grant_read;
  logic [NUM_CHANNELS-1:0]      grant_write;
  logic [NUM_CHANNELS-1:0]      grant_data;
  logic [NUM_CHANNELS-1:0]      grant_abort;

  always_comb begin
    grant = '0;
    grant_port = '0;
    grant_read = '0;
    grant_write = '0;
    grant_data = '0;
    grant_abort = '0;
    req_take = '0;

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [NUM_PORTS-1:0] request;
      request = '0;

      if (owned_q[c]) begin
        // Only the owner's data beats and abort
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (req_valid[p] && req_channel[p] == 2'(c) && owner_q[c] == 2'(p)) begin
            if (req_kind[p] == KIND_ABORT) begin
              request[p] = 1'b1;
            end
            if (req_kind[p] == KIND_DATA && (second_beat_q[c] ? data1_allowed : data0_allowed)) begin
              request[p] = 1'b1;
            end
          end
        end
      end else begin
        // Headers with a credit in hand
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (req_valid[p] && req_channel[p] == 2'(c) && credits_q[c] != 4'd0) begin
            if (req_kind[p] == KIND_READ) begin
              request[p] = 1'b1;
            end
            if (req_kind[p] == KIND_WRITE && wbuf_free_valid[c]) begin
              request[p] = 1'b1;
            end
          end
        end
      end

      // Round robin from the rotation pointer
      for (int k = NUM_PORTS - 1; k >= 0; k--) begin
        logic [1:0] p;
        p = rotate_q[c] + 2'(k);
        if (request[p]) begin
          grant[c] = 1'b1;
          grant_port[c] = p;
        end
      end

      if (grant[c]) begin
        req_take[grant_port[c]] = 1'b1;
        case (req_kind[grant_port[c]])
          KIND_READ: grant_read[c] = 1'b1;
          KIND_WRITE: grant_write[c] = 1'b1;
          KIND_DATA: grant_data[c] = 1'b1;
          default: grant_abort[c] = 1'b1;
        endcase
      end
    end
  end

  assign wbuf_alloc = grant_write;

  // Ownership, credits and rotation
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        owned_q[c] <= 1'b0;
        second_beat_q[c] <= 1'b0;
        credits_q[c] <= 4'(QUEUE_DEPTH);
        rotate_q[c] <= '0;
      end else begin
        if (grant_write[c]) begin
          owned_q[c] <= 1'b1;
          second_beat_q[c] <= 1'b0;
        end
        if (grant_data[c]) begin
          second_beat_q[c] <= 1'b1;
        end
        if ((grant_data[c] && second_beat_q[c]) || grant_abort[c]) begin
          owned_q[c] <= 1'b0;
        end
        if (grant_read[c] || grant_write[c]) begin
          rotate_q[c] <= grant_port[c] + 2'd1;
        end
        credits_q[c] <= credits_q[c] - 4'(grant_read[c] | grant_write[c]) + 4'(entry_freed[c][0])
                      + 4'(entry_freed[c][1]) + 4'(grant_abort[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (grant_write[c]) begin
        owner_q[c] <= grant_port[c];
        write_entry_q[c] <= req_entry[grant_port[c]];
        write_entry_q[c].wbuf <= wbuf_free_line[c];
      end
    end
  end

  // Crossbar registers toward the schedulers
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        push_valid[c] <= 1'b0;
        wbuf_abort_valid[c] <= 1'b0;
      end else begin
        push_valid[c] <= grant_read[c] | (grant_data[c] & second_beat_q[c]);
        wbuf_abort_valid[c] <= grant_abort[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (grant_read[c]) begin
        push_entry[c] <= req_entry[grant_port[c]];
      end else if (grant_data[c]) begin
        push_entry[c] <= write_entry_q[c];
      end
      if (grant_abort[c]) begin
        wbuf_abort_line[c] <= write_entry_q[c].wbuf;
      end
    end
  end

  // Crossbar registers toward the write buffers
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        wr_valid[c] <= 1'b0;
      end else begin
        wr_valid[c] <= grant_data[c];
      end
      if (grant_data[c]) begin
        wr_sram[c] <= second_beat_q[c];
        wr_line[c] <= write_entry_q[c].wbuf;
      end
    end
  end

  logic [NUM_CHANNELS-1:0] data_clock;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_data
    cms_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_data[c]),
      .test_enable (scan_en),
      .gclk        (data_clock[c])
    );

    logic [255:0] data_q;

    always_ff @(posedge data_clock[c]) begin
      data_q <= req_data[grant_port[c]];
    end

    assign wr_data[c] = data_q;
  end

  assign xbar_idle = !(|owned_q) && !(|push_valid) && !(|wr_valid) && !(|wbuf_abort_valid);

endmodule
