User guide
==========

The pulse processor is one box on the beamline network. The host configures
it with register commands on UDP port 7700 and receives list words or pixel
records as a sequenced stream from UDP port 7701, which it acknowledges. Every
register, packet and word named here is defined in the interface description,
and the processing behind them in the design specification.

Connection
----------

After power-up the device answers at IPv4 address 192.168.1.10 and MAC
address 02:00:00:00:00:01. ``NET_IP``, ``NET_MAC_HI`` and ``NET_MAC_LO``
change them, and the new address applies from the next frame. Data packets
go to the address of the last valid register command, at the UDP port held
in ``STREAM_PORT``, so the host sends one command before it expects data.
Only one host may talk to the device, because the repeat detection of
commands does not look at the sender.

Every command carries a sequence number. The host uses a new number for each
command and the same number for a retry. A retry of a command that was
executed returns the saved reply and is not executed again. A command that
arrives while the previous one is in progress gets no reply, so the host
repeats any command that is not answered within a few milliseconds. Each
operation returns its own status: 0 done, 1 bad address, 2 the clock domain
behind the register is in reset, 3 busy (a setting or a change of mode
written during a run, or an access while an SPI transfer, an MDIO frame, a
move of the receive delay or the flash engine is busy), 4 refused (a run start
while running is still high or before the deskew, or a flash operation on the
golden image).

Bring-up
--------

The sequence below brings the device from power-up to a state in which runs
can start. Block registers are addressed as the base of their block plus the
offset, with the ADC blocks at 0x0100 + 0x40 × a and the channel blocks at
0x0200 + 0x40 × c.

====  ===============  ================  ===============================================
Step  Register         Address           Action
====  ===============  ================  ===============================================
1     ``ID``           0x0000            read 0x44505031
2     ``VERSION``      0x0004            read 0x00020000
3     ``ADC_SPI``      ADC block + 0x08  write the converter's setup words, then set its
                                         user test pattern to 0x3C78 on all channels and
                                         switch the pattern output on, one 24-bit
                                         transfer per write, waiting for [31] busy to
                                         clear before the next
4     ``ADC_CONTROL``  ADC block + 0x00  write 0x3 (train, auto retrain)
5     ``ADC_STATUS``   ADC block + 0x04  read until [2] lanes valid is set, at most
                                         200 us, then check [4] deskew done and [5]
                                         deskewed set, [6] offset error and [7] deskew
                                         needed clear, and [28:24] lanes found 16
6     ``ADC_SPI``      ADC block + 0x08  write the transfer that switches the pattern
                                         output off
7     ``STATUS``       0x000C            wait for [1] and [2] ADC A and ADC B lanes
                                         valid, [3] SDRAM ready and [4] Ethernet link
====  ===============  ================  ===============================================

Steps 3 to 6 are done for both ADCs, and one command may carry the same step
for both. The setup words come from the converter's data sheet, and the device
only transports them. A training on the test pattern is a deskew. It sets each
of the 16 data lanes to the middle of its own eye, which live data cannot
show, then finds the word boundary on the frame clock, measures the phase of
the converter's word clock and releases its samples at a fixed offset, so that
the timestamps of the two ADCs agree to within one sample. Lanes valid falls
within a microsecond of the write in step 4, so step 5 is sent as a command of
its own, whose first read then belongs to the new training, while a read in
the same command as the train write can still show the previous one. A train
write that returns status 2 was made while the converter's bit clock was
absent and must be repeated.

A write of ``CONTROL`` that would start a run returns status 4 and starts
nothing while an ADC with an enabled channel has not been deskewed since
power-up or reads deskew needed. An ADC whose eight channels are all disabled
needs no deskew. If step 5 shows a result other than the one listed, steps 3
to 6 are repeated for that ADC.

With auto retrain set, an ADC that loses frame lock trains again by itself on
live data. Its eight channels are dead meanwhile, the loss is charged to their
live time, and the run goes on. ``ADC_STATUS`` [15:8] counts the losses of
frame lock. Such a retrain moves the data lanes with the frame clock, and
sets deskew needed when the frame clock has drifted more than 200 ps since
the deskew. The run in progress continues, and steps 3 to 6 are repeated for
that ADC before the next run.

