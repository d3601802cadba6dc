// Tag-matching engine testbench
`timescale 1ns / 1ps
import tme_model_pkg::*;

typedef struct {
  header_t h;
  longint not_before;
  int serial;
} header_item_t;

typedef struct {
  command_t c;
  longint not_before;
  int serial;
} command_item_t;

// Stimulus, expectations and tests
class tme_bench;
  tme_scoreboard sb;
  tme_random rng;
  event tick_event;
  longint cycle;

  // Random starts of the move_traffic test after its fixed cases
  localparam int MOVE_TRAFFIC_STARTS = 16;

  // Operations waiting for the ports
  header_item_t header_fifo[$];
  command_item_t command_fifo[$];
  bit header_offered;
  bit command_offered;
  int header_ids[int];
  int command_ids[int];
  int next_serial;
  bit [27:0] next_msg_id;

  // Port behaviour
  bit traffic_on;
  int header_gap_percent;
  int command_gap_percent;
  int result_stall_percent;
  int result_long_stall_percent;
  int result_burst_percent;
  bit result_force_stall;
  bit trace_cases;

  // BIN_SELECT once every queued command is taken
  bit [5:0] queued_select;

  // Reset requests, served by the module
  bit reset_request;
  int reset_low_cycles;
  bit reset_first_access;
  int reset_first_bin;

  // hdr_ready as seen in the last cycle, and the longest run of it low in a window
  bit hdr_ready_now;
  int ready_low_run;
  int ready_low_worst;

  // Race coverage: acceptance gap of header minus post, -8..8, by decision order
  int race_header_first[17];
  int race_post_first[17];

  // Cycles with a header or command offered
  longint header_valid_cycles;
  longint command_valid_cycles;

  // Longest run of cycles with a command offered and not taken
  int command_wait_run;
  int command_wait_worst;

  // Longest run of cycles with a header offered and not taken
  int header_wait_run;
  int header_wait_worst;

  function new(int seed, string name);
    sb = new();
    cycle = 0;
    header_offered = 0;
    command_offered = 0;
    queued_select = 0;
    reset_low_cycles = 0;
    reset_first_access = 0;
    reset_first_bin = -1;
    hdr_ready_now = 0;
    ready_low_run = 0;
    ready_low_worst = 0;
    header_valid_cycles = 0;
    command_valid_cycles = 0;
    command_wait_run = 0;
    command_wait_worst = 0;
    header_wait_run = 0;
    header_wait_worst = 0;
    for (int g = 0; g < 17; g++) begin
      race_header_first[g] = 0;
      race_post_first[g] = 0;
    end
    rng = new(64'(seed) * 64'd1000003 + 64'(name.len()));
    next_serial = 0;
    next_msg_id = 28'd1;
    traffic_on = 0;
    header_gap_percent = 0;
    command_gap_percent = 0;
    result_stall_percent = 0;
    result_long_stall_percent = 0;
    result_burst_percent = 0;
    result_force_stall = 0;
    trace_cases = $test$plusargs("trace_cases");
    reset_request = 0;
    traffic_defaults();
  endfunction

  // Forget everything in flight at a reset
  function void clear();
    header_fifo.delete();
    command_fifo.delete();
    header_ids.delete();
    command_ids.delete();
    header_offered = 0;
    command_offered = 0;
    queued_select = 0;
    sb.reset();
  endfunction

  task reset_engine(int low_cycles, bit first_access);
    reset_low_cycles = low_cycles;
    reset_first_access = first_access;
    reset_request = 1;
    while (reset_request) tick();
  endtask

  // Stimulus functions
  task tick(int n = 1);
    repeat (n) @(tick_event);
  endtask

  function header_t header_of(bit [15:0] comm, bit [23:0] src, bit [31:0] tag);
    header_t h;
    h.comm = comm;
    h.src = src;
    h.tag = tag;
    h.msg_id = next_msg_id;
    next_msg_id = next_msg_id + 28'd1;
    if (next_msg_id == 0) next_msg_id = 1;
    return h;
  endfunction

  function command_t command_of(bit [2:0] op, bit [15:0] comm, bit [23:0] src, bit src_any,
                               bit [31:0] tag, bit [31:0] tag_ign, bit [31:0] arg);
    command_t c;
    c.op = op;
    c.rid = 0;
    c.comm = comm;
    c.src = src;
    c.src_any = src_any;
    c.tag = tag;
    c.tag_ign = tag_ign;
    c.arg = arg;
    return c;
  endfunction

  function int send_header(header_t h, int delay = 0);
    header_item_t item;
    item.h = h;
    item.not_before = cycle + 1 + delay;
    item.serial = next_serial++;
    header_fifo.push_back(item);
    return item.serial;
  endfunction

  function int header(bit [15:0] comm, bit [23:0] src, bit [31:0] tag, int delay = 0);
    return send_header(header_of(comm, src, tag), delay);
  endfunction

  function int send_command(command_t c, int delay = 0);
    command_item_t item;
    item.c = c;
    item.not_before = cycle + 1 + delay;
    item.serial = next_serial++;
    command_fifo.push_back(item);
    return item.serial;
  endfunction

  function int post(bit [15:0] comm, bit [23:0] src, bit [31:0] tag, bit src_any = 0, bit [31:0] tag_ign = 0, int delay = 0);
    return send_command(command_of(OP_POST, comm, src, src_any, tag, tag_ign, rng.next()), delay);
  endfunction

  function int probe(bit [15:0] comm, bit [23:0] src, bit [31:0] tag, bit src_any = 0, bit [31:0] tag_ign = 0, int delay = 0);
    return send_command(command_of(OP_PROBE, comm, src, src_any, tag, tag_ign, rng.next()), delay);
  endfunction

  function int mprobe(bit [15:0] comm, bit [23:0] src, bit [31:0] tag, bit src_any = 0, bit [31:0] tag_ign = 0, int delay = 0);
    return send_command(command_of(OP_MPROBE, comm, src, src_any, tag, tag_ign, rng.next()), delay);
  endfunction

  function int mrecv(bit [31:0] handle, int delay = 0);
    return send_command(command_of(OP_MRECV, rng.next(), rng.next(), 1'(rng.next()), rng.next(), rng.next(), handle), delay);
  endfunction

  function int cancel(bit [15:0] comm, bit [21:0] seq, int delay = 0);
    bit [31:0] arg;
    arg = rng.next();
    arg[21:0] = seq;
    return send_command(command_of(OP_CANCEL, comm, rng.next(), 1'(rng.next()), rng.next(), rng.next(), arg), delay);
  endfunction

  function int config_read(bit [7:0] address);
    bit [31:0] tag;
    tag = rng.next();
    tag[7:0] = address;
    return send_command(command_of(OP_CONFIG_READ, rng.next(), rng.next(), 1'(rng.next()), tag, rng.next(), rng.next()));
  endfunction

  function int config_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] tag;
    if (address == REG_BIN_SELECT) queued_select = data[5:0];
    tag = rng.next();
    tag[7:0] = address;
    return send_command(command_of(OP_CONFIG_WRITE, rng.next(), rng.next(), 1'(rng.next()), tag, rng.next(), data));
  endfunction

  function int reserved_command();
    return send_command(command_of(OP_RESERVED, rng.next(), rng.next(), 1'(rng.next()), rng.next(), rng.next(), rng.next()));
  endfunction

  // Wait for one operation's result
  task wait_header(int serial, output result_t r);
    while (!(header_ids.exists(serial) && sb.headers[header_ids[serial]].done)) tick();
    r = sb.headers[header_ids[serial]].seen;
  endtask

  task wait_command(int serial, output result_t r);
    while (!(command_ids.exists(serial) && sb.commands[command_ids[serial]].done)) tick();
    r = sb.commands[command_ids[serial]].seen;
  endtask

  task expect_header(int serial, bit [3:0] kind, string what);
    result_t r;
    wait_header(serial, r);
    if (r.kind != kind) sb.fail($sformatf("%s: expected %s, seen %s", what, kind_name(kind), result_text(r)));
  endtask

  task expect_command(int serial, bit [3:0] kind, string what);
    result_t r;
    wait_command(serial, r);
    if (r.kind != kind) sb.fail($sformatf("%s: expected %s, seen %s", what, kind_name(kind), result_text(r)));
  endtask

  task read_register(bit [7:0] address, output bit [31:0] value);
    result_t r;
    int serial;
    serial = config_read(address);
    wait_command(serial, r);
    value = r.tag;
  endtask

  task write_register(bit [7:0] address, bit [31:0] data);
    result_t r;
    int serial;
    serial = config_write(address, data);
    wait_command(serial, r);
  endtask

  task select_bin(int l, int bin);
    write_register(REG_BIN_SELECT, {26'd0, 1'(l), 5'(bin)});
  endtask

  task wait_idle();
    while (header_fifo.size() > 0 || command_fifo.size() > 0 || header_offered || command_offered || sb.outstanding() > 0) tick();
    tick();
  endtask

  // Communicator of a bin, distinct from other picks with high probability
  function bit [15:0] comm_of_bin(int bin);
    bit [31:0] upper;
    upper = rng.next();
    return comm_in_bin(bin, upper[15:0]);
  endfunction

  // Empty one bin of both lists through cancels and wildcard posts
  task drain_bin(int bin);
    entry_t e;
    wait_idle();
    foreach (sb.model.list[PRQ][bin][i]) begin
      e = sb.model.list[PRQ][bin][i];
      void'(cancel(e.comm, e.seq));
    end
    foreach (sb.model.list[UMQ][bin][i]) begin
      e = sb.model.list[UMQ][bin][i];
      if (sb.model.overflow[bin]) begin
        void'(mprobe(e.comm, 0, 0, 1, 32'hFFFF_FFFF));
        if (sb.model.handles_in_use() + sb.mprobes_outstanding > 48) begin
          wait_idle();
          while (sb.reported_handles.size() > 0) void'(mrecv(sb.reported_handles.pop_front()));
        end
      end else begin
        void'(post(e.comm, 0, 0, 1, 32'hFFFF_FFFF));
      end
    end
    wait_idle();
    while (sb.reported_handles.size() > 0) void'(mrecv(sb.reported_handles.pop_front()));
    wait_idle();
    if (sb.model.live(PRQ, bin) != 0 || sb.model.live(UMQ, bin) != 0) sb.fail($sformatf("bin %0d not empty after draining", bin));
  endtask

  // Free every handle that has been reported
  task release_handles();
    wait_idle();
    while (sb.reported_handles.size() > 0) begin
      void'(mrecv(sb.reported_handles.pop_front()));
    end
    wait_idle();
  endtask

  // Random traffic
  bit [15:0] traffic_comms[$];
  int traffic_sources;
  int traffic_tags;
  int traffic_wildcard_percent;
  int traffic_cap;
  int traffic_header_percent;
  int traffic_command_percent;
  int weight_post;
  int weight_probe;
  int weight_mprobe;
  int weight_mrecv;
  int weight_cancel;
  int weight_config_read;
  int weight_config_write;
  int weight_state_write;
  int weight_reserved;
  bit traffic_stop;
  bit traffic_done;

  function void traffic_defaults();
    traffic_comms.delete();
    traffic_sources = 4;
    traffic_tags = 8;
    traffic_wildcard_percent = 15;
    traffic_cap = 36;
    traffic_header_percent = 60;
    traffic_command_percent = 70;
    weight_post = 40;
    weight_probe = 10;
    weight_mprobe = 10;
    weight_mrecv = 10;
    weight_cancel = 12;
    weight_config_read = 6;
    weight_config_write = 3;
    weight_state_write = 1;
    weight_reserved = 1;
    traffic_stop = 0;
  endfunction

  // Entries of a bin and list, counting what may still be stored
  function int bin_load(int l, int bin);
    int n;
    n = sb.model.live(l, bin) + sb.header_queue[bin].size() + sb.command_queue[bin].size();
    foreach (header_fifo[i]) n += int'(bin_of(header_fifo[i].h.comm) == bin);
    foreach (command_fifo[i]) n += int'(bin_of(command_fifo[i].c.comm) == bin);
    return n;
  endfunction

  // A counter write queued or in flight: the next one would start from a stale counter
  function bit bin_seq_write_pending();
    foreach (command_fifo[i]) begin
      if (command_fifo[i].c.op == OP_CONFIG_WRITE && command_fifo[i].c.tag[7:0] == REG_BIN_SEQ) return 1;
    end
    if (command_offered) return 1;
    for (int j = sb.done_prefix; j < sb.commands.size(); j++) begin
      if (!sb.commands[j].done && sb.commands[j].c.op == OP_CONFIG_WRITE && sb.commands[j].c.tag[7:0] == REG_BIN_SEQ) return 1;
    end
    return 0;
  endfunction

  function bit mprobe_queued();
    foreach (command_fifo[i]) begin
      if (command_fifo[i].c.op == OP_MPROBE) return 1;
    end
    return 0;
  endfunction

  function bit [31:0] tag_mask();
    bit [31:0] mask;
    case (rng.range(0, 3))
      0: mask = 32'hFFFF_FFFF;
      1: mask = 32'h0000_0007;
      2: mask = 32'h0000_0001 << rng.range(0, 2);
      default: mask = rng.next() & 32'h0000_0006;
    endcase
    return mask;
  endfunction

  function void random_command();
    bit [15:0] comm;
    int bin;
    int pick;
    int total;
    bit any;
    bit [31:0] ign;
    bit [23:0] src;
    bit [31:0] tag;
    entry_t e;
    comm = traffic_comms[rng.range(0, traffic_comms.size() - 1)];
    bin = bin_of(comm);
    src = 24'(rng.range(0, traffic_sources - 1));
    tag = 32'(rng.range(0, traffic_tags - 1));
    any = rng.chance(traffic_wildcard_percent);
    ign = rng.chance(traffic_wildcard_percent) ? tag_mask() : 32'd0;
    total = weight_post + weight_probe + weight_mprobe + weight_mrecv + weight_cancel + weight_config_read
            + weight_config_write + weight_state_write + weight_reserved;
    pick = rng.range(0, total - 1);

    // post
    if (pick < weight_post) begin
      if (bin_load(PRQ, bin) < traffic_cap) void'(post(comm, src, tag, any, ign));
      return;
    end
    pick -= weight_post;

    // probe
    if (pick < weight_probe) begin
      void'(probe(comm, src, tag, any, ign));
      return;
    end
    pick -= weight_probe;

    // matched probe, keeping handles below the table size
    if (pick < weight_mprobe) begin
      if (sb.model.handles_in_use() + sb.mprobes_outstanding < 48) void'(mprobe(comm, src, tag, any, ign));
      return;
    end
    pick -= weight_mprobe;

    // matched receive: a reported handle, or a bad one
    if (pick < weight_mrecv) begin
      if (sb.reported_handles.size() > 0 && rng.chance(85)) begin
        void'(mrecv(sb.reported_handles.pop_front()));
      end else if (rng.chance(50)) begin
        void'(mrecv(32'd64 + (rng.next() % 32'hFFFF_FFC0)));
      end else if (sb.mprobes_outstanding == 0 && !mprobe_queued() && !command_offered) begin
        int handle;
        handle = rng.range(0, 63);
        if (!sb.model.handle_used[handle]) void'(mrecv(handle));
      end
      return;
    end
    pick -= weight_mrecv;

    // cancel a live receive, or a number that may be stale
    if (pick < weight_cancel) begin
      if (sb.model.live(PRQ, bin) > 0 && rng.chance(75)) begin
        e = sb.model.list[PRQ][bin][rng.range(0, sb.model.live(PRQ, bin) - 1)];
        void'(cancel(e.comm, e.seq));
      end else begin
        void'(cancel(comm, 22'(rng.range(0, 40)) + sb.model.counter[PRQ][bin] - 22'd20));
      end
      return;
    end
    pick -= weight_cancel;

    // configuration read, sometimes of an address with no register
    if (pick < weight_config_read) begin
      if (rng.chance(8)) void'(config_read(8'(rng.range(11, 255))));
      else void'(config_read(8'(rng.range(0, 10))));
      return;
    end
    pick -= weight_config_read;

    // configuration write of a register without bin state
    if (pick < weight_config_write) begin
      case (rng.range(0, 6))
        0: void'(config_write(REG_SCRATCH, rng.next()));
        1: void'(config_write(REG_BIN_SELECT, {26'd0, 1'(rng.next()), 5'(bin_of(traffic_comms[rng.range(0, traffic_comms.size() - 1)]))}));
        2: void'(config_write(REG_HEADERS, rng.chance(50) ? 32'hFFFF_FFF0 : rng.next()));
        3: void'(config_write(REG_POSTS, rng.next()));
        4: void'(config_write(REG_MATCHES, rng.chance(50) ? 32'hFFFF_FFFE : rng.next()));
        5: void'(config_write(REG_DROPS, rng.next()));
        default: void'(config_write(REG_STATUS, rng.next()));
      endcase
      return;
    end
    pick -= weight_config_write;

    // configuration write of bin state: counter moved ahead, or overflow cleared
    if (pick < weight_state_write) begin
      if (rng.chance(60)) begin
        int l;
        int b;
        if (bin_seq_write_pending()) return;
        l = int'(queued_select[5]);
        b = int'(queued_select[4:0]);
        void'(config_write(REG_BIN_SEQ, {10'd0, sb.model.counter[l][b] + 22'(rng.range(1000, 3000))}));
      end else begin
        void'(config_write(REG_OVERFLOW, sb.model.overflow_bits() | (rng.chance(30) ? (32'd1 << bin) : 32'd0)));
      end
      return;
    end

    // reserved operation
    void'(reserved_command());
  endfunction

  task random_traffic(int operations);
    int made;
    bit [15:0] comm;
    made = 0;
    while (made < operations && !traffic_stop) begin
      tick();
      if (header_fifo.size() < 2 && rng.chance(traffic_header_percent)) begin
        comm = traffic_comms[rng.range(0, traffic_comms.size() - 1)];
        if (bin_load(UMQ, bin_of(comm)) < traffic_cap) begin
          void'(header(comm, 24'(rng.range(0, traffic_sources - 1)), 32'(rng.range(0, traffic_tags - 1))));
          made++;
        end
      end
      if (command_fifo.size() < 2 && rng.chance(traffic_command_percent)) begin
        random_command();
        made++;
      end
    end
  endtask

  // Check every register that a reset clears
  task check_cleared_registers();
    bit [31:0] value;
    wait_idle();
    for (int a = 0; a <= 10; a++) begin
      read_register(8'(a), value);
    end
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < BINS; b += 7) begin
        select_bin(l, b);
        read_register(REG_BIN_SEQ, value);
        read_register(REG_BIN_COUNT, value);
      end
    end
  endtask

  // Workload: pairs of header and post on every bin, each bin at most 16 live entries
  task test_workload();
    typedef struct packed {
      bit [15:0] comm;
      bit [23:0] src;
      bit [31:0] tag;
    } key_t;
    key_t receive_waiting[BINS][$];
    key_t message_waiting[$];
    longint message_time[$];
    int started[BINS];
    bit [15:0] comms[BINS][4];
    int warm;
    int pairs;
    int cap;
    int bin;
    int tries;
    bit [31:0] next_tag;
    key_t key;
    longint first;
    longint last;
    real interval;
    bit [31:0] value;

    warm = 400;
    pairs = 2000;
    cap = 16;
    next_tag = 32'h100;
    for (int b = 0; b < BINS; b++) begin
      started[b] = 0;
      for (int i = 0; i < 4; i++) comms[b][i] = comm_of_bin(b);
    end
    $display("workload: headers and posts offered every cycle over %0d bins, at most %0d live entries a bin", BINS, cap);
    while (sb.match_count < warm + pairs) begin
      tick();

      // headers: mostly for posted receives, else messages that arrive first
      while (header_fifo.size() < 2) begin
        bin = -1;
        if (rng.chance(80)) begin
          for (tries = 0; tries < 8 && bin < 0; tries++) begin
            int b;
            b = rng.range(0, BINS - 1);
            if (receive_waiting[b].size() > 0) bin = b;
          end
        end
        if (bin >= 0) begin
          key = receive_waiting[bin].pop_front();
          void'(header(key.comm, key.src, key.tag));
        end else begin
          for (tries = 0; tries < 8 && bin < 0; tries++) begin
            int b;
            b = rng.range(0, BINS - 1);
            if (started[b] - sb.bin_matches[b] < cap) bin = b;
          end
          if (bin < 0) break;
          key.comm = comms[bin][rng.range(0, 3)];
          key.src = 24'(rng.range(0, 255));
          key.tag = next_tag++;
          started[bin]++;
          void'(header(key.comm, key.src, key.tag));
          message_waiting.push_back(key);
          message_time.push_back(cycle + rng.range(0, 10));
        end
      end

      // posts: late receives for waiting messages first, else new receives
      while (command_fifo.size() < 2) begin
        if (message_waiting.size() > 0 && message_time[0] <= cycle) begin
          key = message_waiting.pop_front();
          void'(message_time.pop_front());
          void'(post(key.comm, key.src, key.tag));
        end else begin
          bin = -1;
          for (tries = 0; tries < 8 && bin < 0; tries++) begin
            int b;
            b = rng.range(0, BINS - 1);
            if (started[b] - sb.bin_matches[b] < cap) bin = b;
          end
          if (bin < 0) break;
          key.comm = comms[bin][rng.range(0, 3)];
          key.src = 24'(rng.range(0, 255));
          key.tag = next_tag++;
          started[bin]++;
          void'(post(key.comm, key.src, key.tag));
          receive_waiting[bin].push_back(key);
        end
      end
    end
    first = sb.match_cycles[warm - 1];
    last = sb.match_cycles[warm + pairs - 1];
    interval = real'(last - first) / real'(pairs);
    $display("workload: hdr_valid high %0d and cmd_valid high %0d of %0d cycles", header_valid_cycles, command_valid_cycles, cycle);
    wait_idle();

    // bins stayed within the workload's limit
    for (int b = 0; b < BINS; b++) begin
      foreach (sb.history[b][p]) begin
        if (sb.history[b][p].prq_live > cap || sb.history[b][p].umq_live > cap) begin
          sb.fail($sformatf("workload bin %0d held more than %0d entries", b, cap));
          break;
        end
      end
    end
    for (int a = REG_HEADERS; a <= REG_DROPS; a++) read_register(8'(a), value);
    $display("workload: %0d pairs from cycle %0d to %0d, %0d header and %0d post matches in all",
             pairs, first, last, sb.kind_count[HDR_MATCHED], sb.kind_count[POST_MATCHED]);
    $display("FIGURE pair_interval_cycles %0.3f", interval);
  endtask

  // Header and matching post at a given acceptance gap, on one bin; background headers of
  // other bins keep the PRQ port busy around the pair
  task race_pair(int bin, int gap, bit background);
    bit [15:0] comm;
    bit [23:0] src;
    bit [31:0] tag;
    int h_serial;
    int p_serial;
    int h2_serial;
    int p2_serial;
    result_t hr;
    result_t pr;
    int seen_gap;
    int offset;
    comm = comm_of_bin(bin);
    src = 24'(rng.range(0, 16));
    tag = rng.next();
    offset = 0;
    if (background) begin
      offset = 8;
      for (int i = 0; i < offset; i++) void'(header(comm_of_bin((bin + 1 + i % 3) % BINS), 24'(i), 32'(i)));
    end
    if (gap >= 0) begin
      p_serial = post(comm, src, tag, 0, 0, offset);
      h_serial = header(comm, src, tag, offset + gap);
    end else begin
      h_serial = header(comm, src, tag, offset);
      p_serial = post(comm, src, tag, 0, 0, offset - gap);
    end
    if (background) begin
      for (int i = 0; i < 12; i++) void'(header(comm_of_bin((bin + 1 + i % 3) % BINS), 24'(i), 32'(i)));
    end
    wait_header(h_serial, hr);
    wait_command(p_serial, pr);
    seen_gap = int'(sb.headers[header_ids[h_serial]].accepted - sb.commands[command_ids[p_serial]].accepted);
    if (seen_gap >= -8 && seen_gap <= 8) begin
      if (hr.kind == HDR_UNEXPECTED) race_header_first[seen_gap + 8]++;
      else race_post_first[seen_gap + 8]++;
    end
    if (!((hr.kind == HDR_MATCHED && pr.kind == POST_POSTED) || (hr.kind == HDR_UNEXPECTED && pr.kind == POST_MATCHED))) begin
      sb.fail($sformatf("race at gap %0d: header %s, post %s", seen_gap, kind_name(hr.kind), kind_name(pr.kind)));
    end

    // a second post and header must pair with each other, not with the first
    p2_serial = post(comm, src, tag);
    h2_serial = header(comm, src, tag, 12);
    wait_header(h2_serial, hr);
    wait_command(p2_serial, pr);
    if (!((hr.kind == HDR_MATCHED && pr.kind == POST_POSTED) || (hr.kind == HDR_UNEXPECTED && pr.kind == POST_MATCHED))) begin
      sb.fail($sformatf("second pair after a race: header %s, post %s", kind_name(hr.kind), kind_name(pr.kind)));
    end
  endtask

  // R2-2: a post of a bin under a steady stream of that bin's headers
  task post_under_header_stream();
    int headers;
    int gap;
    int round;
    int match_index;
    int drain_lag;
    int read_bound;
    int result_bound;
    int progress_bound;
    int worst_post;
    int worst_command;
    int worst_live;
    int late_posts;
    int unchecked;
    int late_commands;
    int wrong_outcomes;
    int early_headers;
    int latency;
    int bin;
    bit [15:0] comm;
    int post_serials[$];
    int header_serials[$];
    int command_serials[$];
    longint start;
    command_record p;
    command_record c;
    header_record m;
    header_record h;

    headers = 100;
    gap = 3;
    round = 25;
    match_index = 20;
    drain_lag = 10;

    // Bound on the post's row reads, from its acceptance. The command credit keeps at most
    // three commands in flight, and each reads at most eight UMQ rows (64 messages): 24
    // command reads. UMQ inserts come only from headers, one every three cycles here, and each
    // takes at most two port cycles; up to four inserts may already be queued. In W cycles the
    // write engine therefore takes at most 2 * (4 + 1 + W / 3) port cycles, which leaves 24
    // reads once W reaches 3 * (24 + 10). One more cycle covers the issue. A header accepted
    // later than this is issued after the post has finished reading, and once the post is the
    // oldest command of the bin the order rules put the header after it.
    read_bound = 1 + 3 * (24 + 10);

    // The post is decided once the headers ordered before it are, each within 7 cycles of its
    // acceptance on a one-row PRQ bin, and its result is offered one cycle after its decision.
    result_bound = read_bound + 8;

    bin = rng.range(0, BINS - 1);
    comm = comm_of_bin(bin);
    drain_bin(bin);
    $display("races: posts of bin %0d under %0d headers of that bin, one every %0d cycles", bin, headers, gap);

    // one PRQ row that the stream never matches
    for (int i = 0; i < 4; i++) void'(post(comm, 24'hFF_FFFF, 32'h6000 + i));
    wait_idle();

    // stream: a post every 50 headers, two headers with its key 30 headers later, and
    // posts that take each stored message ten headers later
    command_wait_worst = 0;
    start = cycle;
    for (int i = 0; i < headers + drain_lag; i++) begin
      int k;
      int j;
      int n;
      k = i / round;
      if (i < headers && i % round == 0) begin
        post_serials.push_back(post(comm, 24'h20 + 24'(k), 32'h7000 + k, 0, 0, gap * i));
        command_serials.push_back(post_serials[k]);
      end
      if (i < headers && (i % round == match_index || i % round == match_index + 1)) begin
        header_serials.push_back(header(comm, 24'h20 + 24'(k), 32'h7000 + k, gap * i + 1));
      end else if (i < headers) begin
        header_serials.push_back(header(comm, 24'h10, 32'h5000 + i, gap * i + 1));
      end
      j = i - drain_lag;
      n = j / round;
      if (j >= 0 && j % round == match_index + 1) begin
        command_serials.push_back(post(comm, 24'h20 + 24'(n), 32'h7000 + n, 0, 0, gap * i));
      end else if (j >= 0 && j % round != match_index) begin
        command_serials.push_back(post(comm, 24'h10, 32'h5000 + j, 0, 0, gap * i));
      end
    end
    wait_idle();

    // the bound's assumption on the bin
    worst_live = 0;
    foreach (sb.history[bin][s]) begin
      if (sb.history[bin][s].processed >= start && sb.history[bin][s].umq_live > worst_live) worst_live = sb.history[bin][s].umq_live;
    end

    // each post decided in time, and the headers after its bound ordered after it
    worst_post = 0;
    unchecked = 0;
    late_posts = 0;
    wrong_outcomes = 0;
    early_headers = 0;
    foreach (post_serials[k]) begin
      p = sb.commands[command_ids[post_serials[k]]];
      m = sb.headers[header_ids[header_serials[k * round + match_index]]];
      h = sb.headers[header_ids[header_serials[k * round + match_index + 1]]];
      latency = int'(p.finished - p.accepted);
      if (latency > worst_post) worst_post = latency;
      if (latency > result_bound) begin
        if (late_posts == 0) begin
          $display("races: R2-2 post rid %0d of bin %0d accepted at %0d gave %s at %0d", p.c.rid, bin, p.accepted, kind_name(p.seen.kind), p.finished);
        end
        late_posts++;
      end
      // a header accepted after the post's result is ordered after the post, whatever the bound
      if (m.accepted <= p.accepted + read_bound && m.accepted <= p.finished) begin
        unchecked++;
        continue;
      end
      if (p.seen.kind != POST_POSTED || m.seen.kind != HDR_MATCHED || m.seen.seq != p.seen.seq || h.seen.kind != HDR_UNEXPECTED) begin
        if (wrong_outcomes == 0) begin
          $display("races: R2-2 post rid %0d accepted at %0d gave %s; header msg_id %h with its key accepted at %0d, %0d cycles later, gave %s; the next gave %s",
                   p.c.rid, p.accepted, kind_name(p.seen.kind), m.h.msg_id, m.accepted, m.accepted - p.accepted, kind_name(m.seen.kind), kind_name(h.seen.kind));
        end
        wrong_outcomes++;
      end
      foreach (header_serials[i]) begin
        h = sb.headers[header_ids[header_serials[i]]];
        if (h.accepted > p.accepted + read_bound && h.finished < p.finished) begin
          if (early_headers == 0) begin
            $display("races: R2-2 header msg_id %h accepted at %0d, %0d cycles after post rid %0d, gave its result at %0d, before the post",
                     h.h.msg_id, h.accepted, h.accepted - p.accepted, p.c.rid, h.finished);
          end
          early_headers++;
        end
      end
    end
    if (late_posts > 0) sb.fail($sformatf("R2-2: %0d of %0d posts gave their result later than %0d cycles after acceptance", late_posts, post_serials.size(), result_bound));
    if (wrong_outcomes > 0) begin
      sb.fail($sformatf("R2-2: %0d of %0d posts not taken by the first header with their key accepted %0d cycles or more later", wrong_outcomes,
                        post_serials.size(), match_index * gap));
    end
    if (early_headers > 0) sb.fail($sformatf("R2-2: %0d headers decided before a post accepted more than %0d cycles earlier", early_headers, read_bound));

    // Later commands of the bin not starved. The interface bounds no command latency, and a
    // header every three cycles with a post for each stored message asks more of the UMQ port
    // than its rate, so the bin grows towards 64 messages and eight-row searches. This is a
    // progress check: with eight rows a search needs at most 8 reads, each waiting at most
    // three cycles behind inserts, behind at most three commands in flight, which stays
    // inside four times the post's bound.
    progress_bound = 4 * result_bound;
    worst_command = 0;
    late_commands = 0;
    foreach (command_serials[i]) begin
      c = sb.commands[command_ids[command_serials[i]]];
      latency = int'(c.finished - c.accepted);
      if (latency > worst_command) worst_command = latency;
      if (latency > progress_bound) late_commands++;
    end
    if (late_commands > 0) sb.fail($sformatf("R2-2: %0d of %0d commands of bin %0d gave their result later than %0d cycles after acceptance",
                                             late_commands, command_serials.size(), bin, progress_bound));
    if (command_wait_worst > progress_bound) begin
      sb.fail($sformatf("R2-2: cmd_ready low for %0d cycles with a command offered, above the bound of %0d", command_wait_worst, progress_bound));
    end

    // the stimulus met the posts' assumptions, unless a failure above broke them
    if (late_posts == 0 && late_commands == 0 && command_wait_worst <= progress_bound) begin
      // a post delayed at the command port behind the stream's other posts may see its key's
      // header first; that is allowed, but at least one post must be checked
      if (unchecked == post_serials.size()) sb.fail($sformatf("R2-2: none of %0d posts accepted early enough for the header with its key", unchecked));
    end
    $display("races: R2-2 posts gave their results within %0d cycles (bound %0d) and every command of the bin within %0d (bound %0d);",
             worst_post, result_bound, worst_command, progress_bound);
    $display("races: R2-2 cmd_ready low at most %0d cycles with a command offered; at most %0d messages in the bin; %0d of %0d posts checked against their key's header",
             command_wait_worst, worst_live, post_serials.size() - unchecked, post_serials.size());

    // host duty after an overflow
    drain_bin(bin);
    if (sb.model.overflow[bin]) write_register(REG_OVERFLOW, 32'd1 << bin);
  endtask

  // R2-4: probe results of a bin queued ahead of a header of that bin, while headers of other
  // one-row bins take every second cycle of the result port
  task probe_results_ahead_of_header();
    bit [15:0] comm;
    bit [15:0] others[8];
    int other_bins[8];
    int bin;
    int serial;
    int excess;
    int worst;
    int worst_mixed;
    int worst_lead;
    int worst_offset;
    longint worst_accepted;
    header_record h;

    bin = rng.range(0, BINS - 1);
    comm = comm_of_bin(bin);
    drain_bin(bin);
    for (int k = 0; k < 8; k++) begin
      other_bins[k] = (bin + 1 + 3 * k) % BINS;
      others[k] = comm_of_bin(other_bins[k]);
      drain_bin(other_bins[k]);
    end
    $display("races: probes of bin %0d back to back, headers of eight one-row bins every second cycle, then a header of bin %0d", bin, bin);

    // the one message that the probes find
    void'(header(comm, 24'h31, 32'h31));
    wait_idle();

    // sweep the header's place in the stream
    worst = -100;
    for (int mixed = 0; mixed < 2; mixed++) begin
      for (int lead = 0; lead < 4; lead++) begin
        for (int offset = 0; offset < 16; offset++) begin
          for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 5; j++) void'(post(others[k], 24'h40, 32'(j)));
          end
          void'(post(comm, 24'h32, 32'h100 + offset));
          wait_idle();
          for (int i = 0; i < 12; i++) begin
            void'(probe(comm, 24'h31, 32'h31));
            if (mixed == 1) void'(probe(others[i % 8], 24'h41, 32'h41));
          end
          for (int i = 0; i < 40; i++) begin
            if (i == offset) serial = header(comm, 24'h32, 32'h100 + offset, lead);
            void'(header(others[i % 8], 24'h40, 32'(i / 8), lead));
          end
          wait_idle();

          // excess over the bound of a one-row PRQ bin
          h = sb.headers[header_ids[serial]];
          excess = int'(h.finished - h.accepted) - 7;
          if (excess > worst) begin
            worst = excess;
            worst_mixed = mixed;
            worst_lead = lead;
            worst_offset = offset;
            worst_accepted = h.accepted;
          end
        end
      end
    end
    $display("races: R2-4 worst hdr latency excess %0d cycles, header accepted at %0d, %0d other headers ahead, headers %0d cycles behind the probes, %0d probes of other bins between",
             worst, worst_accepted, worst_offset, worst_lead, worst_mixed * 12);
  endtask

  // DR-1 to DR-5, DR-13: races and bursts on one bin
  task test_races();
    bit [15:0] comm;
    bit [15:0] burst_comms[4];
    int bin;
    int s;

    // header and matching post 0 to 8 cycles apart, both orders: quiet, under load, and with
    // posts that search five UMQ rows
    $display("races: header and matching post at gaps -8..8");
    for (int pass = 0; pass < 3; pass++) begin
      bin = rng.range(0, BINS - 1);
      if (pass == 2) begin
        drain_bin(bin);
        comm = comm_of_bin(bin);
        for (int i = 0; i < 40; i++) void'(header(comm, 24'hFFFF, 32'(i)));
        wait_idle();
      end
      for (int gap = -9; gap <= 9; gap++) begin
        race_pair(pass == 2 ? bin : rng.range(0, BINS - 1), gap, pass == 1);
      end
      if (pass == 2) drain_bin(bin);
    end
    wait_idle();
    for (int g = 0; g < 17; g++) begin
      $display("races: gap %0d header first %0d post first %0d", g - 8, race_header_first[g], race_post_first[g]);
    end

    // cancel right after posted, and cancel against a matching header
    $display("races: cancels after posts and against headers");
    for (int gap = 0; gap <= 8; gap++) begin
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      wait_idle();
      s = post(comm, 24'h7, 32'h77);
      void'(cancel(comm, sb.model.counter[PRQ][bin], gap));
      void'(post(comm, 24'h7, 32'h78));
      void'(header(comm, 24'h7, 32'h78, gap));
      void'(cancel(comm, sb.model.counter[PRQ][bin] + 22'd1, gap));
    end
    wait_idle();

    // rows with one free slot: bursts of inserts, and an insert beside a removal
    $display("races: bursts into a row with one free slot");
    for (int l = 0; l < 2; l++) begin
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      drain_bin(bin);
      for (int i = 0; i < 7; i++) begin
        if (l == PRQ) void'(post(comm, 24'(i), 32'h100 + i));
        else void'(header(comm, 24'(i), 32'h100 + i));
      end
      wait_idle();
      for (int i = 7; i < 10; i++) begin
        if (l == PRQ) void'(post(comm, 24'(i), 32'h100 + i));
        else void'(header(comm, 24'(i), 32'h100 + i));
      end
      wait_idle();
      for (int i = 9; i >= 0; i--) begin
        if (l == PRQ) void'(header(comm, 24'(i), 32'h100 + i));
        else void'(post(comm, 24'(i), 32'h100 + i));
      end
      wait_idle();
    end
    for (int gap = -3; gap <= 3; gap++) begin
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      drain_bin(bin);

      // message in slot 0; insert into slot 1 against removal of slot 0
      void'(header(comm, 24'h1, 32'h10));
      wait_idle();
      if (gap >= 0) begin
        void'(header(comm, 24'h2, 32'h20));
        void'(post(comm, 24'h1, 32'h10, 0, 0, gap));
      end else begin
        void'(post(comm, 24'h1, 32'h10));
        void'(header(comm, 24'h2, 32'h20, -gap));
      end
      wait_idle();
      void'(probe(comm, 0, 0, 1, 32'hFFFF_FFFF));
      void'(probe(comm, 24'h1, 32'h10));

      // receive in slot 0; insert into slot 1 against removal of slot 0
      void'(post(comm, 24'h3, 32'h30));
      wait_idle();
      if (gap >= 0) begin
        void'(post(comm, 24'h4, 32'h40));
        void'(header(comm, 24'h3, 32'h30, gap));
      end else begin
        void'(header(comm, 24'h3, 32'h30));
        void'(post(comm, 24'h4, 32'h40, 0, 0, -gap));
      end
      wait_idle();
      void'(header(comm, 24'h4, 32'h40));
      void'(header(comm, 24'h3, 32'h30));
      drain_bin(bin);
    end

    // eight wildcard receives in one row, headers back to back
    $display("races: eight wildcard receives and headers back to back");
    for (int round = 0; round < 4; round++) begin
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      drain_bin(bin);
      for (int i = 0; i < 8; i++) begin
        if (round == 0) void'(post(comm, 0, 0, 1, 32'hFFFF_FFFF));
        else void'(post(comm, 24'(rng.range(0, 2)), 32'(rng.range(0, 3)), rng.chance(60), rng.chance(50) ? 32'hFFFF_FFFF : 32'h1));
      end
      wait_idle();
      for (int i = 0; i < 4; i++) void'(header(comm, 24'(rng.range(0, 2)), 32'(rng.range(0, 3))));
      wait_idle();
      for (int i = 0; i < 6; i++) void'(header(comm, 24'(rng.range(0, 2)), 32'(rng.range(0, 3))));
      drain_bin(bin);

      // the same on the UMQ with posts and probes
      for (int i = 0; i < 8; i++) void'(header(comm, 24'(rng.range(0, 2)), 32'(rng.range(0, 3))));
      wait_idle();
      for (int i = 0; i < 4; i++) begin
        if (i % 2 == 0) void'(probe(comm, 24'(rng.range(0, 2)), 32'(rng.range(0, 3)), rng.chance(60), rng.chance(50) ? 32'hFFFF_FFFF : 32'h1));
        void'(post(comm, 24'(rng.range(0, 2)), 32'(rng.range(0, 3)), rng.chance(60), rng.chance(50) ? 32'hFFFF_FFFF : 32'h1));
      end
      void'(mprobe(comm, 0, 0, 1, 32'hFFFF_FFFF));
      void'(probe(comm, 0, 0, 1, 32'hFFFF_FFFF));
      release_handles();
      drain_bin(bin);
    end

    // multi-row searches interleaved with inserts into the same bin
    $display("races: multi-row searches interleaved with inserts");
    for (int l = 0; l < 2; l++) begin
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      drain_bin(bin);
      for (int i = 0; i < 30; i++) begin
        if (l == PRQ) void'(post(comm, 24'(i % 3), 32'h55));
        else void'(header(comm, 24'(i % 3), 32'h55));
      end
      wait_idle();
      for (int i = 0; i < 40; i++) begin
        if (l == PRQ) begin
          void'(header(comm, 24'(i % 3), 32'h55));
          void'(post(comm, 24'(i % 3), 32'h55));
        end else begin
          void'(post(comm, 24'(i % 3), 32'h55));
          void'(header(comm, 24'(i % 3), 32'h55));
          if (i % 4 == 0) void'(probe(comm, 24'(i % 3), 32'h55));
        end
        tick();
      end
      drain_bin(bin);
    end

    // headers behind same-bin posts and probes that search 3 and 8 rows
    $display("races: headers behind posts and probes of 3 and 8 rows");
    for (int n = 0; n < 2; n++) begin
      int entries;
      entries = n == 0 ? 20 : 60;
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      drain_bin(bin);
      for (int i = 0; i < entries; i++) void'(header(comm, 24'h9, 32'(i)));
      for (int i = 0; i < 12; i++) void'(post(comm, 24'h5, 32'(i)));
      wait_idle();
      for (int i = 0; i < 12; i++) begin
        if (i % 2 == 0) void'(post(comm, 24'h6, 32'hFFFF + i));
        else void'(probe(comm, 24'h6, 32'hFFFF));
        void'(header(comm, 24'h5, 32'(i), 1));
        tick(3);
      end
      wait_idle();
      drain_bin(bin);
    end

    // a header just behind a same-bin post whose search has finished, on small bins
    $display("races: headers one to four cycles behind same-bin posts on small bins");
    for (int entries = 0; entries < 3; entries++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        bit [31:0] value;
        bin = rng.range(0, BINS - 1);
        comm = comm_of_bin(bin);
        drain_bin(bin);
        for (int i = 0; i < entries; i++) begin
          void'(post(comm, 24'h3, 32'(i)));
          void'(header(comm, 24'h4, 32'(i)));
        end
        wait_idle();
        for (int i = 0; i < 6; i++) begin
          void'(header(comm_of_bin((bin + 1 + i) % BINS), 24'h7, 32'(i)));
          void'(probe(comm_of_bin((bin + 9 + i) % BINS), 24'h7, 32'(i)));
        end
        void'(post(comm, 24'h1, 32'h0, 0, 32'hFFFF_FFFF, 3));
        void'(header(comm, 24'h0, 32'h0, 3 + gap));
        for (int i = 0; i < 6; i++) begin
          void'(header(comm_of_bin((bin + 1 + i) % BINS), 24'h7, 32'(i)));
          void'(probe(comm_of_bin((bin + 9 + i) % BINS), 24'h7, 32'(i)));
        end
        wait_idle();
        select_bin(PRQ, bin);
        read_register(REG_BIN_COUNT, value);
        drain_bin(bin);
      end
    end

    // headers one cycle behind a same-bin command while other results fill the result port
    $display("races: headers behind same-bin commands with the result port busy");
    for (int b = 0; b < 4; b++) burst_comms[b] = comm_of_bin(rng.range(0, BINS - 1));
    for (int i = 0; i < 300; i++) begin
      bin = rng.range(0, 3);
      if (rng.chance(50)) void'(probe(burst_comms[bin], 24'(rng.range(0, 3)), 32'(rng.range(0, 7))));
      else void'(post(burst_comms[bin], 24'(rng.range(0, 3)), 32'(rng.range(0, 7))));
      void'(header(burst_comms[bin], 24'(rng.range(0, 3)), 32'(rng.range(0, 7)), 1));
      void'(header(burst_comms[rng.range(0, 3)], 24'(rng.range(0, 3)), 32'(rng.range(0, 7)), 1));
      while (header_fifo.size() > 2 || command_fifo.size() > 1) tick();
      if (sb.model.live(PRQ, bin_of(burst_comms[bin])) > 24 || sb.model.live(UMQ, bin_of(burst_comms[bin])) > 24) begin
        for (int d = 0; d < 4; d++) drain_bin(bin_of(burst_comms[d]));
      end
    end
    wait_idle();
    for (int d = 0; d < 4; d++) drain_bin(bin_of(burst_comms[d]));

    // header bursts on bins of two rows
    $display("races: header bursts on two-row bins");
    for (int b = 0; b < 4; b++) begin
      drain_bin(b);
      burst_comms[b] = comm_of_bin(b);
      for (int i = 0; i < 12; i++) void'(post(burst_comms[b], 24'h1, 32'(i)));
    end
    wait_idle();
    for (int i = 0; i < 48; i++) void'(header(burst_comms[i % 4], 24'h2, 32'(i)));
    wait_idle();
    for (int i = 0; i < 40; i++) void'(header(burst_comms[i % 2], 24'h1, 32'(i % 12)));
    wait_idle();

    // headers back to back over wildcard receives, the last on another communicator of the
    // bin: the first ones take the oldest receives, the last finds none
    $display("races: back-to-back headers over wildcard receives, the last on another communicator");
    for (int round = 0; round < 12; round++) begin
      bit [15:0] other;
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      other = comm_of_bin(bin);
      if (other == comm) other = comm ^ 16'h0021;
      drain_bin(bin);
      for (int i = 0; i < 3 + round % 4; i++) void'(post(comm, 0, 0, 1, 32'hFFFF_FFFF));
      wait_idle();
      for (int i = 0; i < 1 + round % 3; i++) void'(header(comm, 24'(i), 32'(i)));
      void'(header(other, 24'h5, 32'h5));
      void'(header(other, 24'h6, 32'h6));
      wait_idle();
      drain_bin(bin);
    end

    // R2-2 and R2-4
    post_under_header_stream();
    probe_results_ahead_of_header();
  endtask

  // A bin of both lists with eight live entries each, in one row or spread over eight rows
  task fill_bin(int bin, bit spread);
    bit [15:0] comm;
    bit [21:0] seqs[$];
    bit [31:0] value;
    int entries;
    entries = spread ? BIN_ENTRIES : ROW_ENTRIES;
    comm = comm_of_bin(bin);
    drain_bin(bin);
    for (int i = 0; i < entries; i++) void'(post(comm, 24'h5, 32'h2000 + i));
    for (int i = 0; i < entries; i++) void'(header(comm, 24'h6, 32'h3000 + i));
    wait_idle();

    // an empty bin fills its rows in order, so entry i is in row i / 8; keep one entry a row
    if (spread) begin
      foreach (sb.model.list[PRQ][bin][i]) begin
        if (i % ROW_ENTRIES != 0) seqs.push_back(sb.model.list[PRQ][bin][i].seq);
      end
      foreach (seqs[i]) void'(cancel(comm, seqs[i]));
      for (int i = 0; i < entries; i++) begin
        if (i % ROW_ENTRIES != 0) void'(post(comm, 24'h6, 32'h3000 + i));
      end
      wait_idle();
    end
    for (int l = 0; l < 2; l++) begin
      select_bin(l, bin);
      read_register(REG_BIN_COUNT, value);
      $display("full_bins: %s bin %0d holds %0d entries in %0d rows", l == PRQ ? "PRQ" : "UMQ", bin, value[6:0], value[11:8]);
    end
  endtask

  // Mean cycles between matches of header and post pairs on one bin, at most four pairs in flight
  task pair_interval(int bin, int pairs, output real interval, input bit report = 1);
    bit [15:0] comm;
    int base;
    int started;
    int done;
    longint first;
    longint start;
    int worst;
    comm = comm_of_bin(bin);
    start = cycle;
    base = sb.bin_matches[bin];
    started = 0;
    done = 0;
    first = 0;
    while (done < pairs) begin
      if (started < pairs && started - done < 4 && header_fifo.size() < 2 && command_fifo.size() < 2) begin
        void'(post(comm, 24'h7, 32'h4000 + started));
        void'(header(comm, 24'h7, 32'h4000 + started));
        started++;
      end
      tick();
      done = sb.bin_matches[bin] - base;
      if (first == 0 && done > 0) first = cycle;
    end
    interval = real'(cycle - first) / real'(pairs - 1);
    wait_idle();

    // header latency on this bin against the specification's bound
    worst = 0;
    foreach (sb.headers[i]) begin
      if (sb.headers[i].bin == bin && sb.headers[i].accepted >= start && sb.headers[i].finished - sb.headers[i].accepted > worst) begin
        worst = int'(sb.headers[i].finished - sb.headers[i].accepted);
      end
    end
    if (report) begin
      $display("full_bins: bin %0d pairs: header latency at most %0d cycles, bound %0d with %0d PRQ rows", bin, worst,
               7 + sb.model.rows_bound(PRQ, bin) - 1, sb.model.rows_bound(PRQ, bin));
    end
  endtask

  // Occupied rows of a bin in BIN_COUNT, for each list
  task bin_rows(int bin, output int prq_rows, output int umq_rows);
    bit [31:0] value;
    select_bin(PRQ, bin);
    read_register(REG_BIN_COUNT, value);
    prq_rows = int'(value[11:8]);
    select_bin(UMQ, bin);
    read_register(REG_BIN_COUNT, value);
    umq_rows = int'(value[11:8]);
  endtask

  // Both lists of a bin filled to 64 entries and thinned to two entries a row. An empty bin
  // fills its rows in order, so entry i is in row i / 8. The thinning commands are only queued,
  // so that the pairs after it meet the bin while it is still spread.
  task thin_bin(int bin, int keep);
    bit [15:0] comm;
    bit [21:0] seqs[$];
    comm = comm_of_bin(bin);
    drain_bin(bin);
    for (int i = 0; i < BIN_ENTRIES; i++) void'(post(comm, 24'h5, 32'h2000 + i));
    for (int i = 0; i < BIN_ENTRIES; i++) void'(header(comm, 24'h6, 32'h3000 + i));
    wait_idle();
    foreach (sb.model.list[PRQ][bin][i]) begin
      if (i % ROW_ENTRIES >= keep) seqs.push_back(sb.model.list[PRQ][bin][i].seq);
    end
    for (int i = 0; i < BIN_ENTRIES; i++) begin
      if (i % ROW_ENTRIES >= keep) begin
        void'(cancel(comm, seqs.pop_front()));
        void'(post(comm, 24'h6, 32'h3000 + i));
      end
    end
  endtask

  // R2-3: header and post pairs on a bin of one row, and on a bin of both lists with 16 live
  // entries spread two to a row over eight rows. The specification's settling point is the end
  // of the first group of four pairs after which both lists read two rows or fewer, within 100
  // pairs; the figure is the mean interval of the 100 pairs after it, with no register reads.
  task spread_bin_pairs();
    real packed_interval;
    real spread_interval;
    real group_interval;
    int settle;
    int prq_rows;
    int umq_rows;
    $display("full_bins: header and post pairs on a bin of one row and on a bin spread over eight rows");
    fill_bin(27, 0);
    pair_interval(27, 100, packed_interval);
    thin_bin(26, 2);
    settle = 0;
    prq_rows = 8;
    umq_rows = 8;
    while ((prq_rows > 2 || umq_rows > 2) && settle < 100) begin
      pair_interval(26, 4, group_interval, 0);
      settle += 4;
      bin_rows(26, prq_rows, umq_rows);
      $display("full_bins: bin 26 after %0d pairs: %0d entries in %0d PRQ rows, %0d entries in %0d UMQ rows",
               settle, sb.model.live(PRQ, 26), prq_rows, sb.model.live(UMQ, 26), umq_rows);
    end
    if (prq_rows > 2 || umq_rows > 2) sb.fail($sformatf("R2-3: bin 26 still in %0d PRQ and %0d UMQ rows after %0d pairs", prq_rows, umq_rows, settle));
    pair_interval(26, 100, spread_interval);
    bin_rows(26, prq_rows, umq_rows);
    if (prq_rows > sb.model.settled_rows(PRQ, 26) || umq_rows > sb.model.settled_rows(UMQ, 26)) begin
      sb.fail($sformatf("R2-3: bin 26 in %0d PRQ and %0d UMQ rows after the steady window", prq_rows, umq_rows));
    end
    $display("full_bins: R2-3 pairs take %0.3f cycles on bin 27 of one row, and %0.3f cycles on bin 26 over the steady window after it settled in %0d pairs",
             packed_interval, spread_interval, settle);
    $display("FIGURE spread_bin_settle_pairs %0d", settle);
    $display("FIGURE spread_bin_pair_interval_cycles %0.3f", spread_interval);
    drain_bin(26);
    drain_bin(27);
  endtask

  // One entry move under an operation on the moving entry or its bin (R3-1 to R3-5, R3-8).
  // Twenty-four entries fill rows 0 to 2 of one list; removals leave one entry in row 2 and a
  // free slot in row 0, so the bin is spread and one move takes entry 16 from row 2 into row 0.
  // The operation follows the last removal's result after a sweep of offsets, since the scan
  // reaches the bin at any time within 64 cycles. For the PRQ, hdr_ready stays low through a
  // move, which shows the cases that met one.
  task move_setup(int l, int bin, output bit [15:0] comm, output entry_t e);
    bit [21:0] seqs[$];
    result_t r;
    int last;
    comm = comm_of_bin(bin);
    drain_bin(bin);
    for (int i = 0; i < 24; i++) begin
      if (l == PRQ) void'(post(comm, 24'h5, 32'h2000 + i));
      else void'(header(comm, 24'h6, 32'h3000 + i));
    end
    wait_idle();
    for (int i = 17; i < 24; i++) seqs.push_back(sb.model.list[l][bin][i].seq);
    seqs.push_back(sb.model.list[l][bin][1].seq);
    e = sb.model.list[l][bin][16];
    foreach (seqs[i]) begin
      if (l == PRQ) last = cancel(comm, seqs[i]);
      else last = post(comm, 24'h6, 32'h3000 + (i < 7 ? 17 + i : 1));
    end
    wait_command(last, r);
  endtask

  task move_case(int l, int kind, int offset, output bit met);
    bit [15:0] comm;
    bit [31:0] value;
    entry_t e;
    int bin;
    int s;
    bin = 22;
    move_setup(l, bin, comm, e);
    tick(offset);
    ready_low_worst = 0;
    case (kind)
      0: begin
        // take the moving entry
        if (l == PRQ) begin
          s = header(comm, 24'h5, e.tag);
          expect_header(s, HDR_MATCHED, "R3-1: header that takes the moving receive");
        end else begin
          s = post(comm, 24'h6, e.tag);
          expect_command(s, POST_MATCHED, "R3-1: post that takes the moving message");
        end
      end
      1: begin
        // remove it by cancel or matched probe, then store into its slot
        if (l == PRQ) begin
          s = cancel(comm, e.seq);
          expect_command(s, CANCEL_DONE, "R3-4: cancel of the moving receive");
          void'(post(comm, 24'h9, 32'h9));
        end else begin
          s = mprobe(comm, 24'h6, e.tag);
          expect_command(s, MPROBE_FOUND, "R3-4: matched probe of the moving message");
          void'(header(comm, 24'h9, 32'h9));
          release_handles();
        end
      end
      2: begin
        // store into the bin: the lowest free slot is the move's target
        for (int i = 0; i < 3; i++) begin
          if (l == PRQ) void'(post(comm, 24'h9, 32'h10 + i));
          else void'(header(comm, 24'h9, 32'h10 + i));
        end
      end
      3: begin
        // find it without removing it
        if (l == PRQ) begin
          s = header(comm, 24'h5, 32'h0);
          expect_header(s, HDR_UNEXPECTED, "R3-1: header of the moving bin that matches nothing");
          s = cancel(comm, e.seq);
          expect_command(s, CANCEL_DONE, "R3-1: cancel of the receive after its move");
        end else begin
          s = probe(comm, 24'h6, e.tag);
          expect_command(s, PROBE_FOUND, "R3-1: probe of the moving message");
        end
      end
      default: begin
        // fill the bin during the move, R3-8
        for (int i = 0; i < 48; i++) begin
          if (l == PRQ) void'(post(comm, 24'h9, 32'h100 + i));
          else void'(header(comm, 24'h9, 32'h100 + i));
        end
        wait_idle();
        select_bin(l, bin);
        read_register(REG_BIN_COUNT, value);
        if (value[6:0] != 7'd64 || value[11:8] != 4'd8) sb.fail($sformatf("R3-8: bin filled during a move reads %h", value));
      end
    endcase
    wait_idle();
    met = ready_low_worst >= 8;

    // every entry left must be found once, in order, and nothing else
    drain_bin(bin);
    select_bin(l, bin);
    read_register(REG_BIN_COUNT, value);
    write_register(REG_OVERFLOW, 32'd1 << bin);
  endtask

  // Sweep each case over the offsets
  task move_races();
    bit met;
    int hits;
    int cases;
    for (int l = 0; l < 2; l++) begin
      for (int kind = 0; kind < 4; kind++) begin
        hits = 0;
        cases = 0;
        for (int offset = 0; offset <= 72; offset += 3) begin
          move_case(l, kind, offset, met);
          hits += int'(met);
          cases++;
        end
        if (l == PRQ) begin
          $display("full_bins: PRQ move case %0d over %0d offsets, %0d with hdr_ready held by a move", kind, cases, hits);
          if (hits == 0) sb.fail($sformatf("R3: PRQ move case %0d met no move", kind));
        end else begin
          $display("full_bins: UMQ move case %0d over %0d offsets", kind, cases);
        end
      end
      for (int offset = 0; offset <= 40; offset += 10) begin
        move_case(l, 4, offset, met);
      end
      $display("full_bins: %s bin filled to 64 entries during a move", l == PRQ ? "PRQ" : "UMQ");
    end
  endtask

  // DR-14: full bins of each list, then continued traffic
  task test_full_bins();
    bit [15:0] comm;
    bit [15:0] other;
    int bin;
    bit [31:0] value;
    entry_t e;
    int s;

    // UMQ bin filled by headers
    bin = 3;
    comm = comm_of_bin(bin);
    other = comm_of_bin(7);
    $display("full_bins: 64 messages in UMQ bin %0d", bin);
    for (int i = 0; i < 64; i++) void'(header(comm, 24'(i % 5), 32'(i)));
    wait_idle();
    if (sb.model.live(UMQ, bin) != 64) sb.fail("UMQ bin not full after 64 headers");
    s = header(comm, 24'h1, 32'h999);
    expect_header(s, HDR_DROPPED, "header into a full UMQ bin");
    read_register(REG_OVERFLOW, value);
    if (!value[bin]) sb.fail("overflow bit not set after a dropped header");
    s = post(comm, 24'h0, 32'h0);
    expect_command(s, POST_FULL, "post in an overflowed bin, with a matching message stored");
    s = header(comm, 24'h2, 32'h2);
    expect_header(s, HDR_DROPPED, "header in an overflowed bin");
    s = probe(comm, 24'h2, 32'h7);
    expect_command(s, PROBE_FOUND, "probe in an overflowed bin");
    s = mprobe(comm, 24'h3, 32'h8);
    expect_command(s, MPROBE_FOUND, "matched probe in an overflowed bin");
    release_handles();
    s = cancel(comm, 22'h0);
    expect_command(s, CANCEL_NOT_FOUND, "cancel in an overflowed bin with an empty PRQ");

    // other bins unaffected
    for (int i = 0; i < 20; i++) begin
      void'(post(other, 24'(i), 32'h44));
      void'(header(other, 24'(i), 32'h44, 2));
    end
    for (int i = 0; i < 6; i++) void'(header(comm, 24'h3, 32'(100 + i)));
    wait_idle();
    read_register(REG_DROPS, value);

    // host drains the bin, clears overflow, and matching resumes
    while (sb.model.live(UMQ, bin) > 0) begin
      void'(mprobe(comm, 0, 0, 1, 32'hFFFF_FFFF));
      wait_idle();
      release_handles();
    end
    select_bin(UMQ, bin);
    read_register(REG_BIN_COUNT, value);
    write_register(REG_OVERFLOW, 32'd1 << bin);
    read_register(REG_OVERFLOW, value);
    s = header(comm, 24'h1, 32'h1);
    expect_header(s, HDR_UNEXPECTED, "header after overflow cleared");
    s = post(comm, 24'h1, 32'h1);
    expect_command(s, POST_MATCHED, "post after overflow cleared");
    wait_idle();

    // PRQ bin filled by posts
    bin = 9;
    comm = comm_of_bin(bin);
    $display("full_bins: 64 receives in PRQ bin %0d", bin);
    for (int i = 0; i < 64; i++) void'(post(comm, 24'(i % 7), 32'(i), i % 9 == 0, i % 11 == 0 ? 32'hF : 32'h0));
    wait_idle();
    s = post(comm, 24'h1, 32'h999);
    expect_command(s, POST_FULL, "post into a full PRQ bin");
    s = header(comm, 24'h0, 32'h0);
    expect_header(s, HDR_DROPPED, "header with a matching receive in an overflowed bin");
    read_register(REG_OVERFLOW, value);
    select_bin(PRQ, bin);
    read_register(REG_BIN_COUNT, value);
    read_register(REG_BIN_SEQ, value);
    e = sb.model.list[PRQ][bin][5];
    s = cancel(e.comm, e.seq);
    expect_command(s, CANCEL_DONE, "cancel in an overflowed bin");
    s = probe(comm, 0, 0, 1, 32'hFFFF_FFFF);
    expect_command(s, PROBE_EMPTY, "probe of an empty UMQ in an overflowed bin");
    for (int i = 0; i < 5; i++) void'(header(comm, 24'(i), 32'(i), 1));
    wait_idle();
    drain_bin(bin);
    write_register(REG_OVERFLOW, 32'd1 << bin);
    for (int i = 0; i < 10; i++) begin
      void'(post(comm, 24'(i), 32'(i)));
      void'(header(comm, 24'(i), 32'(i), 3));
    end
    wait_idle();

    // both lists of one bin full at once
    bin = 20;
    comm = comm_of_bin(bin);
    $display("full_bins: both lists of bin %0d", bin);
    for (int i = 0; i < 64; i++) void'(post(comm, 24'h1, 32'(i)));
    for (int i = 0; i < 64; i++) void'(header(comm, 24'h2, 32'(i)));
    wait_idle();
    s = header(comm, 24'h2, 32'h1000);
    expect_header(s, HDR_DROPPED, "header into a full UMQ bin with a full PRQ bin");
    s = post(comm, 24'h3, 32'h1000);
    expect_command(s, POST_FULL, "post in an overflowed bin with both lists full");
    read_register(REG_STATUS, value);
    drain_bin(bin);
    read_register(REG_OVERFLOW, value);
    write_register(REG_OVERFLOW, 32'hFFFF_FFFF);
    s = header(comm, 24'h2, 32'h1);
    expect_header(s, HDR_UNEXPECTED, "header after both lists drained");
    read_register(REG_OVERFLOW, value);

    // R2-3 and the entry move
    spread_bin_pairs();
    move_races();
    for (int a = REG_HEADERS; a <= REG_DROPS; a++) read_register(8'(a), value);
  endtask

  // DR-10: handle table full and bad handles
  task test_handles();
    bit [15:0] comms[$];
    int serials[$];
    bit [31:0] value;
    result_t r;
    int s;
    int t;
    int found;
    int none;
    int free_handle;
    bit [15:0] comm;
    bit [15:0] big;
    bit [15:0] first_comm;
    bit [15:0] second_comm;
    bit [31:0] bad_handles[6];
    bit [15:0] cycle_comms[$];
    int full_table[$];
    int handle;

    // 70 messages spread over the bins
    for (int i = 0; i < 70; i++) begin
      comms.push_back(comm_of_bin(i % BINS));
      void'(header(comms[i], 24'(i), 32'(i)));
    end
    wait_idle();

    // 64 matched probes take every handle
    $display("handles: 64 matched probes");
    for (int i = 0; i < 64; i++) serials.push_back(mprobe(comms[i], 24'(i), 32'(i)));
    foreach (serials[i]) expect_command(serials[i], MPROBE_FOUND, "matched probe while handles are free");
    read_register(REG_STATUS, value);
    if (value[14:8] != 64) sb.fail($sformatf("STATUS shows %0d handles in use, expected 64", value[14:8]));

    // the 65th completes at once and removes nothing
    s = mprobe(comms[64], 24'd64, 32'd64);
    expect_command(s, MPROBE_NO_HANDLE, "65th matched probe");
    s = probe(comms[64], 24'd64, 32'd64);
    expect_command(s, PROBE_FOUND, "message after a matched probe without handle");

    // bad handles: out of range and free
    bad_handles = '{32'd64, 32'd65, 32'd127, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_0100};
    foreach (bad_handles[i]) begin
      s = mrecv(bad_handles[i]);
      expect_command(s, MRECV_BAD_HANDLE, "matched receive above 63");
    end

    // with the table full, each handle freed and taken again twice: the one free handle is
    // always found, since every other handle is in use and no matched probe is in flight
    $display("handles: each handle freed and taken again twice while the other 63 are in use");
    for (int i = 0; i < 128; i++) begin
      cycle_comms.push_back(comm_of_bin(i % BINS));
      void'(header(cycle_comms[i], 24'h300 + 24'(i), 32'h3000 + i));
    end
    wait_idle();
    full_table = sb.reported_handles;
    foreach (full_table[k]) begin
      handle = full_table[k];
      for (int round = 0; round < 2; round++) begin
        s = mrecv(handle);
        expect_command(s, MRECV_DONE, "matched receive of a handle in use, table full");
        s = mprobe(cycle_comms[2 * k + round], 24'h300 + 24'(2 * k + round), 32'h3000 + 2 * k + round);
        wait_command(s, r);
        if (r.kind != MPROBE_FOUND) sb.fail($sformatf("matched probe with handle %0d just freed: %s", handle, result_text(r)));
        handle = r.handle;
      end
    end

    // free them all, then free ones again
    serials.delete();
    while (sb.reported_handles.size() > 0) serials.push_back(mrecv(sb.reported_handles.pop_front()));
    foreach (serials[i]) expect_command(serials[i], MRECV_DONE, "matched receive of a handle in use");
    read_register(REG_STATUS, value);
    for (int h = 0; h < 64; h += 9) begin
      s = mrecv(h);
      expect_command(s, MRECV_BAD_HANDLE, "matched receive of a free handle");
    end

    // refill 63 handles
    $display("handles: 63 in use, two matched probes that hit");
    for (int i = 0; i < 63; i++) void'(header(comms[i], 24'(i), 32'h1000 + i));
    wait_idle();
    serials.delete();
    for (int i = 0; i < 63; i++) serials.push_back(mprobe(comms[i], 24'(i), 32'h1000 + i));
    wait_idle();

    // two hits on one bin: the first takes the last handle
    comm = comm_of_bin(5);
    void'(header(comm, 24'hA, 32'hA));
    void'(header(comm, 24'hB, 32'hB));
    wait_idle();
    s = mprobe(comm, 24'hA, 32'hA);
    t = mprobe(comm, 24'hB, 32'hB);
    expect_command(s, MPROBE_FOUND, "first of two matched probes for the last handle");
    expect_command(t, MPROBE_NO_HANDLE, "second of two matched probes for the last handle");
    s = probe(comm, 24'hB, 32'hB);
    expect_command(s, PROBE_FOUND, "message left by the matched probe without handle");

    // two hits on different bins
    r.handle = sb.reported_handles.pop_back();
    s = mrecv(r.handle);
    expect_command(s, MRECV_DONE, "free one handle");
    first_comm = comm_of_bin(11);
    second_comm = comm_of_bin(12);
    void'(header(first_comm, 24'hC, 32'hC));
    void'(header(second_comm, 24'hD, 32'hD));
    wait_idle();
    s = mprobe(first_comm, 24'hC, 32'hC);
    t = mprobe(second_comm, 24'hD, 32'hD);
    wait_command(s, r);
    found = int'(r.kind == MPROBE_FOUND);
    none = int'(r.kind == MPROBE_NO_HANDLE);
    wait_command(t, r);
    found += int'(r.kind == MPROBE_FOUND);
    none += int'(r.kind == MPROBE_NO_HANDLE);
    if (found != 1 || none != 1) sb.fail($sformatf("two matched probes for one handle: %0d found, %0d without handle", found, none));
    wait_idle();

    // a reserved handle that is not yet reported is bad, and a probe that misses frees it
    $display("handles: reserved handle and a matched probe that misses");
    r.handle = sb.reported_handles.pop_back();
    s = mrecv(r.handle);
    expect_command(s, MRECV_DONE, "free one handle");
    free_handle = -1;
    for (int h = 0; h < 64; h++) begin
      if (!sb.model.handle_used[h]) free_handle = h;
    end
    big = comm_of_bin(25);
    for (int i = 0; i < 60; i++) void'(header(big, 24'h7, 32'(i)));
    wait_idle();
    sb.reserved_receive_allowed = 1;
    s = mprobe(big, 24'h8, 32'h8);
    t = mrecv(free_handle);
    expect_command(s, PROBE_EMPTY, "matched probe that misses");
    expect_command(t, MRECV_BAD_HANDLE, "matched receive of a reserved handle");
    sb.reserved_receive_allowed = 0;

    // the last handle waits for a search that frees it
    s = mprobe(big, 24'h8, 32'h8);
    t = mprobe(big, 24'h7, 32'h3);
    expect_command(s, PROBE_EMPTY, "matched probe that misses");
    expect_command(t, MPROBE_FOUND, "matched probe after a freed reservation");
    read_register(REG_STATUS, value);
    release_handles();
    read_register(REG_STATUS, value);
    if (value[14:8] != 0) sb.fail($sformatf("STATUS shows %0d handles in use after freeing all", value[14:8]));

    // matched probes and receives mixed with traffic
    traffic_defaults();
    for (int b = 0; b < 6; b++) traffic_comms.push_back(comm_of_bin(b * 5));
    weight_mprobe = 30;
    weight_mrecv = 30;
    random_traffic(1500);
    release_handles();
  endtask

  // Configuration reads and writes during traffic
  task test_config();
    bit [31:0] value;
    bit [15:0] comm;
    int s;

    // registers after reset, and each address
    $display("config: registers after reset");
    check_cleared_registers();
    read_register(REG_ID, value);
    if (value != ID_VALUE) sb.fail($sformatf("ID %h", value));
    write_register(REG_SCRATCH, 32'hA5A5_0F0F);
    read_register(REG_SCRATCH, value);
    for (int a = 11; a < 256; a += 17) begin
      s = config_read(8'(a));
      expect_command(s, CMD_ERROR, "read of an address with no register");
      s = config_write(8'(a), rng.next());
      expect_command(s, CMD_ERROR, "write of an address with no register");
    end
    s = reserved_command();
    expect_command(s, CMD_ERROR, "reserved operation");

    // counters near their wrap
    write_register(REG_HEADERS, 32'hFFFF_FFFE);
    write_register(REG_MATCHES, 32'hFFFF_FFFF);
    write_register(REG_POSTS, 32'hFFFF_FFFD);
    write_register(REG_DROPS, 32'hFFFF_FFFF);
    comm = comm_of_bin(1);
    for (int i = 0; i < 5; i++) begin
      void'(post(comm, 24'(i), 32'h1));
      void'(header(comm, 24'(i), 32'h1, 2));
    end
    wait_idle();
    for (int a = REG_HEADERS; a <= REG_DROPS; a++) read_register(8'(a), value);

    // bin counts of a bin of several rows
    comm = comm_of_bin(17);
    for (int i = 0; i < 27; i++) void'(header(comm, 24'h1, 32'(i)));
    for (int i = 0; i < 19; i++) void'(post(comm, 24'h2, 32'(i)));
    wait_idle();
    select_bin(UMQ, 17);
    read_register(REG_BIN_COUNT, value);
    read_register(REG_BIN_SEQ, value);
    select_bin(PRQ, 17);
    read_register(REG_BIN_COUNT, value);
    read_register(REG_BIN_SEQ, value);
    read_register(REG_BIN_SELECT, value);

    // traffic with configuration commands among it
    $display("config: reads and writes during traffic");
    traffic_defaults();
    for (int b = 0; b < 5; b++) begin
      traffic_comms.push_back(comm_of_bin(b * 3 + 1));
      traffic_comms.push_back(comm_of_bin(b * 3 + 1));
    end
    traffic_comms.push_back(comm_of_bin(17));
    weight_config_read = 30;
    weight_config_write = 10;
    weight_state_write = 4;
    random_traffic(5000);
    wait_idle();
    for (int a = 0; a <= 10; a++) read_register(8'(a), value);
  endtask

  // Sequence numbers: wrap, age order across it, and the lap rule
  task test_seq_wrap();
    bit [15:0] comm;
    bit [31:0] value;
    int bin;
    int s;

    // UMQ numbers across the wrap, taken oldest first
    bin = 4;
    comm = comm_of_bin(bin);
    $display("seq_wrap: UMQ bin %0d across the wrap", bin);
    select_bin(UMQ, bin);
    write_register(REG_BIN_SEQ, 32'h003F_FFFD);
    for (int i = 0; i < 7; i++) void'(header(comm, 24'h1, 32'h5));
    wait_idle();
    read_register(REG_BIN_SEQ, value);
    for (int i = 0; i < 3; i++) void'(probe(comm, 24'h1, 32'h5));
    for (int i = 0; i < 7; i++) void'(post(comm, 24'h1, 32'h5));
    wait_idle();

    // PRQ numbers across the wrap with multi-row searches and inserts
    bin = 13;
    comm = comm_of_bin(bin);
    $display("seq_wrap: PRQ bin %0d across the wrap, 30 receives", bin);
    select_bin(PRQ, bin);
    write_register(REG_BIN_SEQ, 32'h003F_FFF0);
    for (int i = 0; i < 30; i++) void'(post(comm, 24'(i % 2), 32'h9, i % 5 == 0));
    wait_idle();
    for (int i = 0; i < 30; i++) begin
      void'(header(comm, 24'(i % 3), 32'h9));
      void'(post(comm, 24'(i % 2), 32'h9));
    end
    wait_idle();
    read_register(REG_BIN_SEQ, value);
    drain_bin(bin);

    // lap rule in the UMQ: a store at the start of half 0 with entry 5 still stored
    bin = 22;
    comm = comm_of_bin(bin);
    $display("seq_wrap: lap rule in UMQ bin %0d", bin);
    select_bin(UMQ, bin);
    write_register(REG_BIN_SEQ, 32'h0000_0005);
    void'(header(comm, 24'h1, 32'h1));
    wait_idle();
    write_register(REG_BIN_SEQ, 32'h003F_FFFE);
    void'(header(comm, 24'h2, 32'h2));
    void'(header(comm, 24'h3, 32'h3));
    wait_idle();
    s = header(comm, 24'h4, 32'h4);
    expect_header(s, HDR_DROPPED, "store at number 0 with entry 5 stored");
    read_register(REG_STATUS, value);
    if (!value[0]) sb.fail("STATUS.lap not set after a refused store");
    read_register(REG_BIN_SEQ, value);
    if (value[21:0] != 0) sb.fail($sformatf("counter moved to %h after a refused store", value[21:0]));
    read_register(REG_OVERFLOW, value);
    s = post(comm, 24'h1, 32'h1);
    expect_command(s, POST_FULL, "post in a bin put in overflow by the lap rule");
    s = mprobe(comm, 0, 0, 1, 32'hFFFF_FFFF);
    expect_command(s, MPROBE_FOUND, "oldest entry across the wrap");
    release_handles();
    drain_bin(bin);
    write_register(REG_OVERFLOW, 32'd1 << bin);
    write_register(REG_STATUS, 32'h1);
    s = header(comm, 24'h5, 32'h5);
    expect_header(s, HDR_UNEXPECTED, "store at number 0 after the bin drained");
    wait_idle();

    // lap rule in the PRQ at the start of half 1
    bin = 30;
    comm = comm_of_bin(bin);
    $display("seq_wrap: lap rule in PRQ bin %0d", bin);
    select_bin(PRQ, bin);
    write_register(REG_BIN_SEQ, 32'h0020_0005);
    void'(post(comm, 24'h1, 32'h1));
    wait_idle();
    write_register(REG_BIN_SEQ, 32'h001F_FFFF);
    void'(post(comm, 24'h2, 32'h2));
    wait_idle();
    s = post(comm, 24'h3, 32'h3);
    expect_command(s, POST_FULL, "store at number 200000 with entry 200005 stored");
    read_register(REG_STATUS, value);
    read_register(REG_BIN_SEQ, value);
    s = header(comm, 24'h1, 32'h1);
    expect_header(s, HDR_DROPPED, "header in a bin put in overflow by the lap rule");
    drain_bin(bin);
    write_register(REG_OVERFLOW, 32'd1 << bin);
    write_register(REG_STATUS, 32'h1);
    read_register(REG_STATUS, value);
    s = post(comm, 24'h3, 32'h3);
    expect_command(s, POST_POSTED, "store at number 200000 after the bin drained");
    s = header(comm, 24'h3, 32'h3);
    expect_header(s, HDR_MATCHED, "header for that receive");

    // no refusal at the half boundary when the half is empty
    bin = 6;
    comm = comm_of_bin(bin);
    select_bin(UMQ, bin);
    write_register(REG_BIN_SEQ, 32'h001F_FFFE);
    for (int i = 0; i < 4; i++) void'(header(comm, 24'h1, 32'(i)));
    wait_idle();
    read_register(REG_STATUS, value);
    drain_bin(bin);

    // counter moved ahead while entries are stored: the older entry still wins
    $display("seq_wrap: counters moved ahead with entries stored");
    bin = 11;
    comm = comm_of_bin(bin);
    void'(header(comm, 24'h2, 32'h5));
    wait_idle();
    select_bin(UMQ, bin);
    write_register(REG_BIN_SEQ, {10'd0, sb.model.counter[UMQ][bin] + 22'h1000});
    void'(header(comm, 24'h2, 32'h5));
    wait_idle();
    s = post(comm, 24'h2, 32'h5);
    expect_command(s, POST_MATCHED, "post after the UMQ counter moved ahead");
    void'(probe(comm, 24'h2, 32'h5));
    wait_idle();
    drain_bin(bin);
    bin = 12;
    comm = comm_of_bin(bin);
    void'(post(comm, 24'h2, 32'h5));
    wait_idle();
    select_bin(PRQ, bin);
    write_register(REG_BIN_SEQ, {10'd0, sb.model.counter[PRQ][bin] + 22'h1000});
    void'(post(comm, 24'h2, 32'h5));
    wait_idle();
    s = header(comm, 24'h2, 32'h5);
    expect_header(s, HDR_MATCHED, "header after the PRQ counter moved ahead");
    wait_idle();
    drain_bin(bin);

    // DR-6: the valid bit on communicator 0
    $display("seq_wrap: wildcard key on communicator 0");
    s = header(16'h0000, 24'h0, 32'h0);
    expect_header(s, HDR_UNEXPECTED, "message on communicator 0");
    s = post(16'h0000, 24'h0, 32'h0, 1, 32'hFFFF_FFFF);
    expect_command(s, POST_MATCHED, "wildcard post against one live entry");
    s = probe(16'h0000, 24'h0, 32'h0, 1, 32'hFFFF_FFFF);
    expect_command(s, PROBE_EMPTY, "wildcard probe of an empty bin 0");
    s = mprobe(16'h0000, 24'h0, 32'h0, 1, 32'hFFFF_FFFF);
    expect_command(s, PROBE_EMPTY, "wildcard matched probe of an empty bin 0");
    s = post(16'h0000, 24'h0, 32'h0, 1, 32'hFFFF_FFFF);
    expect_command(s, POST_POSTED, "wildcard post against an empty bin 0");
    s = header(16'h0000, 24'h0, 32'h0);
    expect_header(s, HDR_MATCHED, "header against the wildcard receive");
    s = header(16'h0000, 24'h0, 32'h0);
    expect_header(s, HDR_UNEXPECTED, "header against an empty PRQ bin 0");
    for (int i = 0; i < 9; i++) void'(header(16'h0000, 24'(i), 32'(i)));
    wait_idle();
    for (int i = 0; i < 10; i++) void'(post(16'h0000, 24'h0, 32'h0, 1, 32'hFFFF_FFFF));
    wait_idle();
    s = post(16'h0000, 24'h0, 32'h0, 1, 32'hFFFF_FFFF);
    expect_command(s, POST_POSTED, "wildcard post after the bin emptied");
    s = cancel(16'h0000, 22'h0);
    wait_idle();
    drain_bin(0);

    // each bin's counters set to a pattern, then to its complement: every stored number shows
    // the counter of its own bin and list
    $display("seq_wrap: counters of every bin set to a pattern and its complement");
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < BINS; b++) drain_bin(b);
      for (int b = 0; b < BINS; b++) begin
        for (int l = 0; l < 2; l++) begin
          bit [21:0] pattern;
          pattern = 22'h2A_5A5A ^ (22'(b) * 22'h0_4211) ^ (l == UMQ ? 22'h1_5555 : 22'h0);
          if (pass == 1) pattern = ~pattern;
          select_bin(l, b);
          write_register(REG_BIN_SEQ, {10'd0, pattern});
        end
      end
      for (int b = 0; b < BINS; b++) begin
        comm = comm_of_bin(b);
        void'(post(comm, 24'h1, 32'hA));
        void'(header(comm, 24'h2, 32'hB));
      end
      wait_idle();
    end
    for (int b = 0; b < BINS; b++) drain_bin(b);
  endtask

  // Reset in mid-traffic, and an access in the first ready cycle
  task test_reset();
    bit [15:0] comm;
    int bin;

    for (int round = 0; round < 3; round++) begin
      $display("reset: round %0d, traffic then reset", round);
      traffic_defaults();
      for (int b = 0; b < 8; b++) traffic_comms.push_back(comm_of_bin(rng.range(0, BINS - 1)));

      // state that reset must clear: handles, counters, overflow, lap, registers
      bin = rng.range(0, BINS - 1);
      comm = comm_of_bin(bin);
      for (int i = 0; i < 65; i++) void'(header(comm, 24'h1, 32'(i)));
      for (int i = 0; i < 5; i++) void'(mprobe(comm, 24'h1, 32'(i)));
      void'(config_write(REG_SCRATCH, rng.next()));
      void'(config_write(REG_BIN_SELECT, 32'h25));
      wait_idle();
      select_bin(PRQ, bin);
      void'(config_write(REG_BIN_SEQ, 32'h003F_FFFE));
      void'(post(comm_of_bin((bin + 1) % BINS), 24'h1, 32'h1));

      // reset with operations in flight
      traffic_done = 0;
      fork
        begin
          random_traffic(100000);
          traffic_done = 1;
        end
      join_none
      tick(rng.range(200, 600));
      traffic_stop = 1;
      reset_engine(rng.range(4, 12), 1);
      while (!traffic_done) tick();
      check_cleared_registers();
      foreach (traffic_comms[i]) void'(probe(traffic_comms[i], 0, 0, 1, 32'hFFFF_FFFF));
      void'(probe(comm, 0, 0, 1, 32'hFFFF_FFFF));
      void'(mrecv(0));
      void'(header(comm, 24'h1, 32'h1));
      wait_idle();
    end

    // R3-7: reset in the middle of an entry move, with a header and a post of the moving bin in
    // the first ready cycle; the copy must not come back as an entry
    for (int l = 0; l < 2; l++) begin
      for (int offset = 0; offset < 72; offset += 8) begin
        bit [31:0] value;
        entry_t e;
        int s;
        bin = 22;
        move_setup(l, bin, comm, e);
        tick(offset);
        reset_first_bin = bin;
        reset_engine(rng.range(4, 8), 1);
        reset_first_bin = -1;
        select_bin(l, bin);
        read_register(REG_BIN_COUNT, value);
        if (value[6:0] != 7'd0) sb.fail($sformatf("R3-7: bin %0d of list %0d holds %0d entries after a reset", bin, l, value[6:0]));
        if (l == PRQ) begin
          s = header(comm, 24'h5, e.tag);
          expect_header(s, HDR_UNEXPECTED, "R3-7: header with the key of the moved receive after a reset");
        end else begin
          s = probe(comm, 24'h6, e.tag);
          expect_command(s, PROBE_EMPTY, "R3-7: probe for the moved message after a reset");
        end
        wait_idle();
      end
      $display("reset: %s bin reset at 9 points of an entry move", l == PRQ ? "PRQ" : "UMQ");
    end
  endtask

  // Back-pressure on results, DR-8
  task test_backpressure();
    bit [15:0] comm;
    int p;
    int h;

    // post reported posted, header matched, results held for 30 cycles
    $display("backpressure: post and matching header behind a stalled result port");
    for (int round = 0; round < 6; round++) begin
      comm = comm_of_bin(rng.range(0, BINS - 1));
      result_force_stall = 1;
      p = post(comm, 24'h1, 32'h1);
      h = header(comm, 24'h1, 32'h1, 12 + round);
      void'(header(comm_of_bin(rng.range(0, BINS - 1)), 24'h1, 32'h1, 14));
      void'(probe(comm, 0, 0, 1, 32'hFFFF_FFFF, 15));
      tick(30);
      result_force_stall = 0;
      expect_command(p, POST_POSTED, "post before a matching header under back-pressure");
      expect_header(h, HDR_MATCHED, "header after its post under back-pressure");
      wait_idle();
    end

    // random traffic with res_ready toggling and long stalls
    $display("backpressure: random traffic, res_ready toggling");
    sb.check_latency = 0;
    traffic_defaults();
    for (int b = 0; b < 4; b++) begin
      traffic_comms.push_back(comm_of_bin(b * 8));
      traffic_comms.push_back(comm_of_bin(b * 8 + 1));
    end
    traffic_comms.push_back(comm_of_bin(0));
    result_stall_percent = 50;
    result_long_stall_percent = 1;
    header_gap_percent = 10;
    random_traffic(6000);
    wait_idle();

    // results of other bins wait behind a stalled port while a command of a bin with a header
    // in flight is decided; res_ready rises at a swept cycle around that decision
    $display("backpressure: waiting results and a command decided with a same-bin header in flight");
    result_stall_percent = 0;
    result_long_stall_percent = 0;
    header_gap_percent = 0;
    begin
      bit [15:0] comm_c;
      bit [15:0] comm_a[3];
      int k_serial;
      int iteration;
      drain_bin(5);
      comm_c = comm_of_bin(5);
      for (int i = 0; i < 3; i++) begin
        drain_bin(10 + i);
        comm_a[i] = comm_of_bin(10 + i);
      end
      for (int i = 0; i < 10; i++) void'(header(comm_c, 24'h77, 32'(i)));
      wait_idle();
      iteration = 0;
      for (int g = 0; g < 5; g++) begin
        for (int d = 0; d < 10; d++) begin
          iteration++;
          void'(post(comm_c, 24'h88, 32'h100 + iteration));
          wait_idle();
          result_force_stall = 1;
          for (int i = 0; i < 3; i++) void'(probe(comm_a[i], 24'h1, 32'h1));
          k_serial = probe(comm_c, 24'h55, 32'h0);
          while (!command_ids.exists(k_serial)) tick();
          void'(header(comm_c, 24'h88, 32'h100 + iteration, g));
          tick(d);
          result_force_stall = 0;
          wait_idle();
        end
      end
      drain_bin(5);
    end
  endtask

  // Random mix on a few bins
  task test_random();
    $display("random: mixed traffic on shared bins");
    traffic_defaults();
    for (int b = 0; b < 3; b++) begin
      traffic_comms.push_back(comm_of_bin(b * 10));
      traffic_comms.push_back(comm_of_bin(b * 10));
      traffic_comms.push_back(comm_of_bin(b * 10));
    end
    for (int b = 0; b < 4; b++) traffic_comms.push_back(comm_of_bin(rng.range(0, BINS - 1)));
    header_gap_percent = 5;
    command_gap_percent = 5;
    random_traffic(8000);
    wait_idle();
  endtask

  // All traffic on one communicator
  task test_one_comm();
    bit [31:0] value;
    $display("one_comm: every operation on one communicator");
    traffic_defaults();
    traffic_comms.push_back(comm_of_bin(rng.range(0, BINS - 1)));
    traffic_cap = 40;
    traffic_header_percent = 80;
    traffic_command_percent = 90;
    weight_config_read = 4;
    random_traffic(6000);
    wait_idle();
    select_bin(UMQ, bin_of(traffic_comms[0]));
    read_register(REG_BIN_COUNT, value);
    select_bin(PRQ, bin_of(traffic_comms[0]));
    read_register(REG_BIN_COUNT, value);
  endtask

  // --------------------------------------------------------------------------
  // Result egress order (test=egress_order)
  // --------------------------------------------------------------------------

  // A header result waits in the egress behind a command result of its own
  // bin, with command results of two other bins queued beside them. The
  // header result must leave after the command result of its bin (decision
  // order) and before the command results of the other bins (a header result
  // goes before a command result of another bin). The result port is held
  // while the four commands and the header are decided: the first command
  // result fills the output register and the next three fill the command
  // queue in decision order, so the command of the header's bin takes queue
  // place 'place' (0 to 2).
  task egress_header_first(int place);
    int bin_list[4];
    bit [15:0] comm[4];
    int first_serial;
    int own_serial;
    int header_serial;
    int other_serial[2];
    int n;
    result_t r;
    longint own_out;
    longint header_out;
    longint other_out;

    for (int k = 0; k < 4; k++) begin
      bin_list[k] = (5 + 8 * place + 2 * k) % BINS;
      drain_bin(bin_list[k]);
      comm[k] = comm_of_bin(bin_list[k]);
    end
    wait_idle();

    // four probes with the result port held, six cycles apart so that they
    // are decided in order
    result_force_stall = 1;
    first_serial = probe(comm[1], 24'h1, 32'h1);
    n = 0;
    for (int q = 0; q < 3; q++) begin
      if (q == place) begin
        own_serial = probe(comm[0], 24'h2, 32'h2, 0, 0, 6 * (q + 1));
      end else begin
        other_serial[n] = probe(comm[2 + n], 24'h3, 32'h3, 0, 0, 6 * (q + 1));
        n++;
      end
    end

    // the header of the same bin, accepted once that probe has been decided
    tick(60);
    if (!command_ids.exists(own_serial) || !command_ids.exists(other_serial[0]) || !command_ids.exists(other_serial[1])) begin
      sb.fail($sformatf("egress_order: place %0d, probes not taken while results were held", place));
    end
    header_serial = header(comm[0], 24'h4, 32'h4);
    tick(30);
    if (!header_ids.exists(header_serial)) begin
      sb.fail($sformatf("egress_order: place %0d, header not taken while results were held", place));
    end
    result_force_stall = 0;

    // order of the results on the port
    wait_command(first_serial, r);
    wait_command(own_serial, r);
    own_out = sb.commands[command_ids[own_serial]].finished;
    wait_header(header_serial, r);
    header_out = sb.headers[header_ids[header_serial]].finished;
    if (own_out > header_out) begin
      sb.fail($sformatf("egress_order: place %0d, header result of bin %0d at cycle %0d before the earlier command result of its bin at cycle %0d",
                        place, bin_list[0], header_out, own_out));
    end
    for (int k = 0; k < 2; k++) begin
      wait_command(other_serial[k], r);
      other_out = sb.commands[command_ids[other_serial[k]]].finished;
      if (other_out < header_out) begin
        sb.fail($sformatf("egress_order: place %0d, command result of bin %0d at cycle %0d before the waiting header result of bin %0d at cycle %0d",
                          place, bin_list[2 + k], other_out, bin_list[0], header_out));
      end
    end
    $display("egress_order: place %0d, command result of bin %0d at cycle %0d, header result at cycle %0d",
             place, bin_list[0], own_out, header_out);
  endtask

  task test_egress_order();
    bit check_latency;
    $display("egress_order: header result behind a command result of its bin, command results of other bins queued");
    check_latency = sb.check_latency;
    sb.check_latency = 0;
    for (int place = 0; place < 3; place++) begin
      egress_header_first(place);
    end
    wait_idle();
    sb.check_latency = check_latency;
  endtask


  // ---------------------------------------------------------------------------
  // Directed cases for the egress urgency rule and for merges that meet a
  // forwarded insert (tests urgent_order and merge_forward)
  // ---------------------------------------------------------------------------

  // urgent_order: among waiting command results, those of a bin with a header
  // in flight go first (plan, section Result order, credit and urgency): the
  // header is issued and undecided, or its result waits in the egress behind
  // them. Bin X's header is decided first, in PRQ context 0, and its result is
  // ahead of X's command result, so X is not urgent once that header is
  // decided. Bin Y's last header is ordered after Y's probe, so Y is urgent
  // until that header's result leaves. X's probe is decided before Y's probe,
  // so its result is the older of the two command results. The result port is
  // held low until all are decided; Y's probe result must then leave before
  // X's. Each round starts from a reset, so that header X takes context 0.
  int urgent_rounds;
  int urgent_checked;

  task test_urgent_order();
    bit [15:0] comm_x;
    bit [15:0] comm_y;
    int hx;
    int hy0;
    int hy;
    int px;
    int py;
    result_t r;
    bit latency_checked;

    urgent_rounds = 0;
    urgent_checked = 0;
    latency_checked = sb.check_latency;
    for (int round = 0; round < 12; round++) begin
      urgent_rounds++;
      reset_engine(6, 0);
      comm_x = comm_of_bin(6);
      comm_y = comm_of_bin(21);

      // three full PRQ rows in both bins that no header below matches
      for (int i = 0; i < 3 * ROW_ENTRIES; i++) begin
        void'(post(comm_x, 24'h5, 32'h2000 + i));
        void'(post(comm_y, 24'h5, 32'h2000 + i));
      end
      wait_idle();

      // the held result port keeps these headers past the latency bound
      sb.check_latency = 0;
      result_force_stall = 1;
      // the delays of Y's probe and last header are swept: the probe must come
      // with or after Y's first header, and the last header after the probe's
      // issue but while X's header is undecided, so that it takes another context
      hx = header(comm_x, 24'h9, 32'h1);
      hy0 = header(comm_y, 24'h9, 32'h1);
      hy = header(comm_y, 24'h9, 32'h3, 4 + round % 4);
      px = probe(comm_x, 24'h9, 32'h2);
      py = probe(comm_y, 24'h9, 32'h2, 0, 0, 2 + round / 4);
      tick(60);
      result_force_stall = 0;
      wait_command(px, r);
      wait_command(py, r);
      wait_header(hy, r);
      wait_idle();
      sb.check_latency = latency_checked;

      // the case holds when X's probe came with or after X's header, Y's probe with or
      // after Y's first header, and Y's probe was decided before Y's last header
      if (sb.commands[command_ids[px]].accepted >= sb.headers[header_ids[hx]].accepted
          && sb.commands[command_ids[py]].accepted >= sb.headers[header_ids[hy0]].accepted
          && sb.commands[command_ids[py]].finished < sb.headers[header_ids[hy]].finished) begin
        urgent_checked++;
        if (sb.commands[command_ids[px]].finished < sb.commands[command_ids[py]].finished) begin
          sb.fail($sformatf("urgent_order round %0d: probe of bin 6, no header in flight, left at cycle %0d before probe of bin 21, its header result waiting behind it, at cycle %0d",
                            urgent_rounds, sb.commands[command_ids[px]].finished, sb.commands[command_ids[py]].finished));
        end
      end

      // after the last round: at least one must have set up the case
      if (round == 11) begin
        $display("urgent_order: %0d of %0d rounds set up the case", urgent_checked, urgent_rounds);
        if (urgent_checked == 0) sb.fail("urgent_order: no round set up the case");
      end
    end
    for (int extra = 0; extra < 2; extra++) urgent_stale_case(extra);
  endtask

  // urgent_order, second case: a bin whose header has been decided is not
  // urgent. After a reset the header of bin 6 takes PRQ context 0 and is
  // decided; no other header follows, so the context keeps its bin and op.
  // With the result port held, a probe of bin 12 takes the output register,
  // `extra` probes of bins 13 and up and a probe of bin 9 are decided next,
  // and a probe of bin 6 after the header. No bin has an undecided header, so
  // the command results must leave in decision order, which puts each of
  // them in turn into a different command slot.
  task urgent_stale_case(int extra);
    int pf;
    int serials[$];
    int hx;
    result_t r;
    bit latency_checked;
    reset_engine(6, 0);
    latency_checked = sb.check_latency;
    sb.check_latency = 0;
    result_force_stall = 1;
    pf = probe(comm_of_bin(12), 24'h9, 32'h2);
    while (!command_ids.exists(pf)) tick();
    tick(12);
    for (int k = 0; k < extra; k++) begin
      serials.push_back(probe(comm_of_bin(13 + k), 24'h9, 32'h2));
      while (!command_ids.exists(serials[k])) tick();
      tick(12);
    end
    serials.push_back(probe(comm_of_bin(9), 24'h9, 32'h2));
    while (!command_ids.exists(serials[extra])) tick();
    tick(12);
    hx = header(comm_of_bin(6), 24'h9, 32'h1);
    while (!header_ids.exists(hx)) tick();
    tick(12);
    serials.push_back(probe(comm_of_bin(6), 24'h9, 32'h2));
    while (!command_ids.exists(serials[extra + 1])) tick();
    tick(20);
    result_force_stall = 0;
    foreach (serials[k]) wait_command(serials[k], r);
    wait_header(hx, r);
    wait_idle();
    sb.check_latency = latency_checked;
    for (int k = 1; k < serials.size(); k++) begin
      if (sb.commands[command_ids[serials[k]]].finished < sb.commands[command_ids[serials[k - 1]]].finished) begin
        sb.fail($sformatf("urgent_order: with %0d extra probes, command result %0d of %0d left at cycle %0d before the older one at cycle %0d, no bin urgent",
                          extra, k, serials.size(), sb.commands[command_ids[serials[k]]].finished,
                          sb.commands[command_ids[serials[k - 1]]].finished));
      end
    end
    $display("urgent_order: decided header's bin, %0d extra probes: order of the command results checked", extra);
  endtask

  // merge_forward: a search that already holds all its candidates meets an
  // insert of its own bin and key broadcast in a merge cycle, with a merge
  // count of four. The forwarded insert is newer than every candidate and is
  // dropped; it must not take a candidate's place. A UMQ bin of seven rows holds one entry that matches
  // the post in each row, so from the fourth row on every merge holds three
  // kept candidates and one hit. A post of that key is followed by a matching
  // header at a swept gap; the header, ordered first, finds no receive and is
  // stored while the post reads its rows. The post must take the oldest
  // matching message. Each gap starts from a reset and a refilled bin.
  task test_merge_forward();
    bit [15:0] comm;
    int p;
    int h;
    for (int gap = 0; gap < 16; gap++) begin
      reset_engine(6, 0);
      comm = comm_of_bin(9);
      for (int i = 0; i < 7 * ROW_ENTRIES; i++) begin
        if (i % ROW_ENTRIES == 0) void'(header(comm, 24'h7, 32'h77));
        else void'(header(comm, 24'h7, 32'h1000 + i));
      end
      wait_idle();
      p = post(comm, 24'h7, 32'h77);
      h = header(comm, 24'h7, 32'h77, gap);
      expect_command(p, POST_MATCHED, $sformatf("merge_forward gap %0d: post with one match in each of seven rows", gap));
      expect_header(h, HDR_UNEXPECTED, $sformatf("merge_forward gap %0d: header ordered before the searching post", gap));
      wait_idle();
    end
    $display("merge_forward: 16 gaps between a post of seven rows and a matching header");

    // The same in the PRQ: a PRQ bin of seven rows holds receives of the key
    // in the first three slots of its first row and in the first slot of
    // every other row, so from the second row on every merge holds three kept
    // candidates and a hit in its first slot. A header of another key reads
    // the seven rows; a post of the key, ordered after it, finds no message
    // and is stored once that header is decided, while a header of the key,
    // ordered after the post, merges its rows. That header must take the
    // oldest receive of the key.
    for (int gap = 0; gap < 8; gap++) begin
      int h0;
      int h1;
      reset_engine(6, 0);
      comm = comm_of_bin(9);
      for (int i = 0; i < 7 * ROW_ENTRIES; i++) begin
        if (i < 3 || i % ROW_ENTRIES == 0) void'(post(comm, 24'h7, 32'h77));
        else void'(post(comm, 24'h7, 32'h1000 + i));
      end
      wait_idle();
      h0 = header(comm, 24'h7, 32'h55);
      while (!header_ids.exists(h0)) tick();
      p = post(comm, 24'h7, 32'h77);
      while (!command_ids.exists(p)) tick();
      h1 = header(comm, 24'h7, 32'h77, gap);
      expect_header(h0, HDR_UNEXPECTED, $sformatf("merge_forward gap %0d: header of another key over seven PRQ rows", gap));
      expect_command(p, POST_POSTED, $sformatf("merge_forward gap %0d: post stored while a header of its key searches", gap));
      expect_header(h1, HDR_MATCHED, $sformatf("merge_forward gap %0d: header with receives of its key in every row", gap));
      wait_idle();
    end
    $display("merge_forward: 8 gaps between a stored post and a header of seven PRQ rows");
  endtask


  // ---------------------------------------------------------------------------
  // Entry move beside a search in each context (test move_context)
  // ---------------------------------------------------------------------------

  // Bin of the moves, and the waits swept before the removal that makes it
  // spread, 0 to 62 cycles in steps of two: in cycles without a decision the
  // scan moves on by one bin every second cycle and passes a bin once in 64
  localparam int CONTEXT_BIN = 22;
  localparam int CONTEXT_WAITS = 32;

  // Entries of a list in a bin that occupy the given rows without being spread
  function int context_entries(int rows);
    return rows <= 2 ? ROW_ENTRIES * rows - 4 : ROW_ENTRIES * (rows - 1) + 1;
  endfunction

  // Receives (PRQ) or messages (UMQ) of source 7 and tags from 0x100 in a bin
  task context_fill(int l, int bin, int entries, bit [15:0] upper);
    for (int i = 0; i < entries; i++) begin
      if (l == PRQ) void'(post(comm_in_bin(bin, upper), 24'h7, 32'h100 + i));
      else void'(header(comm_in_bin(bin, upper), 24'h7, 32'h100 + i));
    end
    wait_idle();
  endtask

  // As move_setup, on an empty list of a bin: 24 entries fill rows 0 to 2,
  // and removals leave entry 16 alone in row 2 and slot 1 of row 0 free. The
  // last removal, which makes the bin spread, comes after the given wait, so
  // that the scan meets the bin at a swept time.
  task context_spread_bin(int l, int bin, bit [15:0] comm, int wait_cycles, output entry_t e);
    bit [21:0] seqs[$];
    result_t r;
    int last;
    for (int i = 0; i < 24; i++) begin
      if (l == PRQ) void'(post(comm, 24'h5, 32'h2000 + i));
      else void'(header(comm, 24'h6, 32'h3000 + i));
    end
    wait_idle();
    for (int i = 17; i < 24; i++) seqs.push_back(sb.model.list[l][bin][i].seq);
    seqs.push_back(sb.model.list[l][bin][1].seq);
    e = sb.model.list[l][bin][16];
    foreach (seqs[i]) begin
      if (i == 7) begin
        wait_idle();
        tick(wait_cycles);
      end
      if (l == PRQ) last = cancel(comm, seqs[i]);
      else last = post(comm, 24'h6, 32'h3000 + (i < 7 ? 17 + i : 1));
    end
    wait_command(last, r);
  endtask

  // UMQ move with a post of the moving message in UMQ context c (MUT-94).
  // The PRQ of the bin holds 60 receives in eight rows. Two headers of the
  // bin take receives; c probes of bins 12 and 13 that find nothing take the
  // lower UMQ contexts; the post, offered four cycles after them at the
  // earliest, reads its three rows and waits for the headers, which read
  // eight rows each. The switch must wait for the post, whose removal at the
  // source then ends the move; a probe of its key finds nothing.
  task move_context_umq(int c, int wait_cycles);
    bit [15:0] comm;
    entry_t e;
    int s;
    reset_engine(6, 0);
    for (int b = 12; b < 12 + c; b++) context_fill(UMQ, b, context_entries(1), 16'h5500);
    context_fill(PRQ, CONTEXT_BIN, 60, 16'h5b00);
    comm = comm_in_bin(CONTEXT_BIN, 16'h5a00);
    context_spread_bin(UMQ, CONTEXT_BIN, comm, wait_cycles, e);
    for (int i = 0; i < 2; i++) void'(header(comm_in_bin(CONTEXT_BIN, 16'h5b00), 24'h7, 32'h100 + i));
    for (int i = 0; i < c; i++) void'(probe(comm_in_bin(12 + i, 16'h5500), 24'h7, 32'h5555));
    s = post(comm, 24'h6, e.tag, 0, 0, 4);
    expect_command(s, POST_MATCHED, $sformatf("move_context: post of the moving message in UMQ context %0d, wait %0d", c, wait_cycles));
    s = probe(comm, 24'h6, e.tag);
    expect_command(s, PROBE_EMPTY, $sformatf("move_context: probe of the message taken in UMQ context %0d, wait %0d", c, wait_cycles));
    wait_idle();
  endtask

  // PRQ move with a cancel of the moving receive in PRQ context c, 0 or 1.
  // UMQ bins 12 and 22 hold 57 messages each in eight rows. A probe of bin
  // 12 and a probe of bin 22, both finding nothing, take UMQ contexts 0 and
  // 1, so that the second reads its eight rows after the first. For context
  // 1 a header of bin 14 (one row) takes PRQ context 0 as the cancel comes.
  // The cancel reads its three rows and waits for the probe of its bin. The
  // switch must wait for the cancel, whose removal at the source then ends
  // the move; a second cancel finds nothing.
  task move_context_prq(int c, int wait_cycles);
    bit [15:0] comm;
    entry_t e;
    int s;
    reset_engine(6, 0);
    if (c > 0) context_fill(PRQ, 14, context_entries(1), 16'h5600);
    context_fill(UMQ, 12, context_entries(8), 16'h5500);
    context_fill(UMQ, CONTEXT_BIN, context_entries(8), 16'h5c00);
    comm = comm_in_bin(CONTEXT_BIN, 16'h5a00);
    context_spread_bin(PRQ, CONTEXT_BIN, comm, wait_cycles, e);
    void'(probe(comm_in_bin(12, 16'h5500), 24'h7, 32'h5555));
    void'(probe(comm_in_bin(CONTEXT_BIN, 16'h5c00), 24'h7, 32'h5555));
    if (c > 0) void'(header(comm_in_bin(14, 16'h5600), 24'h8, 32'h9999, 4));
    s = cancel(comm, e.seq);
    expect_command(s, CANCEL_DONE, $sformatf("move_context: cancel of the moving receive in PRQ context %0d, wait %0d", c, wait_cycles));
    s = cancel(comm, e.seq);
    expect_command(s, CANCEL_NOT_FOUND, $sformatf("move_context: second cancel of the receive in PRQ context %0d, wait %0d", c, wait_cycles));
    wait_idle();
  endtask

  // A move waiting to switch while a search of the moving entry is in flight
  // in each context that a search of that list can take with the lower ones
  // busy: UMQ contexts 0 to 2, and PRQ contexts 0 and 1 (a cancel issues with
  // two PRQ contexts free and takes the lowest free one, so with N_SEARCH = 3
  // never context 2). Each case starts from a reset.
  task test_move_context();
    int errors;
    $display("move_context: entry moves with a search of the moving entry in each context, %0d waits each", CONTEXT_WAITS);
    for (int c = 0; c < 3; c++) begin
      errors = sb.errors;
      for (int w = 0; w < CONTEXT_WAITS; w++) move_context_umq(c, 2 * w);
      $display("move_context: UMQ move, post in UMQ context %0d: %0d cases, %0d errors", c, CONTEXT_WAITS, sb.errors - errors);
    end
    for (int c = 0; c < 2; c++) begin
      errors = sb.errors;
      for (int w = 0; w < CONTEXT_WAITS; w++) move_context_prq(c, 2 * w);
      $display("move_context: PRQ move, cancel in PRQ context %0d: %0d cases, %0d errors", c, CONTEXT_WAITS, sb.errors - errors);
    end
  endtask


  // ---------------------------------------------------------------------------
  // Header admission under command streams and after result stalls
  // (tests cancel_stream, cancel_fair and stall_latency)
  // ---------------------------------------------------------------------------

  // Longest time, in cycles, that commands may keep hdr_ready low while a
  // header is offered (interface, Headers)
  localparam int HEADER_HOLD_BOUND = 32;

  // Longest time from a cancel's acceptance to its result while headers are
  // offered at the full rate and res_ready is high (interface, Commands)
  localparam int CANCEL_BOUND = 40;

  // Most headers accepted after a cancel and before its result while headers
  // are offered in every cycle: one before it issues, two while it is decided
  // and its result leaves (plan, Header admission)
  localparam int CANCEL_HEADERS_BOUND = 3;

  // Drawn cases of a header accepted around the end of a result stall
  localparam int STALL_CASES = 1000;

  // PRQ bin 3 holds receives in the given number of rows; a receive of
  // communicator 0x0801, source 1 and tags from 0 fills the rows in order
  task cancel_bin_setup(int rows);
    drain_bin(3);
    for (int i = 0; i < ROW_ENTRIES * (rows - 1) + 1; i++) void'(post(16'h0801, 24'h1, 32'(i)));
    wait_idle();
  endtask

  // A cancel of bin 3 every given number of cycles, each of communicator
  // 0x1007, which no receive holds, while headers of bins 8 to 15 with
  // communicators that no receive holds are offered in every cycle.
  task cancel_stream_case(int rows, int every, int cancels);
    int sent;
    int serials[$];
    int accepted_headers;
    int first_header;
    longint start;
    result_t r;
    cancel_bin_setup(rows);
    for (int b = 8; b < 16; b++) drain_bin(b);
    start = cycle;
    first_header = sb.headers.size();
    for (int i = 0; i < cancels; i++) serials.push_back(cancel(16'h1007, 22'(rng.range(0, 4000)), every * i));
    header_wait_run = 0;
    header_wait_worst = 0;
    sent = 0;
    while (sb.commands.size() == 0 || !command_ids.exists(serials[cancels - 1])) begin
      if (header_fifo.size() < 2) begin
        void'(header(comm_in_bin(8 + sent % 8, 16'h4000 + 16'(sent)), 24'h1, 32'(sent)));
        sent++;
      end
      tick();
    end
    foreach (serials[i]) expect_command(serials[i], CANCEL_NOT_FOUND, "cancel_stream: cancel of a communicator that no receive holds");
    wait_idle();
    accepted_headers = sb.headers.size() - first_header;
    $display("cancel_stream: PRQ bin 3 of %0d rows, a cancel every %0d cycles: %0d cancels and %0d headers in %0d cycles, headers waited at most %0d cycles (bound %0d)",
             rows, every, cancels, accepted_headers, cycle - start, header_wait_worst, HEADER_HOLD_BOUND);
    if (header_wait_worst > HEADER_HOLD_BOUND) begin
      sb.fail($sformatf("cancel_stream: a header offered for %0d cycles under a cancel stream on %0d rows, one every %0d cycles (bound %0d)",
                        header_wait_worst, rows, every, HEADER_HOLD_BOUND));
    end
    drain_bin(3);
    for (int b = 8; b < 16; b++) drain_bin(b);
  endtask

  // Posts of bins 0 to 7 that find no message, one offered in every cycle,
  // while headers of bins 8 to 15 are offered in every cycle: the PRQ
  // inserts of the posts must not keep hdr_ready low without a bound.
  task post_stream_case(int posts);
    int first_header;
    longint start;
    int sent;
    for (int b = 0; b < 16; b++) drain_bin(b);
    start = cycle;
    first_header = sb.headers.size();
    header_wait_run = 0;
    header_wait_worst = 0;
    sent = 0;
    for (int i = 0; i < posts; i++) begin
      while (command_fifo.size() >= 2) begin
        if (header_fifo.size() < 2) begin
          void'(header(comm_in_bin(8 + sent % 8, 16'h4400 + 16'(sent)), 24'h1, 32'(sent)));
          sent++;
        end
        tick();
      end
      void'(post(comm_in_bin(i % 8, 16'h4800), 24'h1, 32'(i)));
    end
    wait_idle();
    $display("command_stream: %0d posts of eight bins that find no message: %0d headers in %0d cycles, headers waited at most %0d cycles (bound %0d)",
             posts, sb.headers.size() - first_header, cycle - start, header_wait_worst, HEADER_HOLD_BOUND);
    if (header_wait_worst > HEADER_HOLD_BOUND) begin
      sb.fail($sformatf("command_stream: a header offered for %0d cycles under a stream of posts (bound %0d)", header_wait_worst, HEADER_HOLD_BOUND));
    end
    for (int b = 0; b < 16; b++) drain_bin(b);
  endtask

  // Random commands of every kind on bins 0 to 7, one offered in every
  // cycle, while headers of bins 8 to 15 are offered in every cycle.
  task mixed_stream_case(int commands);
    int first_header;
    longint start;
    int sent;
    for (int b = 0; b < 16; b++) drain_bin(b);
    traffic_defaults();
    for (int b = 0; b < 8; b++) traffic_comms.push_back(comm_of_bin(b));
    start = cycle;
    first_header = sb.headers.size();
    header_wait_run = 0;
    header_wait_worst = 0;
    sent = 0;
    for (int i = 0; i < commands; i++) begin
      while (command_fifo.size() >= 2) begin
        if (header_fifo.size() < 2) begin
          void'(header(comm_in_bin(8 + sent % 8, 16'h4c00 + 16'(sent % 64)), 24'h1, 32'(sent)));
          sent++;
        end
        tick();
      end
      random_command();
    end
    wait_idle();
    $display("command_stream: %0d random commands of eight bins: %0d headers in %0d cycles, headers waited at most %0d cycles (bound %0d)",
             commands, sb.headers.size() - first_header, cycle - start, header_wait_worst, HEADER_HOLD_BOUND);
    if (header_wait_worst > HEADER_HOLD_BOUND) begin
      sb.fail($sformatf("command_stream: a header offered for %0d cycles under random commands (bound %0d)", header_wait_worst, HEADER_HOLD_BOUND));
    end
    release_handles();
    for (int b = 0; b < 16; b++) drain_bin(b);
  endtask

  task test_cancel_stream();
    $display("cancel_stream: headers offered in every cycle under a steady stream of cancels");
    cancel_stream_case(4, 4, 120);
    for (int every = 1; every <= 4; every++) cancel_stream_case(3, every, 60);
    cancel_stream_case(5, 6, 50);
    cancel_stream_case(8, 9, 40);
    cancel_stream_case(1, 1, 60);
    cancel_stream_case(1, 2, 60);
    post_stream_case(300);
    mixed_stream_case(1500);
  endtask

  // One cancel at a time of PRQ bin 3 of four rows while headers of the
  // given bins are offered in every cycle: each cancel completes within
  // CANCEL_BOUND cycles of its acceptance.
  task cancel_fair_case(int first_bin, bit [15:0] upper, string what);
    int worst;
    int sent;
    int serial;
    int latency;
    int index;
    int first_header;
    int passed;
    int most_passed;
    header_wait_run = 0;
    header_wait_worst = 0;
    worst = 0;
    sent = 0;
    most_passed = 0;
    for (int k = 0; k < 40; k++) begin
      serial = cancel(16'h1007, 22'(rng.range(0, 4000)));
      while (!(command_ids.exists(serial) && sb.commands[command_ids[serial]].done)) begin
        if (header_fifo.size() < 2) begin
          void'(header(comm_in_bin(first_bin + sent % 4, upper), 24'h3, 32'(sent)));
          sent++;
        end
        tick();
      end
      index = command_ids[serial];
      if (sb.commands[index].seen.kind != CANCEL_NOT_FOUND) sb.fail("cancel_fair: cancel of a communicator that no receive holds not answered CANCEL_NOT_FOUND");
      latency = int'(sb.commands[index].finished - sb.commands[index].accepted);
      if (latency > worst) worst = latency;
      passed = 0;
      foreach (sb.headers[h]) begin
        if (sb.headers[h].accepted > sb.commands[index].accepted && sb.headers[h].accepted < sb.commands[index].finished) passed++;
      end
      if (passed > most_passed) most_passed = passed;
    end
    wait_idle();
    $display("cancel_fair: 40 cancels beside %0d headers of %s: a cancel took at most %0d cycles (bound %0d), at most %0d headers accepted while one waited, headers waited at most %0d cycles",
             sent, what, worst, CANCEL_BOUND, most_passed, header_wait_worst);
    if (worst > CANCEL_BOUND) sb.fail($sformatf("cancel_fair: a cancel took %0d cycles beside headers of %s (bound %0d)", worst, what, CANCEL_BOUND));
    if (most_passed > CANCEL_HEADERS_BOUND) begin
      sb.fail($sformatf("cancel_fair: %0d headers accepted after a cancel and before its result, beside headers of %s (bound %0d)",
                        most_passed, what, CANCEL_HEADERS_BOUND));
    end
  endtask

  // Headers of PRQ bins of eight rows, then of two rows, offered in every
  // cycle beside one cancel at a time
  task test_cancel_fair();
    $display("cancel_fair: one cancel at a time under headers at the full rate");
    for (int b = 16; b < 24; b++) drain_bin(b);
    for (int b = 16; b < 20; b++) begin
      for (int i = 0; i < BIN_ENTRIES; i++) void'(post(comm_in_bin(b, 16'h2100), 24'h2, 32'(i)));
    end
    for (int b = 20; b < 24; b++) begin
      for (int i = 0; i < ROW_ENTRIES + 1; i++) void'(post(comm_in_bin(b, 16'h2100), 24'h2, 32'(i)));
    end
    cancel_bin_setup(4);
    cancel_fair_case(16, 16'h2200, "eight-row bins");
    cancel_fair_case(20, 16'h2300, "two-row bins");
    for (int b = 16; b < 24; b++) drain_bin(b);
    drain_bin(3);
  endtask

  // Results held while headers and commands of bins 22 to 25
  // 25 fill the egress; res_ready rises and stays high, a header of bin 22
  // is offered from a drawn cycle around the rise, and sometimes a header of
  // bin 30 after it. The latency check of every header whose res_ready stayed
  // high applies (module tme_tb).
  task stall_latency_case();
    int serial;
    int id;
    int headers;
    int commands;
    int offset;
    longint release_cycle;
    bit [15:0] comm;
    drain_bin(22);
    result_force_stall = 1;
    headers = rng.range(0, 3);
    commands = rng.range(0, 4);
    for (int i = 0; i < headers; i++) void'(header(comm_in_bin(22 + rng.range(0, 3), 16'h0417), 24'h1, 32'(i), rng.range(0, 12)));
    for (int i = 0; i < commands; i++) begin
      comm = comm_in_bin(22 + rng.range(0, 3), 16'h0814);
      if (rng.chance(50)) void'(post(comm, 24'h1, 32'(i), 0, 0, rng.range(0, 12)));
      else void'(probe(comm, 24'h1, 32'(i), 0, 0, rng.range(0, 12)));
    end
    tick(rng.range(16, 40));
    offset = rng.range(-2, 4);
    serial = header(comm_in_bin(22, 16'h0417), 24'h2, 32'h0, offset + 1);
    if (rng.chance(50)) void'(header(comm_in_bin(30, 16'h0417), 24'h3, 32'h0, offset + 1 + rng.range(0, 3)));
    tick(2);
    result_force_stall = 0;
    release_cycle = cycle + 2;
    wait_idle();
    id = header_ids[serial];
    if (trace_cases) begin
      $display("stall_latency: %0d headers, %0d commands, offset %0d: res_ready high from %0d, header accepted at %0d, result at %0d",
               headers, commands, offset, release_cycle, sb.headers[id].accepted, sb.headers[id].finished);
    end
  endtask

  // Results held from the start; headers of bins 22 and up, one every
  // second cycle, and posts of bin 22 are taken; res_ready rises after the
  // stall and stays high, and a header of bin 22 with R = 1 is offered from
  // a swept cycle around the rise.
  task stall_fill_case(int headers, int posts, int offset);
    int serial;
    int id;
    longint release_cycle;
    drain_bin(22);
    for (int i = 0; i < headers; i++) drain_bin(22 + i);
    result_force_stall = 1;
    tick(4);
    for (int i = 0; i < headers; i++) void'(header(comm_in_bin(22 + i, 16'h0417 ^ 16'(i << 10)), 24'h1, 32'h0, 2 * i));
    for (int i = 0; i < posts; i++) void'(post(comm_in_bin(22, 16'h0814), 24'h1, 32'(i)));
    tick(76);
    serial = header(comm_in_bin(22, 16'h0417), 24'h2, 32'h0, offset + 1);
    tick(2);
    result_force_stall = 0;
    release_cycle = cycle + 2;
    wait_idle();
    id = header_ids[serial];
    if (trace_cases) begin
      $display("stall_latency: %0d headers, %0d posts, offset %0d: res_ready high from %0d, header accepted at %0d, result at %0d",
               headers, posts, offset, release_cycle, sb.headers[id].accepted, sb.headers[id].finished);
    end
  endtask

  // Bins 22 to 24 empty. While results are held, headers of bins 23 and 24
  // are taken with two probes of bin 23, a cancel of bin 24 ahead of its
  // header, and last a probe and a cancel of bin 22, none of which finds
  // anything. A probe of bin 22, a probe of bin 23 and a configuration read
  // follow; res_ready rises and stays high, a header of bin 22 with R = 1 is
  // offered after the given delay and a header of bin 24 the given gap
  // later. An admission that counts only the headers in flight takes the
  // header of bin 22 one cycle after the rise, with the held results still
  // queued, and the later header of bin 24 passes it while the command
  // results of bin 22 hold it back: its result comes 8 cycles after its
  // acceptance, one over the bound.
  task stall_cancel_case(int header_delay, int other_gap, output bit checked, output int excess);
    int serial;
    int id;
    longint release_cycle;

    // empty bins
    drain_bin(22);
    drain_bin(23);
    drain_bin(24);

    // taken while results are held
    result_force_stall = 1;
    void'(header(comm_in_bin(23, 16'h0417), 24'h1, 32'h0, 7));
    void'(header(comm_in_bin(24, 16'h0417), 24'h1, 32'h1, 1));
    void'(header(comm_in_bin(23, 16'h0417), 24'h1, 32'h2, 10));
    void'(probe(comm_in_bin(23, 16'h0814), 24'h1, 32'h0, 0, 0, 2));
    void'(probe(comm_in_bin(23, 16'h0814), 24'h1, 32'h1, 0, 0, 0));
    void'(cancel(comm_in_bin(24, 16'h0814), 22'h30007e, 6));
    void'(probe(comm_in_bin(22, 16'h0814), 24'h1, 32'h3, 0, 0, 11));
    void'(cancel(comm_in_bin(22, 16'h0814), 22'h3004cf, 12));
    tick(20);

    // offered around the rise of res_ready
    void'(probe(comm_in_bin(22, 16'h0814), 24'h1, 32'h0, 0, 0, 2));
    void'(probe(comm_in_bin(23, 16'h0814), 24'h1, 32'h1, 0, 0, -1));
    void'(send_command(command_of(OP_CONFIG_READ, 16'h0, 24'h0, 1'b0, 32'(REG_SCRATCH), 32'h0, 32'h0), 3));
    serial = header(comm_in_bin(22, 16'h0417), 24'h2, 32'h0, header_delay);
    void'(header(comm_in_bin(24, 16'h0417), 24'h3, 32'h0, header_delay + other_gap));
    tick(2);
    result_force_stall = 0;
    release_cycle = cycle + 2;
    wait_idle();

    // latency of the header of bin 22
    id = header_ids[serial];
    checked = sb.headers[id].accepted >= release_cycle;
    excess = int'(sb.headers[id].finished - sb.headers[id].accepted) - (6 + sb.rows_during(22, sb.headers[id].accepted));
    if (trace_cases) begin
      $display("stall_latency: cancel case %0d %0d: res_ready high from %0d, header accepted at %0d, result at %0d, excess %0d",
               header_delay, other_gap, release_cycle, sb.headers[id].accepted, sb.headers[id].finished, excess);
    end
  endtask

  task test_stall_latency();
    bit check_latency;
    $display("stall_latency: a header accepted as the result port resumes after a stall that filled the egress");
    check_latency = sb.check_latency;
    sb.check_latency = 0;
    for (int b = 22; b < 31; b++) drain_bin(b);
    for (int headers = 1; headers <= 6; headers++) begin
      for (int offset = -2; offset <= 4; offset++) stall_fill_case(headers, 4, offset);
    end
    for (int k = 0; k < STALL_CASES; k++) stall_latency_case();
    for (int b = 22; b < 31; b++) drain_bin(b);

    // random traffic on three bins with res_ready low for a few cycles at a time
    $display("stall_latency: random traffic on three bins with short result stalls");
    traffic_defaults();
    for (int b = 0; b < 3; b++) begin
      traffic_comms.push_back(comm_of_bin(b * 9 + 1));
      traffic_comms.push_back(comm_of_bin(b * 9 + 1));
    end
    result_burst_percent = 4;
    header_gap_percent = 5;
    random_traffic(10000);
    result_burst_percent = 0;
    header_gap_percent = 0;
    wait_idle();

    // header behind late command results
    $display("stall_latency: a header behind late command results of its bin and a later header of another bin");
    begin
      bit checked;
      int excess;
      int count;
      int worst;
      count = 0;
      worst = -100;
      for (int delay = 2; delay <= 5; delay++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          stall_cancel_case(delay, gap, checked, excess);
          if (checked) count++;
          if (checked && excess > worst) worst = excess;
        end
      end
      $display("stall_latency: %0d of 12 cancel cases with res_ready high from the header's acceptance, worst excess %0d cycles", count, worst);
      if (count == 0) sb.fail("stall_latency: no cancel case took its header with res_ready high");
    end
    for (int b = 22; b < 25; b++) drain_bin(b);
    sb.check_latency = check_latency;
  endtask

  // Header and post pairs on a bin right after removals left it spread (statement of work: one
  // header and one post every 5 cycles with bins of up to 16 live entries). After reset, 64
  // receives (communicator comm_r) and 64 messages (comm_m) fill rows 0 to 7 of both lists of
  // the bin; a post of comm_m and a cancel of comm_r for every entry but slot 2 of each row and
  // slot 6 of rows 4 to 7 leave 12 live entries in each list. In the cycle after the last
  // removal's result is taken, and idle cycles after it, pairs of a header and a post of comm_p start, offered together,
  // a new one whenever fewer than four are unfinished (a pair is finished when both of its
  // results are taken), so neither list holds more than 16 live entries. The figure is the mean
  // interval between the finishing of pairs 100 and 299.
  task move_traffic_case(int bin, bit [15:0] comm_r, bit [15:0] comm_m, bit [15:0] comm_p, bit [63:0] kept, int idle, output real interval);
    int h_serial[300];
    int c_serial[300];
    longint finish[300];
    int started;
    int finished;
    longint pairs_start;
    int header_wait;
    int prq_rows;
    int umq_rows;
    reset_engine(6, 0);
    for (int i = 0; i < BIN_ENTRIES; i++) void'(post(comm_r, 24'h1, 32'(i)));
    for (int i = 0; i < BIN_ENTRIES; i++) void'(header(comm_m, 24'h1, 32'(i)));
    wait_idle();
    for (int i = 0; i < BIN_ENTRIES; i++) begin
      if (!kept[i]) begin
        void'(post(comm_m, 24'h1, 32'(i)));
        void'(cancel(comm_r, 22'(i)));
      end
    end
    while (command_fifo.size() > 0 || command_offered || sb.outstanding() > 0) tick();
    if (sb.model.live(PRQ, bin) != $countones(kept) || sb.model.live(UMQ, bin) != $countones(kept)) begin
      sb.fail($sformatf("move_traffic: bin %0d holds %0d receives and %0d messages, not %0d each", bin,
                        sb.model.live(PRQ, bin), sb.model.live(UMQ, bin), $countones(kept)));
    end
    repeat (idle) tick();
    started = 0;
    finished = 0;
    header_wait = 0;
    pairs_start = cycle;
    while (finished < 300) begin
      if (started < 300 && started - finished < 4) begin
        h_serial[started] = header(comm_p, 24'h7, 32'h100000 + started);
        c_serial[started] = post(comm_p, 24'h7, 32'h100000 + started);
        started++;
      end
      tick();
      if (header_offered && !hdr_ready_now) header_wait++;
      while (finished < started && header_ids.exists(h_serial[finished]) && sb.headers[header_ids[h_serial[finished]]].done
             && command_ids.exists(c_serial[finished]) && sb.commands[command_ids[c_serial[finished]]].done) begin
        finish[finished] = cycle;
        finished++;
      end
    end
    interval = real'(finish[299] - finish[100]) / 199.0;
    wait_idle();
    bin_rows(bin, prq_rows, umq_rows);
    $display("move_traffic: bin %0d, kept %h, %0d idle cycles, pairs 100 to 299 finish one every %0.3f cycles; header offered with hdr_ready low in %0d cycles over %0d cycles; then %0d PRQ rows and %0d UMQ rows",
             bin, kept, idle, interval, header_wait, finish[299] - pairs_start, prq_rows, umq_rows);
    if (interval > 5.0) begin
      sb.fail($sformatf("move_traffic: bin %0d, %0d idle cycles: pairs take %0.3f cycles each, over the 5 of the statement of work", bin, idle, interval));
    end
  endtask

  // Cases of header and post pairs on a bin that removals left spread: slot 2 of every row and
  // slot 6 of rows 4 to 7 kept, on bins 27 and 20, each with 0 to 4 idle cycles between the last
  // removal and the first pair; then random bins, each row keeping one or two random slots (12
  // in all), with 0 to 4 idle cycles
  task test_move_traffic();
    bit [63:0] kept;
    int row_keep[8];
    int extra;
    int r;
    int bin;
    real interval;
    real worst;
    worst = 0.0;
    kept = 64'h4444_4444_0404_0404;
    for (int idle = 0; idle <= 4; idle++) begin
      move_traffic_case(27, 16'h8818, 16'h901E, 16'h440A, kept, idle, interval);
      if (interval > worst) worst = interval;
      move_traffic_case(20, 16'h8817, 16'h9011, 16'h4405, kept, idle, interval);
      if (interval > worst) worst = interval;
    end
    for (int start = 0; start < MOVE_TRAFFIC_STARTS; start++) begin
      foreach (row_keep[i]) row_keep[i] = 1;
      extra = 0;
      while (extra < 4) begin
        r = rng.range(0, 7);
        if (row_keep[r] == 1) begin
          row_keep[r] = 2;
          extra++;
        end
      end
      kept = 64'd0;
      foreach (row_keep[i]) begin
        while ($countones(kept[i * ROW_ENTRIES +: ROW_ENTRIES]) < row_keep[i]) kept[i * ROW_ENTRIES + rng.range(0, 7)] = 1'b1;
      end
      bin = rng.range(0, 31);
      move_traffic_case(bin, comm_in_bin(bin, 16'h8800), comm_in_bin(bin, 16'h9000), comm_in_bin(bin, 16'h4400), kept, rng.range(0, 4), interval);
      if (interval > worst) worst = interval;
    end
    $display("FIGURE move_traffic_pair_interval_cycles %0.3f", worst);
  endtask

  // Run one test by name
  task run(string name);
    case (name)
      "workload": test_workload();
      "races": test_races();
      "one_comm": test_one_comm();
      "random": test_random();
      "backpressure": test_backpressure();
      "full_bins": test_full_bins();
      "handles": test_handles();
      "config": test_config();
      "seq_wrap": test_seq_wrap();
      "reset": test_reset();
      "egress_order": test_egress_order();
      "urgent_order": test_urgent_order();
      "merge_forward": test_merge_forward();
      "cancel_stream": test_cancel_stream();
      "cancel_fair": test_cancel_fair();
      "stall_latency": test_stall_latency();
      "move_context": test_move_context();
      "move_traffic": test_move_traffic();
      default: sb.fail($sformatf("no test named %s", name));
    endcase
    wait_idle();
  endtask
endclass

module tme_tb;

  // Clock, reset and cycle count
  real period_ns;
  logic clk;
  logic rst_n;
  longint cycle;

  // Header port
  logic hdr_valid;
  wire hdr_ready;
  logic [15:0] hdr_comm;
  logic [23:0] hdr_src;
  logic [31:0] hdr_tag;
  logic [27:0] hdr_msg_id;

  // Command port
  logic cmd_valid;
  wire cmd_ready;
  logic [2:0] cmd_op;
  logic [7:0] cmd_rid;
  logic [15:0] cmd_comm;
  logic [23:0] cmd_src;
  logic cmd_src_any;
  logic [31:0] cmd_tag;
  logic [31:0] cmd_tag_ign;
  logic [31:0] cmd_arg;

  // Result port
  wire res_valid;
  logic res_ready;
  wire [3:0] res_kind;
  wire [7:0] res_rid;
  wire [15:0] res_comm;
  wire [23:0] res_src;
  wire [31:0] res_tag;
  wire [27:0] res_msg_id;
  wire [21:0] res_seq;
  wire [5:0] res_handle;

  // Scan, held off
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  tme dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_comm(hdr_comm),
    .hdr_src(hdr_src),
    .hdr_tag(hdr_tag),
    .hdr_msg_id(hdr_msg_id),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_rid(cmd_rid),
    .cmd_comm(cmd_comm),
    .cmd_src(cmd_src),
    .cmd_src_any(cmd_src_any),
    .cmd_tag(cmd_tag),
    .cmd_tag_ign(cmd_tag_ign),
    .cmd_arg(cmd_arg),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_kind(res_kind),
    .res_rid(res_rid),
    .res_comm(res_comm),
    .res_src(res_src),
    .res_tag(res_tag),
    .res_msg_id(res_msg_id),
    .res_seq(res_seq),
    .res_handle(res_handle),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  tme_bench bench;
  tme_scoreboard sb;
  tme_random rng;
  string test_name;
  string test_names[$];
  int seed;
  longint cycle_limit;
  longint last_progress;
  header_item_t offered_header;
  command_item_t offered_command;
  bit [7:0] next_rid;
  int result_stall_left;
  bit trace;

  // Headers held back around writes to a bin's state
  typedef struct {
    int id;
    bit [31:0] bin_mask;
  } hold_t;
  int hold_count[BINS];
  hold_t holds[$];
  bit command_armed;
  bit [31:0] armed_bins;

  // Headers accepted and not yet answered, for the latency check while
  // res_ready stays high, and whether res_ready has been low since
  int latency_ids[$];
  bit latency_stalled[int];
  int latency_checked;
  int latency_worst_excess;

  // Reset checks
  bit reset_quiet_check;
  bit result_held;
  result_t held_result;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0416;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Test tasks run on the falling edge
  always @(negedge clk) begin
    if (bench != null) ->bench.tick_event;
  end

  // Result as seen on the port
  function automatic result_t port_result();
    result_t r;
    r.kind = res_kind;
    r.rid = res_rid;
    r.comm = res_comm;
    r.src = res_src;
    r.tag = res_tag;
    r.msg_id = res_msg_id;
    r.seq = res_seq;
    r.handle = res_handle;
    return r;
  endfunction

  // Bins whose state a configuration write changes
  function automatic bit [31:0] state_write_bins(command_t c);
    bit [31:0] bin_mask;
    bin_mask = 0;
    if (c.op == OP_CONFIG_WRITE && c.tag[7:0] == REG_BIN_SEQ) bin_mask[sb.model.bin_select[4:0]] = 1;
    if (c.op == OP_CONFIG_WRITE && c.tag[7:0] == REG_OVERFLOW) bin_mask = c.arg;
    return bin_mask;
  endfunction

  // Next request identifier not in flight; a command waits while all are
  function automatic bit free_rid(output bit [7:0] rid);
    for (int i = 0; i < 256; i++) begin
      next_rid = next_rid + 8'd1;
      if (!sb.rid_busy(next_rid)) begin
        rid = next_rid;
        return 1;
      end
    end
    rid = 0;
    return 0;
  endfunction

  // A run may name several tests joined by '+'; they run one after another,
  // and the first one's name seeds the stimulus as when it runs alone
  function automatic void split_test_names(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "+") begin
        test_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic void end_run();
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Ports: sample at each rising edge, then drive the next values
  always @(posedge clk) begin : port_process
    int header_next_bin;
    bit command_ok;
    bit [31:0] bin_mask;
    bit [7:0] rid;
    result_t r;
    cycle = cycle + 1;
    if (bench != null) begin
      bench.cycle = cycle;
      sb.now = cycle;
      bench.hdr_ready_now = hdr_ready;
      bench.ready_low_run = hdr_ready ? 0 : bench.ready_low_run + 1;
      if (bench.ready_low_run > bench.ready_low_worst) bench.ready_low_worst = bench.ready_low_run;
      if (hdr_valid) bench.header_valid_cycles++;
      if (cmd_valid) bench.command_valid_cycles++;
      if (cmd_valid && !cmd_ready) bench.command_wait_run++;
      else bench.command_wait_run = 0;
      if (bench.command_wait_run > bench.command_wait_worst) bench.command_wait_worst = bench.command_wait_run;
      if (hdr_valid && !hdr_ready) bench.header_wait_run++;
      else bench.header_wait_run = 0;
      if (bench.header_wait_run > bench.header_wait_worst) bench.header_wait_worst = bench.header_wait_run;

      // quiet ports while the engine is in reset
      if (reset_quiet_check && (hdr_ready || cmd_ready || res_valid)) begin
        sb.fail($sformatf("port active in reset: hdr_ready %b cmd_ready %b res_valid %b", hdr_ready, cmd_ready, res_valid));
      end

      // result port: an offered result stays until taken
      r = port_result();
      if (result_held && rst_n) begin
        if (!res_valid) sb.fail("res_valid dropped before the result was taken");
        else if (r != held_result) sb.fail($sformatf("result changed while offered: %s then %s", result_text(held_result), result_text(r)));
      end
      result_held = res_valid && !res_ready && rst_n;
      held_result = r;
      if (res_valid && res_ready) begin
        if (trace) $display("trace %0d result %s", cycle, result_text(r));
        sb.result_seen(cycle, r);
        last_progress = cycle;
      end

      // Interface, Headers: with res_ready high from a header's acceptance in
      // cycle 0 until its result is offered, the result is offered no later
      // than cycle 7 + R - 1
      for (int i = latency_ids.size() - 1; i >= 0; i--) begin
        int id;
        int excess;
        id = latency_ids[i];
        if (sb.headers[id].done) begin
          if (!latency_stalled[id]) begin
            excess = int'(sb.headers[id].finished - sb.headers[id].accepted) - (6 + sb.rows_during(sb.headers[id].bin, sb.headers[id].accepted));
            latency_checked++;
            if (excess > latency_worst_excess) latency_worst_excess = excess;
            if (excess > 0) begin
              sb.fail($sformatf("header msg_id %h bin %0d accepted at %0d with res_ready high since: result at %0d, %0d cycles over the bound",
                                sb.headers[id].h.msg_id, sb.headers[id].bin, sb.headers[id].accepted, sb.headers[id].finished, excess));
            end
          end
          latency_stalled.delete(id);
          latency_ids.delete(i);
        end else if (!res_ready) begin
          latency_stalled[id] = 1;
        end
      end

      // acceptances
      if (hdr_valid && hdr_ready) begin
        if (trace) $display("trace %0d header bin %0d comm %h src %h tag %h msg_id %h", cycle, bin_of(offered_header.h.comm),
                            offered_header.h.comm, offered_header.h.src, offered_header.h.tag, offered_header.h.msg_id);
        sb.header_accepted(cycle, offered_header.h);
        bench.header_ids[offered_header.serial] = sb.headers.size() - 1;
        latency_ids.push_back(sb.headers.size() - 1);
        latency_stalled[sb.headers.size() - 1] = !res_ready;
        last_progress = cycle;
      end
      if (cmd_valid && cmd_ready) begin
        if (trace) $display("trace %0d command op %0d rid %0d bin %0d comm %h src %h any %b tag %h ign %h arg %h", cycle, offered_command.c.op,
                            offered_command.c.rid, bin_of(offered_command.c.comm), offered_command.c.comm, offered_command.c.src,
                            offered_command.c.src_any, offered_command.c.tag, offered_command.c.tag_ign, offered_command.c.arg);
        sb.command_accepted(cycle, offered_command.c);
        bench.command_ids[offered_command.serial] = sb.commands.size() - 1;
        if (command_armed) begin
          holds.push_back('{sb.commands.size() - 1, armed_bins});
          command_armed = 0;
        end
        last_progress = cycle;
      end

      // release held bins once their write has a result
      for (int i = holds.size() - 1; i >= 0; i--) begin
        if (sb.commands[holds[i].id].done) begin
          for (int b = 0; b < BINS; b++) begin
            if (holds[i].bin_mask[b]) hold_count[b]--;
          end
          holds.delete(i);
        end
      end

      // arm a write to bin state: hold that bin's headers first
      if (bench.traffic_on && !command_armed && !(cmd_valid && !cmd_ready) && bench.command_fifo.size() > 0) begin
        bin_mask = state_write_bins(bench.command_fifo[0].c);
        if (bin_mask != 0) begin
          for (int b = 0; b < BINS; b++) begin
            if (bin_mask[b]) hold_count[b]++;
          end
          command_armed = 1;
          armed_bins = bin_mask;
        end
      end

      // header port
      header_next_bin = -1;
      if (!bench.traffic_on) begin
        hdr_valid <= 0;
        bench.header_offered = 0;
      end else if (hdr_valid && !hdr_ready) begin
        header_next_bin = bin_of(offered_header.h.comm);
      end else if (bench.header_fifo.size() > 0 && bench.header_fifo[0].not_before <= cycle + 1
                   && hold_count[bin_of(bench.header_fifo[0].h.comm)] == 0 && !rng.chance(bench.header_gap_percent)) begin
        offered_header = bench.header_fifo.pop_front();
        header_next_bin = bin_of(offered_header.h.comm);
        bench.header_offered = 1;
        hdr_valid <= 1;
        hdr_comm <= offered_header.h.comm;
        hdr_src <= offered_header.h.src;
        hdr_tag <= offered_header.h.tag;
        hdr_msg_id <= offered_header.h.msg_id;
      end else begin
        bench.header_offered = 0;
        hdr_valid <= 0;
        hdr_comm <= 16'(rng.next());
        hdr_src <= 24'(rng.next());
        hdr_tag <= rng.next();
        hdr_msg_id <= 28'(rng.next());
      end

      // command port
      if (!bench.traffic_on) begin
        cmd_valid <= 0;
        bench.command_offered = 0;
      end else if (!(cmd_valid && !cmd_ready)) begin
        command_ok = bench.command_fifo.size() > 0 && bench.command_fifo[0].not_before <= cycle + 1;
        if (command_ok && command_armed) begin
          for (int b = 0; b < BINS; b++) begin
            if (armed_bins[b] && (sb.headers_outstanding(b) > 0 || header_next_bin == b)) command_ok = 0;
          end
        end
        if (command_ok && !command_armed && rng.chance(bench.command_gap_percent)) command_ok = 0;
        if (command_ok && !free_rid(rid)) command_ok = 0;
        if (command_ok) begin
          offered_command = bench.command_fifo.pop_front();
          offered_command.c.rid = rid;
          bench.command_offered = 1;
          cmd_valid <= 1;
          cmd_op <= offered_command.c.op;
          cmd_rid <= offered_command.c.rid;
          cmd_comm <= offered_command.c.comm;
          cmd_src <= offered_command.c.src;
          cmd_src_any <= offered_command.c.src_any;
          cmd_tag <= offered_command.c.tag;
          cmd_tag_ign <= offered_command.c.tag_ign;
          cmd_arg <= offered_command.c.arg;
        end else begin
          bench.command_offered = 0;
          cmd_valid <= 0;
          cmd_op <= 3'(rng.next());
          cmd_rid <= 8'(rng.next());
          cmd_comm <= 16'(rng.next());
          cmd_src <= 24'(rng.next());
          cmd_src_any <= 1'(rng.next());
          cmd_tag <= rng.next();
          cmd_tag_ign <= rng.next();
          cmd_arg <= rng.next();
        end
      end

      // result ready pattern
      if (!bench.traffic_on || bench.result_force_stall) begin
        res_ready <= 0;
      end else if (result_stall_left > 0) begin
        result_stall_left--;
        res_ready <= 0;
      end else if (rng.chance(bench.result_long_stall_percent)) begin
        result_stall_left = rng.range(27, 60);
        res_ready <= 0;
      end else if (rng.chance(bench.result_burst_percent)) begin
        result_stall_left = rng.range(1, 7);
        res_ready <= 0;
      end else begin
        res_ready <= !rng.chance(bench.result_stall_percent);
      end

      // watchdog and error limit
      if (sb.errors >= sb.error_limit) begin
        $display("stopping after %0d errors", sb.errors);
        end_run();
      end
      if (cycle > cycle_limit) begin
        $display("BENCH ERROR: watchdog, run passed %0d cycles", cycle_limit);
        end_run();
      end
      if (bench.traffic_on && cycle - last_progress > 4000
          && (sb.outstanding() > 0 || bench.header_fifo.size() > 0 || bench.command_fifo.size() > 0)) begin
        $display("BENCH ERROR: watchdog, no transfer for 4000 cycles with %0d operations in flight, %0d headers and %0d commands waiting",
                 sb.outstanding(), bench.header_fifo.size(), bench.command_fifo.size());
        sb.finish_check();
        end_run();
      end
    end
  end

  // Reset: ports idle, rst_n low for some cycles, then traffic from the first ready cycle
  task automatic apply_reset(int low_cycles, bit first_access);
    int edges;
    int first_serial;
    int post_serial;
    bit [15:0] comm;
    int header_edge;
    int command_edge;
    longint header_cycle;
    longint command_cycle;

    // stop offering and taking
    bench.traffic_on = 0;
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.1);
    reset_quiet_check = 1;

    // forget everything in flight
    holds.delete();
    for (int b = 0; b < BINS; b++) hold_count[b] = 0;
    command_armed = 0;
    result_held = 0;
    result_stall_left = 0;
    latency_ids.delete();
    latency_stalled.delete();
    bench.clear();
    repeat (low_cycles) @(posedge clk);

    // traffic offered while the engine is still in reset
    if (first_access) begin
      comm = bench.comm_of_bin(bench.reset_first_bin >= 0 ? bench.reset_first_bin : rng.range(0, BINS - 1));
      first_serial = bench.header(comm, 24'h00_0101, 32'h0000_0202);
      post_serial = bench.post(comm, 24'h00_0101, 32'h0000_0202);
      bench.traffic_on = 1;
      repeat (2) @(posedge clk);
    end
    #(period_ns * 0.45);
    rst_n = 1;
    reset_quiet_check = 0;
    bench.traffic_on = 1;
    last_progress = cycle;

    // each ready within four cycles of the release
    header_edge = 0;
    command_edge = 0;
    for (edges = 1; edges <= 8; edges++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (header_edge == 0 && hdr_ready) begin
        header_edge = edges;
        header_cycle = cycle + 1;
      end
      if (command_edge == 0 && cmd_ready) begin
        command_edge = edges;
        command_cycle = cycle + 1;
      end
    end
    $display("reset: rst_n low %0d cycles; hdr_ready high after rising edge %0d and cmd_ready after edge %0d from the release",
             low_cycles + 3, header_edge, command_edge);
    if (header_edge == 0 || header_edge > 4) sb.fail($sformatf("hdr_ready not high within 4 cycles of reset release (edge %0d)", header_edge));
    if (command_edge == 0 || command_edge > 4) sb.fail($sformatf("cmd_ready not high within 4 cycles of reset release (edge %0d)", command_edge));

    // the first accesses: taken in the first ready cycle and served normally
    if (first_access) begin
      bench.wait_idle();
      if (sb.headers.size() < 1 || sb.commands.size() < 1) begin
        sb.fail("first accesses after reset not taken");
      end else begin
        if (sb.headers[0].accepted != header_cycle || sb.commands[0].accepted != command_cycle) begin
          sb.fail($sformatf("header and post offered at release taken at cycles %0d and %0d, first ready cycles %0d and %0d",
                            sb.headers[0].accepted, sb.commands[0].accepted, header_cycle, command_cycle));
        end
        $display("reset: first header taken at cycle %0d and post at cycle %0d, each in its first ready cycle", sb.headers[0].accepted, sb.commands[0].accepted);
      end
      bench.expect_header(first_serial, HDR_UNEXPECTED, "first header after reset");
      bench.expect_command(post_serial, POST_MATCHED, "first post after reset");
    end
  endtask


  // Resets that a test asks for
  initial begin
    forever begin
      @(negedge clk);
      if (bench != null && bench.reset_request) begin
        apply_reset(bench.reset_low_cycles, bench.reset_first_access);
        bench.reset_request = 0;
      end
    end
  end

  // Run
  initial begin : main
    bit any_result_stall;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    cycle = 0;
    cycle_limit = 400000;
    last_progress = 0;
    next_rid = 0;
    result_stall_left = 0;
    command_armed = 0;
    reset_quiet_check = 0;
    result_held = 0;
    latency_checked = 0;
    latency_worst_excess = -100;
    for (int b = 0; b < BINS; b++) hold_count[b] = 0;
    rst_n = 0;
    hdr_valid = 0;
    cmd_valid = 0;
    res_ready = 0;
    scan_en = 0;
    scan_in = 0;
    hdr_comm = 0;
    hdr_src = 0;
    hdr_tag = 0;
    hdr_msg_id = 0;
    cmd_op = 0;
    cmd_rid = 0;
    cmd_comm = 0;
    cmd_src = 0;
    cmd_src_any = 0;
    cmd_tag = 0;
    cmd_tag_ign = 0;
    cmd_arg = 0;
    split_test_names(test_name);
    bench = new(seed, test_names[0]);
    sb = bench.sb;
    rng = bench.rng;
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    // power-on reset
    repeat (5) @(posedge clk);
    apply_reset(6, 0);

    foreach (test_names[i]) begin
      bench.run(test_names[i]);
    end
    sb.finish_check();

    // summary and figures
    $display("summary: %0d cycles, %0d headers, %0d commands since the last reset, %0d errors",
             cycle, sb.headers.size(), sb.commands.size(), sb.errors);
    for (int k = 0; k < 16; k++) begin
      if (sb.kind_count[k] > 0) $display("summary: %s %0d", kind_name(4'(k)), sb.kind_count[k]);
    end
    if (sb.rows_notes > 0) $display("summary: %0d BIN_COUNT reads above the bench's row bound", sb.rows_notes);
    any_result_stall = bench.result_stall_percent > 0 || bench.result_long_stall_percent > 0;
    foreach (test_names[i]) begin
      if (test_names[i] == "backpressure" || test_names[i] == "egress_order") any_result_stall = 1;
    end
    if (!any_result_stall) begin
      $display("latency: worst %s", sb.worst_text);
      if (sb.worst_excess > 0) $display("LATENCY above the specification's bound by %0d cycles", sb.worst_excess);
      $display("FIGURE hdr_latency_excess_cycles %0d", sb.worst_excess);
    end
    $display("latency: %0d headers with res_ready high from acceptance to result, worst excess %0d cycles", latency_checked, latency_worst_excess);
    $display("summary: longest wait of an offered header %0d cycles in the last test", bench.header_wait_worst);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
