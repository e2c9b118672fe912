`timescale 1ns/1ps
// Self-checking testbench of the cluster merge unit
module cmu_tb;

  import cmu_pkg::*;

  localparam int STREAMS = 2 * CUTS;
  localparam int MAX_LINES = 65536;
  localparam int NEVER = 32'h7fff_ffff;
  localparam real PCLK_HALF = 5.0;
  localparam real RESET_NS = 200.0;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0041;
  localparam int APB_TIMEOUT = 400;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 20;
  localparam int IDLE_POLLS = 100;
  localparam int STOP_IDLE_POLLS = 150;

  // Shifts to fill the longest scan chain after stitching, the top's clk chain
  // of about 10,900 flops
  localparam int SCAN_SHIFTS = 12288;

  // Reset latency at the descriptor ports. The synchronizer passes rst_n falling
  // at once, and the top's and the tile's reset stages follow, so ready is low
  // from the third clk edge on. A release also waits for the synchronizer's two
  // edges and the tile's cfg_run register, so ready rises at the sixth edge at
  // the earliest, or at the fourth in test mode, which skips the synchronizer.
  localparam int RESET_GRACE = 3;
  localparam int READY_EARLIEST = 6;
  localparam int READY_EARLIEST_TEST = 4;
  localparam int READY_AFTER_RESET = 32;

  // An access in core reset must not wait for the core handshake. We allow
  // the one wait state of a bridge with registered outputs.
  localparam int RESET_ACCESS_WAITS = 1;

  // clocks
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // design
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [CUTS-1:0] north_valid = '0;
  logic [CUTS-1:0] north_last = '0;
  logic [CUTS*DESC_BITS-1:0] north_data = '0;
  logic [CUTS-1:0] north_ready;
  logic [CUTS-1:0] south_valid = '0;
  logic [CUTS-1:0] south_last = '0;
  logic [CUTS*DESC_BITS-1:0] south_data = '0;
  logic [CUTS-1:0] south_ready;
  logic result_valid;
  logic [63:0] result_data;
  logic result_ready = 1'b0;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  cmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .north_valid(north_valid),
    .north_last(north_last),
    .north_data(north_data),
    .north_ready(north_ready),
    .south_valid(south_valid),
    .south_last(south_last),
    .south_data(south_data),
    .south_ready(south_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cmu_tb_scoreboard u_scoreboard (
    .clk(clk),
    .core_rst_n(rst_n),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

  // error reporting
  string test_name = "";
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR: %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return error_count + u_scoreboard.error_count;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // descriptor cases, two banks
  string case_folder = "tests/cases";
  logic [71:0] desc_buffer [0:MAX_LINES-1];
  logic [71:0] desc_lines [2][$];
  int stream_lines [2][STREAMS][$];
  int case_windows [2];
  int window_runs [2][int];
  int fault_windows [$];
  logic [CUTS-1:0] fault_cuts [int];

  function automatic int line_window(logic [71:0] line);
    return int'(line[71:56]);
  endfunction

  function automatic int line_stream(logic [71:0] line);
    return 2 * int'(line[55:52]) + int'(line[51]);
  endfunction

  function automatic void load_case(int bank, string name);
    string path = {case_folder, "/", name, ".desc.hex"};
    bit ended = 1'b0;
    int previous_window = 0;

    for (int i = 0; i < MAX_LINES; i++) desc_buffer[i] = '1;
    $readmemh(path, desc_buffer);
    desc_lines[bank].delete();
    for (int s = 0; s < STREAMS; s++) stream_lines[bank][s].delete();
    case_windows[bank] = 0;
    window_runs[bank].delete();

    for (int i = 0; i < MAX_LINES; i++) begin
      logic [71:0] line = desc_buffer[i];
      if (line == '1) begin
        ended = 1'b1;
        break;
      end
      if (line_window(line) < previous_window || line[55] || line[49:48] != 2'b00) begin
        fail($sformatf("%s line %0d: malformed descriptor line %018h", path, i + 2, line));
      end
      previous_window = line_window(line);
      if (!window_runs[bank].exists(line_window(line))) window_runs[bank][line_window(line)] = 0;
      if (line[D_VFIRST_HI:D_VFIRST_LO] <= line[D_VLAST_HI:D_VLAST_LO]) window_runs[bank][line_window(line)]++;
      stream_lines[bank][line_stream(line)].push_back(desc_lines[bank].size());
      desc_lines[bank].push_back(line);
      case_windows[bank] = line_window(line) + 1;
    end
    if (!ended || desc_lines[bank].size() == 0) fail($sformatf("%s: missing, empty or without end line", path));
    $display("case %s: %0d descriptors in %0d windows", name, desc_lines[bank].size(), case_windows[bank]);
  endfunction

  // A root bit 9 change before a side's last closes that side's window early.
  // We find these here so the error checks know the cut and the window.
  function automatic void find_root_faults(int bank);
    fault_windows.delete();
    fault_cuts.delete();
    for (int s = 0; s < STREAMS; s++) begin
      bit open = 1'b0;
      bit window_bit = 1'b0;
      foreach (stream_lines[bank][s][i]) begin
        logic [71:0] line = desc_lines[bank][stream_lines[bank][s][i]];
        bit root_bit = line[D_ROOT_HI];
        int window = line_window(line);
        if (open && root_bit != window_bit) begin
          if (!fault_cuts.exists(window)) begin
            fault_cuts[window] = '0;
            fault_windows.push_back(window);
          end
          fault_cuts[window][s / 2] = 1'b1;
        end
        if (!open || root_bit != window_bit) window_bit = root_bit;
        open = !line[50];
      end
    end
    fault_windows.sort();
  endfunction

  // descriptor streams
  int cycle = 0;
  int stream_bank = 0;
  bit stream_enable = 1'b0;
  int window_limit = NEVER;
  int gap_permille = 0;
  int stream_position [STREAMS];
  int stream_stop [STREAMS];
  int refused_window = NEVER;
  bit stream_fresh [STREAMS];
  bit stream_expected [STREAMS];
  int first_accept_cycle [STREAMS];
  int restart_cycle = 0;
  int accepted_total = 0;
  int highest_window = -1;
  int last_progress_cycle = 0;
  int window_accept_cycle [int];
  logic [CUTS-1:0] north_valid_next;
  logic [CUTS-1:0] north_last_next;
  logic [CUTS*DESC_BITS-1:0] north_data_next;
  logic [CUTS-1:0] south_valid_next;
  logic [CUTS-1:0] south_last_next;
  logic [CUTS*DESC_BITS-1:0] south_data_next;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_position[s] = 0;
      stream_stop[s] = NEVER;
      stream_fresh[s] = 1'b1;
      stream_expected[s] = 1'b0;
      first_accept_cycle[s] = -1;
    end
  end

  function automatic bit stream_pending(int s);
    int position = stream_position[s];
    if (position >= stream_lines[stream_bank][s].size() || position >= stream_stop[s]) return 1'b0;
    return line_window(desc_lines[stream_bank][stream_lines[stream_bank][s][position]]) < window_limit;
  endfunction

  function automatic void note_acceptance(int s);
    logic [71:0] line = desc_lines[stream_bank][stream_lines[stream_bank][s][stream_position[s]]];
    int window = line_window(line);
    bit first = stream_position[s] == 0
             || line_window(desc_lines[stream_bank][stream_lines[stream_bank][s][stream_position[s] - 1]]) != window;
    accepted_total++;
    last_progress_cycle = cycle;
    if (window >= refused_window) begin
      fail($sformatf("%s: descriptor of window %0d taken with RUN = 0", stream_name(s), window));
    end
    if (window > highest_window) highest_window = window;
    if (first_accept_cycle[s] < 0) first_accept_cycle[s] = cycle;
    if (s == 0 && first) window_accept_cycle[window] = cycle;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    north_valid_next = north_valid;
    north_last_next = north_last;
    north_data_next = north_data;
    south_valid_next = south_valid;
    south_last_next = south_last;
    south_data_next = south_data;

    for (int s = 0; s < STREAMS; s++) begin
      automatic int cut = s / 2;
      automatic bit south = s[0];
      automatic bit offered = south ? south_valid[cut] : north_valid[cut];
      automatic bit ready = south ? south_ready[cut] : north_ready[cut];
      automatic bit offer = 1'b0;
      automatic logic [71:0] line = '0;

      if (offered && ready && rst_n) begin
        note_acceptance(s);
        stream_position[s]++;
        stream_fresh[s] = 1'b0;
      end

      // valid holds until the transfer; only a reset may drop it
      if (offered && !ready && stream_enable) begin
        offer = 1'b1;
        line = {21'd0, (south ? south_last[cut] : north_last[cut]), 2'd0,
                (south ? south_data[cut*DESC_BITS +: DESC_BITS] : north_data[cut*DESC_BITS +: DESC_BITS])};
      end else if (stream_enable && stream_pending(s)) begin
        if (stream_fresh[s] || gap_permille == 0 || random_below(1000) >= gap_permille) begin
          offer = 1'b1;
          line = desc_lines[stream_bank][stream_lines[stream_bank][s][stream_position[s]]];
        end
      end

      if (south) begin
        south_valid_next[cut] = offer;
        south_last_next[cut] = offer && line[50];
        south_data_next[cut*DESC_BITS +: DESC_BITS] = offer ? line[47:0] : '0;
      end else begin
        north_valid_next[cut] = offer;
        north_last_next[cut] = offer && line[50];
        north_data_next[cut*DESC_BITS +: DESC_BITS] = offer ? line[47:0] : '0;
      end
    end

    north_valid <= north_valid_next;
    north_last <= north_last_next;
    north_data <= north_data_next;
    south_valid <= south_valid_next;
    south_last <= south_last_next;
    south_data <= south_data_next;
  end

  function automatic bit streams_finished();
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_pending(s)) return 1'b0;
    end
    return north_valid == '0 && south_valid == '0;
  endfunction

  // Streams move only while nothing is offered, so no descriptor is taken twice.
  function automatic void restart_streams(int bank, int window);
    if (north_valid != '0 || south_valid != '0) fail("bench: streams restarted while offering");
    stream_bank = bank;
    for (int s = 0; s < STREAMS; s++) begin
      stream_position[s] = 0;
      while (stream_position[s] < stream_lines[bank][s].size()
             && line_window(desc_lines[bank][stream_lines[bank][s][stream_position[s]]]) < window) begin
        stream_position[s]++;
      end
      stream_fresh[s] = 1'b1;
      first_accept_cycle[s] = -1;
      stream_expected[s] = stream_pending(s);
    end
    highest_window = window - 1;
    restart_cycle = cycle;
  endfunction

  // result stream
  int ready_permille = 1000;
  bit result_stall = 1'b0;

  always @(posedge clk) begin
    if (result_stall) result_ready <= 1'b0;
    else if (ready_permille >= 1000) result_ready <= 1'b1;
    else result_ready <= random_below(1000) < ready_permille;
    if (result_valid && result_ready) last_progress_cycle = cycle;
  end

  // port rules during a core reset and right after it
  int reset_age = 0;
  int release_age = NEVER;
  int ready_earliest = READY_EARLIEST;
  bit reset_checks = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (reset_age != 0) begin
        release_age = 0;
        ready_earliest = scan_mode ? READY_EARLIEST_TEST : READY_EARLIEST;
      end
      reset_age = 0;
      if (release_age < NEVER) release_age++;
      if (release_age <= ready_earliest && (north_ready != '0 || south_ready != '0)) begin
        fail($sformatf("descriptor ready high %0d clk edges after rst_n rose (north %02h, south %02h)",
                       release_age - 1, north_ready, south_ready));
      end
    end else begin
      reset_age++;
      if (reset_checks && reset_age > RESET_GRACE) begin
        if (north_ready != '0 || south_ready != '0) begin
          fail($sformatf("descriptor ready high in core reset (north %02h, south %02h)", north_ready, south_ready));
        end
        if (result_valid) fail("result_valid high in core reset");
      end
    end
  end

  // APB master
  int apb_request_id = 0;
  int apb_served_id = 0;
  bit request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic [31:0] reply_rdata = '0;
  bit reply_slverr = 1'b0;
  bit reply_aborted = 1'b0;
  int reply_waits = 0;
  int reply_start = 0;
  realtime completion_time [int];
  int apb_phase = 0;
  int apb_waits = 0;
  int pclk_count = 0;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      if (apb_phase != 0) begin
        reply_aborted = 1'b1;
        reply_slverr = 1'b0;
        reply_rdata = '0;
        apb_served_id <= apb_request_id;
      end
      apb_phase = 0;
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
    end else begin
      pclk_count++;
      case (apb_phase)
        0: begin
          if (apb_served_id != apb_request_id) begin
            apb_sel <= 1'b1;
            apb_enable <= 1'b0;
            apb_write <= request_write;
            apb_addr <= request_addr;
            apb_wdata <= request_write ? request_wdata : 32'h0;
            reply_start = pclk_count;
            apb_phase = 1;
          end
        end
        1: begin
          apb_enable <= 1'b1;
          apb_waits = 0;
          apb_phase = 2;
        end
        default: begin
          if (apb_ready) begin
            reply_rdata = apb_rdata;
            reply_slverr = apb_slverr;
            reply_aborted = 1'b0;
            reply_waits = apb_waits;
            completion_time[apb_request_id] = $realtime;
            apb_sel <= 1'b0;
            apb_enable <= 1'b0;
            apb_phase = 0;
            apb_served_id <= apb_request_id;
            last_progress_cycle = cycle;
          end else if (apb_waits >= APB_TIMEOUT) begin
            fail($sformatf("APB access to %03h did not complete in %0d pclk cycles", apb_addr, APB_TIMEOUT));
            reply_aborted = 1'b1;
            apb_sel <= 1'b0;
            apb_enable <= 1'b0;
            apb_phase = 0;
            apb_served_id <= apb_request_id;
          end else begin
            apb_waits++;
          end
        end
      endcase
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    wait (apb_served_id == apb_request_id);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    apb_request_id++;
    wait (apb_served_id == apb_request_id);
    rdata = reply_rdata;
    slverr = reply_slverr;
    if (reply_slverr && reply_rdata != '0) fail($sformatf("APB %03h: rdata %08h with slverr", addr, reply_rdata));
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    apb_access(1'b0, addr, '0, rdata, slverr);
    if (slverr || reply_aborted) fail($sformatf("APB read of %03h: slverr", addr));
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr || reply_aborted) fail($sformatf("APB write of %08h to %03h: slverr", wdata, addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string label);
    logic [31:0] rdata;
    register_read(addr, rdata);
    if ((rdata & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", label, rdata, expected, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input string label);
    logic [31:0] rdata;
    bit slverr;
    apb_access(write, addr, wdata, rdata, slverr);
    if (!slverr) fail($sformatf("%s: %s of %03h completed without slverr", label, write ? "write" : "read", addr));
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_streams(input int limit_cycles);
    int start = cycle;
    while (!streams_finished() && cycle - start < limit_cycles) @(posedge clk);
    if (!streams_finished()) fail($sformatf("descriptor streams did not finish within %0d cycles", limit_cycles));
  endtask

  task automatic wait_results(input int limit_cycles, input int end_window = -1);
    int start = cycle;
    if (end_window < 0) end_window = window_limit;
    while (!u_scoreboard.done(end_window) && cycle - start < limit_cycles) @(posedge clk);
    if (!u_scoreboard.done(end_window)) fail($sformatf("result stream incomplete after %0d cycles", limit_cycles));
  endtask

  task automatic wait_checked_window(input int limit_cycles);
    int start = cycle;
    int checked = u_scoreboard.windows_checked;
    while (u_scoreboard.windows_checked == checked && !u_scoreboard.done() && cycle - start < limit_cycles) @(posedge clk);
    if (u_scoreboard.windows_checked == checked && !u_scoreboard.done()) begin
      fail($sformatf("no window checked within %0d cycles", limit_cycles));
    end
  endtask

  // counters
  logic [31:0] ctrl_value = CTRL_RESET;
  int resume_window = 0;

  task automatic read_counters(output logic [31:0] windows, output logic [31:0] results, output logic [31:0] odd_sets);
    register_write(A_SNAPSHOT, 32'h1);
    register_read(A_WINDOWS, windows);
    register_read(A_RESULTS, results);
    register_read(A_ODD_SETS, odd_sets);
  endtask

  // A negative count is not checked, except results, which then follows the
  // words received so far.
  task automatic expect_counters(input int windows, input int results, input int odd_sets, input string label);
    logic [31:0] windows_read;
    logic [31:0] results_read;
    logic [31:0] odd_read;
    int polls = 0;
    bit results_live = results < 0;
    do begin
      read_counters(windows_read, results_read, odd_read);
      if (results_live) results = u_scoreboard.received_words;
      polls++;
    end while ((windows_read != windows || results_read != results || (odd_sets >= 0 && odd_read != odd_sets)) && polls < 20);
    if (windows_read != windows || results_read != results || (odd_sets >= 0 && odd_read != odd_sets)) begin
      fail($sformatf("%s: WINDOWS %0d RESULTS %0d ODD_SETS %0d, expected %0d %0d %0d",
                     label, windows_read, results_read, odd_read, windows, results, odd_sets));
    end
  endtask

  task automatic wait_idle(input string label, input int poll_limit = IDLE_POLLS);
    logic [31:0] status;
    int polls = 0;
    do begin
      register_read(A_STATUS, status);
      polls++;
    end while (!status[0] && polls < poll_limit);
    if (!status[0]) begin
      fail($sformatf("%s: STATUS.IDLE still 0 after %0d reads", label, polls));
      return;
    end
    for (int k = 0; k < CUTS; k++) apb_expect(A_TILE_STATUS + 12'(4 * k), 32'h8, 32'h8, $sformatf("%s: TILE_STATUS%0d.IDLE", label, k));
  endtask

  // Checks every run ends with: all traffic drained, the unit idle with RUN = 0,
  // and the counters since the last core reset.
  task automatic finish_traffic(input bit check_odd);
    int end_window = case_windows[stream_bank] < window_limit ? case_windows[stream_bank] : window_limit;
    int last_window = end_window - 1;
    wait_streams(400000);
    wait_results(100000);
    wait_cycles(500);
    ctrl_value = ctrl_value & ~32'h1;
    register_write(A_CTRL, ctrl_value);
    wait_idle("end of run");
    expect_counters(end_window - resume_window, -1,
                    check_odd ? u_scoreboard.odd_between(resume_window, last_window) : -1, "end of run counters");
    if (u_scoreboard.received_words != u_scoreboard.words_between(resume_window, last_window)) begin
      fail($sformatf("%0d result words received, %0d expected", u_scoreboard.received_words,
                     u_scoreboard.words_between(resume_window, last_window)));
    end
  endtask

  task automatic start_case(input string name, input int gap, input int ready);
    load_case(0, name);
    u_scoreboard.load(name);
    window_accept_cycle.delete();
    gap_permille = gap;
    ready_permille = ready;
    restart_streams(0, 0);
    resume_window = 0;
    stream_enable = 1'b1;
  endtask

  // Cycles a window, rounded up, from the first descriptor of each window at cut 0 north and from
  // the last word of each window at the result port; the larger counts. Intake alone can run
  // ahead of the result port by a steady lag.
  function automatic int window_cycles(int from_window);
    int last_window = case_windows[0] - 1;
    int windows = last_window - from_window;
    int accepted;
    int results;
    if (!window_accept_cycle.exists(from_window) || !window_accept_cycle.exists(last_window) || windows <= 0 ||
        !u_scoreboard.window_close_cycle.exists(from_window) || !u_scoreboard.window_close_cycle.exists(last_window)) begin
      fail("window timing not recorded");
      return 0;
    end
    accepted = (window_accept_cycle[last_window] - window_accept_cycle[from_window] + windows - 1) / windows;
    results = (u_scoreboard.window_close_cycle[last_window] - u_scoreboard.window_close_cycle[from_window]
               + windows - 1) / windows;
    $display("window timing from window %0d: %0d cycles a window at intake, %0d at the result port",
             from_window, accepted, results);
    return accepted > results ? accepted : results;
  endfunction

  function automatic int fewest_runs(int from_window);
    int fewest = NEVER;
    for (int w = from_window; w < case_windows[0]; w++) begin
      if (window_runs[0].exists(w) && window_runs[0][w] < fewest) fewest = window_runs[0][w];
    end
    return fewest;
  endfunction

  // resets
  task automatic release_at(input realtime fall_time);
    realtime remaining = RESET_NS - ($realtime - fall_time);
    if (remaining > 0) #(remaining);
  endtask

  // Core reset at minimum length with the port checks of the interface, then
  // the recovery: first-cycle APB and descriptor, CTRL reset value, counters.
  task automatic core_reset(input bit with_apb_reset, input int first_access_cycle, input bit test_mode = 1'b0);
    realtime fall_time;
    logic [31:0] rdata;
    bit slverr;
    int release_count;
    int start_cycle;

    // near the end of the case we start it again, which a core reset allows
    resume_window = highest_window + 1;
    if (resume_window + 3 >= case_windows[stream_bank] || resume_window + 3 >= window_limit) resume_window = random_below(4);
    fall_time = $realtime;
    if (test_mode) scan_mode = 1'b1;
    rst_n = 1'b0;
    if (with_apb_reset) presetn = 1'b0;
    stream_enable = 1'b0;
    u_scoreboard.restart(resume_window);
    $display("core reset%s%s at %0.1f ns, restart at window %0d", with_apb_reset ? " with APB reset" : "",
             test_mode ? " in test mode" : "", $realtime, resume_window);

    // APB in reset: completes at once with slverr
    if (!with_apb_reset) begin
      wait (apb_served_id == apb_request_id);
      wait_pclk(5);
      apb_access(1'b0, A_CTRL, '0, rdata, slverr);
      if (!slverr || reply_waits > RESET_ACCESS_WAITS) fail($sformatf("APB read in core reset: slverr %0d after %0d waits", slverr, reply_waits));
      apb_access(1'b1, A_CTRL, 32'h20, rdata, slverr);
      if (!slverr || reply_waits > RESET_ACCESS_WAITS) fail($sformatf("APB write in core reset: slverr %0d after %0d waits", slverr, reply_waits));
      apb_access(1'b0, A_ID, '0, rdata, slverr);
      if (!slverr || reply_waits > RESET_ACCESS_WAITS) fail($sformatf("APB read of ID in core reset: slverr %0d after %0d waits", slverr, reply_waits));
    end

    wait_cycles(2);
    restart_streams(stream_bank, resume_window);
    release_at(fall_time);
    rst_n = 1'b1;
    presetn = 1'b1;
    stream_enable = 1'b1;
    release_count = pclk_count;
    restart_cycle = cycle;
    ctrl_value = CTRL_RESET;

    // Test mode takes both resets straight from the pins. We leave it only once
    // both synchronizers hold 1 again, because leaving earlier resets the unit again.
    if (test_mode) begin
      fork
        begin
          wait_pclk(3);
          scan_mode = 1'b0;
        end
      join_none
    end

    // first accesses after the release
    wait (pclk_count >= release_count + first_access_cycle);
    apb_access(1'b0, A_CTRL, '0, rdata, slverr);
    start_cycle = reply_start - release_count - 1;
    if (reply_aborted) fail("APB access after reset abandoned");
    else if (slverr && start_cycle > 2) fail($sformatf("APB access starting in pclk cycle %0d after reset: slverr", start_cycle));
    else if (!slverr && rdata != CTRL_RESET) fail($sformatf("CTRL after reset: %08h", rdata));
    wait (pclk_count >= release_count + 3);
    apb_access(1'b0, A_CTRL, '0, rdata, slverr);
    start_cycle = reply_start - release_count - 1;
    if (slverr && start_cycle >= 3) fail($sformatf("APB access starting in pclk cycle %0d after reset: slverr", start_cycle));
    if (!slverr && rdata != CTRL_RESET) fail($sformatf("CTRL after reset: %08h", rdata));
    apb_expect(A_ERROR, 32'hffff_ffff, 32'h0, "ERROR after reset");
    apb_expect(A_WINDOWS, 32'hffff_ffff, 32'h0, "WINDOWS after reset");
    apb_expect(A_RESULTS, 32'hffff_ffff, 32'h0, "RESULTS after reset");

    // every stream offered in the first clk cycle is taken in a few cycles
    wait (cycle >= restart_cycle + READY_AFTER_RESET + 4);
    for (int s = 0; s < STREAMS; s++) begin
      if (!stream_expected[s]) continue;
      if (first_accept_cycle[s] < 0 || first_accept_cycle[s] - restart_cycle > READY_AFTER_RESET) begin
        fail($sformatf("cut %0d %s: first descriptor after reset not taken within %0d cycles",
                       s / 2, s[0] ? "south" : "north", READY_AFTER_RESET));
      end
    end
  endtask

  // A plain reset between cases, with streams and APB idle
  task automatic reset_between(input bit with_apb_reset);
    realtime fall_time = $realtime;
    stream_enable = 1'b0;
    rst_n = 1'b0;
    if (with_apb_reset) presetn = 1'b0;
    release_at(fall_time);
    rst_n = 1'b1;
    presetn = 1'b1;
    ctrl_value = CTRL_RESET;
    for (int s = 0; s < STREAMS; s++) stream_stop[s] = NEVER;
    refused_window = NEVER;
    window_limit = NEVER;
    wait_pclk(6);
  endtask

  task automatic apb_reset_pulse(input string label);
    realtime fall_time = $realtime;
    presetn = 1'b0;
    $display("APB reset %s at %0.1f ns", label, $realtime);
    release_at(fall_time);
    presetn = 1'b1;
  endtask

  // tests
  task automatic test_traffic(input string name, input int gap, input int ready);
    start_case(name, gap, ready);
    finish_traffic(1'b1);
  endtask

  // The network case numbers its windows from epoch 0 again, so a core reset
  // comes between the two cases.
  task automatic test_directed();
    test_traffic("directed", 0, 1000);
    reset_between(1'b0);
    test_traffic("network", 0, 1000);
  endtask

  task automatic test_power_virus();
    start_case("power_virus", 0, 1000);
    finish_traffic(1'b1);
    $display("FIGURE window_cycles %0d", window_cycles(10));
    $display("FIGURE sites %0d", SITES);
  endtask

  // Windows back to back at full rate, measured from window 10 on
  task automatic sustained_run(input string name);
    int measured;
    int bound = (256 * SITES + 23) / 24;
    start_case(name, 0, 1000);
    finish_traffic(1'b1);
    measured = window_cycles(10);
    $display("FIGURE %s_window_cycles %0d", name, measured);
    $display("FIGURE %s_window_runs %0d", name, fewest_runs(10));
    if (measured > bound) fail($sformatf("%s: %0d cycles per window, more than %0d", name, measured, bound));
  endtask

  // Each case starts again at window 0, so a core reset comes between. The spanning windows have
  // 40% of their runs join an earlier cluster, the dense ones 60%.
  task automatic test_throughput();
    sustained_run("throughput");
    reset_between(1'b0);
    sustained_run("spanning");
    reset_between(1'b0);
    sustained_run("dense");
  endtask

  task automatic test_root_error();
    start_case("root_error", 0, 1000);
    find_root_faults(0);
    if (fault_windows.size() == 0) fail("root_error case holds no root fault");
    foreach (fault_windows[i]) begin
      int window = fault_windows[i];
      logic [31:0] error_bits;
      int polls = 0;

      // up to the faulty descriptor: no error
      window_limit = window;
      wait_streams(20000);
      wait_cycles(200);
      apb_expect(A_ERROR, 32'hffff_ffff, 32'h0, $sformatf("ERROR before the fault in window %0d", window));
      apb_expect(A_STATUS, 32'h8, 32'h0, "STATUS.ERROR before the fault");

      // the faulty descriptor sets its cut's bit
      window_limit = window + 1;
      do begin
        register_read(A_ERROR, error_bits);
        polls++;
      end while (error_bits == 0 && polls < 40);
      wait_cycles(100);
      apb_expect(A_ERROR, 32'hffff_ffff, 32'(fault_cuts[window]), $sformatf("ERROR.ROOT after the fault in window %0d", window));
      apb_expect(A_STATUS, 32'h8, 32'h8, "STATUS.ERROR after the fault");

      // RW1C
      register_write(A_ERROR, 32'h0);
      apb_expect(A_ERROR, 32'hffff_ffff, 32'(fault_cuts[window]), "ERROR after writing 0");
      register_write(A_ERROR, 32'(~fault_cuts[window]));
      apb_expect(A_ERROR, 32'hffff_ffff, 32'(fault_cuts[window]), "ERROR after writing 1 to clear bits");
      for (int k = 0; k < CUTS; k++) begin
        if (fault_cuts[window][k]) begin
          register_write(A_ERROR, 32'h1 << k);
          register_read(A_ERROR, error_bits);
          if (error_bits[k]) fail($sformatf("ERROR.ROOT[%0d] not cleared by writing 1", k));
        end
      end
      apb_expect(A_ERROR, 32'hffff_ffff, 32'h0, "ERROR after clearing");
      apb_expect(A_STATUS, 32'h8, 32'h0, "STATUS.ERROR after clearing");
    end
    window_limit = NEVER;
    finish_traffic(1'b1);
  endtask

  task automatic test_reset_core();
    start_case("random1", 150, 800);
    reset_checks = 1'b1;
    for (int i = 0; i < 5; i++) begin
      wait_cycles(400 + random_below(800));
      #(clk_period * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
      core_reset(1'b0, i % 3, i == 4);
      wait_checked_window(20000);
    end
    finish_traffic(1'b1);
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit slverr;
    window_limit = 24;
    start_case("random1", 300, 700);
    ctrl_value = 32'h71;
    register_write(A_CTRL, ctrl_value);

    // idle APB, mid-traffic
    wait_cycles(1500);
    apb_reset_pulse("with APB idle");
    apb_expect(A_ID, 32'hffff_ffff, ID_VALUE, "ID in the first cycle after APB reset");
    apb_expect(A_CTRL, 32'hffff_ffff, ctrl_value, "CTRL after APB reset");

    // in the middle of a read and of a write, abandoned by the master
    for (int k = 0; k < 6; k++) begin
      automatic bit write = k % 2 == 1;
      automatic int cut_cycle = k / 2 + 1;
      fork
        apb_access(write, write ? A_CTRL : A_STATUS, 32'h61, rdata, slverr);
      join_none
      wait (apb_sel);
      wait_pclk(cut_cycle);
      #1.3;
      apb_reset_pulse($sformatf("in pclk cycle %0d of a %s", cut_cycle, write ? "write" : "read"));
      wait (apb_served_id == apb_request_id);
      if (!reply_aborted && slverr) fail("APB access cut by APB reset ended with slverr");
      apb_expect(A_ID, 32'hffff_ffff, ID_VALUE, "ID in the first cycle after APB reset");
      register_read(A_CTRL, rdata);
      if (rdata != ctrl_value && !(write && rdata == 32'h61)) fail($sformatf("CTRL after APB reset: %08h", rdata));
      register_write(A_CTRL, ctrl_value);
      wait_cycles(200 + random_below(500));
    end
    finish_traffic(1'b1);
  endtask

  // rst_n in pclk cycle k of an access that started at the first edge
  task automatic reset_in_access(input bit write, input int k);
    logic [31:0] rdata;
    bit slverr;
    int access_id;
    fork
      apb_access(write, A_CTRL, 32'h20, rdata, slverr);
    join_none
    wait (apb_sel);
    access_id = apb_request_id;
    wait_pclk(k);
    #1.3;
    core_reset(1'b0, 0);
    if (!slverr && !write && rdata != CTRL_RESET) begin
      fail($sformatf("CTRL read cut by reset in its pclk cycle %0d ended at %0.1f ns without slverr, rdata %08h",
                     k, completion_time.exists(access_id) ? completion_time[access_id] : 0.0, rdata));
    end
    wait_checked_window(20000);
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    int access_cycles;
    start_case("random2", 150, 800);
    reset_checks = 1'b1;

    // both resets from random traffic states
    for (int i = 0; i < 3; i++) begin
      wait_cycles(500 + random_below(1200));
      #(clk_period * real'(random_below(100)) / 100.0);
      core_reset(1'b1, i, i == 2);
      wait_checked_window(20000);
    end

    // length of an undisturbed access
    register_read(A_CTRL, rdata);
    access_cycles = reply_waits + 2;
    $display("CTRL read takes %0d pclk cycles", access_cycles);

    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k <= access_cycles; k++) begin
        reset_in_access(write[0], k);
      end
    end
    finish_traffic(1'b1);
  endtask

  task automatic test_backpressure();
    int stall_lengths [3] = '{6000, 450, 900};
    start_case("throughput", 0, 1000);
    foreach (stall_lengths[i]) begin
      int accepted;
      wait_cycles(1500);
      result_stall = 1'b1;
      if (stall_lengths[i] > 1000) begin
        wait_cycles(stall_lengths[i] - 1000);
        accepted = accepted_total;
        wait_cycles(1000);
        if (streams_finished()) fail("throughput case ended during a result stall");
        if (accepted_total != accepted) begin
          fail($sformatf("%0d descriptors taken in the last 1000 cycles of a %0d cycle result stall",
                         accepted_total - accepted, stall_lengths[i]));
        end
      end else begin
        wait_cycles(stall_lengths[i]);
      end
      result_stall = 1'b0;
    end
    finish_traffic(1'b1);
  endtask

  function automatic string stream_name(int s);
    return $sformatf("cut %0d %s", s / 2, s[0] ? "south" : "north");
  endfunction

  function automatic int window_start(int s, int window);
    int position = 0;
    while (position < stream_lines[stream_bank][s].size()
           && line_window(desc_lines[stream_bank][stream_lines[stream_bank][s][position]]) < window) position++;
    return position;
  endfunction

  task automatic wait_position(input int s, input int position, input int limit_cycles, output bit reached);
    int start = cycle;
    while (stream_position[s] < position && cycle - start < limit_cycles) @(posedge clk);
    reached = stream_position[s] >= position;
  endtask

  task automatic run_bist_after_stop(input string label);
    logic [31:0] rdata;
    bit slverr;
    int polls = 0;
    apb_access(1'b1, A_BIST_CTRL, 32'h1, rdata, slverr);
    if (slverr) begin
      fail($sformatf("%s: BIST start refused", label));
      return;
    end
    do begin
      wait_cycles(300);
      register_read(A_BIST_STATUS, rdata);
      polls++;
    end while (rdata[8] && polls < 100);
    if (rdata != 32'h200) fail($sformatf("%s: BIST_STATUS at the end: %08h, expected 00000200", label, rdata));
  endtask

  // BIST sequence of the integration notes with cut 3 north inside window 0:
  // RUN = 0 must still let its window finish, and IDLE rise.
  task automatic stop_in_window();
    int held = 2 * 3;
    int taken_cycle;
    bit reached;
    window_limit = 1;
    stream_stop[held] = 1;
    start_case("stop", 0, 1000);
    wait (first_accept_cycle[held] >= 0);
    taken_cycle = first_accept_cycle[held];
    wait (cycle >= taken_cycle + 50);
    ctrl_value = 32'h40;
    register_write(A_CTRL, ctrl_value);
    stream_stop[held] = NEVER;

    wait_idle("RUN = 0 inside a window", STOP_IDLE_POLLS);
    wait_position(held, window_start(held, 1), 100, reached);
    if (!reached) begin
      fail($sformatf("%s: %0d of %0d descriptors of window 0 taken, ready %0d", stream_name(held),
                     stream_position[held], window_start(held, 1), north_ready[3]));
    end
    wait_results(2000);
    run_bist_after_stop("RUN = 0 inside a window");
  endtask

  // Cut 5 south has not begun window 1 when RUN = 0 is written, every other
  // side has sent it whole. Cut 5 south must still take window 1, and no side
  // may take a descriptor of window 2 until RUN = 1.
  task automatic stop_before_window();
    int late = 2 * 5 + 1;
    int accepted;
    bit reached;
    int end_of_window [STREAMS];
    int start;
    window_limit = 2;
    restart_streams(0, 1);
    u_scoreboard.restart(1);
    resume_window = 1;
    stream_stop[late] = stream_position[late];
    for (int s = 0; s < STREAMS; s++) end_of_window[s] = window_start(s, 2);
    stream_enable = 1'b1;
    start = cycle;
    while (!streams_finished() && cycle - start < 2000) @(posedge clk);
    if (!streams_finished()) fail("window 1 not taken at the sides that offered it");

    ctrl_value = 32'h40;
    register_write(A_CTRL, ctrl_value);
    refused_window = 2;
    window_limit = 3;
    stream_stop[late] = NEVER;
    wait_position(late, end_of_window[late], 1000, reached);
    if (!reached) begin
      fail($sformatf("%s: %0d of %0d descriptors of window 1 taken after RUN = 0, ready %0d", stream_name(late),
                     stream_position[late] - window_start(late, 1), end_of_window[late] - window_start(late, 1),
                     south_ready[5]));
      return;
    end
    wait_idle("RUN = 0 before a side began its window", STOP_IDLE_POLLS);
    wait_results(2000, 2);

    // window 2 offered at every side and refused
    wait_cycles(20);
    if (north_valid != '1 || south_valid != '1) fail("bench: window 2 not offered at every side");
    accepted = accepted_total;
    wait_cycles(400);
    if (accepted_total != accepted) fail($sformatf("%0d descriptors taken with RUN = 0", accepted_total - accepted));
    apb_expect(A_STATUS, 32'h1, 32'h1, "STATUS.IDLE with window 2 offered and RUN = 0");

    // the unit may take descriptors before the write completes
    refused_window = NEVER;
    ctrl_value = CTRL_RESET;
    register_write(A_CTRL, ctrl_value);
    finish_traffic(1'b1);
  endtask

  task automatic test_bist();
    logic [31:0] rdata;
    int accepted;
    int polls = 0;

    // stopping inside a window and at its edge, each from both resets
    stop_in_window();
    reset_between(1'b1);
    stop_before_window();
    reset_between(1'b1);

    start_case("directed", 0, 1000);

    // refused during traffic
    window_limit = 6;
    wait_cycles(150);
    apb_expect_error(1'b1, A_BIST_CTRL, 32'h1, "BIST start during traffic");
    apb_expect(A_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS after a refused start");
    apb_expect(A_STATUS, 32'h6, 32'h0, "STATUS after a refused start");

    // run from idle
    wait_streams(20000);
    ctrl_value = CTRL_RESET & ~32'h1;
    register_write(A_CTRL, ctrl_value);
    wait_idle("before BIST");
    register_write(A_BIST_CTRL, 32'h1);
    apb_expect(A_BIST_STATUS, 32'h300, 32'h100, "BIST_STATUS after start");
    apb_expect(A_STATUS, 32'h6, 32'h2, "STATUS.BIST_BUSY after start");
    apb_expect_error(1'b1, A_BIST_CTRL, 32'h1, "BIST start while running");

    // intake stays stopped while BIST runs, whatever RUN holds
    ctrl_value = CTRL_RESET;
    register_write(A_CTRL, ctrl_value);
    window_limit = NEVER;
    accepted = accepted_total;
    wait_cycles(1500);
    if (accepted_total != accepted) fail("descriptors taken while BIST runs");
    do begin
      register_read(A_BIST_STATUS, rdata);
      polls++;
    end while (rdata[8] && polls < 100);
    if (rdata != 32'h200) fail($sformatf("BIST_STATUS at the end: %08h, expected 00000200", rdata));
    apb_expect(A_STATUS, 32'h6, 32'h4, "STATUS.BIST_DONE at the end");

    // traffic after BIST is checked against the model
    finish_traffic(1'b1);
    apb_expect(A_BIST_STATUS, 32'hffff_ffff, 32'h200, "BIST_STATUS kept until the next start");

    // a second start clears DONE
    register_write(A_BIST_CTRL, 32'h1);
    apb_expect(A_BIST_STATUS, 32'hffff_ffff, 32'h100, "BIST_STATUS after a second start");
    polls = 0;
    do begin
      wait_cycles(300);
      register_read(A_BIST_STATUS, rdata);
      polls++;
    end while (rdata[8] && polls < 100);
    if (rdata != 32'h200) fail($sformatf("BIST_STATUS after the second run: %08h", rdata));

    test_scan_chains();
  endtask

  // scan chains
  task automatic wait_scan_out(input logic [CHAINS-1:0] expected, input int start_cycle);
    logic [CHAINS-1:0] wrong;
    string chains = "";
    while (scan_out != expected && cycle - start_cycle < SCAN_SHIFTS) begin
      @(posedge clk);
      #(clk_period / 8.0);
    end
    wrong = scan_out ^ expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain]) chains = $sformatf("%s %0d", chains, chain);
    end
    if (wrong != '0) begin
      fail($sformatf("scan_out %03h after %0d shifts, expected %03h, chains not turned:%s",
                     scan_out, cycle - start_cycle, expected, chains));
    end
    last_progress_cycle = cycle;
  endtask

  // Shift mode with the core held in reset, so that the RTL, whose chains are
  // only their lockup latches, keeps its registers still while every gate is open.
  task automatic test_scan_chains();
    logic [CHAINS-1:0] settled;
    logic [CHAINS-1:0] held;
    int ones_cycle;
    stream_enable = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    $display("scan shift at %0.1f ns", $realtime);

    // zeros through every chain
    // A stitched chain can invert, because the scan flops have only QN, so we
    // take each chain's output after the zeros as its reference.
    scan_in = '0;
    repeat (SCAN_SHIFTS) @(posedge clk);
    #(clk_period / 8.0);
    settled = scan_out;
    last_progress_cycle = cycle;

    // lockup latches hold while their clock is high
    @(posedge clk);
    #(clk_period / 8.0);
    held = scan_out;
    #(clk_period / 8.0);
    scan_in[CHAINS-2:0] = '1;
    ones_cycle = cycle;
    #(clk_period / 8.0);
    if (scan_out[CHAINS-2:0] != held[CHAINS-2:0]) fail($sformatf("scan_out %03h changed while clk was high", scan_out));
    @(posedge pclk);
    #(PCLK_HALF / 4.0);
    held = scan_out;
    #(PCLK_HALF / 4.0);
    scan_in[CHAINS-1] = 1'b1;
    #(PCLK_HALF / 4.0);
    if (scan_out[CHAINS-1] != held[CHAINS-1]) fail($sformatf("scan_out[%0d] changed while pclk was high", CHAINS - 1));

    // ones through every chain
    wait_scan_out(~settled, ones_cycle);
    scan_en = 1'b0;
  endtask

  task automatic test_registers();
    logic [11:0] read_only [6] = '{A_ID, A_STATUS, A_WINDOWS, A_RESULTS, A_ODD_SETS, A_BIST_STATUS};
    logic [11:0] unmapped [10] = '{12'h028, 12'h02c, 12'h030, 12'h03c, 12'h060, 12'h07c, 12'h100, 12'h400, 12'h800, 12'hffc};
    logic [31:0] windows_read;
    logic [31:0] results_read;
    logic [31:0] odd_read;
    int directed_windows;
    int replay_window;
    int replayed = 0;
    int accepted;
    int max_rounds_list [4] = '{0, 1, 2, 7};

    // reset values
    apb_expect(A_ID, 32'hffff_ffff, ID_VALUE, "ID");
    apb_expect(A_CTRL, 32'hffff_ffff, CTRL_RESET, "CTRL reset value");
    apb_expect(A_STATUS, 32'hffff_ffff, 32'h0, "STATUS reset value");
    apb_expect(A_ERROR, 32'hffff_ffff, 32'h0, "ERROR reset value");
    apb_expect(A_WINDOWS, 32'hffff_ffff, 32'h0, "WINDOWS reset value");
    apb_expect(A_RESULTS, 32'hffff_ffff, 32'h0, "RESULTS reset value");
    apb_expect(A_ODD_SETS, 32'hffff_ffff, 32'h0, "ODD_SETS reset value");
    apb_expect(A_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS reset value");
    for (int k = 0; k < CUTS; k++) apb_expect(A_TILE_STATUS + 12'(4 * k), 32'hffff_ffff, 32'h8, $sformatf("TILE_STATUS%0d reset value", k));
    apb_expect(A_SNAPSHOT, 32'hffff_ffff, 32'h0, "SNAPSHOT read");
    apb_expect(A_BIST_CTRL, 32'hffff_ffff, 32'h0, "BIST_CTRL read");

    // read-only and unmapped
    foreach (read_only[i]) apb_expect_error(1'b1, read_only[i], 32'hffff_ffff, "read-only register");
    for (int k = 0; k < CUTS; k++) apb_expect_error(1'b1, A_TILE_STATUS + 12'(4 * k), 32'hffff_ffff, "TILE_STATUS");
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0, "unmapped address");
      apb_expect_error(1'b1, unmapped[i], 32'h0, "unmapped address");
    end
    apb_expect(A_ID, 32'hffff_ffff, ID_VALUE, "ID after writes");
    apb_expect(A_CTRL, 32'hffff_ffff, CTRL_RESET, "CTRL after refused writes");
    apb_expect(A_STATUS, 32'hffff_ffff, 32'h0, "STATUS after writes");
    apb_expect(A_WINDOWS, 32'hffff_ffff, 32'h0, "WINDOWS after writes");
    apb_expect(A_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS after writes");

    // CTRL, ERROR and BIST_CTRL fields
    register_write(A_CTRL, 32'hffff_ffff);
    apb_expect(A_CTRL, 32'hffff_ffff, 32'h71, "CTRL after writing all ones");
    register_write(A_CTRL, 32'h20);
    apb_expect(A_CTRL, 32'hffff_ffff, 32'h20, "CTRL after writing RUN 0");
    wait_idle("RUN 0 at reset");
    apb_expect(A_STATUS, 32'hffff_ffff, 32'h1, "STATUS with RUN 0");
    register_write(A_CTRL, CTRL_RESET);
    apb_expect(A_STATUS, 32'h1, 32'h0, "STATUS.IDLE with RUN 1");
    register_write(A_ERROR, 32'hffff_ffff);
    apb_expect(A_ERROR, 32'hffff_ffff, 32'h0, "ERROR after writing ones");
    register_write(A_BIST_CTRL, 32'hffff_fffe);
    wait_cycles(100);
    apb_expect(A_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS after writing START 0");

    // counters window by window
    window_limit = 0;
    start_case("directed", 0, 1000);
    load_case(1, "power_virus");
    directed_windows = case_windows[0];
    for (int w = 0; w < directed_windows; w++) begin
      window_limit = w + 1;
      wait_streams(20000);
      expect_counters(w + 1, u_scoreboard.words_between(0, w), u_scoreboard.odd_between(0, w), $sformatf("counters after window %0d", w));

      // counter registers hold between snapshots
      if (w + 1 < directed_windows && u_scoreboard.words_between(w + 1, w + 1) != 0 && u_scoreboard.words_between(0, w) != 0) begin
        window_limit = w + 2;
        wait_checked_window(20000);
        wait_cycles(50);
        apb_expect(A_WINDOWS, 32'hffff_ffff, 32'(w + 1), "WINDOWS between snapshots");
        apb_expect(A_RESULTS, 32'hffff_ffff, 32'(u_scoreboard.words_between(0, w)), "RESULTS between snapshots");
      end
    end
    wait_results(20000);

    // Replayed power virus windows keep root bit 9 toggling, and their results
    // depend on MAX_ROUNDS, so only the counts are checked from here on.
    u_scoreboard.checking = 1'b0;
    replay_window = directed_windows % 2;

    // IDLE with a window held in the unit
    result_stall = 1'b1;
    window_limit = replay_window + 1;
    restart_streams(1, replay_window);
    wait_streams(20000);
    wait_cycles(1500);
    ctrl_value = CTRL_RESET & ~32'h1;
    register_write(A_CTRL, ctrl_value);
    apb_expect(A_STATUS, 32'h1, 32'h0, "STATUS.IDLE with a window held");
    result_stall = 1'b0;
    wait_idle("after the held window");
    replayed++;

    // RUN 0 stops intake
    window_limit = replay_window + 2;
    accepted = accepted_total;
    wait_cycles(400);
    if (accepted_total != accepted) fail($sformatf("%0d descriptors taken with RUN 0", accepted_total - accepted));
    apb_expect(A_STATUS, 32'h1, 32'h1, "STATUS.IDLE with descriptors offered and RUN 0");
    ctrl_value = CTRL_RESET;
    register_write(A_CTRL, ctrl_value);
    wait_streams(20000);
    replayed++;
    expect_counters(directed_windows + replayed, -1, -1, "counters after replayed windows");

    // MAX_ROUNDS against TILE_STATUS.ROUNDS, with every tile regrowing four times
    foreach (max_rounds_list[i]) begin
      int max_rounds = max_rounds_list[i];
      int rounds = max_rounds > 4 ? 4 : max_rounds;
      ctrl_value = 32'h1 | (max_rounds << 4);
      register_write(A_CTRL, ctrl_value);
      window_limit = replay_window + replayed + 1;
      wait_streams(20000);
      replayed++;
      expect_counters(directed_windows + replayed, -1, -1, $sformatf("counters with MAX_ROUNDS %0d", max_rounds));
      for (int k = 0; k < CUTS; k++) begin
        apb_expect(A_TILE_STATUS + 12'(4 * k), 32'h7, 32'(rounds), $sformatf("TILE_STATUS%0d.ROUNDS with MAX_ROUNDS %0d", k, max_rounds));
      end
    end

    ctrl_value = CTRL_RESET & ~32'h1;
    register_write(A_CTRL, ctrl_value);
    wait_idle("end of run");
    expect_counters(directed_windows + replayed, -1, -1, "end of run counters");
  endtask

  function automatic void report_state();
    string positions = "";
    for (int s = 0; s < STREAMS; s++) positions = {positions, $sformatf(" %0d/%0d", stream_position[s], stream_lines[stream_bank][s].size())};
    $display("state: %0d descriptors taken, highest window %0d, window limit %0d, stream positions%s",
             accepted_total, highest_window, window_limit, positions);
    $display("state: %0d result words since restart, %0d windows checked, scoreboard done %0d, APB phase %0d",
             u_scoreboard.received_words, u_scoreboard.windows_checked, u_scoreboard.done(), apb_phase);
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
    if (cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no descriptor, result word or APB access for %0d cycles", STALL_LIMIT));
      report_state();
      finish_run();
    end
  end

  initial begin
    #(2_000_000.0);
    fail("simulation time limit reached");
    finish_run();
  end

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("cases=%s", case_folder)) u_scoreboard.case_folder = case_folder;
    $display("test %s, clk period %0.3f ns, SITES %0d", test_name, clk_period, SITES);

    #(RESET_NS + 20.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(6);

    case (test_name)
      "power_virus": test_power_virus();
      "directed": test_directed();
      "random1": test_traffic("random1", 250, 750);
      "random2": test_traffic("random2", 500, 400);
      "throughput": test_throughput();
      "root_error": test_root_error();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "bist": test_bist();
      "registers": test_registers();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
