// The requester port holds the pin registers, the framing, the header decode
// against the read buffer's slot states, the status reports and a short queue
// toward the request crossbar. The decode never stalls, so every report
// leaves two cycles after its beat. req_ready is a register, dropped whenever
// the queue could not take the beats already on their way, and while headers
// are held for a CONFIG it opens only for the remaining data beats of a WRITE.
module cms_req_port
  import cms_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic                    rp_req_valid,
  input  logic                    rp_req_head,
  input  logic [255:0]            rp_req_data,
  output logic                    rp_req_ready,
  output logic                    rp_stat_valid,
  output logic [STAT_BITS-1:0]    rp_stat_code,
  input  logic [NUM_SLOTS-1:0]    slot_busy,
  input  logic [NUM_SLOTS-1:0]    slot_releasable,
  output logic                    alloc_valid,
  output logic [5:0]              alloc_slot,
  output logic                    release_valid,
  output logic [5:0]              release_slot,
  input  logic                    hold_headers,
  input  logic                    configured,
  input  logic                    config_done,
  output logic                    cfg_valid,
  output params_t                 cfg_params,
  output logic                    port_idle,
  input  logic [NUM_CHANNELS-1:0] recovered,
  output logic                    req_valid,
  output logic [1:0]              req_kind,
  output logic [1:0]              req_channel,
  output entry_t                  req_entry,
  output logic [255:0]            req_data,
  input  logic                    req_take
);

  localparam int DEPTH = PORT_QUEUE_DEPTH;
  localparam int ENTRY_BITS = $bits(entry_t);

  typedef enum logic [1:0] {
    EXPECT_HEADER = 2'd0,
    EXPECT_DATA0 = 2'd1,
    EXPECT_DATA1 = 2'd2
  } framing_e;

  // Pin registers
  logic         valid_q;
  logic         head_q;
  logic [255:0] data_q;
  logic         ready_seen_q;
  logic         rst_n_delay1_q;
  logic         rst_n_delay2_q;

  always_ff @(posedge clk) begin
    valid_q <= rp_req_valid;
    head_q <= rp_req_head;
    data_q <= rp_req_data;
    ready_seen_q <= rp_req_ready;
    rst_n_delay1_q <= rst_n;
    rst_n_delay2_q <= rst_n_delay1_q;
  end

  // Header fields
  logic [1:0]      command;
  logic [5:0]      read_slot;
  logic            release_enable;
  logic [5:0]      release_target;
  logic [29:0]     address;
  entry_t          header_entry;

  assign command = data_q[HDR_CMD_LSB +: 2];
  assign read_slot = data_q[HDR_SLOT_LSB +: 6];
  assign release_enable = data_q[HDR_REL_EN];
  assign release_target = data_q[HDR_REL_SLOT_LSB +: 6];
  assign address = data_q[HDR_ADDR_LSB +: ADDR_BITS];

  always_comb begin
    header_entry = '0;
    header_entry.is_write = (command == CMD_WRITE);
    header_entry.port = 2'(PORT);
    header_entry.slot = read_slot;
    header_entry.pos = address[ADDR_POS_BIT];
    header_entry.rank = address[ADDR_RANK_BIT];
    header_entry.bank = address[ADDR_BANK_LSB +: 3];
    header_entry.row = address[ADDR_ROW_LSB +: 16];
    header_entry.col = address[ADDR_COL_LSB +: 7];
  end

  // CONFIG parameters, one 16-bit lane each
  always_comb begin
    cfg_params.rl0 = data_q[HDR_PARAMS_LSB + 0 +: 6];
    cfg_params.rl1 = data_q[HDR_PARAMS_LSB + 16 +: 6];
    cfg_params.trcd = data_q[HDR_PARAMS_LSB + 32 +: 5];
    cfg_params.trp = data_q[HDR_PARAMS_LSB + 48 +: 5];
    cfg_params.tras = data_q[HDR_PARAMS_LSB + 64 +: 6];
    cfg_params.trc = data_q[HDR_PARAMS_LSB + 80 +: 7];
    cfg_params.trtp = data_q[HDR_PARAMS_LSB + 96 +: 4];
    cfg_params.twr = data_q[HDR_PARAMS_LSB + 112 +: 6];
    cfg_params.trrd = data_q[HDR_PARAMS_LSB + 128 +: 4];
    cfg_params.tfaw = data_q[HDR_PARAMS_LSB + 144 +: 6];
    cfg_params.twtr = data_q[HDR_PARAMS_LSB + 160 +: 6];
    cfg_params.trfc = data_q[HDR_PARAMS_LSB + 176 +: 9];
    cfg_params.trefi = data_q[HDR_PARAMS_LSB + 192 +: 14];
    cfg_params.trdwr[0] = data_q[HDR_PARAMS_LSB + 8 +: 6];
    cfg_params.trdwr[1] = data_q[HDR_PARAMS_LSB + 24 +: 6];
    cfg_params.twrrd[0] = data_q[HDR_PARAMS_LSB + 40 +: 6];
    cfg_params.twrrd[1] = data_q[HDR_PARAMS_LSB + 56 +: 6];
  end

  // Decode
  framing_e             framing_q;
  framing_e             framing_next;
  logic [1:0]           write_channel_q;
  logic                 beat;
  logic                 header;
  logic                 push;
  req_kind_e            push_kind;
  logic [1:0]           push_channel;
  logic [255:0]         push_payload;
  logic [STAT_BITS-1:0] code;

  assign beat = valid_q & ready_seen_q & !reset;
  assign header = beat & head_q & (framing_q == EXPECT_HEADER);

  always_comb begin
    framing_next = framing_q;
    push = 1'b0;
    push_kind = KIND_READ;
    push_channel = address[ADDR_CHAN_LSB +: 2];
    push_payload = 256'(header_entry);
    code = '0;
    alloc_valid = 1'b0;
    release_valid = 1'b0;
    cfg_valid = 1'b0;

    if (beat && !head_q) begin
      push_channel = write_channel_q;
      push_payload = data_q;
      case (framing_q)
        EXPECT_DATA0: begin
          push = 1'b1;
          push_kind = KIND_DATA;
          framing_next = EXPECT_DATA1;
        end
        EXPECT_DATA1: begin
          push = 1'b1;
          push_kind = KIND_DATA;
          framing_next = EXPECT_HEADER;
        end
        default: begin
          code[STAT_DROPPED] = 1'b1;
        end
      endcase
    end

    // A header inside a WRITE cuts it short
    if (beat && head_q && framing_q != EXPECT_HEADER) begin
      push = 1'b1;
      push_kind = KIND_ABORT;
      push_channel = write_channel_q;
      code[STAT_DROPPED] = 1'b1;
      framing_next = EXPECT_HEADER;
    end

    // Release part before the command part
    if (header && release_enable) begin
      if (slot_releasable[release_target]) begin
        release_valid = 1'b1;
      end else begin
        code[STAT_RELEASE_REFUSED] = 1'b1;
      end
    end

    if (header) begin
      case (command)
        CMD_READ: begin
          if (!configured) begin
            code[STAT_READ_UNCONFIGURED] = 1'b1;
          end else if (slot_busy[read_slot]) begin
            code[STAT_READ_BUSY] = 1'b1;
          end else begin
            alloc_valid = 1'b1;
            push = 1'b1;
            push_kind = KIND_READ;
          end
        end
        CMD_WRITE: begin
          push = 1'b1;
          push_kind = KIND_WRITE;
          framing_next = EXPECT_DATA0;
        end
        CMD_CONFIG: begin
          if (PORT == 0) begin
            cfg_valid = 1'b1;
          end else begin
            code[STAT_CONFIG_PORT] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    if (PORT == 0 && config_done) begin
      code[STAT_CONFIG_DONE] = 1'b1;
    end
  end

  assign alloc_slot = read_slot;
  assign release_slot = release_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_q <= EXPECT_HEADER;
    end else begin
      framing_q <= framing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header && command == CMD_WRITE) begin
      write_channel_q <= address[ADDR_CHAN_LSB +: 2];
    end
  end

  // Status report two cycles after the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      rp_stat_valid <= 1'b0;
    end else begin
      rp_stat_valid <= |code;
    end
  end

  always_ff @(posedge clk) begin
    rp_stat_code <= code;
  end

  // Queue toward the crossbar
  typedef struct packed {
    req_kind_e    kind;
    logic [1:0]   channel;
    logic [255:0] payload;
  } slot_t;

  slot_t      queue [DEPTH];
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [1:0] behind_pointer;
  logic [2:0] count_q;
  logic       pop;
  slot_t      head;
  slot_t      behind;
  logic       head_complete;

  assign pop = req_valid & req_take;
  assign head = queue[read_pointer_q];
  assign behind_pointer = (read_pointer_q == 2'(DEPTH - 1)) ? 2'd0 : read_pointer_q + 2'd1;
  assign behind = queue[behind_pointer];

  logic [DEPTH-1:0] queue_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    cms_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer_q == 2'(i))),
      .test_enable (scan_en),
      .gclk        (queue_clock[i])
    );

    slot_t entry_q;

    always_ff @(posedge queue_clock[i]) begin
      entry_q <= '{kind: push_kind, channel: push_channel, payload: push_payload};
    end

    assign queue[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == 2'(DEPTH - 1)) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == 2'(DEPTH - 1)) ? 2'd0 : read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // We offer a WRITE header only once both its data beats, or its abort, sit
  // behind it in the queue, so that a requester holding back its data keeps
  // the channel from no other port.
  assign head_complete = (head.kind != KIND_WRITE) || (count_q >= 3'd3)
                       || (count_q >= 3'd2 && behind.kind == KIND_ABORT);

  assign req_valid = (count_q != 3'd0) && head_complete;
  assign req_kind = head.kind;
  assign req_channel = head.channel;
  assign req_entry = entry_t'(head.payload[ENTRY_BITS-1:0]);
  assign req_data = head.payload;

  assign port_idle = (count_q == 3'd0) && (framing_q == EXPECT_HEADER) && !beat;

  // Ready for the next cycle. The beat in decode, one more taken in this
  // cycle and one in the next must fit, counting this cycle's pop, so that a
  // queue of three runs at one beat per cycle. A WRITE fills the queue before
  // its header leaves, so WRITEs come in at one beat every other cycle. During
  // a header hold only a WRITE's data beats may come in, and only when no beat
  // can be on its way, since we cannot tell a data beat from a header before
  // it is taken.
  logic [3:0] room_needed;
  logic       room;
  logic       open;

  assign room_needed = 4'(count_q) - 4'(pop) + 4'(push) + 4'(rp_req_ready) + 4'd1;
  assign room = (room_needed <= 4'(DEPTH));
  assign open = !hold_headers || (framing_next != EXPECT_HEADER && !rp_req_ready);

  always_ff @(posedge clk) begin
    rp_req_ready <= rst_n && rst_n_delay1_q && rst_n_delay2_q && !reset && (&recovered) && room && open;
  end

endmodule
