Interface description
=====================

The device is seen at its board pins, on two UDP ports and through a register
map of 32-bit registers. The host configures and controls it with register
commands on UDP port 7700, and receives the data stream on UDP port 7701,
which it acknowledges. This page gives everything that can be observed there,
and the outcome wherever two requests can meet on one address or resource.
The pin and bank assignment is in the pin plan, and the meaning of the data
is in the design specification.

Network
-------

The device answers ARP for its own IPv4 address, ICMP echo requests, and UDP
datagrams to two ports. Every other frame is ignored. All multi-byte header
fields are big-endian. The stream payload is the byte sequence of the ring,
in which each 64-bit word is little-endian.

==================  =====  =========================================================
Port                UDP    Use
==================  =====  =========================================================
register port       7700   register commands in, replies out to the sender's port
stream port         7701   acknowledgements and resend requests in
==================  =====  =========================================================

The register UDP port is 7700 and is fixed. Data packets leave from the stream
port to the IPv4 and MAC address of the sender of the last valid register
command, at the UDP port held in ``STREAM_PORT``. Until a valid command has
arrived, no data packet is sent. Frames must carry an IPv4 header without
options, must not be fragments, and must have a correct UDP checksum or
none.

Register commands
-----------------

A command carries 1 to 32 operations, each a read or a write of one register.

.. list-table:: Register command (host to device, port 7700)
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - version
     - 1
   * - 1
     - type
     - 0x10
   * - 2 to 3
     - count n
     - 1 to 32
   * - 4 to 7
     - sequence number
     - chosen by the host
   * - 8 + 8k to 11 + 8k
     - operation k
     - [31] write, [30:16] zero, [15:0] byte address
   * - 12 + 8k to 15 + 8k
     - write data k
     - ignored for a read

