// Patch scheduler: slot headers, the line's hit mask and lane dispatch
//
// At each line start the 128 headers are compared with the line at once, giving the slots whose patch
// starts or continues there. Each slot keeps the start column of its next row, which the sums unit
// forwards as it stores the previous row, so a line needs no column reads. The scan then visits the
// line in windows of eight columns and picks one hit a cycle in column order, giving it the lowest
// lane that is free at its column, and sends the template fetch ahead of the pixels. A row that finds
// no free lane in time drops its patch for the frame, and every drop is counted.
module patch_scheduler
  import lobelia_pkg::*;
#(
  parameter int LEAD = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic filter_in_reset,

  input  logic line_start,
  input  logic [1:0] line_cam,
  input  logic [1:0] line_frame,
  input  logic [ROW_W-1:0] line_row,
  input  logic [1:0] line_tag,

  input  logic header_write,
  input  logic [6:0] header_write_slot,
  input  logic [PRED_W-1:0] header_write_pred,
  input  logic header_clear,
  input  logic [6:0] header_clear_slot,

  output logic [SLOTS-1:0] started,
  output logic [SLOTS-1:0] stale,
  output logic [SLOTS-1:0] dispatch_mask,
  input  logic [SLOTS-1:0] done,
  input  logic [1:0] done_set,
  input  logic [6:0] done_set_slot [2],

  output logic [1:0] column_request,
  output logic [5:0] column_address [2],
  input  logic [1:0] column_grant,

  input  logic [1:0] forward_valid,
  input  logic [1:0] forward_refresh,
  input  logic [5:0] forward_address [2],
  input  logic [2:0] forward_row [2],
  input  logic [PRED_W-1:0] forward_pred [2],

  input  logic [LANES-1:0] lane_entry_done,
  input  logic [1:0] queue_pop,

  output logic fetch_valid,
  output logic [6:0] fetch_slot,
  output logic [2:0] fetch_row,
  output logic [2:0] fetch_lane,
  output logic [COL_W-1:0] fetch_start,
  output logic [1:0] fetch_tag,

  output logic lane_overflow_drop,
  output logic slot_busy_drop
);

  // a row decided while elapsed reads e is in its lane's queue at e + FETCH, counted like the pixels
  localparam int FETCH = 5;
  localparam int LAST_START = COLUMNS - TEMPLATE_PIXELS;
  localparam int WINDOWS = COLUMNS / 8;
  localparam logic [COL_W-1:0] NO_COLUMN = '1;

  // Header fields and next-row columns are kept as bit planes, one SLOTS-wide vector per field bit.
  // The flops are the same, but every compare over all slots becomes a few wide operations, which
  // keeps the simulator's cost per cycle low.
  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] camera_plane [2];
  logic [SLOTS-1:0] frame_plane [2];
  logic [SLOTS-1:0] top_plane [ROW_W];
  logic [SLOTS-1:0] running;

  // start column of each slot's next row
  logic [SLOTS-1:0] column_plane [COL_W];
  logic [SLOTS-1:0] column_valid;

  // line compare
  logic event_start;
  logic [1:0] event_cam;
  logic [1:0] event_frame;
  logic [ROW_W-1:0] event_row;
  logic [1:0] event_tag;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] hit_mask;
  logic [SLOTS-1:0] orphan;
  logic hits_ready;
  logic [1:0] hits_cam;
  logic [1:0] hits_frame;
  logic [2:0] hits_row;
  logic [1:0] hits_tag;

  // scan
  logic scanning;
  logic [2:0] scan_row;
  logic [1:0] scan_tag;
  logic [11:0] elapsed;
  logic [7:0] window;
  // copies of the window number and of the one after it, each compared with a quarter of the columns
  logic [7:0] window_copy [4];
  logic [7:0] following_copy [4];
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] window_hits;
  logic [SLOTS-1:0] column_hits;
  logic [COL_W-1:0] column_start;
  logic [7:0] window_open;
  logic [SLOTS-1:0] window_load;
  logic [SLOTS-1:0] equal_now;
  logic [SLOTS-1:0] following_now;
  logic [SLOTS-1:0] window_equal;
  logic [SLOTS-1:0] window_following;
  logic [SLOTS-1:0] window_match;
  logic window_moved;
  logic compare_fresh;
  logic take_blocked;
  logic column_any;
  logic column_next;
  logic [SLOTS-1:0] next_hits;
  logic window_take;
  logic [SLOTS-1:0] dropped;
  logic [SLOTS-1:0] dropped_live;
  logic [7:0] load_any;
  logic [SLOTS-1:0] match_ahead;
  logic [2:0] load_first;
  logic [SLOTS-1:0] load_first_hits;
  logic [2:0] open_first;
  logic sub_more;
  logic [SLOTS-1:0] scan_pick;
  logic [SLOTS-1:0] other_pick;
  logic [SLOTS-1:0] pick;
  logic pick_scan;
  logic pick_drain;
  logic pick_refresh;
  logic scan_end;
  logic window_due;
  logic [SLOTS-1:0] abandoned;
  logic advance;

  // decision stage
  logic d_valid;
  logic [1:0] d_kind;
  logic [SLOTS-1:0] d_onehot;
  logic [COL_W-1:0] d_column;
  logic [6:0] d_slot;
  logic d_live;
  logic d_first;
  logic d_done;
  logic [2:0] d_top;
  logic [2:0] d_row;
  logic d_late;
  logic d_start_ok;
  logic d_scan;
  logic d_go;
  logic stall_lanes;
  logic [SLOTS-1:0] top_next;
  logic [2:0] next_scan_row;
  logic [SLOTS-1:0] slot_live;
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_room;
  logic [SLOTS-1:0] slot_go;
  logic [SLOTS-1:0] slot_last_row;
  logic [SLOTS-1:0] slot_accept;
  logic [SLOTS-1:0] slot_overflow;
  logic accept_lanes;
  logic [1:0] d_go_half;
  logic d_take;
  logic [6:0] reserved [2];
  logic [6:0] reserved_now [2];
  logic [6:0] reserved_less [2];
  logic [6:0] reserved_more [2];
  logic [2:0] room_at [2];
  logic [1:0] accept_to;
  logic [1:0] accept_late;
  logic [1:0] pop_late;
  logic [1:0] memory_room;
  logic d_accept;
  logic d_overflow;
  logic d_busy;
  logic d_stall;
  logic [COL_W:0] lane_free_from [LANES];
  logic [1:0] lane_credit [LANES];
  logic [1:0] lane_credit_next [LANES];
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_room_next;
  logic [LANES-1:0] lane_free;
  logic lane_any_free;
  logic lane_found;
  logic [2:0] lane_pick;

  // one decoder for each slot number that comes in
  logic [SLOTS-1:0] write_onehot;
  logic [SLOTS-1:0] clear_onehot;
  logic [SLOTS-1:0] ends_onehot;
  logic [SLOTS-1:0] forward_onehot;
  logic [SLOTS-1:0] refresh_onehot;

  // column refresh after a drop
  logic refresh_pending;
  logic [6:0] refresh_slot;

  localparam logic [1:0] KIND_SCAN = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_REFRESH = 2'd2;

  // Lowest set bit of a slot mask, through a log-depth prefix OR. The shorter mask & (~mask + 1)
  // synthesizes as a carry chain that costs the drain pick about 25 ps, so it is not used.
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] below;
    below = {mask[SLOTS-2:0], 1'b0};
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return mask & ~below;
  endfunction

  // More than one bit set, through a tree of pairs, so that it runs beside the lowest-bit prefix
  // rather than after it.
  function automatic logic several(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] any;
    logic [SLOTS-1:0] many;
    any = mask;
    many = '0;
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many[i] = many[2 * i] | many[2 * i + 1] | (any[2 * i] & any[2 * i + 1]);
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    return many[0];
  endfunction

  function automatic logic [6:0] encode(input logic [SLOTS-1:0] onehot);
    logic [6:0] index;
    for (int b = 0; b < 7; b++) begin
      index[b] = |(onehot & SLOT_INDEX_MASK[b]);
    end
    return index;
  endfunction

  // ---------------------------------------------------------------- line compare

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_start <= 1'b0;
      hits_ready <= 1'b0;
    end else begin
      event_start <= line_start;
      hits_ready <= event_start;
    end
  end

  always_ff @(posedge clk) begin
    event_cam <= line_cam;
    event_frame <= line_frame;
    event_row <= line_row;
    event_tag <= line_tag;
    hits_cam <= event_cam;
    hits_frame <= event_frame;
    hits_row <= event_row[2:0];
    hits_tag <= event_tag;
  end

  // A running patch continues on every line of its camera and frame, because rows come in order. One
  // whose frame has ended early has lost its rows and is dropped. The compare is registered, so a
  // slot dropped in the same cycle can still be among the hits, and the decision stage passes it over.
  always_comb begin
    logic [SLOTS-1:0] event_camera_match;
    logic [SLOTS-1:0] event_frame_match;
    logic [SLOTS-1:0] top_match;
    logic [SLOTS-1:0] hits_camera_match;
    logic [SLOTS-1:0] hits_frame_match;

    event_camera_match = '1;
    event_frame_match = '1;
    hits_camera_match = '1;
    hits_frame_match = '1;
    for (int b = 0; b < 2; b++) begin
      event_camera_match = event_camera_match & ~(camera_plane[b] ^ {SLOTS{event_cam[b]}});
      event_frame_match = event_frame_match & ~(frame_plane[b] ^ {SLOTS{event_frame[b]}});
      hits_camera_match = hits_camera_match & ~(camera_plane[b] ^ {SLOTS{hits_cam[b]}});
      hits_frame_match = hits_frame_match & ~(frame_plane[b] ^ {SLOTS{hits_frame[b]}});
    end

    top_match = '1;
    for (int b = 0; b < ROW_W; b++) begin
      top_match = top_match & ~(top_plane[b] ^ {SLOTS{event_row[b]}});
    end

    hit = valid & event_camera_match & event_frame_match & (running | (~started & top_match));
    orphan = running & hits_camera_match & ~hits_frame_match;
  end

  always_ff @(posedge clk) begin
    hit_mask <= hit;
  end

  // ---------------------------------------------------------------- scan

  // The window compare is registered. Every slot's column is compared with the next window and with
  // the one after it, and a flag that records last cycle's take chooses between them, so a take never
  // waits for the compare. A column written in the last cycle has a stale compare, so a take waits one
  // cycle after a forward to a slot that is still to be loaded. It also waits after every prediction,
  // which keeps the prediction's slot decoder off the flag.
  logic [SLOTS-1:0] at_column [8];

  // A taken window's hits are held by column, and the column being picked is copied into a register of
  // its own, from which the picks clear one hit a cycle. When a column's last hit is picked, the next
  // column that holds hits takes its place in the same cycle, and a take may go on while the window's
  // last column is being picked. If nothing else is waiting, the taken window's first column goes
  // straight into the column register, so a pick never waits for a take or for an empty column. The
  // picks only load the column register, which keeps the stall's fanout to 128 flops.
  logic [SLOTS-1:0] window_at [8];

  // lowest set bit of a column mask, as an index
  function automatic logic [2:0] first_column(input logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int j = 7; j >= 0; j--) begin
      if (mask[j]) begin
        index = 3'(j);
      end
    end
    return index;
  endfunction

  // window compare
  always_comb begin
    equal_now = '1;
    following_now = '1;
    for (int b = 0; b < COL_W - 3; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        equal_now[s] = equal_now[s] && (column_plane[b + 3][s] == window_copy[s / (SLOTS / 4)][b]);
        following_now[s] = following_now[s] && (column_plane[b + 3][s] == following_copy[s / (SLOTS / 4)][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_equal <= equal_now;
    window_following <= following_now;
  end

  // The columns of the window that a take would load are found a cycle ahead, from the compare that the
  // take flag will choose, to keep the reduction off the path to the column register. They are exact
  // whenever a take goes on: a forward or prediction to a waiting slot blocks the next take, and a slot
  // that a take loads never matches the following window.
  assign match_ahead = window_take ? following_now : equal_now;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      load_any[j] <= |(remaining & column_valid & match_ahead & at_column[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset || hits_ready) begin
      compare_fresh <= 1'b0;
      window_moved <= 1'b0;
    end else begin
      compare_fresh <= 1'b1;
      window_moved <= window_take;
    end
  end

  always_ff @(posedge clk) begin
    take_blocked <= header_write || ((forward_onehot & remaining) != '0);
  end

  always_comb begin
    window_match = window_moved ? window_following : window_equal;
    window_load = remaining & column_valid & window_match;

    for (int j = 0; j < 8; j++) begin
      at_column[j] = '1;
      for (int b = 0; b < 3; b++) begin
        at_column[j] = at_column[j] & (((j >> b) & 1) == 1 ? column_plane[b] : ~column_plane[b]);
      end
    end
    load_first = first_column(load_any);
    open_first = first_column(window_open);

    load_first_hits = '0;
    for (int j = 0; j < 8; j++) begin
      if (load_first == 3'(j)) begin
        load_first_hits = window_load & at_column[j];
      end
    end

    window_hits = column_hits;
    for (int j = 0; j < 8; j++) begin
      window_hits = window_hits | (window_at[j] & {SLOTS{window_open[j]}});
    end

    if (window_open != '0) begin
      next_hits = window_at[open_first];
    end else if (window_take) begin
      next_hits = load_first_hits;
    end else begin
      next_hits = '0;
    end
  end

  assign column_any = |column_hits;

  // One picker serves the scan, and between scans the count of dropped patches and the column refresh.
  assign pick_scan = scanning && column_any;
  assign pick_drain = !scanning && !hits_ready && (dropped_live != '0);
  assign pick_refresh = !scanning && !hits_ready && (dropped_live == '0) && !refresh_pending && (stale != '0)
                        && !(d_valid && (d_kind == KIND_REFRESH));

  // The scan and the picks between scans have pickers of their own. Window hits exist only while a
  // scan runs, and the other two pick only between scans, so at most one picker has a candidate and
  // the drop and refresh state stays off the scan's compare. A drained slot, like a picked hit, leaves
  // dropped a cycle after its pick. The two kinds between scans are picked apart and then selected,
  // so that neither waits for the other's reduction.
  assign dropped_live = dropped & ((d_valid && (d_kind == KIND_DRAIN)) ? ~d_onehot : '1);
  assign scan_pick = lowest(column_hits);
  assign sub_more = several(column_hits);
  assign other_pick = ({SLOTS{pick_drain}} & lowest(dropped_live)) | ({SLOTS{pick_refresh}} & lowest(stale));
  assign pick = scan_pick | other_pick;
  assign advance = !d_stall;
  // A window is taken no earlier than its pixels would reach a lane without the lead, which leaves
  // the scan enough lead for eight picks and gives late forwarded columns the most time to arrive.
  assign window_due = elapsed >= {1'b0, window, 3'b000};
  assign scan_end = scanning && !column_any && (window_open == '0) && ((remaining == '0) || (window == 8'(WINDOWS)));
  assign window_take = scanning && (window_open == '0) && (remaining != '0) && (window != 8'(WINDOWS)) && window_due
                       && compare_fresh && !take_blocked;

  // the column register takes the next column when it is empty or gives up its last hit
  assign column_next = !column_any || (pick_scan && advance && !sub_more);

  // hits that a new line or the scan's end leaves behind
  always_comb begin
    abandoned = '0;
    if (hits_ready) begin
      abandoned = remaining | window_hits | orphan | (d_onehot & slot_go & {SLOTS{d_scan && stall_lanes}});
    end else if (scan_end) begin
      abandoned = remaining;
    end
    abandoned = abandoned & valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      scanning <= 1'b0;
      remaining <= '0;
      for (int j = 0; j < 8; j++) begin
        window_at[j] <= '0;
      end
      window_open <= '0;
      column_hits <= '0;
      dropped <= '0;
      window <= '0;
      for (int q = 0; q < 4; q++) begin
        window_copy[q] <= '0;
        following_copy[q] <= 8'd1;
      end
    end else if (hits_ready) begin
      // a new line ends the last one's scan, and its hits that were not reached are dropped
      scanning <= 1'b1;
      window <= '0;
      for (int q = 0; q < 4; q++) begin
        window_copy[q] <= '0;
        following_copy[q] <= 8'd1;
      end
      remaining <= hit_mask & valid;
      for (int j = 0; j < 8; j++) begin
        window_at[j] <= '0;
      end
      window_open <= '0;
      column_hits <= '0;
      dropped <= dropped_live | abandoned;
    end else begin
      if (pick_scan && advance && sub_more) begin
        column_hits <= column_hits & ~scan_pick;
      end else if (column_next) begin
        column_hits <= next_hits;
      end

      if (window_take) begin
        for (int j = 0; j < 8; j++) begin
          window_at[j] <= window_load & at_column[j];
        end
        // a column that goes straight into the column register is not left open
        for (int j = 0; j < 8; j++) begin
          window_open[j] <= load_any[j] && !(column_next && (load_first == 3'(j)));
        end
        remaining <= remaining & ~window_load;
        window <= window + 1'b1;
        for (int q = 0; q < 4; q++) begin
          window_copy[q] <= window + 8'd1;
          following_copy[q] <= window + 8'd2;
        end
      end else if (column_next && (window_open != '0)) begin
        window_open[open_first] <= 1'b0;
      end
      if (scan_end) begin
        scanning <= 1'b0;
        remaining <= '0;
        dropped <= dropped_live | abandoned;
      end else begin
        dropped <= dropped_live;
      end
    end
  end

  // column of the hits in the column register
  always_ff @(posedge clk) begin
    if (column_next && (window_open != '0)) begin
      column_start <= {window - 1'b1, open_first};
    end else if (column_next && window_take) begin
      column_start <= {window, load_first};
    end
  end

  // elapsed counts the cycles since the line start reached this unit
  always_ff @(posedge clk) begin
    if (hits_ready) begin
      elapsed <= 12'd2;
      scan_row <= hits_row;
      scan_tag <= hits_tag;
    end else if (elapsed != '1) begin
      elapsed <= elapsed + 1'b1;
    end
  end

  // ---------------------------------------------------------------- decision

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      d_valid <= 1'b0;
    end else if (hits_ready) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= pick_scan || pick_drain || pick_refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d_onehot <= pick;
      d_column <= column_start;
      if (pick_scan) begin
        d_kind <= KIND_SCAN;
      end else if (pick_drain) begin
        d_kind <= KIND_DRAIN;
      end else begin
        d_kind <= KIND_REFRESH;
      end
    end
  end

  // The slot's state, taken through its one-hot pick. A slot that is not running starts only at its
  // top row. The hit compare is a cycle old, so a patch dropped in that cycle can still show up here,
  // and it is passed over. The stall holds the pick stage, so what it needs is formed per slot first
  // and reduced once, rather than encoded and compared after the reduction. slot_live is a register
  // loaded from the slot's next state, so the header compare stays off the stall.
  always_comb begin
    slot_last_row = '1;
    for (int b = 0; b < 3; b++) begin
      slot_last_row = slot_last_row & ~(top_plane[b] ^ {SLOTS{next_scan_row[b]}});
    end
    slot_busy = ~running & done;
    for (int s = 0; s < SLOTS; s++) begin
      slot_room[s] = memory_room[s % 2];
    end

    d_slot = encode(d_onehot);
    d_live = |(d_onehot & valid & (running | ~started));
    d_first = |(d_onehot & ~running);
    d_done = |(d_onehot & done);
    for (int b = 0; b < 3; b++) begin
      d_top[b] = |(d_onehot & top_plane[b]);
    end
    slot_go = slot_live & ~slot_busy & slot_room;

    // the room is applied after the reduction over each macro's slots, to keep its fanout off the path
    d_go_half = '0;
    for (int s = 0; s < SLOTS; s++) begin
      d_go_half[s % 2] = d_go_half[s % 2] | (d_onehot[s] & slot_live[s] & ~slot_busy[s]);
    end
    d_go = |(d_go_half & memory_room);
  end

  assign d_row = scan_row - d_top;
  assign next_scan_row = scan_row + 3'd1;
  assign d_start_ok = !d_first || (d_row == 3'd0);

  // Rows accepted for each prediction memory and not yet taken from its completion queue. Short lines of
  // one camera can come faster than a memory stores their rows, so a row is accepted only while this
  // count is below what the path can hold: three rows in each lane's template queue, one in each lane's
  // output register and the queue's depth. A row that finds it full is dropped with its patch. An evenly
  // loaded band at four lanes peaks at 17, so a bound of one row per lane would drop its rows.
  // The decision and the queue's pop are registered and added into the count a cycle later, so they
  // feed only flops. The count's compares for one less, the same and one more are registered with it,
  // and the registered decision and pop select the room from them, which is exactly the room after
  // the last cycle's changes.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      reserved_now[m] = reserved[m] + 7'(accept_late[m]) - 7'(pop_late[m]);
      reserved_less[m] = reserved_now[m] - 7'd1;
      reserved_more[m] = reserved_now[m] + 7'd1;
      accept_to[m] = d_scan && accept_lanes && d_go_half[m] && memory_room[m] && !filter_in_reset;
      if (accept_late[m] && !pop_late[m]) begin
        memory_room[m] = room_at[m][2];
      end else if (!accept_late[m] && pop_late[m]) begin
        memory_room[m] = room_at[m][0];
      end else begin
        memory_room[m] = room_at[m][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        reserved[m] <= '0;
        room_at[m] <= '1;
        accept_late[m] <= 1'b0;
        pop_late[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        reserved[m] <= reserved_now[m];
        room_at[m][0] <= reserved_less[m] < 7'(CQ_DEPTH + 4 * LANES);
        room_at[m][1] <= reserved_now[m] < 7'(CQ_DEPTH + 4 * LANES);
        room_at[m][2] <= reserved_more[m] < 7'(CQ_DEPTH + 4 * LANES);
        accept_late[m] <= accept_to[m];
        pop_late[m] <= queue_pop[m];
      end
    end
  end

  // lanes free at the row's column, lowest first
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_free[l] = lane_free_from[l] <= {1'b0, d_column};
    end
    lane_any_free = |lane_free;
    lane_found = 1'b0;
    lane_pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_free[l] && lane_room[l]) begin
        lane_found = 1'b1;
        lane_pick = 3'(l);
      end
    end
  end

  assign d_late = ({1'b0, elapsed} + 13'(FETCH)) > (13'(LEAD) + {2'b00, d_column});
  assign d_scan = d_valid && (d_kind == KIND_SCAN);
  assign d_take = d_scan && d_live && d_start_ok;
  assign d_busy = d_take && d_first && d_done;
  assign d_accept = d_scan && d_go && accept_lanes;
  assign stall_lanes = !d_late && lane_any_free && !lane_found && (d_column <= COL_W'(LAST_START));
  assign accept_lanes = !d_late && lane_found && (d_column <= COL_W'(LAST_START));

  // The decision's outcome for each slot, formed from the slot's own flops and the lane state, so
  // that the slot state does not wait for the reduction over the one-hot pick.
  assign slot_accept = d_onehot & slot_go & {SLOTS{d_scan && accept_lanes}};
  assign slot_overflow = d_onehot & slot_live & ~slot_busy & {SLOTS{d_scan}}
                         & ~(slot_go & {SLOTS{accept_lanes || stall_lanes}});
  assign d_stall = d_scan && d_go && stall_lanes;
  assign d_overflow = d_take && !d_busy && !d_accept && !d_stall;

  assign dispatch_mask = d_valid ? d_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      lane_overflow_drop <= 1'b0;
      slot_busy_drop <= 1'b0;
    end else begin
      fetch_valid <= d_accept && !filter_in_reset;
      lane_overflow_drop <= !filter_in_reset && (d_overflow || (d_valid && (d_kind == KIND_DRAIN)));
      slot_busy_drop <= !filter_in_reset && d_busy;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= d_slot;
    fetch_row <= d_row;
    fetch_lane <= lane_pick;
    fetch_start <= d_column;
    fetch_tag <= scan_tag;
  end

  // lane bookkeeping, by column; every lane is free from column 0 of a new line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_free_from[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (hits_ready) begin
          lane_free_from[l] <= '0;
        end else if (d_accept && (lane_pick == 3'(l))) begin
          lane_free_from[l] <= {1'b0, d_column} + 12'd8;
        end
      end
    end
  end

  // Queue credits follow the lanes, which run on through a filter reset. The dispatch decision and the
  // lane's row end both come late, so they only select among counts prepared from the flops.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic credit_add;
      credit_add = d_accept && !filter_in_reset && (lane_pick == 3'(l));
      if (credit_add && !lane_entry_done[l]) begin
        lane_credit_next[l] = lane_credit[l] + 2'd1;
        lane_room_next[l] = lane_credit[l] != 2'd2;
      end else if (!credit_add && lane_entry_done[l]) begin
        lane_credit_next[l] = lane_credit[l] - 2'd1;
        lane_room_next[l] = lane_credit[l] != 2'd0;
      end else begin
        lane_credit_next[l] = lane_credit[l];
        lane_room_next[l] = lane_credit[l] != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_credit[l] <= '0;
      end
      lane_room <= '1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_credit[l] <= lane_credit_next[l];
        lane_room[l] <= lane_room_next[l];
      end
    end
  end

  // ---------------------------------------------------------------- column refresh

  // one read at a time; its return through the forward port clears the stale bit
  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      refresh_pending <= 1'b0;
    end else if (d_valid && (d_kind == KIND_REFRESH) && !refresh_pending) begin
      refresh_pending <= 1'b1;
    end else if (forward_refresh != 2'b00) begin
      refresh_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid && (d_kind == KIND_REFRESH) && !refresh_pending) begin
      refresh_slot <= d_slot;
    end
  end

  logic refresh_issued;

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      refresh_issued <= 1'b0;
    end else if (d_valid && (d_kind == KIND_REFRESH) && !refresh_pending) begin
      refresh_issued <= 1'b0;
    end else if (column_grant != 2'b00) begin
      refresh_issued <= 1'b1;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      column_request[m] = refresh_pending && !refresh_issued && (refresh_slot[0] == (m == 1));
      column_address[m] = refresh_slot[6:1];
    end
  end

  // ---------------------------------------------------------------- forwarded columns

  // start column of the row after the stored one, or of row 0 when the patch is over or dropped
  logic [SLOTS/2-1:0] next_select [2];
  logic [1:0] next_refresh;
  logic [COL_W-1:0] next_column [2];
  logic [1:0] next_restart;
  logic [COL_W-1:0] next_left [2];
  logic [COL_W-1:0] next_start [2];

  for (genvar m = 0; m < 2; m++) begin : g_forward
    logic [3:0] following;
    logic signed [13:0] shift;
    logic signed [12:0] start;
    logic [COL_W-1:0] left;
    logic signed [DRIFT_W-1:0] drift;

    assign left = forward_pred[m][SW_LEFT_LSB +: COL_W];
    assign drift = forward_pred[m][SW_DRIFT_LSB +: DRIFT_W];
    assign following = {1'b0, forward_row[m]} + 4'd1;
    assign shift = $signed({1'b0, following}) * drift;
    assign start = $signed({2'b00, left}) + 13'(shift >>> 4);

    // the forwarded slot is decoded before its register, to keep the decoder off the column write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_select[m] <= '0;
      end else begin
        for (int i = 0; i < SLOTS / 2; i++) begin
          next_select[m][i] <= forward_valid[m] && (forward_address[m] == 6'(i));
        end
      end
    end

    always_ff @(posedge clk) begin
      next_refresh[m] <= forward_refresh[m];
      next_restart[m] <= forward_refresh[m] || (forward_row[m] == 3'd7)
                         || !running[{forward_address[m], (m == 1)}];
      next_left[m] <= left;
      if ((start < 0) || (start > 13'(LAST_START))) begin
        next_start[m] <= NO_COLUMN;
      end else begin
        next_start[m] <= start[COL_W-1:0];
      end
    end

    // The choice between row 0's column and the next row's is registered apart, to keep the slot's
    // running bit and the drift product in separate paths.
    assign next_column[m] = next_restart[m] ? next_left[m] : next_start[m];
  end

  // ---------------------------------------------------------------- slot state

  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] started_next;
  logic [SLOTS-1:0] running_next;

  logic [SLOTS-1:0] accept_first;
  logic [SLOTS-1:0] accept_last;
  logic [SLOTS-1:0] dropped_now;
  logic [SLOTS-1:0] decided;

  always_comb begin
    write_onehot = '0;
    clear_onehot = '0;
    ends_onehot = '0;
    forward_onehot = '0;
    refresh_onehot = '0;
    write_onehot[header_write_slot] = header_write;
    clear_onehot[header_clear_slot] = header_clear;
    for (int m = 0; m < 2; m++) begin
      ends_onehot[done_set_slot[m]] = ends_onehot[done_set_slot[m]] || done_set[m];
      for (int i = 0; i < SLOTS / 2; i++) begin
        forward_onehot[2 * i + m] = next_select[m][i];
        refresh_onehot[2 * i + m] = next_select[m][i] && next_refresh[m];
      end
    end
    accept_first = slot_accept & ~running;
    accept_last = slot_accept & slot_last_row;
    dropped_now = slot_overflow | (abandoned & running);
    decided = slot_accept | slot_overflow;

    valid_next = (valid | write_onehot) & ~clear_onehot;
    started_next = (started | accept_first) & ~ends_onehot & ~dropped_now & ~clear_onehot;
    running_next = (running | accept_first) & ~accept_last & ~dropped_now & ~clear_onehot;

    // top row against the scan's row, both as they will be next cycle
    top_next = '1;
    for (int b = 0; b < 3; b++) begin
      top_next = top_next & ~(((write_onehot & {SLOTS{header_write_pred[SW_TOP_LSB + b]}}) | (~write_onehot & top_plane[b]))
                              ^ {SLOTS{hits_ready ? hits_row[b] : scan_row[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      valid <= '0;
      started <= '0;
      running <= '0;
      slot_live <= '0;
      stale <= '0;
    end else begin
      valid <= valid_next;
      started <= started_next;
      running <= running_next;
      slot_live <= valid_next & (running_next | (~started_next & top_next));
      // a dropped or retired patch may still have rows on their way to the slot word
      stale <= (stale & ~refresh_onehot) | dropped_now | (clear_onehot & (running | started));
    end
  end

  // A forwarded column is taken only for a patch that still has rows to come, and otherwise row 0's,
  // so a late forward of a dropped patch leaves the slot ready for its next start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= (column_valid & ~decided) | write_onehot | forward_onehot;
    end
  end

  // Header fields and columns load through enables. A prediction's left column wins over a forward
  // to the same slot in the same cycle.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < SLOTS / 2; i++) begin
        if (next_select[m][i]) begin
          for (int b = 0; b < COL_W; b++) begin
            column_plane[b][2 * i + m] <= next_column[m][b];
          end
        end
      end
    end

    if (header_write) begin
      for (int b = 0; b < 2; b++) begin
        camera_plane[b][header_write_slot] <= header_write_pred[SW_CAM_LSB + b];
        frame_plane[b][header_write_slot] <= header_write_pred[SW_FRAME_LSB + b];
      end
      for (int b = 0; b < ROW_W; b++) begin
        top_plane[b][header_write_slot] <= header_write_pred[SW_TOP_LSB + b];
      end
      for (int b = 0; b < COL_W; b++) begin
        column_plane[b][header_write_slot] <= header_write_pred[SW_LEFT_LSB + b];
      end
    end
  end

endmodule
