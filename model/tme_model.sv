// Tag-matching engine reference model
package tme_model_pkg;

  // Result kinds
  localparam bit [3:0] CMD_ERROR = 4'd0;
  localparam bit [3:0] HDR_MATCHED = 4'd1;
  localparam bit [3:0] HDR_UNEXPECTED = 4'd2;
  localparam bit [3:0] HDR_DROPPED = 4'd3;
  localparam bit [3:0] POST_POSTED = 4'd4;
  localparam bit [3:0] POST_MATCHED = 4'd5;
  localparam bit [3:0] POST_FULL = 4'd6;
  localparam bit [3:0] PROBE_FOUND = 4'd7;
  localparam bit [3:0] PROBE_EMPTY = 4'd8;
  localparam bit [3:0] MPROBE_FOUND = 4'd9;
  localparam bit [3:0] MPROBE_NO_HANDLE = 4'd10;
  localparam bit [3:0] MRECV_DONE = 4'd11;
  localparam bit [3:0] MRECV_BAD_HANDLE = 4'd12;
  localparam bit [3:0] CANCEL_DONE = 4'd13;
  localparam bit [3:0] CANCEL_NOT_FOUND = 4'd14;
  localparam bit [3:0] CONFIG_DONE = 4'd15;

  // Command codes
  localparam bit [2:0] OP_POST = 3'd0;
  localparam bit [2:0] OP_PROBE = 3'd1;
  localparam bit [2:0] OP_MPROBE = 3'd2;
  localparam bit [2:0] OP_MRECV = 3'd3;
  localparam bit [2:0] OP_CANCEL = 3'd4;
  localparam bit [2:0] OP_CONFIG_READ = 3'd5;
  localparam bit [2:0] OP_CONFIG_WRITE = 3'd6;
  localparam bit [2:0] OP_RESERVED = 3'd7;

  // Register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_HEADERS = 8'h02;
  localparam bit [7:0] REG_POSTS = 8'h03;
  localparam bit [7:0] REG_MATCHES = 8'h04;
  localparam bit [7:0] REG_DROPS = 8'h05;
  localparam bit [7:0] REG_BIN_SELECT = 8'h06;
  localparam bit [7:0] REG_BIN_COUNT = 8'h07;
  localparam bit [7:0] REG_BIN_SEQ = 8'h08;
  localparam bit [7:0] REG_OVERFLOW = 8'h09;
  localparam bit [7:0] REG_SCRATCH = 8'h0A;
  localparam bit [31:0] ID_VALUE = 32'h544D4530;

  // Sizes
  localparam int BINS = 32;
  localparam int BIN_ENTRIES = 64;
  localparam int ROW_ENTRIES = 8;
  localparam int HANDLES = 64;
  localparam int PRQ = 0;
  localparam int UMQ = 1;

  typedef struct packed {
    bit [15:0] comm;
    bit [23:0] src;
    bit [31:0] tag;
    bit [27:0] msg_id;
  } header_t;

  typedef struct packed {
    bit [2:0] op;
    bit [7:0] rid;
    bit [15:0] comm;
    bit [23:0] src;
    bit src_any;
    bit [31:0] tag;
    bit [31:0] tag_ign;
    bit [31:0] arg;
  } command_t;

  typedef struct packed {
    bit [15:0] comm;
    bit [23:0] src;
    bit src_any;
    bit [31:0] tag;
    bit [31:0] tag_ign;
    bit [27:0] msg_id;
    bit [21:0] seq;
  } entry_t;

  typedef struct packed {
    bit [3:0] kind;
    bit [7:0] rid;
    bit [15:0] comm;
    bit [23:0] src;
    bit [31:0] tag;
    bit [27:0] msg_id;
    bit [21:0] seq;
    bit [5:0] handle;
  } result_t;

  // Bin hash of a communicator
  function automatic int bin_of(bit [15:0] comm);
    bit [4:0] bin;
    bin = comm[4:0] ^ comm[9:5] ^ comm[14:10] ^ {4'b0000, comm[15]};
    return int'(bin);
  endfunction

  // Communicator of a given bin from any upper bits
  function automatic bit [15:0] comm_in_bin(int bin, bit [15:0] upper);
    bit [15:0] comm;
    comm = upper;
    comm[4:0] = 5'(bin) ^ comm[9:5] ^ comm[14:10] ^ {4'b0000, comm[15]};
    return comm;
  endfunction

  function automatic bit is_header_kind(bit [3:0] kind);
    return kind == HDR_MATCHED || kind == HDR_UNEXPECTED || kind == HDR_DROPPED;
  endfunction

  function automatic bit is_binless_kind(bit [3:0] kind);
    return kind == CMD_ERROR || kind == MRECV_DONE || kind == MRECV_BAD_HANDLE || kind == CONFIG_DONE;
  endfunction

  function automatic bit is_bin_op(bit [2:0] op);
    return op == OP_POST || op == OP_PROBE || op == OP_MPROBE || op == OP_CANCEL;
  endfunction

  function automatic bit register_exists(bit [7:0] address);
    return address <= REG_SCRATCH;
  endfunction

  function automatic string kind_name(bit [3:0] kind);
    case (kind)
      CMD_ERROR: return "CMD_ERROR";
      HDR_MATCHED: return "HDR_MATCHED";
      HDR_UNEXPECTED: return "HDR_UNEXPECTED";
      HDR_DROPPED: return "HDR_DROPPED";
      POST_POSTED: return "POST_POSTED";
      POST_MATCHED: return "POST_MATCHED";
      POST_FULL: return "POST_FULL";
      PROBE_FOUND: return "PROBE_FOUND";
      PROBE_EMPTY: return "PROBE_EMPTY";
      MPROBE_FOUND: return "MPROBE_FOUND";
      MPROBE_NO_HANDLE: return "MPROBE_NO_HANDLE";
      MRECV_DONE: return "MRECV_DONE";
      MRECV_BAD_HANDLE: return "MRECV_BAD_HANDLE";
      CANCEL_DONE: return "CANCEL_DONE";
      CANCEL_NOT_FOUND: return "CANCEL_NOT_FOUND";
      default: return "CONFIG_DONE";
    endcase
  endfunction

  function automatic string result_text(result_t r);
    return $sformatf("%s rid=%0d comm=%h src=%h tag=%h msg_id=%h seq=%h handle=%0d",
                     kind_name(r.kind), r.rid, r.comm, r.src, r.tag, r.msg_id, r.seq, r.handle);
  endfunction

  // Pseudo-random numbers, independent of the simulator's generator
  class tme_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      bit [31:0] span;
      if (hi <= lo) return lo;
      span = 32'(hi - lo + 1);
      return lo + int'(next() % span);
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Transaction-level model: both lists, counters, handles and registers
  class tme_model;
    entry_t list[2][BINS][$];
    bit [21:0] counter[2][BINS];
    int peak[2][BINS];
    bit overflow[BINS];
    bit lap;
    bit handle_used[HANDLES];
    bit [27:0] handle_msg[HANDLES];
    bit [31:0] headers;
    bit [31:0] posts;
    bit [31:0] match_total;
    bit [31:0] drops;
    bit [31:0] scratch;
    bit [5:0] bin_select;

    function new();
      reset();
    endfunction

    function void reset();
      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < BINS; b++) begin
          list[l][b].delete();
          counter[l][b] = 0;
          peak[l][b] = 0;
        end
      end
      for (int b = 0; b < BINS; b++) overflow[b] = 0;
      for (int h = 0; h < HANDLES; h++) begin
        handle_used[h] = 0;
        handle_msg[h] = 0;
      end
      lap = 0;
      headers = 0;
      posts = 0;
      match_total = 0;
      drops = 0;
      scratch = 0;
      bin_select = 0;
    endfunction

    // Match rule of a header against a receive
    static function bit header_matches(header_t h, entry_t e);
      if (e.comm != h.comm) return 0;
      if (!e.src_any && e.src != h.src) return 0;
      return ((e.tag ^ h.tag) & ~e.tag_ign) == 0;
    endfunction

    // Match rule of a command key against a message
    static function bit key_matches(command_t c, entry_t e);
      if (e.comm != c.comm) return 0;
      if (!c.src_any && e.src != c.src) return 0;
      return ((e.tag ^ c.tag) & ~c.tag_ign) == 0;
    endfunction

    function int live(int l, int bin);
      return list[l][bin].size();
    endfunction

    // Upper bound of occupied rows, ceil(P / 8) with P the most live entries since the bin was
    // last empty. This assumes that an insert never opens an empty row while an occupied row of
    // its bin has a free slot, or always takes the lowest row with a free slot; either way no more
    // rows than that can hold entries. Entry moves only lower the rows. A BIN_COUNT read that
    // shows more raises the bound.
    function int rows_bound(int l, int bin);
      int rows;
      rows = (peak[l][bin] + ROW_ENTRIES - 1) / ROW_ENTRIES;
      if (rows < 1) rows = 1;
      return rows;
    endfunction

    // Entry move: a bin is spread when it occupies three rows or more and its live entries fit
    // into one row fewer. Moves change no result, so the lists above need no moves of their own.
    static function bit spread(int live, int rows);
      return rows >= 3 && live <= ROW_ENTRIES * (rows - 1);
    endfunction

    // Most rows that a bin can occupy once its moves have settled: a bin that is not spread
    // holds at most two rows, or ceil(L / 8), and never more rows than entries
    function int settled_rows(int l, int bin);
      int entries;
      int rows;
      entries = live(l, bin);
      rows = (entries + ROW_ENTRIES - 1) / ROW_ENTRIES;
      if (rows < 2) rows = 2;
      if (rows > entries) rows = entries;
      return rows;
    endfunction

    // Whether the order entries were given in is also their order by age against the counter,
    // the condition under which the specification's two rankings agree
    function bit ages_in_order(int l, int bin);
      bit [21:0] previous;
      bit [21:0] age;
      foreach (list[l][bin][i]) begin
        age = counter[l][bin] - list[l][bin][i].seq;
        if (i > 0 && age >= previous) return 0;
        previous = age;
      end
      return 1;
    endfunction

    function int handles_in_use();
      int n;
      n = 0;
      for (int h = 0; h < HANDLES; h++) n += int'(handle_used[h]);
      return n;
    endfunction

    // Entries are kept in the order their numbers were given, oldest first
    function void remove(int l, int bin, int index);
      list[l][bin].delete(index);
      if (list[l][bin].size() == 0) peak[l][bin] = 0;
    endfunction

    // Store with the full-bin and lap checks; 0 when refused
    function bit store(int l, int bin, entry_t e, output bit [21:0] seq, output bit lap_event);
      bit [21:0] next_seq;
      seq = 0;
      lap_event = 0;
      if (list[l][bin].size() >= BIN_ENTRIES) begin
        overflow[bin] = 1;
        return 0;
      end
      next_seq = counter[l][bin];
      if (next_seq[20:0] == 0) begin
        foreach (list[l][bin][i]) begin
          if (list[l][bin][i].seq[21] == next_seq[21]) begin
            overflow[bin] = 1;
            lap = 1;
            lap_event = 1;
            return 0;
          end
        end
      end
      e.seq = next_seq;
      list[l][bin].push_back(e);
      counter[l][bin] = next_seq + 22'd1;
      if (list[l][bin].size() > peak[l][bin]) peak[l][bin] = list[l][bin].size();
      seq = next_seq;
      return 1;
    endfunction

    // Header: search the PRQ, else store in the UMQ
    function result_t header(header_t h, output bit lap_event);
      result_t r;
      int bin;
      entry_t e;
      bit [21:0] seq;
      r = '0;
      lap_event = 0;
      bin = bin_of(h.comm);
      r.comm = h.comm;
      r.src = h.src;
      r.tag = h.tag;
      r.msg_id = h.msg_id;
      headers++;
      if (overflow[bin]) begin
        r.kind = HDR_DROPPED;
        drops++;
        return r;
      end
      foreach (list[PRQ][bin][i]) begin
        if (header_matches(h, list[PRQ][bin][i])) begin
          r.kind = HDR_MATCHED;
          r.seq = list[PRQ][bin][i].seq;
          remove(PRQ, bin, i);
          match_total++;
          return r;
        end
      end
      e = '0;
      e.comm = h.comm;
      e.src = h.src;
      e.tag = h.tag;
      e.msg_id = h.msg_id;
      if (store(UMQ, bin, e, seq, lap_event)) begin
        r.kind = HDR_UNEXPECTED;
        r.seq = seq;
      end else begin
        r.kind = HDR_DROPPED;
        drops++;
      end
      return r;
    endfunction

    // Index of the oldest matching message, or -1
    function int find_message(command_t c);
      int bin;
      bin = bin_of(c.comm);
      foreach (list[UMQ][bin][i]) begin
        if (key_matches(c, list[UMQ][bin][i])) return i;
      end
      return -1;
    endfunction

    function result_t message_result(bit [3:0] kind, command_t c, entry_t e);
      result_t r;
      r = '0;
      r.kind = kind;
      r.rid = c.rid;
      r.comm = e.comm;
      r.src = e.src;
      r.tag = e.tag;
      r.msg_id = e.msg_id;
      r.seq = e.seq;
      return r;
    endfunction

    // Post: search the UMQ, else store in the PRQ
    function result_t post(command_t c, output bit lap_event);
      result_t r;
      int bin;
      int index;
      entry_t e;
      bit [21:0] seq;
      r = '0;
      lap_event = 0;
      bin = bin_of(c.comm);
      posts++;
      r.rid = c.rid;
      r.comm = c.comm;
      r.src = c.src;
      r.tag = c.tag;
      if (overflow[bin]) begin
        r.kind = POST_FULL;
        drops++;
        return r;
      end
      index = find_message(c);
      if (index >= 0) begin
        r = message_result(POST_MATCHED, c, list[UMQ][bin][index]);
        remove(UMQ, bin, index);
        match_total++;
        return r;
      end
      e = '0;
      e.comm = c.comm;
      e.src = c.src;
      e.src_any = c.src_any;
      e.tag = c.tag;
      e.tag_ign = c.tag_ign;
      if (store(PRQ, bin, e, seq, lap_event)) begin
        r.kind = POST_POSTED;
        r.seq = seq;
      end else begin
        r.kind = POST_FULL;
        drops++;
      end
      return r;
    endfunction

    // Probe: search the UMQ without removal
    function result_t probe(command_t c);
      result_t r;
      int index;
      index = find_message(c);
      if (index >= 0) return message_result(PROBE_FOUND, c, list[UMQ][bin_of(c.comm)][index]);
      r = '0;
      r.kind = PROBE_EMPTY;
      r.rid = c.rid;
      r.comm = c.comm;
      return r;
    endfunction

    // Matched probe that got no handle
    function result_t mprobe_no_handle(command_t c);
      result_t r;
      r = '0;
      r.kind = MPROBE_NO_HANDLE;
      r.rid = c.rid;
      r.comm = c.comm;
      return r;
    endfunction

    // Matched probe with a reserved handle; the engine chooses the handle
    function result_t mprobe(command_t c, bit [5:0] handle);
      result_t r;
      int bin;
      int index;
      bin = bin_of(c.comm);
      index = find_message(c);
      if (index < 0) begin
        r = '0;
        r.kind = PROBE_EMPTY;
        r.rid = c.rid;
        r.comm = c.comm;
        return r;
      end
      r = message_result(MPROBE_FOUND, c, list[UMQ][bin][index]);
      r.handle = handle;
      handle_used[handle] = 1;
      handle_msg[handle] = r.msg_id;
      remove(UMQ, bin, index);
      match_total++;
      return r;
    endfunction

    // Matched receive: free a handle in use
    function result_t mrecv(command_t c);
      result_t r;
      bit [5:0] handle;
      r = '0;
      r.rid = c.rid;
      handle = c.arg[5:0];
      if (c.arg > 63 || !handle_used[handle]) begin
        r.kind = MRECV_BAD_HANDLE;
        return r;
      end
      r.kind = MRECV_DONE;
      r.msg_id = handle_msg[handle];
      r.handle = handle;
      handle_used[handle] = 0;
      return r;
    endfunction

    // Cancel: remove the receive with this communicator and number
    function result_t cancel(command_t c);
      result_t r;
      int bin;
      bin = bin_of(c.comm);
      r = '0;
      r.rid = c.rid;
      foreach (list[PRQ][bin][i]) begin
        if (list[PRQ][bin][i].comm == c.comm && list[PRQ][bin][i].seq == c.arg[21:0]) begin
          r.kind = CANCEL_DONE;
          r.comm = list[PRQ][bin][i].comm;
          r.src = list[PRQ][bin][i].src;
          r.tag = list[PRQ][bin][i].tag;
          r.seq = list[PRQ][bin][i].seq;
          remove(PRQ, bin, i);
          return r;
        end
      end
      r.kind = CANCEL_NOT_FOUND;
      r.comm = c.comm;
      r.seq = c.arg[21:0];
      return r;
    endfunction

    function bit [31:0] overflow_bits();
      bit [31:0] value;
      for (int b = 0; b < BINS; b++) value[b] = overflow[b];
      return value;
    endfunction

    // Register value in the model's own order
    function bit [31:0] read_register(bit [7:0] address);
      int l;
      int b;
      l = int'(bin_select[5]);
      b = int'(bin_select[4:0]);
      case (address)
        REG_ID: return ID_VALUE;
        REG_STATUS: return {17'd0, 7'(handles_in_use()), 7'd0, lap};
        REG_HEADERS: return headers;
        REG_POSTS: return posts;
        REG_MATCHES: return match_total;
        REG_DROPS: return drops;
        REG_BIN_SELECT: return {26'd0, bin_select};
        REG_BIN_COUNT: return {20'd0, 4'(rows_bound(l, b)), 1'b0, 7'(live(l, b))};
        REG_BIN_SEQ: return {10'd0, counter[l][b]};
        REG_OVERFLOW: return overflow_bits();
        default: return scratch;
      endcase
    endfunction

    // Register write in the model's own order; returns the new value
    function bit [31:0] write_register(bit [7:0] address, bit [31:0] data);
      int l;
      int b;
      l = int'(bin_select[5]);
      b = int'(bin_select[4:0]);
      case (address)
        REG_STATUS: if (data[0]) lap = 0;
        REG_HEADERS: headers = data;
        REG_POSTS: posts = data;
        REG_MATCHES: match_total = data;
        REG_DROPS: drops = data;
        REG_BIN_SELECT: bin_select = data[5:0];
        REG_BIN_SEQ: counter[l][b] = data[21:0];
        REG_OVERFLOW: begin
          for (int i = 0; i < BINS; i++) begin
            if (data[i]) overflow[i] = 0;
          end
        end
        REG_SCRATCH: scratch = data;
        default: ;
      endcase
      return read_register(address);
    endfunction
  endclass

  // Records kept by the scoreboard
  class header_record;
    header_t h;
    int bin;
    longint accepted;
    longint finished;
    bit done;
    bit [3:0] kind;
    bit lap_event;
    result_t seen;
  endclass

  class command_record;
    command_t c;
    int bin;
    longint accepted;
    longint finished;
    bit done;
    result_t expected;
    result_t seen;
    bit [5:0] select;
    int order[BINS];
    bit [31:0] affects;
    int handle_delta;
    int handles_low;
    int handles_high;
    bit lap_event;
    bit checked;
  endclass

  // Bin state after each decision of that bin
  typedef struct packed {
    bit is_command;
    longint accepted;
    longint finished;
    longint processed;
    int prq_live;
    int umq_live;
    int prq_rows;
    int umq_rows;
    bit overflow;
    bit [21:0] prq_counter;
    bit [21:0] umq_counter;
  } snapshot_t;

  // Scoreboard: learns each bin's decision order from the results
  class tme_scoreboard;
    tme_model model;
    header_record headers[$];
    command_record commands[$];
    int header_queue[BINS][$];
    int command_queue[BINS][$];
    int bin_commands[BINS];
    int rid_owner[256];
    snapshot_t history[BINS][$];
    int pending_config[$];
    int pending_writes[BINS];
    int mprobes_outstanding;
    int reported_handles[$];
    int done_prefix;
    int errors;
    int error_limit;
    bit check_latency;
    int worst_excess;
    string worst_text;
    int max_latency;
    int bin_matches[BINS];
    longint match_count;
    longint match_cycles[$];
    int kind_count[16];
    int rows_notes;
    longint now;
    bit reserved_receive_allowed;

    function new();
      model = new();
      errors = 0;
      error_limit = 10;
      check_latency = 1;
      worst_excess = 0;
      worst_text = "";
      max_latency = 0;
      match_count = 0;
      rows_notes = 0;
      now = 0;
      reserved_receive_allowed = 0;
      for (int k = 0; k < 16; k++) kind_count[k] = 0;
      reset();
    endfunction

    // Reset of the engine: everything in flight is gone
    function void reset();
      model.reset();
      headers.delete();
      commands.delete();
      pending_config.delete();
      reported_handles.delete();
      for (int b = 0; b < BINS; b++) begin
        header_queue[b].delete();
        command_queue[b].delete();
        bin_commands[b] = 0;
        pending_writes[b] = 0;
        history[b].delete();
        push_snapshot(b, 1, 0, 0);
      end
      for (int i = 0; i < 256; i++) rid_owner[i] = -1;
      for (int b = 0; b < BINS; b++) bin_matches[b] = 0;
      match_cycles.delete();
      match_count = 0;
      mprobes_outstanding = 0;
      done_prefix = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH ERROR cycle %0d: %s", now, text);
    endfunction

    function void bench_rule(string text);
      errors++;
      $display("BENCH ERROR cycle %0d: stimulus broke a bench rule: %s", now, text);
    endfunction

    function int outstanding();
      int n;
      n = 0;
      for (int b = 0; b < BINS; b++) n += header_queue[b].size();
      for (int i = done_prefix; i < commands.size(); i++) n += int'(!commands[i].done);
      return n + pending_config.size();
    endfunction

    function int headers_outstanding(int bin);
      return header_queue[bin].size();
    endfunction

    function bit rid_busy(bit [7:0] rid);
      return rid_owner[rid] >= 0;
    endfunction

    function void push_snapshot(int bin, bit is_command, longint accepted, longint finished);
      snapshot_t s;
      s.is_command = is_command;
      s.accepted = accepted;
      s.finished = finished;
      s.processed = now;
      s.prq_live = model.live(PRQ, bin);
      s.umq_live = model.live(UMQ, bin);
      s.prq_rows = model.rows_bound(PRQ, bin);
      s.umq_rows = model.rows_bound(UMQ, bin);
      s.overflow = model.overflow[bin];
      s.prq_counter = model.counter[PRQ][bin];
      s.umq_counter = model.counter[UMQ][bin];
      history[bin].push_back(s);
    endfunction

    // Header accepted by the engine
    function void header_accepted(longint cycle, header_t h);
      header_record rec;
      now = cycle;
      rec = new();
      rec.h = h;
      rec.bin = bin_of(h.comm);
      rec.accepted = cycle;
      rec.done = 0;
      if (pending_writes[rec.bin] > 0) bench_rule($sformatf("header of bin %0d during a write to that bin's state", rec.bin));
      header_queue[rec.bin].push_back(headers.size());
      headers.push_back(rec);
    endfunction

    // Command accepted by the engine
    function void command_accepted(longint cycle, command_t c);
      command_record rec;
      int id;
      bit [7:0] address;
      now = cycle;
      id = commands.size();
      rec = new();
      rec.c = c;
      rec.accepted = cycle;
      rec.done = 0;
      rec.checked = 0;
      rec.bin = -1;
      rec.affects = 0;
      rec.handle_delta = 0;
      rec.lap_event = 0;
      rec.expected = '0;
      rec.expected.rid = c.rid;
      if (rid_owner[c.rid] >= 0) bench_rule($sformatf("rid %0d reused while outstanding", c.rid));
      rid_owner[c.rid] = id;
      address = c.tag[7:0];

      // bin operations keep their order per bin
      if (is_bin_op(c.op)) begin
        rec.bin = bin_of(c.comm);
        command_queue[rec.bin].push_back(id);
        bin_commands[rec.bin]++;
        if (c.op == OP_MPROBE) begin
          rec.handles_low = model.handles_in_use();
          rec.handles_high = rec.handles_low + mprobes_outstanding;
          mprobes_outstanding++;
        end
      end

      // matched receive decided from the handles reported so far
      if (c.op == OP_MRECV) begin
        if (c.arg <= 63 && !model.handle_used[c.arg[5:0]] && mprobes_outstanding > 0 && !reserved_receive_allowed) begin
          bench_rule($sformatf("matched receive of free handle %0d while a matched probe is in flight", c.arg));
        end
        rec.expected = model.mrecv(c);
        if (rec.expected.kind == MRECV_DONE) begin
          rec.handle_delta = -1;
          foreach (reported_handles[i]) begin
            if (reported_handles[i] == int'(c.arg)) begin
              reported_handles.delete(i);
              break;
            end
          end
        end
      end

      // configuration: position against every bin, and bin state writes
      if (c.op == OP_CONFIG_READ || c.op == OP_CONFIG_WRITE) begin
        rec.select = model.bin_select;
        for (int b = 0; b < BINS; b++) rec.order[b] = bin_commands[b];
        if (!register_exists(address)) begin
          rec.expected.kind = CMD_ERROR;
        end else begin
          rec.expected.kind = CONFIG_DONE;
        end
        if (c.op == OP_CONFIG_WRITE && register_exists(address)) begin
          if (address == REG_ID || address == REG_BIN_COUNT) bench_rule("write to a read-only register");
          if (address == REG_BIN_SEQ) rec.affects[model.bin_select[4:0]] = 1;
          if (address == REG_OVERFLOW) rec.affects = c.arg;
          for (int b = 0; b < BINS; b++) begin
            if (rec.affects[b]) begin
              if (header_queue[b].size() > 0) bench_rule($sformatf("write to bin %0d state with its headers in flight", b));
              command_queue[b].push_back(id);
              bin_commands[b]++;
              pending_writes[b]++;
            end
          end
          if (address == REG_BIN_SELECT) model.bin_select = c.arg[5:0];
          if (address == REG_SCRATCH) model.scratch = c.arg;
        end
      end
      if (c.op == OP_RESERVED) rec.expected.kind = CMD_ERROR;
      commands.push_back(rec);
    endfunction

    // Bin state write of a configuration command, at its place in the bin
    function void apply_write(int id, int bin);
      command_record rec;
      rec = commands[id];
      if (rec.c.tag[7:0] == REG_BIN_SEQ) model.counter[int'(rec.select[5])][bin] = rec.c.arg[21:0];
      if (rec.c.tag[7:0] == REG_OVERFLOW) model.overflow[bin] = 0;
      push_snapshot(bin, 1, rec.accepted, rec.finished);
    endfunction

    function bit is_write_marker(int id);
      return commands[id].c.op == OP_CONFIG_WRITE;
    endfunction

    // Apply bin state writes that lead the bin's command queue, accepted before a given cycle
    // and after every header of the bin still in flight
    function void apply_leading_writes(int bin, longint cutoff);
      int id;
      while (command_queue[bin].size() > 0 && is_write_marker(command_queue[bin][0])) begin
        id = command_queue[bin][0];
        if (commands[id].accepted >= cutoff) break;
        if (header_queue[bin].size() > 0 && headers[header_queue[bin][0]].accepted <= commands[id].accepted) break;
        apply_write(id, bin);
        void'(command_queue[bin].pop_front());
      end
    endfunction

    function void compare(string what, result_t expected, result_t seen);
      if (expected != seen) begin
        fail($sformatf("%s\n    expected %s\n    seen     %s", what, result_text(expected), result_text(seen)));
      end
    endfunction

    // Bin contents before a decision, printed with a mismatch
    function void show_bin(int l, int bin, bit [21:0] counter, entry_t entries[$]);
      $display("    %s bin %0d before the decision: counter %h, %0d entries, oldest first:", l == PRQ ? "PRQ" : "UMQ", bin,
               counter, entries.size());
      foreach (entries[i]) begin
        entry_t e;
        e = entries[i];
        $display("      seq %h comm %h src %h any %b tag %h ign %h msg_id %h", e.seq, e.comm, e.src, e.src_any, e.tag, e.tag_ign, e.msg_id);
      end
    endfunction

    // Result offered by the engine and taken
    function void result_seen(longint cycle, result_t r);
      int bin;
      int id;
      now = cycle;
      kind_count[r.kind]++;
      if (is_header_kind(r.kind)) begin
        bin = bin_of(r.comm);
        if (header_queue[bin].size() == 0) begin
          fail($sformatf("header result with no header of bin %0d in flight: %s", bin, result_text(r)));
          return;
        end
        id = header_queue[bin].pop_front();
        header_decided(id, r);
      end else if (is_binless_kind(r.kind)) begin
        id = rid_owner[r.rid];
        if (id < 0) begin
          fail($sformatf("result for no command in flight: %s", result_text(r)));
          return;
        end
        if (commands[id].bin >= 0) begin
          fail($sformatf("result kind of no bin for a bin command (op %0d): %s", commands[id].c.op, result_text(r)));
          return;
        end
        binless_finished(id, r);
      end else begin
        bin = bin_of(r.comm);
        id = rid_owner[r.rid];
        if (id < 0) begin
          fail($sformatf("result for no command in flight: %s", result_text(r)));
          return;
        end
        if (commands[id].bin != bin) begin
          fail($sformatf("result of bin %0d for a command of bin %0d (op %0d comm %h): %s",
                         bin, commands[id].bin, commands[id].c.op, commands[id].c.comm, result_text(r)));
          return;
        end
        command_decided(id, r);
      end
      advance();
    endfunction

    // Bound of occupied PRQ rows over a header's time in the engine
    function int rows_during(int bin, longint accepted);
      int rows;
      int i;
      rows = 1;
      i = history[bin].size() - 1;
      while (i >= 0) begin
        if (history[bin][i].prq_rows > rows) rows = history[bin][i].prq_rows;
        if (history[bin][i].processed < accepted) break;
        i--;
      end
      return rows;
    endfunction

    function void header_decided(int id, result_t r);
      header_record rec;
      result_t expected;
      int bin;
      int rows;
      int latency;
      int excess;
      bit lap_event;
      entry_t entries[$];
      bit [21:0] counter;
      rec = headers[id];
      bin = rec.bin;

      // bin state writes accepted before this header come first
      foreach (command_queue[bin][i]) begin
        int cid;
        cid = command_queue[bin][i];
        if (is_write_marker(cid) && commands[cid].accepted < rec.accepted) begin
          if (i > 0) fail($sformatf("header msg_id %h of bin %0d decided before an earlier command that preceded a configuration write", rec.h.msg_id, bin));
        end
      end
      apply_leading_writes(bin, rec.accepted);

      // latency against the occupied rows of its PRQ bin, the largest bound while it was in flight
      rows = rows_during(bin, rec.accepted);
      latency = int'(now - rec.accepted);
      excess = latency - (7 + rows - 1);
      if (latency > max_latency) max_latency = latency;
      if (check_latency && (worst_text == "" || excess > worst_excess)) begin
        worst_excess = excess;
        worst_text = $sformatf("header msg_id %h bin %0d accepted at %0d, result at %0d, rows %0d", rec.h.msg_id, bin, rec.accepted, now, rows);
      end

      entries = model.list[PRQ][bin];
      counter = model.counter[PRQ][bin];
      if (!model.ages_in_order(PRQ, bin)) bench_rule($sformatf("PRQ bin %0d: a counter write put the age order out of the given order", bin));
      expected = model.header(rec.h, lap_event);
      compare($sformatf("header msg_id %h bin %0d accepted at cycle %0d", rec.h.msg_id, bin, rec.accepted), expected, r);
      if (expected != r && errors <= error_limit) show_bin(PRQ, bin, counter, entries);
      rec.done = 1;
      rec.finished = now;
      rec.kind = expected.kind;
      rec.lap_event = lap_event;
      rec.seen = r;
      if (expected.kind == HDR_MATCHED) begin
        bin_matches[bin]++;
        count_match();
      end
      push_snapshot(bin, 0, rec.accepted, rec.finished);
    endfunction

    function void count_match();
      match_count++;
      match_cycles.push_back(now);
    endfunction

    function void command_decided(int id, result_t r);
      command_record rec;
      result_t expected;
      int bin;
      bit lap_event;
      int searched;
      entry_t entries[$];
      bit [21:0] counter;
      rec = commands[id];
      bin = rec.bin;
      searched = rec.c.op == OP_CANCEL ? PRQ : UMQ;
      entries = model.list[searched][bin];
      counter = model.counter[searched][bin];
      if (!model.ages_in_order(searched, bin)) bench_rule($sformatf("%s bin %0d: a counter write put the age order out of the given order", searched == PRQ ? "PRQ" : "UMQ", bin));

      // a command accepted with or after a header is decided after it
      if (header_queue[bin].size() > 0 && headers[header_queue[bin][0]].accepted <= rec.accepted) begin
        fail($sformatf("command rid %0d (op %0d, accepted %0d) of bin %0d decided before header msg_id %h accepted at %0d",
                       rec.c.rid, rec.c.op, rec.accepted, bin, headers[header_queue[bin][0]].h.msg_id,
                       headers[header_queue[bin][0]].accepted));
      end
      apply_leading_writes(bin, rec.accepted);
      if (command_queue[bin].size() == 0 || command_queue[bin][0] != id) begin
        fail($sformatf("results of bin %0d out of command order: rid %0d (op %0d) came before rid %0d",
                       bin, rec.c.rid, rec.c.op,
                       command_queue[bin].size() > 0 ? commands[command_queue[bin][0]].c.rid : -1));
        foreach (command_queue[bin][i]) begin
          if (command_queue[bin][i] == id) begin
            command_queue[bin].delete(i);
            break;
          end
        end
      end else begin
        void'(command_queue[bin].pop_front());
      end

      case (rec.c.op)
        OP_POST: begin
          expected = model.post(rec.c, lap_event);
          rec.lap_event = lap_event;
          if (expected.kind == POST_MATCHED) begin
            bin_matches[bin]++;
            count_match();
          end
        end
        OP_PROBE: expected = model.probe(rec.c);
        OP_MPROBE: begin
          mprobes_outstanding--;
          if (r.kind == MPROBE_NO_HANDLE) begin
            if (rec.handles_high < HANDLES) begin
              fail($sformatf("matched probe rid %0d got no handle with at most %0d handles in use", rec.c.rid, rec.handles_high));
            end
            expected = model.mprobe_no_handle(rec.c);
          end else begin
            if (rec.handles_low >= HANDLES) fail($sformatf("matched probe rid %0d issued with all handles in use did not give MPROBE_NO_HANDLE", rec.c.rid));
            if (r.kind == MPROBE_FOUND && model.handle_used[r.handle]) begin
              fail($sformatf("matched probe rid %0d was given handle %0d, which is in use", rec.c.rid, r.handle));
            end
            expected = model.mprobe(rec.c, r.handle);
            if (expected.kind == MPROBE_FOUND) begin
              rec.handle_delta = 1;
              reported_handles.push_back(int'(r.handle));
              count_match();
              bin_matches[bin]++;
            end
          end
        end
        default: expected = model.cancel(rec.c);
      endcase
      compare($sformatf("command rid %0d op %0d bin %0d accepted at cycle %0d", rec.c.rid, rec.c.op, bin, rec.accepted), expected, r);
      if (expected != r && errors <= error_limit) show_bin(searched, bin, counter, entries);
      rec.expected = expected;
      rec.seen = r;
      rec.done = 1;
      rec.finished = now;
      rid_owner[rec.c.rid] = -1;
      push_snapshot(bin, 1, rec.accepted, rec.finished);
    endfunction

    function void binless_finished(int id, result_t r);
      command_record rec;
      result_t masked;
      rec = commands[id];
      rec.seen = r;
      rec.done = 1;
      rec.finished = now;
      rid_owner[rec.c.rid] = -1;
      if (rec.c.op == OP_CONFIG_WRITE) begin
        for (int b = 0; b < BINS; b++) begin
          if (rec.affects[b]) pending_writes[b]--;
        end
      end
      if (rec.expected.kind == CONFIG_DONE) begin
        masked = r;
        masked.tag = 0;
        compare($sformatf("configuration rid %0d op %0d address %h accepted at cycle %0d", rec.c.rid, rec.c.op, rec.c.tag[7:0], rec.accepted),
                rec.expected, masked);
        pending_config.push_back(id);
      end else begin
        compare($sformatf("command rid %0d op %0d accepted at cycle %0d", rec.c.rid, rec.c.op, rec.accepted), rec.expected, r);
        rec.checked = 1;
      end
    endfunction

    // Oldest acceptance among headers still in flight
    function longint oldest_header();
      longint oldest;
      oldest = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int b = 0; b < BINS; b++) begin
        if (header_queue[b].size() > 0 && headers[header_queue[b][0]].accepted < oldest) begin
          oldest = headers[header_queue[b][0]].accepted;
        end
      end
      return oldest;
    endfunction

    // Resolve configuration results whose inputs are all known
    function void advance();
      int keep[$];
      while (done_prefix < commands.size() && commands[done_prefix].done) done_prefix++;
      foreach (pending_config[i]) begin
        int id;
        id = pending_config[i];
        if (done_prefix >= id && oldest_header() >= commands[id].finished) begin
          for (int b = 0; b < BINS; b++) apply_leading_writes(b, commands[id].finished);
          check_config(id);
        end else begin
          keep.push_back(id);
        end
      end
      pending_config = keep;
    endfunction

    // Last write to a register before command k, or -1
    function int last_write(int k, bit [7:0] address, bit clear_bit_only);
      for (int j = k - 1; j >= 0; j--) begin
        if (commands[j].c.op == OP_CONFIG_WRITE && commands[j].c.tag[7:0] == address) begin
          if (!clear_bit_only || commands[j].c.arg[0]) return j;
        end
      end
      return -1;
    endfunction

    function bit header_counts(bit [7:0] address, header_record h);
      case (address)
        REG_HEADERS: return 1;
        REG_MATCHES: return h.kind == HDR_MATCHED;
        REG_DROPS: return h.kind == HDR_DROPPED;
        REG_STATUS: return h.lap_event;
        default: return 0;
      endcase
    endfunction

    function bit command_counts(bit [7:0] address, command_record c);
      if (!c.done || !is_bin_op(c.c.op)) return 0;
      case (address)
        REG_POSTS: return c.c.op == OP_POST;
        REG_MATCHES: return c.expected.kind == POST_MATCHED || c.expected.kind == MPROBE_FOUND;
        REG_DROPS: return c.expected.kind == POST_FULL;
        REG_STATUS: return c.lap_event;
        default: return 0;
      endcase
    endfunction

    // Events between the write w and the access k: exact for commands, bounded for headers
    function void event_range(int k, int w, bit [7:0] address, output longint low, output longint high);
      longint write_accepted;
      longint write_finished;
      longint accepted;
      longint finished;
      write_accepted = -1;
      write_finished = -1;
      if (w >= 0) begin
        write_accepted = commands[w].accepted;
        write_finished = commands[w].finished;
      end
      accepted = commands[k].accepted;
      finished = commands[k].finished;
      low = 0;
      high = 0;
      for (int j = w + 1; j < k; j++) begin
        if (command_counts(address, commands[j])) begin
          low++;
          high++;
        end
      end
      foreach (headers[i]) begin
        if (headers[i].done && header_counts(address, headers[i])) begin
          if (headers[i].finished <= accepted && headers[i].accepted >= write_finished) low++;
          if (headers[i].accepted < finished && headers[i].finished > write_accepted) high++;
        end
      end
    endfunction

    // Positions in a bin's decision order where configuration k can sit
    function void positions(int k, int bin, output int first, output int last);
      int commands_before;
      int seen_commands;
      longint accepted;
      longint finished;
      commands_before = commands[k].order[bin];
      accepted = commands[k].accepted;
      finished = commands[k].finished;
      first = 0;
      last = history[bin].size() - 1;
      seen_commands = 0;
      for (int p = 1; p < history[bin].size(); p++) begin
        if (history[bin][p].is_command) begin
          seen_commands++;
          if (seen_commands <= commands_before) first = p;
          if (seen_commands == commands_before + 1 && p - 1 < last) last = p - 1;
        end else begin
          if (history[bin][p].finished <= accepted && p > first) first = p;
          if (history[bin][p].accepted >= finished && p - 1 < last) last = p - 1;
        end
      end
      if (first > last) begin
        fail($sformatf("configuration rid %0d: no order of bin %0d's decisions fits it (positions %0d..%0d)", commands[k].c.rid, bin, first, last));
        last = first;
      end
    endfunction

    function void config_mismatch(int k, string text);
      command_record rec;
      rec = commands[k];
      fail($sformatf("configuration rid %0d op %0d address %h data %h accepted at %0d: %s",
                     rec.c.rid, rec.c.op, rec.c.tag[7:0], rec.c.arg, rec.accepted, text));
    endfunction

    function void check_counter(int k, bit [7:0] address, bit [31:0] value);
      int w;
      longint low;
      longint high;
      bit [31:0] base;
      bit [31:0] delta;
      w = last_write(k, address, 0);
      base = w >= 0 ? commands[w].c.arg : 32'd0;
      event_range(k, w, address, low, high);
      delta = value - base;
      if (longint'(delta) < low || longint'(delta) > high) begin
        config_mismatch(k, $sformatf("read %0d, expected %0d + %0d..%0d", value, base, low, high));
      end
    endfunction

    function int handles_before(int k);
      int n;
      n = 0;
      for (int j = 0; j < k; j++) n += commands[j].handle_delta;
      return n;
    endfunction

    function void check_status(int k, bit [31:0] value);
      int w;
      longint low;
      longint high;
      int handles;
      bit write_clears;
      command_record rec;
      rec = commands[k];
      handles = handles_before(k);
      write_clears = rec.c.op == OP_CONFIG_WRITE && rec.c.arg[0];
      if (value[14:8] != 7'(handles)) config_mismatch(k, $sformatf("handles in use %0d, expected %0d", value[14:8], handles));
      if (write_clears) begin
        if (value[0]) config_mismatch(k, "lap still set after a write of one");
        return;
      end
      w = last_write(k, REG_STATUS, 1);
      event_range(k, w, REG_STATUS, low, high);
      if (value[0] && high == 0) config_mismatch(k, "lap set with no refused store");
      if (!value[0] && low > 0) config_mismatch(k, "lap clear after a refused store");
    endfunction

    function void check_bin_register(int k, bit [7:0] address, bit [31:0] value);
      command_record rec;
      int l;
      int bin;
      int first;
      int last;
      bit fits;
      int live_value;
      int rows_value;
      rec = commands[k];
      l = int'(rec.select[5]);
      bin = int'(rec.select[4:0]);
      positions(k, bin, first, last);
      fits = 0;
      live_value = int'(value[6:0]);
      rows_value = int'(value[11:8]);
      for (int p = first; p <= last; p++) begin
        snapshot_t s;
        int live;
        int rows;
        s = history[bin][p];
        live = l == PRQ ? s.prq_live : s.umq_live;
        rows = l == PRQ ? s.prq_rows : s.umq_rows;
        if (address == REG_BIN_SEQ) begin
          if (value[21:0] == (l == PRQ ? s.prq_counter : s.umq_counter)) fits = 1;
        end else if (live_value == live) begin
          if (rows_value * ROW_ENTRIES >= live && rows_value <= live && rows_value <= 8) begin
            fits = 1;
            if (rows_value > rows && live > 0) begin
              rows_notes++;
              $display("NOTE cycle %0d: bin %0d list %0d has %0d occupied rows for %0d entries, more than the bench's bound %0d; bound raised", now, bin, l, rows_value, live, rows);
              if (model.peak[l][bin] < (rows_value - 1) * ROW_ENTRIES + 1) model.peak[l][bin] = (rows_value - 1) * ROW_ENTRIES + 1;
            end
          end
        end
      end
      if (!fits) begin
        string text;
        text = $sformatf("bin %0d list %0d read %h; possible:", bin, l, value);
        for (int p = first; p <= last; p++) begin
          text = {text, $sformatf(" live %0d rows<=%0d seq %h;", l == PRQ ? history[bin][p].prq_live : history[bin][p].umq_live,
                                  l == PRQ ? history[bin][p].prq_rows : history[bin][p].umq_rows,
                                  l == PRQ ? history[bin][p].prq_counter : history[bin][p].umq_counter)};
        end
        config_mismatch(k, text);
      end
    endfunction

    function void check_overflow(int k, bit [31:0] value);
      command_record rec;
      int first;
      int last;
      bit can_be_zero;
      bit can_be_one;
      rec = commands[k];
      for (int b = 0; b < BINS; b++) begin
        if (rec.c.op == OP_CONFIG_WRITE && rec.c.arg[b]) begin
          if (value[b]) config_mismatch(k, $sformatf("overflow bit %0d still set after a write of one", b));
          continue;
        end
        positions(k, b, first, last);
        can_be_zero = 0;
        can_be_one = 0;
        for (int p = first; p <= last; p++) begin
          if (history[b][p].overflow) can_be_one = 1;
          else can_be_zero = 1;
        end
        if (value[b] && !can_be_one) config_mismatch(k, $sformatf("overflow bit %0d set, expected clear", b));
        if (!value[b] && !can_be_zero) config_mismatch(k, $sformatf("overflow bit %0d clear, expected set", b));
      end
    endfunction

    // Configuration result against the possible register values
    function void check_config(int k);
      command_record rec;
      bit [7:0] address;
      bit [31:0] value;
      bit [31:0] data;
      bit write;
      int w;
      rec = commands[k];
      rec.checked = 1;
      address = rec.c.tag[7:0];
      value = rec.seen.tag;
      data = rec.c.arg;
      write = rec.c.op == OP_CONFIG_WRITE;
      case (address)
        REG_ID: if (value != ID_VALUE) config_mismatch(k, $sformatf("ID %h", value));
        REG_STATUS: check_status(k, value);
        REG_HEADERS, REG_POSTS, REG_MATCHES, REG_DROPS: begin
          if (write) begin
            if (value != data) config_mismatch(k, $sformatf("returned %h after the write", value));
          end else begin
            check_counter(k, address, value);
          end
        end
        REG_BIN_SELECT: begin
          if (write && value[5:0] != data[5:0]) config_mismatch(k, $sformatf("returned %h after the write", value));
          if (!write && value[5:0] != rec.select) config_mismatch(k, $sformatf("read %h, expected %h", value, rec.select));
        end
        REG_BIN_COUNT: check_bin_register(k, address, {20'd0, value[11:8], 1'b0, value[6:0]});
        REG_BIN_SEQ: begin
          if (write) begin
            if (value[21:0] != data[21:0]) config_mismatch(k, $sformatf("returned %h after the write", value));
          end else begin
            check_bin_register(k, address, value);
          end
        end
        REG_OVERFLOW: check_overflow(k, value);
        default: begin
          w = last_write(k, REG_SCRATCH, 0);
          if (write && value != data) config_mismatch(k, $sformatf("returned %h after the write", value));
          if (!write && value != (w >= 0 ? commands[w].c.arg : 32'd0)) config_mismatch(k, $sformatf("read %h", value));
        end
      endcase
    endfunction

    // Final check: nothing left in flight
    function void finish_check();
      if (outstanding() != 0) begin
        fail($sformatf("%0d operations without a result at the end", outstanding()));
        for (int b = 0; b < BINS; b++) begin
          foreach (header_queue[b][i]) $display("    header msg_id %h bin %0d accepted at %0d", headers[header_queue[b][i]].h.msg_id, b, headers[header_queue[b][i]].accepted);
        end
        for (int i = done_prefix; i < commands.size(); i++) begin
          if (!commands[i].done) $display("    command rid %0d op %0d accepted at %0d", commands[i].c.rid, commands[i].c.op, commands[i].accepted);
        end
      end
    endfunction
  endclass

endpackage