.. list-table:: Register reply (device to host, to the command's source port)
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - version
     - 1
   * - 1
     - type
     - 0x11
   * - 2 to 3
     - count n
     - as in the command
   * - 4 to 7
     - sequence number
     - as in the command
   * - 8 + 8k to 11 + 8k
     - status k
     - [31:24] status, [23:16] zero, [15:0] address
   * - 12 + 8k to 15 + 8k
     - read data k
     - read value, 0 for a write or a failed read

======  ==================================================================
Status  Meaning
======  ==================================================================
0       done
1       bad address: no such register, or a write to a read-only register
2       the clock domain behind the register is in reset, nothing was done
3       busy: the register cannot be written now (see Requests that meet),
        nothing was done
4       refused: the write is not allowed in the device's present state
        (a run start before the deskew, or a flash write that could reach
        the golden slot), nothing was done
======  ==================================================================

The operations of a command are executed in order, one at a time, and every
operation is executed whatever the status of the ones before it. A command
that arrives while the previous one is still in progress is dropped without
a reply, so the operations of two commands never interleave, and the host
repeats the dropped command. A datagram whose version or type is wrong, whose
count is outside 1 to 32, or that is shorter than 8 + 8n bytes is dropped
without a reply and changes nothing. Bytes after the last operation are
ignored.

The register bridge takes the time below for each operation.

===============================================================  ===========  =======
Operation                                                        Proc cycles  Time
===============================================================  ===========  =======
read of a channel setting, a ``ROI`` or a ``FLASH_BUFFER`` word  8            100 ns
read of a channel counter                                        10           125 ns
any other operation, and every refused one                       7            87.5 ns
===============================================================  ===========  =======

The reply leaves after the last operation, behind the frame already in
transmission and a waiting ARP or echo reply, and ahead of the next data
packet. While the stream is sending, a reply can therefore wait for one data
packet of up to 1,024 payload bytes (about 9 us). In the ``stop_during_readout``
case single-read commands sent back to back during a record readout were
answered about every 9.6 us.

A ``ROI`` access that arrives within 128 proc cycles of the end of a proc
reset waits until the defaults of the regions have been written, and takes
up to 128 cycles longer.

The device keeps the sequence number of the last executed command and its
reply. A command whose sequence number equals that number is not executed
again, and the saved reply is sent once more. A command with any other
sequence number is executed, so the host must change the number for every new
command and keep it for a retry. The comparison ignores the sender, so two
hosts must not share the device. The register bridge that keeps the number
and the reply is in proc, so a proc reset clears them, and a retry that
arrives after a proc reset is executed again.

Register map
------------

Registers are 32 bits wide at byte addresses that are multiples of 4. Bits
that no field names read as 0 and are ignored on write. Access is RO (read
only) or RW (read and write). The domain is the clock domain whose reset turns
an access into status 2. The width is the number of implemented bits.

Control and status
~~~~~~~~~~~~~~~~~~

=======  ===============  ======  =====  ==========  ======  =======================================
Address  Name             Access  Width  Reset       Domain  Fields
=======  ===============  ======  =====  ==========  ======  =======================================
0x0000   ID               RO      32     0x44505031  proc    device identifier
0x0004   VERSION          RO      32     0x00020000  proc    interface version
0x0008   CONTROL          RW      10     0           proc    [0] run, [1] mode (0 list, 1 mapping),
                                                             [15:8] run number
0x000C   STATUS           RO      5      --          proc    [0] running, [1] ADC A lanes valid,
                                                             [2] ADC B lanes valid, [3] SDRAM ready,
                                                             [4] Ethernet link (RXC present)
0x0010   TIME_LO          RO      32     --          proc    time base [31:0], latches TIME_HI
0x0014   TIME_HI          RO      16     0           proc    time base [47:32] latched by TIME_LO
0x0018   PIXEL_NUMBER     RO      32     0           proc    number of the open pixel
0x001C   PIXEL_CONTROL    RW      2      0           proc    [0] external advance enable,
                                                             [1] software advance (write 1, reads 0)
0x0020   GATE_CONTROL     RW      2      0           proc    [0] gate enable, [1] gate active low
0x0024   MERGED_ADVANCES  RO      32     0           proc    advances merged into an open pixel
0x0028   LOST_LATCHES     RO      32     0           proc    counter sets lost at a full queue
0x002C   UPGRADE_STATUS   RO      6      0           proc    [0] confirmation checked, [1] confirmed,
                                                             [2] command seen, [3] fallback armed,
                                                             [4] fallback erase started,
                                                             [5] fallback erase done
=======  ===============  ======  =====  ==========  ======  =======================================

Writing ``CONTROL`` with run 1 while run is 0 starts a run, and writing run 0
while run is 1 stops it. The run number goes into the START word. The mode can
change only while no run is on, so the write that stops a run must carry the
run's mode (0x0002 for a mapping run). A write that changes the mode bit while
``CONTROL`` run or ``STATUS`` running is set gets status 3 and changes
nothing, a stop included, and the run goes on. ``STATUS`` running is high from
the write that starts a run until the STOP marker has left the coincidence
unit, and in mapping mode until the record that the STOP closes and every
record before it have been written to the ring or dropped. The STOP's own
record takes about 410 us after the STOP reaches the banks. When the record of
the previous pixel is still being read out, the STOP waits for that readout
first, so running can stay high for two readout times of 512 us each plus the
marker delay (specification, Pixel readout and dwell), about 1.05 ms, and
longer only while backpressure from the ring stretches a readout. A write of
``CONTROL`` that would start a run while running is still high gets status 4
and changes nothing, or status 3 when it also changes the mode, so the host
waits for running to read 0 before the next run.

``STATUS`` Ethernet link is set while the receive clock from the PHY
(``RXC``) is present, the condition that also releases the eth_rx reset. It
does not follow the link status of the PHY or the in-band status.

A write of ``CONTROL`` that would start a run gets status 4 and changes
nothing while a converter is enabled and not deskewed. A converter is enabled
when ``CH_CONTROL`` enable is set for any of its eight channels, and it is
deskewed when its ``ADC_STATUS`` deskewed is set and deskew needed is clear.

``LOST_LATCHES`` counts boundaries, starts and stops whose counter set found
the queue of the spectrum banks full (four sets). A boundary without its set
is merged into the open pixel and counted in ``MERGED_ADVANCES`` as well, so
its record stays consistent. A record that lacks the set of its START or STOP
gives 0 for the real time, live time and input count of every channel. The
count starts at the proc reset and wraps.

``PIXEL_NUMBER`` and the number in a BOUNDARY word count every pixel
advance of a run, also one whose marker request is dropped at a full marker
FIFO of pixel control. The spectrum banks number the records from the BOUNDARY
markers that reach them, so the later records of the run carry numbers below
those of ``PIXEL_NUMBER`` by the number of advances dropped.

ADC registers
~~~~~~~~~~~~~

The block of ADC a (0 for A, 1 for B) starts at 0x0100 + 0x40 × a. The
offsets below are from the start of the block.

======  ===========  ======  =====  =====  ========  ==============================================
Offset  Name         Access  Width  Reset  Domain    Fields
======  ===========  ======  =====  =====  ========  ==============================================
0x00    ADC_CONTROL  RW      2      0      ADC core  [0] train (write 1, reads 0), [1] auto retrain
0x04    ADC_STATUS   RO      29     --     proc      [0] bit clock present, [1] frame lock,
                                                     [2] lanes valid, [3] release done,
                                                     [4] deskew done, [5] deskewed,
                                                     [6] offset error, [7] deskew needed,
                                                     [15:8] lock losses, [23:16] measured phase,
                                                     [28:24] lanes found
0x08    ADC_SPI      RW      25     0      proc      write [23:0] sends one 24-bit transfer,
                                                     read [23:0] received data, [31] busy
======  ===========  ======  =====  =====  ========  ==============================================

Bits [6:4] and [28:24] of ``ADC_STATUS`` give the result of the last training
that reached frame lock, and keep it while lock is lost. Deskew done is set
when that training found an eye on all 16 data lanes and set each lane from
it. Deskewed is set while the data lanes use their own delays, from the first
deskew until the board reset. Offset error is set when a data lane's bit
offset from the frame clock fell outside -1 to +1, and that lane's samples are
then wrong. Lanes found counts the data lanes, 0 to 16, that showed an eye.
Deskew needed is set by a retrain whose frame clock has drifted more than
200 ps (8 delay steps) since the last deskew, and is cleared by the next
deskew and by the board reset. Lock losses counts the falls of frame lock
since the proc reset, so every train write made while locked and every loss
of frame lock or of the bit clock counts, and the training after the board
reset leaves it at 0. It wraps.

A write of ``ADC_CONTROL`` gets status 2 and changes nothing while bit clock
present is clear, because the capture core is then in reset. A read of
``ADC_CONTROL`` always gets status 0.

A deskew needs the converter's test pattern on the data lanes. The host
performs it while no run is on:

1. Set the converter's user test pattern to the code 0x3C78 on all channels
   and switch the pattern output on, with ``ADC_SPI`` transfers in the
   converter's own register format.
2. Write ``ADC_CONTROL`` with train set (and auto retrain as wanted).
3. Poll ``ADC_STATUS`` until lanes valid is set, at most 200 us after the
   write. Deskew done must then be set, lanes found must read 16 and offset
   error must be clear.
4. Switch the pattern output off over ``ADC_SPI``.

The frame clock does not change with the pattern, so frame lock and lanes
valid hold through step 4. A train write without the pattern, and every
retrain after a loss, loads the data lane delays of the last deskew moved by
the drift of the frame clock, and deskew done then reads 0 with deskewed
unchanged.

Channel registers
~~~~~~~~~~~~~~~~~

The block of channel c starts at 0x0200 + 0x40 × c. Every setting of the
channel algorithm in the specification is one field here. The four counters
read the low 32 bits of running counts that start at the proc reset and wrap.

======  ===========  ======  =====  ==========  ======  ========================================
Offset  Name         Access  Width  Reset       Domain  Fields
======  ===========  ======  =====  ==========  ======  ========================================
0x00    CH_CONTROL   RW      1      0           proc    [0] enable
0x04    CH_FAST      RW      9      0x0204      proc    [4:0] fast_k (1 to 16), [11:8] fast_m
0x08    CH_THRESH    RW      32     0x004B0190  proc    [15:0] fast_thresh, [31:16] arm_level
0x0C    CH_SLOW      RW      16     0x0A28      proc    [7:0] slow_k (2 to 255), [15:8] slow_m
0x10    CH_PEAK      RW      10     45          proc    [9:0] peak_delay
0x14    CH_PILEUP    RW      10     50          proc    [9:0] pileup_len
0x18    CH_RESET     RW      26     0x00C80FA0  proc    [13:0] reset_thresh, [27:16] inhibit_len
0x1C    CH_BASELINE  RW      4      6           proc    [3:0] bl_shift
0x20    CH_ENERGY    RW      4      5           proc    [3:0] energy_shift
0x24    CH_GAIN      RW      16     16384       proc    [15:0] gain, 16,384 is 1.0
0x28    CH_OFFSET    RW      16     0           proc    [15:0] offset, signed
0x30    CH_INPUT     RO      32     0           proc    input count (triggers)
0x34    CH_LIVE      RO      32     0           proc    live time in samples
0x38    CH_EVENTS    RO      32     0           proc    events emitted
0x3C    CH_DROPS     RO      32     0           proc    events dropped at a full derandomizer
======  ===========  ======  =====  ==========  ======  ========================================

The reset values of ``CH_SLOW`` and ``CH_RESET`` are slow_k 40 with slow_m
10, and reset_thresh 4,000 with inhibit_len 200. A write with fast_k or
slow_k out of range, or with 2 slow_k + slow_m above 1,023, is stored as
written, and the results of an enabled channel with such settings are not
defined.

Coincidence registers
~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ======  =====  ========  ======  =========================================
Address  Name            Access  Width  Reset     Domain  Fields
=======  ==============  ======  =====  ========  ======  =========================================
0x0600   COINC_MODE      RW      3      0         proc    [1:0] 0 pass, 1 sum, 2 reject,
                                                          [2] diagonal neighbors
0x0604   COINC_WINDOW    RW      11     64        proc    [10:0] window in 1/16 sample, 32 to 1,024
0x0608   COINC_EARLY     RO      32     0         proc    slots closed early
0x060C   COINC_REJECTED  RO      32     0         proc    clusters dropped in reject mode
0x0610   COINC_PILEUP    RO      32     0         proc    clusters dropped for a NOENERGY member
0x0640   CELL_MAP        RW      9      see text  proc    [3:0] row, [7:4] column, [8] enable
=======  ==============  ======  =====  ========  ======  =========================================

``CELL_MAP`` is an array of 16 words, the word of channel c at
0x0640 + 4 × c. Its reset value places channel c at row c / 4 and column
c mod 4 of a 4 by 4 array, enabled.

Regions of interest
~~~~~~~~~~~~~~~~~~~

=======  ========  ======  =====  ==========  ======  =========================================
Address  Name      Access  Width  Reset       Domain  Fields
=======  ========  ======  =====  ==========  ======  =========================================
0x0C00   ROI       RW      22     0x000007FF  proc    [10:0] lo, [26:16] hi, bins of the region
=======  ========  ======  =====  ==========  ======  =========================================

``ROI`` is an array of 128 words, the word of region r (0 to 7) of channel c
at 0x0C00 + 0x20 × c + 4 × r. A region counts the bins lo to hi inclusive,
and a region with lo > hi counts nothing, as every region does at reset. The
words are written only while stopped, like the cell map.

Buffer registers
~~~~~~~~~~~~~~~~

=======  ===============  ======  =====  =====  ======  ==============================================
Address  Name             Access  Width  Reset  Domain  Fields
=======  ===============  ======  =====  =====  ======  ==============================================
0x0700   RING_SIZE        RW      5      25     sdram   [4:0] log2 of the ring size in bytes, 16 to 25
0x0704   RING_STATUS      RO      1      0      sdram   [0] SDRAM initialized
0x0708   RING_FILL        RO      26     0      sdram   bytes written and not acknowledged
0x070C   DROPPED_EVENTS   RO      32     0      proc    list events dropped at a full ring
0x0710   DROPPED_RECORDS  RO      32     0      proc    pixel records dropped at a full ring
=======  ===============  ======  =====  =====  ======  ==============================================

A ``RING_SIZE`` value below 16 is taken as 16 and a value above 25 as 25,
and reads back as the value taken. ``RING_SIZE`` 16 must not be used in
mapping mode. A pixel record of 66,592 bytes does not fit in a ring of
64 KB, so every record is dropped, counted in ``DROPPED_RECORDS`` and
reported by GAP words.
``RING_STATUS`` and ``RING_FILL`` are sampled in sdram about every 10 us, so
a read may return a value up to that old.

Network registers
~~~~~~~~~~~~~~~~~

=======  ===============  ======  =====  ==========  ======  =====================================
Address  Name             Access  Width  Reset       Domain  Fields
=======  ===============  ======  =====  ==========  ======  =====================================
0x0800   NET_MAC_HI       RW      16     0x0200      eth_tx  [15:0] MAC address [47:32]
0x0804   NET_MAC_LO       RW      32     0x00000001  eth_tx  MAC address [31:0]
0x0808   NET_IP           RW      32     0xC0A8010A  eth_tx  IPv4 address, 192.168.1.10 at reset
0x080C   STREAM_PORT      RW      16     7701        eth_tx  UDP port of the host for data packets
0x0810   RESEND_TIMEOUT   RW      32     10000       sdram   resend timeout in microseconds
0x0814   PACKETS_SENT     RO      32     0           eth_tx  data packets sent, resends included
0x0818   RESENDS          RO      32     0           eth_tx  valid RESEND datagrams received
0x081C   TIMEOUT_RESENDS  RO      32     0           eth_tx  rewinds started by the resend timeout
0x0820   MDIO_COMMAND     RW      12     0           proc    [4:0] register address, [12:8] PHY
                                                             address, [16] write, [31] start
                                                             (write 1), read [31] busy
0x0824   MDIO_DATA        RW      18     0           proc    write [15:0] data for a write frame,
                                                             read [15:0] data, [30] no response,
                                                             [31] busy
0x0828   RX_DROPS         RO      32     0           proc    received frames dropped whole after an
                                                             eth_rx reset
0x082C   RX_DELAY         RW      7      0           proc    write [6:0] steps of the receive input
                                                             delay; read [6:0] setting in force,
                                                             [29] reverted, [30] on trial, [31] busy
=======  ===============  ======  =====  ==========  ======  =====================================

The network settings are held in proc and crossed into the Ethernet domains,
so they survive a reset of those domains. A write takes effect from the next
frame. The reply to a command that changes ``NET_MAC_HI``, ``NET_MAC_LO`` or
``NET_IP`` may leave with the old or the new source address, so the host
sends its next command to the new one.

``RESENDS`` counts every valid RESEND datagram, one that is ignored too, and
``TIMEOUT_RESENDS`` the rewinds that the device starts by itself when a sent
packet stays unacknowledged for ``RESEND_TIMEOUT``. ``RX_DROPS`` counts the
frames dropped whole in the first microsecond after an eth_rx reset: every
frame that ends before the network settings have crossed again, whatever its
destination, and every valid echo request or register command whose start
delimiter arrives within 15 receive clock cycles of the end of the reset. The
host repeats them. The counters start at 0 and wrap. ``PACKETS_SENT`` and
``TIMEOUT_RESENDS`` also restart at 0 after an eth_tx reset and ``RESENDS``
after an eth_rx reset, while ``RX_DROPS`` is cleared only by the proc reset.

Receive input delay
~~~~~~~~~~~~~~~~~~~

``RXD[3:0]`` and ``RX_CTL`` each pass a delay cell (``DELAYF``) ahead of
their ``IDDRX1F``; ``RXC`` does not. ``RX_DELAY`` [6:0] is the number of
steps of the five cells, 0 to 127, all five alike. The cells come up at step
0 after configuration and after every proc reset, which is the capture of
release 1.0 with the fixed delay of the cell in the data path. The delay of
one step is the cell's tap delay; neither the timing database nor nextpnr
gives it, and the benches take it as 25 ps (3.2 ns over the range).

A write of ``RX_DELAY`` reloads the cells to step 0 and then moves them up
one step every four proc cycles, so the new setting is in force at most
127 x 50 ns = 6.35 us after the write; busy ([31]) is set from the write
until then. A write while busy gets status 3 and changes nothing. The
receive capture may corrupt frames while the cells move; the host repeats a
command that is not answered.

A new setting is on trial ([30]) from the write until the next valid
register command that reaches the register file (the command that reads it
back, for example). That command keeps it. Later operations of the command
that carries the write do not, because that command was received before the
cells moved, and a repeated command, which runs no operation, does not
either. The register file sees the command before its write, so a command
pulse in the cycle of the write belongs to the write's own command. Should
none arrive within 2^27 proc cycles (1.68 s) of the write, the cells are
reloaded and moved back to the last setting that a command kept, busy is set
while they move, and reverted ([29]) is set. That is the setting in force
before the write, unless a second write came while the first was on trial,
so a revert never lands on a setting that no command has kept. Reverted stays set until the next write of
``RX_DELAY``. A setting that breaks the receive path therefore undoes
itself, and the host's repeated command is then answered. The proc reset
clears the trial, reverted and busy and returns the cells to step 0; an
eth_rx or eth_tx reset leaves them as they are.

To centre the capture, the host steps ``RX_DELAY`` over its range on a quiet
link, sends echo requests at each setting, each one after the reply to the
one before (or after a timeout when none comes), and counts the replies
(a setting on which no command arrives reverts by itself after 1.68 s). It
then writes the middle of the widest run of settings with every reply, reads
the register back to keep it, and repeats the search after a change of PHY,
cable or temperature range. Settings on both sides of the one written then
pass, which is the margin of the capture on both sides.

PHY management
~~~~~~~~~~~~~~

The device is the management station of the PHY on ``eth_mdc`` and
``eth_mdio``. A write of ``MDIO_COMMAND`` with [31] set sends one clause 22
frame at 2 MHz: 32 preamble bits of 1, start 01, the operation (10 read, 01
write), the PHY address, the register address, the turnaround and 16 data bits,
64 clock periods or 32 us in all. A write frame sends ``MDIO_DATA`` [15:0] as
written before. A read frame releases ``eth_mdio`` for the turnaround and the
data, and its 16 bits replace ``MDIO_DATA`` [15:0]. Busy ([31] of both
registers) is high from the write of the command until the frame has ended. A
read whose second turnaround bit is not driven low by a PHY sets [30] no
response, and its data then reads 0xFFFF with the pull-up of the board. A
write of ``MDIO_COMMAND`` with [31] clear stores the fields and sends nothing.

``eth_mdc`` is low between frames, and the device changes ``eth_mdio`` on the
falling edge of ``eth_mdc``, 250 ns ahead of the rising edge on which the PHY
samples it. Read data is taken at the rising edge that ends its bit, which
allows the PHY up to 450 ns from the previous rising edge, against the 300 ns
of clause 22. ``eth_mdio`` is driven for the whole of a write frame and for a
read frame up to its register address, and is otherwise released to the
pull-up.

The host uses the standard registers of the PHY:

====================  ========  ====================================================
Use                   Register  Access
====================  ========  ====================================================
identity              2, 3      read, the organizationally unique identifier and model
link status           1         read twice, [2] is link up (the first read returns the
                                latched low value)
speed                 1, 9, 10  read, 1000 Mb/s full duplex (the only mode the device
                                supports) is resolved when register 1 [5], register 9 [9]
                                and register 10 [11] are set
RGMII delay mode      vendor    write, then read back, as the PHY's data sheet gives
                                it, followed by a soft reset (register 0, [15])
====================  ========  ====================================================

The RGMII timing assumes that the PHY delays both receive and transmit
clocks. Where its configuration pins leave a delay off, the host sets it over
MDIO after every PHY reset, before it relies on the data stream.

Flash registers
~~~~~~~~~~~~~~~

=======  ==============  ======  =====  =====  ======  ===================================
Address  Name            Access  Width  Reset  Domain  Fields
=======  ==============  ======  =====  =====  ======  ===================================
0x0900   FLASH_CONTROL   RW      1      0      proc    [0] chip select asserted
0x0904   FLASH_DATA      RW      9      0      proc    write [7:0] sends one byte,
                                                       read [7:0] received byte, [31] busy
0x0908   FLASH_ADDRESS   RW      24     0      proc    [23:0] flash byte address
0x090C   FLASH_COMMAND   RW      11     0      proc    [2:0] operation, [15:8] length - 1,
                                                       write starts the operation
0x0910   FLASH_STATUS    RO      10     0      proc    [0] busy, [1] error, [15:8] flash
                                                       status register
0x0914   FLASH_REFUSALS  RO      32     0      proc    operations and bytes refused by the
                                                       golden guard
0x0A00   FLASH_BUFFER    RW      32     --     proc    page buffer, 64 words
=======  ==============  ======  =====  =====  ======  ===================================

The flash SPI clock leaves through ``USRMCLK`` at 10 MHz, in SPI mode 0. The
configuration flash is written through a page buffer of 256 bytes and a
command engine that runs a whole flash operation by itself.

``FLASH_BUFFER`` is an array of 64 words, the word k at 0x0A00 + 4 × k. Word
k holds buffer bytes 4k to 4k + 3, byte 4k in [31:24] and byte 4k + 3 in
[7:0], so the bytes of an image go into the words in the order of the
register command's big-endian data fields. The buffer keeps its contents
across commands and is not cleared by a reset.

A write of ``FLASH_COMMAND`` with a valid operation sets ``FLASH_STATUS`` busy
and clears error, and the engine sends the instructions below. Each line is
one chip select, with the address from ``FLASH_ADDRESS`` most significant byte
first. The operations that change the flash start with write enable and a
check that the flash has set its write enable latch (status [1]). If it has
not, the operation stops there with error set. They end by reading the status
register until its busy bit ([0]) is clear.

=========  ======================  ===========================================================
Operation  Name                    Instructions
=========  ======================  ===========================================================
0          none                    nothing, busy and error stay as they are
1          page program            06h; 05h and one byte; 02h, address, buffer bytes 0 to
                                   255; then 05h and one byte until not busy
2          erase 4 KB sector       06h; 05h and one byte; 20h, address; then 05h until not busy
3          erase 64 KB block       06h; 05h and one byte; D8h, address; then 05h until not busy
4          read status             05h and one byte
5          read                    03h, address, length bytes into buffer bytes 0 to length - 1
6, 7       reserved                nothing, error is set
=========  ======================  ===========================================================

The length of a read is ``FLASH_COMMAND`` [15:8] + 1 bytes, 1 to 256. Buffer
bytes beyond the length keep their old value. A page program always sends 256
bytes, and the address should be a multiple of 256, because the flash wraps a
page program within its page. The status register is polled about every 2 us.
An operation whose busy bit is still set after 2^29 proc cycles (6.7 s) stops
with error set. ``FLASH_STATUS`` [15:8] holds the last status register value
read. The typical host sequence for one page is 64 writes of ``FLASH_BUFFER``,
a write of ``FLASH_ADDRESS`` and of ``FLASH_COMMAND``, and reads of
``FLASH_STATUS`` until busy is clear, then a check that error is clear.

``FLASH_CONTROL`` and ``FLASH_DATA`` give direct byte access to the flash, with
the chip select held by ``FLASH_CONTROL`` [0] across the bytes of an
instruction, for instructions that the engine does not send (for example
9Fh, the identification). ``FLASH_DATA`` [7:0] reads the byte received during
the last ``FLASH_DATA`` write, and 0 after the proc reset or an operation of
the engine.

Golden guard
~~~~~~~~~~~~

The flash engine refuses every operation that could change the golden slot
or the jump sector, whatever the host sends. A write of ``FLASH_COMMAND`` with
operation 1, 2 or 3 and a ``FLASH_ADDRESS`` of 0x400000 or above gets status
4, sends nothing and leaves busy and error as they are. Under a held chip
select, the first byte written to ``FLASH_DATA`` is the instruction, and only
03h, 0Bh, 05h, 35h, 9Fh, 90h, ABh, 4Bh, 5Ah, 06h and 04h are sent. Any other
first byte (02h, 20h, D8h, a chip erase or a status register write among them)
gets status 4 and is not sent, and so does every further byte under the same
chip select. Erases and programs of the upgrade slot therefore go through the
engine's operations, which check the whole address before the first byte
leaves. ``FLASH_REFUSALS`` counts each refused write, starts at 0 at the proc
reset and wraps. A write that the engine refuses as busy (status 3) is
neither refused by the guard nor counted.

Confirmation and fallback
~~~~~~~~~~~~~~~~~~~~~~~~~

After each proc reset the flash engine reads 8 bytes at 0x3F0000, the start of
the confirmation sector of the upgrade slot, before it accepts a host
operation. The image is confirmed when the bytes are 44h 50h 50h 43h followed
by ``VERSION`` most significant byte first (00h 02h 00h 00h). ``UPGRADE_STATUS``
confirmation checked is set when the read has ended and confirmed gives its
result. Command seen is set by the first register command that reaches the
register bus.

An unconfirmed image arms its fallback. If no register command reaches the
register bus within 2^32 proc cycles (53.7 s) of the proc reset, the engine
erases the 64 KB sector at 0x000000 (06h, then D8h), so that the next power-up
finds no image in the upgrade slot and loads the golden slot. A confirmed
image never arms its fallback, and a command that arrives in time disarms it
until the next proc reset. Flash operations of the host get status 3 while
the check or the erase runs, and ``FLASH_STATUS`` shows busy with its error
bit unchanged.

Fallback armed is set when the check ends unconfirmed before any command, and
a command before the limit clears it. Erase started is set at the limit, and
erase done when the status register shows the erase finished. A command after
the limit changes neither. A host reads these values:

=================================================  ==============
Image and first command                            UPGRADE_STATUS
=================================================  ==============
confirmed                                          0x07
unconfirmed, command before the limit              0x05
unconfirmed, command while the erase runs          0x1D
unconfirmed, command after the erase               0x3D
=================================================  ==============

The host confirms an image by erasing the sector at 0x3F0000 and programming
the 8 bytes at its start with the engine's operations, after it has read
``VERSION``. Release 1.0 neither reads nor writes the confirmation sector.

Data stream
-----------

The stream is the sequence of bytes written into the ring since the sdram
reset, and every byte has a 64-bit stream offset. The device sends the stream
in data packets, keeps every byte that the host has not acknowledged, and
resends from the acknowledged offset when asked or when acknowledgements stop.

.. list-table:: Data packet (device to host)
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - version
     - 1
   * - 1
     - type
     - 0x01
   * - 2 to 3
     - payload length
     - 1,024, or a smaller multiple of 8 after the flush timeout
   * - 4 to 7
     - packet counter
     - counts every data packet sent, resends included
   * - 8 to 15
     - stream offset
     - offset of the first payload byte
   * - 16 on
     - payload
     - stream bytes in order

.. list-table:: Acknowledgement and resend request (host to device, port 7701)
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - version
     - 1
   * - 1
     - type
     - 0x02 ACK or 0x03 RESEND
   * - 2 to 7
     - zero
     -
   * - 8 to 15
     - offset
     - ACK: every byte below it was received. RESEND: send again from it.

The payload of a data packet always starts and ends on an 8-byte boundary. A
packet shorter than 1,024 bytes leaves when its first word has waited 100 us
without the packet filling.

The acknowledgement is cumulative. The host acknowledges the offset up to
which it holds every byte, and the device frees ring space up to that offset
and no further. When the host sees a gap, it sends RESEND with the offset of
the first missing byte, which is also its acknowledged offset.

The device rewinds the stream to the acknowledged offset after a valid RESEND,
or when a data packet sent since the last rewind is unacknowledged and
neither its transmission nor an acknowledgement that advanced lies within the
last ``RESEND_TIMEOUT`` microseconds, or after a reset of eth_tx. Words that
wait for a packet to fill or flush do not start the timer. A rewind discards
the words already queued for transmission and increments the replay epoch
carried with every word. Two rewinds are at least 1 us apart, and a request
that arrives sooner is taken when that time has passed. A timeout of 0 turns
the timer off. The host drops
data below its acknowledged offset. A rewind sends such data when
acknowledgements were lost, so data below that offset does not show a
restart of the stream.

The stream restarts at offset 0 after an sdram reset. The causes of that
reset (PLL0 lock lost, board reset) reset proc as well, so the host
recognizes the restart by the proc reset, for example by a time base
(``TIME_HI``, ``TIME_LO``) that reads lower than at its previous read. It
then takes the stream from offset 0 again.

Stream contents
---------------

In list mode the stream is a sequence of 64-bit list words. In mapping mode
it is a sequence of pixel records, which are made of 64-bit words too, and
the only word between two records is a GAP word after records dropped at a
full ring. The record header carries the pixel number and the boundary
timestamp, so run start, stop and pixel boundaries need no words of their
own in that mode. The word type is in bits [63:60].

====  ========  =======================================================================
Type  Word      Layout
====  ========  =======================================================================
1     EVENT     [59:56] channel, [55:51] mult, [50:48] flags (NOENERGY, CLIPPED, EARLY
                from bit 48), [47:32] energy, [31:4] coarse time [27:0], [3:0] fraction
2     TIME      [51:0] whole timestamp of the word that follows it
3     BOUNDARY  [51:32] number [19:0] of the pixel that it opens (1 at the first advance
                of a run), [31:0] timestamp [31:0]
4     START     [59:52] run number, [51:0] timestamp of the start, the epoch
5     STOP      [51:0] timestamp of the stop
6     DEAD      [47:32] channels going dead, [31:0] timestamp [31:0]
7     ALIVE     [47:32] channels coming alive, [31:0] timestamp [31:0]
8     GAP       [59:56] what was dropped (0 events, 1 pixel records),
                [31:0] number dropped since the previous GAP word
9     PIXEL     first word of a pixel record
====  ========  =======================================================================

Fields that the table does not name are 0. A TIME word is written ahead of the
first word that carries a partial timestamp after every START word and after
every GAP word, and before any word whose timestamp bits [51:32] differ from
those of the last TIME word. START and STOP carry the whole timestamp and need
no TIME word. The full timestamp of a
word is bits [51:32] of the last TIME word joined with the word's own bits
[31:0]. A GAP word is written when space returns after events or records were
dropped at a full ring, and nothing already in the ring is overwritten. It
goes ahead of the next word written in either mode. Without a next word, the
GAP word of events goes out once an event fits again, and that of records
once a whole record fits or every word in the ring has been acknowledged.

Pixel record
~~~~~~~~~~~~

A pixel record is 8,324 words, 66,592 bytes. It has four header words and
then, for each channel 0 to 15 in turn, eight counter words and 512 bin words.

===============  =======  ================================================
Word             Bits     Content
===============  =======  ================================================
0                [63:60]  9
                 [59:52]  record version, 2
                 [39:32]  channels, 16
                 [31:0]   record length in bytes, 66,592
1                [63:32]  pixel number
                 [31:16]  merged advances in this record
                 [15:0]   counter words per channel, 8
2                [51:0]   timestamp of the pixel start
3                [63:48]  mask of channels with a saturated bin
4 + 520 c        [63:0]   real time of channel c, in samples
5 + 520 c        [63:0]   live time of channel c, in samples
6 + 520 c        [63:0]   input count of channel c
7 + 520 c        [31:0]   output count of channel c (events histogrammed), wraps
                          at 2^32, [63:32] are 0
8 + 520 c + k    [31:0]   count of region 2k of channel c, k = 0 to 3
                 [63:32]  count of region 2k + 1 of channel c
12 + 520 c + i   [63:0]   bins 4i to 4i + 3 of channel c, bin 4i in [15:0]
===============  =======  ================================================

The live time grows at a live sample by one plus the samples held since the
last live sample (see the specification, Live and real time). Samples held at
the end of a pixel, at most 4,095, are therefore counted in the live time of
the next pixel, and a record whose pixel was almost entirely live can show a
live time above its real time. ``CH_LIVE`` can likewise step by more than one
between two reads.

A region count is the number of events of the pixel that the channel's
spectrum histograms with a bin inside the region (see the specification,
Regions of interest). It stops at 2^32 - 1. Version 1 records, which release
1.0 writes, have four counter words per channel and a length of 66,080 bytes.
A reader uses the length field to step over a record and the counter field to
find the bins, so a later version with more counters per channel can be read
by the same code.

Requests that meet
------------------

===================================================  ==================================================================
Case                                                 Outcome
===================================================  ==================================================================
Two register commands                                The second is dropped without a reply if it arrives while the
                                                     first is in progress. Otherwise they run in arrival order.
Two echo requests                                    The device holds one echo request, from the end of its frame
                                                     until its reply has been sent. A request whose frame begins in
                                                     that time is dropped without a reply, so a burst of requests at
                                                     line rate is never answered in full.
Repeated sequence number                             The saved reply is sent again, nothing is executed.
Setting written during a run                         Writes to every channel setting, ``CELL_MAP``, ``ROI``, ``COINC_MODE``,
                                                     ``COINC_WINDOW`` and ``RING_SIZE`` get status 3 and change nothing
                                                     while ``CONTROL`` run or ``STATUS`` running is set.
``CONTROL`` written during a run                     Run 0 with the run's mode stops the run. Run 0 with the other mode
                                                     gets status 3 and the run goes on. While run is set, a write with run 1 and
                                                     the same mode stores the run number for the next start. While
                                                     ``CONTROL`` run or ``STATUS`` running is set, a write with run 1
                                                     and another mode gets status 3. Once run is 0 and while running
                                                     is set, one with run 1 and the same mode gets status 4. Both
                                                     change nothing.
``RING_SIZE`` with data in the ring                  Accepted when no run is on. The host must wait for ``RING_FILL``
                                                     to read 0 first, because the ring addresses change with the size.
Write while an SPI transfer is busy                  ``ADC_SPI`` and ``FLASH_DATA`` get status 3.
Write while an MDIO frame is busy                    ``MDIO_COMMAND`` and ``MDIO_DATA`` get status 3.
Write while the receive delay moves                  ``RX_DELAY`` gets status 3 while [31] busy is set, after a
                                                     write or during a revert.
Flash access while the engine is busy                Writes of ``FLASH_CONTROL``, ``FLASH_DATA``,
                                                     ``FLASH_ADDRESS`` and ``FLASH_COMMAND`` and every
                                                     access to ``FLASH_BUFFER`` get status 3.
Flash command with the chip select held              A write of ``FLASH_COMMAND`` gets status 3 while
                                                     ``FLASH_CONTROL`` [0] is set or a byte is busy.
Access to a domain in reset                          Status 2 at once, nothing done. For registers in eth_tx the reply
                                                     itself can leave only after that reset ends. The status follows a
                                                     copy of the sdram or eth_tx reset synchronized into proc, which
                                                     lags each edge of the reset by up to two proc cycles. A write
                                                     accepted in that lag at the start of a reset is kept in proc and
                                                     reaches the domain after the reset, because sdram settings are
                                                     loaded again when its reset ends and the network settings every
                                                     64 proc cycles.
External and software advance in one sample          One boundary.
Pixel advance during readout                         The advance is merged into the open pixel (see the specification).
Pixel advance while stopped                          Ignored, and the pixel number stays.
Acknowledgement during a resend                      Frees space up to its offset. If it is beyond the read position,
                                                     the read position moves up to it with a new replay epoch.
Acknowledgement at or below the acknowledged offset  Ignored.
Acknowledgement beyond the highest offset read       Ignored. The highest offset read from the ring can lie up to about
                                                     4 KB (the read FIFO and the sender's buffer) above the end of the
                                                     last packet sent, and an acknowledgement up to it is taken.
Resend request during a resend                       Rewinds again to the acknowledged offset.
Resend request below the acknowledged offset         Ignored.
Resend request above the acknowledged offset         Taken as an acknowledgement of its offset, then a rewind to it,
                                                     up to the highest offset read. Above that it is ignored.
Offset not a multiple of 8                           Rounded down to a multiple of 8.
===================================================  ==================================================================

External timing
---------------

Every figure marked (assumed) comes from a typical part or board and must be
checked against the parts and the layout that are built. The remaining
figures follow from the design.

ADC lanes
~~~~~~~~~

Each ADC sends two lanes per channel at 280 Mb/s, double data rate on its
140 MHz bit clock, with the clock edges centered in the data eye. Lane 2c
carries sample bits [13:7] and lane 2c + 1 bits [6:0], most significant bit
first. The frame clock is high for the first four bit times of a sample and
low for the last three. The lanes enter ``IDDR71B`` gearing on an edge clock
from ``ECLKSYNCB``, with the word clock from ``CLKDIVF`` at a ratio of 3.5.
Each lane and the frame clock pass through their own ``DELAYF`` cell, which
training sets to the middle of that lane's eye, and a data lane whose eye lies
in the neighboring bit is moved by one bit in fabric (see Lane training in the
specification).

Every assumed figure below comes from typical parts and must be checked. The
converter figures are typical of 14-bit octal converters with serial LVDS
outputs at this rate, the input cell figures are typical of an edge-clocked
input register of this device family and speed grade and are to be checked
against the ECP5 family data sheet, and the delay step is the one of the
project's ``DELAYF`` simulation model.

===================================  ========  ==================================================
Item                                 Value     Note
===================================  ========  ==================================================
bit time (unit interval)             3,571 ps  280 Mb/s
data to clock skew at the converter  +-250 ps  (assumed, converter)
eye common to all lanes at the pins  3,071 ps  bit time less the converter skew
lane-to-lane skew                    1,190 ps  largest, converter and board, frame clock included
clock and data jitter, peak to peak  150 ps    (assumed, converter and board)
sampling window of the input cell    400 ps    (assumed, input cell), setup plus hold
delay step of ``DELAYF``             25 ps     (assumed, simulation model), 128 steps
delay range                          3,200 ps  less than one bit time
residual after training              +-13 ps   half a step
centre error at a range end          275 ps    half the transition (jitter and window), 200 ps
                                               where the centre is beyond the range
drift after training                 200 ps    (assumed), temperature and supply
===================================  ========  ==================================================

Training removes the static skew of every lane, the converter's and the
board's, so the budget of a lane holds only what changes after training and
what training cannot place. The worst side of its eye keeps
(3,571 - 150 - 400) / 2 - 13 - 275 - 200 = 1,022 ps, and a lane whose eye lies
inside the delay range keeps 1,298 ps.

One delay for all lanes, trained on the frame clock alone, would leave a data
lane up to 1,190 ps from its centre, so its worst side would keep
1,022 - 1,190 = -168 ps. The eye common to all lanes,
3,071 - 1,190 = 1,881 ps, is wide enough only for a delay set to its middle,
which the frame clock alone does not show.

With auto retrain set, a converter that loses frame lock trains again by
itself, and its data lanes take the delays of the last deskew moved by the
drift of the frame clock. A drift beyond the 200 ps of this budget sets deskew
needed.

SDRAM
~~~~~

The controller runs at 100 MHz (10 ns). Commands, addresses, masks and write
data leave from output registers in the I/O cells, and ``sdram_clk`` is
forwarded inverted through an ``ODDRX1F``, so its rising edge leaves half a
period after the signals change. Read data is captured by a fabric register
on ``sdram_shift``, passes a register on the falling edge of sdram and enters
sdram on the next rising edge. Times below are counted from the sdram edge R
at which a READ leaves the output registers. With CAS latency 3 its word is
captured at R + 38.75 ns and is in sdram at R + 50 ns, which makes
``SDRAM_READ_LATENCY`` 6.

The SDRAM figures are those of the common 143 MHz speed grade (-7) of a
256 Mbit x32 SDR SDRAM, which runs CL3 at 100 MHz with 3 ns to spare on
tCK. They must be checked against the part fitted. The FPGA cell delays are
those of the Project Trellis timing database for speed grade 8 (cell types
``IOLOGIC``, ``PIO`` and ``SLOGICB``), which nextpnr uses. The external
switching characteristics of the ECP5 and ECP5-5G Family Data Sheet were not
at hand, so these figures have not been compared with the data sheet. nextpnr
leaves the pad buffers out of its timing, so the budget adds them.

=========================================  ===============  ========================================
Item                                       Value            Source
=========================================  ===============  ========================================
clock period at CL3, tCK (minimum)         7.0 ns           SDRAM, -7 grade
access time at CL3, tAC (maximum)          5.4 ns           SDRAM, -7 grade
output hold, tOH (minimum)                 2.7 ns           SDRAM, -7 grade
output to high impedance at CL3, tHZ       5.4 ns           SDRAM, -7 grade
input setup and hold, tIS and tIH          1.5 ns, 0.8 ns   SDRAM, -7 grade
``ODDRX1F`` clock to output                0.74 ns          timing database
output register clock to output            1.02 ns          timing database
LVCMOS33 output buffer                     1.82 to 2.19 ns  timing database
LVCMOS33 output enable to pad              2.11 to 2.54 ns  timing database
LVCMOS33 input buffer                      0.92 to 0.97 ns  timing database
fabric register setup and hold             0, 0.23 ns       timing database
route from pad to capture register         0.5 to 2.0 ns    (assumed), see below
board flight, each way                     0.2 to 0.4 ns    (assumed), 30 to 60 mm of trace
clock uncertainty at the capture register  +-0.3 ns         (assumed), clock skew, PLL phase error
                                                            and jitter
=========================================  ===============  ========================================

The route from the pad to the capture register depends on placement. With the
32 capture registers placed and routed alone at the SDRAM pins (nextpnr-ecp5,
seed 1) it took 0.64 to 1.56 ns. The routed delay of the whole design must
stay inside the assumed range.

At the SDRAM the clock rises 7.76 to 8.33 ns after R (half a period, the
``ODDRX1F`` and its buffer, and the board), and commands, addresses, masks
and write data change 3.04 to 3.61 ns after R. Setup before the clock is at
least 7.76 - 3.61 = 4.15 ns and hold after it at least 13.04 - 8.33 = 4.71 ns,
which leaves 2.65 ns over tIS and 3.91 ns over tIH.

The edge that launches the read data comes two cycles after the one that takes
the READ and reaches the SDRAM at R + 27.76 to R + 28.33 ns. The way back
(board, input buffer and route) takes 1.62 to 3.37 ns. The word is therefore
valid at the capture register from 28.33 + 5.4 + 3.37 = R + 37.10 ns and
holds until the next edge's earliest output change at
37.76 + 2.7 + 1.62 = R + 42.08 ns, a window of 4.98 ns. The margins of the
capture edge are taken against that window, less the register's setup and
hold and the clock uncertainty, for the settings of CLKOS2_CPHASE near it
(CLKOS_CPHASE is 4).

=============  ==============  ============  ===========
CLKOS2_CPHASE  Capture         Setup margin  Hold margin
=============  ==============  ============  ===========
10             R + 37.50 ns    0.10 ns       4.05 ns
11             R + 38.75 ns    1.35 ns       2.80 ns
4              R + 40.00 ns    2.60 ns       1.55 ns
5              R + 41.25 ns    3.85 ns       0.30 ns
=============  ==============  ============  ===========

Setting 11 is used, so ``sdram_shift`` trails sdram by seven VCO steps
(8.75 ns) and captures 1.25 ns ahead of an sdram edge. Setting 4 would leave
0.2 ns more on its smaller side, but its capture edge falls on the sdram edge
at which the controller turns on its data drivers for a write after a read
burst. On the board the drivers reach the capture register at least 3.8 ns
after that edge, but in simulation, where the pins have no delay, the capture
then depends on the order in which the simulator updates registers, and from
setting 5 on the testbench captures the write data. With a part whose tOH is
2.0 ns the hold margin at setting 11 falls to 2.10 ns. The setting must be
chosen again from the measured delays of the fitted part and board.

The path from the capture registers to the falling-edge registers gets
6.25 ns at setting 11. nextpnr does not know the phase between the two PLL
outputs and reports it only as a cross-domain path, which the clock and
reset plan bounds.

The SDRAM may drive the bus until tHZ after the edge that follows its last
word, R + 38.33 + 5.4 = R + 43.73 ns at the latest for a last READ at R. The
controller turns on its data drivers one cycle ahead of the first WRITE, and
they reach the SDRAM pins 2.9 ns after that edge at the earliest (register,
enable buffer and board at their minimum, and 0.3 ns of route for the
enable). A write burst that followed a read burst at once would turn them on
at R + 40 ns, so both could drive the bus from R + 42.9 ns, 0.83 ns before
the SDRAM lets go. The controller therefore waits ``READ_TURNAROUND`` (one
cycle) more after every read burst before its next command, and the drivers
come on at R + 50 ns and reach the pins from R + 52.9 ns, 9.17 ns after the
bus is free. One cycle is the least that clears the overlap.

The extra cycle makes a read access of 32 words 37 cycles long from its
ACTIVE to the next, which the SDRAM budget of the specification counts. A
stretch of 32-word reads alone, as when the ring
drains after a stall, moves 128 bytes in 37 cycles instead of 36, 2.7% less
(346 MB/s against 356 MB/s before refresh), far above the 115.7 MB/s that
the Ethernet side can take, so the cost is negligible.

The SDRAM model of the testbenches adds the delays outside the SDRAM to its
read data, because the simulated pins have none. Its ``T_ROUND_TRIP`` (5.5 ns)
is the clock path to the SDRAM plus the way back, 4.38 to 6.70 ns in the
figures above, and a test can set another value with
``+sdram_round_trip=<ns>``.

The model also takes the controller's enable of the data drivers (port
``dq_oe``), because the resolved bus of the simulation does not show who
drives it. It counts a violation when the drivers come on less than
tHZ (``T_HZ``, 5.4 ns) plus ``T_CLOCK_LAG`` (3.33 ns, the latest that the
clock at the SDRAM follows the simulated edge) minus ``T_DRIVE_ON`` (2.9 ns,
the earliest that the drivers reach the SDRAM) after the edge that follows
its last read word, or when a read word starts while the enable is set. The
netlist bench ties the port low, because the synthesized netlist keeps no
name for the enable.

RGMII
~~~~~

The budget assumes that the PHY adds its internal delay in both directions
(RGMII-ID in Reduced Gigabit Media Independent Interface, Version 2.0). The
FPGA therefore sends clock and data edge aligned and receives data centred
on the clock. The PHY's delay mode comes from its strapping or is set by the
host over MDIO (PHY management, above). Receive data enters ``IDDRX1F`` cells on eth_rx, whose clock comes
from the ``RXC`` pin (PCLKT2_0) through a ``DCCA``. Transmit data leaves
``ODDRX1F`` cells on eth_tx, and ``TXC`` leaves an ``ODDRX1F`` of the same
clock. The FPGA figures come from the same timing database as the SDRAM
budget.

=========================================  ===============  ==========================================
Item                                       Value            Source
=========================================  ===============  ==========================================
period, half period                        8 ns, 4 ns       125 MHz, double data rate
receive setup and hold at the FPGA pins    1.0 ns, 1.0 ns   RGMII 2.0, TsetupR and TholdR (minimum)
transmit skew allowed at the PHY pins      +-0.5 ns         RGMII 2.0, TskewT
``ODDRX1F`` clock to output                0.74 ns          timing database
LVCMOS25 output buffer                     1.74 to 1.77 ns  timing database
LVCMOS25 input buffer                      0.83 to 0.88 ns  timing database
``IDDRX1F`` setup and hold                 0.31, 0.20 ns    timing database
clock skew between the transmit I/O cells  +-0.1 ns         (assumed), all in bank 2
board skew                                 +-0.1 ns         (assumed)
insertion delay of RXC to the IDDRX1F      not known        see below
=========================================  ===============  ==========================================

On transmit, ``TXC`` and the data leave identical cells, whose delays differ
by at most 0.03 ns across the corners of the database. With the clock skew
between the cells and the board skew, the data is within +-0.23 ns of ``TXC``
at the PHY, against +-0.5 ns allowed.

On receive, clock and data pass the same buffer type, so the data at the
``IDDRX1F`` cells is valid from 1.0 ns before to 1.0 ns after each edge of
``RXC`` at the pin, within 0.05 ns. The clock reaches the cells later by the
insertion delay I of the ``DCCA`` and the primary clock network. The setup
margin is then 1.0 - 0.05 - 0.31 + I = 0.64 ns + I and the hold margin
1.0 - 0.05 - 0.20 - I = 0.75 ns - I, so the capture closes only while I is
below 0.75 ns. The routed design (``flow/receive_clock.py``, run after
every route) gives 0.250 ns from the ``RXC`` pad to the ``DCCA`` and 0.050 ns
from each data pad to its cell, but nextpnr has no figure for the primary
clock network and reports 0.000 ns for it, and the data sheet was not at
hand, so I is not bounded and the receive capture is not closed by
analysis. A data delay D moves both margins, to 0.64 ns + I - D for setup
and 0.75 ns - I + D for hold, so D of about I less 0.05 ns centres the
capture. D is set from the host (Receive input delay, above), which finds
the passing settings on the board itself.

Pixel advance and gate
~~~~~~~~~~~~~~~~~~~~~~

``pixel_adv`` and ``gate_in`` pass a two-flop synchronizer in proc. A rising
edge of ``pixel_adv`` is seen 1 to 3 proc cycles (12.5 ns to 37.5 ns) after
it reaches the pin, and the boundary is the sample current at that moment, so
the start of the boundary sample lies between 12.5 ns before and 37.5 ns after
the pin edge, plus the delay of the input pad. The strobe must stay high for at
least 25 ns and low for at least 25 ns, and two edges less than one sample
apart may give a single boundary. The gate input acts on the sample in which
its synchronized level changes.

ADC control
~~~~~~~~~~~

The ADC serial interface is a three-wire SPI of 24-bit transfers at 5 MHz,
driven from proc, one per ``ADC_SPI`` write. ``adc_sclk`` is low between
transfers, and a transfer has 24 clock periods under one chip select, most
significant bit first. The device changes ``adc_sdio`` after each falling
edge of ``adc_sclk`` and samples it on each rising edge. A transfer with bit
23 set releases ``adc_sdio`` for its last 8 bits, which the converter drives.
``ADC_SPI`` [23:0] reads the 24 bits sampled in the last transfer.

