`default_nettype none

module coincidence (
  input  logic                clk,
  input  logic                rst,
  input  dpp_pkg::stream_t    in,
  input  logic                in_valid,
  output logic                in_ready,
  input  dpp_pkg::ts_t        in_horizon,
  input  dpp_pkg::coinc_cfg_t cfg,
  input  dpp_pkg::cell_t      cell_map [dpp_pkg::CHANNELS],
  output dpp_pkg::cluster_t   out,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [31:0]         early_closes,
  output logic [31:0]         rejected,
  output logic [31:0]         pileup_drops
);

  import dpp_pkg::*;

  localparam int SLOTS = CLUSTER_SLOTS;
  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int SEED_BITS = 12;
  localparam int SUM_BITS = 17;
  localparam logic [SUM_BITS-1:0] SUM_LIMIT = SUM_BITS'(1) << 16;
  localparam int OUT_DEPTH = 4;

  typedef logic [SLOTS-1:0]      slot_set_t;
  typedef logic [INDEX_BITS-1:0] slot_index_t;
  typedef logic [CHANNELS-1:0]   cell_set_t;
  typedef logic [SEED_BITS-1:0]  seed_t;

  // per slot totals, kept in distributed ram
  typedef struct packed {
    logic [SUM_BITS-1:0]    sum;
    logic [4:0]             mult;
    logic [ENERGY_BITS-1:0] peak;
    logic [3:0]             peak_channel;
    logic [3:0]             flags;
  } totals_t;

  typedef enum logic [2:0] {
    OP_TICK, OP_ALLOC, OP_JOIN, OP_EARLY, OP_WAIT
  } op_t;

  typedef enum logic [2:0] {
    PHASE_COMPARE, PHASE_UPDATE, PHASE_TAKE_PARTNER, PHASE_ORDER_PARTNER, PHASE_JOIN_PARTNER
  } phase_t;

  function automatic slot_index_t encode(input slot_set_t onehot);
    slot_index_t index = '0;
    for (int i = 0; i < SLOTS; i++)
      if (onehot[i])
        index |= slot_index_t'(i);
    return index;
  endfunction

  function automatic slot_set_t lowest(input slot_set_t set);
    return set & (~set + 1'b1);
  endfunction

  // the bit of a one-hot set and every bit above it, from the encoded position, so that no
  // carry or prefix chain forms across the set
  function automatic slot_set_t and_above(input slot_set_t onehot);
    slot_set_t   result;
    slot_index_t position;
    position = encode(onehot);
    for (int k = 0; k < SLOTS; k++)
      result[k] = |onehot && slot_index_t'(k) >= position;
    return result;
  endfunction

  // neighbor masks, one channel per cycle over three register stages because
  // the cell map and the diagonal bit only change while stopped
  cell_set_t                  neighbors [CHANNELS];
  cell_t [CHANNELS-1:0]       cells;
  logic [3:0]                 scan;
  logic [3:0]                 scan_row_index;
  cell_t                      scan_cell;
  cell_set_t                  scan_row;
  logic [3:0]                 scan_write_index;
  cell_set_t                  scan_write_row;
  logic                       table_ready;

  always_comb
    for (int n = 0; n < CHANNELS; n++)
      cells[n] = cell_map[n];

  // a is b + 1 without wrapping, written out so that it maps to plain luts
  function automatic logic above(input logic [3:0] a, input logic [3:0] b);
    logic found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] low;
      low = 4'((5'd1 << k) - 5'd1);
      found |= a[k] && !b[k] && (a & low) == 4'd0 && (b & low) == low && (a >> (k + 1)) == (b >> (k + 1));
    end
    return found;
  endfunction

  // with diagonal set, a cell at the same place counts as a neighbor too
  always_comb
    for (int n = 0; n < CHANNELS; n++) begin
      logic row_same;
      logic row_step;
      logic col_same;
      logic col_step;
      row_same = scan_cell.row == cells[n].row;
      row_step = above(scan_cell.row, cells[n].row) || above(cells[n].row, scan_cell.row);
      col_same = scan_cell.col == cells[n].col;
      col_step = above(scan_cell.col, cells[n].col) || above(cells[n].col, scan_cell.col);
      scan_row[n] = scan_row_index != 4'(n) && scan_cell.enable && cells[n].enable &&
        (cfg.diagonal ? (row_same || row_step) && (col_same || col_step)
                      : row_same && col_step || col_same && row_step);
    end

  always_ff @(posedge clk) begin
    scan <= scan + 1'b1;
    scan_cell <= cells[scan];
    scan_row_index <= scan;
    scan_write_index <= scan_row_index;
    scan_write_row <= scan_row;
    neighbors[scan_write_index] <= scan_write_row;
    if (scan_write_index == 4'd15)
      table_ready <= 1'b1;
    if (rst) begin
      scan <= '0;
      scan_row_index <= '0;
      scan_write_index <= '0;
      table_ready <= 1'b0;
    end
  end

  // slot state
  slot_set_t busy;
  slot_set_t open;
  slot_set_t pending;
  slot_set_t marker_slot;
  slot_set_t early;
  cell_set_t [SLOTS-1:0] member;
  cell_set_t [SLOTS-1:0] accept;
  seed_t [SLOTS-1:0]     seed_low;

  // age order: the busy slots in seed order, oldest in entry 0. a slot that
  // is merged away leaves the queue, and the entries above it move down.
  slot_index_t queue [SLOTS];
  slot_set_t   queued;
  slot_index_t head;
  slot_set_t   head_slot;

  assign head = queue[0];
  assign head_slot = slot_set_t'(1) << head;

  // control state
  phase_t    phase;
  op_t       op;
  slot_set_t closing_q;
  slot_set_t candidates_q;
  slot_set_t target;
  logic      advance_q;
  ts_t       now_q;
  ts_t       now_end_q;
  logic      pass_q;
  slot_set_t others;
  slot_set_t merge_slot;
  logic      consume;
  slot_set_t others_next;

  // partner: the item as a one-member cluster, or a slot being merged
  cell_set_t   partner_member;
  cell_set_t   partner_accept;
  totals_t     partner;
  logic        partner_marker;
  slot_set_t   partner_slot;
  slot_index_t partner_index;

  // a merge keeps the older of the target and the partner. swap is set for
  // the join cycle when that is the partner, and base holds the target's
  // masks for the lookup correction.
  logic        swap;
  cell_set_t   base_member;
  cell_set_t   base_accept;
  slot_set_t   target_at;
  slot_set_t   partner_at;
  slot_set_t   target_from;
  slot_set_t   partner_from;

  // input item with its window arithmetic done ahead
  logic      item_valid;
  stream_t   item;
  cell_set_t item_cell;
  cell_set_t item_neighbors;
  seed_t     item_close_from;
  logic      load;
  logic      item_valid_next;
  ts_t       item_time_next;
  cell_set_t item_cell_next;
  seed_t     item_close_from_next;

  // room is !item_valid || consume kept in its own register, so that the load
  // is one lut deep ahead of the lookups
  logic      room;

  // the load leaves the reset out, so that it stays off the window arithmetic
  // behind it. in a reset cycle it loads an item that item_valid then drops.
  assign in_ready = !rst && table_ready && room;
  assign load = in_valid && table_ready && room;
  assign item_valid_next = load || (item_valid && !consume);
  assign item_time_next = load ? in.ev.ts : item.ev.ts;
  assign item_cell_next = !load ? item_cell : (in.marker ? '0 : cell_set_t'(1) << in.source);
  assign item_close_from_next = load ? in.ev.ts[SEED_BITS-1:0] - SEED_BITS'(cfg.window) : item_close_from;

  always_ff @(posedge clk) begin
    if (load) begin
      item <= in;
      item_neighbors <= in.marker ? '0 : neighbors[in.source];
    end
    item_cell <= item_cell_next;
    item_close_from <= item_close_from_next;
    item_valid <= item_valid_next && !rst;
  end

  // stream time, two registers deep
  ts_t   tau;
  ts_t   tau_time;
  seed_t tau_close_from_next;

  assign tau_close_from_next = tau[SEED_BITS-1:0] - SEED_BITS'(cfg.window);

  always_ff @(posedge clk) begin
    tau <= in_horizon;
    tau_time <= tau;
  end

  // the item arrives from a register slice, so stream time may pass an item
  // that waits there, but only while the unit holds or loads another one.
  // the slice is reset with the unit, and no item reaches it before the
  // table is ready.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && table_ready && in_valid && !item_valid_next)
      assert (tau <= in.ev.ts) else $error("stream time passed an item waiting at the input");
`endif

  // reference time: every open slot was seeded in (reference - window, reference]
  ts_t reference;
  ts_t reference_end;
  ts_t reference_next;
  ts_t reference_end_next;

  assign reference_next = phase == PHASE_UPDATE && advance_q ? now_q : reference;
  assign reference_end_next = phase == PHASE_UPDATE && advance_q ? now_end_q : reference_end;

  always_ff @(posedge clk)
    if (rst) begin
      reference <= '0;
      reference_end <= '0;
    end else begin
      reference <= reference_next;
      reference_end <= reference_end_next;
    end

  // the time and accept compares of the next compare stage are made a cycle
  // ahead, so that stage starts from registers. the 12-bit difference is exact
  // because open seeds are within one window of the reference and the
  // reference within one window of now, and a larger step closes every slot.
  // only the slot written by an update changes its masks or seed, so every
  // slot is looked up in its own registers and the written one is corrected.
  // a cell that the other side brings into its reach needs the members of
  // both, so that part is added in the compare stage.
  logic      advance;
  logic      close_all;
  slot_set_t expired;
  slot_set_t hit;
  logic      reach;
  logic      mask_write;
  logic      seed_write;
  slot_set_t mask_slot;
  cell_set_t member_new;
  cell_set_t other_member;
  cell_set_t other_accept;

  assign other_member = swap ? base_member : partner_member;
  assign other_accept = swap ? base_accept : partner_accept;

  // pass mode taken from a register beside the lookups, because the settings
  // copy can be placed far from them. it follows the settings one cycle late.
  logic pass;

  always_ff @(posedge clk)
    pass <= cfg.mode == COINC_PASS;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (load || item_valid))
      assert (pass == (cfg.mode == COINC_PASS)) else $error("pass register out of step with the mode");
