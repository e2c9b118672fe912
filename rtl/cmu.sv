// Cluster merge unit: eight cut tiles, the record links, the union and emission of sets over the
// two stores, the APB registers and the memory test.
module cmu
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic [CUTS-1:0] north_valid,
  input  logic [CUTS-1:0] north_last,
  input  logic [CUTS*DESC_BITS-1:0] north_data,
  output logic [CUTS-1:0] north_ready,
  input  logic [CUTS-1:0] south_valid,
  input  logic [CUTS-1:0] south_last,
  input  logic [CUTS*DESC_BITS-1:0] south_data,
  output logic [CUTS-1:0] south_ready,

  output logic result_valid,
  output logic [63:0] result_data,
  input  logic result_ready,

  input  logic [11:0] apb_addr,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // resets
  logic core_sync_n;
  logic core_reset_n;
  logic reset;
  logic apb_reset_n;

  cmu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
  end

  assign reset = !core_reset_n;

  cmu_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .scan_mode(scan_mode),
    .rst_n_sync(apb_reset_n)
  );

  // tiles
  logic [CUTS-1:0] rec_valid;
  logic [CUTS-1:0][BEAT_BITS-1:0] rec_data;
  logic [CUTS-1:0] rec_credit;
  logic cfg_run;
  logic [2:0] cfg_max_rounds;
  logic [CUTS-1:0] tile_idle;
  logic [CUTS-1:0][2:0] tile_rounds;
  logic [CUTS-1:0] tile_root_error;
  logic [CUTS-1:0][WINDOW_BITS-1:0] tile_windows;
  logic [WINDOW_BITS-1:0] unit_windows;

  cmu_tile u_tile0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[0]),
    .north_last(north_last[0]),
    .north_data(north_data[47:0]),
    .north_ready(north_ready[0]),
    .south_valid(south_valid[0]),
    .south_last(south_last[0]),
    .south_data(south_data[47:0]),
    .south_ready(south_ready[0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .rec_credit(rec_credit[0]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[0]),
    .stat_rounds(tile_rounds[0]),
    .stat_root_error(tile_root_error[0]),
    .stat_windows(tile_windows[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0])
  );

  cmu_tile u_tile1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[1]),
    .north_last(north_last[1]),
    .north_data(north_data[95:48]),
    .north_ready(north_ready[1]),
    .south_valid(south_valid[1]),
    .south_last(south_last[1]),
    .south_data(south_data[95:48]),
    .south_ready(south_ready[1]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .rec_credit(rec_credit[1]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[1]),
    .stat_rounds(tile_rounds[1]),
    .stat_root_error(tile_root_error[1]),
    .stat_windows(tile_windows[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1])
  );

  cmu_tile u_tile2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[2]),
    .north_last(north_last[2]),
    .north_data(north_data[143:96]),
    .north_ready(north_ready[2]),
    .south_valid(south_valid[2]),
    .south_last(south_last[2]),
    .south_data(south_data[143:96]),
    .south_ready(south_ready[2]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .rec_credit(rec_credit[2]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[2]),
    .stat_rounds(tile_rounds[2]),
    .stat_root_error(tile_root_error[2]),
    .stat_windows(tile_windows[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2])
  );

  cmu_tile u_tile3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[3]),
    .north_last(north_last[3]),
    .north_data(north_data[191:144]),
    .north_ready(north_ready[3]),
    .south_valid(south_valid[3]),
    .south_last(south_last[3]),
    .south_data(south_data[191:144]),
    .south_ready(south_ready[3]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .rec_credit(rec_credit[3]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[3]),
    .stat_rounds(tile_rounds[3]),
    .stat_root_error(tile_root_error[3]),
    .stat_windows(tile_windows[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3])
  );

  cmu_tile u_tile4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[4]),
    .north_last(north_last[4]),
    .north_data(north_data[239:192]),
    .north_ready(north_ready[4]),
    .south_valid(south_valid[4]),
    .south_last(south_last[4]),
    .south_data(south_data[239:192]),
    .south_ready(south_ready[4]),
    .rec_valid(rec_valid[4]),
    .rec_data(rec_data[4]),
    .rec_credit(rec_credit[4]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[4]),
    .stat_rounds(tile_rounds[4]),
    .stat_root_error(tile_root_error[4]),
    .stat_windows(tile_windows[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4])
  );

  cmu_tile u_tile5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[5]),
    .north_last(north_last[5]),
    .north_data(north_data[287:240]),
    .north_ready(north_ready[5]),
    .south_valid(south_valid[5]),
    .south_last(south_last[5]),
    .south_data(south_data[287:240]),
    .south_ready(south_ready[5]),
    .rec_valid(rec_valid[5]),
    .rec_data(rec_data[5]),
    .rec_credit(rec_credit[5]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[5]),
    .stat_rounds(tile_rounds[5]),
    .stat_root_error(tile_root_error[5]),
    .stat_windows(tile_windows[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5]),
    .scan_out(scan_out[5])
  );

  cmu_tile u_tile6 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[6]),
    .north_last(north_last[6]),
    .north_data(north_data[335:288]),
    .north_ready(north_ready[6]),
    .south_valid(south_valid[6]),
    .south_last(south_last[6]),
    .south_data(south_data[335:288]),
    .south_ready(south_ready[6]),
    .rec_valid(rec_valid[6]),
    .rec_data(rec_data[6]),
    .rec_credit(rec_credit[6]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[6]),
    .stat_rounds(tile_rounds[6]),
    .stat_root_error(tile_root_error[6]),
    .stat_windows(tile_windows[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[6]),
    .scan_out(scan_out[6])
  );

  cmu_tile u_tile7 (
    .clk(clk),
    .rst_n(core_reset_n),
    .north_valid(north_valid[7]),
    .north_last(north_last[7]),
    .north_data(north_data[383:336]),
    .north_ready(north_ready[7]),
    .south_valid(south_valid[7]),
    .south_last(south_last[7]),
    .south_data(south_data[383:336]),
    .south_ready(south_ready[7]),
    .rec_valid(rec_valid[7]),
    .rec_data(rec_data[7]),
    .rec_credit(rec_credit[7]),
    .cfg_run(cfg_run),
    .cfg_max_rounds(cfg_max_rounds),
    .cfg_windows(unit_windows),
    .stat_idle(tile_idle[7]),
    .stat_rounds(tile_rounds[7]),
    .stat_root_error(tile_root_error[7]),
    .stat_windows(tile_windows[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7]),
    .scan_out(scan_out[7])
  );

  // windows begun in the unit
  // The count steps by one a cycle while a tile reports more, so it never passes a window that some
  // side has begun. The reports are registered on arrival, because the tiles lie along the whole row,
  // and so is each cut's lead over the count, as at least one and at least two windows, so that
  // the count's loop crosses the row once each way between flops. A count that stepped in the last
  // cycle looks at the second.
  logic [CUTS-1:0][WINDOW_BITS-1:0] tile_windows_seen;
  logic [CUTS-1:0] tile_ahead;
  logic [CUTS-1:0] tile_ahead_two;
  logic unit_stepped;
  logic unit_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_windows_seen <= '0;
    end else begin
      tile_windows_seen <= tile_windows;
    end
  end

  for (genvar cut = 0; cut < CUTS; cut++) begin : g_windows
    logic [WINDOW_BITS-1:0] lead;

    assign lead = tile_windows_seen[cut] - unit_windows;

    always_ff @(posedge clk) begin
      if (reset) begin
        tile_ahead[cut] <= 1'b0;
        tile_ahead_two[cut] <= 1'b0;
      end else begin
        tile_ahead[cut] <= (lead != '0) & !lead[WINDOW_BITS-1];
        tile_ahead_two[cut] <= (lead != '0) & (lead != WINDOW_BITS'(1)) & !lead[WINDOW_BITS-1];
      end
    end
  end

  assign unit_step = unit_stepped ? (tile_ahead_two != '0) : (tile_ahead != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_stepped <= 1'b0;
      unit_windows <= '0;
    end else begin
      unit_stepped <= unit_step;
      unit_windows <= unit_windows + WINDOW_BITS'(unit_step);
    end
  end

  // top scan chains end in their own lockup latches
  cmu_lockup u_core_lockup (
    .clk(clk),
    .d(scan_in[8]),
    .q(scan_out[8])
  );

  cmu_lockup u_apb_lockup (
    .clk(pclk),
    .d(scan_in[9]),
    .q(scan_out[9])
  );

  // link receivers
  logic [CUTS-1:0] head_valid;
  logic [CUTS-1:0][RECORD_BITS-1:0] head_record;
  logic [CUTS-1:0] head_marker;
  logic [CUTS-1:0] head_epoch;
  logic [CUTS-1:0] head_take;
  logic [CUTS-1:0] link_empty;

  for (genvar cut = 0; cut < CUTS; cut++) begin : g_link
    cmu_link_rx u_link_rx (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .rec_valid(rec_valid[cut]),
      .rec_data(rec_data[cut]),
      .rec_credit(rec_credit[cut]),
      .head_valid(head_valid[cut]),
      .head_record(head_record[cut]),
      .head_take(head_take[cut]),
      .empty(link_empty[cut])
    );

    assign head_marker[cut] = head_record[cut][R_MARKER];
    assign head_epoch[cut] = head_record[cut][R_ROOT_HI];
  end

  // epochs and arbitration
  logic [CUTS-1:0] record_request;
  logic [CUTS-1:0] marker_take;
  logic [CUTS-1:0] grant;
  logic grant_valid;
  logic [2:0] grant_cut;
  logic [RECORD_BITS-1:0] grant_record;
  logic granted_valid;
  logic [2:0] granted_cut;
  logic [RECORD_BITS-1:0] granted_record;
  logic [1:0] granted_half;
  logic [9:0] granted_number;
  logic [9:0] second_number;
  logic [CUTS-1:0] second_request;
  logic [CUTS-1:0] grant_second;
  logic grant_second_valid;
  logic [2:0] grant_second_cut;
  logic [RECORD_BITS-1:0] grant_second_record;
  logic second_valid;
  logic [2:0] second_cut;
  logic [RECORD_BITS-1:0] second_record;
  logic [1:0] second_half;
  logic [1:0] clear_half;
  logic [1:0] closed_half;
  logic [1:0] merge_busy;
  logic [1:0] union_busy;
  logic union_ready;
  logic union_ready_second;
  logic hold_request;
  logic hold_take;
  logic hold_push;
  logic run_room;
  logic union_idle;
  logic [1:0] emit_released;
  logic [1:0] emit_done;
  logic emit_start;
  logic emit_epoch;
  logic epoch_idle;
  logic oldest_half;

  assign head_take = grant | grant_second | marker_take;
  assign second_request = record_request;

  // Links whose head belongs to the oldest merging window, a cycle old, so that the arbiter's
  // preference starts from flops beside it. A stale bit only changes which link goes first.
  logic [CUTS-1:0] oldest_heads;

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_heads <= '0;
    end else begin
      oldest_heads <= ~(head_epoch ^ {CUTS{oldest_half}});
    end
  end

  cmu_epoch u_epoch (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_marker(head_marker),
    .head_epoch(head_epoch),
    .record_request(record_request),
    .marker_take(marker_take),
    .grant_half(granted_half),
    .second_half(second_half),
    .grant_number(granted_number),
    .second_number(second_number),
    .clear_half(clear_half),
    .merge_busy(merge_busy),
    .emit_released(emit_released),
    .emit_done(emit_done),
    .emit_start(emit_start),
    .emit_epoch(emit_epoch),
    .closed_half(closed_half),
    .oldest_half(oldest_half),
    .idle(epoch_idle)
  );

  cmu_arbiter u_arbiter (
    .enable(union_ready & run_room & !(hold_request & !hold_push)),
    .enable_second(union_ready_second),
    .request(record_request),
    .request_second(second_request),
    .first(oldest_heads),
    .record(head_record),
    .grant(grant),
    .grant_valid(grant_valid),
    .grant_cut(grant_cut),
    .grant_record(grant_record),
    .grant_second(grant_second),
    .grant_second_valid(grant_second_valid),
    .grant_second_cut(grant_second_cut),
    .grant_second_record(grant_second_record)
  );

  // The granted records are registered before anything uses them, because the heads lie along the
  // whole link channel and the arbitration takes most of the cycle. The epoch control counts them
  // and gives their descriptor numbers in the next cycle, the second record the number after the
  // first. A second record that the union unit sends on to its intake queue takes the first grant's
  // place in a cycle of its own (hold_push), which it is given as the first grant would be.
  assign hold_take = hold_request & union_ready & run_room & !hold_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_push <= 1'b0;
    end else begin
      hold_push <= hold_take;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_valid <= 1'b0;
      granted_cut <= '0;
      granted_record <= '0;
      second_valid <= 1'b0;
      second_cut <= '0;
      second_record <= '0;
    end else begin
      granted_valid <= grant_valid;
      granted_cut <= grant_cut;
      granted_record <= grant_record;
      second_valid <= grant_second_valid;
      second_cut <= grant_second_cut;
      second_record <= grant_second_record;
    end
  end

  // The grant decoded by half, in registers of its own beside the arbiter, so that the epoch control's
  // start and emission decisions and the records in flight below start from flops with few loads
  // instead of granted_valid, which fans out to the union unit. granted_half[h] equals
  // granted_valid & (granted_record[R_ROOT_HI] == h) in every cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      granted_half <= '0;
      second_half <= '0;
    end else begin
      granted_half[0] <= grant_valid & !grant_record[R_ROOT_HI];
      granted_half[1] <= grant_valid & grant_record[R_ROOT_HI];
      second_half[0] <= grant_second_valid & !grant_second_record[R_ROOT_HI];
      second_half[1] <= grant_second_valid & grant_second_record[R_ROOT_HI];
    end
  end


  // Descriptor store write, one cycle after the decision, or later if a walk holds its bank. The
  // set root of the decision goes in the set-root field, where a walk takes it from the set's
  // head, and the numbers of the heads of the sets it joined in bits [19:0], the member tree's
  // links. Bit 9 of both roots is the window's epoch, which the emitter knows, so those two bits
  // carry the children's valid flags instead. The walk then takes a child's presence from a single
  // bit of the read data. A quick decision makes a set of one record, which is its own set root and
  // has no children.
  logic decided_valid;
  logic [9:0] decided_number;
  logic [ROOT_BITS-1:0] decided_root;
  logic [ROOT_BITS-1:0] decided_parent;
  logic [21:0] decided_children;
  logic quick_valid;
  logic [9:0] quick_number;
  logic [ROOT_BITS-1:0] quick_root;
  logic [(1 << ROOT_BITS)-1:0] root_used;
  logic [RUN_BITS-1:0] decided_run;
  logic [RUN_BITS-1:0] quick_run;
  logic [RUN_BITS-1:0] hold_run;
  logic desc_write_valid;
  logic [1:0] desc_write_bank;
  logic [7:0] desc_write_address;
  logic [63:0] desc_write_data;
  logic [1:0] desc_write_half;
  logic quick_write_valid;
  logic [1:0] quick_write_bank;
  logic [7:0] quick_write_address;
  logic [ROOT_BITS-2:0] quick_write_root;
  logic [RUN_BITS-1:0] quick_write_run;
  logic [1:0] quick_write_half;
  logic [3:0] desc_room;

  // Run fields wait for the decision in a queue of their own, found again by the number the union
  // unit carries with the record, because decisions may pass one another. It holds at most the union
  // unit's queue, window, head and apply stage. A quick decision carries its run fields with it.
  localparam int RUN_DEPTH = 16;

  logic [RUN_BITS-1:0] run_queue [RUN_DEPTH];
  logic [$clog2(RUN_DEPTH)-1:0] run_write;
  logic [$clog2(RUN_DEPTH)-1:0] decided_tag;
  logic [RUN_DEPTH-1:0] run_used;
  logic run_push;

  assign run_push = granted_valid | hold_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_write <= '0;
    end else if (run_push) begin
      run_write <= run_write + 1'b1;
    end
  end

  // A record that waits for a long find can be passed by many others, so the arbiter waits while
  // one of the next four places still holds a record's fields. The flag is a cycle old, which the
  // four places cover: two pushes can land before it changes.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_used <= '0;
      run_room <= 1'b0;
    end else begin
      for (int index = 0; index < RUN_DEPTH; index++) begin
        if (run_push & (run_write == $clog2(RUN_DEPTH)'(index))) begin
          run_used[index] <= 1'b1;
        end else if (decided_valid & (decided_tag == $clog2(RUN_DEPTH)'(index))) begin
          run_used[index] <= 1'b0;
        end
      end
      run_room <= !(run_used[run_write + 2'd1] | run_used[run_write + 2'd2] | run_used[run_write + 2'd3]);
    end
  end

  always_ff @(posedge clk) begin
    if (granted_valid) begin
      run_queue[run_write] <= {granted_cut, granted_record[R_SIDE],
          granted_record[R_GFIRST_HI:R_GFIRST_LO], granted_record[R_GLAST_HI:R_GLAST_LO],
          granted_record[R_RFIRST_HI:R_RFIRST_LO], granted_record[R_RLAST_HI:R_RLAST_LO]};
    end else if (hold_push) begin
      run_queue[run_write] <= hold_run;
    end
  end

  assign decided_run = run_queue[decided_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_write_valid <= 1'b0;
      desc_write_bank <= '0;
      desc_write_address <= '0;
      desc_write_data <= '0;
      desc_write_half <= '0;
      quick_write_valid <= 1'b0;
      quick_write_bank <= '0;
      quick_write_address <= '0;
      quick_write_root <= '0;
      quick_write_run <= '0;
      quick_write_half <= '0;
    end else begin
      desc_write_valid <= decided_valid;
      desc_write_bank <= decided_number[1:0];
      desc_write_address <= decided_number[9:2];
      desc_write_data[W_SET_ROOT_HI] <= decided_children[21];
      desc_write_data[W_SET_ROOT_HI-1:W_SET_ROOT_LO] <= decided_parent[ROOT_BITS-2:0];
      desc_write_data[W_MEMBER_HI] <= decided_children[10];
      desc_write_data[W_MEMBER_HI-1:W_MEMBER_LO] <= decided_root[ROOT_BITS-2:0];
      desc_write_data[W_CUT_HI:W_RLAST_LO] <= decided_run;
      desc_write_data[19:10] <= decided_children[21] ? decided_children[20:11] : 10'h3FF;
      desc_write_data[9:0] <= decided_children[10] ? decided_children[9:0] : 10'h3FF;
      desc_write_half[0] <= decided_valid & !decided_root[ROOT_BITS-1];
      desc_write_half[1] <= decided_valid & decided_root[ROOT_BITS-1];
      quick_write_valid <= quick_valid;
      quick_write_bank <= quick_number[1:0];
      quick_write_address <= quick_number[9:2];
      quick_write_root <= quick_root[ROOT_BITS-2:0];
      quick_write_run <= quick_run;
      quick_write_half[0] <= quick_valid & !quick_root[ROOT_BITS-1];
      quick_write_half[1] <= quick_valid & quick_root[ROOT_BITS-1];
    end
  end

  logic [3:0] emit_desc_enable;
  logic [3:0] desc_taken;
  logic [3:0] desc_queue_write;
  logic [3:0][7:0] desc_queue_address;
  logic [3:0][63:0] desc_queue_data;
  logic [1:0] desc_queue_half;
  logic desc_queue_empty;

  cmu_desc_writes u_desc_writes (
    .clk(clk),
    .reset(reset),
    .write_valid({quick_write_valid, desc_write_valid}),
    .write_half({quick_write_half[1], desc_write_half[1]}),
    .write_bank({quick_write_bank, desc_write_bank}),
    .write_address({quick_write_address, desc_write_address}),
    .write_data(desc_write_data),
    .quick_root(quick_write_root),
    .quick_run(quick_write_run),
    .room(desc_room),
    .emit_enable(emit_desc_enable),
    .taken(desc_taken),
    .bank_write(desc_queue_write),
    .bank_address(desc_queue_address),
    .bank_data(desc_queue_data),
    .busy_half(desc_queue_half),
    .empty(desc_queue_empty)
  );

  // records not yet in the union unit or the descriptor store
  logic [1:0] records_in_flight;

  assign records_in_flight = granted_half | second_half | desc_write_half | quick_write_half
      | desc_queue_half;
  assign merge_busy = union_busy | records_in_flight;

  // union unit
  logic bist_clear;
  logic [3:0] emit_parent_enable;
  logic [3:0] union_held;
  logic [3:0] union_enable;
  logic [3:0] union_write;
  logic [3:0][7:0] union_address;
  logic [3:0][31:0] union_write_data;
  logic [3:0][31:0] parent_read_data;

  cmu_union u_union (
    .clk(clk),
    .reset(reset),
    .push(granted_valid),
    .push_root(granted_record[R_ROOT_HI:R_ROOT_LO]),
    .push_label(granted_record[R_LABEL_HI:R_LABEL_LO]),
    .push_parity(granted_record[R_PARITY]),
    .push_boundary(granted_record[R_BOUNDARY]),
    .push_size(granted_record[R_SIZE_HI:R_SIZE_LO]),
    .push_arrival(granted_number),
    .push_tag(run_write),
    .push_cross(granted_record[R_CROSS]),
    .second(second_valid),
    .second_root(second_record[R_ROOT_HI:R_ROOT_LO]),
    .second_label(second_record[R_LABEL_HI:R_LABEL_LO]),
    .second_parity(second_record[R_PARITY]),
    .second_boundary(second_record[R_BOUNDARY]),
    .second_size(second_record[R_SIZE_HI:R_SIZE_LO]),
    .second_arrival(second_number),
    .second_run({second_cut, second_record[R_SIDE],
        second_record[R_GFIRST_HI:R_GFIRST_LO], second_record[R_GLAST_HI:R_GLAST_LO],
        second_record[R_RFIRST_HI:R_RFIRST_LO], second_record[R_RLAST_HI:R_RLAST_LO]}),
    .second_cross(second_record[R_CROSS]),
    .ready(union_ready),
    .ready_second(union_ready_second),
    .hold_request(hold_request),
    .hold_push(hold_push),
    .hold_run(hold_run),
    .decided_valid(decided_valid),
    .decided_arrival(decided_number),
    .decided_tag(decided_tag),
    .decided_root(decided_root),
    .decided_parent(decided_parent),
    .decided_children(decided_children),
    .quick_room(desc_room),
    .quick_valid(quick_valid),
    .quick_arrival(quick_number),
    .quick_root(quick_root),
    .quick_run(quick_run),
    .clear_half(clear_half),
    .clear_all(bist_clear),
    .closed_half(closed_half),
    .parent_enable(union_enable),
    .parent_write(union_write),
    .parent_address(union_address),
    .parent_write_data(union_write_data),
    .parent_read_data(parent_read_data),
    .parent_held(union_held),
    .parent_taken(emit_parent_enable),
    .root_used(root_used),
    .busy(union_busy),
    .idle(union_idle)
  );

  // emitter
  logic [3:0][7:0] emit_desc_address;
  logic [3:0][63:0] desc_read_data;
  logic [3:0][7:0] emit_parent_address;
  logic emit_idle;
  logic odd_set;

  cmu_emitter u_emitter (
    .clk(clk),
    .reset(reset),
    .start(emit_start),
    .start_epoch(emit_epoch),
    .released(emit_released),
    .done(emit_done),
    .idle(emit_idle),
    .root_used(root_used),
    .desc_enable(emit_desc_enable),
    .desc_address(emit_desc_address),
    .desc_read_data(desc_read_data),
    .desc_taken(desc_taken),
    .parent_enable(emit_parent_enable),
    .parent_address(emit_parent_address),
    .parent_read_data(parent_read_data),
    .parent_busy(union_held),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .odd_set(odd_set)
  );

  // memory test
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [7:0] bist_fail;
  logic bist_enable;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_ones;

  cmu_bist u_bist (
    .clk(clk),
    .reset(reset),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .clear_flags(bist_clear),
    .ram_enable(bist_enable),
    .ram_write(bist_write),
    .ram_address(bist_address),
    .ram_ones(bist_ones),
    .desc_read_data(desc_read_data),
    .parent_read_data(parent_read_data)
  );

  // SRAM pins, with the memory test in front of both stores
  logic [3:0] desc_enable;
  logic [3:0] desc_write;
  logic [3:0][7:0] desc_address;
  logic [3:0][63:0] desc_write_value;
  logic [3:0] parent_enable;
  logic [3:0] parent_write;
  logic [3:0][7:0] parent_address;
  logic [3:0][31:0] parent_write_value;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bist_busy) begin
        desc_enable[bank] = bist_enable;
        desc_write[bank] = bist_write;
        desc_address[bank] = bist_address;
        desc_write_value[bank] = {64{bist_ones}};
        parent_enable[bank] = bist_enable;
        parent_write[bank] = bist_write;
        parent_address[bank] = bist_address;
        parent_write_value[bank] = {32{bist_ones}};
      end else begin
        desc_write[bank] = desc_queue_write[bank];
        desc_enable[bank] = desc_write[bank] | emit_desc_enable[bank];
        desc_address[bank] = emit_desc_enable[bank] ? emit_desc_address[bank]
            : desc_queue_address[bank];
        desc_write_value[bank] = desc_queue_data[bank];
        parent_enable[bank] = union_enable[bank] | emit_parent_enable[bank];
        parent_write[bank] = union_write[bank];
        parent_address[bank] = emit_parent_enable[bank] ? emit_parent_address[bank] : union_address[bank];
        parent_write_value[bank] = union_write_data[bank];
      end
    end
  end

  cmu_desc_ram u_desc_ram0 (
    .clk(clk),
    .enable(desc_enable[0]),
    .write(desc_write[0]),
    .address(desc_address[0]),
    .write_data(desc_write_value[0]),
    .read_data(desc_read_data[0])
  );

  cmu_desc_ram u_desc_ram1 (
    .clk(clk),
    .enable(desc_enable[1]),
    .write(desc_write[1]),
    .address(desc_address[1]),
    .write_data(desc_write_value[1]),
    .read_data(desc_read_data[1])
  );

  cmu_desc_ram u_desc_ram2 (
    .clk(clk),
    .enable(desc_enable[2]),
    .write(desc_write[2]),
    .address(desc_address[2]),
    .write_data(desc_write_value[2]),
    .read_data(desc_read_data[2])
  );

  cmu_desc_ram u_desc_ram3 (
    .clk(clk),
    .enable(desc_enable[3]),
    .write(desc_write[3]),
    .address(desc_address[3]),
    .write_data(desc_write_value[3]),
    .read_data(desc_read_data[3])
  );

  cmu_parent_ram u_parent_ram0 (
    .clk(clk),
    .enable(parent_enable[0]),
    .write(parent_write[0]),
    .address(parent_address[0]),
    .write_data(parent_write_value[0]),
    .read_data(parent_read_data[0])
  );

  cmu_parent_ram u_parent_ram1 (
    .clk(clk),
    .enable(parent_enable[1]),
    .write(parent_write[1]),
    .address(parent_address[1]),
    .write_data(parent_write_value[1]),
    .read_data(parent_read_data[1])
  );

  cmu_parent_ram u_parent_ram2 (
    .clk(clk),
    .enable(parent_enable[2]),
    .write(parent_write[2]),
    .address(parent_address[2]),
    .write_data(parent_write_value[2]),
    .read_data(parent_read_data[2])
  );

  cmu_parent_ram u_parent_ram3 (
    .clk(clk),
    .enable(parent_enable[3]),
    .write(parent_write[3]),
    .address(parent_address[3]),
    .write_data(parent_write_value[3]),
    .read_data(parent_read_data[3])
  );

  // registers and APB
  logic top_idle;
  logic run;
  logic request;
  logic [11:0] request_address;
  logic request_write;
  logic [7:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;

  // The idle terms are registered where they are made, the links' along the channel and the core's
  // beside the stores, and then joined, so that no term crosses the die behind logic. The registers
  // make STATUS.IDLE a cycle later, and the tiles' flags wait as long in the register block.
  logic links_idle;
  logic core_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      links_idle <= 1'b0;
      core_idle <= 1'b0;
      top_idle <= 1'b0;
    end else begin
      links_idle <= link_empty == '1;
      core_idle <= epoch_idle & union_idle & emit_idle & !granted_valid & !second_valid
          & !desc_write_valid & !quick_write_valid & desc_queue_empty;
      top_idle <= links_idle & core_idle;
    end
  end

  assign cfg_run = run & !bist_busy;

  cmu_regs u_regs (
    .clk(clk),
    .reset(reset),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .tile_idle(tile_idle),
    .tile_rounds(tile_rounds),
    .tile_root_error(tile_root_error),
    .top_idle(top_idle),
    .window_done(emit_done != '0),
    .word_sent(result_valid & result_ready),
    .odd_set(odd_set),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .run(run),
    .max_rounds(cfg_max_rounds),
    .bist_start(bist_start)
  );

  cmu_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .reset(!apb_reset_n),
    .core_reset_n(core_reset_n),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

endmodule
