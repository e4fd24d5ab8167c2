`timescale 1ns / 1ps

package hop_retimer_model_pkg;

  typedef logic [1087:0] flit_t;

  localparam int HOP_LATENCY = 12;
  localparam int INJECT_LATENCY = 6;
  localparam int HORIZON = 61;
  localparam int LINKS = 4;
  localparam int OUTPUTS = 5;

  // output and link codes
  localparam int XP = 0;
  localparam int XM = 1;
  localparam int YP = 2;
  localparam int YM = 3;
  localparam int EJECT = 4;

  // place-stage outcomes
  localparam int PLACED = 0;
  localparam int DROP_INVALID = 1;
  localparam int DROP_ROUTE = 2;
  localparam int DROP_LATE = 3;
  localparam int DROP_EARLY = 4;
  localparam int DROP_FULL = 5;

  // partition counter offsets
  localparam int RX_FLITS = 8'h08;
  localparam int PLACED_FLITS = 8'h09;
  localparam int LATE_FLITS = 8'h0A;
  localparam int EARLY_FLITS = 8'h0B;
  localparam int ROUTE_FLITS = 8'h0C;
  localparam int INVALID_FLITS = 8'h0D;
  localparam int FULL_FLITS = 8'h0E;
  localparam int TX_FLITS = 8'h0F;
  localparam int CORRECTED_WORDS = 8'h10;
  localparam int UNCORRECTABLE_FLITS = 8'h11;

  // top register addresses
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] STATUS_ADDR = 16'h0001;
  localparam logic [15:0] LEDGER_CMD_ADDR = 16'h0002;
  localparam logic [15:0] LEDGER_LO_ADDR = 16'h0003;
  localparam logic [15:0] LEDGER_HI_ADDR = 16'h0004;
  localparam logic [15:0] CONFLICT_ADDR = 16'h0010;
  localparam logic [15:0] INJECT_FLITS_ADDR = 16'h0015;
  localparam logic [15:0] EJECT_FLITS_ADDR = 16'h0016;
  localparam logic [15:0] EJECT_CORRECTED_ADDR = 16'h0017;
  localparam logic [15:0] EJECT_UNCORRECTABLE_ADDR = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h4852_0001;

  // partition register offsets
  localparam int TABLE_CMD = 8'h00;
  localparam int TABLE_DATA = 8'h01;
  localparam int ERR_INJECT = 8'h02;

  function automatic logic [15:0] part_addr(int code, int offset);
    return 16'h1000 + 16'(code * 16'h100) + 16'(offset);
  endfunction

  function automatic logic [31:0] table_entry(int offset, int code, bit valid, logic [3:0] extra);
    return {extra, valid, 3'(code), 24'(offset)};
  endfunction

  function automatic logic [31:0] sat_add32(logic [31:0] a, logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [15:0] sat_add16(logic [15:0] a, int unsigned b);
    int unsigned sum;
    sum = a + b;
    return (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  function automatic string code_name(int code);
    case (code)
      XP: return "X+";
      XM: return "X-";
      YP: return "Y+";
      YM: return "Y-";
      EJECT: return "eject";
      default: return "none";
    endcase
  endfunction

  // crossbar rank in the order xm, xp, ym, yp with two ways each, and inject last
  function automatic int source_rank(int link, int way);
    int position [4] = '{1, 0, 3, 2};
    return position[link] * 2 + way;
  endfunction

  function automatic bit route_allowed(int link, int code);
    case (link)
      XP: return code == XM || code == YP || code == YM || code == EJECT;
      XM: return code == XP || code == YP || code == YM || code == EJECT;
      YP: return code == YM || code == EJECT;
      YM: return code == YP || code == EJECT;
      default: return 0;
    endcase
  endfunction

  class flit_record;
    flit_t flit;
    flit_t expected;
    int source;
    int way;
    int rank;
    int dest;
    int wait_cycles;
    longint rx_cycle;
    longint tx_cycle;
    int corrected;
    bit uncorrectable;

    function new();
      flit = '0;
      expected = '0;
      source = 0;
      way = 0;
      rank = 0;
      dest = 0;
      wait_cycles = 0;
      rx_cycle = 0;
      tx_cycle = 0;
      corrected = 0;
      uncorrectable = 0;
    endfunction
  endclass

  class hop_retimer_model;

    logic [31:0] table_memory [LINKS][1024];
    logic [63:0] ledger [1024];

    // wheel occupancy keyed by read cycle, link and way
    int way_dest [longint];

    // flits at the crossbar keyed by departure cycle and rank
    flit_record pending [longint];

    // counters
    logic [31:0] port_count [LINKS][10];
    logic [31:0] conflicts [OUTPUTS];
    logic [31:0] inject_flits;
    logic [31:0] eject_flits;
    logic [31:0] eject_corrected;
    logic [31:0] eject_uncorrectable;

    // registers
    logic [31:0] table_cmd [LINKS];
    logic [31:0] table_data [LINKS];
    bit table_busy [LINKS];
    logic [31:0] err_inject [LINKS];
    logic [31:0] ledger_cmd;
    logic [31:0] ledger_lo;
    logic [31:0] ledger_hi;
    bit ledger_busy;

    // resolved outputs of the last cycle
    bit out_valid [OUTPUTS];
    flit_record out_record [OUTPUTS];

    // statistics
    longint fate_count [6];
    longint conflict_events;

    function new();
      clear_all();
      foreach (fate_count[i]) fate_count[i] = 0;
      conflict_events = 0;
    endfunction

    function void clear_all();
      foreach (table_memory[c, s]) table_memory[c][s] = '0;
      foreach (ledger[s]) ledger[s] = '0;
      way_dest.delete();
      pending.delete();
      foreach (port_count[c, i]) port_count[c][i] = '0;
      foreach (conflicts[o]) conflicts[o] = '0;
      inject_flits = '0;
      eject_flits = '0;
      eject_corrected = '0;
      eject_uncorrectable = '0;
      foreach (table_cmd[c]) begin
        table_cmd[c] = '0;
        table_data[c] = '0;
        table_busy[c] = 0;
        err_inject[c] = '0;
      end
      ledger_cmd = '0;
      ledger_lo = '0;
      ledger_hi = '0;
      ledger_busy = 0;
      foreach (out_valid[o]) begin
        out_valid[o] = 0;
        out_record[o] = null;
      end
    endfunction

    // a core reset clears every pipeline, counter and register, and the sweeps zero both memories
    function void core_reset();
      clear_all();
    endfunction

    function void count_port(int link, int offset);
      port_count[link][offset - 8] = sat_add32(port_count[link][offset - 8], 1);
    endfunction

    function longint wheel_key(longint read_cycle, int link, int way);
      return (read_cycle * 4 + link) * 2 + way;
    endfunction

    function int wait_of(int link, flit_t flit, logic [31:0] count);
      logic [31:0] entry;
      logic [31:0] departure;
      entry = table_memory[link][flit[9:0]];
      departure = flit[41:10] + {8'd0, entry[23:0]};
      return int'(departure - count - HOP_LATENCY);
    endfunction

    // flit on link-in pins in cycle n with the given schedule count
    function int receive(int link, longint n, logic [31:0] count, flit_t flit);
      logic [31:0] entry;
      int code;
      int wait_cycles;
      int fate;
      int way;
      longint read_cycle;
      flit_record item;

      count_port(link, RX_FLITS);
      entry = table_memory[link][flit[9:0]];
      code = int'(entry[26:24]);
      wait_cycles = wait_of(link, flit, count);
      way = -1;
      read_cycle = n + 7 + wait_cycles;
      if (!entry[27]) begin
        fate = DROP_INVALID;
      end else if (!route_allowed(link, code)) begin
        fate = DROP_ROUTE;
      end else if (wait_cycles < 0) begin
        fate = DROP_LATE;
      end else if (wait_cycles > HORIZON) begin
        fate = DROP_EARLY;
      end else begin
        fate = DROP_FULL;
        if (!(way_dest.exists(wheel_key(read_cycle, link, 0)) && way_dest[wheel_key(read_cycle, link, 0)] == code) &&
            !(way_dest.exists(wheel_key(read_cycle, link, 1)) && way_dest[wheel_key(read_cycle, link, 1)] == code)) begin
          for (int w = 0; w < 2; w++) begin
            if (way < 0 && !way_dest.exists(wheel_key(read_cycle, link, w))) way = w;
          end
          if (way >= 0) fate = PLACED;
        end
      end

      case (fate)
        DROP_INVALID: count_port(link, INVALID_FLITS);
        DROP_ROUTE: count_port(link, ROUTE_FLITS);
        DROP_LATE: count_port(link, LATE_FLITS);
        DROP_EARLY: count_port(link, EARLY_FLITS);
        DROP_FULL: count_port(link, FULL_FLITS);
        default: count_port(link, PLACED_FLITS);
      endcase
      fate_count[fate]++;

      if (fate == PLACED) begin
        way_dest[wheel_key(read_cycle, link, way)] = code;
        item = new();
        item.flit = flit;
        item.source = link;
        item.way = way;
        item.rank = source_rank(link, way);
        item.dest = code;
        item.wait_cycles = wait_cycles;
        item.rx_cycle = n;
        item.tx_cycle = n + HOP_LATENCY + wait_cycles;
        apply_error(link, item);
        item.expected = flit;
        item.expected[57:42] = sat_add16(flit[57:42], wait_cycles);
        pending[item.tx_cycle * 16 + item.rank] = item;
      end
      return fate;
    endfunction

    // an armed injection marks the next placed flit
    function void apply_error(int link, flit_record item);
      int flips [18];
      int bit_index [2];
      bit enabled [2];
      logic [31:0] armed;
      armed = err_inject[link];
      if (!armed[11] && !armed[23]) return;
      foreach (flips[k]) flips[k] = 0;
      bit_index[0] = int'(armed[10:0]);
      bit_index[1] = int'(armed[22:12]);
      enabled[0] = armed[11];
      enabled[1] = armed[23];
      // the same bit twice is no change
      if (enabled[0] && enabled[1] && bit_index[0] == bit_index[1]) begin
        enabled[0] = 0;
        enabled[1] = 0;
      end
      for (int k = 0; k < 2; k++) begin
        if (enabled[k] && bit_index[k] <= 1234) begin
          if (bit_index[k] < 1224) flips[bit_index[k] / 72]++;
          else flips[17]++;
        end
      end
      foreach (flips[k]) begin
        if (flips[k] == 1) item.corrected++;
        if (flips[k] >= 2) item.uncorrectable = 1;
      end
      if (item.uncorrectable) item.corrected = 0;
      err_inject[link][11] = 1'b0;
      err_inject[link][23] = 1'b0;
    endfunction

    // inject flit on the inject pins in cycle n
    function void inject(longint n, int port, flit_t flit);
      flit_record item;
      inject_flits = sat_add32(inject_flits, 1);
      item = new();
      item.flit = flit;
      item.expected = flit;
      item.source = 4;
      item.way = 0;
      item.rank = 8;
      item.dest = port;
      item.wait_cycles = 0;
      item.rx_cycle = n;
      item.tx_cycle = n + INJECT_LATENCY;
      pending[item.tx_cycle * 16 + 8] = item;
    endfunction

    // outputs of cycle n after crossbar priority, egress, eject and the ledger update
    function void resolve(longint n);
      flit_record item;
      flit_record winner [OUTPUTS];
      logic [63:0] entry;
      foreach (winner[o]) begin
        winner[o] = null;
        out_valid[o] = 0;
        out_record[o] = null;
      end
      for (int rank = 0; rank < 9; rank++) begin
        if (pending.exists(n * 16 + rank)) begin
          item = pending[n * 16 + rank];
          pending.delete(n * 16 + rank);
          if (winner[item.dest] == null) begin
            winner[item.dest] = item;
          end else begin
            conflicts[item.dest] = sat_add32(conflicts[item.dest], 1);
            conflict_events++;
          end
        end
      end
      // the wheel entries of this departure are gone
      for (int link = 0; link < LINKS; link++) begin
        for (int w = 0; w < 2; w++) begin
          if (way_dest.exists(wheel_key(n - 5, link, w))) way_dest.delete(wheel_key(n - 5, link, w));
        end
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        item = winner[o];
        if (item == null) continue;
        if (item.uncorrectable) begin
          if (o == EJECT) eject_uncorrectable = sat_add32(eject_uncorrectable, 1);
          else count_port(o, UNCORRECTABLE_FLITS);
          continue;
        end
        out_valid[o] = 1;
        out_record[o] = item;
        if (o == EJECT) begin
          eject_flits = sat_add32(eject_flits, 1);
          eject_corrected = sat_add32(eject_corrected, item.corrected);
          entry = ledger[item.flit[9:0]];
          entry[31:0] = sat_add32(entry[31:0], {16'd0, item.expected[57:42]});
          entry[63:32] = sat_add32(entry[63:32], 1);
          ledger[item.flit[9:0]] = entry;
        end else begin
          count_port(o, TX_FLITS);
          port_count[o][CORRECTED_WORDS - 8] = sat_add32(port_count[o][CORRECTED_WORDS - 8], item.corrected);
        end
      end
    endfunction

    function int pending_count();
      return pending.num();
    endfunction

    // register port
    function bit is_port_addr(logic [15:0] addr, output int link, output int offset);
      link = int'(addr[9:8]);
      offset = int'(addr[7:0]);
      return addr[15:10] == 6'b000100;
    endfunction

    function logic [31:0] read_expect(logic [15:0] addr);
      int link;
      int offset;
      if (is_port_addr(addr, link, offset)) begin
        case (offset)
          TABLE_CMD: return table_cmd[link] | {table_busy[link], 31'd0};
          TABLE_DATA: return table_data[link];
          ERR_INJECT: return err_inject[link];
          default: begin
            if (offset >= 8 && offset <= 8'h11) return port_count[link][offset - 8];
            return '0;
          end
        endcase
      end
      case (addr)
        ID_ADDR: return ID_VALUE;
        STATUS_ADDR: return 32'd1;
        LEDGER_CMD_ADDR: return ledger_cmd | {ledger_busy, 31'd0};
        LEDGER_LO_ADDR: return ledger_lo;
        LEDGER_HI_ADDR: return ledger_hi;
        INJECT_FLITS_ADDR: return inject_flits;
        EJECT_FLITS_ADDR: return eject_flits;
        EJECT_CORRECTED_ADDR: return eject_corrected;
        EJECT_UNCORRECTABLE_ADDR: return eject_uncorrectable;
        default: begin
          if (addr >= CONFLICT_ADDR && addr <= CONFLICT_ADDR + 4) return conflicts[addr - CONFLICT_ADDR];
          return '0;
        end
      endcase
    endfunction

    // busy bits are timing, and the tests check them where the timing is known
    function logic [31:0] read_mask(logic [15:0] addr);
      int link;
      int offset;
      if (is_port_addr(addr, link, offset) && offset == TABLE_CMD) return 32'h7FFF_FFFF;
      if (addr == LEDGER_CMD_ADDR) return 32'h7FFF_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    function void write(logic [15:0] addr, logic [31:0] data);
      int link;
      int offset;
      if (is_port_addr(addr, link, offset)) begin
        case (offset)
          TABLE_CMD: begin
            if (!table_busy[link]) begin
              table_cmd[link] = data & 32'h0001_03FF;
              table_busy[link] = 1;
            end
          end
          TABLE_DATA: if (!table_busy[link]) table_data[link] = data;
          ERR_INJECT: err_inject[link] = data & 32'h00FF_FFFF;
          default: if (offset >= 8 && offset <= 8'h11) port_count[link][offset - 8] = '0;
        endcase
        return;
      end
      case (addr)
        LEDGER_CMD_ADDR: begin
          if (!ledger_busy && data[13:12] != 2'd0) begin
            ledger_cmd = data & 32'h0000_33FF;
            ledger_busy = 1;
          end
        end
        LEDGER_LO_ADDR: if (!ledger_busy) ledger_lo = data;
        LEDGER_HI_ADDR: if (!ledger_busy) ledger_hi = data;
        INJECT_FLITS_ADDR: inject_flits = '0;
        EJECT_FLITS_ADDR: eject_flits = '0;
        EJECT_CORRECTED_ADDR: eject_corrected = '0;
        EJECT_UNCORRECTABLE_ADDR: eject_uncorrectable = '0;
        default: if (addr >= CONFLICT_ADDR && addr <= CONFLICT_ADDR + 4) conflicts[addr - CONFLICT_ADDR] = '0;
      endcase
    endfunction

    // the table access of a partition takes effect
    function void table_complete(int link);
      int stream;
      if (!table_busy[link]) return;
      stream = int'(table_cmd[link][9:0]);
      if (table_cmd[link][16]) table_memory[link][stream] = table_data[link];
      else table_data[link] = table_memory[link][stream];
      table_busy[link] = 0;
    endfunction

    // the ledger command enters the pipeline
    function void ledger_complete();
      int stream;
      if (!ledger_busy) return;
      stream = int'(ledger_cmd[9:0]);
      case (ledger_cmd[13:12])
        2'd1: begin
          ledger_lo = ledger[stream][31:0];
          ledger_hi = ledger[stream][63:32];
        end
        2'd2: ledger[stream] = '0;
        2'd3: ledger[stream] = {ledger_hi, ledger_lo};
        default: ;
      endcase
      ledger_busy = 0;
    endfunction

  endclass

endpackage
