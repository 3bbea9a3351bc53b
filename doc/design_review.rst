Design review
=============

The architecture was reviewed before design work by readers who had no part in
it. They had the requirements and the plan and nothing else, worked concrete
cases through the plan, recomputed its budgets, and reported only faults they
could show with a failing case (R1 to R8). A second set of cases was worked
through later against the detailed interface definitions (S1 to S5). The
plan of release 2.0 and the per-lane deskew of 1.0 were reviewed once more in
the same way (U1 to U4). Every
fix below is part of the design as specified. The last column names the
tests that cover a case, not their results. A path is a unit testbench case
under tb/unit, a name after "model" is a test of the C++ model, and "planned"
gives a case that is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A head needs about six cycles to climb the 17-input tree. Channel 3
       holds the lowest horizon T, writes event A at T and raises its
       horizon. Event B of channel 9 at T + 4 samples waits at the root,
       passes a root-only horizon test and leaves before A. A pixel marker
       can pass an event of the previous pixel the same way.
     - high
     - The horizon test is made at every node. Empty inputs enter the tree
       as placeholder heads that carry their delayed horizon through the
       same registers, and the compare is strict.
     - tb/unit/merge/r1_marker_against_late_event,
       tb/unit/merge/r1_latency_difference,
       tb/unit/merge/r1_minimum_horizon_emits, model
       merge_waits_for_horizons, and the merge-order assertion of every
       tb/top case
   * - R2
     - Ring space is freed and the read address rewound in sdram, but
       nothing carried the host's acknowledgement there. List mode at 64
       MB/s fills the 32 MB ring in 0.52 s although everything is
       acknowledged, and a lost packet is never resent.
     - high
     - The acknowledged offset and the resend request cross from eth_rx to
       sdram. Read words carry a replay epoch, so a rewind needs no flush
       of the read FIFO.
     - tb/unit/buffer/wrap, tb/unit/buffer/resend, tb/unit/buffer/timeout,
       tb/unit/eth/resend, tb/top/ring_wrap (64 KB ring wrapping several
       times, one loss recovered by RESEND and one by the timeout)
   * - R3
     - Open clusters average rate x window, 12.8 at 8 M/s and 1.6 us. With
       8 slots the oldest closes early for 55% of clusters at 1 us and 94%
       at 1.6 us, so late neighbors leave as separate partial events in sum
       mode and shared events pass reject mode.
     - high
     - 32 slots, all busy with probability 4.6 x 10^-6 at 1.6 us. Early
       closes are flagged and counted.
     - model coinc_early_close_when_slots_busy, the model figure
       runs/model/coincidence-early-close.md (no early close at 250 ns,
       1 us and 1.6 us), tb/unit/coinc/r3_rate_8mevs_window_250,
       _1000 and _1600 and r3_overload_early_closes, and the slot stages
       timed alone in runs/coinc. Routed timing in the whole device is
       open
   * - R4
     - Cells X(0,0), Y(0,1) and Z(1,0) share one photon. When Y triggers
       first, Z is not Y's neighbor and seeds its own cluster. Four of the
       six trigger orders split the cluster.
     - medium
     - Each slot keeps an accept mask, the OR of its members' neighbor
       masks. An event accepted by two slots joins the older.
     - model coinc_corner_all_six_orders, tb/unit/coinc/r4_corner_all_orders_sum
       and r4_corner_all_orders_reject
   * - R5
     - The ADC domain reset waited for frame lock, but the aligner that
       searches for lock was in that domain. Six of seven word offsets
       never lock at power-up, and after a loss mid-run the channels never
       rejoin.
     - high
     - The capture core is reset only by bit clock loss and the board
       reset. Frame lock and training drive a lane-valid flag that marks
       the channels dead and gates the sample FIFO write.
     - tb/unit/adc (bit clock loss on ADC A at each of the seven word
       offsets with ADC B running), model
       channel_death_flushes_pending_as_noenergy and
       system_dead_and_alive_markers, tb/top/clock_loss (ADC A's bit
       clock stopped for 50 us with ADC B running; live time checked as
       a lower bound)
   * - R6
     - Counters were latched once per channel at the boundary, but the
       marker reaches the banks about 27 us later and the readout takes
       over 400 us. An advance 100 us early overwrites the latch before
       channels 5 to 15 are read, a 10% error against the 1% requirement.
     - high
     - Counter sets queue four deep per channel and one is popped per
       marker. A merged advance adds its set into the open pixel.
     - model pixel_queue_early_advance_and_double_strobe and
       pixel_queue_limit, tb/unit/spectrum/dwell_early_and_double_strobe,
       tb/top/mapping (1 ms dwell, one advance 100 us early and a double
       strobe 2 us apart, every record bit for bit)
   * - R7
     - After a 10 s run an event of the last 25.6 us leaves the filters
       with a timestamp near 4 x 10^8 just after the next run cleared the
       time base. It cannot leave the merge for another 10 s, and the
       derandomizers overflow within a millisecond.
     - high
     - The time base is cleared only by the proc reset. Run start emits a
       START marker that carries the epoch.
     - model system_time_base_not_cleared_at_start, tb/top/restart (500
       kcps per channel, stop and start within 10 us, no derandomizer
       drop)
   * - R8
     - Real and live time in 32 bits of samples wrap after 107 s, so a
       point spectrum or a paused scan reports a rate off by any factor.
     - medium
     - The four counters are 64-bit fields of the pixel record (66.08 MB/s
       at a 1 ms dwell).
     - model pixel_counters_past_32_bits and pixel_counters_wrap_48_bits
   * - S1
     - A three-cell corner cluster A(0,0), B(0,1), C(1,1) triggers A, C, B.
       A and C are not neighbors, so C opens a second slot, and B, accepted
       by both, joins only the older. The cluster is split.
     - medium
     - Every slot that accepts the event is merged into the oldest, with
       sums, members and accept masks combined.
     - model coinc_corner_middle_cell_last and
       coinc_several_slots_merge_into_oldest, tb/unit/coinc/corner_middle_last
       and plus_merges_four_slots
   * - S2
     - A Gray-coded acknowledged pointer that jumps several steps between
       samples can be caught mid-change and decode to a value beyond the
       real acknowledgement, which frees unacknowledged data.
     - high
     - The acknowledged offset and the resend request cross as data held
       stable under a handshake, and the newest value is taken each time.
     - tb/unit/common/cdc_handshake_newest_value (values jumping by up to
       65,536 per load at unrelated clocks), the Murphi configuration
       pointers_gray, which must find the wrong free, and
       tb/unit/buffer/ack_beyond
   * - S3
     - Clusters closed only when a later item arrived. 12-bit relative seed
       times alias across a quiet gap of more than 6.4 us, and a marker
       waits behind an open cluster when the beam stops.
     - high
     - Slots close on the stream time, the horizon of the merge root, and
       seed times are compared at full width.
     - model coinc_quiet_gap_does_not_alias and
       coinc_closes_on_stream_time, tb/unit/coinc/quiet_gap_no_alias and
       closed_by_stream_time
   * - S4
     - A piled-up hit was discarded before coincidence, so the partial
       charge that a neighbor saw from the same photon passed as a photon
       of its own.
     - high
     - Piled-up pulses travel as NOENERGY events, and a cluster with a
       NOENERGY member is dropped and counted.
     - model coinc_noenergy_member_sum_mode,
       coinc_noenergy_member_reject_mode and
       channel_pileup_both_directions, tb/unit/coinc/sum_mode_random and
       reject_mode_random (NOENERGY members, drop counts compared)
   * - S5
     - A second hit in a cell that was already a member joined the open
       cluster through the accept mask, adding two photons.
     - medium
     - Each slot keeps a member mask, and member cells are removed from the
       accept mask.
     - model coinc_repeated_hit_opens_new_cluster and
       coinc_repeated_hit_then_shared_neighbor,
       tb/unit/coinc/repeated_hit_opens_new_cluster

   * - U1
     - Release 2.0 changes the receive path. On a board where its capture
       fails, every frame fails its CRC, no register command runs and
       ``VERSION`` cannot be read. The device falls back to the golden image
       only when configuration fails and the fabric cannot pulse
       ``PROGRAMN``, so every power cycle loads 2.0 again.
     - high
     - 2.0 is provisional until the host writes a confirmation record into
       the last sector of the upgrade slot. An unconfirmed image that
       receives no register command within 2^32 proc cycles erases the
       first sector of the upgrade slot, so the next power-up loads the
       golden slot. The receive capture comes up in the setting of 1.0, and
       the flash engine refuses every write that could reach the golden
       slot or the jump sector.
     - tb/top fallback_erase (receive path held broken, erase at the limit,
       boot read from the golden slot), fallback_confirmed (flash
       untouched), golden_refused, upgrade_tool
   * - U2
     - The bring-up of the user guide trains without the converter's test
       pattern, so deskew never runs and every data lane keeps the frame
       clock's delay. A lane skewed by a third of a bit keeps about -168 ps
       on its worst side and takes bit errors while lock and lanes valid
       stay set.
     - high
     - The bring-up deskews on the test pattern and checks the status, and
       a run start is refused with status 4 while an enabled converter is
       not deskewed.
     - tb/top deskew_spread, driven by the user guide's sequence, and
       retrain_drift (run starts refused before the deskew)
   * - U3
     - Eight 32-bit saturating region counts per event at the peak
       acceptance of one cluster every two cycles cost about 300 LUTs and
       450 flip-flops before the bounds, compares and readout, against
       about 406 LUTs for a tenth of the spectrum unit.
     - medium
     - The region engine runs below the peak acceptance and holds the
       stream back instead of dropping. Its capacity and the burst that the
       derandomizers absorb are derived in the specification.
     - ``make area`` against the per-unit table of 1.0 (fails above a
       tenth), tb/unit/spectrum/region_burst_through_swap and
       region_saturation, tb/top roi_mapping and mapping_rate_roi
   * - U4
     - Between deskews the frame clock may drift 1.2 ns, but a retrain
       reloads every data lane with its step from the last deskew while the
       budget allows the data lanes 200 ps. After all 17 lanes drift 1.2 ns
       together and lock is lost, the retrain restores lock with the data
       lanes at the edge of their eyes.
     - medium
     - A retrain moves every data lane by the frame clock's shift, net of a
       bit jump, and ``ADC_STATUS`` deskew needed asks for a new deskew when
       the shift exceeds the data lanes' allowance.
     - tb/top retrain_drift

The recomputed budgets that close, for SDRAM, Ethernet, the ring, the
derandomizer, the readout, resources, pins and clocks, are derived in the
design specification under Sizes and margins.
