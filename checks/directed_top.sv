`timescale 1ps/1ps

module directed_top;

  localparam int MAX_LINES = 98304;
  localparam int MAX_RECORDS = 16384;
  localparam int SB_CHARS = 2041;
  localparam longint CHAR_PS = 900;
  localparam longint PCLK_PS = 10000;

  localparam logic [15:0] CTRL            = 16'hC000;
  localparam logic [15:0] COMMAND         = 16'hC004;
  localparam logic [15:0] STATUS          = 16'hC008;
  localparam logic [15:0] COMPARE_MASK    = 16'hC00C;
  localparam logic [15:0] TILE            = 16'hC010;
  localparam logic [15:0] TRIG_SELECT     = 16'hC014;
  localparam logic [15:0] MISMATCH_PIXELS = 16'hC018;
  localparam logic [15:0] COMPARED_WORDS  = 16'hC01C;
  localparam logic [15:0] ALIGN_COUNT     = 16'hC024;
  localparam logic [15:0] BRIDGE_STATUS   = 16'hF000;
  localparam logic [15:0] FRAME_MAP       = 16'h8000;
  localparam logic [15:0] COLUMN_TABLE    = 16'hA000;
  localparam logic [15:0] ROW_TABLE       = 16'hB000;
  localparam logic [15:0] EVENT_TOTAL0    = 16'h1010;
  localparam logic [15:0] NO_REGISTER     = 16'hFFFF;

  // trigger events
  localparam int EVENT_ALIGNED     = 5;
  localparam int EVENT_ALIGN_LOST  = 6;
  localparam int EVENT_LOCK_LOST0  = 9;
  localparam int EVENT_MAP_OVERRUN = 15;

  // clocks and ports

  logic clk_char = 1'b0;
  logic pclk = 1'b0;
  logic rst_char_n = 1'b0;
  logic preset_n = 1'b0;

  logic [17:0] phy_char [4];
  logic        phy_valid [4];
  logic        cap_ready = 1'b1;
  logic [15:0] apb_paddr = 16'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;

  wire  [63:0] cap_data;
  wire         cap_valid;
  wire  [7:0]  trig_out;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [20:0] scan_out;

  always #(CHAR_PS / 2) clk_char = ~clk_char;
  always #(PCLK_PS / 2) pclk = ~pclk;

  frx_top dut (
    .clk_char        (clk_char),
    .rst_char_n      (rst_char_n),
    .phy_lane0_char  (phy_char[0]),
    .phy_lane0_valid (phy_valid[0]),
    .phy_lane1_char  (phy_char[1]),
    .phy_lane1_valid (phy_valid[1]),
    .phy_lane2_char  (phy_char[2]),
    .phy_lane2_valid (phy_valid[2]),
    .phy_lane3_char  (phy_char[3]),
    .phy_lane3_valid (phy_valid[3]),
    .cap_data        (cap_data),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .trig_out        (trig_out),
    .pclk            (pclk),
    .preset_n        (preset_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (21'd0),
    .scan_out        (scan_out)
  );

  // results

  localparam int LOCK_PHASE = 1;
  localparam int ALIGN_DRAIN = 2;
  localparam int TILE_WRITE = 3;

  string  test_name;
  int     test = 0;
  string  case_dir;
  string  waiting_for;
  string  first_error;
  int     errors = 0;
  bit     finished = 0;
  longint cycle = 0;
  longint cycle_limit = 0;

  always @(posedge clk_char) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("check_directed %s: %s", test_name, message);
  endfunction

  task automatic finish_test();
    if (!finished) begin
      finished = 1;
      if (errors == 0) $display("check_directed %s: PASS", test_name);
      else if (errors == 1) $display("check_directed %s: FAIL, %s", test_name, first_error);
      else $display("check_directed %s: FAIL, %s (%0d errors)", test_name, first_error, errors);
    end
    $finish(0);
  endtask

  always @(negedge clk_char) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      error($sformatf("timed out after %0d cycles waiting for %s", cycle, waiting_for));
      finish_test();
    end
  end

  // cycle counts at a time, from the clock generator above
  function automatic longint cycle_at(longint time_ps);
    return time_ps < CHAR_PS / 2 ? 0 : (time_ps - CHAR_PS / 2) / CHAR_PS + 1;
  endfunction

  // a point just after a clk_char edge, where the counters and the driver are settled
  task automatic settle();
    @(posedge clk_char);
    #1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_char);
  endtask

  // case files

  string  setting_name [64];
  string  setting_value [64];
  int     setting_count = 0;
  string  count_name [64];
  longint count_value [64];
  int     count_total = 0;

  function automatic int open_case(string name);
    int handle;
    handle = $fopen({case_dir, "/", test_name, "/", name}, "r");
    if (handle == 0) error({"cannot read ", test_name, "/", name});
    return handle;
  endfunction

  // lines "NAME VALUE" of settings.txt or expected_counts.txt
  task automatic load_pairs(string name, bit counts);
    int handle;
    int total;
    string left;
    string right;
    total = 0;
    handle = open_case(name);
    if (handle == 0) return;
    while (total < 64 && $fscanf(handle, "%s %s", left, right) == 2) begin
      if (counts) begin
        count_name[total] = left;
        if ($sscanf(right, "%d", count_value[total]) != 1 || register_of(left) == NO_REGISTER)
          error({"expected_counts.txt has a bad line for ", left});
      end else begin
        setting_name[total] = left;
        setting_value[total] = right;
      end
      total++;
    end
    if (!$feof(handle)) error($sformatf("line %0d of %s does not parse", total + 1, name));
    $fclose(handle);
    if (counts) count_total = total;
    else setting_count = total;
  endtask

  function automatic string setting(string name);
    for (int index = 0; index < setting_count; index++)
      if (setting_name[index] == name) return setting_value[index];
    return "";
  endfunction

  function automatic longint setting_decimal(string name);
    string text;
    longint number;
    text = setting(name);
    if ($sscanf(text, "%d", number) == 1 && !$isunknown(number)) return number;
    error({"settings.txt has no decimal ", name});
    return 0;
  endfunction

  function automatic logic [31:0] setting_hex(string name);
    string text;
    logic [31:0] number;
    text = setting(name);
    if ($sscanf(text, "%h", number) == 1 && !$isunknown(number)) return number;
    error({"settings.txt has no hex ", name});
    return 0;
  endfunction

  task automatic load_settings();
    load_pairs("settings.txt", 0);
    load_pairs("expected_counts.txt", 1);
  endtask

  function automatic logic [15:0] lane_address(int lane, logic [15:0] offset);
    return 16'(lane * 16'h2000) + offset;
  endfunction

  function automatic logic [15:0] register_of(string name);
    string digit;
    int lane;
    int event_bit;
    if (name == "MISMATCH_PIXELS") return MISMATCH_PIXELS;
    if (name == "COMPARED_WORDS") return COMPARED_WORDS;
    if (name == "ALIGN_COUNT") return ALIGN_COUNT;
    if (name.len() == 18 && name.substr(0, 3) == "LANE" && name.substr(5, 16) == "_EVENT_TOTAL") begin
      digit = name.substr(4, 4);
      lane = digit.atoi();
      digit = name.substr(17, 17);
      event_bit = digit.atoi();
      if (lane >= 0 && lane < 4 && event_bit >= 0 && event_bit < 8)
        return lane_address(lane, EVENT_TOTAL0 + 16'(4 * event_bit));
    end
    return NO_REGISTER;
  endfunction

  // lane stimulus

  logic [18:0] lane0_line [MAX_LINES];
  logic [18:0] lane1_line [MAX_LINES];
  logic [18:0] lane2_line [MAX_LINES];
  logic [18:0] lane3_line [MAX_LINES];
  int          line_count = 0;
  int          next_line = 0;
  int          holes_pending = 0;
  bit          driving = 0;
  bit          drive_done = 0;

  task automatic load_lanes();
    logic [75:0] values;
    line_count = setting_decimal("CYCLES");
    if (line_count < 1 || line_count > MAX_LINES) begin
      error($sformatf("case has %0d lines, the bench takes 1 to %0d", line_count, MAX_LINES));
      line_count = 0;
      return;
    end
    $readmemh({case_dir, "/", test_name, "/lane0.hex"}, lane0_line, 0, line_count - 1);
    $readmemh({case_dir, "/", test_name, "/lane1.hex"}, lane1_line, 0, line_count - 1);
    $readmemh({case_dir, "/", test_name, "/lane2.hex"}, lane2_line, 0, line_count - 1);
    $readmemh({case_dir, "/", test_name, "/lane3.hex"}, lane3_line, 0, line_count - 1);
    for (int line = 0; line < line_count; line++) begin
      values = {lane0_line[line], lane1_line[line], lane2_line[line], lane3_line[line]};
      if ($isunknown(values)) begin
        error($sformatf("lane files have no value at line %0d", line));
        return;
      end
    end
  endtask

  // one line a cycle on all four lanes, and a hole holds every lane's character and stalls the files
  always @(negedge clk_char) begin
    if (driving) begin
      if (holes_pending > 0) begin
        holes_pending--;
        for (int lane = 0; lane < 4; lane++) phy_valid[lane] = 1'b0;
      end else if (next_line < line_count) begin
        {phy_valid[0], phy_char[0]} = lane0_line[next_line];
        {phy_valid[1], phy_char[1]} = lane1_line[next_line];
        {phy_valid[2], phy_char[2]} = lane2_line[next_line];
        {phy_valid[3], phy_char[3]} = lane3_line[next_line];
        next_line++;
      end else begin
        for (int lane = 0; lane < 4; lane++) phy_valid[lane] = 1'b0;
        drive_done = 1;
      end
    end
  end

  // cycle in which a line not yet driven will be on phy_char, from a settled point
  function automatic longint line_cycle(int line);
    return cycle + holes_pending + (line - next_line);
  endfunction

  // apb

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit failed);
    int waited;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 400) begin
        error($sformatf("apb access to %h never completed", address));
        finish_test();
      end
    end
    rdata = apb_prdata;
    failed = apb_pslverr !== 1'b0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit failed;
    apb_access(1'b1, address, data, unused, failed);
    if (failed) error($sformatf("apb write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    bit failed;
    apb_access(1'b0, address, 32'd0, data, failed);
    if (failed) error($sformatf("apb read of %h ended with PSLVERR", address));
    if ($isunknown(data)) error($sformatf("apb read of %h returned %h", address, data));
  endtask

  task automatic wait_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    bit failed;
    waiting_for = what;
    do apb_access(1'b0, address, 32'd0, data, failed);
    while (failed || (data & mask) !== value);
  endtask

  longint count_read [64];
  longint count_baseline [64];

  task automatic read_counts();
    logic [31:0] data;
    for (int index = 0; index < count_total; index++) begin
      apb_read(register_of(count_name[index]), data);
      count_read[index] = data;
    end
  endtask

  function automatic longint count_of(string name);
    for (int index = 0; index < count_total; index++)
      if (count_name[index] == name) return count_read[index] - count_baseline[index];
    error({"expected_counts.txt has no ", name});
    return -1;
  endfunction

  task automatic check_counts(string how);
    read_counts();
    for (int index = 0; index < count_total; index++) begin
      if (count_read[index] - count_baseline[index] != count_value[index])
        error($sformatf("%s %s %0d, expected %0d", count_name[index], how, count_read[index] - count_baseline[index],
                        count_value[index]));
    end
  endtask

  // bring-up

  task automatic reset_design();
    for (int lane = 0; lane < 4; lane++) begin
      phy_char[lane] = 18'd0;
      phy_valid[lane] = 1'b0;
    end
    fork
      repeat (64) @(negedge clk_char);
      repeat (4) @(negedge pclk);
    join
    fork
      @(negedge clk_char) rst_char_n = 1'b1;
      @(negedge pclk) preset_n = 1'b1;
    join
    wait_register(BRIDGE_STATUS, 32'd1, 32'd1, "the end of the reset clear sweep");
  endtask

  task automatic start_link();
    settle();
    driving = 1;
  endtask

  task automatic wait_link_end(int drain);
    waiting_for = "the end of the lane files";
    wait (drive_done);
    wait_cycles(drain);
  endtask

  // triggers, one pulse counted per cycle high

  function automatic logic [31:0] trig_field(int bit_index, int event_code);
    return 32'(event_code) << (4 * bit_index);
  endfunction

  function automatic logic [31:0] lock_lost_fields(int first_bit);
    logic [31:0] fields;
    fields = 32'd0;
    for (int lane = 0; lane < 4; lane++) fields |= trig_field(first_bit + lane, EVENT_LOCK_LOST0 + lane);
    return fields;
  endfunction

  int     trig_pulses [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint trig_cycle [8];

  always @(negedge clk_char) begin
    if (rst_char_n) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (trig_out[bit_index] !== 1'b0) begin
          trig_pulses[bit_index]++;
          trig_cycle[bit_index] = cycle;
          if (trig_out[bit_index] !== 1'b1)
            error($sformatf("trig_out[%0d] is %b", bit_index, trig_out[bit_index]));
        end
      end
    end
  end

  // capture

  logic [63:0] expected_record [MAX_RECORDS];
  int          expected_records = 0;
  int          records = 0;
  int          matched = 0;
  bit          match_started = 0;
  bit          match_broken = 0;
  logic [63:0] previous_record;

  task automatic load_records(string name, int count);
    int handle;
    expected_records = 0;
    handle = open_case(name);
    if (handle == 0) return;
    while (expected_records < MAX_RECORDS && $fscanf(handle, "%h", expected_record[expected_records]) == 1)
      expected_records++;
    if (!$feof(handle)) error({name, " has a line that does not parse or is too long for the bench"});
    $fclose(handle);
    if (expected_records != count)
      error($sformatf("%s has %0d records, settings give %0d", name, expected_records, count));
  endtask

  // the checked run starts where its first two words arrive together, so it may follow any number of other words
  function automatic void match_run(logic [63:0] data);
    if (match_broken || matched == expected_records) return;
    if (!match_started) begin
      if (records > 1 && previous_record === expected_record[0] && data === expected_record[1]) begin
        match_started = 1;
        matched = 2;
      end
    end else if (data === expected_record[matched]) begin
      matched++;
    end else begin
      match_broken = 1;
      error($sformatf("aligned word %0d of the checked run is %h, expected %h", matched, data,
                      expected_record[matched]));
    end
  endfunction

  function automatic void match_list(logic [63:0] data);
    if (records > expected_records) begin
      if (records == expected_records + 1)
        error($sformatf("capture record %0d is %h, beyond the %0d expected", records - 1, data, expected_records));
    end else if (data !== expected_record[records - 1]) begin
      matched = -1;
      error($sformatf("capture record %0d is %h, expected %h", records - 1, data, expected_record[records - 1]));
    end else if (matched >= 0) begin
      matched++;
    end
  endfunction

  always @(negedge clk_char) begin
    if (rst_char_n && cap_ready && cap_valid !== 1'b0) begin
      records++;
      if (cap_valid !== 1'b1 || $isunknown(cap_data))
        error($sformatf("capture record %0d is %h with cap_valid %b", records - 1, cap_data, cap_valid));
      else if (test == LOCK_PHASE) match_run(cap_data);
      else if (test == TILE_WRITE) match_list(cap_data);
      previous_record = cap_data;
    end
  end

  // lock_phase

  task automatic run_lock_phase();
    logic [31:0] status;
    load_settings();
    load_lanes();
    load_records("expected_aligned.hex", setting_decimal("ALIGNED_WORDS"));
    if (errors) return;
    cycle_limit = line_count + 40000;

    reset_design();
    apb_write(TRIG_SELECT, lock_lost_fields(0));
    apb_write(CTRL, setting_hex("CTRL"));
    start_link();

    waiting_for = "the checked aligned words";
    wait (matched == expected_records || match_broken || drive_done);
    if (matched != expected_records) begin
      if (!match_broken) wait_cycles(3000);
      if (matched != expected_records)
        error($sformatf("%0d of the %0d checked aligned words arrived intact and in order", matched, expected_records));
      return;
    end

    // totals are read before the trailing holes drop lock
    check_counts("is");
    apb_read(STATUS, status);
    if (status[4:1] !== 4'hF) error($sformatf("STATUS reads %h after the totals, some lane is not locked", status));
    for (int lane = 0; lane < 4; lane++)
      if (trig_pulses[lane])
        error($sformatf("lane %0d lock lost pulsed %0d times on trig_out", lane, trig_pulses[lane]));
  endtask

  // align_drain

  localparam int LOST_BIT = 0;
  localparam int ALIGNED_BIT = 1;
  localparam int LOCK_LOST_BIT = 2;
  localparam longint SECOND_WRITE_PS = 14 * PCLK_PS;
  // The bridge raises its request at the second pclk rising edge after the setup edge, and CTRL changes a
  // fixed number of clk_char cycles after that edge. One lag measured from the alignment-lost trigger
  // therefore places a write at any pclk phase.
  localparam longint REQUEST_PS = 3 * PCLK_PS / 2;
  // the aligner pulses align_clear one cycle after CTRL changes, trig_out shows alignment lost after two
  localparam int LOST_TO_CLEAR = -1;

  int     marker_line [64];
  int     markers = 0;
  longint write_lag = -1;
  logic [31:0] drain_ctrl;

  function automatic void find_markers(int lane);
    logic [18:0] value;
    markers = 0;
    for (int line = 0; line < line_count && markers < 64; line++) begin
      value = lane == 0 ? lane0_line[line] : lane == 1 ? lane1_line[line]
            : lane == 2 ? lane2_line[line] : lane3_line[line];
      if (value[18] && value[17:16] == 2'b10 && (value[15:0] == 16'hF00F || value[15:0] == 16'h0FF0)) begin
        marker_line[markers] = line;
        markers++;
      end
    end
  endfunction

  function automatic longint clear_cycle(longint write_ps);
    return cycle_at(write_ps + REQUEST_PS) + write_lag + LOST_TO_CLEAR;
  endfunction

  function automatic string lanes_lost();
    string which;
    which = "";
    for (int lane = 0; lane < 4; lane++)
      if (trig_pulses[LOCK_LOST_BIT + lane]) which = {which, $sformatf(" %0d", lane)};
    return which;
  endfunction

  task automatic wait_pclk_before(longint write_ps);
    while ($time < write_ps - PCLK_PS) @(negedge pclk);
  endtask

  task automatic toggle_alignment(int attempt, int target, int offset, bit steered, output bit stop);
    longint first_ps;
    longint second_ps;
    longint marker;
    longint clear;
    longint lost_seen;
    int     aligned_before;
    int     holes;
    string  which;
    stop = 0;

    // first write on the earliest pclk edge that leaves the marker early by 0 to 11 cycles, then
    // holes on all lanes delay it to its offset from the clear
    settle();
    first_ps = ($time / PCLK_PS + 2) * PCLK_PS;
    if (steered) begin
      marker = line_cycle(marker_line[target]);
      if (clear_cycle(first_ps + SECOND_WRITE_PS) + offset - marker > 12) begin
        error($sformatf("attempt %0d: super-block %0d's marker is too close to place", attempt, target));
        stop = 1;
        return;
      end
      while (clear_cycle(first_ps + SECOND_WRITE_PS) + offset - marker < 0) first_ps += PCLK_PS;
    end
    second_ps = first_ps + SECOND_WRITE_PS;

    lost_seen = trig_pulses[LOST_BIT];
    aligned_before = trig_pulses[ALIGNED_BIT];
    waiting_for = $sformatf("attempt %0d", attempt);
    wait_pclk_before(first_ps);
    apb_write(CTRL, drain_ctrl & ~32'd1);
    if (trig_pulses[LOST_BIT] != lost_seen + 1) begin
      error($sformatf("attempt %0d: alignment lost pulsed %0d times after align_enable cleared", attempt,
                      trig_pulses[LOST_BIT] - lost_seen));
      stop = 1;
      return;
    end
    write_lag = trig_cycle[LOST_BIT] - cycle_at(first_ps + REQUEST_PS);

    if (steered) begin
      settle();
      holes = clear_cycle(second_ps) + offset - line_cycle(marker_line[target]);
      if (holes < 0 || holes > 12) begin
        error($sformatf("attempt %0d: %0d holes would be needed because the write lag moved", attempt, holes));
        stop = 1;
        return;
      end
      holes_pending += holes;
    end

    wait_pclk_before(second_ps);
    apb_write(CTRL, drain_ctrl);
    clear = clear_cycle(second_ps);

    while (trig_pulses[ALIGNED_BIT] == aligned_before && lanes_lost() == "" && cycle < clear + 3 * SB_CHARS)
      @(negedge clk_char);
    which = lanes_lost();
    if (which != "") begin
      error($sformatf("attempt %0d (marker %0d cycles after the clear): lane%s lost lock", attempt, offset, which));
      stop = 1;
    end else if (trig_pulses[ALIGNED_BIT] == aligned_before) begin
      error($sformatf("attempt %0d (marker %0d cycles after the clear): no realignment within three super-blocks",
                      attempt, offset));
      stop = 1;
    end
  endtask

  task automatic run_align_drain();
    logic [31:0] status;
    int attempts;
    int first_offset;
    int first_target;
    int late;
    bit stop;
    load_settings();
    load_lanes();
    if (errors) return;
    attempts = setting_decimal("ATTEMPTS");
    first_offset = setting_decimal("FIRST_OFFSET");
    first_target = setting_decimal("FIRST_TARGET_SUPERBLOCK");
    late = setting_decimal("LATE_LANE");
    drain_ctrl = setting_hex("CTRL");
    find_markers(late);
    if (markers < first_target + 2 * (attempts - 1))
      error($sformatf("lane %0d has %0d markers, too few for the attempts", late, markers));
    if (errors) return;
    cycle_limit = line_count + 12 * attempts + 20000;

    reset_design();
    apb_write(TRIG_SELECT, trig_field(LOST_BIT, EVENT_ALIGN_LOST) | trig_field(ALIGNED_BIT, EVENT_ALIGNED) |
                           lock_lost_fields(LOCK_LOST_BIT));
    apb_write(CTRL, drain_ctrl);
    start_link();
    waiting_for = "the first alignment";
    wait (trig_pulses[ALIGNED_BIT] > 0);

    // the first attempt clears far from any marker and measures the write lag
    stop = 0;
    for (int attempt = 0; attempt < attempts && !stop; attempt++) begin
      if (attempt == 0) toggle_alignment(0, 0, 0, 0, stop);
      else toggle_alignment(attempt, first_target + 2 * (attempt - 1), first_offset + attempt - 1, 1, stop);
    end

    // totals are read before the trailing holes drop lock
    check_counts("is");
    apb_read(STATUS, status);
    if (!stop && status[4:0] !== 5'h1F)
      error($sformatf("STATUS reads %h after the totals, expected aligned and locked", status));
  endtask

  // tile_write

  // a TILE write started 16 records into a packet lands near its pixel word 48, well inside its 128 words
  localparam int SWITCH_RECORDS = 16;

  logic [127:0] column_table [256];
  logic [127:0] row_table [256];
  logic [63:0]  expected_map [1024];
  logic [63:0]  frame_map [1024];

  function automatic int tile_word(logic [31:0] tile, int x, int y);
    return (y >> tile[4:2]) * tile[15:8] + (x >> (4 + tile[1:0])) / 8;
  endfunction

  function automatic int tile_index(logic [31:0] tile, int x);
    return (x >> (4 + tile[1:0])) % 8;
  endfunction

  task automatic write_table(logic [15:0] base, logic [127:0] entry, int index);
    for (int word = 0; word < 4; word++) apb_write(base + 16'(16 * index + 4 * word), entry[32 * word +: 32]);
  endtask

  function automatic bit present(string name);
    int handle;
    handle = open_case(name);
    if (handle != 0) $fclose(handle);
    return handle != 0;
  endfunction

  task automatic run_tile_write();
    logic [31:0] data;
    logic [31:0] tile;
    logic [31:0] tile_switch;
    logic [31:0] status;
    int packets;
    int packet_words;
    int line_y;
    int word_first;
    int word_switch;
    int total;
    int split [8];
    int model [8];
    int counted;
    int threshold;
    load_settings();
    load_lanes();
    packets = setting_decimal("PACKETS");
    packet_words = setting_decimal("PACKET_WORDS");
    tile = setting_hex("TILE");
    tile_switch = setting_hex("TILE_SWITCH");
    load_records("expected_mismatch.hex", packets * packet_words);
    if (present("column.hex")) $readmemh({case_dir, "/tile_write/column.hex"}, column_table);
    if (present("row.hex")) $readmemh({case_dir, "/tile_write/row.hex"}, row_table);
    if (present("expected_frame_map.hex")) $readmemh({case_dir, "/tile_write/expected_frame_map.hex"}, expected_map);
    if (errors) return;
    cycle_limit = line_count + 400000;

    reset_design();
    waiting_for = "the pattern tables";
    for (int entry = 0; entry < setting_decimal("COLUMN_ENTRIES"); entry++)
      write_table(COLUMN_TABLE, column_table[entry], entry);
    for (int entry = 0; entry < setting_decimal("ROW_ENTRIES"); entry++)
      write_table(ROW_TABLE, row_table[entry], entry);
    apb_write(COMPARE_MASK, setting_hex("COMPARE_MASK"));
    apb_write(TILE, tile);
    apb_write(TRIG_SELECT, trig_field(0, EVENT_MAP_OVERRUN));
    apb_write(COMMAND, 32'd1);
    wait_register(STATUS, 32'h20, 32'h00, "the frame map clear");
    read_counts();
    for (int index = 0; index < count_total; index++) count_baseline[index] = count_read[index];
    apb_write(CTRL, setting_hex("CTRL"));
    start_link();

    // TILE changes while packets 3 to 6 are compared, a few records into each
    for (int packet = 3; packet <= packets; packet++) begin
      threshold = (packet - 1) * packet_words + SWITCH_RECORDS;
      waiting_for = $sformatf("mismatch record %0d", threshold);
      wait (records >= threshold || drive_done);
      if (records < threshold) begin
        error($sformatf("the link ended after %0d mismatch records, before packet %0d", records, packet));
        break;
      end
      apb_write(TILE, packet % 2 ? tile_switch : tile);
    end
    wait_link_end(2000);
    if (records != expected_records || matched != expected_records)
      error($sformatf("%0d mismatch records arrived, %0d of %0d as expected", records, matched > 0 ? matched : 0,
                      expected_records));

    waiting_for = "the frame map reads";
    apb_write(CTRL, setting_hex("CTRL") & ~32'd2);
    check_counts("rose by");
    total = count_of("MISMATCH_PIXELS");
    for (int word = 0; word < 1024; word++) begin
      apb_read(FRAME_MAP + 16'(8 * word), data);
      frame_map[word][31:0] = data;
      apb_read(FRAME_MAP + 16'(8 * word + 4), data);
      frame_map[word][63:32] = data;
    end
    apb_read(STATUS, status);

    // both settings' words hold every count between them, and nothing else is counted
    line_y = expected_record[0][63:48];
    word_first = tile_word(tile, 0, line_y);
    word_switch = tile_word(tile_switch, 0, line_y);
    counted = 0;
    for (int word = 0; word < 1024; word++) begin
      for (int index = 0; index < 8; index++) begin
        if (frame_map[word][8 * index +: 8] == 8'hFF)
          error($sformatf("frame map word %0d tile %0d reached 255", word, index));
        if (word == word_first || word == word_switch) counted += frame_map[word][8 * index +: 8];
      end
      if (word != word_first && word != word_switch && frame_map[word] != 64'd0)
        error($sformatf("frame map word %0d reads %h, expected zero", word, frame_map[word]));
    end
    if (counted != total)
      error($sformatf("frame map words %0d and %0d count %0d pixels, MISMATCH_PIXELS rose by %0d", word_first,
                      word_switch, counted, total));

    // each tile of the second setting covers whole tiles of the first
    for (int index = 0; index < 8; index++) begin
      split[index] = frame_map[word_switch][8 * index +: 8];
      model[index] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      split[tile_index(tile_switch, index << (4 + tile[1:0]))] += frame_map[word_first][8 * index +: 8];
      model[tile_index(tile_switch, index << (4 + tile[1:0]))] += expected_map[word_first][8 * index +: 8];
    end
    for (int index = 0; index < 8; index++)
      if (split[index] != model[index])
        error($sformatf("columns of tile %0d of word %0d count %0d, expected %0d", index, word_switch, split[index],
                        model[index]));
    if (frame_map[word_switch] == 64'd0)
      error($sformatf("frame map word %0d is zero, no TILE change landed while comparing", word_switch));

    if (status[6] !== 1'b0) error($sformatf("STATUS reads %h, the frame map overrun is set", status));
    if (trig_pulses[0]) error($sformatf("frame map overrun pulsed %0d times on trig_out", trig_pulses[0]));
  endtask

  // entry

  initial begin
    waiting_for = "reset";
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (test_name == "lock_phase") test = LOCK_PHASE;
    else if (test_name == "align_drain") test = ALIGN_DRAIN;
    else if (test_name == "tile_write") test = TILE_WRITE;
    if (test == LOCK_PHASE) run_lock_phase();
    else if (test == ALIGN_DRAIN) run_align_drain();
    else if (test == TILE_WRITE) run_tile_write();
    else error({"unknown test ", test_name, ", give +test=lock_phase, align_drain or tile_write"});
    finish_test();
  end

endmodule
