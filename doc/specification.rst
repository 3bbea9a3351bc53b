Design specification
====================

The image is a 16-channel pulse processor for a monolithic silicon drift
detector array. It runs on one LFE5U-85F, speed grade 8, in the CABGA554
package. Two octal 14-bit ADCs sample at 40 MS/s and send their samples over
36 LVDS pairs. Every channel filters its own preamplifier signal and emits
events of energy and timestamp. A merge orders the events of all channels by
time, a coincidence unit sums or rejects charge shared between neighboring
cells, and the result leaves either as per-pixel spectra (mapping mode) or as
8-byte list words (list mode). Both modes pass through a ring buffer in a 32 MB
SDR SDRAM and leave over Gigabit Ethernet, which also carries the register
channel. The design must sustain 8 million events per second.

The C++ model in ``model/`` defines the channel and coincidence arithmetic.
Where this document and the model disagree on a channel or coincidence result,
the model is right and this document is corrected.

Data path
---------

======================================  =========  ==============  ===========================
Unit                                    Instances  Clock           Placement
======================================  =========  ==============  ===========================
ADC lane capture and alignment          2          adca_word,      ADC A at bank 6 (left),
                                                   adcb_word       ADC B at bank 3 (right)
Channel pulse processor                 16         proc            channels 0 to 7 left,
                                                                   8 to 15 right
Timestamp merge                         1          proc            die center
Neighbor coincidence and summing        1          proc            die center
Spectrum banks and dead-time counters   16         proc            center, next to coincidence
SDRAM controller and buffer manager     1          sdram           top edge
Ethernet MAC, UDP and register bridge   1          eth_tx, eth_rx  upper right
Pixel control, time base and ADC setup  1          proc            center
======================================  =========  ==============  ===========================

Samples cross from each ADC's word clock into proc through a small dual-clock
FIFO whose read side is released at a measured phase (see Time base). Inside
proc a channel takes one sample per ``sample_ce``, the strobe that is high on
every second proc cycle. Each channel writes its events into its own
derandomizer. The merge reads the 16 derandomizers and a 17th input that holds
the markers of pixel control, and emits a single stream in timestamp order.
Coincidence turns the stream into clusters in seed order. In mapping mode the
clusters are histogrammed into the spectrum banks, and a pixel record is
written at every pixel boundary. In list mode the list packer turns every
cluster and marker into 64-bit words. Records and list words enter the SDRAM
ring through a write FIFO, and leave it through a read FIFO into UDP packets.
Ring space is freed only when the host acknowledges it.

Records
-------

Three records carry events between the units. Bit 0 is the least significant
bit of each field.

