// Patch scheduler: slot headers, per-line plans and lane dispatch
//
// For each camera the planner compares all 128 headers with the camera's next line, reads each hit's
// left column and drift from its slot word, and links the hits into a list ordered by start column.
// When the line starts, the dispatcher follows the list one node a cycle, gives each patch row the
// lowest lane that is free at its column, and sends the template fetch, LEAD cycles ahead of the
// pixels. A row that finds no free lane drops its patch for the frame.
module patch_scheduler
  import lobelia_pkg::*;
#(
  parameter int LEAD = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic filter_in_reset,

  input  logic line_start,
  input  logic line_end,
  input  logic [1:0] line_cam,
  input  logic [1:0] line_frame,
  input  logic [ROW_W-1:0] line_row,
  input  logic line_eof,
  input  logic [1:0] line_tag,

  input  logic header_write,
  input  logic [6:0] header_write_slot,
  input  logic [PRED_W-1:0] header_write_pred,
  input  logic header_clear,
  input  logic [6:0] header_clear_slot,

  output logic [SLOTS-1:0] started,
  input  logic [SLOTS-1:0] done,
  input  logic [1:0] done_set,
  input  logic [6:0] done_set_slot [2],
  output logic [1:0] dispatch_valid,
  output logic [6:0] dispatch_slot [2],

  output logic [1:0] column_request,
  output logic [5:0] column_address [2],
  input  logic [1:0] column_grant,
  input  logic [1:0] column_valid,
  input  logic [PRED_W-1:0] column_pred [2],

  input  logic [LANES-1:0] lane_entry_done,

  output logic fetch_valid,
  output logic [6:0] fetch_slot,
  output logic [2:0] fetch_row,
  output logic [2:0] fetch_lane,
  output logic [COL_W-1:0] fetch_start,
  output logic [1:0] fetch_tag,

  output logic lane_overflow_drop,
  output logic slot_busy_drop,
  output logic edge_drop,
  output logic unplanned_line
);

  // a row decided while elapsed reads e is in its lane's queue at e + FETCH, counted like the pixels
  localparam int FETCH = 5;
  localparam int LAST_START = COLUMNS - TEMPLATE_PIXELS;
  localparam int WINDOWS = COLUMNS / 8;

  // slot headers
  logic [SLOTS-1:0] valid;
  logic [1:0] camera [SLOTS];
  logic [1:0] frame [SLOTS];
  logic [ROW_W-1:0] top [SLOTS];
  logic [SLOTS-1:0] planned;
  logic [SLOTS-1:0] in_list;
  logic [1:0] list_cam [SLOTS];

  // plan nodes
  logic [COL_W-1:0] node_start [SLOTS];
  logic [2:0] node_row [SLOTS];
  logic [6:0] node_next [SLOTS];

  // per-camera plans
  logic [ROW_W-1:0] target_row [CAMERAS];
  logic [1:0] target_frame [CAMERAS];
  logic [CAMERAS-1:0] plan_request;
  logic [CAMERAS-1:0] plan_ready;
  logic [ROW_W-1:0] plan_row [CAMERAS];
  logic [1:0] plan_frame [CAMERAS];
  logic [6:0] plan_head [CAMERAS];
  logic [7:0] plan_count [CAMERAS];
  logic [CAMERAS-1:0] list_discard;
  logic [CAMERAS-1:0] list_discard_now;

  // line events, registered twice so that the plan check has a cycle of its own
  logic event_start;
  logic event_eof;
  logic [1:0] event_cam;
  logic [1:0] event_frame;
  logic [ROW_W-1:0] event_row;
  logic [1:0] event_tag;
  logic check_start;
  logic check_eof;
  logic check_match;
  logic check_eof_keeps;
  logic [1:0] check_cam;
  logic [1:0] check_frame;
  logic [ROW_W-1:0] check_row;
  logic [1:0] check_tag;
  logic [ROW_W+1:0] check_next;

  // planner
  typedef enum logic [3:0] {
    PLAN_IDLE,
    PLAN_COMPARE,
    PLAN_MARK,
    PLAN_READ,
    PLAN_LOAD,
    PLAN_SCAN,
    PLAN_SUB,
    PLAN_PICK,
    PLAN_FINISH
  } plan_state_t;

  plan_state_t plan_state;
  logic [1:0] plan_cam;
  logic [1:0] plan_pointer;
  logic [ROW_W-1:0] work_row;
  logic [ROW_W-4:0] work_block_before;
  logic [1:0] work_frame;
  logic work_current;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] plan_mask;
  logic [SLOTS-1:0] read_onehot;
  logic read_found;
  logic [6:0] read_first;
  logic request_valid;
  logic [6:0] request_slot;
  logic request_grant;
  logic [1:0] queued;
  logic [6:0] queued_slot [2];
  logic queue_room;
  logic [1:0] flight_valid;
  logic [6:0] flight_slot [2];
  logic [2:0] flight_row [2];
  logic return_valid;
  logic [6:0] return_slot;
  logic [2:0] return_row;
  logic [COL_W-1:0] return_left;
  logic signed [DRIFT_W-1:0] return_drift;
  logic signed [13:0] return_shift;
  logic signed [11:0] return_start;
  logic start_valid;
  logic [6:0] start_slot;
  logic [COL_W-1:0] start_column;
  logic start_in_range;
  logic reads_idle;
  logic [SLOTS-1:0] window_hits;
  logic [SLOTS-1:0] sub_mask;
  logic [SLOTS-1:0] candidate_onehot;
  logic [7:0] window;
  logic [7:0] sub_any;
  logic [7:0] sub_found;
  logic [2:0] sub;
  logic candidate_found;
  logic [6:0] candidate;
  logic [6:0] list_head;
  logic append_valid;
  logic [6:0] append_tail;
  logic [6:0] append_slot;
  logic [6:0] list_tail;
  logic [7:0] list_count;
  logic [1:0] request_pick;
  logic request_found;

  // dispatcher
  logic walk_active;
  logic [1:0] walk_cam;
  logic [1:0] walk_tag;
  logic [6:0] walk_slot;
  logic [7:0] walk_remaining;
  logic [11:0] elapsed;
  logic pend_valid;
  logic [1:0] pend_cam;
  logic [1:0] pend_tag;
  logic [6:0] pend_head;
  logic [7:0] pend_count;
  logic [11:0] pend_elapsed;
  logic take_line;
  logic unplanned;
  logic camera_walking;
  logic camera_planning;
  logic walk_step;
  logic walk_done;
  logic line_switch;
  logic d1_valid;
  logic [6:0] d1_slot;
  logic [COL_W-1:0] d1_start;
  logic [2:0] d1_row;
  logic [1:0] d1_tag;
  logic d1_live;
  logic d1_busy;
  logic d1_late;
  logic d1_accept;
  logic d1_stall;
  logic d1_overflow;
  logic d1_advance;
  logic d2_start;
  logic d2_drop;
  logic [6:0] d2_slot;
  logic [COL_W:0] lane_free_from [LANES];
  logic [1:0] lane_credit [LANES];
  logic [1:0] lane_credit_next [LANES];
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_free;
  logic lane_any_free;
  logic lane_found;
  logic [2:0] lane_pick;

  logic [SLOTS-1:0] started_clear;

  // next line after a given one
  function automatic logic [ROW_W+1:0] next_line(input logic [ROW_W-1:0] row, input logic [1:0] frame_number);
    if (row == ROW_W'(ROWS - 1)) begin
      return {frame_number + 2'd1, {ROW_W{1'b0}}};
    end
    return {frame_number, row + 1'b1};
  endfunction

  // lowest set bit of a slot mask, as a one-hot mask and as a number; the prefix OR is a log-depth tree
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] below;
    below = {mask[SLOTS-2:0], 1'b0};
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return mask & ~below;
  endfunction

  function automatic logic [6:0] encode(input logic [SLOTS-1:0] onehot);
    logic [6:0] index;
    for (int b = 0; b < 7; b++) begin
      logic [SLOTS-1:0] select;
      for (int s = 0; s < SLOTS; s++) begin
        select[s] = onehot[s] && ((s >> b) & 1) == 1;
      end
      index[b] = |select;
    end
    return index;
  endfunction

  // ---------------------------------------------------------------- line events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_start <= 1'b0;
      event_eof <= 1'b0;
      check_start <= 1'b0;
      check_eof <= 1'b0;
    end else begin
      event_start <= line_start;
      event_eof <= line_end && line_eof;
      check_start <= event_start;
      check_eof <= event_eof;
    end
  end

  always_ff @(posedge clk) begin
    event_cam <= line_cam;
    event_frame <= line_frame;
    event_row <= line_row;
    event_tag <= line_tag;
    check_cam <= event_cam;
    check_frame <= event_frame;
    check_row <= event_row;
    check_tag <= event_tag;
    check_next <= next_line(event_row, event_frame);
    check_match <= plan_ready[event_cam] && (plan_row[event_cam] == event_row) && (plan_frame[event_cam] == event_frame);
    check_eof_keeps <= (plan_row[event_cam] == '0) && (plan_frame[event_cam] == event_frame + 1'b1);
  end

  // ---------------------------------------------------------------- planner

  // requests served in turn
  always_comb begin
    request_found = 1'b0;
    request_pick = plan_pointer;
    for (int i = 0; i < CAMERAS; i++) begin
      if (!request_found && plan_request[2'(plan_pointer + i)]) begin
        request_found = 1'b1;
        request_pick = 2'(plan_pointer + i);
      end
    end
  end

  // Header compare with the line being planned. The row is at most seven below the top when the
  // upper bits match and the lower ones do not pass the line's, or when the top sits in the block of
  // eight rows before and its lower bits lie above the line's.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic same_block;
      logic block_before;
      logic covers;
      logic first_row;
      same_block = top[s][ROW_W-1:3] == work_row[ROW_W-1:3];
      block_before = top[s][ROW_W-1:3] == work_block_before;
      covers = (same_block && (top[s][2:0] <= work_row[2:0])) || (block_before && (top[s][2:0] > work_row[2:0]));
      first_row = same_block && (top[s][2:0] == work_row[2:0]);
      hit[s] = valid[s] && (camera[s] == plan_cam) && (frame[s] == work_frame) && !in_list[s]
               && covers && (first_row ? !started[s] : started[s]);
    end
  end

  // column reads, one at a time
  // the sub-column mask holds the hits still to be read while the columns are fetched
  assign read_onehot = lowest(sub_mask);
  assign read_found = (plan_state == PLAN_READ) && (sub_mask != '0);
  assign read_first = encode(read_onehot);
  // A two-entry queue between the pick and the macro port, so that the grant, which comes late in the
  // cycle from the port scheduler, moves only the queue and never the slot mask.
  assign request_valid = queued != 2'd0;
  assign request_slot = queued_slot[0];
  assign request_grant = request_valid && column_grant[request_slot[0]];
  assign queue_room = queued != 2'd2;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      column_request[m] = request_valid && (request_slot[0] == (m == 1));
      column_address[m] = request_slot[6:1];
    end
  end

  // the word arrives two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      flight_valid <= '0;
      return_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      queued <= queued + 2'(read_found && queue_room) - 2'(request_grant);
      flight_valid <= {flight_valid[0], request_grant};
      return_valid <= flight_valid[1];
      start_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_grant) begin
      queued_slot[0] <= queued_slot[1];
    end
    if (read_found && queue_room) begin
      if ((queued == 2'd0) || ((queued == 2'd1) && request_grant)) begin
        queued_slot[0] <= read_first;
      end else begin
        queued_slot[1] <= read_first;
      end
    end
    flight_slot[0] <= request_slot;
    flight_row[0] <= node_row[request_slot];
    flight_slot[1] <= flight_slot[0];
    flight_row[1] <= flight_row[0];
    return_slot <= flight_slot[1];
    return_row <= flight_row[1];
    return_left <= column_pred[flight_slot[1][0]][SW_LEFT_LSB +: COL_W];
    return_drift <= column_pred[flight_slot[1][0]][SW_DRIFT_LSB +: DRIFT_W];
    start_slot <= return_slot;
    start_column <= return_start[COL_W-1:0];
    start_in_range <= (return_start >= 0) && (return_start <= LAST_START);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (flight_valid[1] == (column_valid != 2'b00)) else $error("column read returned out of step");
    end
  end

  // start column of the hit's row
  assign return_shift = $signed({1'b0, return_row}) * return_drift;
  assign return_start = $signed({1'b0, return_left}) + 12'(return_shift >>> 4);

  assign reads_idle = !read_found && !request_valid && (flight_valid == '0) && !return_valid && !start_valid;
  assign edge_drop = start_valid && !start_in_range;

  // sort window and sub-column
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      window_hits[s] = plan_mask[s] && (node_start[s][COL_W-1:3] == window);
    end
    sub_found = '0;
    for (int j = 0; j < 8; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (window_hits[s] && (node_start[s][2:0] == j)) begin
          sub_found[j] = 1'b1;
        end
      end
    end
    sub = '0;
    for (int j = 7; j >= 0; j--) begin
      if (sub_any[j]) begin
        sub = 3'(j);
      end
    end
  end

  assign candidate_onehot = lowest(sub_mask);
  assign candidate_found = sub_mask != '0;
  assign candidate = encode(candidate_onehot);
  // registered, so a target that moves in the plan's last cycle is caught by the line start's check
  always_ff @(posedge clk) begin
    work_current <= (target_row[plan_cam] == work_row) && (target_frame[plan_cam] == work_frame);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_state <= PLAN_IDLE;
      plan_cam <= '0;
      plan_pointer <= '0;
      sub_mask <= '0;
      plan_mask <= '0;
      window <= '0;
      sub_any <= '0;
      list_head <= '0;
      list_tail <= '0;
      list_count <= '0;
    end else begin
      case (plan_state)
        PLAN_IDLE: begin
          if (request_found) begin
            plan_state <= PLAN_COMPARE;
            plan_cam <= request_pick;
            plan_pointer <= request_pick + 1'b1;
          end
        end
        PLAN_COMPARE: begin
          sub_mask <= hit;
          plan_state <= PLAN_MARK;
        end
        PLAN_MARK: begin
          plan_mask <= sub_mask;
          plan_state <= PLAN_READ;
        end
        PLAN_READ: begin
          if (queue_room) begin
            sub_mask <= sub_mask & ~read_onehot;
          end
          if (edge_drop) begin
            plan_mask[start_slot] <= 1'b0;
          end
          if (reads_idle) begin
            plan_state <= PLAN_LOAD;
            window <= '0;
            list_count <= '0;
          end
        end
        PLAN_LOAD: begin
          sub_any <= sub_found;
          plan_state <= PLAN_SCAN;
        end
        PLAN_SCAN: begin
          if (plan_mask == '0) begin
            plan_state <= PLAN_FINISH;
          end else if (sub_any != '0) begin
            plan_state <= PLAN_SUB;
          end else if (window == 8'(WINDOWS - 1)) begin
            plan_state <= PLAN_FINISH;
          end else begin
            window <= window + 1'b1;
            plan_state <= PLAN_LOAD;
          end
        end
        PLAN_SUB: begin
          for (int s = 0; s < SLOTS; s++) begin
            sub_mask[s] <= window_hits[s] && (node_start[s][2:0] == sub);
          end
          sub_any[sub] <= 1'b0;
          plan_state <= PLAN_PICK;
        end
        PLAN_PICK: begin
          if (candidate_found) begin
            sub_mask <= sub_mask & ~candidate_onehot;
            plan_mask <= plan_mask & ~candidate_onehot;
            list_tail <= candidate;
            list_count <= list_count + 1'b1;
            if (list_count == '0) begin
              list_head <= candidate;
            end
          end else if (sub_any != '0) begin
            plan_state <= PLAN_SUB;
          end else if (window == 8'(WINDOWS - 1)) begin
            plan_state <= PLAN_FINISH;
          end else begin
            window <= window + 1'b1;
            plan_state <= PLAN_LOAD;
          end
        end
        PLAN_FINISH: begin
          plan_state <= PLAN_IDLE;
        end
        default: begin
          plan_state <= PLAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((plan_state == PLAN_IDLE) && request_found) begin
      work_row <= target_row[request_pick];
      work_block_before <= target_row[request_pick][ROW_W-1:3] - 1'b1;
      work_frame <= target_frame[request_pick];
    end
  end

  // a picked node is linked behind the list's tail a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= (plan_state == PLAN_PICK) && candidate_found && (list_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    append_tail <= list_tail;
    append_slot <= candidate;
  end

  // ---------------------------------------------------------------- per-camera plan state

  assign take_line = check_start && check_match && !pend_valid;
  assign unplanned = check_start && !take_line;
  assign unplanned_line = unplanned;
  assign camera_walking = (walk_active && (walk_cam == check_cam)) || (pend_valid && (pend_cam == check_cam));
  assign camera_planning = (plan_state != PLAN_IDLE) && (plan_cam == check_cam);
  assign walk_done = walk_active && (walk_remaining == '0) && !d1_valid;

  // plans whose lists are given up, a camera at a time, applied a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_discard <= '0;
    end else begin
      list_discard <= list_discard_now;
    end
  end

  always_comb begin
    list_discard_now = '0;
    if (unplanned && !camera_walking && !camera_planning) begin
      list_discard_now[check_cam] = 1'b1;
    end
    if (check_eof && plan_ready[check_cam] && !check_eof_keeps) begin
      list_discard_now[check_cam] = 1'b1;
    end
    if ((plan_state == PLAN_FINISH) && !work_current) begin
      list_discard_now[plan_cam] = 1'b1;
    end
    if (walk_done) begin
      list_discard_now[walk_cam] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_request <= '1;
      plan_ready <= '0;
      for (int c = 0; c < CAMERAS; c++) begin
        target_row[c] <= '0;
        target_frame[c] <= '0;
      end
    end else begin
      if ((plan_state == PLAN_IDLE) && request_found) begin
        plan_request[request_pick] <= 1'b0;
      end

      // a finished plan is kept only if its line is still the next one
      if (plan_state == PLAN_FINISH) begin
        if (work_current) begin
          plan_ready[plan_cam] <= 1'b1;
        end else begin
          plan_request[plan_cam] <= 1'b1;
        end
      end

      // walk over, plan the camera's next line
      if (walk_done) begin
        plan_request[walk_cam] <= 1'b1;
      end

      // a line starts
      if (check_start) begin
        {target_frame[check_cam], target_row[check_cam]} <= check_next;
        plan_ready[check_cam] <= 1'b0;
        if (unplanned && !camera_walking && !camera_planning) begin
          plan_request[check_cam] <= 1'b1;
        end
      end

      // a frame ends early
      if (check_eof) begin
        target_row[check_cam] <= '0;
        target_frame[check_cam] <= check_frame + 1'b1;
        if (plan_ready[check_cam] && !check_eof_keeps) begin
          plan_ready[check_cam] <= 1'b0;
          plan_request[check_cam] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((plan_state == PLAN_FINISH) && work_current) begin
      plan_row[plan_cam] <= work_row;
      plan_frame[plan_cam] <= work_frame;
      plan_head[plan_cam] <= list_head;
      plan_count[plan_cam] <= list_count;
    end
  end

  // ---------------------------------------------------------------- dispatcher

  assign walk_step = walk_active && (walk_remaining != '0) && (!d1_valid || d1_advance);
  assign line_switch = (take_line && !walk_active) || (!take_line && pend_valid && (!walk_active || walk_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_remaining <= '0;
      pend_valid <= 1'b0;
    end else begin
      if (walk_step) begin
        walk_remaining <= walk_remaining - 1'b1;
      end
      if (walk_done) begin
        walk_active <= 1'b0;
      end
      if (take_line && walk_active) begin
        pend_valid <= 1'b1;
      end else if (take_line) begin
        walk_active <= 1'b1;
        walk_remaining <= plan_count[check_cam];
      end else if (pend_valid && (!walk_active || walk_done)) begin
        pend_valid <= 1'b0;
        walk_active <= 1'b1;
        walk_remaining <= pend_count;
      end
    end
  end

  // elapsed reads the cycles since the line start less one; it is read only while the line's walk lasts
  always_ff @(posedge clk) begin
    elapsed <= elapsed + 1'b1;
    pend_elapsed <= pend_elapsed + 1'b1;
    if (walk_step) begin
      walk_slot <= node_next[walk_slot];
    end
    if (take_line && walk_active) begin
      pend_cam <= check_cam;
      pend_tag <= check_tag;
      pend_head <= plan_head[check_cam];
      pend_count <= plan_count[check_cam];
      pend_elapsed <= 12'd2;
    end else if (take_line) begin
      walk_cam <= check_cam;
      walk_tag <= check_tag;
      walk_slot <= plan_head[check_cam];
      elapsed <= 12'd2;
    end else if (pend_valid && (!walk_active || walk_done)) begin
      walk_cam <= pend_cam;
      walk_tag <= pend_tag;
      walk_slot <= pend_head;
      elapsed <= pend_elapsed + 1'b1;
    end
  end

  // node read, with the slot's state taken along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else if (d1_advance) begin
      d1_valid <= walk_step;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d1_slot <= walk_slot;
      d1_start <= node_start[walk_slot];
      d1_row <= node_row[walk_slot];
      d1_tag <= walk_tag;
      d1_live <= valid[walk_slot] && planned[walk_slot] && ((node_row[walk_slot] == 3'd0) || started[walk_slot]);
      d1_busy <= (node_row[walk_slot] == 3'd0) && (started[walk_slot] || done[walk_slot]);
    end
  end

  assign dispatch_valid = {d1_valid, walk_active};
  assign dispatch_slot[0] = walk_slot;
  assign dispatch_slot[1] = d1_slot;

  // lanes free at the row's column, lowest first
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_free[l] = lane_free_from[l] <= {1'b0, d1_start};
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

  // decision on the row in D1
  assign d1_late = ({1'b0, elapsed} + 13'(FETCH)) > (13'(LEAD) + {2'b00, d1_start});
  // while the filter is in reset every slot is retired, so rows in flight are passed over
  assign d1_accept = d1_valid && d1_live && !d1_busy && !d1_late && lane_found && !filter_in_reset;
  assign d1_overflow = d1_valid && d1_live && !d1_busy && (d1_late || !lane_any_free) && !filter_in_reset;
  assign d1_stall = d1_valid && d1_live && !d1_busy && !d1_late && lane_any_free && !lane_found && !filter_in_reset;
  assign d1_advance = !d1_stall;

  assign lane_overflow_drop = d1_overflow;
  assign slot_busy_drop = d1_valid && d1_live && d1_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      d2_start <= 1'b0;
      d2_drop <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_free_from[l] <= '0;
      end
    end else begin
      fetch_valid <= d1_accept;
      d2_start <= d1_accept && (d1_row == 3'd0);
      d2_drop <= d1_overflow;
      for (int l = 0; l < LANES; l++) begin
        if (line_switch) begin
          lane_free_from[l] <= '0;
        end else if (d1_accept && (lane_pick == 3'(l))) begin
          lane_free_from[l] <= {1'b0, d1_start} + 12'd8;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= d1_slot;
    fetch_row <= d1_row;
    fetch_lane <= lane_pick;
    fetch_start <= d1_start;
    fetch_tag <= d1_tag;
    d2_slot <= d1_slot;
  end

  // queue credits follow the lanes, which run on through a filter reset
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_credit_next[l] = lane_credit[l] + 2'(d1_accept && (lane_pick == 3'(l))) - 2'(lane_entry_done[l]);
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
        lane_room[l] <= lane_credit_next[l] != 2'd3;
      end
    end
  end

  // ---------------------------------------------------------------- slot state

  always_comb begin
    started_clear = '0;
    if (d2_drop) begin
      started_clear[d2_slot] = 1'b1;
    end
    if (edge_drop) begin
      started_clear[start_slot] = 1'b1;
    end
    for (int m = 0; m < 2; m++) begin
      if (done_set[m]) begin
        started_clear[done_set_slot[m]] = 1'b1;
      end
    end
    if (header_clear) begin
      started_clear[header_clear_slot] = 1'b1;
    end
    // a line without a plan ends every patch of its camera
    for (int s = 0; s < SLOTS; s++) begin
      if (unplanned && (camera[s] == check_cam)) begin
        started_clear[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || filter_in_reset) begin
      valid <= '0;
      started <= '0;
      planned <= '0;
    end else begin
      if (d2_start) begin
        started[d2_slot] <= 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (started_clear[s]) begin
          started[s] <= 1'b0;
        end
      end
      if (plan_state == PLAN_MARK) begin
        planned <= planned | sub_mask;
      end
      if (header_write) begin
        valid[header_write_slot] <= 1'b1;
        planned[header_write_slot] <= 1'b0;
      end
      if (header_clear) begin
        valid[header_clear_slot] <= 1'b0;
        planned[header_clear_slot] <= 1'b0;
      end
    end
  end

  // List membership outlives a filter reset: plans and walks run on, passing over the retired slots,
  // and each list is given up in the usual way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_list <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (plan_state == PLAN_MARK) begin
          in_list[s] <= sub_mask[s] || (in_list[s] && !list_discard[list_cam[s]]);
        end else if (list_discard[list_cam[s]]) begin
          in_list[s] <= 1'b0;
        end
      end
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (header_write) begin
      camera[header_write_slot] <= header_write_pred[SW_CAM_LSB +: 2];
      frame[header_write_slot] <= header_write_pred[SW_FRAME_LSB +: 2];
      top[header_write_slot] <= header_write_pred[SW_TOP_LSB +: ROW_W];
    end
    if (plan_state == PLAN_MARK) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sub_mask[s]) begin
          list_cam[s] <= plan_cam;
        end
      end
    end
  end

  // plan nodes
  always_ff @(posedge clk) begin
    if (plan_state == PLAN_MARK) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sub_mask[s]) begin
          node_row[s] <= work_row[2:0] - top[s][2:0];
        end
      end
    end
    if (start_valid) begin
      node_start[start_slot] <= start_column;
    end
    if (append_valid) begin
      node_next[append_tail] <= append_slot;
    end
  end

endmodule
