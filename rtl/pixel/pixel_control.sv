`default_nettype none

module pixel_control
  import dpp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // settings
  input  logic                   run,
  input  logic                   mapping_mode,
  input  logic [7:0]             run_number,
  input  logic                   external_advance,
  input  logic                   software_advance,
  input  logic                   gate_enable,
  input  logic                   gate_active_low,

  // board inputs, asynchronous
  input  wire                    pixel_adv,
  input  wire                    gate_in,

  // per ADC, aligned with the samples
  input  logic [1:0]             adc_lanes_valid,

  // a STOP marker left the cluster fork
  input  logic                   stop_passed,

  output logic                   sample_ce,
  output logic                   sample_ce_next,
  output logic [COARSE_BITS-1:0] time_now,
  output logic                   boundary_ce,
  output logic                   counter_latch,
  output logic                   gate_veto,
  output logic                   running,
  output logic [31:0]            pixel_number,
  output logic [15:0]            marker_drops,

  // merge input 16
  output stream_t                marker_head,
  output logic                   marker_valid,
  input  logic                   marker_pop,
  output ts_t                    marker_horizon
);

  // the sample presented in a sample_ce cycle has index time_now, and the
  // base is never cleared by a run start. Units far from here register
  // sample_ce_next into their own copy of the strobe.
  assign sample_ce_next = !rst && !sample_ce;

  always_ff @(posedge clk) begin
    sample_ce <= sample_ce_next;
    if (rst)
      time_now <= '0;
    else if (sample_ce)
      time_now <= time_now + 1'b1;
  end

  // board inputs
  logic advance_sync;
  logic advance_seen;
  logic gate_sync;

  sync_bit advance_sync_bit (.clk(clk), .d(pixel_adv), .q(advance_sync));
  sync_bit gate_sync_bit (.clk(clk), .d(gate_in), .q(gate_sync));

  // requests wait for the next sample and carry its index
  logic advance_pending;
  logic start_pending;
  logic stop_pending;
  logic run_previous;

  logic starting;
  logic stopping;
  logic boundary;

  logic run_active;

  assign starting = !sample_ce && start_pending && !run_active;
  assign stopping = !sample_ce && stop_pending && run_active;
  assign boundary = !sample_ce && advance_pending && run_active && !stopping;

  always_ff @(posedge clk) begin
    advance_seen <= advance_sync;
    if (rst) begin
      advance_pending <= 1'b0;
      start_pending <= 1'b0;
      stop_pending <= 1'b0;
      run_previous <= 1'b0;
    end else begin
      run_previous <= run;
      if (!sample_ce) begin
        advance_pending <= 1'b0;
        start_pending <= 1'b0;
        stop_pending <= 1'b0;
      end
      if ((external_advance && advance_sync && !advance_seen) || software_advance)
        advance_pending <= 1'b1;
      if (run && !run_previous)
        start_pending <= 1'b1;
      if (!run && run_previous)
        stop_pending <= 1'b1;
    end
  end

  // run state and pixel number, decided in the cycle ahead of the sample
  logic mark_start;
  logic mark_stop;
  logic mark_boundary;

  always_ff @(posedge clk)
    if (rst) begin
      run_active <= 1'b0;
      pixel_number <= '0;
      boundary_ce <= 1'b0;
      mark_start <= 1'b0;
      mark_stop <= 1'b0;
      mark_boundary <= 1'b0;
    end else begin
      boundary_ce <= boundary;
      mark_start <= starting;
      mark_stop <= stopping;
      mark_boundary <= boundary;
      if (starting) begin
        run_active <= 1'b1;
        pixel_number <= '0;
      end else if (stopping) begin
        run_active <= 1'b0;
      end else if (boundary) begin
        pixel_number <= pixel_number + 1'b1;
      end
    end

  // gate veto for the next sample
  always_ff @(posedge clk)
    if (rst)
      gate_veto <= 1'b0;
    else if (!sample_ce)
      gate_veto <= gate_enable && (gate_sync ^ gate_active_low);

  // channel life from the lane flags of the current sample
  logic [CHANNELS-1:0] alive;
  logic [CHANNELS-1:0] alive_now;
  logic [CHANNELS-1:0] going_dead;
  logic [CHANNELS-1:0] coming_alive;

  assign alive_now = {{ADC_CHANNELS{adc_lanes_valid[1]}}, {ADC_CHANNELS{adc_lanes_valid[0]}}};
  assign going_dead = sample_ce ? alive & ~alive_now : '0;
  assign coming_alive = sample_ce ? ~alive & alive_now : '0;

  // one request word per sample holds every marker of that sample
  typedef struct packed {
    logic [COARSE_BITS-1:0] time_index;
    logic                   start;
    logic                   dead;
    logic                   alive;
    logic                   boundary;
    logic                   stop;
    logic [7:0]             run_number;
    logic [19:0]            pixel;
    logic [CHANNELS-1:0]    dead_mask;
    logic [CHANNELS-1:0]    alive_mask;
  } request_t;

  request_t request;
  request_t head;
  logic     request_write;
  logic     request_full;
  logic     request_empty;
  logic     request_pop;
  logic [4:0] request_level;

  // room by kind of marker
  // A word with only a BOUNDARY is written below eight held words and one with DEAD or ALIVE below
  // fifteen, which leaves room for the START and STOP of one run. The level is taken a cycle early,
  // which can only understate the room, because words are written on sample_ce only.
  logic run_marker;
  logic life_marker;
  logic boundary_room;
  logic life_room;
  logic boundary_kept;
  logic life_kept;

  always_ff @(posedge clk) begin
    boundary_room <= request_level < 5'd8;
    life_room <= request_level < 5'd15;
  end

  assign run_marker = mark_start || mark_stop;
  assign life_marker = |going_dead || |coming_alive;
  assign boundary_kept = mark_boundary && boundary_room;
  assign life_kept = run_marker ? !request_full : life_room;

  always_comb begin
    request.time_index = time_now;
    request.start = mark_start;
    request.dead = |going_dead;
    request.alive = |coming_alive;
    request.boundary = boundary_kept;
    request.stop = mark_stop;
    request.run_number = run_number;
    request.pixel = pixel_number[19:0];
    request.dead_mask = going_dead;
    request.alive_mask = coming_alive;
  end

  assign request_write = sample_ce && (run_marker ? !request_full : life_marker ? life_room : boundary_kept);

  sync_fifo #(.WIDTH($bits(request_t)), .DEPTH_LOG2(4)) requests (
    .clk(clk),
    .rst(rst),
    .wr_data(request),
    .wr_en(request_write),
    .full(request_full),
    .rd_data(head),
    .rd_en(request_pop),
    .empty(request_empty),
    .level(request_level)
  );

  // a change of lane state without room stays pending and is offered again on the next sample, so
  // the DEAD and ALIVE words in the stream always alternate
  always_ff @(posedge clk)
    if (rst)
      alive <= '0;
    else if (sample_ce && (!life_marker || life_kept))
      alive <= alive_now;

  always_ff @(posedge clk)
    if (rst)
      marker_drops <= '0;
    else if (sample_ce && (mark_boundary && !boundary_kept || (run_marker || life_marker) && !life_kept)
             && marker_drops != '1)
      marker_drops <= marker_drops + 1'b1;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && sample_ce) begin
      assert (!(run_marker && request_full))
        else $error("START or STOP request found the marker fifo full");
      assert (!(life_marker && !life_kept))
        else $error("DEAD or ALIVE request found no room in the marker fifo");
    end
`endif

  // counter sets are taken when the channels' counters include the marker's own sample
  logic [COUNTER_LATCH_DELAY-1:0] latch_pipe;
  logic                           run_mapping;
  logic                           set_marker_queued;

  always_ff @(posedge clk)
    if (rst)
      run_mapping <= 1'b0;
    else if (starting)
      run_mapping <= mapping_mode;

  // only a marker of a mapping run that enters the fifo takes a set, because the banks pair queued
  // sets with arriving markers in order, so a set without its marker would shift every later pixel
  assign set_marker_queued = sample_ce && (run_marker && !request_full || boundary_kept);

  always_ff @(posedge clk)
    if (rst)
      latch_pipe <= '0;
    else
      latch_pipe <= {latch_pipe[COUNTER_LATCH_DELAY-2:0], set_marker_queued && run_mapping};

  assign counter_latch = latch_pipe[COUNTER_LATCH_DELAY-1];

  // the run counts as on until its STOP has left the cluster fork, so the settings lock holds off a
  // mode change until then. a STOP taken by the other side would leave a set without its marker.
  logic [3:0] stops_waiting;

  always_ff @(posedge clk)
    if (rst)
      stops_waiting <= '0;
    else
      stops_waiting <= stops_waiting + 4'(sample_ce && mark_stop && !request_full)
                       - 4'(stop_passed && stops_waiting != '0);

  // mark_stop covers the cycle between the stop and its count
  assign running = run_active || mark_stop || stops_waiting != '0;

  // markers of one word leave in the order start, dead, alive, boundary, stop
  logic [4:0] kinds;
  logic [4:0] taken;
  logic [4:0] remaining;
  logic [4:0] current;

  assign kinds = {head.stop, head.boundary, head.alive, head.dead, head.start};
  assign remaining = kinds & ~taken;
  assign current = remaining & -remaining;

  assign marker_valid = !request_empty;
  assign request_pop = marker_valid && marker_pop && (remaining & ~current) == '0;

  always_ff @(posedge clk)
    if (rst || request_pop)
      taken <= '0;
    else if (marker_valid && marker_pop)
      taken <= taken | current;

  always_comb begin
    marker_head = '0;
    marker_head.marker = 1'b1;
    marker_head.ev.ts = {head.time_index, {FINE_BITS{1'b0}}};
    case (1'b1)
      current[0]: begin
        marker_head.source = MARK_START;
        marker_head.ev.energy = {8'd0, head.run_number};
      end
      current[1]: begin
        marker_head.source = MARK_DEAD;
        marker_head.ev.energy = head.dead_mask;
      end
      current[2]: begin
        marker_head.source = MARK_ALIVE;
        marker_head.ev.energy = head.alive_mask;
      end
      current[3]: begin
        marker_head.source = MARK_BOUNDARY;
        {marker_head.ev.flags, marker_head.ev.energy} = head.pixel;
      end
      default: begin
        marker_head.source = MARK_STOP;
        marker_head.ev.energy = {8'd0, head.run_number};
      end
    endcase
  end

  // a request reaches the head two cycles after its sample, so the horizon
  // of an empty input trails the time base by three cycles
  logic [COARSE_BITS-1:0] time_delayed [3];

  always_ff @(posedge clk)
    if (rst) begin
      time_delayed[0] <= '0;
      time_delayed[1] <= '0;
      time_delayed[2] <= '0;
    end else begin
      time_delayed[0] <= time_now;
      time_delayed[1] <= time_delayed[0];
      time_delayed[2] <= time_delayed[1];
    end

  assign marker_horizon = {time_delayed[2], {FINE_BITS{1'b0}}};

endmodule

`default_nettype wire
