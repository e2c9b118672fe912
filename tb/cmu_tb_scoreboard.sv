`timescale 1ns/1ps
// Result stream scoreboard against the reference model's expected words
module cmu_tb_scoreboard (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        result_valid,
  input  logic        result_ready,
  input  logic [63:0] result_data
);

  import cmu_pkg::*;

  localparam int MAX_LINES = 65536;
  localparam logic [63:0] FLAG_MASK = ~((64'd1 << W_LAST_OF_SET) | (64'd1 << W_LAST_OF_WINDOW));

  // expected data
  string case_folder = "tests/cases";
  logic [79:0] result_buffer [0:MAX_LINES-1];
  logic [31:0] odd_buffer [0:MAX_LINES-1];
  logic [63:0] expected_word [$];
  int window_first [int];
  int window_words [int];
  int window_sets [int];
  int window_odd [int];
  int word_windows [$];
  int windows_in_case = 0;

  // window in progress
  int unsigned bucket [logic [63:0]];
  bit closed_sets [logic [9:0]];
  int next_slot = 0;
  int window_received = 0;

  // results
  int error_count = 0;
  bit checking = 1'b1;
  int received_words = 0;
  int windows_checked = 0;
  int last_word_cycle = 0;
  int window_close_cycle [int];
  int cycle = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR: %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int window_of(logic [79:0] line);
    return int'(line[79:64]);
  endfunction

  // case loading
  function automatic void load(string name);
    string result_path = {case_folder, "/", name, ".result.hex"};
    string odd_path = {case_folder, "/", name, ".odd.hex"};
    int count = 0;
    bit ended = 1'b0;
    int previous_window = -1;

    for (int i = 0; i < MAX_LINES; i++) begin
      result_buffer[i] = '1;
      odd_buffer[i] = '1;
    end
    $readmemh(result_path, result_buffer);
    $readmemh(odd_path, odd_buffer);

    expected_word.delete();
    window_first.delete();
    window_words.delete();
    window_sets.delete();
    window_odd.delete();
    word_windows.delete();

    for (int i = 0; i < MAX_LINES; i++) begin
      logic [79:0] line = result_buffer[i];
      int window;
      if (line == '1) begin
        ended = 1'b1;
        break;
      end
      window = window_of(line);
      if (window < previous_window) fail($sformatf("%s line %0d: windows out of order", result_path, i + 1));
      if (window != previous_window) begin
        word_windows.push_back(window);
        window_first[window] = expected_word.size();
        window_words[window] = 0;
        window_sets[window] = 0;
      end
      if (window != previous_window || line[W_SET_ROOT_HI:W_SET_ROOT_LO] != expected_word[$][W_SET_ROOT_HI:W_SET_ROOT_LO]) begin
        // words of one window are sorted, so a set's words are adjacent
        window_sets[window]++;
      end
      previous_window = window;
      expected_word.push_back(line[63:0]);
      window_words[window]++;
      count++;
    end
    if (!ended) fail($sformatf("%s: no end line", result_path));

    ended = 1'b0;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (odd_buffer[i] == '1) begin
        ended = 1'b1;
        break;
      end
      if (int'(odd_buffer[i][31:16]) != i) fail($sformatf("%s line %0d: window %0d out of sequence", odd_path, i + 1, odd_buffer[i][31:16]));
      window_odd[i] = int'(odd_buffer[i][15:0]);
      windows_in_case = i + 1;
    end
    if (!ended || windows_in_case == 0) fail($sformatf("%s: missing or without end line", odd_path));

    $display("case %s: %0d windows, %0d result words in %0d windows", name, windows_in_case, count, word_windows.size());
    restart(0);
  endfunction

  // bench control
  function automatic void restart(int window);
    bucket.delete();
    closed_sets.delete();
    window_received = 0;
    received_words = 0;
    windows_checked = 0;
    window_close_cycle.delete();
    held_valid = 1'b0;
    next_slot = 0;
    while (next_slot < word_windows.size() && word_windows[next_slot] < window) next_slot++;
  endfunction

  function automatic bit done(int end_window = 32'h7fff_ffff);
    return window_received == 0 && (next_slot >= word_windows.size() || word_windows[next_slot] >= end_window);
  endfunction

  function automatic int words_between(int first, int last);
    int total = 0;
    for (int w = first; w <= last; w++) begin
      if (window_words.exists(w)) total += window_words[w];
    end
    return total;
  endfunction

  function automatic int odd_between(int first, int last);
    int total = 0;
    for (int w = first; w <= last; w++) begin
      if (window_odd.exists(w)) total += window_odd[w];
    end
    return total;
  endfunction

  // window bookkeeping
  function automatic void open_window(int window);
    bucket.delete();
    closed_sets.delete();
    for (int i = window_first[window]; i < window_first[window] + window_words[window]; i++) begin
      if (bucket.exists(expected_word[i])) bucket[expected_word[i]]++;
      else bucket[expected_word[i]] = 1;
    end
  endfunction

  function automatic void close_window(int window, bit flagged);
    int missing = 0;
    if (!flagged) fail($sformatf("window %0d: last expected word arrived without last_of_window", window));
    foreach (bucket[word]) begin
      if (bucket[word] != 0) begin
        missing += bucket[word];
        if (missing <= 4) fail($sformatf("window %0d: expected word %016h not received", window, word));
      end
    end
    if (missing > 4) fail($sformatf("window %0d: %0d expected words not received in all", window, missing));
    if (closed_sets.num() != window_sets[window]) begin
      fail($sformatf("window %0d: %0d sets closed by last_of_set, %0d expected", window, closed_sets.num(), window_sets[window]));
    end
    window_close_cycle[window] = cycle;
    windows_checked++;
    next_slot++;
    window_received = 0;
  endfunction

  function automatic void take(logic [63:0] word);
    int window;
    logic [63:0] masked = word & FLAG_MASK;
    logic [9:0] set_root = word[W_SET_ROOT_HI:W_SET_ROOT_LO];

    received_words++;
    last_word_cycle = cycle;
    if (word[1:0] != 2'b00) fail($sformatf("word %016h: reserved bits set", word));
    if (!checking) return;
    if (next_slot >= word_windows.size()) begin
      fail($sformatf("word %016h after the last expected window", word));
      return;
    end

    window = word_windows[next_slot];
    if (window_received == 0) open_window(window);
    window_received++;
    if (bucket.exists(masked) && bucket[masked] != 0) begin
      bucket[masked]--;
    end else begin
      fail($sformatf("window %0d: unexpected word %016h (flags masked %016h)", window, word, masked));
    end
    if (closed_sets.exists(set_root)) begin
      fail($sformatf("window %0d: word %016h of set %03h after its last_of_set", window, word, set_root));
    end
    if (word[W_LAST_OF_SET]) closed_sets[set_root] = 1'b1;

    if (word[W_LAST_OF_WINDOW] || window_received >= window_words[window]) begin
      close_window(window, word[W_LAST_OF_WINDOW]);
    end
  endfunction

  // result port
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      held_valid = 1'b0;
    end else begin
      // a word offered and not taken must stay as it is
      if (held_valid && !(result_valid && result_data == held_data)) begin
        fail($sformatf("result word %016h withdrawn or changed before it was taken", held_data));
      end
      held_valid = result_valid && !result_ready;
      held_data = result_data;
      if (result_valid && result_ready) take(result_data);
    end
  end

endmodule