Channel and coincidence settings
--------------------------------

Every setting is written while no run is on, otherwise the write is refused
with status 3. Each channel is enabled by ``CH_CONTROL`` [0] and takes its
filter, threshold, reset and energy settings from the other registers of its
block. ``CH_THRESH`` holds the trigger threshold in [15:0] and the arming
level in [31:16]. The arming level must sit between the noise of the fast
filter and the threshold, because the live time and the rate correction
depend on it. The cell map (``CELL_MAP``, one word per channel) places each
channel on the detector, ``COINC_MODE`` selects pass, sum or reject, and
``COINC_WINDOW`` sets the coincidence window in 1/16 sample (32 to 1,024,
50 ns to 1.6 us). ``COINC_MODE`` [2] adds the diagonal neighbours, so that a
charge cloud that lands on a corner between four cells is summed or rejected
as one cluster. With it clear, only cells that share an edge are neighbours,
as in release 1.0.

Each channel has eight regions of interest (``ROI``, at 0x0C00 + 0x20 × c +
4 × r for region r of channel c), each a range of bins with its first bin in
[10:0] and its last bin in [26:16]. A region whose first bin is above its last
counts nothing, which is the reset value. Regions may overlap. Every pixel
record carries the count of each region, taken from the same events as the
spectrum, so the counts stay exact when a bin saturates and can be used
before the bins are read.

List run
--------

In list mode every event leaves as a 64-bit list word with its channel,
energy and timestamp.

====  ==================  =======  ====================  ====================================
Step  Register            Address  Value                 Note
====  ==================  =======  ====================  ====================================
1     ``STREAM_PORT``     0x080C   host UDP port         data packets go there
2     ``RESEND_TIMEOUT``  0x0810   10000                 microseconds, 0 turns resends by
                                                         timeout off
3     ``RING_SIZE``       0x0700   25                    log2 of the ring in bytes, only with
                                                         ``RING_FILL`` at 0
4     ``GATE_CONTROL``    0x0020   as needed             gate input enable and polarity
5     ``CONTROL``         0x0008   0x0001 + 0x100 × run  run 1, mode 0 (list), run number
                                                         in [15:8]
6     ``STATUS``          0x000C   read                  [0] running
7     ``CONTROL``         0x0008   0                     stop
8     ``STATUS``          0x000C   read until [0] is 0   the STOP word is in the stream
====  ==================  =======  ====================  ====================================

The stream of a run begins with a START word that carries the run number and
the timestamp of the start, which the host subtracts from event timestamps.
TIME words carry the upper timestamp bits, DEAD and ALIVE words mark channels
lost and regained, and a GAP word reports events dropped at a full ring.
``DROPPED_EVENTS`` counts the same drops.

Mapping run
-----------

In mapping mode each pixel produces one record of 66,592 bytes with a
spectrum of 2,048 bins, four 64-bit counters and eight 32-bit region counts
for each channel (record version 2). A reader that steps by the record length
in the header and finds the bins by its counter-word field reads the version 1
records of release 1.0 as well. A pixel
ends on the rising edge of the pixel-advance input when ``PIXEL_CONTROL`` [0]
is set, or when the host writes 1 to ``PIXEL_CONTROL`` [1].

====  =================  =======  ====================  ============================
Step  Register           Address  Value                 Note
====  =================  =======  ====================  ============================
1     ``STREAM_PORT``    0x080C   host UDP port
2     ``RING_SIZE``      0x0700   25                    only with ``RING_FILL`` at 0
3     ``PIXEL_CONTROL``  0x001C   1                     external advance enabled
4     ``CONTROL``        0x0008   0x0003 + 0x100 × run  run 1, mode 1 (mapping)
5     ``PIXEL_NUMBER``   0x0018   read                  number of the open pixel
6     ``CONTROL``        0x0008   0x0002                stop after the last pixel; a
                                                        stop must keep mode 1, or it
                                                        gets status 3 and the run goes
                                                        on
