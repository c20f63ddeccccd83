// Upstream pin registers, return calendars and the return crossbar. Each
// channel's calendar holds the record (port, slot) of every granted read at
// the cycle of its beat 0, modulo 64. The entry of the current cycle is read
// one cycle ahead, together with the beat's pin register, and the record of
// the cycle before follows it, so a beat is beat 0 of the current record or
// beat 1 of the previous one. Each port has one lane per SRAM, because it can
// receive one line's beat 1 and another line's beat 0 in the same cycle.
module cms_ret_xbar
  import cms_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [NUM_CHANNELS-1:0]              ch_up_valid,
  input  logic [NUM_CHANNELS-1:0][255:0]       ch_up_data,
  input  logic [NUM_CHANNELS-1:0]              cal_valid,
  input  logic [NUM_CHANNELS-1:0][5:0]         cal_index,
  input  cal_rec_t [NUM_CHANNELS-1:0]          cal_rec,
  output logic [NUM_PORTS-1:0]                 land0_valid,
  output logic [NUM_PORTS-1:0][5:0]            land0_slot,
  output logic [NUM_PORTS-1:0][255:0]          land0_data,
  output logic [NUM_PORTS-1:0]                 land1_valid,
  output logic [NUM_PORTS-1:0][5:0]            land1_slot,
  output logic [NUM_PORTS-1:0][255:0]          land1_data
);

  // We ignore the link's valid bit, because the calendar alone says which
  // cycles carry beats.
  logic up_valid_unused;

  assign up_valid_unused = ^ch_up_valid;

  // Cycle counter, equal in every unit
  logic [5:0] cycle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 6'd1;
    end
  end

  // Calendars
  logic [NUM_CHANNELS-1:0][NUM_SLOTS-1:0] entry_valid_q;
  logic [1:0]                             entry_port_q [NUM_CHANNELS][NUM_SLOTS];
  logic [5:0]                             entry_slot_q [NUM_CHANNELS][NUM_SLOTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        entry_valid_q[c] <= '0;
      end else begin
        if (!(cal_valid[c] && cal_index[c] == cycle_q)) begin
          entry_valid_q[c][cycle_q] <= 1'b0;
        end
        if (cal_valid[c]) begin
          entry_valid_q[c][cal_index[c]] <= cal_rec[c].valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (cal_valid[c]) begin
        entry_port_q[c][cal_index[c]] <= cal_rec[c].port;
        entry_slot_q[c][cal_index[c]] <= cal_rec[c].slot;
      end
    end
  end

  // Pin registers and calendar lookup
  logic [NUM_CHANNELS-1:0][255:0] up_data_q;
  cal_rec_t [NUM_CHANNELS-1:0]    current_q;
  cal_rec_t [NUM_CHANNELS-1:0]    previous_q;

  always_ff @(posedge clk) begin
    up_data_q <= ch_up_data;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset) begin
        current_q[c].valid <= 1'b0;
        previous_q[c].valid <= 1'b0;
      end else begin
        current_q[c].valid <= entry_valid_q[c][cycle_q];
        previous_q[c].valid <= current_q[c].valid;
      end
      current_q[c].port <= entry_port_q[c][cycle_q];
      current_q[c].slot <= entry_slot_q[c][cycle_q];
      previous_q[c].port <= current_q[c].port;
      previous_q[c].slot <= current_q[c].slot;
    end
  end

  // Lane selection, lowest channel first
  logic [NUM_PORTS-1:0]      lane0_hit;
  logic [NUM_PORTS-1:0][1:0] lane0_channel;
  logic [NUM_PORTS-1:0][5:0] lane0_slot;
  logic [NUM_PORTS-1:0]      lane1_hit;
  logic [NUM_PORTS-1:0][1:0] lane1_channel;
  logic [NUM_PORTS-1:0][5:0] lane1_slot;

  always_comb begin
    lane0_hit = '0;
    lane0_channel = '0;
    lane0_slot = '0;
    lane1_hit = '0;
    lane1_channel = '0;
    lane1_slot = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
        if (current_q[c].valid && current_q[c].port == 2'(p)) begin
          lane0_hit[p] = 1'b1;
          lane0_channel[p] = 2'(c);
          lane0_slot[p] = current_q[c].slot;
        end
        if (!current_q[c].valid && previous_q[c].valid && previous_q[c].port == 2'(p)) begin
          lane1_hit[p] = 1'b1;
          lane1_channel[p] = 2'(c);
          lane1_slot[p] = previous_q[c].slot;
        end
      end
    end
  end

  // Crossbar registers
  always_ff @(posedge clk) begin
    if (reset) begin
      land0_valid <= '0;
      land1_valid <= '0;
    end else begin
      land0_valid <= lane0_hit;
      land1_valid <= lane1_hit;
    end
  end

  always_ff @(posedge clk) begin
    land0_slot <= lane0_slot;
    land1_slot <= lane1_slot;
  end

  logic [NUM_PORTS-1:0] lane0_clock;
  logic [NUM_PORTS-1:0] lane1_clock;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_lane
    cms_clock_gate u_gate0 (
      .clk         (clk),
      .enable      (lane0_hit[p]),
      .test_enable (scan_en),
      .gclk        (lane0_clock[p])
    );

    cms_clock_gate u_gate1 (
      .clk         (clk),
      .enable      (lane1_hit[p]),
      .test_enable (scan_en),
      .gclk        (lane1_clock[p])
    );

    logic [255:0] data0_q;
    logic [255:0] data1_q;

    always_ff @(posedge lane0_clock[p]) begin
      data0_q <= up_data_q[lane0_channel[p]];
    end

    always_ff @(posedge lane1_clock[p]) begin
      data1_q <= up_data_q[lane1_channel[p]];
    end

    assign land0_data[p] = data0_q;
    assign land1_data[p] = data1_q;
  end

endmodule
