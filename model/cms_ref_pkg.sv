`timescale 1ns/1ps

// Reference model of Caerleon-CMS as seen at its ports.
package cms_ref_pkg;

  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int SLOTS = 64;
  localparam longint NEVER = -(64'sd1 <<< 40);

  // Header commands
  localparam logic [1:0] CMD_NONE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_CONFIG = 2'd3;

  // Status code bits
  localparam int ST_READ_BUSY = 0;
  localparam int ST_READ_UNCONFIGURED = 1;
  localparam int ST_CONFIG_PORT = 2;
  localparam int ST_RELEASE_REFUSED = 3;
  localparam int ST_DROPPED = 4;
  localparam int ST_CONFIG_DONE = 5;

  // Timing parameter lanes
  localparam int P_RL0 = 0;
  localparam int P_RL1 = 1;
  localparam int P_TRCD = 2;
  localparam int P_TRP = 3;
  localparam int P_TRAS = 4;
  localparam int P_TRC = 5;
  localparam int P_TRTP = 6;
  localparam int P_TWR = 7;
  localparam int P_TRRD = 8;
  localparam int P_TFAW = 9;
  localparam int P_TWTR = 10;
  localparam int P_TRFC = 11;
  localparam int P_TREFI = 12;
  localparam int P_TRDWR0 = 13;
  localparam int P_TRDWR1 = 14;
  localparam int P_TWRRD0 = 15;
  localparam int P_TWRRD1 = 16;
  localparam int PARAM_COUNT = 17;

  // The two ranks of a DIMM buffer share its DRAM bus. A burst there starts a fixed
  // number of cycles after its RD or WR, set per cascade position.
  localparam int BUS_BURST = 4;
  localparam int BUS_GAP = 1;
  localparam int BUS_READ_DELAY [2] = '{14, 20};
  localparam int BUS_WRITE_DELAY [2] = '{20, 14};

  // Downstream command codes
  localparam int ROW_NOP = 0;
  localparam int ROW_ACT = 1;
  localparam int ROW_PRE = 2;
  localparam int ROW_PREA = 3;
  localparam int ROW_REF = 4;
  localparam int COL_NOP = 0;
  localparam int COL_RD = 1;
  localparam int COL_WR = 2;

  // Lane and first bit of each parameter in the CONFIG params field
  function automatic int param_lane(int index);
    case (index)
      P_TRDWR0: return 0;
      P_TRDWR1: return 1;
      P_TWRRD0: return 2;
      P_TWRRD1: return 3;
      default: return index;
    endcase
  endfunction

  function automatic int param_shift(int index);
    return index >= P_TRDWR0 ? 8 : 0;
  endfunction

  function automatic int param_width(int index);
    case (index)
      P_RL0, P_RL1, P_TRAS, P_TWR, P_TFAW, P_TWTR: return 6;
      P_TRDWR0, P_TRDWR1, P_TWRRD0, P_TWRRD1: return 6;
      P_TRCD, P_TRP: return 5;
      P_TRC: return 7;
      P_TRTP, P_TRRD: return 4;
      P_TRFC: return 9;
      default: return 14;
    endcase
  endfunction

  function automatic int param_min(int index);
    case (index)
      P_RL0, P_RL1, P_TWR, P_TWTR: return 8;
      P_TRCD, P_TRP: return 2;
      P_TRAS, P_TFAW: return 4;
      P_TRC: return 6;
      P_TRTP, P_TRRD: return 1;
      P_TRDWR0, P_TRDWR1, P_TWRRD0, P_TWRRD1: return 1;
      P_TRFC: return 16;
      default: return 256;
    endcase
  endfunction

  function automatic int param_max(int index);
    case (index)
      P_RL0, P_RL1: return 40;
      P_TRCD, P_TRP: return 31;
      P_TRAS, P_TWR, P_TFAW, P_TWTR: return 63;
      P_TRDWR0, P_TRDWR1, P_TWRRD0, P_TWRRD1: return 63;
      P_TRC: return 127;
      P_TRTP, P_TRRD: return 15;
      P_TRFC: return 511;
      default: return 16383;
    endcase
  endfunction

  function automatic int param_reset(int index);
    if (index == P_TREFI)
      return 3500;
    return param_max(index);
  endfunction

  function automatic string param_name(int index);
    case (index)
      P_RL0: return "RL0";
      P_RL1: return "RL1";
      P_TRCD: return "tRCD";
      P_TRP: return "tRP";
      P_TRAS: return "tRAS";
      P_TRC: return "tRC";
      P_TRTP: return "tRTP";
      P_TWR: return "tWR";
      P_TRRD: return "tRRD";
      P_TFAW: return "tFAW";
      P_TWTR: return "tWTR";
      P_TRFC: return "tRFC";
      P_TRDWR0: return "tRDWR0";
      P_TRDWR1: return "tRDWR1";
      P_TWRRD0: return "tWRRD0";
      P_TWRRD1: return "tWRRD1";
      default: return "tREFI";
    endcase
  endfunction

  // Smallest safe turnarounds on the DRAM bus of a position
  function automatic int bus_rdwr(int position);
    int gap;
    gap = BUS_READ_DELAY[position] + BUS_BURST + BUS_GAP - BUS_WRITE_DELAY[position];
    return gap > 1 ? gap : 1;
  endfunction

  function automatic int bus_wrrd(int position);
    int gap;
    gap = BUS_WRITE_DELAY[position] + BUS_BURST + BUS_GAP - BUS_READ_DELAY[position];
    return gap > 1 ? gap : 1;
  endfunction

  // Small deterministic generators
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e3779b97f4a7c15;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // Content of a line that was never written since time zero
  function automatic logic [511:0] initial_line(int unsigned addr);
    logic [511:0] line;
    for (int k = 0; k < 8; k++)
      line[64*k +: 64] = mix64({addr, 32'(k)} ^ 64'h5ca1ab1e00000000);
    return line;
  endfunction

  class cms_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
    endfunction

    function logic [63:0] next64();
      state = state + 64'h9e3779b97f4a7c15;
      return mix64(state);
    endfunction

    function int unsigned next32();
      logic [63:0] value;
      value = next64();
      return value[31:0];
    endfunction

    // Uniform integer in [low, high]
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next32() % 32'(high - low + 1));
    endfunction

    // True with probability percent / 100
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] bits256();
      return {next64(), next64(), next64(), next64()};
    endfunction

    function logic [511:0] bits512();
      return {bits256(), bits256()};
    endfunction
  endclass

  // Timing parameter register
  class cms_params;
    int value [PARAM_COUNT];

    function new();
      set_reset();
    endfunction

    function void set_reset();
      for (int i = 0; i < PARAM_COUNT; i++)
        value[i] = param_reset(i);
    endfunction

    function void copy_from(cms_params other);
      for (int i = 0; i < PARAM_COUNT; i++)
        value[i] = other.value[i];
    endfunction

    function bit legal();
      for (int i = 0; i < PARAM_COUNT; i++)
        if (value[i] < param_min(i) || value[i] > param_max(i))
          return 0;
      return 1;
    endfunction

    // Fast legal set for row-hit streaming
    function void set_fast(int rl0, int rl1, int refresh_interval);
      value[P_RL0] = rl0;
      value[P_RL1] = rl1;
      value[P_TRCD] = 2;
      value[P_TRP] = 2;
      value[P_TRAS] = 4;
      value[P_TRC] = 6;
      value[P_TRTP] = 1;
      value[P_TWR] = 8;
      value[P_TRRD] = 1;
      value[P_TFAW] = 4;
      value[P_TWTR] = 8;
      value[P_TRFC] = 16;
      value[P_TREFI] = refresh_interval;
      set_bus_turnaround();
    endfunction

    function void set_bus_turnaround();
      for (int k = 0; k < 2; k++) begin
        value[P_TRDWR0 + k] = bus_rdwr(k);
        value[P_TWRRD0 + k] = bus_wrrd(k);
      end
    endfunction

    function int trdwr(int position);
      return value[P_TRDWR0 + (position & 1)];
    endfunction

    function int twrrd(int position);
      return value[P_TWRRD0 + (position & 1)];
    endfunction

    // Lanes of a CONFIG header, unused lane bits filled with noise
    function void load_header(logic [255:0] header);
      for (int i = 0; i < PARAM_COUNT; i++) begin
        logic [15:0] lane;
        lane = header[48 + 16*param_lane(i) +: 16] >> param_shift(i);
        value[i] = int'(lane & 16'((1 << param_width(i)) - 1));
      end
    endfunction

    function logic [255:0] make_header(cms_random rng);
      logic [255:0] header;
      header = rng.bits256();
      header[1:0] = CMD_CONFIG;
      header[8] = 1'b0;
      for (int i = 0; i < PARAM_COUNT; i++) begin
        logic [15:0] lane;
        logic [15:0] mask;
        mask = 16'((1 << param_width(i)) - 1) << param_shift(i);
        lane = header[48 + 16*param_lane(i) +: 16];
        lane = (lane & ~mask) | ((16'(value[i]) << param_shift(i)) & mask);
        header[48 + 16*param_lane(i) +: 16] = lane;
      end
      return header;
    endfunction

    function int rl(int position);
      return position != 0 ? value[P_RL1] : value[P_RL0];
    endfunction

 endclass

  // Header construction
  function automatic logic [255:0] make_header(cms_random rng, logic [1:0] cmd, int slot,
                                                bit release_enable, int release_slot,
                                                int unsigned addr);
    logic [255:0] header;
    header = rng.bits256();
    header[1:0] = cmd;
    header[7:2] = 6'(slot);
    header[8] = release_enable;
    header[14:9] = 6'(release_slot);
    header[45:16] = 30'(addr);
    return header;
  endfunction

  // Line address fields
  function automatic int unsigned line_address(int channel, int position, int rank, int bank,
                                               int row, int column);
    return (32'(row & 16'hffff) << 14) | (32'(position & 1) << 13)
         | (32'(rank & 1) << 12) | (32'(bank & 7) << 9)
         | (32'(column & 127) << 2) | 32'(channel & 3);
  endfunction

  function automatic int addr_channel(int unsigned addr);
    return int'(addr & 3);
  endfunction

  function automatic int addr_position(int unsigned addr);
    return int'((addr >> 13) & 1);
  endfunction

  // Events seen by a DIMM model on its link
  typedef enum int {
    EV_ACT,
    EV_PRE,
    EV_PREA,
    EV_REF,
    EV_RD,
    EV_WR,
    EV_WRITE_DATA,
    EV_BEAT1
  } link_event_kind_e;

  typedef struct {
    link_event_kind_e kind;
    longint at;
    longint command_cycle;
    int rank;
    int bank;
    int unsigned addr;
    logic [511:0] line;
  } link_event_t;

  typedef enum int {
    SLOT_EMPTY,
    SLOT_OUTSTANDING,
    SLOT_LANDED,
    SLOT_RELEASED
  } slot_state_e;

  typedef struct {
    slot_state_e state;
    bit landed;
    int unsigned addr;
    longint header_cycle;
    longint done_cycle;
    longint release_cycle;
    longint empty_since;
    logic [511:0] line;
  } slot_t;

  typedef enum int {
    EXPECT_HEADER,
    EXPECT_DATA0,
    EXPECT_DATA1
  } framing_e;

  typedef struct {
    int port;
    int unsigned addr;
    logic [511:0] data;
    longint header_cycle;
    longint queue_cycle;
    int version;
    bit on_link;
  } write_record_t;

  typedef struct {
    int port;
    longint header_cycle;
    int version;
  } read_record_t;

  // What the switch must do with one accepted beat
  typedef struct {
    logic [5:0] code;
    bit header;
    bit read_issued;
    int read_slot;
    int unsigned read_addr;
    bit release_done;
    int release_slot;
    bit write_queued;
    int unsigned write_addr;
    logic [511:0] write_data;
    bit config_taken;
  } beat_result_t;

  class cms_ref_model;
    cms_params params;
    cms_params pending_params;
    bit configured;
    bit config_pending;
    longint config_cycle;

    slot_t slot [PORTS][SLOTS];
    framing_e framing [PORTS];
    longint write_header_cycle [PORTS];
    int unsigned write_addr [PORTS];
    logic [255:0] write_beat0 [PORTS];

    // Memory image
    logic [511:0] memory [int unsigned];
    bit undefined [int unsigned];
    int line_version [int unsigned];

    // Writes not yet seen on the link, and the story of each line since reset
    write_record_t pending [int unsigned][$];
    write_record_t history [int unsigned][$];
    read_record_t reads [int unsigned][$];
    int unsigned cut_lines [int unsigned];

    function new();
      params = new();
      pending_params = new();
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          slot[p][s].empty_since = NEVER;
      reset(0);
      cut_lines.delete();
    endfunction

    // Reset acts at edge E; writes still on their way leave their lines undefined
    function void reset(longint e);
      params.set_reset();
      configured = 0;
      config_pending = 0;
      for (int p = 0; p < PORTS; p++) begin
        framing[p] = EXPECT_HEADER;
        for (int s = 0; s < SLOTS; s++) begin
          slot[p][s].state = SLOT_EMPTY;
          slot[p][s].landed = 0;
          slot[p][s].empty_since = e;
        end
      end
      cut_lines.delete();
      foreach (pending[addr]) begin
        if (pending[addr].size() > 0) begin
          undefined[addr] = 1;
          cut_lines[addr] = addr;
        end
      end
      pending.delete();
      history.delete();
      reads.delete();
    endfunction

    function logic [511:0] line_content(int unsigned addr);
      if (memory.exists(addr))
        return memory[addr];
      return initial_line(addr);
    endfunction

    function bit line_undefined(int unsigned addr);
      return undefined.exists(addr) && undefined[addr];
    endfunction

    function int version_of(int unsigned addr);
      return line_version.exists(addr) ? line_version[addr] : 0;
    endfunction

    // A READ may target the slot without an ambiguous outcome
    function bit slot_free(int port, int s, longint now);
      return slot[port][s].state == SLOT_EMPTY && slot[port][s].empty_since < now;
    endfunction

    function bit slot_releasable(int port, int s);
      return slot[port][s].state == SLOT_OUTSTANDING || slot[port][s].state == SLOT_LANDED;
    endfunction

    function int outstanding_count(int port);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot[port][s].state != SLOT_EMPTY)
          count++;
      return count;
    endfunction

    function beat_result_t accept_beat(int port, bit head, logic [255:0] data, longint now);
      beat_result_t result;
      result = '{default: 0};
      result.write_data = '0;

      if (!head) begin
        case (framing[port])
          EXPECT_HEADER: result.code[ST_DROPPED] = 1'b1;
          EXPECT_DATA0: begin
            write_beat0[port] = data;
            framing[port] = EXPECT_DATA1;
          end
          default: begin
            write_record_t record;
            framing[port] = EXPECT_HEADER;
            record.port = port;
            record.addr = write_addr[port];
            record.data = {data, write_beat0[port]};
            record.header_cycle = write_header_cycle[port];
            record.queue_cycle = now;
            record.version = -1;
            record.on_link = 0;
            pending[record.addr].push_back(record);
            history[record.addr].push_back(record);
            result.write_queued = 1;
            result.write_addr = record.addr;
            result.write_data = record.data;
          end
        endcase
        return result;
      end

      if (framing[port] != EXPECT_HEADER) begin
        framing[port] = EXPECT_HEADER;
        result.code[ST_DROPPED] = 1'b1;
        return result;
      end

      result.header = 1;

      // Release part first
      if (data[8]) begin
        int s;
        s = int'(data[14:9]);
        if (slot_releasable(port, s)) begin
          slot[port][s].state = SLOT_RELEASED;
          slot[port][s].release_cycle = now;
          result.release_done = 1;
          result.release_slot = s;
        end else begin
          result.code[ST_RELEASE_REFUSED] = 1'b1;
        end
      end

      case (data[1:0])
        CMD_READ: begin
          int s;
          s = int'(data[7:2]);
          if (!configured) begin
            result.code[ST_READ_UNCONFIGURED] = 1'b1;
          end else if (slot[port][s].state != SLOT_EMPTY) begin
            result.code[ST_READ_BUSY] = 1'b1;
          end else begin
            slot[port][s].state = SLOT_OUTSTANDING;
            slot[port][s].landed = 0;
            slot[port][s].addr = int'(data[45:16]);
            slot[port][s].header_cycle = now;
            slot[port][s].done_cycle = NEVER;
            slot[port][s].release_cycle = NEVER;
            result.read_issued = 1;
            result.read_slot = s;
            result.read_addr = int'(data[45:16]);
          end
        end
        CMD_WRITE: begin
          framing[port] = EXPECT_DATA0;
          write_addr[port] = int'(data[45:16]);
          write_header_cycle[port] = now;
        end
        CMD_CONFIG: begin
          if (port != 0) begin
            result.code[ST_CONFIG_PORT] = 1'b1;
          end else begin
            pending_params.load_header(data);
            config_pending = 1;
            config_cycle = now;
            result.config_taken = 1;
          end
        end
        default: ;
      endcase
      return result;
    endfunction

    function void take_config();
      params.copy_from(pending_params);
      configured = 1;
      config_pending = 0;
    endfunction

    // A line of the slot landed at the port (completion report in cycle now)
    function string land(int port, int s, longint now, logic [511:0] line, int version,
                         longint rd_cycle);
      read_record_t record;
      int unsigned addr;
      if (slot[port][s].state != SLOT_OUTSTANDING
          && !(slot[port][s].state == SLOT_RELEASED && !slot[port][s].landed))
        return $sformatf("completion for port %0d slot %0d, which has no read outstanding",
                         port, s);
      addr = slot[port][s].addr;
      slot[port][s].landed = 1;
      slot[port][s].done_cycle = now;
      slot[port][s].line = line;
      if (slot[port][s].state == SLOT_OUTSTANDING)
        slot[port][s].state = SLOT_LANDED;

      if (rd_cycle <= slot[port][s].header_cycle)
        return $sformatf("RD of port %0d slot %0d in cycle %0d is not after its READ header in cycle %0d",
                         port, s, rd_cycle, slot[port][s].header_cycle);

      // Order against writes of the same port
      if (history.exists(addr)) begin
        for (int i = 0; i < history[addr].size(); i++) begin
          write_record_t w;
          w = history[addr][i];
          if (w.port != port)
            continue;
          if (w.header_cycle < slot[port][s].header_cycle && !(w.on_link && w.version <= version))
            return $sformatf("READ of port %0d slot %0d (header %0d, line %h) overtook the WRITE of header %0d",
                             port, s, slot[port][s].header_cycle, addr, w.header_cycle);
          if (w.header_cycle > slot[port][s].header_cycle && w.on_link && w.version <= version)
            return $sformatf("READ of port %0d slot %0d (header %0d, line %h) saw the later WRITE of header %0d",
                             port, s, slot[port][s].header_cycle, addr, w.header_cycle);
        end
      end

      // Reads of one port to one line see the line's versions in header order
      if (reads.exists(addr)) begin
        for (int i = 0; i < reads[addr].size(); i++) begin
          read_record_t r;
          r = reads[addr][i];
          if (r.port != port)
            continue;
          if ((r.header_cycle < slot[port][s].header_cycle && r.version > version)
              || (r.header_cycle > slot[port][s].header_cycle && r.version < version))
            return $sformatf("READs of port %0d to line %h left header order", port, addr);
        end
      end
      record.port = port;
      record.header_cycle = slot[port][s].header_cycle;
      record.version = version;
      reads[addr].push_back(record);
      return "";
    endfunction

    // Second beat of a returned line was taken in cycle now
    function void returned(int port, int s, longint now);
      slot[port][s].state = SLOT_EMPTY;
      slot[port][s].landed = 0;
      slot[port][s].empty_since = now;
    endfunction

    // A WR's data reached the DIMM buffer
    function string link_write(int unsigned addr, logic [511:0] line, longint wr_cycle,
                               bit in_reset);
      int found;
      int port;
      if (in_reset) begin
        if (!cut_lines.exists(addr) && !(pending.exists(addr) && pending[addr].size() > 0))
          return $sformatf("WR of line %h during reset matches no accepted WRITE", addr);
        undefined[addr] = 1;
        line_version[addr] = version_of(addr) + 1;
        return "";
      end

      found = -1;
      if (pending.exists(addr))
        for (int i = 0; i < pending[addr].size(); i++)
          if (found < 0 && pending[addr][i].data === line)
            found = i;
      if (found < 0)
        return $sformatf("WR of line %h in cycle %0d matches no accepted WRITE (data %h)",
                         addr, wr_cycle, line);

      port = pending[addr][found].port;
      for (int i = 0; i < found; i++)
        if (pending[addr][i].port == port)
          return $sformatf("WRITEs of port %0d to line %h reached the link out of order",
                           port, addr);
      if (wr_cycle <= pending[addr][found].queue_cycle)
        return $sformatf("WR of line %h in cycle %0d before its second data beat in cycle %0d",
                         addr, wr_cycle, pending[addr][found].queue_cycle);

      line_version[addr] = version_of(addr) + 1;
      memory[addr] = line;
      undefined[addr] = 0;
      for (int i = 0; i < history[addr].size(); i++)
        if (history[addr][i].header_cycle == pending[addr][found].header_cycle
            && history[addr][i].port == port) begin
          history[addr][i].on_link = 1;
          history[addr][i].version = line_version[addr];
        end
      pending[addr].delete(found);
      return "";
    endfunction

    // A RD reached the DIMM buffer; lines left undefined by reset take what is there
    function string link_read(int unsigned addr, logic [511:0] line, output int version);
      version = version_of(addr);
      if (line_undefined(addr)) begin
        memory[addr] = line;
        undefined[addr] = 0;
        return "";
      end
      if (line !== line_content(addr))
        return $sformatf("RD of line %h returned %h, expected %h", addr, line, line_content(addr));
      return "";
    endfunction

    function int pending_writes();
      int count;
      count = 0;
      foreach (pending[addr])
        count += pending[addr].size();
      return count;
    endfunction
  endclass

endpackage