7     ``STATUS``         0x000C   read until [0] is 0   the last record is in the ring
====  =================  =======  ====================  ============================

The record header carries the pixel number and the number of advances merged
into it. An advance less than 0.512 ms after the last advance that was not
merged is merged into the open pixel, because the record that advance closed
is still being read out of the spectrum banks. Such an advance is counted in
``MERGED_ADVANCES``, and the next record's pixel number skips the merged
pixel. The first advance of a run always closes pixel 0. Dwells below 0.576 ms outrun the link,
so the ring fills and eventually drops whole records, which a GAP word and
``DROPPED_RECORDS`` report. Running stays high after the stop while the last
record is read out, about 410 us, and up to about 1.05 ms when the record of
the previous pixel is still being read out (interface description, Control
and status). The next run, in either mode, can start only after it reads 0.
A ring of 64 KB (``RING_SIZE`` 16) holds no record and must not be used in
mapping mode.

Stream protocol
---------------

Each data packet carries up to 1,024 payload bytes and the 64-bit stream
offset of its first byte. A packet that is not full leaves 100 us after its
first word. The host keeps the bytes in offset order and acknowledges
cumulatively with an ACK packet to port 7701 that carries the offset below
which it holds every byte. The device frees ring space only up to the
acknowledged offset, so the host must acknowledge at least every few
megabytes or the ring fills and data is dropped.

When a packet arrives above the host's acknowledged offset, a packet was lost,
and the host sends a RESEND packet with its acknowledged offset. The device
then sends the stream again from that offset. It does the same by itself when
a packet it has sent stays unacknowledged for ``RESEND_TIMEOUT``
microseconds, counted from the later of its transmission and the last
acknowledgement that advanced. Resent packets overlap data that the host
may already hold, so the host drops every byte below its acknowledged offset.
After a reset of the buffer the stream starts again at offset 0. The host
should not send another RESEND before the resent data has begun to arrive,
because every RESEND starts the stream again from the acknowledged offset and
restarts the 100 us age of a packet being filled, so RESENDs sent faster than
the round trip hold the stream back.

The 32 MB ring holds the full-rate stream of either mode (about 66 MB/s)
through a host stall of 250 ms, with half the ring to spare.
``RING_FILL`` gives the bytes written and not acknowledged.

Rate correction
---------------

The input count of a channel counts every trigger, piled-up pulses included,
and the live time counts the samples in which the channel could accept a
trigger. Both are in the pixel record for each pixel and run, as 64-bit
counts, and ``CH_INPUT`` and ``CH_LIVE`` give their low 32 bits. The host
computes the corrected input rate of a channel in counts per second, with
live in samples of 25 ns, as::

    rate = 40,000,000 × input / (live - input / 2)

The half count in the denominator accounts for the sample in which each
photon arrives, which counts as live. A pulse too small to trigger holds the
live time only until it has passed without a trigger, and its samples are then
added to the live time. In the model this keeps the corrected rate within 0.2%
of the true input from 10 to 500 kcps per channel, also with 10% of the
photons shared between cells and 20% of them in a flat background. The live
time of one pixel can therefore include samples held at the end of the
previous pixel (see the interface description).

The correction has these limits:

* It holds only with the arming level set between the fast filter noise and
  the threshold. An arming level equal to the threshold gives the older rule,
  which reads 1.5% low at 500 kcps.
* It is characterized up to 500 kcps per channel and not above.
* Input and live time must come from one record or from one pair of register
  reads between which the channel was stopped. The 32-bit registers wrap
  after 107 s of live time.
* It corrects for the processing dead time only. Pulses lost in the detector
  or the preamplifier are not seen.
* The statistical error of the counts remains.

Field upgrade
-------------

A board is upgraded over the register channel with ``tools/dpp_upgrade.py``
(its usage is in ``tools/README.md``). The tool writes ``upgrade.bin`` into the
upgrade slot from address 0, reads every page back and then asks for a power
cycle. It uses only the flash operations that release 1.0 has, so it runs
against a board that still carries 1.0, and it never addresses the golden slot
(0x400000 and above), erases the whole chip or writes the flash status
register.