.. list-table:: Event record ``event_t`` (channel to merge, 72 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``flags``
     - 71:68
     - [0] NOENERGY (piled up or cut by a reset ramp, energy 0), [1] CLIPPED
       (energy clamped), [3:2] zero
   * - ``energy``
     - 67:52
     - energy, unsigned
   * - ``ts``
     - 51:0
     - timestamp, coarse sample index in [51:4], fraction in 1/16 sample in
       [3:0]

.. list-table:: Stream record ``stream_t`` (merge to coincidence, 77 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``marker``
     - 76
     - 1 for a marker, 0 for an event
   * - ``source``
     - 75:72
     - channel of an event, kind of a marker (0 BOUNDARY, 1 START, 2 STOP,
       3 DEAD, 4 ALIVE)
   * - ``ev``
     - 71:0
     - ``event_t``. A marker keeps payload bits [15:0] in ``energy`` and
       [19:16] in ``flags``.

Marker payloads are the pixel number bits [19:0] for BOUNDARY, the run number
for START, nothing for STOP, and the mask of channels changing state for DEAD
and ALIVE.

.. list-table:: Cluster record ``cluster_t`` (coincidence to spectra and list packer, 82 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``marker``
     - 81
     - as in ``stream_t``
   * - ``source``
     - 80:77
     - channel (of the largest member energy in sum mode), or marker kind
   * - ``mult``
     - 76:72
     - number of events in the cluster, saturating at 31, 0 for a marker
   * - ``flags``
     - 71:68
     - [0] NOENERGY (pass mode only), [1] CLIPPED (a member clipped or the sum
       saturated), [2] EARLY (closed early because every slot was busy)
   * - ``energy``
     - 67:52
     - energy or summed energy
   * - ``ts``
     - 51:0
     - timestamp of the seed event, or of the marker

Units and ports
---------------

Every unit is one module in a file of the same name. Inside a unit ``rst``
is the synchronous-release reset of its own clock domain, and ports of
another domain carry that domain's clock and reset beside them. Units that
work at the sample rate take ``clk`` and ``sample_ce`` as ports, so the
boundary of every unit on the divided rate carries its phase. Records move
with a ``valid`` and ``ready`` pair, and a transfer happens in a cycle in
which both are high. The merge instead pops the heads of first-word-fall-through
FIFOs.

Register bus
~~~~~~~~~~~~

The register bus is in proc. Every access completes with exactly one
``bus_ack``.


=============  ===  =====  ===============================================
Port           Dir  Width  Meaning
=============  ===  =====  ===============================================
``bus_req``    in   1      access requested, held until ``bus_ack``
``bus_we``     in   1      write when high
``bus_addr``   in   16     byte address, 32-bit aligned
``bus_wdata``  in   32     write data
``bus_ack``    out  1      one-cycle completion
``bus_rdata``  out  32     read data, valid with ``bus_ack``, 0 for writes
``bus_err``    out  8      status, valid with ``bus_ack`` (0 ok, 1 bad
                           address, 2 domain in reset, 3 busy, 4 refused)
=============  ===  =====  ===============================================

``reg_file`` decodes the bus and holds every setting except those of the
channels. Its outputs are ``coinc_cfg_t`` and ``cell_t`` (one per channel),
the run, mode and pixel controls, the ADC and flash SPI pins, the PHY
management pins, and the network settings that the Ethernet unit crosses into
its own domains. Its inputs are
the counters and status words that the register map shows. It crosses the
ring settings into sdram and the ring status back into proc with
``cdc_handshake`` cells of its own.

The channel settings are held in the channel slices. Every accepted write to a
channel setting leaves the register file as one registered
``settings_write_t`` (channel, word, data) that is valid in the cycle of
``bus_ack`` and reaches all sixteen slices. The ``channel_settings`` cell of
the addressed channel loads the fields of that word, so its ``channel_cfg_t``
changes in the next cycle. A refused write sends nothing. For reads the
register file keeps an image of the settings words in a block RAM, masked to
their fields, and one flag per channel and word that a write sets and the proc
reset clears. A word whose flag is clear reads as its reset value. The
counters are read back through one 32-bit word per channel. The register file
registers ``counter_select`` from the decoded request, every
``channel_settings`` registers the selected low word of its counter, and the
register file registers the word of the addressed channel before it returns
it. The value read is that of the third cycle after the one in which the
request is taken.

The register file takes a request in the first cycle in which ``bus_req`` is
high and no access is in progress. It registers the address, the write flag,
the write data and the register or region that the address selects, so the
bus address ends at a register. In the next cycle it decides the access from
these registers and registers the decision, which is the write enable of each
register, every cause of a refusal, the start of a slow read and the read data
of the other registers. The access is carried out in the cycle after that.
The decision uses the busy flags and the run state of its own cycle. Only the
register file starts the MDIO master, the flash engine and the SPI engines,
so an engine found idle is still idle when the access is carried out. A flag
that falls in between does not change the decision, and the access is refused
as busy. The fallback timer inside the register file also starts the flash
engine, but only in the first cycle after the proc reset and, for the fallback
erase, in a cycle in which no access has yet reached the bus. Its start
registers the engine busy one cycle later, which is the decision cycle of the
earliest access that could follow, so that access is refused as busy.

=======================================  ===============================
Access                                   Cycles from request to ack
=======================================  ===============================
read of a channel setting                4 cycles
read of a channel counter                6 cycles
read of a ``FLASH_BUFFER`` word          4 cycles
read of a ``ROI`` word                   4 cycles
any other access, and every refusal      3 cycles
=======================================  ===============================

The counter read waits exactly the two cycles that ``counter_select`` and
``counter_word`` take. A further register on either path, or in the slice
reset, must be matched by the same change to this wait, or a read returns the
previously selected counter.

ADC capture
~~~~~~~~~~~


=================  ===  =====  ============================================
Port               Dir  Width  Meaning
=================  ===  =====  ============================================
``dco``, ``fco``   in   1      bit clock and frame clock pins
``data``           in   16     two lanes per channel, lanes 2c and 2c + 1
``board_rst``      in   1      board reset, resets the core with clock loss
``clk``, ``rst``   in   1      proc and its reset
``sample_ce``      in   1      sample strobe
``train``          in   1      start lane training (pulse)
``auto_retrain``   in   1      retrain after a loss of frame lock
``samples``        out  8x14   one sample per channel per ``sample_ce``
``lanes_valid``    out  1      frame locked, trained and released
``clock_present``  out  1      bit clock present
``frame_locked``   out  1      frame clock pattern found
``release_done``   out  1      phase measured and read side released
``retrain_count``  out  8      falls of frame lock since the proc reset
``phase``          out  8      measured phase of the word clock
``lane_status``    out  9      result of the last training (see Lane
                               training)
``word_clk``       out  1      ``CLKDIVF`` output, 40 MHz
=================  ===  =====  ============================================

The unit holds the gearing, the trainer, the sample RAM with its release at a
measured phase (``adc_release``) and the clock-loss detector
(``adc_clock_monitor``), so its outputs are in proc. Its parameters are
``HALF_BIT_TAPS`` (71 delay steps in half a bit time), ``DRIFT_TAPS`` (8
delay steps of allowed drift) and ``MEASURE_WORDS`` (1,024). ``lane_status`` is taken into proc while frame lock is held, and
keeps its value while lock is lost.

Channel pulse processor
~~~~~~~~~~~~~~~~~~~~~~~


================  ===  =====  ===========================================
Port              Dir  Width  Meaning
================  ===  =====  ===========================================
``clk``, ``rst``  in   1      proc and its reset
``sample_ce``     in   1      sample strobe
``sample``        in   14     sample of this channel
``sample_valid``  in   1      lane valid for this sample
``time_now``      in   48     current sample index
``gate_veto``     in   1      global gate, treated as inhibit
``cfg``           in   --     ``channel_cfg_t``
``head``          out  72     ``event_t`` at the head of the derandomizer
``head_valid``    out  1      derandomizer not empty
``head_pop``      in   1      the merge takes the head
``horizon``       out  52     no later event has a lower timestamp
``live_count``    out  48     running live time
``input_count``   out  48     running input count
``event_count``   out  32     events emitted
``drop_count``    out  32     events dropped at a full derandomizer
``alive``         out  1      enabled and lane valid
================  ===  =====  ===========================================

Timestamp merge
~~~~~~~~~~~~~~~

``event_merge`` has the parameter ``POP_GAP`` (2), the number of cycles after a
pop during which an input's empty flag is not trusted and its bound stays at
the popped timestamp.


================  ===  =====  =============================================
Port              Dir  Width  Meaning
================  ===  =====  =============================================
``clk``, ``rst``  in   1      proc and its reset
``in_head``       in   17x77  ``stream_t`` heads of the 16 channels and the
                              marker FIFO (input 16)
``in_valid``      in   17     head present
``in_pop``        out  17     head taken
``in_horizon``    in   17x52  horizon of each input
``out``           out  77     ``stream_t``
``out_valid``     out  1      item present
``out_ready``     in   1      coincidence takes the item
``out_horizon``   out  52     stream time, the horizon of the root
================  ===  =====  =============================================

Coincidence
~~~~~~~~~~~


================  ===  =====  ==========================================
Port              Dir  Width  Meaning
================  ===  =====  ==========================================
``clk``, ``rst``  in   1      proc and its reset
``in``            in   77     ``stream_t`` from the merge
``in_valid``      in   1
``in_ready``      out  1      low on at least every second cycle
``in_horizon``    in   52     stream time from the merge
``cfg``           in   14     ``coinc_cfg_t`` (diagonal, mode, window)
``cell_map``      in   16x9   ``cell_t`` of every channel
``out``           out  82     ``cluster_t``
``out_valid``     out  1
``out_ready``     in   1
``early_closes``  out  32     early closes
``rejected``      out  32     multi-cell clusters dropped in reject mode
``pileup_drops``  out  32     clusters dropped for a NOENERGY member
================  ===  =====  ==========================================

Spectrum banks
~~~~~~~~~~~~~~


==========================  =======  =====  ============================================
Port                        Dir      Width  Meaning
==========================  =======  =====  ============================================
``clk``, ``rst``            in       1      proc and its reset
``enable``                  in       1      mapping mode
``in``                      in       82     ``cluster_t`` from coincidence
``in_valid``, ``in_ready``  in, out  1      transfer
``counter_latch``           in       1      pixel boundary, start or stop at this sample
``time_now``                in       48     current sample index
``channel_live``            in       16x48  running live time of every channel
``channel_input``           in       16x48  running input count of every channel
``roi_write``               in       30     ``roi_write_t``, one region bound from the
                                            register file
``record_word``             out      64     pixel record word
``record_valid``            out      1
``record_first``            out      1      first word of a record
``record_last``             out      1      last word of a record
``record_ready``            in       1
``merged_advances``         out      32     advances merged into an open pixel
``lost_latches``            out      32     latches refused, whose sets are lost
``stop_done``               out      1      a STOP marker was acted on
``readout_busy``            out      1      readout under way or record words left in
                                            the output FIFO
==========================  =======  =====  ============================================

Buffer
~~~~~~

``buffer_top`` holds the list packer and the ring writer in proc, the write
FIFO, the ring manager and the SDRAM controller in sdram, and the read FIFO
towards eth_tx. Its parameters are ``SDRAM_INIT_CYCLES`` (10,000),
``SDRAM_READ_LATENCY`` (6), ``FORWARD_CLOCK_ODDR`` (1) and ``EVENT_RESERVE``
(64 words kept free for markers and GAP words).


====================================  ===========  =======  ==========================================
Port                                  Domain       Width    Meaning
====================================  ===========  =======  ==========================================
``in``, ``in_valid``, ``in_ready``    proc         82       ``cluster_t`` for list mode
``mapping_mode``                      proc         1        list words recorded only while low
``record_word``, ``record_valid``,    proc         64       pixel record words from the spectrum banks
``record_first``, ``record_last``,
``record_ready``
``dropped_events``,                   proc         32       drops at a full ring
``dropped_records``
``record_busy``                       proc         1        a record held, being written or dropped
``ring_size_log2``                    sdram        5        ring size setting
``resend_timeout_us``                 sdram        32       resend timeout setting
``sdram_ready``, ``ring_fill``        sdram        1, 32    status
``sdram_*``                           sdram        57 pins  SDRAM pins, ``sdram_dq`` bidirectional
``clk_sdram_shift``                   sdram_shift  1        read capture clock
``stream_word``, ``stream_epoch``,    eth_tx       32, 4    ring data and its replay epoch
``stream_valid``, ``stream_ready``
``stream_level``                      eth_tx       10       read FIFO level
``replay_epoch``, ``replay_offset``,  eth_tx       4, 64    start of the current replay
``replay_toggle``
``ack_offset``, ``ack_load``,         eth_rx       64       acknowledgement and resend request
``resend_load``
``sent_offset``, ``sent_epoch``,      eth_tx       24, 4    end and epoch of the last packet sent,
``sent_valid``                                              for the resend timer
====================================  ===========  =======  ==========================================

Ethernet
~~~~~~~~

``eth_rgmii_rx`` and ``eth_rgmii_tx`` turn RGMII into bytes with a data-valid
flag. ``eth_rx`` checks frames and dispatches ARP requests, ICMP echo
requests, register commands and stream packets. It passes the acknowledged or
requested offset to the buffer as ``ack_offset`` with ``ack_load`` or
``resend_load``, and the source of the last valid command as the destination
of the stream. ``eth_stream`` cuts the ring data into packets of 256 words
(1,024 bytes) and closes a shorter packet after ``FLUSH_CYCLES`` (12,500
cycles of eth_tx, 100 us). The read FIFO reaches it through a register slice
beside the FIFO and a two-entry input buffer of its own. Each entry holds the
class of its epoch (current, newer or old), looked up when the word arrives
and again every cycle after, so a word is sent or dropped on flops alone. A
word is judged no earlier than the third cycle after an announcement.
``eth_stream`` also reports the end offset and epoch of the last packet it
has sent, which the ring manager's resend timer waits for, so that words
waiting for the flush never start a timeout.

Common cells
~~~~~~~~~~~~

All resets are active high. FIFOs are first word fall through, so
``rd_data`` is valid while ``rd_empty`` is low and ``rd_en`` pops.


=================  ===================================================================
Cell               Behavior at its ports
=================  ===================================================================
``sync_bit``       two flops (``STAGES``), no reset
``reset_sync``     asserts at once, releases after ``STAGES`` (3) clock edges
``pulse_sync``     toggle crossing, source pulses at least 3 destination cycles apart,
                   a reset on either side never makes a pulse
``cdc_handshake``  ``src_load`` takes a value, the newest value is delivered, values
                   loaded while busy may be skipped, ``dst_valid`` pulses per value
``async_fifo``     Gray pointers, a reset of either side empties it and holds both
                   sides (``wr_full`` high, ``rd_empty`` high) until both are released
``sync_fifo``      one clock, ``full``, ``empty`` and ``level``
``sdp_ram``        one write port and one registered read port, one cycle latency
``strobe_copy``    one flop that follows its input a cycle later, kept apart from
                   its twins by synthesis so that each can sit beside its users
=================  ===================================================================

Channel algorithm
-----------------

A channel works on its 14-bit unsigned samples x[n] in index order, where n
counts the samples since the channel last started. All arithmetic is exact
integer arithmetic. Shifts written ``>>>`` are arithmetic, so they round
towards minus infinity. The settings are the fields of ``channel_cfg_t``, and
the user must keep 2 slow_k + slow_m at or below 1,023.

Start
   A channel is alive when it is enabled and its lane is valid. It starts
   when it becomes alive, after the proc reset or after being dead. At start
   the fast and slow filters, the baseline accumulator and n are zero and no
   event is pending. A delay-line read x[n - d] with d > n returns 0. The
   first 1,024 samples after start are settling samples. They never trigger,
   are never live, and are not tested for reset ramps.

Filters
   F[n] = F[n-1] + x[n] - x[n-kf] - x[n-kf-mf] + x[n-2kf-mf] with kf = fast_k
   and mf = fast_m. S[n] is the same sum with ks = slow_k and ms = slow_m.

Reset ramp
   A reset is detected at n when x[n-2] - x[n] > reset_thresh. Samples n to
   n + inhibit_len - 1 are inhibited, and each detection starts the interval
   again. Every pending event whose energy sample is at or after n - 2 gets
   NOENERGY.

Gate
   While the gate input is active (``GATE_CONTROL``), samples count as
   inhibited.

Arming
   The channel is armed at start. After every sample n it is disarmed if a
   trigger occurred at n and otherwise armed when it was armed before or
   F[n] < arm_level. The arming level sits between the noise of F and the
   threshold, so a pulse leaves the channel dead from its first rising sample
   and not only from its threshold crossing.

Trigger
   A trigger occurs at n when the channel is alive, not settling and not
   inhibited, was armed after sample n - 1, F[n-1] < fast_thresh and
   F[n] >= fast_thresh. The input count grows by one. The coarse timestamp is the time index of sample
   n - 1, and the fraction is min(15, floor(16 (fast_thresh - F[n-1]) /
   (F[n] - F[n-1]))).

Live and real time
   Sample n is live when the channel is alive, not settling, not inhibited,
   and F[n-1] < arm_level. Sample n is held when the channel is alive, not
   settling and not inhibited, was armed after sample n - 1, no trigger
   occurs at n, and arm_level <= F[n-1] < fast_thresh. A count H of
   consecutive held samples is kept. It grows by one at every held sample and
   stops at 4,095, and every sample that is neither held nor live clears it. A live sample adds 1 + H to the live time and clears H. Real
   time counts every sample, alive or not.

   The held count is there for pulses whose F peaks between arm_level and
   fast_thresh, such as small shares of photons split between cells and
   background below the threshold. Such a pulse never triggers and leaves the
   channel armed, so a photon on its tail is still counted, and its samples
   are live once F falls below arm_level without a trigger. The rising
   samples of a pulse that triggers stay dead, because a second photon in
   them only raises the same crossing.

   The sample in which a photon arrives is counted live although a second
   photon in it cannot be told apart, so the corrected input rate is
   input / (live - input / 2). The model keeps it within 0.2% of the true
   input up to 500 kcps per channel at fast_k 4 and 8, with single cells and
   with 10% of the photons shared between cells and 20% in a flat background
   from 0.5 to 10 keV (``runs/model/rate-correction.md``). Without the held
   count the shared spectrum read +1.17% at 500 kcps with fast_k 8, and the
   first rule, live while F[n-1] < fast_thresh, read 1.5% low at 500 kcps
   with single cells.

Baseline
   The accumulator has 8 fractional bits. At a quiet sample it is updated by
   bl += ((S[n] << 8) - bl) >>> bl_shift. A sample is quiet when the channel
   is alive, not inhibited, n > 2 ks + ms + 1, F[n] < fast_thresh, and either
   no trigger has occurred since start or the last trigger is more than
   2 ks + ms samples back. The baseline is B = bl >>> 8.

Energy
   The energy of a trigger at n0 is taken at ne = n0 + peak_delay, with the
   baseline B from before the update at ne. Then e1 = (S[ne] - B) >>>
   energy_shift clamped to [-131072, 131071], e2 = (e1 x gain) >>> 14,
   e3 = e2 + offset, and the energy is e3 clamped to [0, 65535]. CLIPPED is
   set when a clamp changed the value. The gain 16,384 is 1.0.

Pile-up
   Two triggers of a channel at n0 < n1 with n1 - n0 <= pileup_len both get
   NOENERGY and energy 0.

Emission
   Every trigger gives exactly one event, in trigger order, NOENERGY events
   included. The event of a trigger at n0 is emitted at sample
   max(n0 + peak_delay + 2, n0 + pileup_len), when no later sample can change
   it. When a channel dies, its pending events are emitted at once with
   NOENERGY. When the derandomizer (256 events) is full, the event is dropped
   and counted in ``CH_DROPS``.

Horizon
   The horizon of a channel is the timestamp of its oldest pending event, or,
   with none pending, the current time index with fraction 0. A dead,
   disabled or inhibited channel therefore keeps its horizon moving with time.

The settings are quasi-static. The register file refuses every channel
setting while a run is on (see the interface description), so a run is
processed with one set of settings, which is what the model assumes. A
setting reaches the channel four cycles after its request is taken. The proc
reset restores the reset values in the channel one cycle after ``rst_proc``,
with the slice's own copy of the reset.

Merge
-----

The merge orders the 17 inputs by the key (timestamp, markers before events,
lower input first). Input 16 is the marker FIFO of pixel control, whose
markers carry the timestamp of their own sample with fraction 0.

The merge is a tournament tree with a register at every level. An input with
an empty derandomizer enters the tree as a placeholder head that carries its
horizon, delayed as its flag is, and the placeholder moves through the same
registers as event heads. Every node makes the horizon test. A node forwards
the head of one side only when the other side holds a real head that ranks
after it, or when its timestamp is strictly below the horizon of the other
side's placeholder. An item that is still climbing the tree therefore cannot
be overtaken, and the output timestamps never decrease. The horizon of
the root is the stream time, which the merge passes to coincidence. The merge
can emit one item per proc cycle.

The merge output passes a one-entry register placed beside the coincidence
unit. The register accepts a new item in the cycle that coincidence takes the
one it holds, so it costs one cycle of latency and no rate. The stream time is
not delayed with the item. Coincidence works from the stream time only in a
cycle where it holds no item and loads none, and it loads a waiting item in
every such cycle once its neighbor table is ready, so the stream time never
runs past an item that waits in the register while it is in use.

Coincidence
-----------

The cell map gives each channel a row and a column (4 bits each) and an
enable. Two channels c and c' are neighbors when both are enabled, c != c',
and either their rows differ by one and their columns are equal or their
columns differ by one and their rows are equal. With ``COINC_MODE``
diagonal set, two enabled channels c != c' are neighbors when their rows
differ by at most one and their columns differ by at most one, so a cell has
up to eight neighbors. The neighbor mask of every channel is computed from the
cell map and the diagonal bit, which are written only while stopped. Only the
masks change with the bit, so with it clear the clusters are those of
release 1.0. The masks stay 16 bits wide, and the slot logic, including the
merge of several accepting slots, is the same in both rules. The unit
rebuilds its mask table continuously, one channel per cycle, so a new cell
map or diagonal bit is in force 19 cycles after it reaches the unit.
The window W is given in fine units from 32 (50 ns) to 1,024 (1.6 us).

In pass mode nothing is clustered. Every item leaves unchanged and in order,
events with ``mult`` 1.

In sum and reject mode there are 32 slots. An open slot holds a seed
timestamp (all 52 bits), an energy sum (20 bits), a multiplicity, the largest
member energy and its channel, a member mask, an accept mask, and NOENERGY,
CLIPPED and EARLY flags, or it holds a marker. Every stream item with
timestamp t, and every advance of the stream time to tau, is processed as
follows.

#. Every open slot whose seed + W <= t (or <= tau) closes. Closed slots leave
   in seed order, and slots with equal seeds leave in the order they opened.
   All compares use the full 52 bits, so a quiet gap of any length never
   makes an old seed look young.
#. For an event of channel c the candidates are the open event slots with
   accept[c] = 1 and member[c] = 0. A repeated hit in a member cell is
   therefore never accepted.
#. With no candidate, a slot opens with member = {c}, accept = neighbors(c),
   sum = energy, mult = 1 and largest = (energy, c).
#. With candidates, the event joins the oldest. Every other candidate is
   merged into the oldest too: sums and multiplicities add, member masks are
   ORed, accept becomes the OR of the accept masks with the members removed,
   the larger of the largest energies is kept (the lower channel on a tie),
   and flags are ORed. The merged slots are freed. Finally the neighbors of
   c are added to accept, and the members are removed from it.
#. A marker opens a marker slot seeded at its own timestamp. It never accepts
   an event and closes by the rule of step 1.
#. When a slot must open and all 32 are busy, the oldest slot closes first
   and ``COINC_EARLY`` counts it. A cluster closed this way carries EARLY, and
   a marker closed this way leaves unchanged.

At close, a marker leaves unchanged with ``mult`` 0. A cluster with a NOENERGY
member is dropped and counted in ``COINC_PILEUP``. In sum mode any other
cluster leaves as one event with energy min(sum, 65535), CLIPPED when the sum
saturated, the channel of the largest energy, its multiplicity and the seed
timestamp. In reject mode a cluster with more than one member is dropped and
counted in ``COINC_REJECTED``, and a single event leaves unchanged apart
from EARLY. Because the window is common to all slots, closing in seed order
keeps the output in time order, and a marker leaves ahead of clusters seeded
at its own timestamp.

Closing on the stream time lets a marker leave when the beam stops, since no
later event is needed to close the clusters ahead of it. The unit accepts one
item every two proc cycles, so the slot update is split into a compare stage
and an update stage with a bubble between items.

Spectra and counters
--------------------

Each channel has two banks of 2,048 bins of 16 bits. An event of channel c
(``source``) with energy E increments bin E[15:5] of the active bank of c.
NOENERGY events, which exist only in pass mode, are not histogrammed and are
not output counts. Histogramming is read, modify and write, with forwarding
for hits on the same bin in consecutive cycles. A bin stops at 65,535 and
sets the overflow bit of its channel in the record.

At a pixel boundary, and at the start and stop of a run, pixel control
pushes the matching marker with the sample of the event as timestamp and
pulses ``counter_latch`` seven proc cycles after that sample is presented
(``COUNTER_LATCH_DELAY``), which is when the channels' live and input
counters first include it. At ``counter_latch`` the spectrum banks copy the
time base and the running live time and input count of every channel into a
counter set, and queue the set. A set therefore counts every sample up to and
including the marker's own sample, as the model does. The set memory's write
port is registered, so the time base and the live times are written in the
cycle after ``counter_latch`` and the input counts one cycle later. Latches
may therefore come on consecutive samples. A latch in the cycle right after an accepted one is refused and
counted in ``lost_latches``, which pixel control never causes because it
latches on sample boundaries only. Up to four sets wait in the queue, and
one is taken by each START, BOUNDARY or STOP marker as it reaches the banks.

The banks pair queued sets with arriving markers in order, so a set is
latched only for a marker that will reach them. Pixel control pulses
``counter_latch`` only for the START, BOUNDARY and STOP markers of a run in
mapping mode (the mode at its START), and only when the marker's request
enters its marker FIFO. That FIFO holds 16 request words, one per sample,
while the merge holds the markers back, and gives room by kind. A word with
only a BOUNDARY enters while fewer than eight words are held, so nine
advances are taken while the merge holds its markers (eight words and the
merge's marker input register) and the tenth is dropped and counted in
``marker_drops``, and no set is latched for it. A word with DEAD or ALIVE
enters while fewer than 15 words are held. A lane change without room is
offered again at the next sample and carries that sample's timestamp, so
DEAD and ALIVE words can be late but are never lost. START and STOP enter
whenever the FIFO is not full, which always holds because a run start is
refused while ``STATUS`` running is high, so at most one START and one STOP
wait. A dropped BOUNDARY therefore joins the open pixel, which neither the
record nor ``MERGED_ADVANCES`` shows. The banks number the records from the BOUNDARY
markers that reach them, while ``PIXEL_NUMBER`` counts the dropped advance
too, so the later records of the run carry numbers below it by the number
of advances dropped. In list mode the markers reach only the list packer,
and no set is latched. The mode
can change only while no run is on. A run counts as on until its STOP marker
has left the cluster fork, so every marker of a run reaches the side that the
run's mode selects, and a mapping run also until the STOP's record and every
record before it has been written to the ring or dropped, so the ring writer
never holds a record when the next run begins. The ring writer tells records
from list words by their input, not by the mode, and finishes a begun record
whole.
The banks swap at the BOUNDARY marker, so all 16 channels swap at one stream
position and each event lands in the pixel of its own timestamp. The output
count is taken at the marker. The idle bank is then read out into the pixel
record and cleared through its second port while the active bank histograms.
The real time, live time and input count of a record are the differences
between the set that opened the pixel and the set that closed it, so every
record field is the count within its pixel.

The readout of a record is given 20,480 samples (512 us) from the timestamp
of the marker that started it. When a BOUNDARY marker carries a timestamp
inside that time, the banks do not swap. The new pixel accumulates into the active bank,
its counter set is released so the open pixel extends to the next set,
``MERGED_ADVANCES`` counts the advance, and the record of the open pixel
carries the number of merged advances. The pixel number still advances, so
the next record's number skips the merged pixel. No readout runs before the
first BOUNDARY of a run, so that BOUNDARY closes pixel 0 unless its set was
lost, however close it follows the START or the STOP of the previous run.
A STOP that meets a readout in progress closes the last pixel as soon as the readout ends, and a
BOUNDARY outside the 20,480 samples that meets a readout stretched by
backpressure waits for it, so the records depend on the stream alone.

A latch that finds four sets waiting is lost and counted in ``lost_latches``.
The banks number the latches and the markers that take sets in the same
order, so the marker of a lost latch is recognized when it arrives, and it
goes on without a set instead of waiting for one. A BOUNDARY without a set
joins the open pixel as a merged advance, whatever its timestamp and without
waiting for a readout, so the record still gives bins and counters over the
same samples. A STOP without a set closes the last pixel, and a START without
a set opens pixel 0 as usual. A record that lacks its opening or its closing
set gives 0 for the real time, live time and input count of every channel,
which a complete record never does because a pixel spans at least one sample.
Its bins, output counts and number of merged advances are complete. Whether a
latch is lost depends on how long its marker takes to reach the banks (see
Pixel readout and dwell), not on the stream alone.

A run starts at its START marker, which opens pixel 0 with the START
timestamp as the pixel start. The STOP marker closes the open pixel as a
boundary would. Spectra and list words are recorded only between START and
STOP in stream order.

Regions of interest
~~~~~~~~~~~~~~~~~~~

Each channel has eight regions of interest, each a range of bins lo to hi
inclusive (11 bits each). A region with lo > hi counts nothing, and every
region is reset to lo 2047 and hi 0. Regions may overlap. The count of a
region is the number of events of the pixel that the channel histograms with
a bin inside the region. It is counted from the same items and under the same
conditions as the output count, so in sum mode a cluster counts in the
channel and bin of its summed event, and a NOENERGY event counts nowhere. A
count stops at 2^32 - 1, and it stays exact when a bin saturates, because it
is kept at histogram time and not summed from the bins.

The counts are double banked with the bins. Every hit carries the bank that
was active when it was taken, so all 16 channels change bank for bins, output
counts and region counts at the same BOUNDARY marker. A merged advance leaves
the counts in the open pixel, and a record that lacks a counter set still
carries complete region counts, as it carries its output counts. The four
words after the output count of each channel hold region 2k in [31:0] and
region 2k + 1 in [63:32] of word 4 + k.

=====================  ============================================  =========
Memory                 Organization                                  EBRs
=====================  ============================================  =========
region counts          even and odd regions, 128 x 32 each,          2
                       addressed by bank, channel and pair
region bounds          even and odd regions, 64 x 22 each,           2
                       addressed by channel and pair
=====================  ============================================  =========

An event is counted in four steps, one pair of regions per step and one step
per cycle. A step reads the bounds of its pair, then the two counts, adds one
to each count whose region holds the bin and is below its limit, and writes
the two counts back four cycles after the bounds read. The same step of the
next event reads the same words one cycle after that write, so no forwarding
is needed, and the only loop is the four-cycle read, increment and write of
one word. The unit therefore takes a histogrammed event at most every fourth
cycle, and ``in_ready`` is low in the other cycles while the region counts are
busy. Nothing is dropped.

The idle bank is read out through the same pipeline. After the output count
of a channel the readout asks for a drain of that channel, which takes the
next free step slot ahead of any waiting event, reads the four words in four
cycles and writes zero behind each read. The region words of the record
follow in consecutive cycles. Every hit of the closed bank reached the
pipeline before its BOUNDARY marker, and the pipeline keeps its order, so
the drain reads each word after the last write of that pixel. After reset the
counts of both banks are cleared with the bins.

The register file keeps the 128 ``ROI`` words in a block RAM for readback and
sends every accepted write to the spectrum unit as a registered
``roi_write_t``, whose bounds the unit writes into its own memories. After a
proc reset the register file writes the default of every region, into its
image and to the spectrum unit, one region per cycle for 128 cycles. A
``ROI`` access that arrives in that time is taken only at its end, so it is
acknowledged up to 128 cycles later than the table of the register bus
gives. Writes to ``ROI`` get status 3 during a run.

Time base
---------

The time base ``time_now`` is a 48-bit count of samples in proc, advanced by
``sample_ce``. Only the proc reset clears it. Run start never clears it,
because events of the previous run may still be in the filters and
derandomizers with timestamps from before the start. Run start emits a START
marker whose timestamp is the epoch of the run, and a reader subtracts it. The
time base wraps after 2^48 / 40 MHz = 81.4 days, and ordering is only
correct within one wrap, so the image must see a proc reset at least that
often.

A timestamp has 52 bits: the coarse sample index in [51:4] and a fraction in
1/16 sample (1.5625 ns) in [3:0].

Both ADCs sample on the shared 40 MHz reference, so sample n of one ADC is
simultaneous with sample n of the other. Their forwarded clocks have no fixed
phase to each other or to proc. Each capture unit writes its words into a
small dual-clock FIFO, and pixel control measures the phase of each word clock
against ``sample_ce`` to a quarter sample, sampling the word-clock toggle on
both edges of proc over at least 1,024 words. The read side is then released
at a fixed offset chosen from that phase, never within a quarter sample of the
write edge, so the index given to a word is a fixed function of its arrival
time. The measurement and release are repeated after every power-up, lane
training and clock loss. Simultaneous samples of the two ADCs must differ by
at most one index for every phase of either forwarded clock.

Lane training
-------------

Each of the 17 lanes of a converter (the frame clock and 16 data lanes)
passes through its own ``DELAYF`` before its ``IDDR71B``. Training sets every
delay to the middle of that lane's own eye, finds the word boundary on the
frame clock, and gives each data lane a bit offset of -1, 0 or +1 from the
frame clock, which the capture applies in fabric. The delay has 128 steps of
25 ps (3.2 ns), less than the bit time of 3.571 ns. A lane whose eye centre
lies beyond the range is therefore set in the eye of the neighboring bit, and
the bit offset makes up the difference.

Training starts after every capture core reset, on the train command, and
after a loss of frame lock when auto retrain is set. It runs as follows.

1. Sweep. All 17 delays are loaded with step 0 and moved together, one step
   at a time, up to step 127. At each step the trainer waits 4 words and then
   watches 16 words. A lane is clean at a step when its 7-bit word is the same
   in all 16 words and is a rotation of the frame pattern 1111000.
2. Eyes. The eye of a lane is its longest run of consecutive clean steps
   that all show the same word, the first one when two are equally long. The
   lanes are evaluated one per word while the next step is watched, and a
   pass after the last step closes the runs that reach step 127.
3. Centres. An eye that ends inside the range at both ends is centred at the
   mean of its first and last step. An eye that reaches step 0 is centred 71
   steps (``HALF_BIT_TAPS``, half a bit) below its last step, and one that
   reaches step 127 is centred 71 steps above its first step, each limited to
   the range. An eye that covers the whole range is centred at step 64.
4. Frame clock. With no eye on the frame clock, training starts again.
   Otherwise every delay is loaded with its new step (below), and ALIGNWD
   slips the word clock by one bit at a time, 8 words apart and at most 14
   times, until the frame word reads 1111000. Without a deskew, lock is
   declared at that point.
5. Offsets. In a deskew (below), the offset of each data lane is read from
   its word before lock is declared: 1111000 is offset 0, 0111100 is +1 (the
   lane is one bit late) and 1110001 is -1 (one bit early).

An eye cut by an end of the range is centred from its inner edge alone. An
eye narrower than a bit is then set off its centre by up to half the width of
the transition between bits, and a full eye whose centre lies beyond step 127
is set at the end of the range nearer to it, at most 8 steps (200 ps) from the
centre. The frame clock lane is trained in the same way at every training.

The data lanes are trained on the converter's test pattern. The host sets the
converter's user pattern to the code 0x3C78, so both lanes of every channel
send 1111000 in every word, as the frame clock does. Live data cannot be used,
because the upper lane of a quiet channel holds one word for long stretches,
which shows no eye edges and no reference for the bit offset.

A training in which all 16 data lanes find an eye is a deskew. Every data lane
is set to its own centre, its offset is read as in step 5 and kept as its
deskew offset, and the frame clock step is kept as the reference step. A word
other than the three listed sets the offset error and leaves that lane at
offset 0, so its samples are wrong. Deskewed is cleared when a deskew begins
to set the lanes and set again when it has read the last offset, so a deskew
cut short by a train command leaves the data lanes on the frame clock step.

In any other training (a retrain on live data after a loss of frame lock or of
the bit clock, or a train command without the pattern) no data lane is
trained. The data lanes follow the frame clock instead, because a drift of the
converter's timing against its bit clock moves all 17 lanes together. When the
new frame clock step is more than 71 steps above the reference step, the frame
clock has moved into the next bit, every data lane takes its deskew offset
less one, and the drift is the difference of the two steps less 143 steps (one
bit, 2 × ``HALF_BIT_TAPS`` + 1). When it is more than 71 steps below, every
lane takes its deskew offset plus one and the drift is the difference plus 143
steps. Otherwise the drift is the difference itself and the offsets stay.

Each data lane is then loaded with its step from the last deskew moved by the
drift. A moved step above 127 is taken 143 steps lower, in the eye of the
neighbouring bit, with its offset less one, when that place is nearer than
step 127, which is the case from step 136 up. Between 128 and 135 the lane is
set to step 127. In the same way a moved step from -9 down is taken 143 steps
higher with its offset plus one, and one from -8 to -1 is set to step 0. No
lane is therefore set more than 8 steps (200 ps) from its moved step. An
offset that would leave the range -1 to +1 sets the offset error and stays at
its limit. Until the first deskew after a board reset, every data lane takes
the frame clock step and offset 0.

The move holds only while the lanes drift together. The interface budget
allows every lane 200 ps of drift after training, which is ``DRIFT_TAPS``
(8 steps of 25 ps), so a retrain after a deskew sets deskew needed when the
drift exceeds 8 steps in either direction. Deskew needed stays set until the
next deskew clears it, and the board reset clears it as well. The measured
drift carries the centre error of the frame clock in both trainings, so deskew
needed can be set without a drift, and a data lane that follows the frame
clock takes both errors on top of its own.

The data lane steps and offsets of the last deskew, the reference step and
the deskewed and deskew needed flags are kept through a capture core reset
and cleared only by the board reset. The bit offsets act inside the word that
the frame clock delimits, so the index given to a sample and the alignment of
the two converters (Time base) do not depend on them.

=============  ======  =============================================================
Field          Bits    Meaning
=============  ======  =============================================================
deskew done    [0]     the last training was a deskew
deskewed       [1]     the data lanes use the steps of a deskew since the board reset
offset error   [2]     an offset was out of range in the last training
lanes found    [7:3]   data lanes with an eye in the last training, 0 to 16
deskew needed  [8]     a retrain since the last deskew found a drift over 8 steps
=============  ======  =============================================================

From the start of training to lock, training takes at most 3,147 words
(78.7 us): 1 word to load the delays, 128 steps of 21 words for the sweep,
50 words for three passes over the lanes after the sweep, 255 words to step
all delays to their new values together (two words per step), up to 15
alignment checks of 9 words, and 18 words for the offsets and lock. The
release then measures the phase as described under Time base.

Lanes of one converter may be skewed from one another, the frame clock
included, by up to one third of a bit (1.19 ns) at the pins, on top of the
drifting phase of the forwarded clock. The bit offsets are then always -1, 0
or +1. A jump of the frame clock step is taken as one bit only beyond 71
steps, and with the transition of the interface budget each of the two frame
clock centres may be 11 steps off, so the frame clock may drift by up to 49
steps (1.2 ns) against the bit clock between two deskews. The data lanes
follow such a drift, and deskew needed asks for a new deskew from 9 steps
(225 ps) on.

Resets of one domain
--------------------

Each clock domain has its own reset, asserted asynchronously and released
synchronously by ``reset_sync``. The causes are:

==============  ==============================================================
Domain          Reset by
==============  ==============================================================
proc            PLL0 lock lost, board reset
sdram           PLL0 lock lost, board reset
eth_tx          PLL1 lock lost
eth_rx          receive clock absent
ADC A, ADC B    that ADC's bit clock lost, board reset
==============  ==============================================================

A port never accepts a transfer while the logic behind it is in reset. A FIFO
between two domains is emptied by a reset of either side and shows full to its
writer and empty to its reader until both sides are out of reset. A handshake
crossing whose source is in reset delivers nothing new, and its destination
keeps the last value. A register access to a unit whose domain is in reset
completes at once with status 2. The paragraphs below give, for a reset of one
domain alone, what is lost, what the other domains see and how they recover.

proc
   The time base, every channel, the merge, the coincidence slots, the
   spectra, the counter queues, the list packer and all settings are cleared,
   and the run stops. The write FIFO into sdram is emptied, so words that had
   not reached the SDRAM are lost, and a pixel record or a list stream in
   progress is cut short without a mark in the stream. The sdram domain sees
   an empty FIFO, and everything already in the ring is still sent and
   resent. The Ethernet domains keep running. The register bridge is in proc,
   so it takes no command during the reset. A command that arrives then waits
   in eth_rx and is executed when the reset ends, and further commands are
   dropped while it waits. The saved reply is lost, so a retry of the last
   command before the reset is executed again. After the reset the
   host sees ``STATUS.running`` low and the time base restarted, and must
   discard the record in progress and start a new run. The channels settle for
   1,024 samples after they become alive again.

   No mark of the reset enters the stream, because every word of the stream
   is written by proc logic that the reset clears, and the sdram side cannot
   tell a cut record from one that is still being written. The host detects
   the cut instead. In mapping mode the host compares every word of a record
   with its header word 0. A record in which that word appears before the
   record's length is complete was cut, and the next record starts there.
   The match counts when the word after it carries the counter-word field of
   header word 1, or when the stream ends there. A GAP word followed by a
   header word 0 ends a cut record in the same way, and so does the end of
   the stream once the run has ended. Bins can imitate these words (1,056, 1,
   16 and 36,896 in a row for header word 0 of version 2, or 0 and 32,768 for
   a GAP word), so a record with such bins is taken for a cut one only when
   the following word matches as well. In list mode every run ends with its
   STOP word, so a START word that follows a run without its STOP marks the
   cut. Its timestamp lies below the cut run's last timestamp only when the
   new run starts sooner after the reset than the cut run's events came after
   the reset before, so the timestamp alone does not show the cut. An MDIO frame in progress
   stops with ``eth_mdc`` low and ``eth_mdio`` released. A flash operation in
   progress stops with the chip select released at once, so a page program
   cut this way can leave part of its page written, and the host erases the
   sector and writes it again. The page buffer keeps its contents.

sdram
   The SDRAM is initialized again, and the ring with all unacknowledged data,
   the ring settings in sdram and the stream offset are lost. The stream
   offset restarts at 0. The write FIFO shows full to proc, so the list packer
   drops events and the record writer drops whole records, each counted, and
   a GAP word opens the new ring once space returns. The read FIFO shows empty
   to eth_tx, so no data packets leave. Register accesses to ``RING_SIZE``,
   ``RING_STATUS``, ``RING_FILL`` and ``RESEND_TIMEOUT`` get status 2, and
   the register file sends its ring settings again when the reset ends.
   Every cause of this reset resets proc as well, and the host recognizes the
   restart of the stream by that proc reset (see the interface description,
   Data stream). A packet below the host's acknowledged offset does not show
   it, because a rewind after lost acknowledgements sends such packets too.
   Acknowledgements of the old stream are above the new sent offset and are
   ignored.

eth_tx
   A frame in transmission is cut, so the PHY sends a frame with a bad
   checksum, which the host drops. The read FIFO from sdram is emptied and
   shows full to sdram, and the ring read side rewinds to the acknowledged
   offset when the FIFO is released, with a new replay epoch. No ring data is
   lost, because space is freed only by acknowledgements. Register replies
   waiting for transmission are lost, and the host repeats the command with
   the same sequence number. Accesses to network registers get status 2 while
   eth_tx is in reset. The network settings are held in the register file in
   proc and are crossed again when the reset ends.

eth_rx
   Frames arriving during the reset are lost, including acknowledgements,
   resend requests and register commands. A command whose frame had ended
   before the reset is either executed whole and answered or dropped whole
   without a reply. The acknowledged offset in sdram keeps its last value.
   With no acknowledgement the resend timer rewinds the
   stream after ``RESEND_TIMEOUT``. The host repeats unanswered commands. A
   stale acknowledgement that arrives later is ignored because
   acknowledgements are cumulative. The receive side's copy of the MAC and
   IP address is marked invalid by the reset and becomes valid a few cycles
   after the reset ends, from the value that proc offered during the reset.
   Only if proc offered none, as when proc was in reset too, does it wait
   for the next reload (every 64 proc cycles, about 1 us at most). A frame
   that ends before then is dropped whole. The echo and command buffers also
   stay taken for 15 cycles after the reset, so that an acknowledge of a
   request from before the reset can come back, and an echo request or
   command whose preamble ends in that time is dropped whole too.
   ``RX_DROPS`` counts both kinds: every frame that ends before the settings
   are valid, whatever its destination, and every valid echo request or
   command that began while the buffers were held. The host's retry
   recovers them. The count is kept in proc, so it survives the eth_rx reset
   and is cleared only by the proc reset.

ADC capture core
   Word alignment and the sample FIFO of that ADC are lost, and the data
   lane delays and offsets of the last deskew are kept. Its eight
   channels are dead from the next sample: a DEAD marker with their mask
   enters the stream, their pending events leave with NOENERGY, live time
   stops while real time runs, and their horizons follow the time base so the
   merge never waits for them. The other ADC and all other domains are not
   affected. When the bit clock returns, the core trains, the phase is
   measured and the FIFO released, the lanes become valid, an ALIVE marker
   enters the stream, and the channels settle for 1,024 samples, which are
   charged as dead time. Every write of ``ADC_CONTROL`` during the reset gets
   status 2 and changes nothing, and a read of ``ADC_CONTROL`` or
   ``ADC_STATUS`` gets status 0.

Clock and frame loss
--------------------

Proc declares a bit clock lost when bit 0 of that ADC's word count, which
changes on every word clock cycle, has not changed for 4 proc cycles (50 ns),
and present again after 256 changes (6.4 us). A lost bit clock resets only the
capture core of its ADC, as above. Frame lock
and training never reset the core, because the aligner that regains lock is in
it. Loss of frame lock clears the lane-valid flag of that ADC, which gates the
sample FIFO write and marks its eight channels dead with the same DEAD marker,
NOENERGY and live-time rules as a reset. When ``ADC_CONTROL`` auto retrain is
set the core retrains by itself, and otherwise the host writes the train bit.
After lock returns and the FIFO is released, the channels rejoin through their
settling time. The run continues throughout, and the other ADC's channels are
processed exactly as without the loss.

Configuration flash
-------------------

The device configures itself in master SPI mode from a 64 Mbit flash on the
configuration pins of bank 8. The flash holds two images and a jump command.
The upgrade slot at address 0 holds the image that the device boots, which is
the shipped image until the first field upgrade. The golden slot holds the
shipped image as the fallback and is written only when the board is built.
From release 2.0 the flash engine refuses every write that could reach the
golden slot or the jump command, and an upgrade image that the host never
confirms erases itself, so that a board always keeps a way back to the
shipped image.

Image
~~~~~

The image is packed with ecppack from the textual configuration of the route
on the committed seed. Its USERCODE is set to ``DEVICE_VERSION`` of
``dpp_pkg``, the value that ``VERSION`` returns, so the version of the
running image can be read both over the register channel and over JTAG.

The image is not compressed. A later image cannot be assumed to compress as
well as this one, so each slot must hold the largest uncompressed image in any
case, and compression saves no flash. It would shorten configuration by about
28%, but ecpmulti writes every image into the flash file uncompressed,
whatever its input. The configuration clock is set to 9.7 MHz
(``ecppack --freq``), just below the 10 MHz at which the register path
already clocks the same flash through ``USRMCLK``.

=====================================  ===============  =====================
Figure                                 Value            Note
=====================================  ===============  =====================
configuration frames alone             1,927,699 bytes  no block RAM content
each initialized block RAM             2,318 bytes      about
first full route (run H)               2,205,885 bytes  120 block RAMs
final netlist, committed seed (run S)  2,259,199 bytes  143 block RAMs
the same image compressed              1,589,862 bytes  not used
largest image, all 208 block RAMs      2,410,000 bytes  about
load time of the run H image, 9.7 MHz  1.8 s            7.4 s at the default
                                                        2.4 MHz
=====================================  ===============  =====================

``make flash-image`` packs the image and lays out the flash in
``build/image``. Both steps refuse a route whose ``summary.txt`` does not
show every clock met, no hold violation and every crossing within its bound,
or whose ``report.json`` disagrees with it. With ``ALLOW_TIMING_MISS=1`` such a
route is packed for evaluation only, and every file name ends in
``_timing_missed``.

==================  =========================================================
File                Content
==================  =========================================================
``dpp_top.bit``     the packed image
``flash.bin``       the whole flash (8,388,608 bytes) for the board build
``upgrade.bin``     the upgrade slot from address 0, for a field upgrade
==================  =========================================================

Layout
~~~~~~

Every region starts on a 64 KB sector. ecpmulti places 256 bytes of 0xFF
ahead of each bitstream, so a slot needs 37 sectors for the largest image.
Two such slots and the sector of the jump command take 75 sectors, more than
the 64 sectors of a 32 Mbit part, so the flash is 64 Mbit. The upgrade slot
takes the whole lower half. The golden image and the jump command lie in the
upper half, which the block protection of common SPI flash parts can lock as
a unit (assumed, to be checked against the part fitted). The last sector of
the upgrade slot, from 0x3F0000, is the confirmation sector. The largest image
ends below 0x250000, so an image never reaches it.

============  ========  ========  ===========  ===========================  ====================
Region        Start     End       Size         Contents                     Written by
============  ========  ========  ===========  ===========================  ====================
upgrade slot  0x000000  0x3FFFFF  64 sectors   bitstream at 0x000100,       board build and
                                               next boot address 0x400000   field upgrade
golden slot   0x400000  0x7EFFFF  63 sectors   shipped bitstream at         board build only
                                               0x400100, next boot
                                               address 0x000000
jump sector   0x7F0000  0x7FFFFF  1 sector     jump command to 0x400000     board build only
                                               at 0x7FFF00
============  ========  ========  ===========  ===========================  ====================

Power-up and fallback
~~~~~~~~~~~~~~~~~~~~~

At power-up the device reads from address 0 and loads the upgrade slot. When
that image fails to load (a CRC error, or no valid bitstream after a write
that a power loss cut short), the device reads the jump command in the last
256 bytes of the flash and loads the golden image instead. The
host tells the two apart by ``VERSION`` or the USERCODE, and a device that
reports the old version after an upgrade has fallen back.

ecpmulti writes into each image the next boot address, which the device uses
on a ``PROGRAMN`` pulse or a refresh command instead of address 0. From the
upgrade image such a reconfiguration loads the golden image, and from the
golden image it loads the upgrade slot. A field upgrade is therefore started
by a power cycle. This behavior is that of the device's dual boot mode as
described in the ECP5 and ECP5-5G sysCONFIG Usage Guide, and it has not been
run on a board.

An image that loads but cannot be reached by the host (a receive capture that
misses on one board, for example) would be loaded again at every power-up,
because the device falls back only when a configuration fails and the fabric
has no path to ``PROGRAMN``. Release 2.0 therefore counts as provisional until
the host confirms it. After each proc reset the flash engine reads the 8 bytes
at 0x3F0000 before it takes a host operation. They confirm the image when they
hold the record of the interface description, which carries ``VERSION``, so a
record written for another image never confirms this one. The read takes
about 11 us. A confirmed image never erases anything.

An unconfirmed image arms the fallback timer in ``flash_fallback``, which
counts proc cycles from the release of the proc reset. Any access that reaches
the register bus disarms it until the next proc reset. When the count reaches
2 to the power ``CONFIRM_TIMEOUT_LOG2`` with the timer still armed, the
engine erases the 64 KB block at 0x000000 with 06h, a status check and D8h,
and polls the status register as for a host erase. The next power-up then
finds no bitstream at 0x000100 and loads the golden image through the jump
command, after which the host reads ``VERSION`` 0x00010000 and can write the
upgrade again.

``CONFIRM_TIMEOUT_LOG2`` is a parameter of ``dpp_top``, 32 in the image, which
gives 2^32 cycles of 12.5 ns or 53.7 s. The limit must cover the time from
the release of the proc reset to the first command of a host that can reach
the board. That time is made of the PHY's auto-negotiation (a few seconds),
address resolution and the start of the host tool after the operator's power
cycle, and it is assumed to stay below 5 s, a tenth of the limit. The limit
must also be short enough that an operator waits for it. After about one
minute and the erase (2 s at most, from the table under Field upgrade write),
the next power cycle loads the shipped image. A power of two
is decided by the top bit of a 33-bit counter, with no comparator. The
testbench builds the image with 14 (205 us), so that a case can wait for the
limit.

The trial of ``RX_DELAY`` is timed in ``rx_delay_control`` by the parameter
``RX_TRIAL_LOG2`` of ``dpp_top``, 27 in the image (1.68 s) and 12 in the
testbench (51.2 us). Unlike the fallback timer, the trial is kept by a pulse
that the register bridge gives at the first access of each new command, not
by every access, so the later operations of the command that writes
``RX_DELAY`` cannot keep a setting under which no frame has yet been
received.

The check and the fallback have these special cases.

* Host flash operations get status 3 while the read or the erase runs, and
  ``FLASH_STATUS`` shows busy. The engine's own operations never set the
  host's error bit.
* A proc reset restarts the read and the timer. A reset during the erase
  cuts it if D8h has not been sent. Otherwise the flash completes the erase
  by itself.
* The read does not wait for the flash. When a proc reset comes while the
  flash is still programming or erasing for the host, the flash ignores the
  read and the image is taken as unconfirmed. The host is connected in that
  case, and its next command disarms the timer.
* An erase that ends with an error (write enable latch not set, or busy for
  longer than 2^29 cycles) is not repeated before the next proc reset.
  ``UPGRADE_STATUS`` then shows the erase started but not done.

Field upgrade
~~~~~~~~~~~~~

A field upgrade erases and programs only the sectors from 0x000000 to
0x3FFFFF, with the flash engine's operations, which release 1.0 has as well.
It writes ``upgrade.bin`` of the new image from address 0. That file carries
the pad and the next boot address of the golden slot, which a bitstream
straight from ecppack lacks, so the bitstream must not be written instead.
The host tool must refuse any erase or program command at an address of
0x400000 or above, and never send a chip erase or a write of the flash status
register, because these reach the golden image and the jump command. The
first upgrade of a board runs on the 1.0
image, which has no guard, so this rule of the host tool is what protects
that board.

The host tool erases the confirmation sector along with the image, reads the
image back, and asks for a power cycle. When ``VERSION`` then reads the new
version, it writes the confirmation record with a sector erase and a page
program at 0x3F0000. An image of the same version written again is therefore
not confirmed by the record of its predecessor.

Release 2.0 enforces the address rule in hardware, as the golden guard of the
interface description. The address is compared on bits [23:22], because the
64 Mbit part ignores bit 23, so 0xC00000 would reach the golden slot and
0x800000 the upgrade slot. Both are refused. Through ``FLASH_DATA`` only
instructions that read, identify, or set and clear the write enable latch may
open a chip select, and every later byte under a refused instruction is
refused too, so an address or data byte can never pass as an instruction.
Programs and erases of the upgrade slot therefore go through the engine,
whose operation is checked whole before its first byte leaves. A refused
write changes nothing in the engine, so busy, error and the status register
value stay as they were. ``FLASH_REFUSALS`` counts the refusals for the host
and for service.

Sizes and margins
-----------------

Event rates
~~~~~~~~~~~

Eight million events per second over 16 channels is 500 kcps per channel, one
event per 80 samples. The merge, coincidence and list packer each run at
80 MHz, so 8 million per second is one item per 10 proc cycles.

========================  ==================  ===============  ==========
Stage                     Capacity            Load at 8 M/s    Share
========================  ==================  ===============  ==========
channel to derandomizer   one per sample      500 k/s          1.3%
merge                     80 M items/s        8 M/s            10%
coincidence               40 M items/s        8 M/s            20%
region counts             20 M events/s       8 M/s            40%
list packer to FIFO       80 M words/s        8 M/s            10%
========================  ==================  ===============  ==========

Markers add about 1,000 items per second at a 1 ms dwell, which is
negligible.

Derandomizer
~~~~~~~~~~~~

An event waits in its derandomizer until every other input's horizon has
passed it. A channel's horizon lags the time base by its emission delay,
max(peak_delay + 2, pileup_len) + 1 samples, which is at most 1,026 samples
(25.65 us) with the largest settings. The holding time is therefore at most
about 25.7 us plus a few cycles of tree latency, and at 500 kcps the mean
number of events held is 12.8. Taking twice that holding time for margin, the
mean is 25.6, and the chance of 256 or more held at once is below 10^-150.
The 256-entry derandomizer never fills at the stated rate.

Merge and coincidence
~~~~~~~~~~~~~~~~~~~~~

The merge peaks at one item per cycle against one per 10 on average. The
coincidence unit accepts one item every two cycles, 40 M per second, five
times the rate. When the horizons release a burst, the merge stalls on the
coincidence unit, and the derandomizers absorb the delay.

Region counts
~~~~~~~~~~~~~

The region counts take four proc cycles per histogrammed event, 20 million
events per second, 2.5 times the average of 8 million. The drain of a record
adds four cycles per channel, 64 cycles or 0.8 us per pixel, which is 0.08%
of a 1 ms dwell. Coincidence delivers at most one cluster every two cycles,
so during a burst the spectrum unit holds the stream back for two cycles of
every four. The waiting clusters stay in the output queue of coincidence, then
in the merge, and then in the derandomizers, which the merge stops reading.

Taken as a queue with Poisson arrivals at 8 M/s and a fixed service of 50 ns,
the load is 0.4, the mean wait is 17 ns, and the chance of n events waiting
falls by a factor of about 5 per event, so the backlog of the region counts
alone is negligible. The merge is burstier than that, because it releases
the events that the horizons held. Every event is held for at most the
emission delay of 25.7 us, and with twice that time for margin a channel
holds 25.6 events on average (see Derandomizer), 410 across the 16 channels.
Released at once, they are counted in 410 x 50 ns = 20.5 us while new events
arrive at 8 M/s, and the backlog is gone after 410 / (20 - 8) M/s = 34 us. A
derandomizer then holds the events of at most 25.7 + 34 = 60 us, 30 at
500 kcps, and the chance of 256 or more is below 10^-140. The 256-entry
derandomizers therefore absorb the bursts that the region counts hold back,
and the stream loses nothing.

Cluster slots
~~~~~~~~~~~~~

A slot stays open for exactly W after its seed, so the number of open slots is
Poisson distributed with mean rate x W, and a new seed finds all slots busy
with the Poisson tail probability.

===========  =========  ===================
Window       Mean       P(32 or more open)
===========  =========  ===================
250 ns       2.0        below 10^-20
1.0 us       8.0        1.3 x 10^-10
1.6 us       12.8       4.6 x 10^-6
===========  =========  ===================

At the largest window about 5 clusters in a million close early, and each is
flagged EARLY and counted. Eight slots, the first plan, would close 94% of
clusters early at 1.6 us.

Pixel readout and dwell
~~~~~~~~~~~~~~~~~~~~~~~

A pixel record is 4 header words plus, per channel, 8 counter words and 512
bin words, so 4 + 16 x 520 = 8,324 words or 66,592 bytes. Reading and
clearing the 16 x 2,048 = 32,768 bins at one bin per proc cycle takes
409.6 us, and the readout time of 512 us leaves 25% above that for the
counter words and for stalls of the write FIFO. The shortest dwell without
merged advances is therefore 0.512 ms. The shortest dwell that Ethernet
sustains is 66,592 bytes / 115.7 MB/s = 0.576 ms (see Ethernet). Between
those two dwells the ring fills at the difference of the rates, so at
0.512 ms (130.1 MB/s in, 115.7 MB/s out) the 32 MB ring lasts about 2.3 s
before whole records are dropped. Release 1.0 wrote 66,080 bytes per
record, with a shortest sustained dwell of 0.571 ms.

The counter queue holds the sets latched between a boundary and the arrival
of its marker at the banks. The marker leaves the merge when every channel has
emitted its events from before the boundary, which takes the emission delay of
a channel with an event pending and nothing for a channel without one. In sum
and reject mode the marker then leaves coincidence once the stream time has
passed its timestamp by the window W. The delay therefore depends on the
filter settings, the window and the event rate. It is at most 25.7 us plus W
(27.3 us with the largest settings), plus about ten samples (0.25 us) of
pipeline. With the settings of the top-level mapping cases (emission delay 45
samples, W = 40 samples) that is 95 samples or 2.4 us. The lost-latch case
measures 1.69 us from the advance to the marker at the banks. A STOP in the
``stop_during_readout`` case took 95 samples from its timestamp to the banks:
47 in the merge, 44 in coincidence and 4 from the register write to the merge
and from coincidence to the banks. A marker that
waits for a readout (a STOP, or a BOUNDARY beyond the readout time of a
stretched readout) adds its wait.

Four queued sets cover every sequence in which at most four latches fall
within that delay, such as a double strobe 2 us apart at any settings. A fifth
latch within the delay is lost and counted.

Output rates
~~~~~~~~~~~~

Mapping mode at a 1 ms dwell writes 16 x (4,096 + 64) + 32 = 66,592 bytes
per ms, 66.59 MB/s. List mode at 8 million events per second writes
64 MB/s, plus TIME words once per 2^28 samples (6.7 s), which are
negligible. The requirement's "about 66 MB/s" agrees with both.

SDRAM
~~~~~

The SDRAM is 256 Mbit, 32 bits wide, with 4 banks of 8,192 rows of 256
columns, at 100 MHz. Its peak is 400 MB/s. The device figures below are
assumed from a common speed grade and must be checked against the part
fitted to the board.

==================  ===============  ==============
Figure              Assumed value    Cycles at 10 ns
==================  ===============  ==============
CAS latency         3 cycles         3
tRCD                20 ns            2
tRP                 20 ns            2
tWR                 2 cycles         2
tRAS (min)          42 ns            5
tRFC (= tRC)        66 ns            7
refresh interval    7.8 us           780
==================  ===============  ==============

The controller sets a burst length of 1 and issues one READ or WRITE command
per 32-bit word. An access opens one row with ACTIVE, gives a command in
every cycle for 2 to 32 words of that row, and closes the row with a
precharge. The ring manager makes each access as long as the smallest of 32
words, the words left in the row, and for a write the words in the write
FIFO and the free ring space, for a read the unread words and the room in
the read FIFO (see Read FIFO). Every length is even. When reads and writes
both wait they alternate, unless the write FIFO holds 256 of its 512 words or
more, in which case writes go first.

================  ========================  ===========================
Access            Cycles, ACTIVE to ACTIVE  32 words
================  ========================  ===========================
read of n words   n + 5, at least 8         37 cycles, 346 MB/s
write of n words  n + 8                     40 cycles, 320 MB/s
refresh           7, once in 750            0.9% of the cycles
================  ========================  ===========================

A read is ACTIVE, tRCD, the n READs, a precharge in the cycle after the last
READ, tRP and one cycle of bus turnaround (``READ_TURNAROUND``, see the SDRAM
budget in the interface description). tRAS holds the precharge of a read of
2 words one cycle longer. A write is ACTIVE, tRCD, the n WRITEs, tWR, the
precharge and tRP, n + 5 cycles in the controller. The ring manager issues
its next request seven cycles after the last word of a write has been taken,
three cycles after the controller is ready, because it lets its pointers
settle for four cycles after every access. The controller refreshes every 750 cycles (7.5 us, inside the 7.8 us interval),
between two accesses.

With 32-word accesses, alternating reads and writes move 256 bytes in 77
cycles, which leaves 329 MB/s or 82% of the peak after refresh, against the
requirement's 70% of 400 MB/s (280 MB/s). The stream at full rate is written
at 66.59 MB/s and read back at the same rate, which keeps the SDRAM busy for
41% of its cycles (20.8% writing, 19.2% reading and 0.9% refreshing). While
the ring drains after a stall, the reads run at the Ethernet payload rate of
115.7 MB/s, and the share is 55%. At the shortest dwell without merged
advances, 130.1 MB/s written and 115.7 MB/s read take 75%, which exceeds
70% but leaves a quarter of the cycles free, and that dwell outruns the link
in any case (see Pixel readout and dwell).

Accesses are shorter than 32 words at the end of a row, when little data
waits, and for reads when the read FIFO is nearly full. The read FIFO fills
whenever the link and not the SDRAM limits the read rate, as in the drain
after a stall. The reads then shrink to the room that the link frees and
fill the cycles that the writes leave, so the 55% above is a lower bound for
the drain. Waiting reads and writes alternate, so a write is never held back
by more than one read access, however short the reads become.

Ring
~~~~

The ring is 2^25 = 33,554,432 bytes. A 250 ms host stall at 66.59 MB/s leaves
66.59 x 0.25 = 16.65 MB in the ring, which is 50% of it and agrees with the
requirement's 16.5 MB. The ring holds 0.504 s of mapping data (0.524 s of list
data) before it drops. After the stall the ring drains at
115.7 - 66.59 = 49.1 MB/s, so the backlog is sent in 16.65 / 49.1 = 0.34 s.

Ethernet
~~~~~~~~

A data packet carries 1,024 payload bytes behind a 16-byte stream header, an
8-byte UDP header, a 20-byte IPv4 header and a 14-byte Ethernet header, with
a 4-byte checksum, 8 bytes of preamble and a 12-byte gap. That is 1,106 byte
times on the line per 1,024 payload bytes, so the payload rate is
125 MB/s x 1,024 / 1,106 = 115.7 MB/s. The stream at 66.59 MB/s uses 58% of
the line, or 65,030 packets per second.

Read FIFO
~~~~~~~~~

The read FIFO from sdram to eth_tx is 512 words deep. The sdram side reads a
full FIFO as an eth_tx held in reset and rewinds the stream when the FIFO
empties, so the FIFO must never fill while both sides are out of reset. The
ring manager therefore reads only while the FIFO level and the words of read
bursts still in flight stay at or below 510. Bursts have an even length, so
with a limit of 511 a drain that stops at an odd level would still end one
word short, and the limit of 510 keeps a full word of margin at either
parity. The level is taken through the Gray-coded read pointer a few cycles
late, so it can only read high. The buffer testbench fails a case when the
FIFO fills out of reset, and it runs the host stalls with the FIFO stopping
at both an odd and an even level.

Replay epoch
~~~~~~~~~~~~

Each word in the read FIFO carries the 4-bit epoch of the rewind after which
it was read, and eth_tx compares it with the epoch of the last announcement
it has taken. A distance of 0 is current, a word 1 to 7 epochs ahead is
newer and waits for its announcement, and a word 8 to 15 ahead, that is 1 to
8 behind, is old and is dropped. A rewind waits until eth_tx has taken the
previous announcement, so eth_tx is never more than one epoch behind sdram,
and a word left over from k rewinds earlier is judged correctly for k up to
8. At k of 9 to 15 it would be held as newer and stall the stream, and at 16
it would be sent as current data at a wrong offset. The 4-bit epoch is
therefore safe if every old word leaves before the ninth rewind after the one
that made it old.

Old words are dropped at one per eth_tx cycle whether or not the MAC is
ready, and only an announcement stops the dropping, for three cycles. At
the rewind the words that can still be ahead of the sender are:

===========================================  =====
Place                                        Words
===========================================  =====
read FIFO and read bursts in flight          510
FIFO output register                         1
register slice                               2
sender input buffer                          2
total                                        515
===========================================  =====

Words of a burst still in flight arrive at one per sdram cycle, about 0.4 us
after the rewind at the latest, which is slower than the sender drops them,
so they do not lengthen the drain. The announcement reaches the sender in
about 80 ns (two synchronizers and three registers in eth_tx). The drain then
takes 3 + 515 cycles of 8 ns, 4.14 us, and the at most four further
announcements during it add 12 cycles, 4.32 us in all. Every old word has
therefore left 4.4 us after the rewind.

The ring manager keeps two rewinds at least 100 sdram cycles (1.0 us) apart,
and a request that comes sooner waits without holding up the SDRAM bursts.
The ninth rewind after the one that made a word old therefore comes 8.0 us
after it at the earliest, 3.6 us after the last old word has left. Without
this spacing the host alone could set it, with a RESEND or ACK in every
minimum frame (84 byte times, 672 ns). Nine such rewinds take 5.4 us, and
requests that waited behind a burst or an announcement can be taken back to
back, which brings this down towards the drain time. The spacing costs a
7-bit counter. A 1-bit epoch with no read after a rewind until the FIFO has
drained, the scheme that the pointer model also proves, was not taken,
because the sdram side would need to know that the register slice and the
sender input buffer are empty too, which takes another crossing from eth_tx,
and because the ring read would stop for up to 4.4 us after every rewind.

Field upgrade write
~~~~~~~~~~~~~~~~~~~

The register bridge takes four proc cycles more for an operation than the
register bus takes for its access (see Register bus). A write of a
``FLASH_BUFFER`` word takes 7 cycles (87.5 ns) and a read of one 8 cycles
(100 ns), so a command of 32 buffer writes takes 2.8 us in the device and one
of 32 buffer reads 3.2 us. The datagram of such a command (264 payload bytes) and
its reply are each 330 byte times on the line (2.64 us), so the device can
serve about one command every 8 to 8.5 us. The host waits for each reply
before it sends the next command, because a command that arrives while one is
in progress is dropped. The command rate is therefore set by the host's round
trip, taken here as 100 us (assumed) for a program on a directly connected
host, which gives about 9,000 commands per second.

The upgrade image is the uncompressed bitstream of the LFE5U-85F, taken as
2,300,000 bytes. It needs 36 erases of 64 KB and 8,985 page programs of 256
bytes. One page takes three commands (32 buffer words, 32 buffer words, then
``FLASH_ADDRESS`` and ``FLASH_COMMAND``) and one status read after the flash
has finished. The engine sends 260 bytes at 10 MHz in 231 us (71 proc cycles
per byte), and the flash then programs the page.

==============================  ================  ==============
Item                            Typical           Worst case
==============================  ================  ==============
block erase, 64 KB (assumed)    0.2 s             2 s
page program (assumed)          0.7 ms            3 ms
one page, 4 round trips         0.43 ms           0.43 ms
one page, engine                0.23 ms           0.23 ms
one page in all                 1.36 ms           3.66 ms
36 block erases                 7.2 s             72 s
8,985 pages                     12.2 s            32.9 s
whole image                     19.4 s            105 s
==============================  ================  ==============

Reading the image back for comparison takes one read command and two
commands of 32 buffer reads per page, about 0.55 ms per page or 4.9 s. The
flash figures must be checked against the part that is fitted.

Resources
~~~~~~~~~

The device figures come from nextpnr-ecp5 (version 0.11.1) run with
``--85k --package CABGA554`` on this flow's machine, which reports 83,640
LUT4s, 208 DP16KD block RAMs of 18 Kbit and 156 MULT18X18D multipliers.

======================================  =====  ======  =====  ===========
Unit                                    Count  LUTs    EBRs   Multipliers
======================================  =====  ======  =====  ===========
ADC lane capture and alignment          2      2,400   0      0
Channel pulse processor                 16     28,800  32     80
Timestamp merge                         1      3,500   16     0
Neighbor coincidence and summing        1      4,000   4      8
Spectrum banks and dead-time counters   16     5,600   64     0
SDRAM controller and buffer manager     1      2,000   6      0
Ethernet MAC, UDP and register bridge   1      3,500   8      0
Pixel control, time base and ADC setup  1      1,500   2      0
Total                                          51,300  132    88
Device                                         83,640  208    156
Share of the device                            61.3%   63.5%  56.4%
======================================  =====  ======  =====  ===========

The column sums agree with the requirement's 51,300 LUTs, 132 block RAMs and
88 multipliers. Per channel the estimate is 1,800 LUTs, two EBRs and five
multipliers. The slow-filter delay line of 1,024 samples of 14 bits is one
EBR at 1,024 x 18, read three times and written once per sample through two
ports at twice the sample rate. The derandomizer of 256 records of 72 bits is
18,432 bits, exactly one EBR, but only when the record is written and read
as two 36-bit halves (512 x 36) in two proc cycles, which one event per sample
allows. A single-cycle 72-bit port would take two EBRs per channel, 16 more in
all. Each spectrum bank of 2,048 x 16 bits is two EBRs at 2,048 x 9, so a
channel needs four. A counter set is 33 words of 48 bits (time base, 16 live
times, 16 input counts). Latches may come two cycles apart, so a set is
written in two cycles, and the set memory is 17 words (816 bits) wide and 16
entries deep, two entries for each of eight sets. At 512 x 36 that is 23
EBRs, of which only the first 16 rows are used. The output counts of the two
banks take one EBR each, so the unit of release 1.0 uses 89 EBRs against the
64 of the estimate. The region counts and their bounds add four (see Regions
of interest), 93 in all, and the register file keeps the ``ROI`` image in one
more.

The field upgrade grows coincidence and the spectrum banks by at most a
tenth, 960 LUTs of the estimate, which brings the total to 52,260 LUTs
(62.5%). Against the units as release 1.0 built them (``make area`` of its
release run) the limits are these.

============================  =============  ==============  ==============
Unit                          1.0 figure     Growth allowed  Limit of 2.0
============================  =============  ==============  ==============
coincidence, LUTs             5,986          598             6,584
coincidence, EBRs and MULTs   0 and 0        0               0 and 0
spectrum banks, LUTs          4,060          406             4,466
spectrum banks, EBRs          89             8               97
spectrum banks, MULTs         0              0               0
============================  =============  ==============  ==============
