// Reference store testbench
`timescale 1ns/1ps

module ibcref_tb;
  import ibcref_pkg::*;

  localparam int  LATENCY  = FETCH_LATENCY;
  localparam int  INTERVAL = (6 + DECODERS_PER_LANE - 1) / DECODERS_PER_LANE;
  localparam real RESET_NS = 32.0;
  localparam real RECON_NS = 1.333;
  localparam int  MAX_ERRORS = 12;

  // fetch outcomes
  localparam int OUT_WAIT  = 0;
  localparam int OUT_ERROR = 1;
  localparam int OUT_DATA  = 2;
  localparam int OUT_ANY   = 3;

  // tile content profiles
  localparam int FLAT           = 0;
  localparam int LOW            = 1;
  localparam int TWO_LINES      = 2;
  localparam int THREE_LINES    = 3;
  localparam int INCOMPRESSIBLE = 4;
  localparam int MIXED          = 5;
  localparam int SKEWED         = 6;
  localparam int FOUR_LINES     = 7;

  // request generator modes
  localparam int GEN_OFF    = 0;
  localparam int GEN_LOW    = 1;
  localparam int GEN_HIGH   = 2;
  localparam int GEN_ANY    = 3;
  localparam int GEN_OLDEST = 4;

  // design ports
  logic         clk_core;
  logic         clk_recon;
  logic         rst_core_n;
  logic         rst_recon_n;
  logic         rc_tvalid;
  logic         rc_tready;
  logic [127:0] rc_tdata;
  logic [31:0]  rc_tuser;
  logic         rc_tlast;
  logic         req_valid;
  logic         req_ready;
  logic [12:0]  req_x;
  logic [12:0]  req_y;
  logic [1:0]   req_picture;
  logic         res_valid;
  logic [1:0]   res_picture;
  logic [13:0]  res_oldest;
  logic [13:0]  res_newest;
  logic [63:0]  res_written;
  logic         ref_valid;
  logic         ref_error;
  logic [911:0] ref_data;
  logic         pal_valid;
  logic         pal_last;
  logic [5:0]   pal_index;
  logic [27:0]  pal_data;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // port copies driven from module code
  // The simulator does not re-evaluate logic behind a variable that only a
  // class method writes, so the DUT sees copies that module code assigns.
  logic         rc_tvalid_port;
  logic [127:0] rc_tdata_port;
  logic [31:0]  rc_tuser_port;
  logic         rc_tlast_port;
  logic         req_valid_port;
  logic [12:0]  req_x_port;
  logic [12:0]  req_y_port;
  logic [1:0]   req_picture_port;

  function automatic void drive_core_inputs();
    req_valid_port   = req_valid;
    req_x_port       = req_x;
    req_y_port       = req_y;
    req_picture_port = req_picture;
  endfunction

  function automatic void drive_recon_inputs();
    rc_tvalid_port = rc_tvalid;
    rc_tdata_port  = rc_tdata;
    rc_tuser_port  = rc_tuser;
    rc_tlast_port  = rc_tlast;
  endfunction

  ibcref dut (
    .*,
    .rc_tvalid   (rc_tvalid_port),
    .rc_tdata    (rc_tdata_port),
    .rc_tuser    (rc_tuser_port),
    .rc_tlast    (rc_tlast_port),
    .req_valid   (req_valid_port),
    .req_x       (req_x_port),
    .req_y       (req_y_port),
    .req_picture (req_picture_port)
  );

  // Module tasks are inlined into every caller by Verilator, so the bench state and
  // checks live in a class, whose methods are compiled once.
  class bench_env;

    // run settings and verdict
    string           test_name;
    int              seed;
    real             core_period;
    real             recon_phase;
    longint unsigned random_state;
    int              errors;
    bit              finished;
    bit              trace;
    longint          cycle;
    longint          recon_edge;
    longint          last_progress;
    real             time_limit_ns;

    // model state after each stream event
    typedef struct {
      int          epoch;
      bit          open;
      bit          reset;
      logic [1:0]  picture;
      int          width;
      int          height;
      bit          valid;
      int          oldest;
      int          newest;
      logic [63:0] written;
      logic [63:0] dropped;
      int          restores;
    } step_t;

    typedef struct {
      int           step;
      bit           dropped;
      int           lines;
      logic [767:0] content;
      int           previous;
    } record_t;

    step_t   steps[$];
    step_t   current;
    record_t records[$];
    int      record_head[longint];
    int      ring_used[4];
    int      slot_lines[16][4];
    int      reset_step;

    // packet decoder model
    bit           decode_busy;
    bit           decode_wait_picture;
    logic [27:0]  decode_tag;
    int           decode_next;
    logic [127:0] decode_data[16];

    // palette model
    typedef struct {
      logic [64*28-1:0] entries;
      bit               defined;
      longint           deadline;
    } readout_t;

    readout_t         readouts[$];
    logic [64*28-1:0] snapshot_entries;
    bit               snapshot_defined;
    int               restores_made;
    int               readouts_done;
    int               readout_position;
    int               readouts_checked;

    // residency tracking
    int pos_lo;
    int pos_hi;
    logic [94:0] shown_map;
    int lo_history[64];
    int made_history[64];

    // fetch port
    typedef struct {
      int         x;
      int         y;
      logic [1:0] picture;
      int         expect_kind;
      bit         probe;
    } request_t;

    typedef struct {
      int         x;
      int         y;
      logic [1:0] picture;
      int         expect_kind;
      longint     first;
      longint     accept;
      int         lo;
      int         hi;
      int         cap;
      int         lo_first;
      int         lo_decision;
      bit         unchecked;
      bit         optional;
      bit         probe;
    } fetch_t;

    request_t requests[$];
    fetch_t   inflight[$];
    request_t active_request;
    bit       request_active;
    longint   request_first;
    bit       accept_pending;
    int       stuck_cycles;
    int       generator_mode;
    longint   bank_last[4];

    // clear sweep
    int         watch_ctu;
    logic [1:0] watch_picture;
    longint     watch_clear;
    bit         probe_seen;
    longint     probe_accept;
    bit         probe_error;
    longint     probe_start;
    longint     probe_issue;
    int         sweep_lead;
    int         sweep_turn;
    int         sweep_hits[int];

    // stream port
    typedef struct {
      logic [127:0] data;
      logic [31:0]  user;
      bit           last;
      int           gap;
      int           mark;
    } beat_t;

    beat_t  beats[$];
    bit     head_shown;
    bit     beat_pending;
    bit     stream_paused;
    int     accepted_mark;
    int     stream_gap_max;
    longint beats_accepted;
    longint backpressure_cycles;

    // reset bookkeeping
    bit     core_low;
    bit     recon_low;
    longint core_fall_cycle;
    longint core_release_cycle;
    longint core_fall_recon;
    longint recon_fall_recon;

    // stimulus picture
    int               stim_width;
    int               stim_height;
    logic [1:0]       stim_number;
    int               stim_epoch;
    int               stim_profile;
    logic [767:0]     stim_tiles[longint];
    int               next_mark;

    // results and figures
    longint fetches_checked;
    longint data_results;
    longint error_results;
    int     measured_latency;
    longint previous_accept;
    int     previous_class;
    longint interval_sum[3];
    longint interval_count[3];
    longint reported[5];

    // ------------------------------------------------------------------
    // Utilities

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_below(int limit);
      int unsigned word;
      if (limit <= 1) return 0;
      word = random_word();
      return int'(word % int'(limit));
    endfunction

    function void note(string message);
      $display("run %s: %s", test_name, message);
    endfunction

    function void stop_run();
      if (finished) return;
      finished = 1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d checks failed in run %s", errors, test_name);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_ERRORS) $display("[%0.3f ns] check failed: %s", $realtime, message);
      if (errors >= MAX_ERRORS) stop_run();
    endfunction

    function void fatal(string message);
      fail(message);
      stop_run();
    endfunction

    function longint tile_key(int epoch, int tx, int ty);
      return (longint'(epoch) << 24) | (longint'(ty) << 12) | longint'(tx);
    endfunction

    function string outcome_name(int kind);
      case (kind)
        OUT_WAIT:  return "wait";
        OUT_ERROR: return "error";
        OUT_DATA:  return "data";
        default:   return "any";
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Tile format

    function int subblock_width(logic [767:0] content, int sub);
      int low;
      int high;
      int value;
      int range;
      low = 255;
      high = 0;
      for (int i = 0; i < 16; i++) begin
        value = int'(content[128 * sub + 8 * i +: 8]);
        if (value < low) low = value;
        if (value > high) high = value;
      end
      range = high - low;
      if (range == 0) return 0;
      if (range < 2) return 1;
      if (range < 4) return 2;
      if (range < 16) return 4;
      return 8;
    endfunction

    function int tile_lines(logic [767:0] content);
      int total;
      total = 0;
      for (int sub = 0; sub < 6; sub++) total += subblock_width(content, sub);
      return (80 + 16 * total + 127) / 128;
    endfunction

    function logic [127:0] make_subblock(int width);
      logic [127:0] samples;
      int span;
      int base;
      if (width == 0) span = 0;
      else if (width == 1) span = 1;
      else if (width == 2) span = 2 + random_below(2);
      else if (width == 4) span = 4 + random_below(12);
      else span = 16 + random_below(240);
      base = random_below(256 - span);
      for (int i = 0; i < 16; i++) samples[8 * i +: 8] = 8'(base + random_below(span + 1));
      samples[7:0] = 8'(base);
      samples[15 + 8 * random_below(15) -: 8] = 8'(base + span);
      return samples;
    endfunction

    function logic [767:0] make_tile(int profile, int bank);
      logic [767:0] content;
      int widths[6];
      int choices[5];
      int wanted;
      choices = '{0, 1, 2, 4, 8};
      wanted = 0;
      if (profile == TWO_LINES) wanted = 2;
      if (profile == THREE_LINES) wanted = 3;
      if (profile == SKEWED) begin
        if (bank == 0) profile = INCOMPRESSIBLE;
        else if (bank == 3) wanted = 3;
        else profile = FLAT;
      end
      for (int attempt = 0; attempt < 64; attempt++) begin
        for (int sub = 0; sub < 6; sub++) begin
          case (profile)
            FLAT:           widths[sub] = 0;
            INCOMPRESSIBLE: widths[sub] = 8;
            FOUR_LINES:     widths[sub] = (sub < 5) ? 4 : 0;
            MIXED:          widths[sub] = choices[random_below(5)];
            default:        widths[sub] = choices[random_below(3)];
          endcase
          content[128 * sub +: 128] = make_subblock(widths[sub]);
        end
        if (wanted == 0 || tile_lines(content) == wanted) break;
      end
      return content;
    endfunction

    // ------------------------------------------------------------------
    // Store model

    function void push_step();
      current.restores = restores_made;
      steps.push_back(current);
    endfunction

    function void add_record(int tx, int ty, bit dropped, int lines, logic [767:0] content);
      record_t record;
      longint key;
      key = tile_key(current.epoch, tx, ty);
      record.step = steps.size();
      record.dropped = dropped;
      record.lines = lines;
      record.content = content;
      // an associative array read creates the entry, so test it first on its own
      record.previous = -1;
      if (record_head.exists(key)) record.previous = record_head[key];
      records.push_back(record);
      record_head[key] = records.size() - 1;
    endfunction

    function int record_at(int epoch, int tx, int ty, int q);
      longint key;
      int index;
      key = tile_key(epoch, tx, ty);
      if (!record_head.exists(key)) return -1;
      index = record_head[key];
      while (index >= 0 && records[index].step > q) index = records[index].previous;
      return index;
    endfunction

    function void evict_all();
      for (int slot = 0; slot < 16; slot++)
        for (int bank = 0; bank < 4; bank++) slot_lines[slot][bank] = 0;
      for (int bank = 0; bank < 4; bank++) ring_used[bank] = 0;
      current.valid = 0;
      current.oldest = 0;
      current.newest = -1;
      current.written = '0;
      current.dropped = '0;
    endfunction

    function void evict_oldest();
      int slot;
      slot = current.oldest % 16;
      for (int bank = 0; bank < 4; bank++) begin
        ring_used[bank] -= slot_lines[slot][bank];
        slot_lines[slot][bank] = 0;
      end
      current.oldest++;
      if (current.oldest > current.newest) evict_all();
    endfunction

    function void open_ctu(int ctu);
      if (current.valid && ctu > current.newest + 1) evict_all();
      while (current.valid && current.oldest <= ctu - 16) evict_oldest();
      if (!current.valid) current.oldest = ctu;
      current.valid = 1;
      current.newest = ctu;
      current.written = '0;
      current.dropped = '0;
    endfunction

    function void model_tile(int tx, int ty, logic [767:0] content);
      int ctu;
      int bank;
      int lines;
      int position;
      if (!current.open) return;
      if (tx >= 8 * current.width || ty >= 8 * current.height) return;
      ctu = (ty / 8) * current.width + tx / 8;
      if (current.valid && ctu < current.newest) return;
      if (!current.valid || ctu > current.newest) open_ctu(ctu);
      bank = 2 * (ty % 2) + tx % 2;
      lines = tile_lines(content);
      while (ring_used[bank] + lines > RING_LINES && current.oldest < ctu) evict_oldest();
      position = 8 * (ty % 8) + tx % 8;

      // drop a tile that fits only over its own CTU's lines
      if (ring_used[bank] + lines > RING_LINES) begin
        add_record(tx, ty, 1, 0, '0);
        current.written[position] = 1'b0;
        current.dropped[position] = 1'b1;
        push_step();
        return;
      end

      ring_used[bank] += lines;
      slot_lines[ctu % 16][bank] += lines;
      add_record(tx, ty, 0, lines, content);
      current.written[position] = 1'b1;
      current.dropped[position] = 1'b0;
      push_step();
    endfunction

    function void model_dropped(int tx, int ty);
      int ctu;
      int position;
      if (!current.open) return;
      if (tx >= 8 * current.width || ty >= 8 * current.height) return;
      ctu = (ty / 8) * current.width + tx / 8;
      if (current.valid && ctu < current.newest) return;
      if (!current.valid || ctu > current.newest) open_ctu(ctu);
      add_record(tx, ty, 1, 0, '0);
      position = 8 * (ty % 8) + tx % 8;
      current.written[position] = 1'b0;
      current.dropped[position] = 1'b1;
      push_step();
    endfunction

    function void model_picture(int width, int height, logic [1:0] number);
      if (width < 1 || width > 128 || height < 1 || height > 128) return;
      evict_all();
      current.epoch++;
      current.open = 1;
      current.reset = 0;
      current.picture = number;
      current.width = width;
      current.height = height;
      push_step();
    endfunction

    function void model_snapshot(int tag);
      for (int entry = 0; entry < 64; entry++)
        snapshot_entries[28 * entry +: 28] = {3'(tag), decode_data[entry / 4][32 * (entry % 4) +: 25]};
      snapshot_defined = 1;
    endfunction

    function void model_restore();
      readout_t readout;
      readout.entries = snapshot_entries;
      readout.defined = snapshot_defined;
      readout.deadline = cycle + 400;
      readouts.push_back(readout);
      restores_made++;
    endfunction

    function void model_core_reset();
      evict_all();
      current.epoch++;
      current.open = 0;
      current.reset = 1;
      push_step();
      current.reset = 0;
      reset_step = steps.size() - 1;
      decode_busy = 0;
      decode_wait_picture = 1;
      readouts.delete();
      readouts_done = restores_made;
      readout_position = 0;
      snapshot_defined = 0;
      for (int bank = 0; bank < 4; bank++) bank_last[bank] = -1000;
    endfunction

    // Packet decoder, fed with every accepted beat in order
    function int packet_beats(logic [1:0] kind);
      case (kind)
        PACKET_TILE:     return 6;
        PACKET_SNAPSHOT: return 16;
        default:         return 1;
      endcase
    endfunction

    function void decode_drop();
      if (decode_busy && decode_tag[1:0] == PACKET_TILE) model_dropped(int'(decode_tag[11:2]), int'(decode_tag[21:12]));
      decode_busy = 0;
    endfunction

    function void decode_complete();
      logic [767:0] content;
      decode_busy = 0;
      case (decode_tag[1:0])
        PACKET_TILE: begin
          for (int sub = 0; sub < 6; sub++) content[128 * sub +: 128] = decode_data[sub];
          model_tile(int'(decode_tag[11:2]), int'(decode_tag[21:12]), content);
        end
        PACKET_PICTURE:  model_picture(int'(decode_data[0][7:0]), int'(decode_data[0][15:8]), decode_data[0][17:16]);
        PACKET_SNAPSHOT: model_snapshot(int'(decode_tag[14:12]));
        default:         model_restore();
      endcase
    endfunction

    function void decode_beat(logic [127:0] data, logic [31:0] user, bit last);
      int number;
      logic [1:0] kind;
      number = int'(user[3:0]);
      kind = user[5:4];
      if (decode_wait_picture) begin
        if (number != 0 || kind != PACKET_PICTURE) return;
        decode_wait_picture = 0;
      end
      if (number == 0) begin
        if (decode_busy) decode_drop();
        if (last != (packet_beats(kind) == 1)) return;
        decode_busy = 1;
        decode_tag = user[31:4];
        decode_next = 1;
        decode_data[0] = data;
        if (last) decode_complete();
      end else begin
        if (!decode_busy) return;
        if (number != decode_next || user[31:4] != decode_tag || last != (number == packet_beats(decode_tag[1:0]) - 1)) begin
          decode_drop();
          return;
        end
        decode_data[number] = data;
        decode_next++;
        if (last) decode_complete();
      end
    endfunction

    // ------------------------------------------------------------------
    // Fetch outcome and expected block

    function int outcome(int q, int x, int y, logic [1:0] picture);
      step_t s;
      int count_x;
      int count_y;
      int tx[4];
      int ty[4];
      int ctu[4];
      int record[4];
      int count;
      int oldest;
      int newest;
      s = steps[q];
      if (!s.open) return OUT_ERROR;
      if (picture == 2'(s.picture + 2'd1)) return OUT_WAIT;
      if (picture != s.picture) return OUT_ERROR;
      count_x = (x % 8 != 0) ? 2 : 1;
      count_y = (y % 8 != 0) ? 2 : 1;
      count = 0;
      for (int j = 0; j < count_y; j++)
        for (int i = 0; i < count_x; i++) begin
          tx[count] = x / 8 + i;
          ty[count] = y / 8 + j;
          count++;
        end
      newest = s.valid ? s.newest : -1;
      oldest = s.valid ? s.oldest : 0;
      for (int k = 0; k < count; k++)
        if (tx[k] >= 8 * s.width || ty[k] >= 8 * s.height) return OUT_ERROR;
      for (int k = 0; k < count; k++) begin
        ctu[k] = (ty[k] / 8) * s.width + tx[k] / 8;
        if (ctu[k] < oldest || ctu[k] > newest + 1) return OUT_ERROR;
      end
      for (int k = 0; k < count; k++) begin
        record[k] = record_at(s.epoch, tx[k], ty[k], q);
        if (record[k] >= 0 && records[record[k]].dropped) return OUT_ERROR;
      end
      for (int k = 0; k < count; k++)
        if (ctu[k] == newest + 1) return OUT_WAIT;
      for (int k = 0; k < count; k++)
        if (ctu[k] == newest && record[k] < 0) return OUT_WAIT;
      for (int k = 0; k < count; k++)
        if (ctu[k] < newest && record[k] < 0) return OUT_ERROR;
      return OUT_DATA;
    endfunction

    function bit tiles_written(int q, int x, int y);
      int record;
      for (int j = 0; j < ((y % 8 != 0) ? 2 : 1); j++)
        for (int i = 0; i < ((x % 8 != 0) ? 2 : 1); i++) begin
          record = record_at(steps[q].epoch, x / 8 + i, y / 8 + j, q);
          if (record < 0 || records[record].dropped) return 0;
        end
      return 1;
    endfunction

    function int tile_lines_at(int q, int tx, int ty);
      int record;
      record = record_at(steps[q].epoch, tx, ty, q);
      return (record < 0) ? 0 : records[record].lines;
    endfunction

    function logic [911:0] expected_block(int q, int x, int y);
      logic [911:0] block;
      logic [767:0] content[2][2];
      int record;
      int tx0;
      int ty0;
      int px;
      int py;
      int cx;
      int cy;
      int sub;
      int index;
      block = '0;
      tx0 = x / 8;
      ty0 = y / 8;
      for (int j = 0; j < 2; j++)
        for (int i = 0; i < 2; i++) begin
          record = record_at(steps[q].epoch, tx0 + i, ty0 + j, q);
          content[j][i] = (record >= 0) ? records[record].content : '0;
        end

      // luma 8x8
      for (int j = 0; j < 8; j++)
        for (int i = 0; i < 8; i++) begin
          px = x + i;
          py = y + j;
          sub = ((py % 8) / 4) * 2 + (px % 8) / 4;
          index = (py % 4) * 4 + px % 4;
          block[8 * (8 * j + i) +: 8] = content[py / 8 - ty0][px / 8 - tx0][128 * sub + 8 * index +: 8];
        end

      // chroma windows, the fifth column and row repeat for even positions
      for (int plane = 0; plane < 2; plane++)
        for (int j = 0; j < 5; j++)
          for (int i = 0; i < 5; i++) begin
            cx = x / 2 + ((i < 4) ? i : ((x % 2 != 0) ? 4 : 3));
            cy = y / 2 + ((j < 4) ? j : ((y % 2 != 0) ? 4 : 3));
            index = (cy % 4) * 4 + cx % 4;
            block[512 + 200 * plane + 8 * (5 * j + i) +: 8] = content[cy / 4 - ty0][cx / 4 - tx0][128 * (4 + plane) + 8 * index +: 8];
          end
      return block;
    endfunction

    function string block_difference(logic [911:0] seen, logic [911:0] wanted);
      for (int k = 0; k < 114; k++)
        if (seen[8 * k +: 8] != wanted[8 * k +: 8]) begin
          if (k < 64) return $sformatf("luma (%0d,%0d) is %0d, expected %0d", k % 8, k / 8, seen[8 * k +: 8], wanted[8 * k +: 8]);
          return $sformatf("%s (%0d,%0d) is %0d, expected %0d", (k < 89) ? "Cb" : "Cr", ((k - 64) % 25) % 5,
                           ((k - 64) % 25) / 5, seen[8 * k +: 8], wanted[8 * k +: 8]);
        end
      return "no difference";
    endfunction

    // ------------------------------------------------------------------
    // Residency map against the model

    function bit state_equal(int q);
      step_t s;
      s = steps[q];
      if (!s.valid)
        return !res_valid && res_oldest == 0 && res_newest == 0 && res_written == 0 && (!s.open || res_picture == s.picture);
      return res_valid && res_picture == s.picture && res_oldest == 14'(s.oldest) && res_newest == 14'(s.newest)
             && res_written == s.written;
    endfunction

    // A map between two steps, as the store shows an event's evictions and writes one at a time
    function bit state_between(int p);
      step_t a;
      step_t b;
      a = steps[p];
      b = steps[p + 1];
      if (b.reset) return 0;
      if (!res_valid && (res_oldest != 0 || res_newest != 0 || res_written != 0)) return 0;
      if (b.epoch != a.epoch) return !res_valid && (!a.open || res_picture == a.picture || res_picture == b.picture);
      if (res_picture != b.picture) return 0;
      if (!res_valid) return !a.valid || b.newest > a.newest + 1;
      if (!a.valid)
        return b.valid && res_oldest == 14'(b.oldest) && res_newest == 14'(b.newest) && (res_written & ~b.written) == 0;
      if (!b.valid) return 0;
      if (res_newest != 14'(a.newest) && res_newest != 14'(b.newest)) return 0;
      if (int'(res_oldest) < a.oldest || int'(res_oldest) > b.oldest || res_oldest > res_newest) return 0;
      if (res_newest == 14'(a.newest) && b.newest == a.newest)
        return ((a.written & b.written & ~res_written) == 0) && ((res_written & ~(a.written | b.written)) == 0);
      if (res_newest == 14'(a.newest)) return res_written == a.written;
      return (res_written & ~b.written) == 0;
    endfunction

    function void track_residency();
      int found;
      int top;
      int last;
      top = steps.size() - 1;
      found = -1;
      for (int q = pos_lo; q <= top; q++) begin
        if (q != pos_lo && steps[q].reset) break;
        if (state_equal(q)) begin
          found = q;
          break;
        end
        if (q < top && !state_equal(q + 1) && state_between(q)) begin
          found = q;
          break;
        end
      end
      if (trace && {res_valid, res_picture, res_oldest, res_newest, res_written} != shown_map)
        $display("trace cycle %0d map valid %0b picture %0d oldest %0d newest %0d written %h", cycle, res_valid, res_picture, res_oldest, res_newest, res_written);
      shown_map = {res_valid, res_picture, res_oldest, res_newest, res_written};
      if (found < 0) begin
        fail($sformatf("residency map valid %0b picture %0d oldest %0d newest %0d written %h fits no model state from oldest %0d newest %0d",
                       res_valid, res_picture, res_oldest, res_newest, res_written, steps[pos_lo].oldest, steps[pos_lo].newest));
        found = pos_lo;
      end
      if (steps[found].restores > readouts_done && found != pos_lo)
        fail("a packet behind a palette restore was taken before the readout ended");
      if (trace && found != pos_lo) $display("trace cycle %0d position %0d of %0d: valid %0b oldest %0d newest %0d written %h", cycle, found, top, res_valid, res_oldest, res_newest, res_written);
      pos_lo = found;
      last = found;
      for (int q = found + 1; q <= top; q++) begin
        if (steps[q].reset) break;
        if (state_equal(q) || state_between(q - 1)) last = q;
      end
      pos_hi = (last < top && !steps[last + 1].reset) ? last + 1 : last;
    endfunction

    // Note the first cycle in which the map no longer shows the watched CTU
    function void watch_residency();
      if (watch_ctu < 0 || watch_clear >= 0) return;
      if (!res_valid || res_picture != watch_picture || int'(res_oldest) > watch_ctu) watch_clear = cycle;
    endfunction

    // ------------------------------------------------------------------
    // Result checks

    function int fetch_class(int q, int x, int y);
      int lines;
      bit low;
      bit high;
      low = 1;
      high = 1;
      for (int j = 0; j < ((y % 8 != 0) ? 2 : 1); j++)
        for (int i = 0; i < ((x % 8 != 0) ? 2 : 1); i++) begin
          lines = tile_lines_at(q, x / 8 + i, y / 8 + j);
          if (lines > 3) low = 0;
          if (lines != 7) high = 0;
        end
      return low ? 1 : (high ? 2 : 0);
    endfunction

    function void check_result(fetch_t f);
      int lo;
      int hi;
      int kind;
      int matched;
      bit may_error;
      bit may_data;
      bit early;
      bit all_wait;
      bit written;
      int lines;
      int bank;
      int tclass;
      string where;
      logic [911:0] wanted;
      logic [911:0] first_wanted;

      fetches_checked++;
      if (ref_error) error_results++;
      else data_results++;
      where = $sformatf("fetch (%0d,%0d) picture %0d accepted at edge %0d", f.x, f.y, f.picture, f.accept);
      if (ref_error && ref_data != 0) fail({where, ": ref_data is not zero with ref_error"});
      if (f.probe) begin
        probe_seen = 1;
        probe_accept = f.accept;
        probe_error = ref_error;
      end
      if (f.unchecked) return;

      lo = f.lo;
      hi = (f.hi < lo) ? lo : f.hi;
      may_error = 0;
      may_data = 0;
      early = 0;
      all_wait = 1;
      matched = -1;
      first_wanted = '0;
      written = tiles_written(lo, f.x, f.y);
      // The decision cycle reads the index one edge before the map shows it, so the scan starts a step earlier.
      for (int q = f.lo_decision; q <= hi; q++) begin
        kind = outcome(q, f.x, f.y, f.picture);
        if (trace) $display("trace judge (%0d,%0d) q %0d kind %s written %0b error %0b", f.x, f.y, q, outcome_name(kind), written, ref_error);
        if (kind != OUT_WAIT) all_wait = 0;
        if (kind == OUT_ERROR) may_error = 1;
        if (kind == OUT_DATA && !written) early = 1;
        if (kind == OUT_DATA && written) begin
          wanted = expected_block(q, f.x, f.y);
          if (!may_data) first_wanted = wanted;
          may_data = 1;
          if (matched < 0 && wanted == ref_data) matched = q;
        end
      end

      if (ref_error) begin
        if (!may_error) begin
          if (all_wait) fail({where, ": accepted while it had to wait"});
          else fail({where, ": returned an error, expected data"});
        end
      end else begin
        if (!may_data) begin
          if (early) fail({where, ": accepted before its tile's index write was visible on res_written"});
          else if (all_wait) fail({where, ": accepted while it had to wait"});
          else fail({where, ": returned data, expected an error"});
        end else if (matched < 0) begin
          fail({where, ": stale or wrong data, ", block_difference(ref_data, first_wanted)});
        end
      end
      if (f.expect_kind == OUT_ERROR && !ref_error) fail({where, ": the test expected an error"});
      if (f.expect_kind == OUT_DATA && ref_error) fail({where, ": the test expected data"});

      // bank reservations of a data fetch
      if (!ref_error) begin
        for (int j = 0; j < ((f.y % 8 != 0) ? 2 : 1); j++)
          for (int i = 0; i < ((f.x % 8 != 0) ? 2 : 1); i++) begin
            bank = 2 * ((f.y / 8 + j) % 2) + (f.x / 8 + i) % 2;
            lines = tile_lines_at((matched >= 0) ? matched : lo, f.x / 8 + i, f.y / 8 + j);
            if (f.accept - bank_last[bank] < lines || f.accept - bank_last[bank] < INTERVAL)
              fail($sformatf("%s: bank %0d read again %0d cycles after edge %0d, needs %0d", where, bank,
                             f.accept - bank_last[bank], bank_last[bank], (lines > INTERVAL) ? lines : INTERVAL));
            bank_last[bank] = f.accept;
          end
      end

      // error fetches take no bank slot
      if (ref_error && f.lo_first >= 0 && f.first > core_release_cycle + 40) begin
        all_wait = 1;
        for (int q = f.lo_first; q <= hi; q++)
          if (outcome(q, f.x, f.y, f.picture) != OUT_ERROR) all_wait = 0;
        if (all_wait && f.accept != f.first + 2)
          fail($sformatf("%s: error fetch first seen at edge %0d not accepted at the earliest edge", where, f.first));
      end

      // accept intervals by tile size
      tclass = ref_error ? 0 : fetch_class((matched >= 0) ? matched : lo, f.x, f.y);
      if (tclass != 0 && tclass == previous_class && f.first == previous_accept + 1) begin
        interval_sum[tclass] += f.accept - previous_accept;
        interval_count[tclass]++;
      end
      previous_class = tclass;
      previous_accept = f.accept;
    endfunction

    // ------------------------------------------------------------------
    // Clock-core process

    function void record_accept();
      fetch_t f;
      f.x = active_request.x;
      f.y = active_request.y;
      f.picture = active_request.picture;
      f.expect_kind = active_request.expect_kind;
      f.first = request_first;
      f.accept = cycle;
      f.lo = lo_history[(cycle - 1) % 64];
      f.lo_decision = lo_history[(cycle - 2) % 64];
      f.hi = f.lo;
      f.cap = made_history[(cycle - 1) % 64];
      f.lo_first = (cycle - request_first < 60 && request_first >= 12) ? lo_history[(request_first - 1) % 64] : -1;
      f.unchecked = 0;
      f.optional = 0;
      f.probe = active_request.probe;
      if (core_fall_cycle < cycle && core_release_cycle <= core_fall_cycle) begin
        if (cycle - core_fall_cycle > 10) fail($sformatf("fetch accepted at edge %0d while the core is in reset", cycle));
        f.unchecked = 1;
        f.optional = 1;
      end
      // a reset that falls after the accept edge may still cancel the result
      if (core_low && core_fall_cycle >= cycle) f.optional = 1;
      if (cycle < request_first + 2) fail($sformatf("fetch (%0d,%0d) accepted at edge %0d, less than three edges after it appeared", f.x, f.y, cycle));
      if (trace) $display("trace accept (%0d,%0d) p%0d at %0d first %0d lo %0d (steps %0d)", f.x, f.y, f.picture, cycle, f.first, f.lo, steps.size());
      inflight.push_back(f);
      request_active = 0;
      last_progress = cycle;
    endfunction

    function void check_results();
      bit due;
      while (inflight.size() > 0 && inflight[0].accept + LATENCY < cycle) begin
        if (!inflight[0].optional) fail($sformatf("fetch (%0d,%0d) accepted at edge %0d gave no result", inflight[0].x, inflight[0].y, inflight[0].accept));
        void'(inflight.pop_front());
      end
      due = inflight.size() > 0 && inflight[0].accept + LATENCY == cycle;
      if (ref_valid) begin
        if (!due) fail($sformatf("ref_valid at edge %0d with no fetch accepted %0d edges before", cycle, LATENCY));
        else begin
          if (measured_latency < 0) measured_latency = int'(cycle - inflight[0].accept);
          check_result(inflight[0]);
          void'(inflight.pop_front());
          last_progress = cycle;
        end
      end else begin
        if (ref_error || ref_data != 0) fail("ref_error or ref_data not zero while ref_valid is low");
        if (due) begin
          if (!inflight[0].optional)
            fail($sformatf("fetch (%0d,%0d) accepted at edge %0d: no ref_valid at edge %0d", inflight[0].x, inflight[0].y, inflight[0].accept, cycle));
          void'(inflight.pop_front());
        end
      end
    endfunction

    function void check_palette();
      readout_t readout;
      if (core_low) return;
      if (pal_valid) begin
        if (readouts.size() == 0) begin
          fail("pal_valid without a palette restore");
          return;
        end
        readout = readouts[0];
        if (int'(pal_index) != readout_position) fail($sformatf("pal_index %0d, expected %0d", pal_index, readout_position));
        if (pal_last != (readout_position == 63)) fail($sformatf("pal_last %0b on entry %0d", pal_last, readout_position));
        if (readout.defined && pal_data != readout.entries[28 * readout_position +: 28])
          fail($sformatf("palette entry %0d is %h, expected %h", readout_position, pal_data, readout.entries[28 * readout_position +: 28]));
        readout_position++;
        if (readout_position == 64) begin
          void'(readouts.pop_front());
          readout_position = 0;
          readouts_done++;
          readouts_checked++;
          last_progress = cycle;
        end
      end else if (readout_position != 0) begin
        fail($sformatf("palette readout broke off after entry %0d", readout_position - 1));
        void'(readouts.pop_front());
        readout_position = 0;
        readouts_done++;
      end
      if (readouts.size() > 0 && readout_position == 0 && cycle > readouts[0].deadline) begin
        fail("no palette readout after a restore packet");
        void'(readouts.pop_front());
        readouts_done++;
      end
    endfunction

    function bit pick_target(int mode, output request_t request);
      step_t s;
      int first_ctu;
      int last_ctu;
      int ctu;
      int x;
      int y;
      int kind;
      s = steps[pos_lo];
      request.expect_kind = OUT_ANY;
      request.probe = 0;
      if (!s.open) begin
        if (mode != GEN_ANY) return 0;
        request.x = random_below(8192);
        request.y = random_below(8192);
        request.picture = stim_number;
        return 1;
      end
      request.picture = s.picture;
      if (!s.valid) return 0;
      case (mode)
        GEN_LOW, GEN_HIGH: begin
          first_ctu = s.oldest + 1;
          last_ctu = s.newest - 1;
        end
        GEN_OLDEST: begin
          first_ctu = s.oldest - 1;
          last_ctu = s.oldest;
        end
        default: begin
          first_ctu = s.oldest - 1;
          last_ctu = s.newest;
        end
      endcase
      if (first_ctu < 0) first_ctu = 0;
      if (last_ctu < first_ctu) return 0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        ctu = first_ctu + random_below(last_ctu - first_ctu + 1);
        x = (ctu % s.width) * 64 + random_below(64);
        y = (ctu / s.width) * 64 + random_below(64);
        if (mode == GEN_HIGH) begin
          x = (x & ~7) | (1 + random_below(7));
          y = (y & ~7) | (1 + random_below(7));
        end
        if (mode == GEN_ANY && random_below(16) == 0) begin
          request.x = x;
          request.y = y;
          request.picture = 2'(s.picture + 2'd2);
          return 1;
        end
        kind = outcome(pos_lo, x, y, s.picture);
        if (kind == OUT_WAIT) continue;

        // a block reaching past the newest CTU may turn into a wait later
        if (((y + 7) / 64) * s.width + (x + 7) / 64 > s.newest && x + 7 < 64 * s.width && y + 7 < 64 * s.height) continue;
        if ((mode == GEN_LOW || mode == GEN_HIGH) && kind != OUT_DATA) continue;
        if (mode == GEN_ANY && kind == OUT_ERROR && random_below(4) != 0) continue;
        if (mode == GEN_LOW && fetch_class(pos_lo, x, y) != 1) continue;
        if (mode == GEN_HIGH && fetch_class(pos_lo, x, y) != 2) continue;
        request.x = x;
        request.y = y;
        return 1;
      end
      return 0;
    endfunction

    function void drive_request();
      request_t request;
      if (!request_active) begin
        if (requests.size() == 0 && generator_mode != GEN_OFF && pick_target(generator_mode, request)) requests.push_back(request);
        if (requests.size() > 0) begin
          active_request = requests.pop_front();
          request_active = 1;
          request_first = cycle + 1;
          stuck_cycles = 0;
        end
      end
      req_valid = request_active;
      req_x = request_active ? 13'(active_request.x) : 13'd0;
      req_y = request_active ? 13'(active_request.y) : 13'd0;
      req_picture = request_active ? active_request.picture : 2'd0;
    endfunction

    function void core_step();
      int kind;
      if (accept_pending) record_accept();

      // judge nothing before the power-up reset has acted
      if (cycle >= 12) begin
        if (core_low && cycle - core_fall_cycle >= 10) begin
          if (req_ready || ref_valid || pal_valid || res_valid)
            fail($sformatf("req_ready %0b ref_valid %0b pal_valid %0b res_valid %0b while the core is in reset", req_ready, ref_valid, pal_valid, res_valid));
          pos_lo = reset_step;
          pos_hi = reset_step;
        end else if (!core_low) begin
          track_residency();
          watch_residency();
        end
        for (int k = 0; k < inflight.size(); k++)
          if (inflight[k].accept == cycle - 2) begin
            inflight[k].hi = (pos_hi > inflight[k].cap) ? inflight[k].cap : pos_hi;
            if (core_low) inflight[k].hi = inflight[k].lo;
          end
        check_results();
        check_palette();
        if (scan_out != 0) fail("scan_out not low in functional mode");
      end
      lo_history[cycle % 64] = pos_lo;
      made_history[cycle % 64] = steps.size() - 1;

      drive_request();
      if (cycle >= 12 && req_ready && !(request_active && request_first <= cycle - 1))
        fail($sformatf("req_ready high at edge %0d without a request seen at two edges before", cycle));
      accept_pending = req_valid && req_ready;

      // a request whose outcome is not wait must be taken
      if (cycle >= 12 && request_active && !core_low && cycle > core_release_cycle + 40) begin
        kind = outcome(pos_lo, active_request.x, active_request.y, active_request.picture);
        if (kind == OUT_WAIT) stuck_cycles = 0;
        else stuck_cycles++;
        if (stuck_cycles >= 32)
          fatal($sformatf("fetch (%0d,%0d) picture %0d not accepted in 32 cycles although its outcome is %s",
                          active_request.x, active_request.y, active_request.picture, outcome_name(kind)));
      end else begin
        stuck_cycles = 0;
      end

      if ((beats.size() > 0 || request_active || inflight.size() > 0 || readouts.size() > 0) && cycle - last_progress > 4000)
        fatal($sformatf("no progress for 4000 cycles: %0d beats queued (rc_tready %0b), request %0b (%0d,%0d) outcome %s, %0d results and %0d readouts due",
                        beats.size(), rc_tready, request_active, active_request.x, active_request.y,
                        outcome_name(outcome(pos_lo, active_request.x, active_request.y, active_request.picture)), inflight.size(), readouts.size()));
      if (beats.size() == 0 && !request_active && inflight.size() == 0) last_progress = cycle;
    endfunction

    // ------------------------------------------------------------------
    // Clock-recon process

    function void recon_step();
      beat_t beat;
      if (beat_pending) begin
        beat = beats.pop_front();
        head_shown = 0;
        beats_accepted++;
        last_progress = cycle;
        if (beat.mark != 0) accepted_mark = beat.mark;
        if (!core_low) decode_beat(beat.data, beat.user, beat.last);
      end

      // drive the next beat, which stays until taken
      if (!head_shown && beats.size() > 0 && !stream_paused && beats[0].gap > 0) begin
        beat = beats[0];
        beat.gap--;
        beats[0] = beat;
        rc_tvalid = 0;
      end else if (head_shown || (beats.size() > 0 && !stream_paused)) begin
        head_shown = 1;
        rc_tvalid = 1;
        rc_tdata = beats[0].data;
        rc_tuser = beats[0].user;
        rc_tlast = beats[0].last;
      end else begin
        rc_tvalid = 0;
        rc_tdata = '0;
        rc_tuser = '0;
        rc_tlast = 0;
      end
      if (rc_tvalid && !rc_tready && rst_core_n && rst_recon_n) backpressure_cycles++;
      beat_pending = rc_tvalid && rc_tready;

      // no beat is taken from the fourth edge of a reset on
      if (beat_pending && ((recon_low && recon_edge - recon_fall_recon >= 3) || (core_low && recon_edge - core_fall_recon >= 3)))
        fail($sformatf("rc_tready high at recon edge %0d, three edges into a reset", recon_edge));
    endfunction

    // ------------------------------------------------------------------
    // Reset events

    bit started;

    function void on_core_fall();
      core_low = 1;
      core_fall_cycle = cycle;
      core_fall_recon = recon_edge;
      model_core_reset();
      for (int k = 0; k < inflight.size(); k++) inflight[k].optional = 1;
    endfunction

    function void on_core_release();
      core_low = 0;
      core_release_cycle = cycle;
    endfunction

    function void on_recon_fall();
      recon_low = 1;
      recon_fall_recon = recon_edge;
    endfunction

    // ------------------------------------------------------------------
    // Stimulus

    function int beat_gap();
      if (stream_gap_max == 0 || random_below(3) == 0) return 0;
      return random_below(stream_gap_max + 1);
    endfunction

    function void push_beat(logic [31:0] user, logic [127:0] data, bit last, int mark);
      beat_t beat;
      beat.user = user;
      beat.data = data;
      beat.last = last;
      beat.gap = beat_gap();
      beat.mark = mark;
      beats.push_back(beat);
    endfunction

    function logic [31:0] packet_user(logic [1:0] kind, int tx, int ty, int number);
      return {6'd0, 10'(ty), 10'(tx), kind, 4'(number)};
    endfunction

    function logic [127:0] random_line();
      logic [127:0] line;
      for (int k = 0; k < 4; k++) line[32 * k +: 32] = random_word();
      return line;
    endfunction

    function void send_picture(int width, int height, int number, int mark = 0);
      logic [127:0] data;
      data = '0;
      data[7:0] = 8'(width);
      data[15:8] = 8'(height);
      data[17:16] = 2'(number);
      push_beat(packet_user(PACKET_PICTURE, 0, 0, 0), data, 1, mark);
      if (width >= 1 && width <= 128 && height >= 1 && height <= 128) begin
        stim_epoch++;
        stim_width = width;
        stim_height = height;
        stim_number = 2'(number);
      end
    endfunction

    function logic [767:0] stim_content(int tx, int ty);
      longint key;
      key = tile_key(stim_epoch, tx, ty);
      if (!stim_tiles.exists(key)) stim_tiles[key] = make_tile(stim_profile, 2 * (ty % 2) + tx % 2);
      return stim_tiles[key];
    endfunction

    function void renew_tile(int tx, int ty);
      stim_tiles[tile_key(stim_epoch, tx, ty)] = make_tile(stim_profile, 2 * (ty % 2) + tx % 2);
    endfunction

    function void send_tile(int tx, int ty, int mark_beat = -1, int mark = 0);
      logic [767:0] content;
      content = stim_content(tx, ty);
      for (int number = 0; number < 6; number++)
        push_beat(packet_user(PACKET_TILE, tx, ty, number), content[128 * number +: 128], number == 5, (number == mark_beat) ? mark : 0);
    endfunction

    // beats first to last of a tile with their own numbers, payload and tlast
    function void send_beats(int tx, int ty, int first, int last, int last_flag, logic [1:0] kind = PACKET_TILE);
      logic [767:0] content;
      content = stim_content(tx, ty);
      for (int number = first; number <= last; number++)
        push_beat(packet_user(kind, tx, ty, number), content[128 * (number % 6) +: 128], number == last_flag, 0);
    endfunction

    function void send_partial(int tx, int ty, int count);
      for (int number = 0; number < count; number++)
        push_beat(packet_user(PACKET_TILE, tx, ty, number), random_line(), 0, 0);
    endfunction

    function void send_ctu(int cx, int cy, logic [63:0] mask);
      for (int tile = 0; tile < 64; tile++)
        if (mask[tile]) send_tile(8 * cx + tile % 8, 8 * cy + tile / 8);
    endfunction

    function void send_snapshot(int tag);
      logic [127:0] data;
      logic [31:0] entry;
      for (int number = 0; number < 16; number++) begin
        for (int e = 0; e < 4; e++) begin
          entry = random_word();
          entry[31:25] = '0;
          if (random_below(8) == 0) entry[24:0] = '1;
          data[32 * e +: 32] = entry;
        end
        push_beat(packet_user(PACKET_SNAPSHOT, 0, tag, number), data, number == 15, 0);
      end
    endfunction

    function void send_restore();
      push_beat(packet_user(PACKET_RESTORE, 0, 0, 0), random_line(), 1, 0);
    endfunction

    function void fetch(int x, int y, int expect_kind);
      request_t request;
      request.x = x;
      request.y = y;
      request.picture = stim_number;
      request.expect_kind = expect_kind;
      request.probe = 0;
      requests.push_back(request);
    endfunction

    function void fetch_picture(int x, int y, int picture, int expect_kind);
      request_t request;
      request.x = x;
      request.y = y;
      request.picture = 2'(picture);
      request.expect_kind = expect_kind;
      request.probe = 0;
      requests.push_back(request);
    endfunction

    // queue a fetch with the settled model's outcome, unless it would wait
    function void fetch_settled(int x, int y);
      int kind;
      kind = outcome(steps.size() - 1, x, y, stim_number);
      if (kind != OUT_WAIT) fetch(x, y, kind);
    endfunction

    // fetch every tile of one CTU on its own
    function void fetch_ctu_tiles(int ctu);
      int width;
      width = steps[steps.size() - 1].width;
      if (ctu < 0) return;
      for (int tile = 0; tile < 64; tile++)
        fetch_settled(64 * (ctu % width) + 8 * (tile % 8), 64 * (ctu / width) + 8 * (tile / 8));
    endfunction

    // fetch blocks across the right and bottom border of every resident CTU, at every tile row
    function void fetch_ctu_borders();
      step_t s;
      int left;
      int top;
      s = steps[steps.size() - 1];
      if (!s.valid) return;
      for (int ctu = s.oldest; ctu <= s.newest; ctu++) begin
        left = 64 * (ctu % s.width);
        top = 64 * (ctu / s.width);
        for (int row = 0; row < 8; row++) begin
          fetch_settled(left + 57 + random_below(7), top + 8 * row + random_below(8));
          fetch_settled(left + 56, top + 8 * row + 1 + random_below(7));
        end
        fetch_settled(left + 8 * random_below(8) + random_below(8), top + 57 + random_below(7));
        fetch_settled(left + 57 + random_below(7), top + 57 + random_below(7));
      end
    endfunction

    task wait_core(int count);
      repeat (count) @(negedge clk_core);
    endtask

    task wait_queue_below(int count);
      while (beats.size() > count) @(negedge clk_core);
    endtask

    task wait_mark(int mark);
      while (accepted_mark != mark) @(negedge clk_recon);
    endtask

    // Waits until every beat is taken and the map shows the last event
    task wait_stream();
      int waited;
      while (beats.size() > 0 || head_shown) @(negedge clk_core);
      waited = 0;
      while (!(pos_lo == steps.size() - 1 || state_equal(steps.size() - 1))) begin
        @(negedge clk_core);
        waited++;
        if (waited > 3000) fatal("the residency map did not reach the last stream event");
      end
      wait_core(60);
    endtask

    task wait_fetches();
      while (requests.size() > 0 || request_active || inflight.size() > 0) @(negedge clk_core);
    endtask

    task wait_accepted(int limit, string what);
      int waited;
      waited = 0;
      while (requests.size() > 0 || request_active) begin
        @(negedge clk_core);
        waited++;
        if (waited > limit) begin
          fail({what, " was not accepted"});
          break;
        end
      end
    endtask

    task expect_pending(int count, string what);
      wait_core(count);
      if (!request_active) fail({what, " did not wait"});
    endtask

    task pulse_resets(bit core, bit recon, real core_delay, real recon_delay, real core_length, real recon_length);
      fork
        if (core) begin
          #(core_delay);
          rst_core_n = 0;
          #(core_length);
          rst_core_n = 1;
        end
        if (recon) begin
          #(recon_delay);
          rst_recon_n = 0;
          #(recon_length);
          rst_recon_n = 1;
        end
      join
    endtask

    task power_up();
      #(40.0 + 0.1 * random_below(20));
      if (random_below(2) == 0) begin
        rst_recon_n = 1;
        #(0.25 * random_below(12));
        rst_core_n = 1;
      end else begin
        rst_core_n = 1;
        #(0.25 * random_below(12));
        rst_recon_n = 1;
      end
      wait_core(8);
    endtask

    function void report(string what);
      note($sformatf("%s: %0d fetches checked (%0d data, %0d error), %0d beats, %0d palette readouts",
                     what, fetches_checked - reported[0], data_results - reported[1], error_results - reported[2],
                     beats_accepted - reported[3], readouts_checked - reported[4]));
      reported[0] = fetches_checked;
      reported[1] = data_results;
      reported[2] = error_results;
      reported[3] = beats_accepted;
      reported[4] = readouts_checked;
    endfunction

    // ------------------------------------------------------------------
    // Clear sweep

    function void sweep_start();
      sweep_hits.delete();
      sweep_lead = 30;
      sweep_turn = 3;
    endfunction

    // distances from -6 to 5, then 0, 1 and -1 again until each was hit
    function bit sweep_target(int point, output int target);
      int wanted[3];
      wanted = '{0, 1, -1};
      target = point - 6;
      if (point < 12) return 1;
      foreach (wanted[k]) begin
        target = wanted[k];
        if (!sweep_hits.exists(target)) return 1;
      end
      return 0;
    endfunction

    function void watch_clear_of(int ctu, logic [1:0] picture);
      watch_ctu = ctu;
      watch_picture = picture;
      watch_clear = -1;
      probe_seen = 0;
    endfunction

    // The delay is taken from the previous point, so the accept lands target edges after the clear.
    task probe_fetch(int mark, int target, int x, int y, logic [1:0] picture);
      request_t request;
      int delay;
      wait_mark(mark);
      probe_start = cycle;
      delay = sweep_lead + target - sweep_turn;
      if (delay < 0) delay = 0;
      wait_core(delay);
      probe_issue = cycle;
      request.x = x;
      request.y = y;
      request.picture = picture;
      request.expect_kind = OUT_ANY;
      request.probe = 1;
      requests.push_back(request);
    endtask

    // Judge the probe against the edge from which the map stopped showing its CTU
    task probe_verdict(string what);
      int offset;
      wait_stream();
      wait_fetches();
      if (watch_clear < 0 || !probe_seen) begin
        fail({what, (watch_clear < 0) ? ": the residency map never showed the clear" : ": the probe fetch gave no result"});
        watch_ctu = -1;
        return;
      end
      offset = int'(probe_accept - watch_clear);
      sweep_lead = int'(watch_clear - probe_start);
      sweep_turn = int'(probe_accept - probe_issue);
      if (sweep_hits.exists(offset)) sweep_hits[offset]++;
      else sweep_hits[offset] = 1;
      if (trace) $display("trace probe %s: accept %0d clear %0d error %0b", what, probe_accept, watch_clear, probe_error);
      if (offset >= 0 && !probe_error)
        fail($sformatf("%s: fetch accepted at edge %0d returned data, the map showed its CTU cleared from edge %0d", what, probe_accept, watch_clear));
      if (offset < 0 && probe_error)
        fail($sformatf("%s: fetch accepted at edge %0d returned an error, the map showed its CTU cleared only from edge %0d", what, probe_accept, watch_clear));
      watch_ctu = -1;
    endtask

    function void sweep_report(string what);
      string offsets;
      int total;
      int low;
      int high;
      offsets = "";
      total = 0;
      low = 0;
      high = 0;
      foreach (sweep_hits[offset]) begin
        if (offset < low) low = offset;
        if (offset > high) high = offset;
      end
      for (int offset = low; offset <= high; offset++)
        if (sweep_hits.exists(offset)) begin
          offsets = {offsets, $sformatf(" %0d:%0d", offset, sweep_hits[offset])};
          total += sweep_hits[offset];
        end
      note($sformatf("%s: fetches by accept edge minus clear edge:%s", what, offsets));
      note($sformatf("%s: %0d fetches, %0d accepted on the clear edge, %0d with the clear one cycle before the accept, %0d one edge before the clear",
                     what, total, sweep_hits.exists(0) ? sweep_hits[0] : 0, sweep_hits.exists(1) ? sweep_hits[1] : 0,
                     sweep_hits.exists(-1) ? sweep_hits[-1] : 0));
      if (!sweep_hits.exists(0)) fail({what, ": no fetch was accepted on the clear edge"});
      if (!sweep_hits.exists(1)) fail({what, ": no fetch had the clear between its decision and its accept"});
      if (!sweep_hits.exists(-1)) fail({what, ": no fetch was accepted one edge before the clear"});
    endfunction

    // Eight bank-0 tiles of one and seven lines in turn make 32 lines a CTU, so 16 CTUs fill the
    // ring exactly and each new CTU writes over the lines of the CTU that it evicts.
    function void send_packed_ctu(int ctu, int mark);
      int tile;
      for (int k = 0; k < 8; k++) begin
        tile = 16 * (k / 4) + 2 * (k % 4);
        stim_profile = (k % 2 == 0) ? FLAT : INCOMPRESSIBLE;
        send_tile(8 * ctu + tile % 8, tile / 8, (k == 0 && mark != 0) ? 0 : -1, mark);
      end
    endfunction

    // tile k of the 16 bank-0 tiles of a CTU, seven lines each
    function void send_wide_tile(int ctu, int k, int mark = 0);
      stim_profile = INCOMPRESSIBLE;
      send_tile(8 * ctu + 2 * (k % 4), 2 * (k / 4), (mark != 0) ? 0 : -1, mark);
    endfunction

    task sweep_slot_reuse();
      int target;
      int mark;
      note("eviction clear swept across a fetch's accept edge: slot reuse over a full ring");
      send_picture(44, 1, 0);
      for (int ctu = 0; ctu < 16; ctu++) send_packed_ctu(ctu, 0);
      wait_stream();
      sweep_start();
      for (int point = 0; point < 24 && sweep_target(point, target); point++) begin
        watch_clear_of(point, 2'd0);
        mark = ++next_mark;
        send_packed_ctu(point + 16, mark);
        probe_fetch(mark, target, 64 * point + 16 * (point % 2), 0, 2'd0);

        // then a seven-line tile that stays, and the new CTU's first tile
        fetch(64 * (point + 8) + 48, 0, OUT_DATA);
        fetch(64 * (point + 16), 0, OUT_DATA);
        probe_verdict($sformatf("slot reuse of CTU %0d", point));
      end
      sweep_report("slot reuse");
      report("clear sweep, slot reuse");
    endtask

    task sweep_ring_capacity();
      int target;
      int mark;
      int ctu;
      note("eviction clear swept across a fetch's accept edge: ring capacity");
      send_picture(32, 1, 1);
      for (ctu = 0; ctu < 4; ctu++)
        for (int k = 0; k < 16; k++) send_wide_tile(ctu, k);
      for (int k = 0; k < 9; k++) send_wide_tile(4, k);
      wait_stream();
      sweep_start();

      // the tenth tile of every CTU needs the lines of the CTU four before it
      for (int point = 0; point < 24 && sweep_target(point, target); point++) begin
        ctu = point + 4;
        watch_clear_of(point, 2'd1);
        mark = ++next_mark;
        send_wide_tile(ctu, 9, mark);
        for (int k = 10; k < 16; k++) send_wide_tile(ctu, k);
        probe_fetch(mark, target, 64 * point + 16 * (point % 4), 0, 2'd1);
        fetch(64 * (ctu - 1) + 16, 16, OUT_DATA);
        fetch(64 * ctu + 16, 32, OUT_DATA);
        probe_verdict($sformatf("ring eviction of CTU %0d", point));
        for (int k = 0; k < 9; k++) send_wide_tile(ctu + 1, k);
        wait_stream();
      end
      sweep_report("ring capacity");
      report("clear sweep, ring capacity");
    endtask

    task sweep_picture_start();
      int target;
      int mark;
      logic [1:0] old;
      note("eviction clear swept across a fetch's accept edge: picture start");
      stim_profile = FLAT;
      send_picture(2, 1, 2);
      send_tile(0, 0);
      wait_stream();
      sweep_start();
      for (int point = 0; point < 24 && sweep_target(point, target); point++) begin
        old = stim_number;
        watch_clear_of(0, old);
        mark = ++next_mark;
        send_picture(2, 1, int'(old) + 1, mark);
        stim_profile = (point % 2 == 0) ? INCOMPRESSIBLE : FLAT;
        send_tile(0, 0);
        probe_fetch(mark, target, 0, 0, old);

        // the next picture's fetch waits for its picture start and then for its tile
        fetch(0, 0, OUT_DATA);
        probe_verdict($sformatf("picture start after picture %0d", old));
      end
      sweep_report("picture start");
      report("clear sweep, picture start");
    endtask

    task ring_full_case();
      note("bank 0 ring full of the newest CTU's own lines: 73 copies of a seven-line tile");
      send_picture(2, 1, 3);
      stim_profile = INCOMPRESSIBLE;
      for (int copy = 0; copy < 73; copy++) begin
        renew_tile(0, 0);
        send_tile(0, 0);
        if (copy % 6 == 5) begin
          wait_queue_below(8);
          fetch(0, 0, OUT_DATA);
        end
      end
      wait_stream();
      wait_fetches();
      if (ring_used[0] != RING_LINES - 1) fail($sformatf("bench: %0d lines used in bank 0 after the copies", ring_used[0]));

      note("a fetch waiting on a tile of the newest CTU gets the dropped tile's error");
      fetch(0, 0, OUT_DATA);
      fetch(16, 0, OUT_ERROR);
      expect_pending(30, "a fetch of an unwritten tile of the newest CTU");
      send_tile(2, 0);
      wait_stream();
      wait_fetches();

      note("a seven-line copy is dropped, a one-line copy fits");
      renew_tile(0, 0);
      send_tile(0, 0);
      wait_stream();
      fetch(0, 0, OUT_ERROR);
      wait_fetches();
      stim_profile = FLAT;
      renew_tile(0, 0);
      send_tile(0, 0);
      wait_stream();
      fetch(0, 0, OUT_DATA);
      wait_fetches();

      note("a fetch into the next CTU waits while the full ring drops another copy");
      fetch(64, 0, OUT_DATA);
      expect_pending(30, "a fetch into the CTU after the newest");
      stim_profile = INCOMPRESSIBLE;
      renew_tile(0, 0);
      send_tile(0, 0);
      send_tile(8, 0);
      wait_stream();
      wait_fetches();
      fetch(0, 0, OUT_ERROR);
      fetch(64, 0, OUT_DATA);
      wait_fetches();
      report("ring full of the newest CTU");
    endtask

    // ------------------------------------------------------------------
    // Runs

    task run_workload();
      power_up();
      note("compressible picture of 4x4 CTUs, fetches back to back");
      stim_profile = LOW;
      send_picture(4, 4, 0);
      generator_mode = GEN_LOW;
      for (int ctu = 0; ctu < 16; ctu++) begin
        if (ctu % 4 == 0 && ctu > 0) send_restore();
        send_ctu(ctu % 4, ctu / 4, '1);
        if (ctu % 4 == 1) send_snapshot(ctu / 4);
        wait_queue_below(128);
      end
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();
      report("compressible");

      note("incompressible picture of 4x2 CTUs");
      stim_profile = INCOMPRESSIBLE;
      send_picture(4, 2, 1);
      generator_mode = GEN_HIGH;
      for (int ctu = 0; ctu < 8; ctu++) begin
        send_ctu(ctu % 4, ctu / 4, '1);
        wait_queue_below(128);
      end
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();
      report("incompressible");

      if (interval_count[1] == 0 || interval_count[2] == 0) fail("no back-to-back fetches were measured");
      $display("FIGURE fetch_latency %0d", measured_latency);
      $display("FIGURE fetch_interval_compressible %0.3f", (interval_count[1] == 0) ? 0.0 : real'(interval_sum[1]) / real'(interval_count[1]));
      $display("FIGURE fetch_interval_incompressible %0.3f", (interval_count[2] == 0) ? 0.0 : real'(interval_sum[2]) / real'(interval_count[2]));
      note($sformatf("intervals over %0d and %0d fetch pairs", interval_count[1], interval_count[2]));
    endtask

    task run_align();
      int width;
      int height;
      power_up();
      stim_profile = TWO_LINES;
      send_picture(4, 3, 1);
      for (int ctu = 0; ctu < 12; ctu++) send_ctu(ctu % 4, ctu / 4, '1);
      wait_stream();

      note("every alignment inside, across CTUs, at the right and bottom edges and a CTU row's last tile row");
      for (int ay = 0; ay < 8; ay++)
        for (int ax = 0; ax < 8; ax++) begin
          fetch(72 + ax, 80 + ay, OUT_DATA);
          fetch(56 + ax, 56 + ay, OUT_DATA);
          fetch(248 + ax, 8 + ay, (ax == 0) ? OUT_DATA : OUT_ERROR);
          fetch(8 + ax, 184 + ay, (ay == 0) ? OUT_DATA : OUT_ERROR);
          fetch(248 + ax, 184 + ay, (ax == 0 && ay == 0) ? OUT_DATA : OUT_ERROR);
          fetch(128 + ax, 120 + ay, OUT_DATA);
        end
      wait_fetches();
      report("alignments");

      note("random positions, some outside the picture");
      for (int k = 0; k < 300; k++) begin
        if (k % 2 == 0) fetch(random_below(249), random_below(185), OUT_DATA);
        else fetch(random_below(8192), random_below(8192), OUT_ANY);
      end
      wait_fetches();
      report("random positions");

      note("picture 128 CTUs wide: the last tile column and row");
      send_picture(128, 2, 2);
      send_ctu(127, 0, '1);
      wait_stream();
      for (int ax = 0; ax < 8; ax++) begin
        fetch(8184 + ax, 16, (ax == 0) ? OUT_DATA : OUT_ERROR);
        fetch(8184 + ax, 19, (ax == 0) ? OUT_DATA : OUT_ERROR);
        fetch(8176 + ax, 56, OUT_DATA);
      end
      fetch(8191, 60, OUT_ERROR);
      fetch(8120, 8, OUT_ERROR);
      fetch(8184, 60, OUT_ERROR);
      fetch(8184, 56, OUT_DATA);
      wait_fetches();
      send_ctu(127, 1, '1);
      wait_stream();
      fetch(8184, 8, OUT_ERROR);
      for (int ay = 0; ay < 8; ay++) begin
        fetch(8184, 120 + ay, (ay == 0) ? OUT_DATA : OUT_ERROR);
        fetch(8180, 120 + ay, (ay == 0) ? OUT_DATA : OUT_ERROR);
        fetch(8180, 64 + ay, OUT_DATA);
      end
      fetch(8191, 127, OUT_ERROR);
      wait_fetches();
      report("wide picture");

      note("picture of one CTU");
      send_picture(1, 1, 3);
      send_ctu(0, 0, '1);
      wait_stream();
      for (int ay = 0; ay < 8; ay++)
        for (int ax = 0; ax < 8; ax++) begin
          fetch(56 + ax, 56 + ay, (ax == 0 && ay == 0) ? OUT_DATA : OUT_ERROR);
          fetch(ax, 24 + ay, OUT_DATA);
        end
      wait_fetches();
      report("one CTU");

      // The 9x17 picture puts every CTU row modulo 16 above a border, wrap included, with the
      // slot below taking every value. Only the tiles along the CTU borders are sent to save time.
      stim_profile = FLAT;
      for (int shape = 0; shape < 2; shape++) begin
        width = (shape == 0) ? 7 : 9;
        height = (shape == 0) ? 5 : 17;
        note($sformatf("blocks across CTU borders at every slot, picture of %0dx%0d CTUs", width, height));
        send_picture(width, height, shape);
        for (int ctu = 0; ctu < width * height; ctu++) begin
          send_ctu(ctu % width, ctu / width, (shape == 0) ? '1 : 64'hff81_8181_8181_81ff);
          if (ctu >= 6 && (ctu % ((shape == 0) ? 4 : 6) == 2 || ctu == width * height - 1)) begin
            wait_stream();
            fetch_ctu_borders();
            wait_fetches();
          end
        end
      end
      report("CTU borders");

      note("crop offsets: data and error fetches back to back and after idle gaps");
      stim_profile = MIXED;
      send_picture(3, 2, 2);
      for (int ctu = 0; ctu < 6; ctu++) send_ctu(ctu % 3, ctu / 3, '1);
      wait_stream();
      for (int k = 0; k < 240; k++) begin
        fetch(random_below(185), 8 * random_below(15) + (5 * k) % 8, OUT_DATA);
        case (random_below(3))
          0: fetch_picture(random_below(185), 8 * random_below(16) + (5 * k + 3) % 8, stim_number + 2, OUT_ERROR);
          1: fetch(200 + random_below(100), 8 * random_below(16) + (5 * k + 6) % 8, OUT_ERROR);
          default: ;
        endcase
        if (k % 3 == 2) begin
          wait_accepted(200, "a fetch of the crop offset case");
          wait_core(random_below(24));
        end
      end
      wait_fetches();
      report("crop offsets");
    endtask

    task run_hazard();
      int tx;
      int ty;
      int column;
      power_up();
      stim_profile = LOW;
      send_picture(3, 3, 2);
      send_ctu(0, 0, '1);
      wait_stream();

      note("fetches of the current CTU ahead of its tiles");
      for (int t = 0; t < 64; t++) begin
        tx = 8 + t % 8;
        ty = t / 8;
        column = t % 8;
        if (t % 3 == 0) begin
          // written blocks beside unwritten tiles are taken at once
          if (column >= 1) fetch(8 * (tx - 1), 8 * ty, OUT_DATA);
          if (column >= 2) fetch(8 * (tx - 2) + 3, 8 * ty, OUT_DATA);
          if (column >= 1 && ty >= 1) fetch(8 * (tx - 1), 8 * (ty - 1) + 5, OUT_DATA);
          if (column == 0 && ty >= 1) fetch(120, 8 * (ty - 1), OUT_DATA);
          if (ty == 7 && column >= 1) fetch(8 * (tx - 1), 61, OUT_ERROR);
          wait_accepted(60, $sformatf("a fetch of written tiles beside unwritten tile %0d", t));

          // a fetch of tile t waits for its write
          fetch(8 * tx, 8 * ty, OUT_DATA);
          if (ty >= 1) fetch(8 * tx - 3, 8 * ty - 2, OUT_DATA);
          expect_pending(24, $sformatf("a fetch of unwritten tile %0d of the newest CTU", t));
        end
        send_tile(tx, ty);
        if (t % 3 == 0) wait_fetches();
      end
      wait_stream();
      report("current CTU");

      note("fetches into the CTU after the newest before its first tile");
      fetch(128 + 43, 29, OUT_DATA);
      fetch(124, 20, OUT_DATA);
      expect_pending(50, "a fetch into the CTU after the newest");
      for (int t = 0; t < 64; t++)
        if (t != 18) send_tile(16 + t % 8, t / 8);
      wait_fetches();
      wait_stream();

      note("beyond the newest plus one, and a tile never written");
      fetch(64, 64, OUT_ERROR);
      fetch(10, 10, OUT_DATA);
      wait_fetches();
      fetch(144, 16, OUT_ERROR);
      expect_pending(40, "a fetch of an unwritten tile of the newest CTU");
      send_tile(0, 8);
      wait_fetches();
      fetch(148, 20, OUT_ERROR);
      fetch(140, 12, OUT_ERROR);
      fetch(136, 8, OUT_DATA);
      wait_fetches();

      // the slot of the CTU after the newest still holds CTU 1's entries
      note("a fetch into the CTU after the newest whose slot holds an older CTU");
      stim_profile = FLAT;
      send_picture(6, 4, 3);
      for (int ctu = 0; ctu < 17; ctu++) begin
        send_ctu(ctu % 6, ctu / 6, 64'h0f0f);
        wait_queue_below(48);
      end
      wait_stream();
      fetch(5 * 64 + 2, 2 * 64 + 2, OUT_DATA);
      expect_pending(50, "a fetch into the CTU after the newest over the slot of CTU 1");
      send_tile(40, 16);
      send_tile(41, 16);
      send_tile(40, 17);
      send_tile(41, 17);
      wait_fetches();
      wait_stream();

      // one-, four- and seven-line tiles share bank 0
      note("back-to-back fetches of one bank with line counts of 1, 4 and 7");
      send_picture(2, 1, 0);
      stim_profile = FLAT;
      send_tile(0, 0);
      stim_profile = FOUR_LINES;
      send_tile(2, 0);
      stim_profile = INCOMPRESSIBLE;
      send_tile(4, 0);
      wait_stream();
      if (tile_lines(stim_content(2, 0)) != 4) fail("bench: the four-line tile has another size");
      for (int k = 0; k < 4; k++) begin
        fetch(0, 0, OUT_DATA);
        fetch(16, 0, OUT_DATA);
        fetch(0, 0, OUT_DATA);
        fetch(32, 0, OUT_DATA);
      end
      wait_fetches();
      report("hazards");
    endtask

    task run_eviction();
      step_t s;
      power_up();
      note("slot reuse: 22 sparse CTUs in a picture of 6x4");
      stim_profile = FLAT;
      send_picture(6, 4, 3);
      generator_mode = GEN_ANY;
      for (int ctu = 0; ctu < 22; ctu++) begin
        send_ctu(ctu % 6, ctu / 6, 64'h0f0f);
        wait_queue_below(48);
      end
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();
      fetch(5 * 64 + 8, 8, OUT_ERROR);
      fetch(2, 64 + 2, OUT_DATA);
      fetch(3 * 64 + 20, 3 * 64 + 1, OUT_DATA);
      wait_fetches();
      if (steps[pos_lo].oldest != 6 || steps[pos_lo].newest != 21) fail("slot reuse left the wrong window");
      report("slot reuse");

      note("ring capacity: 7-line tiles in bank 0, oldest CTU under fetch");
      stim_profile = SKEWED;
      send_picture(6, 4, 0);
      generator_mode = GEN_OLDEST;
      for (int ctu = 0; ctu < 7; ctu++) begin
        send_ctu(ctu % 6, ctu / 6, '1);
        wait_queue_below(48);
      end
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();
      s = steps[pos_lo];
      note($sformatf("window CTU %0d to %0d", s.oldest, s.newest));
      if (s.newest - s.oldest > 4) fail("the bank 0 ring held more than five skewed CTUs");
      fetch(((s.oldest - 1) % 6) * 64 + 9, ((s.oldest - 1) / 6) * 64 + 9, OUT_ERROR);
      fetch((s.oldest % 6) * 64 + 9, (s.oldest / 6) * 64 + 9, OUT_DATA);
      wait_fetches();
      report("ring capacity");

      note("incompressible CTUs shrink the window, flat ones let it grow");
      stim_profile = INCOMPRESSIBLE;
      generator_mode = GEN_ANY;
      for (int ctu = 7; ctu < 10; ctu++) begin
        send_ctu(ctu % 6, ctu / 6, '1);
        wait_queue_below(48);
      end
      stim_profile = FLAT;
      for (int ctu = 10; ctu < 20; ctu++) begin
        send_ctu(ctu % 6, ctu / 6, 64'h0f0f);
        wait_queue_below(48);
      end
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();
      s = steps[pos_lo];
      note($sformatf("window CTU %0d to %0d", s.oldest, s.newest));
      report("eviction");

      note("ring capacity with CTUs of very different sizes, picture of 5x8 CTUs");
      send_picture(5, 8, 1);
      for (int ctu = 0; ctu < 40; ctu++) begin
        case (ctu % 3)
          0: begin
            stim_profile = INCOMPRESSIBLE;
            send_ctu(ctu % 5, ctu / 5, '1);
          end
          1: begin
            stim_profile = FLAT;
            send_ctu(ctu % 5, ctu / 5, {random_word(), random_word()} & {random_word(), random_word()});
          end
          default: begin
            stim_profile = THREE_LINES;
            send_ctu(ctu % 5, ctu / 5, {random_word(), random_word()} | {random_word(), random_word()});
          end
        endcase
        wait_stream();

        // let index entries sit through an idle stretch before they are read
        wait_core(150 + random_below(150));
        s = steps[steps.size() - 1];
        if (s.newest > s.oldest) fetch_ctu_tiles(s.newest - 1);
        fetch_ctu_tiles(s.oldest);
        for (int back = 1; back <= s.oldest && back <= 16; back += (back < 6) ? 1 : 5)
          fetch_settled(64 * ((s.oldest - back) % 5) + 8 * random_below(8), 64 * ((s.oldest - back) / 5) + 8 * random_below(8));
        if (s.oldest % 5 > 0) fetch_settled(64 * (s.oldest % 5) - 4, 64 * (s.oldest / 5) + 8 * random_below(8));
        if (s.oldest >= 5) fetch_settled(64 * (s.oldest % 5) + 4, 64 * (s.oldest / 5) - 4);
        if (ctu % 5 == 4) fetch_ctu_borders();
        wait_fetches();
        if (ctu % 8 == 7) note($sformatf("window CTU %0d to %0d", s.oldest, s.newest));
      end
      if (steps[steps.size() - 1].oldest < 25) fail("ring capacity did not move the oldest CTU past row 4");
      report("mixed sizes");

      sweep_slot_reuse();
      sweep_ring_capacity();
      sweep_picture_start();
      ring_full_case();
    endtask

    task run_picture();
      power_up();
      stim_profile = FLAT;
      note("picture 3 of 5x3 CTUs");
      send_picture(5, 3, 3);
      for (int ctu = 0; ctu < 15; ctu++) send_ctu(ctu % 5, ctu / 5, 64'h0f0f);
      wait_stream();
      for (int ctu = 0; ctu < 15; ctu++)
        for (int k = 0; k < 4; k++) fetch((ctu % 5) * 64 + random_below(25), (ctu / 5) * 64 + random_below(9), OUT_DATA);
      wait_fetches();

      note("picture starts with a size of 0 or over 128 are discarded");
      send_picture(0, 3, 1);
      send_picture(5, 0, 1);
      send_picture(129, 3, 1);
      send_picture(5, 200, 1);
      wait_stream();
      fetch(64 + 3, 3, OUT_DATA);
      fetch_picture(64 + 3, 3, 1, OUT_ERROR);
      fetch_picture(64 + 3, 3, 2, OUT_ERROR);
      wait_fetches();

      note("a fetch of the next picture waits for its picture start");
      fetch_picture(9, 9, 0, OUT_DATA);
      expect_pending(40, "a fetch of the next picture");
      send_picture(7, 3, 0);
      send_tile(1, 1);
      send_tile(2, 1);
      send_tile(1, 2);
      send_tile(2, 2);
      wait_fetches();

      note("picture 0 of 7x3 CTUs takes slots from 0 again");
      send_ctu(0, 0, 64'h0f0f);
      for (int ctu = 1; ctu < 21; ctu++) send_ctu(ctu % 7, ctu / 7, 64'h0f0f);
      wait_stream();
      fetch(3, 3, OUT_ERROR);
      for (int ctu = 5; ctu < 21; ctu++)
        for (int k = 0; k < 4; k++) fetch((ctu % 7) * 64 + random_below(25), (ctu / 7) * 64 + random_below(9), OUT_DATA);
      fetch_picture(5 * 64 + 3, 3, 2, OUT_ERROR);
      fetch_picture(5 * 64 + 3, 3, 3, OUT_ERROR);
      wait_fetches();

      note("a leftover request of the previous picture");
      fetch(6 * 64 + 40, 2 * 64 + 40, OUT_ERROR);
      expect_pending(40, "a fetch of an unwritten tile of the newest CTU");
      send_picture(2, 2, 1);
      wait_fetches();

      note("core reset in picture 1");
      for (int ctu = 0; ctu < 3; ctu++) send_ctu(ctu % 2, ctu / 2, 64'h0f0f);
      wait_stream();
      fetch(64 + 3, 3, OUT_DATA);
      fetch(3, 64 + 3, OUT_DATA);
      fetch(64 + 3, 64 + 3, OUT_ANY);
      wait_core(30);
      pulse_resets(1, 0, 0.0, 0.0, RESET_NS, 0.0);
      fetch(3, 3, OUT_ERROR);
      fetch(64 + 3, 3, OUT_ERROR);
      fetch_picture(3, 3, 2, OUT_ERROR);
      send_ctu(1, 1, 64'h0f0f);
      wait_stream();
      fetch(64 + 3, 64 + 3, OUT_ERROR);
      wait_fetches();

      note("picture 2 after the reset");
      send_picture(2, 2, 2);
      send_ctu(0, 0, 64'h0f0f);
      send_ctu(1, 0, 64'h0f0f);
      wait_stream();
      fetch(3, 3, OUT_DATA);
      fetch(64 + 3, 3, OUT_DATA);
      fetch_picture(3, 3, 1, OUT_ERROR);
      wait_fetches();
      report("pictures");
    endtask

    task run_palette();
      int restores;
      power_up();
      stim_profile = LOW;
      send_picture(2, 2, 0);
      restores = 0;

      note("restore before any snapshot, then snapshot and restore");
      send_restore();
      send_snapshot(3);
      send_restore();
      restores += 2;
      wait_stream();

      note("the last snapshot before a restore is read");
      send_snapshot(5);
      send_snapshot(0);
      send_restore();
      send_restore();
      restores += 2;
      wait_stream();

      note("tiles behind a restore wait for the readout");
      send_ctu(0, 0, 64'hffff);
      send_snapshot(7);
      send_restore();
      send_ctu(1, 0, 64'hffff);
      generator_mode = GEN_ANY;
      restores += 1;
      for (int k = 0; k < 4; k++) begin
        send_snapshot(k + 1);
        send_tile(8 * (k % 2), 16 + k);
        send_restore();
        send_restore();
        send_tile(8 * (k % 2) + 1, 16 + k);
        restores += 2;
      end
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();

      // let queued readouts finish
      while (readouts.size() > 0) wait_core(1);
      if (readouts_checked != restores) fail($sformatf("%0d palette readouts for %0d restores", readouts_checked, restores));
      report("palette");
    endtask

    task run_stream();
      power_up();
      note("random gaps in rc_tvalid, mixed tiles");
      stream_gap_max = 5;
      stim_profile = MIXED;
      send_picture(4, 2, 1);
      generator_mode = GEN_ANY;
      for (int ctu = 0; ctu < 8; ctu++) begin
        send_ctu(ctu % 4, ctu / 4, 64'hff_ffff);
        if (ctu % 3 == 2) begin
          send_snapshot(ctu);
          send_restore();
        end
        wait_queue_below(64);
      end
      wait_stream();
      report("gaps");

      note("back-pressure: incompressible tiles, fetches and restores");
      stream_gap_max = 0;
      stim_profile = INCOMPRESSIBLE;
      send_picture(4, 2, 2);
      generator_mode = GEN_HIGH;
      for (int ctu = 0; ctu < 4; ctu++) begin
        send_ctu(ctu, 0, 64'hffff_ffff);
        send_restore();
      end
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();
      for (int ctu = 0; ctu < 4; ctu++)
        for (int tile = 0; tile < 32; tile += 3) fetch(64 * ctu + 8 * (tile % 8), 8 * (tile / 8), OUT_ANY);
      wait_fetches();
      note($sformatf("%0d cycles of rc_tready low with rc_tvalid high", backpressure_cycles));
      report("back-pressure");
    endtask

    task run_sequence();
      power_up();
      stim_profile = LOW;
      send_picture(3, 2, 2);
      send_ctu(0, 0, 64'hffff);
      wait_stream();

      note("a tile cut short by the first beat of another");
      fetch(0, 16, OUT_ERROR);
      expect_pending(30, "a fetch of an unwritten tile");
      send_partial(0, 2, 3);
      send_tile(1, 2);
      wait_stream();
      wait_fetches();
      send_tile(0, 2);
      wait_stream();
      fetch(0, 16, OUT_DATA);
      fetch(4, 16, OUT_DATA);
      wait_fetches();

      note("skipped beat number, wrong tlast, position and type changes, stray beats");
      send_beats(2, 2, 0, 2, 5);
      send_beats(2, 2, 4, 5, 5);
      send_beats(3, 2, 0, 3, 3);
      send_beats(4, 2, 0, 2, 5);
      send_beats(5, 2, 3, 5, 5);
      send_beats(6, 2, 0, 1, 5);
      send_beats(6, 2, 2, 2, 5, PACKET_SNAPSHOT);
      send_beats(7, 2, 3, 5, 5);
      wait_stream();
      fetch(16, 16, OUT_ERROR);
      fetch(24, 16, OUT_ERROR);
      fetch(32, 16, OUT_ERROR);
      fetch(48, 16, OUT_ERROR);
      wait_fetches();
      send_tile(2, 2);
      send_tile(3, 2);
      send_tile(4, 2);
      send_tile(6, 2);
      wait_stream();
      fetch(16, 16, OUT_DATA);
      fetch(27, 16, OUT_DATA);
      fetch(48, 16, OUT_DATA);
      wait_fetches();

      note("a later copy of a tile replaces the earlier one");
      renew_tile(1, 2);
      send_tile(1, 2);
      wait_stream();
      fetch(8, 16, OUT_DATA);
      wait_fetches();

      note("tiles outside the picture or in an older CTU are discarded");
      send_tile(24, 0);
      send_tile(8, 0);
      wait_stream();
      renew_tile(0, 0);
      send_tile(0, 0);
      send_partial(1, 0, 2);
      send_tile(9, 0);
      wait_stream();
      fetch(0, 0, OUT_DATA);
      fetch(8, 0, OUT_DATA);
      fetch(188, 0, OUT_ERROR);
      wait_fetches();

      note("dropped and never written tiles after the next CTU opens");
      send_partial(10, 1, 4);
      send_tile(11, 1);
      send_tile(16, 0);
      wait_stream();
      fetch(80, 8, OUT_ERROR);
      fetch(96, 40, OUT_ERROR);
      fetch(56, 16, OUT_ERROR);
      fetch(88, 8, OUT_DATA);
      wait_fetches();

      note("a tile cut by a recon reset and sent again from beat 0");
      send_partial(17, 1, 3);
      wait_stream();
      pulse_resets(0, 1, 0.0, 0.0, 0.0, RESET_NS);
      send_tile(17, 1);
      send_tile(16, 1);
      wait_stream();
      fetch(136, 8, OUT_DATA);
      fetch(132, 8, OUT_DATA);
      wait_fetches();

      // CTU 16 shares slot 0 with CTU 0, whose tile 0 carries the mark
      note("a dropped mark in the slot of the CTU after the newest");
      send_picture(17, 1, 3);
      send_partial(0, 0, 2);
      send_tile(1, 0);
      for (int ctu = 1; ctu < 16; ctu++) send_tile(8 * ctu, 0);
      wait_stream();
      fetch(0, 0, OUT_ERROR);
      fetch(8, 0, OUT_DATA);
      fetch(1024, 0, OUT_DATA);
      expect_pending(40, "a fetch into CTU 16 over a dropped mark in its slot");
      send_tile(128, 0);
      wait_fetches();
      wait_stream();
      fetch(8, 0, OUT_ERROR);
      fetch(1024, 0, OUT_DATA);
      wait_fetches();

      note("a dropped mark left by the previous picture");
      send_picture(2, 1, 0);
      send_partial(0, 0, 4);
      send_tile(1, 0);
      wait_stream();
      fetch(0, 0, OUT_ERROR);
      wait_fetches();
      fetch_picture(0, 0, 1, OUT_DATA);
      expect_pending(40, "a fetch of the next picture");
      send_picture(2, 1, 1);
      wait_stream();
      expect_pending(20, "a fetch of CTU 0 of the next picture over the old dropped mark");
      send_tile(0, 0);
      wait_fetches();
      report("beat sequences");
    endtask

    task run_reset_recon();
      int mark;
      power_up();
      stim_profile = LOW;
      send_picture(4, 2, 1);
      send_ctu(0, 0, '1);
      wait_stream();
      generator_mode = GEN_ANY;

      note("recon resets in mid-traffic");
      for (int k = 0; k < 4; k++) begin
        send_ctu((k + 1) % 4, (k + 1) / 4, '1);
        wait_core(60 + random_below(300));
        pulse_resets(0, 1, 0.0, 0.0, 0.0, RESET_NS + 0.1 * random_below(40));
        wait_stream();
      end
      generator_mode = GEN_OFF;
      wait_fetches();
      for (int ctu = 1; ctu < 5; ctu++)
        for (int tile = 0; tile < 64; tile++) fetch(64 * (ctu % 4) + 8 * (tile % 8), 64 * (ctu / 4) + 8 * (tile / 8), OUT_DATA);
      wait_fetches();
      report("mid-traffic");

      note("recon reset at 32 ns in each cycle of a beat's transfer");
      generator_mode = GEN_ANY;
      for (int k = 0; k < 18; k++) begin
        mark = ++next_mark;
        send_tile(8 + k % 8, 8 + k / 8, k % 6, mark);
        send_tile(8 + k % 8, 11 + k / 8);
        wait_mark(mark);
        #(0.47 * k);
        pulse_resets(0, 1, 0.0, 0.0, 0.0, RESET_NS);
        wait_stream();
      end
      generator_mode = GEN_OFF;
      wait_fetches();
      for (int k = 0; k < 18; k++) begin
        fetch(8 * (8 + k % 8), 8 * (8 + k / 8), OUT_DATA);
        fetch(8 * (8 + k % 8), 8 * (11 + k / 8), OUT_DATA);
      end
      wait_fetches();
      report("transfer sweep");
    endtask

    task run_reset_core();
      int mark;
      power_up();
      stim_profile = LOW;
      send_picture(3, 2, 1);
      send_ctu(0, 0, '1);
      wait_stream();

      note("core reset in mid-traffic in picture 1");
      generator_mode = GEN_ANY;
      send_ctu(1, 0, '1);
      wait_core(150 + random_below(150));
      fetch(3, 3, OUT_ANY);
      pulse_resets(1, 0, 0.0, 0.0, RESET_NS, 0.0);
      wait_stream();
      generator_mode = GEN_OFF;
      wait_fetches();
      fetch(3, 3, OUT_ERROR);
      fetch(64 + 3, 3, OUT_ERROR);
      fetch_picture(3, 3, 2, OUT_ERROR);
      wait_fetches();

      note("picture 2 after the reset, new content");
      send_picture(3, 2, 2);
      send_ctu(0, 0, '1);
      send_ctu(1, 0, '1);
      wait_stream();
      fetch(3, 3, OUT_DATA);
      fetch(70, 20, OUT_DATA);
      fetch_picture(3, 3, 1, OUT_ERROR);
      wait_fetches();
      report("mid-traffic");

      note("core reset at 32 ns in each cycle of a beat's transfer");
      for (int k = 0; k < 14; k++) begin
        mark = ++next_mark;
        if (k % 2 == 0) begin
          send_picture(1, 1, k % 4, mark);
          send_tile(0, 0);
        end else begin
          send_tile(1, 0, k % 6, mark);
          send_tile(2, 0);
        end
        wait_mark(mark);
        #(0.6 * k);
        fetch(3, 3, OUT_ANY);
        pulse_resets(1, 0, 0.0, 0.0, RESET_NS, 0.0);
        wait_stream();
        wait_fetches();
        fetch(3, 3, OUT_ERROR);
        wait_fetches();
        send_picture(1, 1, (k + 1) % 4);
        send_ctu(0, 0, 64'hffff_ffff);
        wait_stream();
        fetch(3, 3, OUT_DATA);
        fetch(20, 20, OUT_DATA);
        wait_fetches();
      end
      report("transfer sweep");
    endtask

    task run_reset_both();
      int mark;
      real skew;
      power_up();
      stim_profile = LOW;
      note("both resets at 32 ns, together and overlapped, in each cycle of a transfer and at random points");
      for (int k = 0; k < 12; k++) begin
        send_picture(2, 1, k % 4);
        send_ctu(0, 0, 64'hffff_ffff);
        wait_stream();
        generator_mode = GEN_ANY;
        mark = ++next_mark;
        send_tile(8 + k % 8, 1, k % 6, mark);
        send_tile(8 + k % 8, 2);
        send_tile(8 + k % 8, 3);
        if (k < 6) begin
          wait_mark(mark);
          #(0.9 * k);
        end else begin
          wait_core(random_below(40));
        end
        skew = 0.3 + 0.37 * k;
        case (k % 4)
          0: pulse_resets(1, 1, 0.0, 0.0, RESET_NS, RESET_NS);
          1: pulse_resets(1, 1, 0.0, skew, RESET_NS + skew, RESET_NS);
          2: pulse_resets(1, 1, skew, 0.0, RESET_NS, RESET_NS + 2.0 * skew);
          default: pulse_resets(1, 1, 0.0, skew, RESET_NS + 2.0 * skew, RESET_NS);
        endcase
        wait_stream();
        generator_mode = GEN_OFF;
        wait_fetches();
        fetch(3, 3, OUT_ERROR);
        wait_fetches();
        send_picture(2, 1, (k + 1) % 4);
        send_ctu(0, 0, 64'hffff_ffff);
        send_ctu(1, 0, 64'hffff);
        wait_stream();
        fetch(3, 3, OUT_DATA);
        fetch(60, 4, OUT_DATA);
        wait_fetches();
      end
      report("both resets");
    endtask

    // ------------------------------------------------------------------
    // Start

    task initialize();
      clk_core = 0;
      clk_recon = 0;
      rst_core_n = 0;
      rst_recon_n = 0;
      rc_tvalid = 0;
      rc_tdata = '0;
      rc_tuser = '0;
      rc_tlast = 0;
      req_valid = 0;
      req_x = '0;
      req_y = '0;
      req_picture = '0;
      scan_en = 0;
      scan_mode = 0;
      scan_in = '0;
      errors = 0;
      finished = 0;
      cycle = 0;
      recon_edge = 0;
      last_progress = 0;

      current = '{default: 0};
      current.newest = -1;
      for (int bank = 0; bank < 4; bank++) ring_used[bank] = 0;
      evict_all();
      restores_made = 0;
      readouts_done = 0;
      readout_position = 0;
      readouts_checked = 0;
      snapshot_entries = '0;
      snapshot_defined = 0;
      model_core_reset();
      pos_lo = reset_step;
      pos_hi = reset_step;
      for (int k = 0; k < 64; k++) begin
        lo_history[k] = reset_step;
        made_history[k] = reset_step;
      end

      request_active = 0;
      request_first = 0;
      watch_ctu = -1;
      watch_clear = -1;
      sweep_start();
      accept_pending = 0;
      stuck_cycles = 0;
      generator_mode = GEN_OFF;
      active_request = '{default: 0};
      head_shown = 0;
      beat_pending = 0;
      stream_paused = 0;
      accepted_mark = 0;
      next_mark = 0;
      stream_gap_max = 0;
      beats_accepted = 0;
      backpressure_cycles = 0;

      core_low = 1;
      recon_low = 1;
      core_fall_cycle = 0;
      core_release_cycle = -1;
      core_fall_recon = 0;
      recon_fall_recon = 0;

      stim_width = 0;
      stim_height = 0;
      stim_number = 0;
      stim_epoch = 0;
      stim_profile = LOW;

      fetches_checked = 0;
      data_results = 0;
      error_results = 0;
      measured_latency = -1;
      previous_accept = -10;
      previous_class = 0;
      for (int k = 0; k < 3; k++) begin
        interval_sum[k] = 0;
        interval_count[k] = 0;
      end
      for (int k = 0; k < 5; k++) reported[k] = 0;
    endtask

    // Settings from the plusargs
    function void configure();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      trace = $test$plusargs("trace");
      if (!$value$plusargs("gaps=%d", stream_gap_max)) stream_gap_max = 0;
      if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
      void'(random_word());
      recon_phase = 0.113 + 0.079 * (seed % 13);
      time_limit_ns = 40000.0;
      if (test_name == "workload" || test_name == "eviction") time_limit_ns = 150000.0;
      if (test_name == "align") time_limit_ns = 300000.0;
      started = 1;
      $display("run %s: seed %0d, clk_core %0.3f ns, clk_recon %0.3f ns from %0.3f ns, L = %0d", test_name, seed, core_period,
               RECON_NS, recon_phase, LATENCY);
    endfunction

    task run();
      case (test_name)
        "workload":    run_workload();
        "align":       run_align();
        "hazard":      run_hazard();
        "eviction":    run_eviction();
        "picture":     run_picture();
        "palette":     run_palette();
        "stream":      run_stream();
        "sequence":    run_sequence();
        "reset_recon": run_reset_recon();
        "reset_core":  run_reset_core();
        "reset_both":  run_reset_both();
        default:       fatal({"unknown test ", test_name});
      endcase
      wait_core(LATENCY + 4);
      if (beats.size() > 0 || inflight.size() > 0 || readouts.size() > 0) fail("the run ended with work outstanding");
      note($sformatf("%0d fetches, %0d beats and %0d palette readouts checked in %0.0f ns", fetches_checked, beats_accepted,
                     readouts_checked, $realtime));
      stop_run();
    endtask

  endclass

  bench_env env;

  // reset edges
  always @(negedge rst_core_n) if (env != null && env.started) env.on_core_fall();
  always @(posedge rst_core_n) if (env != null && env.started) env.on_core_release();
  always @(negedge rst_recon_n) if (env != null && env.started) env.on_recon_fall();
  always @(posedge rst_recon_n) if (env != null && env.started) env.recon_low = 0;

  initial begin
    env = new;
    env.initialize();
    env.configure();
    fork
      forever #(env.core_period / 2.0) clk_core = ~clk_core;
      begin
        #(env.recon_phase);
        forever #(RECON_NS / 2.0) clk_recon = ~clk_recon;
      end
      forever begin
        @(posedge clk_core);
        env.cycle++;
      end
      forever begin
        @(posedge clk_recon);
        env.recon_edge++;
      end
      forever begin
        @(negedge clk_core);
        env.core_step();
        drive_core_inputs();
      end
      forever begin
        @(negedge clk_recon);
        env.recon_step();
        drive_recon_inputs();
      end
      begin
        #(env.time_limit_ns);
        env.fatal($sformatf("watchdog: run %s still going at %0.0f ns", env.test_name, env.time_limit_ns));
      end
    join_none
    env.run();
  end

endmodule