After the power cycle the tool reads ``VERSION``. A board that reads
0x00020000 runs the new image, and the tool confirms it by writing the
confirmation record at 0x3F0000. A board that reads 0x00010000 has fallen back
to the golden image, because the upgrade slot failed to load, and can be
upgraded again. A 2.0 image is provisional until it is confirmed. If no
register command reaches it within 53.7 s of configuration, for example
because its receive path fails on that board, it erases the first sector of
the upgrade slot, and the next power-up loads the golden image. The host
should therefore send a command soon after every power-up of an unconfirmed
board, and confirm it as soon as ``VERSION`` has been read.
``UPGRADE_STATUS`` shows whether the running image is confirmed and whether
its fallback is armed or has erased the slot.

A 2.0 board refuses in hardware, with status 4, every flash operation that
could change the golden slot or the jump sector, and counts the refusals in
``FLASH_REFUSALS``.

Receive capture
---------------

The four receive data inputs and the receive control input of the RGMII
port pass a delay of 0 to 127 steps of about 25 ps, set by ``RX_DELAY``. The
device comes up at step 0, which is the capture of release 1.0, and no step
is kept over a power cycle or a processing reset. The capture is centred on a
new board, after a change of PHY or cable, and before use over a wide
temperature range. Each step from 0 to 127 is tried in turn:

#. On a quiet link, write the step to ``RX_DELAY`` and wait at least
   6.35 us for the cells to move.
#. Send echo requests (for example 100), each after the reply to the one
   before or after a timeout when none comes, and count the replies. A
   request sent sooner is dropped while the reply to the previous one waits.
#. Read ``RX_DELAY`` in a command of its own. An answer keeps the step. A step
   on which no command gets through returns by itself to the last kept step
   1.68 s after its write, with [29] reverted set, so the host repeats the
   read until it is answered and then writes the next step.
#. After the last step, write the middle of the widest run of steps on which
   every echo request was answered, and read ``RX_DELAY`` back in a following
   command to keep it. [30] on trial then reads 0.

Steps on both sides of the one written pass as well, which is the margin of
the capture in either direction. Frames that arrive while the delay moves
(at most 6.35 us after a write) may be lost, and the host repeats them.

Known limits
------------

The limits of this image that an integrator will notice are listed below.
Where a limit may be lifted later, the interface stays the same.

* Timing of release 2.0 is closed on the shipped placement and on one other
  of eight, fewer than the four that the project aims at (README, known
  issues), and the image has not been run on hardware.
* The SDRAM read capture phase and the RGMII receive capture rest on assumed
  board and clock network delays and must be checked on the built board.
  The receive capture is centred with ``RX_DELAY`` (Receive capture).
* Only 1000 Mb/s links work. The PHY's delay mode is set over MDIO with
  ``MDIO_COMMAND`` and ``MDIO_DATA`` where its strapping leaves it off.
* The device answers to the MAC address that a request came from and keeps
  no ARP table.
* A reset of the processing clock domain ends the stream of a run without a
  STOP word. The host detects the cut by a START word that follows a run
  without its STOP word in list mode, and in mapping mode by the header of
  the next record inside the length of the cut one (specification, Resets of
  one domain).
* Exactly-once execution of register commands holds only while the network
  does not reorder the host's commands.
* The 48-bit time base wraps after 81.4 days of uptime, and the order of
  events across the wrap is not kept.
* A pixel boundary whose marker finds the marker queue of pixel control full
  (the tenth advance within the time that the merge holds markers back, up
  to about 26 us) joins the open pixel without a mark in the record.
* When the lanes of a converter change state more than seven times while the
  merge holds markers back (frame errors on single words can do this), later
  DEAD and ALIVE words carry the timestamp of the sample at which they found
  room in the marker queue, not that of the change.
* The live time of a pixel can include samples of an untriggered excursion
  that began in the previous pixel, so a record can show a live time above
  its real time.
