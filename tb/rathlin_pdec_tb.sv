`include "pdec_tb_pkg.sv"

module rathlin_pdec_tb;
  import pdec_tb_pkg::*;

  // CLOCKS
  real  core_period = 1.25;
  real  reg_period  = 5.0;
  logic clk_core    = 1'b0;
  logic clk_reg     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_reg starts off the core edges so that the crossing sees more than one phase
  initial begin
    #(1.1);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // DESIGN
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;
  logic         llr_valid  = 1'b0;
  logic         llr_ready;
  logic         llr_first  = 1'b0;
  logic         llr_last   = 1'b0;
  logic [7:0]   llr_tag    = '0;
  logic [127:0] llr_data   = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data  = '0;
  logic         reg_req    = 1'b0;
  logic         reg_ack;
  logic         reg_wr     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic [31:0]  reg_rdata;
  logic         res_valid;
  logic         res_ready  = 1'b0;
  logic [159:0] res_data;

  rathlin_pdec dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_first  (llr_first),
    .llr_last   (llr_last),
    .llr_tag    (llr_tag),
    .llr_data   (llr_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // ERRORS
  int    errors = 0;
  string test_name = "basic";
  bit    verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %t [%s] %s", $realtime, test_name, text);
  endfunction

  function automatic void info(string text);
    $display("INFO  %t [%s] %s", $realtime, test_name, text);
  endfunction

  // CASES AND TABLES
  string        case_dir = "tests/cases";
  logic [127:0] file_lines [FILE_LINES];
  logic [255:0] map_table [64];
  logic [31:0]  crc_table [256];
  case_t        cases [$];
  logic [127:0] beat_store [2 * MAX_CASES * 32];
  int           beat_count = 0;

  task automatic load_group(string group);
    string path;
    int    count;
    int    first;

    path = {case_dir, "/", group, ".hex"};
    foreach (file_lines[i])
      file_lines[i] = '0;
    $readmemh(path, file_lines);
    count = int'(file_lines[0][15:0]);
    if (count == 0 || count > MAX_CASES) begin
      fail($sformatf("%s holds %0d cases", path, count));
      return;
    end

    first = cases.size();
    for (int i = 0; i < count; i++) begin
      case_t        entry;
      int           line;
      logic [127:0] header;

      line   = 1 + CASE_LINES * i;
      header = file_lines[line + 1];
      entry.desc        = file_lines[line][63:0];
      entry.status      = int'(header[15:0]);
      entry.metric      = header[24:16];
      entry.pre_metric  = header[41:32];
      entry.n           = int'(header[63:48]);
      entry.k           = int'(header[79:64]);
      entry.e           = int'(header[95:80]);
      entry.rate_match  = int'(header[111:96]);
      entry.transmitted = header[112];
      entry.payload     = {file_lines[line + 3][11:0], file_lines[line + 2]};
      entry.beat_base   = beat_count;
      entry.group       = group;
      entry.number      = i;

      // B1 outcome at the case's own threshold, in the upper half of the descriptor line
      entry.stepped       = file_lines[line][79];
      entry.threshold     = file_lines[line][73:64];
      entry.b1_status     = int'(file_lines[line][95:80]);
      entry.b1_metric     = file_lines[line][104:96];
      entry.b1_pre_metric = file_lines[line][121:112];

      if (!(entry.n inside {128, 256, 512}) || code_to_n(entry.desc[9:8]) != entry.n)
        fail($sformatf("%s case %0d: N %0d against code %0d", group, i, entry.n, entry.desc[9:8]));
      if (entry.status > ST_STOPPED)
        fail($sformatf("%s case %0d: expected status %0d", group, i, entry.status));
      if (entry.k < 36 || entry.k > 164)
        fail($sformatf("%s case %0d: K %0d", group, i, entry.k));
      if (header[31:25] != 0)
        fail($sformatf("%s case %0d: metric field 0x%0h is wider than 9 bits", group, i, header[31:16]));

      for (int b = 0; b < entry.n / 16; b++)
        beat_store[beat_count + b] = file_lines[line + 4 + b];
      beat_count += entry.n / 16;
      cases.push_back(entry);
    end
    info($sformatf("loaded %0d cases from %s (cases %0d to %0d)", count, path, first, cases.size() - 1));
  endtask

  task automatic load_tables_from_files();
    $readmemh({case_dir, "/map_table.hex"}, map_table);
    $readmemh({case_dir, "/crc_table.hex"}, crc_table);
  endtask

  // CORE DOMAIN STATE
  // The core's own reset follows the synchronized request CORE_RESET_DELAY
  // clk_core edges later and lasts as long. The ports are closed from the
  // request to the end of that reset.
  localparam int CORE_RESET_DELAY = 16;

  bit      core_requested  = 1'b0;     // the synchronized request, updated on clk_core
  bit      core_closed     = 1'b0;     // ports closed, as the interface defines it
  bit      core_in_reset   = 1'b0;     // as the interface defines it, updated on clk_core
  bit      core_reset_seen = 1'b0;     // outputs are judged from here on
  bit      request_history [$];        // core_requested after the last edges, newest first
  int      core_fall_edges = 0;
  int      core_rise_edges = 0;
  realtime core_request_since = 0.0;
  realtime core_reset_since = 0.0;
  longint  core_cycle      = 0;
  longint  core_live_cycles = 0;       // cycles since the core domain left reset
  int      core_resets     = 0;

  bit      reg_in_reset    = 1'b0;
  bit      reg_reset_seen  = 1'b0;
  int      reg_fall_edges  = 0;
  int      reg_rise_edges  = 0;
  int      reg_resets      = 0;

  function automatic logic [15:0] now_units();
    return 16'(core_live_cycles / 16);
  endfunction

  function automatic bit passed(logic [15:0] deadline, logic [15:0] now_time);
    logic [15:0] difference;
    difference = deadline - now_time;
    return difference[15];
  endfunction

  // DESCRIPTOR MODEL
  record_t    records [int];
  int         open_serials [$];
  bit         desc_accepted [int];
  int         serial_counter = 0;
  int         tag_busy [256];
  logic [15:0] block_end_units [int];  // time unit of each descriptor's last beat
  longint     done_cycle [int];        // cycle of each descriptor's result
  int         done_status [int];

  // INGEST AS SEEN AT THE PORTS
  bit         block_open   = 1'b0;
  int         block_serial = -1;
  int         block_beats  = 0;
  int         block_need   = 0;
  int         discards     = 0;
  int         stray_beats  = 0;

  // RESULTS
  int         results_total        = 0;
  int         results_since_reset  = 0;
  int         status_counts [5];
  int         decoded_transmitted  = 0;
  longint     last_result_cycle    = -1;
  longint     result_cycles [$];
  int         result_cases [$];    // case behind each result, -1 when none matched
  longint     result_at [$];
  longint     first_beat_live = -1;  // core_live_cycles at the edge that took the last first beat

  function automatic int oldest_waiting(logic [7:0] tag);
    foreach (open_serials[i]) begin
      record_t entry;
      entry = records[open_serials[i]];
      if (entry.tag == tag && entry.state == DESC_WAITING)
        return entry.serial;
    end
    return -1;
  endfunction

  function automatic void close_record(int serial, int state);
    records[serial].state = state;
    foreach (open_serials[i])
      if (open_serials[i] == serial) begin
        open_serials.delete(i);
        break;
      end
    tag_busy[records[serial].tag]--;
  endfunction

  function automatic void discard_block(string why);
    discards++;
    if (verbose)
      info($sformatf("block discarded: %s", why));
    if (block_serial >= 0 && records[block_serial].state == DESC_SERVED)
      records[block_serial].state = DESC_WAITING;
    block_open   = 1'b0;
    block_serial = -1;
  endfunction

  function automatic void model_beat(logic first, logic last, logic [7:0] tag);
    if (first) begin
      if (block_open)
        discard_block("a first beat came before the last beat");
      block_serial = oldest_waiting(tag);
      if (block_serial < 0) begin
        discard_block($sformatf("no descriptor waits for tag %0d", tag));
        return;
      end
      // a paired descriptor is marked served only once its block is complete
      block_open  = 1'b1;
      block_beats = 0;
      block_need  = records[block_serial].n / 16;
      records[block_serial].state = DESC_SERVED;
    end else if (!block_open) begin
      stray_beats++;
      return;
    end

    block_beats++;
    if (last && block_beats < block_need)
      discard_block("llr_last came early");
    else if (block_beats == block_need && !last)
      discard_block("llr_last was missing");
    else if (block_beats == block_need) begin
      note_block_end(block_serial);
      block_open   = 1'b0;
      block_serial = -1;
    end
  endfunction

  function automatic bit block_pending(int serial);
    return block_open && block_serial == serial;
  endfunction

  function automatic void accept_descriptor(desc_item_t item);
    record_t entry;
    entry.serial       = item.serial;
    entry.case_index   = item.case_index;
    entry.tag          = item.data[7:0];
    entry.n            = code_to_n(item.data[9:8]);
    entry.deadline     = item.data[53:38];
    entry.allow        = item.allow;
    entry.state        = DESC_WAITING;
    entry.accept_cycle = core_cycle;
    records[item.serial] = entry;
    open_serials.push_back(item.serial);
    desc_accepted[item.serial] = 1'b1;
    check_tag_reuse(item.serial, entry.tag);
  endfunction

  function automatic void core_reset_entry();
    int lost;
    lost = open_serials.size();
    while (open_serials.size() > 0)
      close_record(open_serials[0], DESC_LOST);
    block_open          = 1'b0;
    block_serial        = -1;
    results_since_reset = 0;
    last_result_cycle   = -1;
    core_resets++;
    if (core_resets > 1 && lost > 0)
      info($sformatf("core reset in effect, %0d descriptors lost", lost));
  endfunction

  // RESULT CHECK
  function automatic string result_text(logic [159:0] result);
    return $sformatf("tag %0d %s metric %0d payload 0x%0h", result[147:140],
                     status_name(int'(result[150:148])), result[159:151], result[139:0]);
  endfunction

  function automatic string match_result(record_t entry, logic [159:0] result);
    int           status;
    logic [8:0]   metric;
    logic [139:0] payload;
    logic [15:0]  latest;
    case_t        expected;

    status  = int'(result[150:148]);
    metric  = result[159:151];
    payload = result[139:0];
    latest  = now_units() + 16'd1;

    if (status == ST_EXPIRED) begin
      // one unit of slack covers the bench's time base against the design's
      if (block_end_units.exists(entry.serial) && !passed(entry.deadline, block_end_units[entry.serial] + 16'd1))
        return $sformatf("EXPIRED, but its block was complete at time %0d, before deadline %0d passed",
                         block_end_units[entry.serial], entry.deadline);
      if (!(entry.allow & ALLOW_EXPIRED))
        return "the descriptor was not expected to expire";
      if (!passed(entry.deadline, latest))
        return $sformatf("EXPIRED at time %0d before deadline %0d passed", now_units(), entry.deadline);
      if (metric != 0 || payload != 0)
        return "EXPIRED with a metric or payload";
      return "";
    end

    if (entry.state != DESC_SERVED || block_pending(entry.serial))
      return $sformatf("%s for a descriptor whose block was never complete", status_name(status));
    expected = cases[entry.case_index];

    if (status == ST_DROPPED) begin
      logic [8:0] saturated;
      if (!(entry.allow & ALLOW_DROPPED))
        return "the candidate was not expected to be dropped";
      saturated = expected.pre_metric > 511 ? 9'd511 : expected.pre_metric[8:0];
      if (metric != saturated)
        return $sformatf("DROPPED metric %0d, pre-decoder metric is %0d", metric, expected.pre_metric);
      if (payload != 0)
        return "DROPPED with a payload";
      return "";
    end

    if (entry.allow == ALLOW_EXPIRED)
      return $sformatf("%s where the descriptor should have expired", status_name(status));
    if (!(entry.allow & ALLOW_CASE))
      return $sformatf("%s where the candidate should have been dropped", status_name(status));
    if (status != expected.status)
      return $sformatf("status %s, expected %s", status_name(status), status_name(expected.status));
    if (metric != expected.metric)
      return $sformatf("metric %0d, expected %0d", metric, expected.metric);
    if (status == ST_DECODED && payload != expected.payload)
      return $sformatf("payload 0x%0h, expected 0x%0h", payload, expected.payload);
    if (status != ST_DECODED && payload != 0)
      return $sformatf("payload 0x%0h with status %s", payload, status_name(status));
    return "";
  endfunction

  function automatic void take_result(logic [159:0] result);
    logic [7:0] tag;
    int         chosen;
    string      first_reason;
    int         status;

    tag          = result[147:140];
    status       = int'(result[150:148]);
    chosen       = -1;
    first_reason = "";

    if (verbose)
      info($sformatf("result %s", result_text(result)));

    if (status > ST_EXPIRED) begin
      fail($sformatf("result with undefined status: %s", result_text(result)));
      return;
    end

    foreach (open_serials[i]) begin
      record_t entry;
      string   reason;
      entry = records[open_serials[i]];
      if (entry.tag != tag)
        continue;
      reason = match_result(entry, result);
      if (reason == "") begin
        chosen = entry.serial;
        break;
      end
      if (first_reason == "")
        first_reason = $sformatf("descriptor %0d (%s case %0d): %s", entry.serial,
                                 entry.case_index >= 0 ? cases[entry.case_index].group : "none",
                                 entry.case_index >= 0 ? cases[entry.case_index].number : -1, reason);
    end

    results_total++;
    results_since_reset++;
    status_counts[status]++;
    if (last_result_cycle >= 0)
      result_cycles.push_back(core_cycle - last_result_cycle);
    last_result_cycle = core_cycle;
    result_cases.push_back(chosen < 0 ? -1 : records[chosen].case_index);
    result_at.push_back(core_cycle);

    if (chosen < 0) begin
      if (first_reason == "")
        fail($sformatf("result for a tag that no open descriptor has: %s", result_text(result)));
      else begin
        fail($sformatf("wrong result %s, %s", result_text(result), first_reason));
        // close the one descriptor with this tag so that one wrong result gives one error
        if (tag_busy[tag] == 1)
          foreach (open_serials[i])
            if (records[open_serials[i]].tag == tag) begin
              close_record(open_serials[i], DESC_DONE);
              break;
            end
      end
      return;
    end

    if (status == ST_DECODED && cases[records[chosen].case_index].transmitted)
      decoded_transmitted++;
    done_cycle[chosen]  = core_cycle;
    done_status[chosen] = status;
    close_record(chosen, DESC_DONE);
  endfunction

  // DRIVERS
  desc_item_t desc_queue [$];
  beat_item_t beat_queue [$];
  int         llr_gap_percent  = 0;
  int         llr_gap_max      = 1;
  int         desc_gap_percent = 0;
  int         desc_gap_max     = 1;
  int         res_ready_percent = 100;
  bit         res_hold_low     = 1'b0;
  int         llr_gap          = 0;
  int         desc_gap         = 0;
  int         beats_taken      = 0;
  int         descs_taken      = 0;

  function automatic int draw_gap(int percent, int longest);
    if (percent > 0 && int'($urandom % 100) < percent)
      return 1 + int'($urandom % longest);
    return 0;
  endfunction

  function automatic bit beat_may_go(beat_item_t item);
    return !item.first || item.after_serial < 0 || desc_accepted.exists(item.after_serial);
  endfunction

  // PAIRING RULE
  // A tag goes to a new descriptor only once the last descriptor with that tag is done at
  // the port. It is done when its block has been taken whole, or when it has its result or
  // was lost in a core reset and no beat of its block is left to send.
  int     tag_holder [256] = '{default: -1};   // last descriptor accepted with each tag
  longint block_end_at [int];                  // cycle of each descriptor's last beat

  function automatic void note_block_end(int serial);
    if (serial >= 0) begin
      block_end_at[serial]    = core_cycle;
      block_end_units[serial] = now_units();
    end
  endfunction

  function automatic bit beats_left(int serial);
    foreach (beat_queue[i])
      if (beat_queue[i].after_serial == serial)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tag_released(int serial);
    if (serial < 0 || block_end_at.exists(serial))
      return 1'b1;
    return (records[serial].state == DESC_DONE || records[serial].state == DESC_LOST) && !beats_left(serial);
  endfunction

  function automatic void check_tag_reuse(int serial, logic [7:0] tag);
    tag_reused_early: assert (tag_released(tag_holder[tag]))
      else fail($sformatf("descriptor %0d took tag %0d while descriptor %0d still had a block to come",
                          serial, tag, tag_holder[tag]));
    tag_holder[tag] = serial;
  endfunction

  function automatic void check_first_beat(beat_item_t item);
    if (!item.first || item.after_serial < 0)
      return;
    first_beat_after_descriptor: assert (desc_accepted.exists(item.after_serial)
                                         && records[item.after_serial].accept_cycle < core_cycle)
      else fail($sformatf("the first beat of descriptor %0d's block went before the descriptor was accepted",
                          item.after_serial));
  endfunction

  // BLOCK TIMING
  // Cycles that a block spends at the port beyond one a beat, from the cycle in which its
  // first beat is offered to the cycle in which its last beat is taken.
  bit timing_on     = 1'b0;
  bit timed_open    = 1'b0;
  int timed_cycles  = 0;
  int timed_beats   = 0;
  int timed_blocks  = 0;
  int longest_stall = 0;

  always @(posedge clk_core) begin
    if (!timing_on)
      timed_open = 1'b0;
    else begin
      if (!timed_open && llr_valid && llr_first) begin
        timed_open   = 1'b1;
        timed_cycles = 0;
        timed_beats  = 0;
      end
      if (timed_open) begin
        timed_cycles++;
        if (llr_valid && llr_ready === 1'b1) begin
          timed_beats++;
          if (llr_last) begin
            if (timed_cycles - timed_beats > longest_stall)
              longest_stall = timed_cycles - timed_beats;
            timed_blocks++;
            timed_open = 1'b0;
          end
        end
      end
    end
  end

  // CORE PORTS
  always @(posedge clk_core) begin
    bit beat_taken;
    bit desc_taken;

    core_cycle++;
    core_live_cycles++;
    beat_taken = 1'b0;
    desc_taken = 1'b0;

    // outputs after the reset has acted
    if (core_reset_seen) begin
      if ($isunknown({llr_ready, desc_ready, res_valid}))
        fail($sformatf("unknown control output: llr_ready %b desc_ready %b res_valid %b",
                       llr_ready, desc_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("unknown bits in res_data while res_valid is high");
    end

    // beats go before descriptors, so no block pairs with a descriptor taken at the same edge
    if (llr_valid && llr_ready === 1'b1) begin
      beat_taken = 1'b1;
      beats_taken++;
      if (llr_first)
        first_beat_live = core_live_cycles;
      model_beat(llr_first, llr_last, llr_tag);
      check_first_beat(beat_queue.pop_front());
      llr_gap = draw_gap(llr_gap_percent, llr_gap_max);
    end

    if (desc_valid && desc_ready === 1'b1) begin
      desc_item_t item;
      desc_taken = 1'b1;
      descs_taken++;
      item      = desc_queue.pop_front();
      item.data = desc_data;
      accept_descriptor(item);
      desc_gap = draw_gap(desc_gap_percent, desc_gap_max);
    end

    if (core_reset_seen && res_ready && res_valid === 1'b1)
      take_result(res_data);

    // domain state
    if (!rst_core_n) begin
      core_rise_edges = 0;
      if (core_fall_edges < 2) begin
        core_fall_edges++;
        if (core_fall_edges == 2) begin
          if (!core_closed)
            core_request_since = $realtime;
          core_requested  = 1'b1;
          core_reset_seen = 1'b1;
        end
      end
    end else begin
      core_fall_edges = 0;
      if (core_requested) begin
        core_rise_edges++;
        if (core_rise_edges == 2)
          core_requested = 1'b0;
      end
    end

    request_history.push_front(core_requested);
    if (request_history.size() > CORE_RESET_DELAY + 1)
      void'(request_history.pop_back());
    begin
      bit reset_now;
      bit closed_now;
      reset_now  = request_history.size() > CORE_RESET_DELAY && request_history[CORE_RESET_DELAY];
      closed_now = 1'b0;
      foreach (request_history[i])
        closed_now |= request_history[i];
      if (reset_now && !core_in_reset) begin
        core_reset_since = $realtime;
        core_reset_entry();
      end
      if (!reset_now && core_in_reset)
        core_live_cycles = 0;
      core_in_reset <= reset_now;
      core_closed   <= closed_now;
    end

    // next beat
    if (!llr_valid || beat_taken) begin
      if (llr_gap > 0) begin
        llr_gap--;
        llr_valid <= 1'b0;
      end else if (beat_queue.size() > 0 && beat_may_go(beat_queue[0])) begin
        llr_valid <= 1'b1;
        llr_first <= beat_queue[0].first;
        llr_last  <= beat_queue[0].last;
        llr_tag   <= beat_queue[0].tag;
        llr_data  <= beat_queue[0].data;
      end else
        llr_valid <= 1'b0;
    end

    // next descriptor, its deadline taken from the time base it will meet
    if (!desc_valid || desc_taken) begin
      if (desc_gap > 0) begin
        desc_gap--;
        desc_valid <= 1'b0;
      end else if (desc_queue.size() > 0) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_with(desc_queue[0].data, desc_queue[0].data[7:0], now_units() + 16'(desc_queue[0].ahead));
      end else
        desc_valid <= 1'b0;
    end else if (core_closed)
      desc_data <= desc_with(desc_queue[0].data, desc_queue[0].data[7:0], now_units() + 16'(desc_queue[0].ahead));

    if (res_hold_low || !core_reset_seen)
      res_ready <= 1'b0;
    else
      res_ready <= res_ready_percent >= 100 || int'($urandom % 100) < res_ready_percent;
  end

  // REGISTER PORT MONITOR
  // A rise seen at an edge took place at the edge before, so the core's state
  // is kept from each edge for the next.
  localparam int ACK_EDGES_AFTER_REQUEST = 4;

  bit      host_open      = 1'b0;     // a request is up and not yet finished
  bit      reg_ack_last   = 1'b0;
  bit      reg_req_last   = 1'b0;
  int      accesses       = 0;
  int      reg_ack_rises  = 0;
  realtime host_ack_time  = 0.0;
  realtime host_free_time = -1.0;
  realtime reg_edge_time  = 0.0;
  bit      reset_at_edge  = 1'b0;
  int      request_edges  = 0;        // clk_reg edges since the core reset request
  int      request_edges_at_edge = 0;

  always @(posedge clk_reg) begin
    bit rise;

    if (reg_reset_seen && $isunknown(reg_ack))
      fail("unknown reg_ack");
    rise         = reg_reset_seen && reg_ack === 1'b1 && !reg_ack_last;
    reg_ack_last = reg_reset_seen && reg_ack === 1'b1;

    if (rise) begin
      host_ack_time = reg_edge_time;
      reg_ack_rises++;
      if (!host_open)
        fail("reg_ack rose with no request open");
      // the port may still finish an aborted access in the two edges before
      // a register reset takes effect, after the host has dropped reg_req
      else if (!reg_req_last && rst_reg_n)
        fail("reg_ack rose one cycle after reg_req, too soon to belong to it");
      if (reset_at_edge)
        fail($sformatf("reg_ack rose at %0.2f ns, while the core was in reset", reg_edge_time));
      else if (request_edges_at_edge > ACK_EDGES_AFTER_REQUEST)
        fail($sformatf("reg_ack rose %0d clk_reg edges after the core reset request", request_edges_at_edge));
    end

    reg_req_last = reg_req;
    if (core_closed)
      request_edges++;
    else
      request_edges = 0;
    reg_edge_time         = $realtime;
    reset_at_edge         = core_in_reset;
    request_edges_at_edge = request_edges;

    if (!rst_reg_n) begin
      reg_rise_edges = 0;
      if (reg_fall_edges < 2) begin
        reg_fall_edges++;
        if (reg_fall_edges == 2) begin
          reg_in_reset  <= 1'b1;
          reg_reset_seen = 1'b1;
          reg_resets++;
        end
      end
    end else begin
      reg_fall_edges = 0;
      if (reg_in_reset) begin
        reg_rise_edges++;
        if (reg_rise_edges == 2)
          reg_in_reset <= 1'b0;
      end
    end
  end

  // PORTS IN RESET
  llr_quiet_in_reset: assert property (@(posedge clk_core) disable iff (!core_reset_seen)
      core_closed |-> !(llr_valid && llr_ready))
    else fail("an LLR beat was taken while the core was in reset");

  desc_quiet_in_reset: assert property (@(posedge clk_core) disable iff (!core_reset_seen)
      core_closed |-> !(desc_valid && desc_ready))
    else fail("a descriptor was taken while the core was in reset");

  res_quiet_in_reset: assert property (@(posedge clk_core) disable iff (!core_reset_seen)
      core_closed |-> !(res_valid && res_ready))
    else fail("a result was taken while the core was in reset");

  reg_quiet_in_reset: assert property (@(posedge clk_reg) disable iff (!reg_reset_seen)
      reg_in_reset |-> !(reg_req && reg_ack))
    else fail("a register access was acknowledged while the register port was in reset");

  core_outputs_low_in_reset: assert property (@(posedge clk_core) disable iff (!core_reset_seen)
      core_closed |-> !llr_ready && !desc_ready && !res_valid)
    else fail("llr_ready, desc_ready or res_valid high while the core was in reset");

  reg_ack_low_in_reset: assert property (@(posedge clk_reg) disable iff (!reg_reset_seen)
      reg_in_reset |-> !reg_ack)
    else fail("reg_ack high while the register port was in reset");

  // REGISTER HOST
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done,
                            input bit abort_on_reset = 1'b1, input bit start_now = 1'b0);
    int waited;

    done  = 1'b0;
    rdata = '0;
    // back-to-back accesses start at the edge where the last one saw reg_ack low
    if (!start_now && $realtime != host_free_time)
      @(posedge clk_reg);
    reg_wr        <= write;
    reg_addr      <= addr;
    reg_wdata     <= write ? wdata : 32'($urandom);
    reg_req       <= 1'b1;
    host_open      = 1'b1;
    accesses++;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (abort_on_reset && !rst_reg_n) begin
        // the host shares the register reset, so it drops the request and starts again later
        reg_req <= 1'b0;
        while (!reg_in_reset)
          @(posedge clk_reg);
        host_open = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < 4000);

    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a %s of 0x%03h within %0d clk_reg cycles", write ? "write" : "read", addr, waited));
      reg_req  <= 1'b0;
      host_open = 1'b0;
      return;
    end
    rdata = reg_rdata;
    if (!write && $isunknown(rdata))
      fail($sformatf("unknown reg_rdata 0x%08h for 0x%03h", rdata, addr));

    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4000);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after the request for 0x%03h fell", addr));
    host_open      = 1'b0;
    done           = 1'b1;
    host_free_time = $realtime;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, value, expected, mask));
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles);
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_core_live();
    while (core_closed || !rst_core_n)
      @(posedge clk_core);
  endtask

  task automatic wait_reg_live();
    while (reg_in_reset || !rst_reg_n)
      @(posedge clk_reg);
  endtask

  bit started = 1'b0;

  // A second test in the same run starts from the live design.
  task automatic start_up();
    if (started)
      return;
    started = 1'b1;
    repeat (6) @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    wait_core_live();
    wait_reg_live();
    repeat (4) @(posedge clk_core);
  endtask

  // TRAFFIC
  localparam int FAR_UNITS = 30000;

  int tag_next = 0;

  function automatic logic [7:0] free_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (tag_next + i) % 256;
      if (tag_busy[tag] == 0) begin
        tag_next = tag + 1;
        return 8'(tag);
      end
    end
    fail("every tag is in use");
    return 8'd0;
  endfunction

  function automatic void queue_beats(int index, logic [7:0] tag, int after_serial, int from_beat,
                                      int count, bit first_on_start, int last_at);
    for (int b = from_beat; b < from_beat + count; b++) begin
      beat_item_t item;
      item.first        = first_on_start && b == from_beat;
      item.last         = b == last_at;
      item.tag          = tag;
      item.data         = beat_store[cases[index].beat_base + b];
      item.after_serial = after_serial;
      beat_queue.push_back(item);
    end
  endfunction

  function automatic void queue_block(int index, logic [7:0] tag, int after_serial);
    int beats;
    beats = cases[index].n / 16;
    queue_beats(index, tag, after_serial, 0, beats, 1'b1, beats - 1);
  endfunction

  function automatic int queue_descriptor(int index, logic [7:0] tag, int allow, int ahead);
    desc_item_t item;
    item.serial     = serial_counter++;
    item.case_index = index;
    item.data       = desc_with(cases[index].desc, tag, 16'd0);
    item.allow      = allow;
    item.ahead      = ahead;
    desc_queue.push_back(item);
    tag_busy[tag]++;
    return item.serial;
  endfunction

  function automatic int send_case(int index, int allow = ALLOW_CASE, int ahead = FAR_UNITS);
    logic [7:0] tag;
    int         serial;
    tag    = free_tag();
    serial = queue_descriptor(index, tag, allow, ahead);
    queue_block(index, tag, serial);
    return serial;
  endfunction

  function automatic bit drained();
    return beat_queue.size() == 0 && desc_queue.size() == 0 && !llr_valid && !desc_valid;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (open_serials[i]) begin
      record_t entry;
      entry = records[open_serials[i]];
      if (entry.state == DESC_SERVED && !block_pending(entry.serial))
        count++;
      else if (entry.allow == ALLOW_EXPIRED || ((entry.allow & ALLOW_EXPIRED) && passed(entry.deadline, now_units())))
        count++;
    end
    return count;
  endfunction

  task automatic wait_results(int limit_cycles = 60000);
    int waited;
    waited = 0;
    while ((!drained() || outstanding() > 0) && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles) begin
      fail($sformatf("%0d descriptors still without a result after %0d cycles, %0d beats and %0d descriptors unsent",
                     outstanding(), limit_cycles, beat_queue.size(), desc_queue.size()));
      foreach (open_serials[i]) begin
        record_t entry;
        entry = records[open_serials[i]];
        info($sformatf("  open descriptor %0d tag %0d state %0d deadline %0d", entry.serial, entry.tag, entry.state, entry.deadline));
      end
    end
    repeat (40) @(posedge clk_core);
  endtask

  task automatic wait_until_results(int count, int limit_cycles = 60000);
    int waited;
    waited = 0;
    while (results_total < count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (results_total < count)
      fail($sformatf("only %0d of %0d results after %0d cycles", results_total, count, limit_cycles));
  endtask

  function automatic int waiting_count();
    int count;
    count = 0;
    foreach (open_serials[i])
      if (records[open_serials[i]].state == DESC_WAITING)
        count++;
    return count;
  endfunction

  // FIRMWARE
  logic [31:0] crc_last_written = '0;
  int          map_last_written = -1;

  task automatic load_tables(int used [$] = {});
    bit sizes [64];
    bit rows [64];
    int crc_rows;
    int map_rows;

    if (used.size() == 0)
      foreach (cases[i])
        used.push_back(i);
    foreach (used[u]) begin
      case_t entry;
      entry = cases[used[u]];
      sizes[entry.desc[21:16]] = 1'b1;
      rows[entry.desc[15:10]]  = 1'b1;
      if (entry.n == 512)
        rows[(entry.desc[15:10] + 1) % 64] = 1'b1;
    end

    crc_rows = 0;
    for (int row = 0; row < 228; row++) begin
      if (row >= 164 && !sizes[row - 164])
        continue;
      reg_write(REG_CRC_ROW, 32'(row));
      reg_write(REG_CRC_DATA, crc_table[row]);
      crc_last_written = crc_table[row];
      crc_rows++;
    end

    map_rows = 0;
    for (int row = 0; row < 64; row++) begin
      if (!rows[row])
        continue;
      reg_write(REG_MAP_ROW, 32'(row));
      for (int word = 0; word < 8; word++)
        reg_write(REG_MAP_DATA + 16'(4 * word), map_table[row][32 * word +: 32]);
      map_last_written = row;
      map_rows++;
    end
    info($sformatf("loaded %0d CRC rows and %0d map rows", crc_rows, map_rows));
    check_table_registers();
  endtask

  task automatic check_table_registers();
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CRC_DATA, crc_last_written, '1, "CRC_DATA after the load");
    if (map_last_written >= 0) begin
      reg_expect(REG_MAP_ROW, 32'(map_last_written), 32'h3F, "MAP_ROW after the load");
      reg_expect(REG_MAP_DATA + 16'd28, map_table[map_last_written][255:224], '1, "MAP_DATA 7 after the load");
      reg_expect(REG_MAP_DATA, map_table[map_last_written][31:0], '1, "MAP_DATA 0 after the load");
    end
  endtask

  task automatic check_quiet_registers(string what);
    reg_expect(REG_RESULTS, 32'(results_since_reset % 65536), 32'hFFFF, {"RESULTS ", what});
  endtask

  task automatic check_time_register();
    logic [31:0] value;
    logic [15:0] model;
    logic [15:0] difference;
    model = now_units();
    reg_read(REG_TIME, value);
    difference = value[15:0] - model;
    if (!(difference inside {16'hFFFF, 16'h0000, 16'h0001, 16'h0002, 16'h0003}))
      fail($sformatf("TIME reads %0d, the bench counts %0d units since the core reset", value[15:0], model));
  endtask

  // RESULT INTERVALS
  function automatic longint longest_interval(int skip);
    longint longest;
    longest = 0;
    for (int i = skip; i < int'(result_cycles.size()) - skip; i++)
      if (result_cycles[i] > longest)
        longest = result_cycles[i];
    return longest;
  endfunction

  // CASE SELECTION
  function automatic int find_case(int n = 0, int status = -1, int rate_match = -1, int k = 0, int skip = 0);
    for (int i = 0; i < cases.size(); i++)
      if ((n == 0 || cases[i].n == n) && (status < 0 || cases[i].status == status) &&
          (rate_match < 0 || cases[i].rate_match == rate_match) && (k == 0 || cases[i].k == k)) begin
        if (skip == 0)
          return i;
        skip--;
      end
    return -1;
  endfunction

  function automatic int find_survivor(int n, int skip = 0);
    for (int i = 0; i < cases.size(); i++)
      if (cases[i].n == n && cases[i].status != ST_STOPPED) begin
        if (skip == 0)
          return i;
        skip--;
      end
    return -1;
  endfunction

  // TEST HELPERS
  function automatic int count_status(int status);
    int count;
    count = 0;
    foreach (cases[i])
      if (cases[i].status == status)
        count++;
    return count;
  endfunction

  task automatic send_all(int first_case = 0, int last_case = -1);
    if (last_case < 0)
      last_case = cases.size() - 1;
    for (int i = first_case; i <= last_case; i++)
      void'(send_case(i));
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_llr_busy();
    int waited;
    waited = 0;
    while (!(llr_valid && !llr_first) && waited < 100000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 100000)
      fail("no LLR traffic to reset into");
  endtask

  task automatic wait_accepted(int serial);
    int waited;
    waited = 0;
    while (!desc_accepted.exists(serial) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!desc_accepted.exists(serial))
      fail($sformatf("descriptor %0d was never accepted", serial));
  endtask

  task automatic wait_block_end(int serial);
    int waited;
    waited = 0;
    while (!block_end_at.exists(serial) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!block_end_at.exists(serial))
      fail($sformatf("the block of descriptor %0d never ended", serial));
  endtask

  task automatic expect_status(logic [2:0] expected, string what);
    reg_expect(REG_STATUS, {29'd0, expected}, 32'hFFFF_FFFF, what);
  endtask

  // FULL DESCRIPTOR QUEUE
  // Blocks come newest first, so each one pairs with a different entry of a full queue.
  task automatic fill_descriptor_queue();
    int         serials [32];
    logic [7:0] tags [32];
    int         taken;

    taken = descs_taken;
    for (int i = 0; i < 32; i++) begin
      tags[i]    = free_tag();
      serials[i] = queue_descriptor(i % cases.size(), tags[i], ALLOW_CASE, FAR_UNITS);
    end
    wait_accepted(serials[31]);
    wait_cycles(4);
    if (desc_ready !== 1'b0)
      fail("desc_ready high with 32 descriptors waiting");
    for (int i = 31; i >= 0; i--)
      queue_block(i % cases.size(), tags[i], serials[i]);
    wait_results();
    if (descs_taken - taken != 32)
      fail($sformatf("%0d of 32 descriptors taken", descs_taken - taken));
    expect_status(3'b000, "STATUS after blocks for a full descriptor queue");
  endtask

  // BASIC
  task automatic test_basic();
    bit sizes [int];
    bit seen_n [int];
    bit seen_rm [int];

    load_group("basic");
    foreach (cases[i]) begin
      seen_n[cases[i].n]           = 1'b1;
      seen_rm[cases[i].rate_match] = 1'b1;
      sizes[cases[i].k]            = 1'b1;
    end
    if (seen_n.size() != 3 || seen_rm.size() != 3 || sizes.size() < 3)
      fail($sformatf("basic cases cover %0d mother codes, %0d rate-matching kinds and %0d DCI sizes",
                     seen_n.size(), seen_rm.size(), sizes.size()));
    start_up();

    // reset values and register behaviour
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    expect_status(3'b000, "STATUS after reset");
    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after reset");
    reg_expect(REG_DEC_TIME, DEC_TIME_RESET, '1, "DEC_TIME after reset");
    reg_expect(REG_PRE_METRIC, 32'd0, '1, "PRE_METRIC after reset");
    reg_expect(REG_RESULTS, 32'd0, '1, "RESULTS after reset");
    reg_expect(REG_PERF, 32'd0, '1, "PERF after reset");
    reg_expect(REG_MAP_ROW, 32'd0, '1, "MAP_ROW after reset");
    reg_expect(REG_CRC_ROW, 32'd0, '1, "CRC_ROW after reset");
    reg_expect(REG_CRC_DATA, 32'd0, '1, "CRC_DATA after reset");
    for (int word = 0; word < 8; word++)
      reg_expect(REG_MAP_DATA + 16'(4 * word), 32'd0, '1, "MAP_DATA after reset");
    reg_expect(REG_UNLISTED, 32'd0, '1, "unlisted address");
    reg_write(REG_UNLISTED, 32'hFFFF_FFFF);
    reg_expect(REG_UNLISTED, 32'd0, '1, "unlisted address after a write");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(REG_ID + 16'd3, ID_VALUE, '1, "ID with address bits 1:0 set");
    reg_write(REG_STOP_THRESHOLD, 32'h0000_0155);
    reg_expect(REG_STOP_THRESHOLD, 32'h0000_0155, 32'h3FF, "STOP_THRESHOLD written");
    reg_write(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET);
    reg_write(REG_DEC_TIME, 32'h0012_3456);
    reg_expect(REG_DEC_TIME, 32'h0012_3456, 32'hFF_FFFF, "DEC_TIME written");
    reg_write(REG_DEC_TIME, DEC_TIME_RESET);
    check_time_register();

    load_tables();

    // one candidate alone, so PRE_METRIC has a known value
    void'(send_case(0));
    wait_results();
    reg_expect(REG_PRE_METRIC, 32'(cases[0].pre_metric), 32'h3FF, "PRE_METRIC after one candidate");
    reg_expect(REG_RESULTS, 32'd1, 32'hFFFF, "RESULTS after one candidate");

    send_all(1);
    wait_results();
    fill_descriptor_queue();
    check_quiet_registers("after the basic cases");
    expect_status(3'b000, "STATUS with no discard or expiry");
    check_time_register();
  endtask

  // RATE-MATCHING MAPS
  task automatic test_r1_rate_matching();
    int punctured;
    int repeated;

    load_group("r1");
    repeated  = -1;
    punctured = -1;
    foreach (cases[i])
      if (cases[i].n == 512 && cases[i].k == 164) begin
        if (cases[i].e == 432)
          punctured = i;
        if (cases[i].e == 864)
          repeated = i;
      end
    if (punctured < 0 || repeated < 0) begin
      fail("r1 cases lack K = 164, N = 512 at E = 432 or E = 864");
      return;
    end
    if (cases[punctured].status != ST_DECODED || cases[repeated].status != ST_DECODED)
      fail("r1 cases are not both expected to decode");
    if (cases[punctured].desc[15:10] == cases[repeated].desc[15:10])
      fail("r1 cases share one bit-type map");
    info($sformatf("E = 432 uses map row %0d and E = 864 map row %0d",
                   cases[punctured].desc[15:10], cases[repeated].desc[15:10]));

    start_up();
    load_tables();
    send_all();
    wait_results();
    check_quiet_registers("after the r1 cases");
  endtask

  // SHARED CRC TABLE
  task automatic test_r2_crc_table();
    int size_k [int];
    bit k164;
    bit k100;

    load_group("r2");
    k164 = 1'b0;
    k100 = 1'b0;
    foreach (cases[i]) begin
      int size;
      size = int'(cases[i].desc[21:16]);
      if (size_k.exists(size) && size_k[size] != cases[i].k)
        fail($sformatf("size_idx %0d used with K %0d and %0d", size, size_k[size], cases[i].k));
      size_k[size] = cases[i].k;
      if (crc_table[164 + size][31:24] != 8'(cases[i].k))
        fail($sformatf("CRC preset row %0d holds K %0d, case %0d has K %0d", 164 + size,
                       crc_table[164 + size][31:24], i, cases[i].k));
      k164 |= cases[i].k == 164;
      k100 |= cases[i].k == 100;
    end
    if (size_k.size() < 4 || !k164 || !k100)
      fail($sformatf("r2 cases have %0d DCI sizes, K = 164 %0s, K = 100 %0s", size_k.size(),
                     k164 ? "present" : "missing", k100 ? "present" : "missing"));

    start_up();
    load_tables();
    send_all();
    wait_results();
    check_quiet_registers("after the r2 cases");
    rewrite_presets_under_traffic(size_k);
  endtask

  // PRESET ROWS WRITTEN UNDER TRAFFIC
  // The preset rows of the r2 sizes are spoiled while idle, then written again while K = 36
  // candidates keep the CRC table busy with their row scans. A write that is acknowledged
  // before it reaches the SRAM can be steered to the next CRC_ROW and leave a spoiled row.
  task automatic rewrite_presets_under_traffic(int size_k [int]);
    int r2_count;
    int background;

    r2_count = cases.size();
    load_group("basic");
    background = -1;
    for (int i = r2_count; i < cases.size(); i++)
      if (cases[i].k == 36 && background < 0)
        background = i;
    if (background < 0 || size_k.exists(int'(cases[background].desc[21:16]))) begin
      fail("no K = 36 case of a size that r2 does not use");
      return;
    end
    load_tables({background});

    for (int round = 0; round < 2; round++) begin
      foreach (size_k[size]) begin
        reg_write(REG_CRC_ROW, 32'(164 + size));
        reg_write(REG_CRC_DATA, crc_table[164 + size] ^ 32'h0000_FFFF);
      end
      for (int i = 0; i < 12; i++)
        void'(send_case(background));
      wait_until_results(results_total + 1);
      foreach (size_k[size]) begin
        reg_write(REG_CRC_ROW, 32'(164 + size));
        reg_write(REG_CRC_DATA, crc_table[164 + size]);
        crc_last_written = crc_table[164 + size];
      end
      wait_results();
      send_all(0, r2_count - 1);
      wait_results();
    end
    check_quiet_registers("after presets written under traffic");
  endtask

  // NOISE
  task automatic test_noise();
    logic [31:0] threshold;

    load_group("noise");
    if (count_status(ST_CRC_FAIL) == 0 || count_status(ST_STOPPED) == 0)
      fail($sformatf("noise cases hold %0d CRC_FAIL and %0d STOPPED", count_status(ST_CRC_FAIL),
                     count_status(ST_STOPPED)));
    start_up();

    // The threshold must change no result. B1 stops on it, so there it lies above every
    // metric of these cases.
    threshold = B1 ? 32'h0000_03FE : 32'd0;
    reg_write(REG_STOP_THRESHOLD, threshold);
    load_tables();
    send_all();
    wait_results();
    reg_expect(REG_STOP_THRESHOLD, threshold, 32'h3FF, "STOP_THRESHOLD after the noise cases");
    check_quiet_registers("after the noise cases");
  endtask

  // PATH METRICS ABOVE 1,023
  // Every case decodes only when both decoders keep exact path metrics. The cases fall in
  // pre-decoder metric from one to the next. With res_ready low, the first few fill the full
  // decoder, the traceback and the result FIFO, and the rest wait in the survivor table
  // until the release. They must then leave it lowest metric first, so the last three
  // results come in falling case order. Tied metrics would send them in slot order.
  task automatic test_wide_metric();
    int    base;
    int    decoded;
    int    first;
    int    last;
    string order;

    // the group may follow another run's cases, so it is worked on by index
    base = cases.size();
    load_group("wide_metric");
    decoded = 0;
    for (int i = base; i < cases.size(); i++)
      if (cases[i].status == ST_DECODED)
        decoded++;
    if (cases.size() - base < 7 || decoded != cases.size() - base)
      fail($sformatf("wide_metric holds %0d cases, %0d of them DECODED", cases.size() - base, decoded));
    for (int i = base; i < cases.size(); i++)
      if (!cases[i].transmitted || cases[i].pre_metric != 10'h3FF)
        fail($sformatf("wide_metric case %0d: transmitted %0d, pre-decoder metric %0d", i - base,
                       cases[i].transmitted, cases[i].pre_metric));
    start_up();
    load_tables();

    // PRE_METRIC holds the saturated copy
    void'(send_case(base));
    wait_results();
    reg_expect(REG_PRE_METRIC, 32'h3FF, '1, "PRE_METRIC after a metric above 1,023");

    // survivors held back together
    res_hold_low = 1'b1;
    first = result_cases.size();
    send_all(base);
    while (!drained())
      @(posedge clk_core);
    wait_cycles((cases.size() - base) * 1300);
    res_hold_low = 1'b0;
    wait_results();

    last = result_cases.size() - 1;
    order = "";
    for (int r = first; r <= last; r++)
      order = {order, $sformatf(" %0d", result_cases[r])};
    info({"cases in result order:", order});
    if (last - first + 1 != cases.size() - base)
      fail($sformatf("%0d results for %0d wide_metric cases", last - first + 1, cases.size() - base));
    else if (!(result_cases[last - 2] > result_cases[last - 1] && result_cases[last - 1] > result_cases[last]))
      fail($sformatf("the last three survivors left in case order %0d, %0d, %0d, not lowest metric first",
                     result_cases[last - 2], result_cases[last - 1], result_cases[last]));
    check_quiet_registers("after the wide_metric cases");
  endtask

  // DEADLINES
  task automatic send_one(int index, int allow, int ahead);
    void'(send_case(index, allow, ahead));
    wait_results();
  endtask

  task automatic test_deadline();
    int         any;
    int         expiring [3];
    int         short_case;
    int         mid_case;
    int         long_case;
    logic [2:0] flag;               // STATUS after a drop

    load_group("basic");
    any       = find_case(512);
    short_case = find_survivor(128);
    mid_case   = find_survivor(256);
    long_case  = find_survivor(512);
    if (any < 0 || short_case < 0 || mid_case < 0 || long_case < 0) begin
      fail("basic cases lack a survivor of every mother code");
      return;
    end
    flag = B1 ? 3'b100 : 3'b000;
    start_up();
    load_tables({any, short_case, mid_case, long_case});

    // descriptors whose blocks never come: near, already passed, and more than 2^15 units ahead
    expiring[0] = queue_descriptor(any, free_tag(), ALLOW_EXPIRED, 4);
    expiring[1] = queue_descriptor(any, free_tag(), ALLOW_EXPIRED, -20);
    expiring[2] = queue_descriptor(any, free_tag(), ALLOW_EXPIRED, 16'h8800);
    void'(queue_descriptor(any, free_tag(), ALLOW_CASE, FAR_UNITS));
    wait_results();
    foreach (expiring[i])
      if (records[expiring[i]].state != DESC_DONE)
        fail($sformatf("descriptor %0d did not expire", expiring[i]));

    // a block for an expired descriptor has nothing to pair with
    queue_block(any, records[expiring[0]].tag, -1);
    wait_results();
    expect_status(3'b011, "STATUS after expiry and a discard");
    reg_write(REG_STATUS, 32'd0);
    expect_status(3'b011, "STATUS after writing 0");
    reg_write(REG_STATUS, 32'd1);
    expect_status(3'b010, "STATUS after clearing bit 0");
    reg_write(REG_STATUS, 32'hFFFF_FFFC);
    expect_status(3'b010, "STATUS after writing ones above bit 1");
    reg_write(REG_STATUS, 32'd2);
    expect_status(3'b000, "STATUS after clearing bit 1");

    // survivors too close to their deadline with the reset DEC_TIME
    send_one(short_case, ALLOW_DROPPED, 8);
    expect_status(flag, "STATUS after a deadline drop");
    send_one(mid_case, ALLOW_DROPPED, 20);
    send_one(long_case, ALLOW_DROPPED, 40);
    send_one(long_case, ALLOW_CASE, 600);
    expect_status(flag, "STATUS after deadline drops and a decode");
    reg_write(REG_STATUS, 32'd0);
    expect_status(flag, "STATUS after writing 0");
    reg_write(REG_STATUS, ~STATUS_DEADLINE);
    expect_status(flag, "STATUS after writing ones to every bit but 2");
    reg_write(REG_STATUS, STATUS_DEADLINE);
    expect_status(3'b000, "STATUS after clearing bit 2");

    // each DEC_TIME field applies to its own mother code
    reg_write(REG_DEC_TIME, 32'h0000_C800);
    reg_expect(REG_DEC_TIME, 32'h0000_C800, 32'hFF_FFFF, "DEC_TIME written");
    send_one(mid_case, ALLOW_DROPPED, 100);
    send_one(short_case, ALLOW_CASE, 100);
    send_one(long_case, ALLOW_CASE, 150);
    reg_write(REG_DEC_TIME, 32'h00FF_00C8);
    send_one(short_case, ALLOW_DROPPED, 100);
    send_one(mid_case, ALLOW_CASE, 100);
    send_one(long_case, ALLOW_DROPPED, 200);
    reg_write(REG_DEC_TIME, DEC_TIME_RESET);
    send_one(long_case, ALLOW_CASE, 600);

    expect_status(flag, "STATUS after every drop");
    reg_write(REG_STATUS, STATUS_DEADLINE);
    check_time_register();
    check_quiet_registers("after the deadline cases");

    // pre-decoder metrics of every group
    load_group("r1");
    load_group("r2");
    load_group("noise");
    load_group("workload");
    load_group("predecoder");
    load_tables();
    sweep_pre_metrics(0, cases.size() - 1);
    drop_long_beside_decodes();
    expect_status(flag, "STATUS after the metric sweep");

    // the core reset clears the flag
    core_reset_pulse(6);
    wait_core_live();
    expect_status(3'b000, "STATUS after a core reset");
    if (B1)
      check_flag_against_clear(short_case);
  endtask

  // DEADLINE FLAG AGAINST A CLEAR
  // An N = 128 survivor is dropped on arrival, each time at the same distance from a
  // clk_reg edge, and STATUS is read, or bit 2 cleared, a set number of clk_reg cycles
  // later. A read and a write with the same offset reach the register in the same core
  // cycle. Where the read misses the flag, the drop came in or after that cycle, so the
  // clear must leave the flag set. Where the read sees it, the clear must leave it clear.
  task automatic flag_trial(int index, int phase, int offset, bit clear, output bit flag,
                            output longint result_cycles);
    logic [31:0] value;
    bit          done;
    int          serial;
    logic [7:0]  tag;
    longint      start;

    reg_write(REG_STATUS, STATUS_DEADLINE);
    tag    = free_tag();
    serial = queue_descriptor(index, tag, ALLOW_DROPPED, 200);
    wait_accepted(serial);

    // the block is queued a quarter cycle after a core edge, so the driver never races it
    @(posedge clk_reg);
    start = core_cycle;
    value = '0;
    fork
      begin
        repeat (phase) @(posedge clk_core);
        #(core_period * 0.25);
        queue_block(index, tag, serial);
      end
      if (offset >= 0) begin
        repeat (offset) @(posedge clk_reg);
        reg_access(clear, REG_STATUS, STATUS_DEADLINE, value, done, 1'b1, 1'b1);
      end
    join
    if (offset >= 0 && !done)
      fail($sformatf("phase %0d offset %0d: the STATUS access did not finish", phase, offset));
    wait_results();
    result_cycles = result_at[result_at.size() - 1] - start;
    if (clear)
      reg_read(REG_STATUS, value);
    flag = value[2];
  endtask

  task automatic check_flag_against_clear(int index);
    longint first_cycles;
    longint cycles;
    bit     seen;
    bit     kept;
    int     centre;
    int     missed [4];
    int     found [4];

    reg_write(REG_DEC_TIME, 32'h00FF_FFFF);
    flag_trial(index, 0, -1, 1'b0, seen, first_cycles);
    centre = int'(first_cycles / 4) - 1;
    for (int phase = 0; phase < 4; phase++) begin
      missed[phase] = 0;
      found[phase]  = 0;
      for (int offset = centre - 3; offset <= centre + 3; offset++) begin
        flag_trial(index, phase, offset, 1'b0, seen, cycles);
        if (cycles != first_cycles + phase)
          fail($sformatf("phase %0d: the drop result came %0d cycles after the edge, not %0d",
                         phase, cycles, first_cycles + phase));
        flag_trial(index, phase, offset, 1'b1, kept, cycles);
        if (seen == kept)
          fail($sformatf("phase %0d offset %0d: a read %s the flag and a clear left it %s", phase, offset,
                         seen ? "saw" : "missed", kept ? "set" : "clear"));
        if (!seen && found[phase] > 0)
          fail($sformatf("phase %0d offset %0d: a read missed the flag after an earlier one saw it", phase, offset));
        if (seen)
          found[phase]++;
        else
          missed[phase]++;
      end
      if (missed[phase] == 0 || found[phase] == 0)
        fail($sformatf("phase %0d: the reads never met the drop (%0d missed, %0d saw the flag)",
                       phase, missed[phase], found[phase]));
      info($sformatf("flag against a clear, phase %0d: drop result %0d cycles after the edge, read sees the flag from offset %0d of %0d to %0d",
                     phase, first_cycles + phase, centre - 3 + missed[phase], centre - 3, centre + 3));
    end
    reg_write(REG_DEC_TIME, DEC_TIME_RESET);
    reg_write(REG_STATUS, STATUS_DEADLINE);
  endtask

  // N = 512 DROPS BESIDE FULL DECODES
  // Each N = 512 survivor is pre-decoded while the full decoder works on a shorter code, so
  // that the pre-decoder meets waits at the candidate buffer and the tables.
  task automatic drop_long_beside_decodes();
    int shorter [$];
    int next;

    foreach (cases[i])
      if (cases[i].n != 512 && cases[i].status != ST_STOPPED)
        shorter.push_back(i);
    next = 0;
    reg_write(REG_DEC_TIME, 32'h00FF_0101);
    foreach (cases[i]) begin
      if (cases[i].n != 512 || cases[i].status == ST_STOPPED)
        continue;
      void'(send_case(shorter[next % shorter.size()]));
      void'(send_case(shorter[(next + 1) % shorter.size()]));
      void'(send_case(i, ALLOW_DROPPED, 200));
      next += 2;
      wait_results();
    end
    reg_write(REG_DEC_TIME, DEC_TIME_RESET);
  endtask

  // PRE-DECODER METRICS
  // With the longest DEC_TIME every survivor is dropped on arrival, so each result carries
  // the pre-decoder metric. Candidates go one at a time so that PRE_METRIC can be read too.
  task automatic sweep_pre_metrics(int first_case, int last_case);
    reg_write(REG_DEC_TIME, 32'h00FF_FFFF);
    for (int i = first_case; i <= last_case; i++) begin
      void'(send_case(i, cases[i].status == ST_STOPPED ? ALLOW_CASE : ALLOW_DROPPED, 200));
      wait_results();
      reg_expect(REG_PRE_METRIC, 32'(cases[i].pre_metric), 32'h3FF,
                 $sformatf("PRE_METRIC after %s case %0d", cases[i].group, cases[i].number));
    end
    reg_write(REG_DEC_TIME, DEC_TIME_RESET);
  endtask

  // METRIC STOP
  // Each case goes out alone at its own STOP_THRESHOLD. In B1 it must end as the model's
  // B1 decode does, PRE_METRIC included, so a stop at another parity step shows. In the
  // base every threshold must give the base result.
  task automatic test_metric_stop();
    bit thresholds [int];
    int changed;
    int unchanged;

    load_group("metric_stop");
    changed   = 0;
    unchanged = 0;
    foreach (cases[i]) begin
      if (!cases[i].stepped)
        fail($sformatf("metric_stop case %0d carries no B1 outcome", i));
      thresholds[int'(cases[i].threshold)] = 1'b1;
      if (cases[i].b1_status != cases[i].status || cases[i].b1_pre_metric != cases[i].pre_metric)
        changed++;
      else if (cases[i].threshold != STOP_THRESHOLD_RESET[9:0])
        unchanged++;
      if (B1) begin
        cases[i].status     = cases[i].b1_status;
        cases[i].metric     = cases[i].b1_metric;
        cases[i].pre_metric = cases[i].b1_pre_metric;
        if (cases[i].status != ST_DECODED)
          cases[i].payload = '0;
      end
    end
    if (thresholds.size() < 3 || changed == 0 || unchanged == 0)
      fail($sformatf("metric_stop cases: %0d thresholds, %0d outcomes changed by the rule, %0d kept below the reset value",
                     thresholds.size(), changed, unchanged));
    info($sformatf("%0d thresholds, %0d outcomes changed by the B1 rule, %0d kept", thresholds.size(), changed, unchanged));
    start_up();
    load_tables();

    foreach (cases[i]) begin
      reg_write(REG_STOP_THRESHOLD, 32'(cases[i].threshold));
      void'(send_case(i));
      wait_results();
      reg_expect(REG_PRE_METRIC, 32'(cases[i].pre_metric), 32'h3FF,
                 $sformatf("PRE_METRIC after metric_stop case %0d at threshold %0d", i, cases[i].threshold));
    end
    reg_write(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET);
    check_quiet_registers("after the metric stop cases");
  endtask

  // METRIC STOP ACROSS A PAIR
  // A and B go back to back at one threshold, so that B starts as soon as A leaves the
  // pre-decoder. A is stopped by the rule, or its metric passes the threshold only after its
  // last parity step, and B stays below it. In B1 both must end as the model's B1 decode
  // does, and in the base the threshold changes nothing.
  task automatic test_metric_pairs();
    int stopped;
    int late;

    load_group("metric_pairs");
    stopped = 0;
    late    = 0;
    if (cases.size() % 2 != 0)
      fail($sformatf("metric_pairs holds %0d cases, not pairs", cases.size()));
    for (int i = 0; i + 1 < cases.size(); i += 2) begin
      if (!cases[i].stepped || !cases[i + 1].stepped || cases[i].threshold != cases[i + 1].threshold)
        fail($sformatf("metric pair %0d carries no common threshold", i / 2));
      if (cases[i + 1].status == ST_STOPPED || cases[i + 1].b1_status == ST_STOPPED)
        fail($sformatf("metric pair %0d: B stops in the model", i / 2));
      if (cases[i].b1_status == ST_STOPPED)
        stopped++;
      else if (cases[i].pre_metric > cases[i].threshold)
        late++;
    end
    if (stopped == 0 || late == 0)
      fail($sformatf("metric pairs: %0d with A stopped, %0d with A above the threshold at its end", stopped, late));
    if (B1)
      foreach (cases[i]) begin
        cases[i].status     = cases[i].b1_status;
        cases[i].metric     = cases[i].b1_metric;
        cases[i].pre_metric = cases[i].b1_pre_metric;
        if (cases[i].status != ST_DECODED)
          cases[i].payload = '0;
      end
    start_up();
    load_tables();

    for (int i = 0; i + 1 < cases.size(); i += 2) begin
      int     lead;
      int     follow;
      int     first;
      longint lead_result;

      reg_write(REG_STOP_THRESHOLD, 32'(cases[i].threshold));
      first  = result_at.size();
      lead   = send_case(i);
      follow = send_case(i + 1);
      wait_results();
      reg_expect(REG_PRE_METRIC, 32'(cases[i + 1].pre_metric), 32'h3FF,
                 $sformatf("PRE_METRIC after metric pair %0d at threshold %0d", i / 2, cases[i].threshold));

      // B must be complete before A ends, or it would not start straight after A
      lead_result = -1;
      for (int r = first; r < result_at.size(); r++)
        if (result_cases[r] == i && lead_result < 0)
          lead_result = result_at[r];
      if (lead_result < 0 || !block_end_at.exists(follow) || block_end_at[follow] >= lead_result)
        fail($sformatf("metric pair %0d: B's block was not complete before A's result", i / 2));
    end
    reg_write(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET);
    check_quiet_registers("after the metric pairs");
  endtask

  // B1 OUTCOMES
  function automatic void use_b1_outcomes();
    foreach (cases[i]) begin
      cases[i].status     = cases[i].b1_status;
      cases[i].metric     = cases[i].b1_metric;
      cases[i].pre_metric = cases[i].b1_pre_metric;
      if (cases[i].status != ST_DECODED)
        cases[i].payload = '0;
    end
  endfunction

  // The second block must be complete before the first result, so that the second
  // candidate starts as soon as the first leaves the pre-decoder.
  task automatic send_back_to_back(int lead_case, int follow_case, string what);
    int     first;
    int     follow;
    longint lead_result;

    first = result_at.size();
    void'(send_case(lead_case));
    follow = send_case(follow_case);
    wait_results();
    lead_result = -1;
    for (int r = first; r < result_at.size(); r++)
      if (result_cases[r] == lead_case && lead_result < 0)
        lead_result = result_at[r];
    if (lead_result < 0 || !block_end_at.exists(follow) || block_end_at[follow] >= lead_result)
      fail($sformatf("%s: the second block was not complete before the first result", what));
  endtask

  // STALE METRIC
  // HIGH leaves a metric above the threshold in the pre-decoder, and a LOW candidate that
  // follows must end as the model says: straight after HIGH's stop, after an idle gap, after
  // a threshold written below HIGH's final metric while idle, and as the first candidate
  // after a core reset. In the base HIGH decodes and every threshold changes nothing.
  localparam int HIGH_CASE     = 0;
  localparam int HIGH_OFF_CASE = 4;     // HIGH at the reset value
  localparam int LATE_CASE     = 5;     // LOW at one below HIGH's final metric
  localparam int IDLE_GAP      = 200;
  localparam int METRIC_POLLS  = 200;

  task automatic test_metric_clear();
    logic [31:0] threshold;
    logic [31:0] value;
    int          serial;
    bit          below;
    bit          above;

    load_group("metric_clear");
    if (cases.size() != 6) begin
      fail($sformatf("metric_clear holds %0d cases, not 6", cases.size()));
      return;
    end
    foreach (cases[i])
      if (!cases[i].stepped)
        fail($sformatf("metric_clear case %0d carries no B1 outcome", i));
    threshold = 32'(cases[HIGH_CASE].threshold);
    if (cases[HIGH_CASE].b1_status != ST_STOPPED || cases[HIGH_CASE].b1_pre_metric <= threshold[9:0])
      fail("HIGH is not stopped above its threshold in the model");
    for (int i = 1; i <= 3; i++)
      if (cases[i].threshold != threshold[9:0] || cases[i].status != ST_DECODED || cases[i].b1_status != ST_DECODED)
        fail($sformatf("metric_clear case %0d is not a LOW candidate at %0d", i, threshold));
    if (cases[HIGH_OFF_CASE].threshold != STOP_THRESHOLD_RESET[9:0] || cases[HIGH_OFF_CASE].b1_status != ST_DECODED
        || cases[HIGH_OFF_CASE].pre_metric <= threshold[9:0])
      fail("HIGH does not decode above the LOW threshold at the reset value");
    if (cases[LATE_CASE].threshold >= cases[HIGH_OFF_CASE].pre_metric || cases[LATE_CASE].b1_status != ST_DECODED)
      fail("the late LOW threshold is not below HIGH's final metric");
    if (B1)
      use_b1_outcomes();
    start_up();
    load_tables();

    // LOW straight after HIGH
    reg_write(REG_STOP_THRESHOLD, threshold);
    send_back_to_back(HIGH_CASE, 1, "LOW straight after HIGH");

    // LOW after an idle gap
    void'(send_case(HIGH_CASE));
    wait_results();
    wait_cycles(IDLE_GAP);
    reg_expect(REG_PRE_METRIC, 32'(cases[HIGH_CASE].pre_metric), 32'h3FF, "PRE_METRIC while idle after HIGH");
    void'(send_case(2));
    void'(send_case(3));
    wait_results();
    reg_expect(REG_PRE_METRIC, 32'(cases[3].pre_metric), 32'h3FF, "PRE_METRIC after LOW");

    // threshold written while idle
    reg_write(REG_STOP_THRESHOLD, 32'(cases[HIGH_OFF_CASE].threshold));
    void'(send_case(HIGH_OFF_CASE));
    wait_results();
    reg_expect(REG_PRE_METRIC, 32'(cases[HIGH_OFF_CASE].pre_metric), 32'h3FF, "PRE_METRIC after HIGH at the reset value");
    reg_write(REG_STOP_THRESHOLD, 32'(cases[LATE_CASE].threshold));
    void'(send_case(LATE_CASE));
    wait_results();

    // core reset after HIGH's stop
    reg_write(REG_STOP_THRESHOLD, threshold);
    void'(send_case(HIGH_CASE));
    wait_results();
    core_reset_pulse(6);
    wait_core_live();
    reg_expect(REG_PRE_METRIC, 32'd0, '1, "PRE_METRIC after a core reset");
    reg_write(REG_STOP_THRESHOLD, threshold);
    void'(send_case(1));
    wait_results();

    // core reset with HIGH in flight
    // HIGH goes at the reset value, so that it is still in flight when its metric has
    // passed the LOW threshold. Its metric never falls, so PRE_METRIC must first read at or
    // below the threshold, or the value above it could be one left from an earlier candidate.
    reg_write(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET);
    serial = send_case(HIGH_OFF_CASE);
    wait_block_end(serial);
    below = 1'b0;
    above = 1'b0;
    for (int i = 0; i < METRIC_POLLS && !above; i++) begin
      reg_read(REG_PRE_METRIC, value);
      below |= value[9:0] <= threshold[9:0];
      above = below && value[9:0] > threshold[9:0];
    end
    if (!above)
      fail($sformatf("PRE_METRIC did not rise above %0d with HIGH in flight", threshold));
    else if (records[serial].state == DESC_DONE)
      fail("HIGH had its result before the core reset");
    info($sformatf("core reset with HIGH in flight at PRE_METRIC %0d", value[9:0]));
    core_reset_pulse(6);
    wait_core_live();
    reg_write(REG_STOP_THRESHOLD, threshold);
    void'(send_case(3));
    wait_results();

    reg_write(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET);
    check_quiet_registers("after the stale metrics");
  endtask

  // THRESHOLD 1,023
  // Each candidate's path metric is far above 1,023 at its first parity step. In B1 the
  // reset value must stop none of them and 1,022 must stop each one. The first goes at the
  // threshold as the reset left it.
  task automatic test_metric_off();
    load_group("metric_off");
    if (cases.size() == 0 || cases.size() % 2 != 0)
      fail($sformatf("metric_off holds %0d cases, not pairs", cases.size()));
    for (int i = 0; i + 1 < cases.size(); i += 2) begin
      if (!cases[i].stepped || !cases[i + 1].stepped || cases[i].desc[63:8] != cases[i + 1].desc[63:8]
          || cases[i].threshold != 10'd1023 || cases[i + 1].threshold != 10'd1022)
        fail($sformatf("metric_off pair %0d is not one candidate at 1,023 and 1,022", i / 2));
      if (cases[i].status != ST_DECODED || cases[i].pre_metric != 10'h3FF)
        fail($sformatf("metric_off pair %0d does not decode above 1,023 in the base", i / 2));
      if (cases[i].b1_status != ST_DECODED || cases[i + 1].b1_status != ST_STOPPED)
        fail($sformatf("metric_off pair %0d: B1 gives %s at 1,023 and %s at 1,022", i / 2,
                       status_name(cases[i].b1_status), status_name(cases[i + 1].b1_status)));
    end
    if (B1)
      use_b1_outcomes();
    start_up();
    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after reset");
    load_tables();

    foreach (cases[i]) begin
      if (i > 0)
        reg_write(REG_STOP_THRESHOLD, 32'(cases[i].threshold));
      void'(send_case(i));
      wait_results();
      reg_expect(REG_PRE_METRIC, 32'(cases[i].pre_metric), 32'h3FF,
                 $sformatf("PRE_METRIC after metric_off case %0d at threshold %0d", i, cases[i].threshold));
    end

    // back to back at the reset value
    reg_write(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET);
    for (int i = 0; i < cases.size(); i += 2)
      void'(send_case(i));
    wait_results();
    check_quiet_registers("after the metric_off cases");
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int rounds;
    int stall_low;
    int longest_low;

    load_group("basic");
    start_up();
    load_tables();
    llr_gap_percent   = 30;
    llr_gap_max       = 6;
    desc_gap_percent  = 40;
    desc_gap_max      = 12;
    res_ready_percent = 50;

    send_all();
    for (int i = 0; i < cases.size() && i < 4; i++)
      void'(send_case(i));

    // two long stalls on res_ready while blocks keep coming
    for (int stall = 0; stall < 2; stall++) begin
      wait_until_results(results_total + 3);
      res_hold_low = 1'b1;
      stall_low    = 0;
      longest_low  = 0;
      for (int cycle = 0; cycle < 2000 + 1000 * stall; cycle++) begin
        @(posedge clk_core);
        stall_low   = llr_ready === 1'b0 ? stall_low + 1 : 0;
        longest_low = stall_low > longest_low ? stall_low : longest_low;
      end
      res_hold_low = 1'b0;
      info($sformatf("stall %0d: llr_ready was low for up to %0d cycles, %0d descriptors waiting",
                     stall, longest_low, waiting_count()));
    end
    wait_results();
    check_dispatch_order();
    check_quiet_registers("after back-pressure");
  endtask

  // DISPATCH ORDER
  // With res_ready low the full decoder soon stalls, and the survivors of 16 blocks fill the
  // survivor table. After the release, every dispatch takes the lowest metric left, so the
  // results that follow the drain of the stalled pipeline come in metric order. Results in
  // the first DRAIN_CYCLES after the release are skipped, because the candidate in the full
  // decoder (up to 1,900 cycles) and those behind it were dispatched before the release.
  localparam int DRAIN_CYCLES = 4000;

  task automatic check_dispatch_order();
    int     first;
    longint released;
    int     last_metric;
    int     checked;

    llr_gap_percent   = 0;
    desc_gap_percent  = 0;
    res_ready_percent = 100;
    res_hold_low      = 1'b1;
    first = result_cases.size();
    for (int i = 0; i < 16; i++)
      void'(send_case(i % cases.size()));
    while (!drained())
      @(posedge clk_core);
    wait_cycles(16 * 1300);

    res_hold_low = 1'b0;
    released     = core_cycle;
    wait_results();
    last_metric = -1;
    checked     = 0;
    for (int r = first; r < result_cases.size(); r++) begin
      int metric;
      if (result_cases[r] < 0 || result_at[r] - released <= DRAIN_CYCLES)
        continue;
      metric = int'(cases[result_cases[r]].pre_metric);
      if (metric < last_metric)
        fail($sformatf("survivor of metric %0d dispatched after one of metric %0d", metric, last_metric));
      last_metric = metric;
      checked++;
    end
    info($sformatf("%0d of %0d results after the release were checked for metric order",
                   checked, result_cases.size() - first));
    if (checked < 4)
      fail($sformatf("only %0d results after the release were late enough to check", checked));
  endtask

  // CORE RESET
  task automatic test_r5_core_reset();
    int     long_case;
    int     mid_case;
    int     serial;
    longint first_desc;
    longint first_beat;
    logic [7:0] tag;

    load_group("basic");
    long_case = find_case(512);
    mid_case  = find_case(256);
    start_up();
    load_tables({0, 1, 2, 3, long_case, mid_case});

    // traffic, then a reset in the middle of a block
    // In B1 this threshold lies above every metric of the basic cases, so it stops none.
    reg_write(REG_STOP_THRESHOLD, 32'h0000_00AB);
    reg_write(REG_DEC_TIME, 32'h0040_5060);
    for (int i = 0; i < cases.size() && i < 4; i++)
      void'(send_case(i));
    wait_until_results(2);
    serial = send_case(long_case);
    for (int cycle = 0; cycle < 100000 && !(block_open && block_serial == serial && block_beats >= 10); cycle++)
      @(posedge clk_core);
    if (!(block_open && block_serial == serial))
      fail("the block to cut never started");
    fork
      core_reset_pulse(6);
      begin
        // queued during the reset, so a descriptor and a beat wait for the first cycle after it
        wait (core_closed == 1'b1);
        void'(send_case(mid_case));
        wait (core_closed == 1'b0);
        @(posedge clk_core);
        first_desc = -1;
        first_beat = -1;
        for (int cycle = 0; cycle < 200 && (first_desc < 0 || first_beat < 0); cycle++) begin
          if (first_desc < 0 && desc_valid && desc_ready === 1'b1)
            first_desc = cycle;
          if (first_beat < 0 && llr_valid && llr_ready === 1'b1)
            first_beat = cycle;
          @(posedge clk_core);
        end
        info($sformatf("after the reset the first descriptor went at cycle %0d and the first beat at cycle %0d",
                       first_desc, first_beat));
      end
    join
    wait_results();
    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after a core reset");
    reg_expect(REG_DEC_TIME, DEC_TIME_RESET, '1, "DEC_TIME after a core reset");
    check_quiet_registers("after a reset in mid-block");

    // a reset between a descriptor and its block
    tag    = free_tag();
    serial = queue_descriptor(mid_case, tag, ALLOW_CASE, FAR_UNITS);
    wait_accepted(serial);
    wait_cycles(5);
    core_reset_pulse(8);
    wait_core_live();
    queue_block(mid_case, tag, -1);
    wait_results();
    expect_status(3'b001, "STATUS after a block whose descriptor was lost");
    reg_write(REG_STATUS, 32'd1);
    void'(send_case(mid_case));
    wait_results();

    // a reset with candidates in every stage, then the same cases again
    for (int i = 0; i < cases.size() && i < 4; i++)
      void'(send_case(i));
    void'(send_case(long_case));
    void'(send_case(mid_case));
    wait_until_results(results_total + 2);
    wait_cycles(200);
    core_reset_pulse(5);
    wait_results();
    for (int i = 0; i < cases.size() && i < 4; i++)
      void'(send_case(i));
    wait_results();
    check_quiet_registers("after resets in mid-traffic");
  endtask

  // REGISTER WRITES ACROSS A CORE RESET
  // A write to a plain register, with the core reset requested at each clk_core
  // edge from the start of the access until after its acknowledge. A write
  // acknowledged before the core reset is lost with it, and a later one must
  // have been taken again after the reset.
  localparam int SWEEP_CYCLES = 28;

  task automatic test_r6_reset_ack();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] data;
    bit          done;
    int          rises;
    realtime     ack_time;
    int          before_request = 0;
    int          before_reset = 0;
    int          after_reset = 0;

    start_up();
    for (int trial = 0; trial < 2 * SWEEP_CYCLES; trial++) begin
      if (trial % 2 == 0) begin
        address     = REG_STOP_THRESHOLD;
        value       = 32'h100 + 32'(trial);
        reset_value = STOP_THRESHOLD_RESET;
        mask        = 32'h3FF;
      end else begin
        address     = REG_DEC_TIME;
        value       = 32'h10_2000 + 32'(trial);
        reset_value = DEC_TIME_RESET;
        mask        = 32'hFF_FFFF;
      end

      // the shortest reset the interface allows, then one longer than the delay
      rises = reg_ack_rises;
      fork
        reg_access(1'b1, address, value, data, done, 1'b0);
        begin
          wait (host_open == 1'b1);
          repeat (trial % SWEEP_CYCLES) @(posedge clk_core);
          core_reset_pulse(trial < SWEEP_CYCLES ? 4 : 24);
        end
      join
      ack_time = host_ack_time;
      if (!done || reg_ack_rises != rises + 1)
        fail($sformatf("trial %0d: %0d acknowledges for one write", trial, reg_ack_rises - rises));
      wait_core_live();

      reg_read(address, data);
      if (ack_time < core_request_since) begin
        before_request++;
        if ((data & mask) != reset_value)
          fail($sformatf("trial %0d: a write acknowledged before the core reset request survived it (0x%0h)",
                         trial, data));
      end else if (ack_time < core_reset_since) begin
        before_reset++;
        if ((data & mask) != reset_value)
          fail($sformatf("trial %0d: a write acknowledged before the core reset survived it (0x%0h)", trial, data));
      end else begin
        after_reset++;
        if ((data & mask) != (value & mask))
          fail($sformatf("trial %0d: acknowledged %0.2f ns after the core reset began, reads 0x%0h, not 0x%0h",
                         trial, ack_time - core_reset_since, data, value & mask));
      end
      if (verbose)
        info($sformatf("trial %0d: acknowledged %0.2f ns after the request, reads 0x%0h",
                       trial, ack_time - core_request_since, data));
    end

    info($sformatf("writes acknowledged before the request %0d, before the core reset %0d, after it %0d",
                   before_request, before_reset, after_reset));
    if (before_request == 0 || after_reset == 0)
      fail("the sweep missed writes acknowledged before the request or after the core reset");
    if (reg_ack_rises != accesses)
      fail($sformatf("%0d acknowledges for %0d accesses", reg_ack_rises, accesses));
  endtask

  // REGISTER CROSSING
  task automatic test_r6_reg_crossing();
    logic [31:0] value;
    logic [31:0] data;
    bit          done;
    realtime     fall_time;
    realtime     ack_time;
    int          length;

    load_group("basic");
    start_up();
    load_tables({0, 1});

    // a core reset at each phase of a write
    for (int phase = 0; phase < 36; phase++) begin
      value  = 32'h100 + 32'(phase);
      length = phase % 3 == 2 ? 30 : 5;
      fall_time = 0.0;
      fork
        reg_access(1'b1, REG_STOP_THRESHOLD, value, data, done);
        begin
          wait (host_open == 1'b1);
          repeat (phase) @(posedge clk_core);
          fall_time = $realtime;
          core_reset_pulse(length);
        end
      join
      ack_time = host_ack_time;
      wait_core_live();
      reg_read(REG_STOP_THRESHOLD, data);
      if (verbose)
        info($sformatf("write phase %0d: acknowledged %0.2f ns after the reset started, reads 0x%0h",
                       phase, ack_time - fall_time, data));
      if (ack_time < fall_time) begin
        if (data[9:0] != STOP_THRESHOLD_RESET[9:0])
          fail($sformatf("phase %0d: a write acknowledged before the reset survived it (0x%0h)", phase, data));
      end else if (data[9:0] != value[9:0] && data[9:0] != STOP_THRESHOLD_RESET[9:0])
        fail($sformatf("phase %0d: STOP_THRESHOLD reads 0x%0h after a write of 0x%0h", phase, data, value));
    end

    // a core reset at each phase of a read
    for (int phase = 0; phase < 36; phase++) begin
      length = phase % 3 == 2 ? 30 : 5;
      fork
        begin
          reg_access(1'b0, REG_ID, '0, data, done);
          if (!done || data != ID_VALUE)
            fail($sformatf("read at phase %0d returned 0x%08h", phase, data));
        end
        begin
          wait (host_open == 1'b1);
          repeat (phase) @(posedge clk_core);
          core_reset_pulse(length);
        end
      join
      wait_core_live();
    end

    // an access that starts while the core is in reset is taken after it
    for (int phase = 0; phase < 6; phase++) begin
      value = 32'h200 + 32'(phase);
      fork
        core_reset_pulse(20);
        begin
          wait (core_in_reset == 1'b1);
          repeat (phase) @(posedge clk_reg);
          reg_write(REG_STOP_THRESHOLD, value);
        end
      join
      wait_core_live();
      reg_expect(REG_STOP_THRESHOLD, value, 32'h3FF, "a write started during a core reset");
    end

    // an access in the first cycle after a core reset
    core_reset_pulse(6);
    wait (core_closed == 1'b0);
    reg_write(REG_STOP_THRESHOLD, 32'h0000_0077);
    reg_expect(REG_STOP_THRESHOLD, 32'h0000_0077, 32'h3FF, "a write in the first cycle after a core reset");
    core_reset_pulse(6);
    wait (core_closed == 1'b0);
    reg_expect(REG_ID, ID_VALUE, '1, "a read in the first cycle after a core reset");

    // a register reset alone in mid-access, then an access in the first cycle after it
    for (int phase = 0; phase < 10; phase++) begin
      reg_write(REG_MAP_ROW, 32'd40);
      fork
        reg_access(1'b1, REG_MAP_ROW, 32'd41 + 32'(phase), data, done);
        begin
          wait (host_open == 1'b1);
          repeat (phase) @(posedge clk_reg);
          reg_reset_pulse(5);
        end
      join
      wait (reg_in_reset == 1'b0);
      reg_access(1'b0, REG_MAP_ROW, '0, data, done, 1'b1, 1'b1);
      if (!done || (data[5:0] != 6'd40 && data[5:0] != 6'(41 + phase)))
        fail($sformatf("phase %0d: MAP_ROW reads 0x%0h after a register reset", phase, data));
      reg_write(REG_MAP_ROW, 32'd12);
      reg_expect(REG_MAP_ROW, 32'd12, 32'h3F, "MAP_ROW after a register reset");
    end

    // both resets at once
    fork
      core_reset_pulse(12);
      reg_reset_pulse(4);
    join
    wait_core_live();
    wait_reg_live();
    reg_expect(REG_ID, ID_VALUE, '1, "ID after both resets");
    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after both resets");

    // the tables survive every core reset
    void'(send_case(0));
    void'(send_case(1));
    wait_results();
    check_quiet_registers("after the crossing resets");
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic test_r8_reset_ports();
    logic [31:0] data;
    bit          done;

    load_group("basic");
    start_up();
    load_tables({0, 1, 2, 3, 4, 5});

    // a core reset with every valid high and a register read in flight
    for (int i = 0; i < cases.size() && i < 6; i++)
      void'(send_case(i));
    wait_until_results(2);
    for (int i = 0; i < cases.size() && i < 3; i++)
      void'(send_case(i));
    wait_llr_busy();
    for (int i = 0; i < cases.size() && i < 3; i++)
      void'(send_case(i));
    fork
      core_reset_pulse(6);
      begin
        reg_access(1'b0, REG_ID, '0, data, done, 1'b0);
        if (!done || data != ID_VALUE)
          fail($sformatf("read across a core reset returned 0x%08h", data));
      end
    join
    wait_results();

    // a register reset with the request held high, while the core keeps working
    for (int i = 0; i < cases.size() && i < 4; i++)
      void'(send_case(i));
    wait_llr_busy();
    fork
      begin
        reg_access(1'b0, REG_ID, '0, data, done, 1'b0);
        if (!done || data != ID_VALUE)
          fail($sformatf("read held across a register reset returned 0x%08h", data));
      end
      begin
        wait (host_open == 1'b1);
        @(posedge clk_reg);
        reg_reset_pulse(6);
      end
    join
    wait_results();

    // both resets in mid-traffic
    for (int i = 0; i < cases.size() && i < 4; i++)
      void'(send_case(i));
    wait_llr_busy();
    for (int i = 0; i < cases.size() && i < 2; i++)
      void'(send_case(i));
    fork
      core_reset_pulse(10);
      reg_reset_pulse(5);
    join
    wait_core_live();
    wait_reg_live();
    for (int i = 0; i < cases.size() && i < 3; i++)
      void'(send_case(i));
    wait_results();
    reg_expect(REG_ID, ID_VALUE, '1, "ID after the resets");
    check_reg_reset_entry();
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a reset with reg_ack high");
    check_quiet_registers("after the port resets");
  endtask

  // REGISTER RESET ENTRY
  // The host holds reg_req high after reg_ack rises, so reg_ack may fall only when the
  // register reset takes effect, at the second clk_reg edge after rst_reg_n falls.
  task automatic check_reg_reset_entry();
    int waited;

    @(posedge clk_reg);
    reg_wr    <= 1'b0;
    reg_addr  <= REG_ID;
    reg_req   <= 1'b1;
    host_open  = 1'b1;
    accesses++;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("no reg_ack for a read held open");
    repeat (3) @(posedge clk_reg);
    if (reg_ack !== 1'b1)
      fail("reg_ack fell while reg_req was still high");

    #(reg_period * 0.3);
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    #(reg_period * 0.1);
    if (reg_ack !== 1'b1)
      fail("reg_ack fell at the first clk_reg edge after rst_reg_n fell, before the reset took effect");
    @(posedge clk_reg);
    #(reg_period * 0.1);
    if (reg_ack !== 1'b0)
      fail("reg_ack still high after the second clk_reg edge of a register reset");

    reg_req <= 1'b0;
    repeat (4) @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_reg_n = 1'b1;
    host_open = 1'b0;
    wait_reg_live();
  endtask

  // DISCARDS
  task automatic test_discard();
    int         long_case;
    int         short_case;
    int         serial;
    int         other;
    int         taken;
    logic [7:0] tag;

    load_group("basic");
    long_case  = find_case(512);
    short_case = find_case(128);
    start_up();
    load_tables({long_case, short_case});

    // a block with no descriptor
    queue_block(short_case, free_tag(), -1);
    wait_results();
    expect_status(3'b001, "STATUS after a block with no descriptor");
    reg_write(REG_STATUS, 32'd1);
    expect_status(3'b000, "STATUS after clearing bit 0");

    // a second first beat, a missing last, an early last and a short block, each followed by a good block
    tag    = free_tag();
    serial = queue_descriptor(long_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_beats(long_case, tag, serial, 0, 5, 1'b1, -1);
    queue_block(long_case, tag, serial);

    tag    = free_tag();
    serial = queue_descriptor(long_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_beats(long_case, tag, serial, 0, 32, 1'b1, -1);
    queue_beats(long_case, tag, -1, 3, 2, 1'b0, -1);
    queue_block(long_case, tag, serial);

    tag    = free_tag();
    serial = queue_descriptor(long_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_beats(long_case, tag, serial, 0, 4, 1'b1, 3);
    queue_beats(long_case, tag, -1, 4, 28, 1'b0, 31);
    queue_block(long_case, tag, serial);

    tag    = free_tag();
    serial = queue_descriptor(long_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_beats(long_case, tag, serial, 0, 8, 1'b1, 7);
    queue_block(long_case, tag, serial);
    wait_results();
    expect_status(3'b001, "STATUS after malformed blocks");
    reg_write(REG_STATUS, 32'd1);

    // a descriptor left waiting by a bad block expires
    tag    = free_tag();
    serial = queue_descriptor(long_case, tag, ALLOW_EXPIRED, 80);
    queue_beats(long_case, tag, serial, 0, 4, 1'b1, 3);
    wait_results();
    if (records[serial].state != DESC_DONE)
      fail("the descriptor left waiting did not expire");
    expect_status(3'b011, "STATUS after a discard and an expiry");
    reg_write(REG_STATUS, 32'd3);
    expect_status(3'b000, "STATUS after clearing both bits");

    // a tag given again as soon as its block has ended, while the first descriptor may
    // still be in the queue
    tag    = free_tag();
    serial = queue_descriptor(long_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_block(long_case, tag, serial);
    wait_block_end(serial);
    other  = queue_descriptor(short_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_block(short_case, tag, other);
    wait_results();
    if (records[serial].state != DESC_DONE || records[other].state != DESC_DONE)
      fail("two descriptors with one tag were not both served");
    expect_status(3'b000, "STATUS after two descriptors with one tag");

    // 33 descriptors without blocks: 32 fill the queue, then all expire
    for (int i = 0; i < 33; i++)
      void'(queue_descriptor(short_case, free_tag(), ALLOW_EXPIRED, 40));
    taken = descs_taken;
    wait_cycles(300);
    if (descs_taken - taken != 32 || desc_queue.size() != 1 || desc_valid !== 1'b1)
      fail($sformatf("%0d descriptors taken where 32 can wait", descs_taken - taken));
    wait_results();
    reg_write(REG_STATUS, 32'd2);
    check_quiet_registers("after the discard cases");
  endtask

  // BLOCKS WITHOUT A LIVE DESCRIPTOR
  // Blocks arrive after their descriptors have expired, and after a core reset has erased a
  // full queue. Each must be taken and dropped at once without holding a slot, so that the
  // candidates sent next still find all 16. STOP_THRESHOLD is never written in this test,
  // so in B1 every candidate meets the threshold's reset value as well.
  localparam int ORPHAN_STALL = 4;      // cycles a dropped block may add at the port

  task automatic test_orphan_blocks();
    int survivors [$];
    int expired [$];
    int erased [$];
    int discarded;
    int results_before;
    int cut_blocks;
    int reference;
    int taken;

    load_group("basic");
    load_group("noise");
    for (int n = 512; n >= 128; n /= 2)
      foreach (cases[i])
        if (cases[i].n == n && cases[i].status != ST_STOPPED && cases[i].pre_metric != 0)
          survivors.push_back(i);
    if (survivors.size() == 0)
      fail("no survivor with a nonzero metric");
    start_up();
    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after power-up");
    load_tables();
    fill_slots(survivors, "after power-up", reference);

    // descriptors that expire before their blocks are sent
    for (int i = 0; i < 20; i++)
      expired.push_back(queue_descriptor(survivors[i % survivors.size()], free_tag(), ALLOW_EXPIRED, 4));
    wait_results();
    foreach (expired[i])
      if (records[expired[i]].state != DESC_DONE)
        fail($sformatf("descriptor %0d did not expire", expired[i]));
    expect_status(3'b010, "STATUS after the expiries");
    reg_write(REG_STATUS, 32'd2);

    discarded      = discards;
    results_before = results_total;
    foreach (expired[i])
      queue_block(records[expired[i]].case_index, records[expired[i]].tag, expired[i]);
    time_late_blocks(20, "after their descriptors expired");
    if (discards - discarded != 20 || results_total != results_before)
      fail($sformatf("%0d of 20 late blocks discarded, %0d results for them", discards - discarded,
                     results_total - results_before));
    expect_status(3'b001, "STATUS after the late blocks");
    reg_write(REG_STATUS, 32'd1);
    fill_slots(survivors, "after the late blocks", taken);
    if (taken != reference)
      fail($sformatf("%0d blocks taken after the late blocks, %0d after power-up", taken, reference));

    // a core reset erases a full queue while its blocks arrive
    for (int i = 0; i < 32; i++)
      erased.push_back(queue_descriptor(survivors[i % survivors.size()], free_tag(), ALLOW_CASE, FAR_UNITS));
    wait_accepted(erased[31]);
    wait_cycles(4);
    if (desc_ready !== 1'b0)
      fail("desc_ready high with 32 descriptors waiting");
    foreach (erased[i])
      queue_block(records[erased[i]].case_index, records[erased[i]].tag, erased[i]);
    for (int cycle = 0; cycle < 20000 && !(block_open && block_serial == erased[3] && block_beats >= 3); cycle++)
      @(posedge clk_core);
    if (!(block_open && block_serial == erased[3]))
      fail("the block to cut never started");
    core_reset_pulse(6);
    wait_core_live();

    cut_blocks = 0;
    foreach (beat_queue[i])
      if (beat_queue[i].first)
        cut_blocks++;
    if (cut_blocks < 20)
      fail($sformatf("only %0d blocks of erased descriptors left after the reset", cut_blocks));
    discarded      = discards;
    results_before = results_total;
    fork
      time_late_blocks(cut_blocks, "after a core reset");
      reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after a core reset in mid-traffic");
    join
    if (discards - discarded != cut_blocks || results_total != results_before)
      fail($sformatf("%0d of %0d blocks of erased descriptors discarded, %0d results for them",
                     discards - discarded, cut_blocks, results_total - results_before));
    expect_status(3'b001, "STATUS after the blocks of erased descriptors");
    reg_write(REG_STATUS, 32'd1);
    fill_slots(survivors, "after a core reset", taken);
    if (taken != reference)
      fail($sformatf("%0d blocks taken after a core reset, %0d after power-up", taken, reference));

    foreach (erased[i])
      if (records[erased[i]].state != DESC_LOST)
        fail($sformatf("erased descriptor %0d ended in state %0d", erased[i], records[erased[i]].state));
    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD at the end");
    check_quiet_registers("after the late blocks");
  endtask

  // RESETS IN TEST MODE
  // With test_mode high the raw core reset goes around the synchronizer and the delay line,
  // both to the ports and to the registers. A pulse of a few cycles must reset the core, and
  // the ports must open at the first edges after it. The bench's view of the core domain
  // follows the synchronizer, so the pulse below sets that view from the raw reset.
  task automatic test_mode_core_pulse(int cycles);
    test_mode = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #(core_period * 0.1);
    core_reset_entry();
    core_closed   = 1'b1;
    core_in_reset = 1'b1;
    repeat (cycles - 1) begin
      @(posedge clk_core);
      #(core_period * 0.1);
      core_closed   = 1'b1;
      core_in_reset = 1'b1;
      if (llr_ready !== 1'b0 || desc_ready !== 1'b0 || res_valid !== 1'b0)
        fail("a port is open while rst_core_n is low in test mode");
    end
    #(core_period * 0.2);
    rst_core_n = 1'b1;

    @(posedge clk_core);
    #(core_period * 0.1);
    foreach (request_history[i])
      request_history[i] = 1'b0;
    core_requested   = 1'b0;
    core_rise_edges  = 0;
    core_closed      = 1'b0;
    core_in_reset    = 1'b0;
    core_live_cycles = 0;
  endtask

  task automatic test_bypass_reset();
    int         index;
    int         waiting [$];
    int         waited;
    int         serial;
    logic [7:0] tag;

    load_group("basic");
    index = find_case(128);
    start_up();
    load_tables({index});

    // state that a core reset must clear
    reg_write(REG_STOP_THRESHOLD, 32'h155);
    reg_write(REG_DEC_TIME, 32'h0012_3456);
    reg_write(REG_MAP_ROW, 32'd5);
    reg_write(REG_CRC_ROW, 32'd7);
    queue_block(index, free_tag(), -1);
    for (int i = 0; i < 3; i++)
      waiting.push_back(queue_descriptor(index, free_tag(), ALLOW_CASE, FAR_UNITS));
    wait_accepted(waiting[2]);
    wait_cycles(40);
    expect_status(3'b001, "STATUS before the test-mode reset");

    test_mode_core_pulse(5);
    waited = 0;
    while (desc_ready !== 1'b1 && waited < 4) begin
      @(posedge clk_core);
      waited++;
    end
    if (desc_ready !== 1'b1)
      fail("desc_ready still low 4 cycles after a test-mode core reset");
    wait_cycles(40);

    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after a test-mode core reset");
    reg_expect(REG_DEC_TIME, DEC_TIME_RESET, '1, "DEC_TIME after a test-mode core reset");
    reg_expect(REG_MAP_ROW, 32'd0, '1, "MAP_ROW after a test-mode core reset");
    reg_expect(REG_CRC_ROW, 32'd0, '1, "CRC_ROW after a test-mode core reset");
    expect_status(3'b000, "STATUS after a test-mode core reset");
    check_quiet_registers("after a test-mode core reset");
    foreach (waiting[i])
      if (records[waiting[i]].state != DESC_LOST)
        fail($sformatf("descriptor %0d outlived a test-mode core reset", waiting[i]));

    // the core decodes as before once test_mode is low again
    test_mode = 1'b0;
    wait_cycles(4);
    tag    = free_tag();
    serial = queue_descriptor(index, tag, ALLOW_CASE, FAR_UNITS);
    queue_block(index, tag, serial);
    wait_results(20000);
    if (records[serial].state != DESC_DONE)
      fail("no result for the candidate sent after a test-mode core reset");
  endtask

  // ONE DISCARD AT A TIME
  // Each malformed block goes out alone and STATUS is read before another beat is sent, so
  // the discard must come at the beat that breaks the rule. A good block for the same
  // descriptor follows each one.
  task automatic discard_alone(int index, int beats, int last_at, string what);
    int         serial;
    logic [7:0] tag;

    tag    = free_tag();
    serial = queue_descriptor(index, tag, ALLOW_CASE, FAR_UNITS);
    queue_beats(index, tag, serial, 0, beats, 1'b1, last_at);
    for (int cycle = 0; cycle < 20000 && !drained(); cycle++)
      @(posedge clk_core);
    wait_cycles(20);
    expect_status(3'b001, {"STATUS after ", what});
    reg_write(REG_STATUS, 32'd1);
    if (records[serial].state != DESC_WAITING)
      fail($sformatf("descriptor %0d is not waiting after %s", serial, what));
    queue_block(index, tag, serial);
    wait_results(20000);
    if (records[serial].state != DESC_DONE)
      fail($sformatf("no result for descriptor %0d after %s", serial, what));
    expect_status(3'b000, {"STATUS after the good block that followed ", what});
  endtask

  task automatic test_discard_alone();
    int long_case;
    int short_case;

    load_group("basic");
    long_case  = find_case(512);
    short_case = find_case(128);
    start_up();
    load_tables({long_case, short_case});

    discard_alone(short_case, 8, -1, "an N = 128 block without llr_last");
    discard_alone(long_case, 32, -1, "an N = 512 block without llr_last");
    discard_alone(short_case, 5, 4, "an N = 128 block with llr_last on beat 4");
    discard_alone(long_case, 31, 30, "an N = 512 block with llr_last on beat 30");
  endtask

  // EXPIRIES WHILE THE RESULT PORT IS HELD
  // With res_ready low the result FIFO is full after two results, so later expiries must wait
  // for room. Every expired descriptor still gives its own result once res_ready rises.
  task automatic test_expiry_backpressure();
    int index;
    int expiring [$];

    load_group("basic");
    index = find_case(128);
    start_up();

    res_hold_low = 1'b1;
    for (int i = 0; i < 6; i++)
      expiring.push_back(queue_descriptor(index, free_tag(), ALLOW_EXPIRED, 4 + 2 * i));
    wait_accepted(expiring[5]);
    wait_cycles(800);
    if (res_valid !== 1'b1)
      fail("no result waits at the port after six expiries");
    res_hold_low = 1'b0;
    wait_results(4000);
    foreach (expiring[i])
      if (records[expiring[i]].state != DESC_DONE)
        fail($sformatf("descriptor %0d expired under back-pressure without a result", expiring[i]));
    expect_status(3'b010, "STATUS after expiries under back-pressure");
    reg_write(REG_STATUS, 32'd2);
    check_quiet_registers("after expiries under back-pressure");
  endtask

  // A TAG GIVEN AGAIN ABOVE A FREED ENTRY
  // A arrives with 24 descriptors waiting ahead of it, and then one of the first eight
  // expires. B takes A's tag at the end of A's block, while A may still be in the queue, and
  // can take the lower entry that was freed. A must stay paired with its own block.
  task automatic test_tag_reuse_deep();
    int         long_case;
    int         short_case;
    int         fillers [$];
    int         first;
    int         second;
    int         waited;
    logic [7:0] tag;

    load_group("basic");
    long_case  = find_case(512);
    short_case = find_case(128);
    start_up();
    load_tables({long_case, short_case});

    for (int i = 0; i < 24; i++)
      fillers.push_back(queue_descriptor(short_case, free_tag(), ALLOW_EXPIRED, i == 8 ? 16 : 500));
    tag   = free_tag();
    first = queue_descriptor(long_case, tag, ALLOW_CASE, FAR_UNITS);
    wait_accepted(first);
    waited = 0;
    while (records[fillers[8]].state != DESC_DONE && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (records[fillers[8]].state != DESC_DONE)
      fail("the ninth descriptor did not expire");

    queue_block(long_case, tag, first);
    wait_block_end(first);
    second = queue_descriptor(short_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_block(short_case, tag, second);
    wait_results(20000);
    if (records[first].state != DESC_DONE || records[second].state != DESC_DONE)
      fail($sformatf("descriptors %0d and %0d with one tag ended in states %0d and %0d", first, second,
                     records[first].state, records[second].state));
    reg_write(REG_STATUS, 32'd2);
  endtask

  // LARGE RATE-0 NODES
  // Each candidate goes out alone, and PRE_METRIC must then read the model's pre-decoder
  // metric, which includes the penalty of the rate-0 node over leaves 96 to 127 of a map half.
  task automatic test_frozen_chunk();
    load_group("frozen_chunk");
    start_up();
    load_tables();
    foreach (cases[i]) begin
      void'(send_case(i));
      wait_results();
      reg_expect(REG_PRE_METRIC, 32'(cases[i].pre_metric), 32'h3FF,
                 $sformatf("PRE_METRIC after frozen_chunk case %0d", i));
    end
    check_quiet_registers("after the frozen_chunk cases");
  endtask

  // DECODE TIMES OF LONE CANDIDATES
  // A core reset clears PERF before each candidate, which then goes out alone. The worst
  // case (N = 512, K = 164, E = 864) may take no more than the cycles derived from its pruned
  // tree, 929 in the pre-decoder and 1,636 in the full decoder. The pre-decoder screens every
  // candidate and the full decoder only the survivors, so every candidate must also leave the
  // pre-decoder sooner than the full decoder.
  localparam int PRE_TREE_CYCLES  = 929;
  localparam int FULL_TREE_CYCLES = 1636;

  task automatic test_decode_times();
    logic [31:0] perf;
    int          worst;

    load_group("basic");
    worst = -1;
    foreach (cases[i])
      if (worst < 0 && cases[i].n == 512 && cases[i].k == 164 && cases[i].e == 864 && cases[i].status == ST_DECODED)
        worst = i;
    if (worst < 0)
      fail("no N = 512, K = 164, E = 864 case in the basic group");
    start_up();
    load_tables();

    foreach (cases[i]) begin
      if (cases[i].status != ST_DECODED || (cases[i].n == 512 && i != worst))
        continue;
      core_reset_pulse(6);
      wait_core_live();
      wait_cycles(20);
      void'(send_case(i));
      wait_results();
      reg_read(REG_PERF, perf);
      info($sformatf("case %0d, N %0d, K %0d, E %0d: %0d cycles in the pre-decoder, %0d in the full decoder",
                     i, cases[i].n, cases[i].k, cases[i].e, perf[15:0], perf[31:16]));
      if (perf[15:0] == 0 || perf[15:0] >= perf[31:16])
        fail($sformatf("case %0d: %0d cycles in the pre-decoder against %0d in the full decoder",
                       i, perf[15:0], perf[31:16]));
      if (i == worst && (perf[15:0] > PRE_TREE_CYCLES || perf[31:16] > FULL_TREE_CYCLES))
        fail($sformatf("the worst case took %0d and %0d cycles, more than %0d and %0d", perf[15:0], perf[31:16],
                       PRE_TREE_CYCLES, FULL_TREE_CYCLES));
    end
  endtask

  // RATE-0 PENALTY IN PATH SLOT 2
  // In each candidate the transmitted path is the third of the full decoder's paths when it
  // reaches the rate-0 node of leaves 112 to 127, and eight LLRs of that node add 415 to its
  // metric. The result must carry the transmitted payload and the model's metric, so the
  // penalty of slot 2 must be summed in full. Each candidate goes out alone.
  task automatic test_slot_penalty();
    int decoded;

    load_group("slot_penalty");
    foreach (cases[i])
      if (cases[i].status != ST_DECODED || !cases[i].transmitted)
        fail($sformatf("slot_penalty case %0d does not decode to the transmitted payload", i));
    start_up();
    load_tables();
    foreach (cases[i]) begin
      decoded = decoded_transmitted;
      void'(send_case(i));
      wait_results();
      if (decoded_transmitted != decoded + 1)
        fail($sformatf("slot_penalty case %0d: no DECODED result with the transmitted payload and metric %0d",
                       i, cases[i].metric));
      reg_expect(REG_PRE_METRIC, 32'(cases[i].pre_metric), 32'h3FF,
                 $sformatf("PRE_METRIC after slot_penalty case %0d", i));
    end
    check_quiet_registers("after the slot_penalty cases");
  endtask

  task automatic time_late_blocks(int count, string what);
    int limit;
    int waited;

    longest_stall = 0;
    timed_blocks  = 0;
    timing_on     = 1'b1;
    limit  = beat_queue.size() + count * ORPHAN_STALL + 40;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!drained())
      fail($sformatf("llr_ready %b with %0d beats of the blocks %s unsent after %0d cycles",
                     llr_ready, beat_queue.size(), what, limit));
    wait_cycles(40);
    timing_on = 1'b0;
    info($sformatf("%0d blocks %s: up to %0d cycles each beyond one a beat", timed_blocks, what, longest_stall));
    if (timed_blocks < count)
      fail($sformatf("%0d of %0d blocks %s were timed", timed_blocks, count, what));
    if (longest_stall > ORPHAN_STALL)
      fail($sformatf("a block %s took %0d cycles beyond one a beat, more than %0d", what, longest_stall, ORPHAN_STALL));
  endtask

  // SLOTS IN USE
  // Twenty-eight candidates go back to back with res_ready held low. The full decoder stalls
  // after its first few, so the blocks that ingest takes before it stops are the 16 slots
  // plus the few that the decoder freed. That count must not change from one burst to the
  // next, or a slot was lost in between.
  localparam int BURST      = 28;
  localparam int QUIET_WAIT = 4000;     // cycles without a block end, beyond the longest pre-decode

  task automatic fill_slots(int survivors [$], string what, output int taken);
    int serials [$];
    int quiet;
    int ended;

    res_hold_low = 1'b1;
    for (int i = 0; i < BURST; i++)
      serials.push_back(send_case(survivors[i % survivors.size()]));
    taken = 0;
    quiet = 0;
    while (quiet < QUIET_WAIT) begin
      @(posedge clk_core);
      ended = 0;
      foreach (serials[i])
        if (block_end_at.exists(serials[i]))
          ended++;
      quiet = ended == taken ? quiet + 1 : 0;
      taken = ended;
    end
    res_hold_low = 1'b0;
    wait_results();
    info($sformatf("%0d of %0d blocks taken %s with the results held", taken, BURST, what));
    if (taken < 16 || taken >= BURST)
      fail($sformatf("%0d of %0d blocks taken %s with the results held, not 16 slots and the few the decoder freed",
                     taken, BURST, what));
  endtask

  // INGEST AND DESCRIPTOR QUEUE
  // Five N = 512 survivors go back to back, so that one is in the pre-decoder and four
  // wait for it while the N = 128 blocks that follow arrive. Both decoders are then busy
  // for thousands of cycles, so every later block waits in its slot.
  localparam int LEAD_BLOCKS = 5;
  localparam int HELD_AHEAD  = 11;      // units to a deadline about 150 cycles after the block of X
  localparam int LATE_AHEAD  = 12;      // about 150 cycles after the first beat of Y
  localparam int LONG_STALL  = 100;     // cycles, beyond any wait for candidate buffer reads

  task automatic send_lead_blocks(int leads [$]);
    int serial;
    int waited;

    for (int i = 0; i < LEAD_BLOCKS; i++)
      serial = send_case(leads[i % leads.size()]);
    waited = 0;
    while (!(block_open && block_serial == serial) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!(block_open && block_serial == serial))
      fail("the last N = 512 block never started");
  endtask

  function automatic void collect_survivors(int n, ref int found [$]);
    for (int skip = 0; find_survivor(n, skip) >= 0; skip++)
      found.push_back(find_survivor(n, skip));
  endfunction

  // K = 164 first, so that the first lead has one of the longest pre-decodes
  function automatic void collect_leads(ref int found [$]);
    int others [$];
    collect_survivors(512, others);
    foreach (others[i])
      if (cases[others[i]].k == 164)
        found.push_back(others[i]);
    foreach (others[i])
      if (cases[others[i]].k != 164)
        found.push_back(others[i]);
  endfunction

  // BLOCK TAKEN WHOLE BEFORE ITS DEADLINE
  // X's deadline passes about 150 cycles after its last beat, while X waits behind the
  // survivors, and Y's first beat follows X's last. X was complete in time, so it must be
  // pre-decoded and must never come back EXPIRED.
  task automatic test_complete_block_not_expired();
    int leads [$];
    int held_case;
    int follow_case;
    int held;

    load_group("basic");
    load_group("noise");
    collect_leads(leads);
    held_case   = find_case(128, ST_STOPPED);
    follow_case = find_survivor(128);
    if (leads.size() == 0 || held_case < 0 || follow_case < 0) begin
      fail("no N = 512 survivor, N = 128 STOPPED case or N = 128 survivor");
      return;
    end
    start_up();
    load_tables({leads, held_case, follow_case});

    send_lead_blocks(leads);
    held = send_case(held_case, ALLOW_CASE | ALLOW_DROPPED, HELD_AHEAD);
    void'(send_case(follow_case));
    wait_results();

    if (!block_end_units.exists(held) || passed(records[held].deadline, block_end_units[held] + 16'd2))
      fail("X's block was not complete well before its deadline, so the case was not driven");
    else if (done_cycle.exists(held))
      info($sformatf("X: block complete at time %0d, deadline %0d, %s %0d cycles after the block",
                     block_end_units[held], records[held].deadline, status_name(done_status[held]),
                     done_cycle[held] - block_end_at[held]));
    expect_status(3'b000, "STATUS after a block taken whole before its deadline");
  endtask

  // SIXTEEN SLOTS
  // Twenty N = 128 survivors go back to back with nothing in flight. The full decoder frees
  // no slot before the sixteenth block, so llr_ready may fall for long only after that.
  task automatic test_sixteen_slots();
    int survivors [$];
    int serials [$];
    int low;
    int longest;
    int ended;
    int waited;

    load_group("basic");
    collect_survivors(128, survivors);
    if (survivors.size() == 0) begin
      fail("no N = 128 survivor");
      return;
    end
    start_up();
    load_tables(survivors);

    for (int i = 0; i < 20; i++)
      serials.push_back(send_case(survivors[i % survivors.size()]));
    low     = 0;
    longest = 0;
    ended   = -1;
    waited  = 0;
    while (!drained() && waited < 60000) begin
      @(posedge clk_core);
      waited++;
      low     = llr_valid && llr_ready !== 1'b1 ? low + 1 : 0;
      longest = low > longest ? low : longest;
      if (low == LONG_STALL + 1 && ended < 0) begin
        ended = 0;
        foreach (serials[i])
          if (block_end_at.exists(serials[i]))
            ended++;
      end
    end
    info($sformatf("llr_ready was low for up to %0d cycles with a beat waiting", longest));
    if (ended >= 0)
      info($sformatf("the first stall beyond %0d cycles came after %0d whole blocks", LONG_STALL, ended));
    if (ended >= 0 && ended < 16)
      fail($sformatf("llr_ready stayed low for more than %0d cycles after %0d whole blocks, with %0d slots free",
                     LONG_STALL, ended, 16 - ended));
    wait_results();
    expect_status(3'b000, "STATUS after twenty survivors");
  endtask

  // PAIRING AT THE FIRST BEAT
  // Y's first beat follows X's last, and Y's deadline passes about 150 cycles later. Y's
  // descriptor waits when that beat is taken, so no block is discarded. Y may expire only
  // if its block was still arriving at the deadline.
  task automatic test_pair_at_first_beat();
    int         leads [$];
    int         early_case;
    int         late_case;
    int         late;
    logic [2:0] expected;

    load_group("basic");
    load_group("noise");
    collect_leads(leads);
    early_case = find_survivor(128);
    late_case  = find_case(128, ST_STOPPED);
    if (leads.size() == 0 || early_case < 0 || late_case < 0) begin
      fail("no N = 512 survivor, N = 128 survivor or N = 128 STOPPED case");
      return;
    end
    start_up();
    load_tables({leads, early_case, late_case});
    reg_write(REG_STATUS, 32'd7);

    send_lead_blocks(leads);
    void'(send_case(early_case));
    late = send_case(late_case, ALLOW_CASE | ALLOW_DROPPED | ALLOW_EXPIRED, LATE_AHEAD);
    wait_results();

    if (!done_cycle.exists(late)) begin
      fail("Y has no result");
      return;
    end
    info($sformatf("Y: deadline %0d, block complete at time %0d, %s", records[late].deadline,
                   block_end_units[late], status_name(done_status[late])));
    expected = done_status[late] == ST_EXPIRED ? 3'b010 : 3'b000;
    expect_status(expected, "STATUS after a block whose descriptor waited at its first beat");
  endtask

  // BLOCK BEFORE ITS DESCRIPTOR
  // Sixteen N = 512 survivors take every slot. The first beat of a block with random LLRs
  // and a tag that no descriptor has follows. A descriptor with that tag is sent once the
  // beat is taken, and the rest of the block only once the descriptor is accepted. That
  // block must be discarded, and the descriptor must pair with its own block.
  function automatic void queue_random_beats(logic [7:0] tag, int from_beat, int count);
    for (int b = from_beat; b < from_beat + count; b++) begin
      beat_item_t item;
      item.first        = b == 0;
      item.last         = b == 7;
      item.tag          = tag;
      item.data         = {$urandom, $urandom, $urandom, $urandom};
      item.after_serial = -1;
      beat_queue.push_back(item);
    end
  endfunction

  task automatic test_orphan_before_descriptor();
    int         leads [$];
    int         own_case;
    int         serial;
    int         discarded;
    int         results_before;
    int         waited;
    logic [7:0] tag;

    load_group("basic");
    collect_leads(leads);
    own_case = find_case(128, ST_DECODED);
    if (leads.size() == 0 || own_case < 0) begin
      fail("no N = 512 survivor or N = 128 DECODED case");
      return;
    end
    start_up();
    load_tables({leads, own_case});

    results_before = results_total;
    for (int i = 0; i < 16; i++)
      void'(send_case(leads[i % leads.size()]));
    tag       = free_tag();
    discarded = discards;
    queue_random_beats(tag, 0, 1);
    waited = 0;
    while (discards == discarded && waited < 60000) begin
      @(posedge clk_core);
      waited++;
    end
    if (discards == discarded)
      fail("the first beat of the block without a descriptor was never taken");
    info($sformatf("first beat without a descriptor taken with %0d results back", results_total - results_before));

    serial = queue_descriptor(own_case, tag, ALLOW_CASE, FAR_UNITS);
    wait_accepted(serial);
    queue_random_beats(tag, 1, 7);
    queue_block(own_case, tag, serial);
    wait_results();
    expect_status(3'b001, "STATUS after a block sent ahead of its descriptor");
  endtask

  // EXPIRY WHILE RESULTS WAIT
  // With res_ready low, 24 descriptors that have already expired fill the result path.
  // X's deadline passes later, and its block comes 1,000 cycles after that, so X must
  // expire and its block must be discarded.
  task automatic test_expiry_while_results_wait();
    int         filler;
    int         late_cases [$];
    int         stale [$];
    int         late;
    int         waited;
    logic [7:0] tag;

    load_group("basic");
    load_group("noise");
    filler = find_case(128);
    late_cases.push_back(find_case(128, ST_STOPPED));
    late_cases.push_back(find_survivor(128));
    if (filler < 0 || late_cases[0] < 0 || late_cases[1] < 0) begin
      fail("no N = 128 STOPPED case or survivor");
      return;
    end
    start_up();
    load_tables({filler, late_cases});

    for (int round = 0; round < 2; round++) begin
      res_hold_low = 1'b1;
      stale.delete();
      for (int i = 0; i < 24; i++)
        stale.push_back(queue_descriptor(filler, free_tag(), ALLOW_EXPIRED, -20));
      wait_accepted(stale[23]);
      wait_cycles(3000);

      tag  = free_tag();
      late = queue_descriptor(late_cases[round], tag, ALLOW_EXPIRED, 20);
      wait_accepted(late);
      waited = 0;
      while (!passed(records[late].deadline, now_units()) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!passed(records[late].deadline, now_units()))
        fail($sformatf("round %0d: X's deadline did not pass", round));
      wait_cycles(1000);
      queue_block(late_cases[round], tag, late);
      wait_cycles(200);
      res_hold_low = 1'b0;
      wait_results();

      if (!done_cycle.exists(late) || done_status[late] != ST_EXPIRED)
        fail($sformatf("round %0d: X came back %s, not EXPIRED", round,
                       done_cycle.exists(late) ? status_name(done_status[late]) : "without a matching result"));
      expect_status(3'b011, $sformatf("STATUS after round %0d", round));
      reg_write(REG_STATUS, 32'd3);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] perf;

    load_group("workload");
    foreach (cases[i])
      if (cases[i].n != 512 || cases[i].k != 164)
        fail($sformatf("workload case %0d has N %0d and K %0d", i, cases[i].n, cases[i].k));
    start_up();
    load_tables();
    send_all();
    wait_results();
    reg_read(REG_PERF, perf);
    $display("FIGURE predecode_cycles %0d", perf[15:0]);
    $display("FIGURE decode_cycles %0d", perf[31:16]);
    info($sformatf("longest interval between results in steady state: %0d cycles over %0d results",
                   longest_interval(2), results_total));
    if (perf[15:0] == 0 || perf[31:16] == 0)
      fail("PERF reads zero after the workload");
    check_quiet_registers("after the workload");
  endtask

  // BEAT 31 WITHOUT LLR_LAST
  // Beat 31 of an N = 512 block closes the block whether llr_last is set or not, so the first
  // beat that follows at once starts a new block. That block belongs to another descriptor
  // and must give its result. The first descriptor keeps waiting and pairs with its own
  // block when that is sent again.
  task automatic test_missing_last_long();
    int         long_case;
    int         cut;
    int         follower;
    logic [7:0] tag;

    load_group("basic");
    long_case = find_case(512);
    start_up();
    load_tables({long_case});

    tag      = free_tag();
    cut      = queue_descriptor(long_case, tag, ALLOW_CASE, FAR_UNITS);
    queue_beats(long_case, tag, cut, 0, 32, 1'b1, -1);
    follower = send_case(long_case);
    wait_results(20000);
    if (records[follower].state != DESC_DONE)
      fail("no result for the block that followed an N = 512 block without llr_last");
    if (records[cut].state != DESC_WAITING)
      fail($sformatf("the descriptor of the block without llr_last ended in state %0d, not waiting",
                     records[cut].state));
    expect_status(3'b001, "STATUS after an N = 512 block without llr_last");
    reg_write(REG_STATUS, 32'd1);

    queue_block(long_case, tag, cut);
    wait_results(20000);
    if (records[cut].state != DESC_DONE)
      fail("no result for the block sent again after the one without llr_last");
    expect_status(3'b000, "STATUS after the block sent again");
  endtask

  // OLDEST DESCRIPTOR FIRST
  // The host rule leaves at most one waiting descriptor for a tag, so this test breaks it on
  // purpose to see which of two waiting descriptors takes the block. The older one is in
  // entry 1, and the newer one goes into entry 0 after a descriptor of another tag has left
  // it, so the age of entry 0 must be set again on reuse. The tag-reuse check is passed over
  // for the newer descriptor only.
  localparam int AGE_UNITS = 600;      // older descriptor's deadline, long enough for both blocks

  task automatic test_age_order();
    int         long_case;
    int         short_case;
    int         lead;
    int         older;
    int         newer;
    logic [7:0] lead_tag;
    logic [7:0] tag;

    load_group("basic");
    long_case  = find_case(512);
    short_case = find_case(128);
    start_up();
    load_tables({long_case, short_case});

    // entries 0 and 1, then entry 0 freed
    lead_tag = free_tag();
    tag      = free_tag();
    lead     = queue_descriptor(short_case, lead_tag, ALLOW_CASE, FAR_UNITS);
    older    = queue_descriptor(long_case, tag, ALLOW_CASE, AGE_UNITS);
    queue_block(short_case, lead_tag, lead);
    wait_results(20000);
    if (records[lead].state != DESC_DONE || records[older].state != DESC_WAITING)
      fail($sformatf("descriptors %0d and %0d ended in states %0d and %0d before the tag was given again",
                     lead, older, records[lead].state, records[older].state));

    // second waiting descriptor with the same tag
    tag_holder[tag] = -1;
    newer = queue_descriptor(short_case, tag, ALLOW_CASE, FAR_UNITS);
    wait_accepted(newer);
    wait_cycles(4);
    queue_block(long_case, tag, older);
    queue_block(short_case, tag, newer);
    wait_results(20000);
    if (records[older].state != DESC_DONE || records[newer].state != DESC_DONE)
      fail($sformatf("older descriptor %0d and newer %0d with one tag ended in states %0d and %0d",
                     older, newer, records[older].state, records[newer].state));
    expect_status(3'b000, "STATUS after two waiting descriptors with one tag");
  endtask

  // A START RIGHT AFTER A STOP
  // A candidate that stops at a parity step leaves the CRC row reader partway through the
  // table, often in a run of rows that its K skips. The next candidate must still begin with
  // its own preset row. Each stopped case is followed by a decodable one, first with the
  // second block queued behind the stop and then after the stop's result. STOP_THRESHOLD
  // keeps its reset value, so B1 must give the base outcomes.
  task automatic test_stop_then_decode();
    int stopped [$];
    int decoded [$];
    int next;

    load_group("predecoder");
    load_group("noise");
    load_group("basic");
    foreach (cases[i])
      if (cases[i].status == ST_STOPPED && cases[i].k <= 100)
        stopped.push_back(i);
      else if (cases[i].status == ST_DECODED && cases[i].n == 128 && cases[i].group == "basic")
        decoded.push_back(i);
    if (stopped.size() < 4 || decoded.size() == 0)
      fail($sformatf("%0d stopped cases with K up to 100 and %0d N = 128 decodes", stopped.size(), decoded.size()));
    start_up();
    reg_expect(REG_STOP_THRESHOLD, STOP_THRESHOLD_RESET, '1, "STOP_THRESHOLD after power-up");
    load_tables();

    next = 0;
    foreach (stopped[i]) begin
      void'(send_case(stopped[i]));
      void'(send_case(decoded[next++ % decoded.size()]));
      wait_results();
      void'(send_case(stopped[i]));
      wait_results();
      void'(send_case(decoded[next++ % decoded.size()]));
      wait_results();
    end
    expect_status(3'b000, "STATUS after the stops and decodes");
    check_quiet_registers("after the stops and decodes");
  endtask


  // EXPIRY AS A BLOCK IS TAKEN UP
  // X's first beat is taken one cycle later in each trial, across the cycle in which the
  // expiry scan finds X's deadline passed. Each trial ends in one of three ways: X's block is
  // complete first and X gets its own outcome; the scan finds X expired while the block
  // arrives, so X is EXPIRED and the rest of the block is dropped with STATUS bit 0 clear; or
  // X is expired at its first beat, so the block is discarded with STATUS bit 0 set. In every
  // trial the port must take all of X's beats and then Y's block, within PORT_LIMIT cycles.
  // A coarse pass in steps of COARSE_STEP finds the first discard, and a fine pass then takes
  // every cycle from FINE_BEFORE cycles ahead of it to FINE_AFTER after it. With a lead, the
  // lead's N = 512 block goes LEAD_GAP cycles ahead of X's first beat, so that the pre-decoder
  // reads the lead's LLRs while ingest waits to write X's first beat.
  localparam int PORT_LIMIT   = 400;
  localparam int COARSE_FROM  = -64;    // cycles from the bench's crossing of X's deadline
  localparam int COARSE_TO    = 96;
  localparam int COARSE_STEP  = 8;
  localparam int FINE_BEFORE  = 24;
  localparam int FINE_AFTER   = 4;
  localparam int EXPIRY_AHEAD = 8;      // units from X's accept to its deadline
  localparam int OUT_AFTER    = 0;      // trial outcomes
  localparam int OUT_DURING   = 1;
  localparam int OUT_BEFORE   = 2;
  localparam int OUT_STOPPED  = 3;      // the port stopped

  task automatic expiry_trial(int x_case, int y_case, int lead, int lead_gap, int offset, string what,
                              output int outcome);
    int          x;
    int          y;
    int          s;
    int          waited;
    logic [7:0]  x_tag;
    logic [15:0] left;
    longint      crossing;
    longint      target;
    logic [31:0] status;

    outcome = OUT_STOPPED;
    s       = -1;
    if (lead >= 0)
      s = queue_descriptor(lead, free_tag(), ALLOW_CASE, FAR_UNITS);
    y     = queue_descriptor(y_case, free_tag(), ALLOW_CASE, FAR_UNITS);
    x_tag = free_tag();
    x     = queue_descriptor(x_case, x_tag, ALLOW_CASE | ALLOW_DROPPED | ALLOW_EXPIRED, EXPIRY_AHEAD);
    wait_accepted(x);

    // the bench's time passes X's deadline at the start of unit deadline + 1
    left   = records[x].deadline - now_units();
    crossing  = (core_live_cycles / 16 + longint'(left) + 1) * 16;
    target = crossing + offset;
    if (lead >= 0) begin
      while (core_live_cycles < target - lead_gap - 34 - 2)
        @(posedge clk_core);
      queue_block(lead, records[s].tag, s);
    end
    while (core_live_cycles < target - 2)
      @(posedge clk_core);
    queue_block(x_case, x_tag, x);
    queue_block(y_case, records[y].tag, y);

    waited = 0;
    while (!drained() && waited < PORT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("%s, offset %0d from the deadline: the port stopped with %0d beats of X and Y untaken",
                     what, offset, beat_queue.size()));
      return;
    end
    wait_results(20000);

    reg_read(REG_STATUS, status);
    if (!done_cycle.exists(x))
      fail($sformatf("%s, offset %0d: X has no result", what, offset));
    else if (done_status[x] != ST_EXPIRED) begin
      outcome = OUT_AFTER;
      if (status[1:0] != 2'b00)
        fail($sformatf("%s, offset %0d: STATUS bits 1:0 read %b after X's block was taken whole", what, offset, status[1:0]));
    end else begin
      outcome = status[0] ? OUT_BEFORE : OUT_DURING;
      if (status[1] !== 1'b1)
        fail($sformatf("%s, offset %0d: STATUS bit 1 clear after X's EXPIRED", what, offset));
    end
    if (verbose)
      info($sformatf("%s, offset %0d: first beat %0d cycles after the crossing, outcome %0d", what, offset,
                     first_beat_live - crossing, outcome));
    reg_write(REG_STATUS, 32'd7);
  endtask

  task automatic expiry_sweep(int x_case, int y_case, int lead, int lead_gap, string what);
    int outcome;
    int found;
    int seen [4];

    found = COARSE_TO + 1;
    for (int offset = COARSE_FROM; offset <= COARSE_TO; offset += COARSE_STEP) begin
      expiry_trial(x_case, y_case, lead, lead_gap, offset, what, outcome);
      if (outcome == OUT_STOPPED)
        return;
      if (offset == COARSE_FROM && outcome != OUT_AFTER)
        fail($sformatf("%s: X did not get its own outcome with its first beat %0d cycles ahead of the deadline",
                       what, -COARSE_FROM));
      if (outcome == OUT_BEFORE) begin
        found = offset;
        break;
      end
    end
    if (found > COARSE_TO) begin
      fail($sformatf("%s: no block was discarded with its first beat up to %0d cycles after the deadline", what, COARSE_TO));
      return;
    end

    foreach (seen[i])
      seen[i] = 0;
    for (int offset = found - FINE_BEFORE; offset <= found + FINE_AFTER; offset++) begin
      expiry_trial(x_case, y_case, lead, lead_gap, offset, what, outcome);
      seen[outcome]++;
      if (outcome == OUT_STOPPED)
        return;
    end
    info($sformatf("%s: first discard in steps of %0d at %0d cycles; cycle by cycle from %0d to %0d: %0d own outcome, %0d EXPIRED while arriving, %0d discarded",
                   what, COARSE_STEP, found, found - FINE_BEFORE, found + FINE_AFTER,
                   seen[OUT_AFTER], seen[OUT_DURING], seen[OUT_BEFORE]));
    if (seen[OUT_DURING] == 0 || seen[OUT_BEFORE] == 0)
      fail($sformatf("%s: the cycle-by-cycle pass did not reach both an expiry while arriving and a discard", what));
  endtask

  localparam int LEAD_GAP = 8;          // cycles from the lead's last beat to X's first

  task automatic expiry_cases(output int lead, output int short_case, output int long_case);
    int leads [$];
    load_group("basic");
    load_group("noise");
    collect_leads(leads);
    lead       = leads.size() > 0 ? leads[0] : -1;
    short_case = find_case(128, ST_STOPPED);
    long_case  = find_case(512, ST_STOPPED);
    if (long_case < 0)
      long_case = find_case(512);
    if (lead < 0 || short_case < 0 || long_case < 0) begin
      fail("no N = 512 survivor, N = 128 STOPPED case or N = 512 case");
      lead = -1;
      return;
    end
    start_up();
    load_tables({lead, short_case, long_case});
    reg_write(REG_STATUS, 32'd7);
  endtask

  // the pre-decoder idle: the expiry meets the cycles in which ingest takes the block up
  task automatic test_expiry_at_first_beat();
    int lead;
    int short_case;
    int long_case;
    expiry_cases(lead, short_case, long_case);
    if (lead >= 0)
      expiry_sweep(short_case, short_case, -1, 0, "idle pre-decoder");
  endtask

  // the pre-decoder reading the lead: the expiry meets the wait to write X's first beat
  task automatic test_expiry_during_write();
    int lead;
    int short_case;
    int long_case;
    expiry_cases(lead, short_case, long_case);
    if (lead >= 0)
      expiry_sweep(long_case, short_case, lead, LEAD_GAP, "pre-decoder reading a lead");
  endtask

  // DESCRIPTOR AT THE FIRST BEAT
  // A descriptor with tag a and the first beat of a block of random LLRs with tag a, for which
  // no descriptor was sent, are taken at the same edge. The descriptor does not yet wait at
  // that edge, so the block is discarded, and the descriptor pairs with its own block, which
  // follows.
  task automatic test_descriptor_at_first_beat();
    int         own_case;
    int         serial;
    logic [7:0] tag;

    load_group("basic");
    own_case = find_case(128, ST_DECODED);
    if (own_case < 0) begin
      fail("no N = 128 DECODED case");
      return;
    end
    start_up();
    load_tables({own_case});
    reg_write(REG_STATUS, 32'd7);

    for (int round = 0; round < 4; round++) begin
      wait_cycles(8);
      tag    = free_tag();
      serial = queue_descriptor(own_case, tag, ALLOW_CASE, FAR_UNITS);
      queue_random_beats(tag, 0, 8);
      queue_block(own_case, tag, serial);
      wait_accepted(serial);
      if (first_beat_live != core_live_cycles - (core_cycle - records[serial].accept_cycle))
        fail($sformatf("round %0d: the first beat and the descriptor were not taken at the same edge", round));
      wait_results(20000);
      if (!done_cycle.exists(serial) || done_status[serial] != ST_DECODED)
        fail($sformatf("round %0d: the descriptor taken at the first beat came back %s", round,
                       done_cycle.exists(serial) ? status_name(done_status[serial]) : "without a matching result"));
      expect_status(3'b001, $sformatf("STATUS after round %0d", round));
      reg_write(REG_STATUS, 32'd1);
    end
  endtask


  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 800.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run passed %0.0f us", limit_us));
    finish_run();
  end

  always @(posedge clk_core)
    if (errors >= 40) begin
      $display("INFO  too many errors, stopping");
      finish_run();
    end

  task automatic finish_run();
    info($sformatf("%0d results: %0d DECODED (%0d with the transmitted payload), %0d CRC_FAIL, %0d STOPPED, %0d DROPPED, %0d EXPIRED",
                   results_total, status_counts[ST_DECODED], decoded_transmitted, status_counts[ST_CRC_FAIL],
                   status_counts[ST_STOPPED], status_counts[ST_DROPPED], status_counts[ST_EXPIRED]));
    info($sformatf("%0d descriptors and %0d beats taken, %0d blocks discarded, %0d beats outside a block",
                   descs_taken, beats_taken, discards, stray_beats));
    info($sformatf("%0d register accesses, %0d core and %0d register resets after the first",
                   accesses, core_resets - 1, reg_resets - 1));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // TESTS IN ONE RUN
  // A run names one test, or several joined by '+' (test=discard+orphan_blocks), because a
  // bench may have no more than twelve runs. Each test after the first starts from both
  // resets and an empty bench.
  string run_tests [$];

  function automatic void split_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        run_tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic restart_bench();
    fork
      begin
        @(posedge clk_reg);
        #(reg_period * 0.3);
        rst_reg_n = 1'b0;
      end
      begin
        @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b0;
      end
    join
    wait (core_in_reset == 1'b1 && reg_in_reset == 1'b1);
    cases.delete();
    beat_count = 0;
    desc_queue.delete();
    beat_queue.delete();
    llr_gap_percent   = 0;
    desc_gap_percent  = 0;
    res_ready_percent = 100;
    res_hold_low      = 1'b0;
    timing_on         = 1'b0;
    started           = 1'b0;
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    verbose = $test$plusargs("verbose");
    foreach (tag_busy[i])
      tag_busy[i] = 0;
    foreach (status_counts[i])
      status_counts[i] = 0;
    info($sformatf("clk_core %0.3f ns, clk_reg %0.3f ns", core_period, reg_period));

    load_tables_from_files();
    split_tests(test_name);
    foreach (run_tests[t]) begin
      if (t > 0)
        restart_bench();
      test_name = run_tests[t];
      case (test_name)
        "basic":            test_basic();
        "r1_rate_matching": test_r1_rate_matching();
        "r2_crc_table":     test_r2_crc_table();
        "noise":            test_noise();
        "wide_metric":      test_wide_metric();
        "deadline":         test_deadline();
        "metric_stop":      test_metric_stop();
        "metric_pairs":     test_metric_pairs();
        "metric_clear":     test_metric_clear();
        "metric_off":       test_metric_off();
        "backpressure":     test_backpressure();
        "r5_core_reset":    test_r5_core_reset();
        "r6_reset_ack":     test_r6_reset_ack();
        "r6_reg_crossing":  test_r6_reg_crossing();
        "r8_reset_ports":   test_r8_reset_ports();
        "discard":          test_discard();
        "orphan_blocks":    test_orphan_blocks();
        "bypass_reset":     test_bypass_reset();
        "discard_alone":    test_discard_alone();
        "expiry_backpressure": test_expiry_backpressure();
        "tag_reuse_deep":   test_tag_reuse_deep();
        "frozen_chunk":     test_frozen_chunk();
        "decode_times":     test_decode_times();
        "slot_penalty":     test_slot_penalty();
        "complete_block_not_expired": test_complete_block_not_expired();
        "sixteen_slots":    test_sixteen_slots();
        "pair_at_first_beat": test_pair_at_first_beat();
        "orphan_before_descriptor": test_orphan_before_descriptor();
        "expiry_while_results_wait": test_expiry_while_results_wait();
        "workload":         test_workload();
        "missing_last_long": test_missing_last_long();
        "age_order":        test_age_order();
        "stop_then_decode": test_stop_then_decode();
        "expiry_at_first_beat": test_expiry_at_first_beat();
        "expiry_during_write": test_expiry_during_write();
        "descriptor_at_first_beat": test_descriptor_at_first_beat();
        default:            fail($sformatf("unknown test %s", test_name));
      endcase

      wait_results();
      if (outstanding() > 0)
        fail($sformatf("%0d descriptors never got a result", outstanding()));
    end
    finish_run();
  end

endmodule