`endif

  always_ff @(posedge clk) begin
    ts_t       now_next;
    seed_t     close_from_next;
    logic      advance_next;
    cell_set_t lookup_held;
    cell_set_t lookup_loaded;
    logic      stale_held;
    logic      stale_loaded;
    logic      target_expired;
    seed_t     target_behind;
    now_next = item_valid_next ? item_time_next : tau;
    close_from_next = item_valid_next ? item_close_from_next : tau_close_from_next;
    advance_next = now_next >= reference_next;

    // the lookups of the held item and of a loaded one are both made, and the
    // load, which comes from the merge, only selects between them
    lookup_held = pass ? '0 : item_cell;
    lookup_loaded = pass || in.marker ? '0 : cell_set_t'(1) << in.source;
    stale_held = seed_write || (mask_write && |(other_member & lookup_held));
    stale_loaded = seed_write || (mask_write && |(other_member & lookup_loaded));
    target_behind = close_from_next - now_q[SEED_BITS-1:0];
    target_expired = !target_behind[SEED_BITS-1];
    reach <= load ? mask_write && |(other_accept & lookup_loaded & ~member_new)
                  : mask_write && |(other_accept & lookup_held & ~member_new);
    advance <= advance_next;
    close_all <= advance_next && now_next >= reference_end_next;
    for (int i = 0; i < SLOTS; i++) begin
      seed_t behind;
      behind = close_from_next - seed_low[i];
      expired[i] <= seed_write && target[i] ? target_expired : !behind[SEED_BITS-1];
      hit[i] <= load ? !(stale_loaded && mask_slot[i]) && |(accept[i] & lookup_loaded)
                     : !(stale_held && mask_slot[i]) && |(accept[i] & lookup_held);
    end
  end

  // compare stage
  // accept never holds a member cell and is empty for a marker slot, so a
  // hit alone makes a candidate
  ts_t       now;
  slot_set_t closing;
  slot_set_t candidates;
  slot_set_t join_slot;
  slot_set_t free_slot;
  logic      all_open;
  op_t       op_next;

  assign now      = item_valid ? item.ev.ts : tau_time;

  always_comb
    for (int i = 0; i < SLOTS; i++) begin
      logic closes;
      closes = close_all || (advance && expired[i]);
      closing[i] = open[i] && closes;
      candidates[i] = open[i] && (hit[i] || (reach && target[i])) && !closes;
    end

  // the item joins any candidate, and the merges that follow keep the oldest
  assign join_slot = lowest(candidates);
  assign free_slot = lowest(~busy);
  assign all_open  = &(open & ~closing);

  always_comb
    if (!item_valid)
      op_next = OP_TICK;
    else if (|candidates)
      op_next = OP_JOIN;
    else if (all_open)
      op_next = OP_EARLY;
    else if (&busy)
      op_next = OP_WAIT;
    else
      op_next = OP_ALLOC;

  always_ff @(posedge clk)
    room <= rst || !item_valid_next || (phase == PHASE_COMPARE && (op_next == OP_ALLOC || op_next == OP_JOIN));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (room == (!item_valid || consume)) else $error("room out of step with the item register");
`endif

  // mask updates. the target's new masks are formed once and loaded into its
  // registers, and ram copies serve the reads of the target's accept mask and
  // of the partner's masks.
  slot_index_t target_index;
  slot_index_t merge_index;
  slot_index_t mask_index;
  cell_set_t   member_partner [SLOTS];
  cell_set_t   accept_target [SLOTS];
  cell_set_t   accept_partner [SLOTS];
  cell_set_t   accept_new;
  cell_set_t   target_member;

  assign seed_write = phase == PHASE_UPDATE && op == OP_ALLOC;
  assign mask_write = seed_write || (phase == PHASE_UPDATE && op == OP_JOIN) || phase == PHASE_JOIN_PARTNER;
  assign mask_slot = swap ? partner_slot : target;
  assign mask_index = swap ? partner_index : target_index;

  always_comb begin
    target_member = '0;
    for (int i = 0; i < SLOTS; i++)
      target_member |= member[i] & {CHANNELS{target[i]}};
    if (seed_write) begin
      member_new = partner_member;
      accept_new = partner_accept;
    end else begin
      member_new = partner_member | target_member;
      accept_new = (accept_target[target_index] | partner_accept) & ~member_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (mask_write && mask_slot[i]) begin
        member[i] <= member_new;
        accept[i] <= accept_new;
      end
      if (seed_write && target[i])
        seed_low[i] <= now_q[SEED_BITS-1:0];
    end
    if (mask_write) begin
      member_partner[mask_index] <= member_new;
      accept_target[mask_index] <= accept_new;
      accept_partner[mask_index] <= accept_new;
    end
  end

  // totals ram, one copy per read port
  totals_t     totals_update [SLOTS];
  totals_t     totals_partner [SLOTS];
  totals_t     totals_emit [SLOTS];
  ts_t         seed_time [SLOTS];

  assign merge_index = encode(merge_slot);

  assign target_index = encode(target);

  // the next slot to merge is picked as soon as the set of others changes
  always_comb begin
    others_next = others;
    if (phase == PHASE_UPDATE && op == OP_JOIN)
      others_next = candidates_q & ~target;
    else if (phase == PHASE_TAKE_PARTNER)
      others_next = others & ~merge_slot;
  end

  always_ff @(posedge clk) begin
    others <= rst ? '0 : others_next;
    merge_slot <= lowest(others_next);
  end

  // write back stage, one cycle after the update
  logic        write_valid;
  logic        write_new;
  slot_index_t write_index;
  totals_t     write_base;
  totals_t     write_partner;
  totals_t     combined;

  // the target is read in the update cycle. the last write before it ends
  // that cycle's predecessor at the latest, so the read sees it.
  always_ff @(posedge clk)
    write_base <= totals_update[target_index];

  always_comb begin
    logic [SUM_BITS:0] sum;
    logic [5:0]        mult;
    sum = {1'b0, write_base.sum} + {1'b0, write_partner.sum};
    mult = {1'b0, write_base.mult} + {1'b0, write_partner.mult};
    combined.sum = sum >= (SUM_BITS + 1)'(SUM_LIMIT) ? SUM_LIMIT : sum[SUM_BITS-1:0];
    combined.mult = mult[5] ? 5'd31 : mult[4:0];
    if (write_partner.peak > write_base.peak ||
        (write_partner.peak == write_base.peak && write_partner.peak_channel < write_base.peak_channel)) begin
      combined.peak = write_partner.peak;
      combined.peak_channel = write_partner.peak_channel;
    end else begin
      combined.peak = write_base.peak;
      combined.peak_channel = write_base.peak_channel;
    end
    combined.flags = write_base.flags | write_partner.flags;
    if (write_new)
      combined = write_partner;
  end

  always_ff @(posedge clk)
    if (write_valid) begin
      totals_update[write_index] <= combined;
      totals_partner[write_index] <= combined;
      totals_emit[write_index] <= combined;
    end

  // emission takes the head of the queue once it is pending, because every
  // pending slot is older than every open one. it stops while a merge may
  // take an entry out of the queue.
  logic        read_valid;
  slot_set_t   read_pick;
  slot_index_t read_index;
  logic        emit_fire;
  logic        format_valid;
  logic [2:0]  out_count;
  logic        head_pending;

  assign emit_fire = (phase == PHASE_COMPARE || phase == PHASE_UPDATE) && head_pending &&
                     ({2'b0, read_valid} + {2'b0, format_valid} + out_count < 3'(OUT_DEPTH));

  // head_pending is formed a cycle ahead from the entry that will be the
  // head. a slot that closes in the same cycle is seen one cycle late, which
  // only delays its emission.
  always_ff @(posedge clk) begin
    slot_set_t second_slot;
    second_slot = slot_set_t'(1) << queue[1];
    if (emit_fire)
      head_pending <= queued[1] && |(pending & second_slot);
    else
      head_pending <= queued[0] && |(pending & head_slot);
    if (rst)
      head_pending <= 1'b0;
  end

  // queue moves: a new slot goes in above the last entry, the head leaves on
  // emission, and the younger slot of a merge leaves from where it is
  logic      push;
  slot_set_t shift;
  logic      shifting;
  slot_set_t write_at;

  assign push = seed_write;

  always_comb begin
    shift = '0;
    if (emit_fire)
      shift = '1;
    else if (phase == PHASE_JOIN_PARTNER)
      shift = swap ? target_from : partner_from;
    shifting = emit_fire || phase == PHASE_JOIN_PARTNER;
    write_at = '0;
    if (push)
      write_at = shifting ? queued & ~(queued >> 1) : ~queued & {queued[SLOTS-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++)
      if (write_at[k])
        queue[k] <= target_index;
      else if (shift[k])
        queue[k] <= k == SLOTS - 1 ? '0 : queue[(k + 1) % SLOTS];
    if (push && !shifting)
      queued <= {queued[SLOTS-2:0], 1'b1};
    else if (shifting && !push)
      queued <= queued >> 1;
    if (rst)
      queued <= '0;
  end

  // control loop
  always_ff @(posedge clk) begin
    write_valid <= 1'b0;

    case (phase)
      PHASE_COMPARE: begin
        op <= op_next;
        consume <= op_next == OP_ALLOC || op_next == OP_JOIN;
        closing_q <= closing;
        candidates_q <= candidates;
        target <= join_slot | (|candidates ? '0 : (all_open ? head_slot : free_slot));
        advance_q <= advance;
        now_q <= now;
        now_end_q <= now + TS_BITS'(cfg.window);
        pass_q <= cfg.mode == COINC_PASS;
        partner_member <= item_cell;
        partner_accept <= item_neighbors;
        partner_marker <= item.marker;
        partner.sum <= SUM_BITS'(item.ev.energy);
        partner.mult <= item.marker ? 5'd0 : 5'd1;
        partner.peak <= item.ev.energy;
        partner.peak_channel <= item.source;
        partner.flags <= item.ev.flags;
        phase <= PHASE_UPDATE;
      end

      PHASE_UPDATE: begin
        consume <= 1'b0;
        for (int i = 0; i < SLOTS; i++)
          if (closing_q[i]) begin
            open[i] <= 1'b0;
            pending[i] <= 1'b1;
          end
        phase <= PHASE_COMPARE;

        case (op)
          OP_ALLOC: begin
            for (int i = 0; i < SLOTS; i++)
              if (target[i]) begin
                busy[i] <= 1'b1;
                open[i] <= !pass_q;
                pending[i] <= pass_q;
                marker_slot[i] <= partner_marker;
                early[i] <= 1'b0;
              end
            seed_time[target_index] <= now_q;
            write_valid <= 1'b1;
            write_new <= 1'b1;
            write_index <= target_index;
            write_partner <= partner;
          end

          // the item joins the target at once, and the other candidates are
          // merged with it afterwards while the next item waits
          OP_JOIN: begin
            write_valid <= 1'b1;
            write_new <= 1'b0;
            write_index <= target_index;
            write_partner <= partner;
            if (|(candidates_q & ~target))
              phase <= PHASE_TAKE_PARTNER;
          end

          // every slot is open, so the head of the queue is the oldest
          OP_EARLY:
            for (int i = 0; i < SLOTS; i++)
              if (target[i]) begin
                open[i] <= 1'b0;
                pending[i] <= 1'b1;
                early[i] <= 1'b1;
              end

          default: ;
        endcase
      end

      PHASE_TAKE_PARTNER: begin
        partner_member <= member_partner[merge_index];
        partner_accept <= accept_partner[merge_index];
        partner <= totals_partner[merge_index];
        partner_slot <= merge_slot;
        partner_index <= merge_index;
        base_member <= target_member;
        base_accept <= accept_target[target_index];
        for (int k = 0; k < SLOTS; k++) begin
          target_at[k] <= queued[k] && queue[k] == target_index;
          partner_at[k] <= queued[k] && queue[k] == merge_index;
        end
`ifndef SYNTHESIS
        for (int k = 0; k < SLOTS; k++)
          for (int j = 0; j < k; j++)
            assert (!(queued[k] && queued[j] && queue[k] == queue[j])) else $error("slot queued twice");
`endif
        phase <= PHASE_ORDER_PARTNER;
      end

      // the one-hot positions compare as numbers, the lower one is older
      PHASE_ORDER_PARTNER: begin
        swap <= partner_at < target_at;
        target_from <= and_above(target_at);
        partner_from <= and_above(partner_at);
        phase <= PHASE_JOIN_PARTNER;
      end

      // the combined slot is written into the older of the two, and the
      // younger is freed
      PHASE_JOIN_PARTNER: begin
        for (int i = 0; i < SLOTS; i++)
          if (swap ? target[i] : partner_slot[i]) begin
            busy[i] <= 1'b0;
            open[i] <= 1'b0;
          end
        target <= mask_slot;
        swap <= 1'b0;
        write_valid <= 1'b1;
        write_new <= 1'b0;
        write_index <= mask_index;
        write_partner <= partner;
        if (|others)
          phase <= PHASE_TAKE_PARTNER;
        else
          phase <= PHASE_COMPARE;
      end

      default:
        phase <= PHASE_COMPARE;
    endcase

    if (emit_fire)
      for (int i = 0; i < SLOTS; i++)
        if (head_slot[i])
          pending[i] <= 1'b0;
    if (read_valid)
      for (int i = 0; i < SLOTS; i++)
        if (read_pick[i])
          busy[i] <= 1'b0;

    if (rst) begin
      phase <= PHASE_COMPARE;
      consume <= 1'b0;
      busy <= '0;
      open <= '0;
      pending <= '0;
      swap <= 1'b0;
      write_valid <= 1'b0;
    end
  end

  // emission pipeline: slot read, then mode rules
  totals_t    format_totals;
  ts_t        format_seed;
  logic       format_marker;
  logic       format_early;
  cluster_t   out_queue [OUT_DEPTH];
  logic [1:0] out_read;
  logic [1:0] out_write;
  logic       keep;
  logic       count_reject;
  logic       count_pileup;
  cluster_t   formatted;
  logic       out_pop;

  always_ff @(posedge clk) begin
    read_valid <= emit_fire;
    read_pick <= head_slot;
    read_index <= head;

    format_valid <= read_valid;
    format_totals <= totals_emit[read_index];
    format_seed <= seed_time[read_index];
    format_marker <= |(marker_slot & read_pick);
    format_early <= |(early & read_pick);

    if (rst) begin
      read_valid <= 1'b0;
      format_valid <= 1'b0;
    end
  end

  always_comb begin
    logic clipped;
    clipped = format_totals.sum >= SUM_LIMIT;
    formatted.marker = format_marker;
    formatted.source = format_totals.peak_channel;
    formatted.mult = format_totals.mult;
    formatted.ts = format_seed;
    formatted.energy = clipped ? 16'hffff : format_totals.sum[ENERGY_BITS-1:0];
    formatted.flags = '0;
    formatted.flags[FLAG_CLIPPED] = format_totals.flags[FLAG_CLIPPED] || clipped;
    formatted.flags[FLAG_EARLY] = format_early;
    keep = 1'b1;
    count_reject = 1'b0;
    count_pileup = 1'b0;
    if (format_marker || cfg.mode == COINC_PASS) begin
      formatted.flags = format_totals.flags;
      formatted.energy = format_totals.peak;
    end else if (format_totals.flags[FLAG_NOENERGY]) begin
      keep = 1'b0;
      count_pileup = 1'b1;
    end else if (cfg.mode == COINC_REJECT && format_totals.mult > 5'd1) begin
      keep = 1'b0;
      count_reject = 1'b1;
    end
  end

  assign out_pop = out_valid && out_ready;
  assign out_valid = out_count != 0;
  assign out = out_queue[out_read];

  always_ff @(posedge clk) begin
    if (format_valid && keep)
      out_queue[out_write] <= formatted;

    if (rst) begin
      out_read <= '0;
      out_write <= '0;
      out_count <= '0;
      early_closes <= '0;
      rejected <= '0;
      pileup_drops <= '0;
    end else begin
      if (format_valid && keep)
        out_write <= out_write + 1'b1;
      if (out_pop)
        out_read <= out_read + 1'b1;
      out_count <= out_count + 3'(format_valid && keep) - 3'(out_pop);
      if (phase == PHASE_UPDATE && op == OP_EARLY)
        early_closes <= early_closes + 1'b1;
      if (format_valid && count_reject)
        rejected <= rejected + 1'b1;
      if (format_valid && count_pileup)
        pileup_drops <= pileup_drops + 1'b1;
    end
  end

endmodule
