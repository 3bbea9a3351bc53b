Clock and reset plan
====================

The image has one board reference, two PLLs, the receive clock of the PHY and
the forwarded bit clocks of the two ADCs. Every clock domain has its own reset,
and every signal that passes between domains goes through one of the common
synchronizer cells.

Clocks
------

===========  ===========================  =========  =====================================================
Clock        Source                       Frequency  Use
===========  ===========================  =========  =====================================================
ref          pin A2, PLL input of bank 0  40 MHz     PLL inputs only
proc         PLL0 CLKOP                   80 MHz     channels, merge, coincidence, spectra, pixel control,
                                                     register bus, list packer
sdram        PLL0 CLKOS                   100 MHz    SDRAM controller, ring manager
sdram_shift  PLL0 CLKOS2                  100 MHz    SDRAM read capture, phase set by the SDRAM budget
eth_tx       PLL1 CLKOP                   125 MHz    RGMII transmit, UDP transmit, stream sender
eth_rx       PHY RXC on PCLKT2_0          125 MHz    RGMII receive and parsers
adca_bit     DCO of ADC A on PCLKT6_0     140 MHz    edge clock of the ADC A gearing
adcb_bit     DCO of ADC B on PCLKT3_0     140 MHz    edge clock of the ADC B gearing
adca_word    CLKDIVF of adca_bit          40 MHz     capture logic of ADC A
adcb_word    CLKDIVF of adcb_bit          40 MHz     capture logic of ADC B
===========  ===========================  =========  =====================================================

``sample_ce`` is not a clock. It is a proc register that is high on every
second cycle, and every unit that works at the sample rate receives it at its
ports together with ``clk``. Paths between two ``sample_ce`` cycles are still
timed as single-cycle paths at 80 MHz, and no multicycle exception is used.

Each channel processor sits in a slice (``channel_slice``) that keeps its own
copy of the strobe, of the proc reset and of its settings, so that no signal
from the centre of the die reaches logic in a channel without a register in
between. The strobe copy is loaded from ``sample_ce_next`` and equals
``sample_ce`` in every cycle. The reset copy ends one cycle after
``rst_proc``, in a cycle without a strobe. The settings are registers of the
slice's ``channel_settings`` cell, loaded from the settings broadcast of the
register file, and the counter word that the register file reads back is a
register of the same cell. The broadcast, the counter select and the counter
word therefore each cross the die once, from one register to another.
Synthesis keeps the slices as separate modules until mapping is done, because
it would otherwise merge the sixteen copies of the strobe and reset into one.

PLL settings
~~~~~~~~~~~~

Both PLLs take the 40 MHz reference. A VCO of 800 MHz is the highest that the
installed ``ecppll`` (Trellis 1.4) produces, so PLL0 runs at the top of the
VCO range. The divisors of PLL1 are the ones ``ecppll`` chooses for 125 MHz
from 40 MHz, and those of PLL0 are the ones in the clock module.

===============================  ========================  ===================
Setting                          PLL0                      PLL1
===============================  ========================  ===================
CLKI_DIV                         1                         8
phase detector                   40 MHz                    5 MHz
CLKFB_DIV (feedback from CLKOP)  2                         25
VCO                              800 MHz                   625 MHz
CLKOP_DIV                        10 (80 MHz, proc)         5 (125 MHz, eth_tx)
CLKOS_DIV                        8 (100 MHz, sdram)        --
CLKOS2_DIV                       8 (100 MHz, sdram_shift)  --
CLKOS_CPHASE, CLKOS2_CPHASE      4, 11                     --
===============================  ========================  ===================

The phase of CLKOS2 moves in coarse steps of one VCO period (1.25 ns, 45
degrees at 100 MHz). CLKOS2_CPHASE is 11 against 4 for CLKOS, so sdram_shift
trails sdram by seven steps (8.75 ns) and captures read data 1.25 ns ahead of
an sdram edge. The SDRAM budget in the interface description derives this
setting and its margins, which must be checked against the fitted part and
board. The captured word passes a register on the falling edge of sdram
before it enters sdram, so the capture registers feed a timed path within
PLL0 and not a crossing. nextpnr does not know the phase between the two
outputs and reports that path as a cross-domain path, whose bound is in the
budget.

Edge clocks
~~~~~~~~~~~

Each ADC bit clock enters on its bank's PCLK pin and drives an ``ECLKSYNCB``,
whose edge clock feeds the ``IDDR71B`` cells of the 16 data lanes and the frame
clock of that ADC. A ``CLKDIVF`` with ``DIV`` set to "3.5" makes the 40 MHz word
clock from the same edge clock, so the word clock is phase-locked to the
gearing. The two ADCs use separate edge clocks and dividers, on the left and
right sides of the die.

Resets
------

Every reset is active high, asserted asynchronously and released on the third
edge of its own clock by ``reset_sync``. Inside a unit, only control state is
reset, and data registers are not.

=========  ==========  ====================================  ================================
Domain     Reset       Asserted by                           Released
=========  ==========  ====================================  ================================
proc       rst_proc    PLL0 not locked, board_rst_n low      3 proc edges after both end
sdram      rst_sdram   PLL0 not locked, board_rst_n low      3 sdram edges after both end
eth_tx     rst_eth_tx  PLL1 not locked                       3 eth_tx edges after lock
eth_rx     rst_eth_rx  RXC divided by four unchanged for 15  3 eth_rx edges after 63
                       eth_tx cycles                         changes of RXC divided by four
adca_word  rst_adca    word count unchanged for 4 proc       3 adca_word edges after 256
                       cycles, board_rst_n low               word count changes
adcb_word  rst_adcb    the same for ADC B                    3 adcb_word edges after both end
=========  ==========  ====================================  ================================

Frame lock and lane training never reset the ADC capture core, because the
aligner that finds lock works inside it. They drive the lane-valid flag, which
gates the sample FIFO write and marks the channels dead. The clock-loss
detectors of the bit clocks and of RXC run on clocks that are always present
once the PLLs lock. The figures of the ADC detector are the parameters
``LOSS_CYCLES`` (4) and ``RETURN_TOGGLES`` (256) of ``adc_clock_monitor``,
which watches bit 0 of the word count, a bit that changes on every word clock
cycle. What a reset of each domain alone does to the others is
given in the design specification under Resets of one domain.

The proc reset also restarts the flash engine's confirmation read and its
fallback timer, so the fallback limit counts from the last release of
``rst_proc``. A board reset or a loss of PLL0 lock of an unconfirmed image
therefore gives the host the whole limit again, and a proc reset during the
fallback erase can stop it only before the erase instruction has left.

Clock-domain crossings
----------------------

The table lists every crossing, its cell and the bound on its routed delay.
The greatest routed delay between each pair of clocks in the first complete
route of the whole design (commit df2994a, seed 1, ``runs/top/README.md``)
is below the tightest bound of that pair, with one exception. The path from
eth_tx to proc took 14.05 ns, because the register file used the eth_tx reset
in its status decode without a synchronizer. It now passes a ``sync_bit``
(row eth_tx in reset below). The word clock toggles reached the release flops
in 1.8 to 2.1 ns and the Gray write pointers of the sample RAMs reached proc in
1.2 to 1.8 ns. The other eth_tx to proc crossings were hidden behind that path
and have not been measured separately.

===========  ==============  ====================================  ================  ===============================
From         To              Signals                               Cell              Required bound
===========  ==============  ====================================  ================  ===============================
adcX_word    proc            sample words, 8-word RAM              read at the       42.5 ns, RAM output to read
                                                                   measured release  register
adcX_word    proc            RAM write pointer, Gray, 3 bits       sampled on both   bit skew below 6.25 ns
                                                                   proc edges
adcX_word    proc            word clock toggle (phase)             flops on both     5.7 ns
                                                                   proc edges
adcX_word    proc            word clock toggle (loss detector)     sync_bit          12.5 ns
adcX_word    proc            frame lock                            sync_bit          12.5 ns
adcX_word    proc            lane status, 8 bits                   held from a word  25 ns
                                                                   before lock
proc         adcX_word       train command                         pulse_sync        25 ns
proc         adcX_word       auto retrain                          sync_bit          25 ns
proc         adcX_word       core reset (board reset, clock loss)  reset_sync        none, asynchronous assert
proc         sdram           write FIFO, 64-bit words              async_fifo        pointer bit skew below 10 ns
sdram        proc            write FIFO read pointer               async_fifo        pointer bit skew below 12.5 ns
proc         sdram           write FIFO reset of the other side    reset_sync        none, asynchronous assert
sdram        proc            write FIFO reset of the other side    reset_sync        none, asynchronous assert
proc         sdram           ring size, resend timeout             cdc_handshake     10 ns
sdram        proc            SDRAM ready, ring fill                cdc_handshake     12.5 ns
sdram        proc            ring pointers for free space          cdc_handshake     12.5 ns
sdram        proc            sdram in reset                        sync_bit          12.5 ns
sdram        eth_tx          read FIFO: data and replay epoch      async_fifo        pointer bit skew below 8 ns
eth_tx       sdram           read FIFO read pointer                async_fifo        pointer bit skew below 10 ns
sdram        eth_tx          read FIFO reset of the other side     reset_sync        none, asynchronous assert
eth_tx       sdram           read FIFO reset of the other side     reset_sync        none, asynchronous assert
sdram        eth_tx          replay epoch, offset, timeout flag    cdc_handshake     8 ns
eth_tx       sdram           end and epoch of the last packet      cdc_handshake     10 ns
                             sent (resend timer)
eth_rx       sdram           acknowledged offset                   cdc_handshake     10 ns
eth_rx       sdram           resend request and its offset         cdc_handshake     10 ns
eth_rx       proc            register command, RAM of 32 words     request and       12.5 ns
                                                                   acknowledge
proc         eth_tx          register reply, RAM of 64 words       request and       8 ns
                                                                   acknowledge
eth_rx       eth_tx          ICMP echo, RAM of 512 words           request and       8 ns
                                                                   acknowledge
eth_rx       eth_tx          ARP reply address                     cdc_handshake     8 ns
eth_rx       eth_tx          stream destination                    cdc_handshake     8 ns
proc         eth_rx, eth_tx  MAC and IP address, stream port       cdc_handshake     8 ns
eth_tx       proc            packets sent                          cdc_handshake     12.5 ns
eth_tx       proc            resends after a timeout               cdc_handshake     12.5 ns
eth_rx       proc            resend requests received              cdc_handshake     12.5 ns
eth_rx       proc            frames dropped after an eth_rx reset  pulse_sync        12.5 ns
eth_rx       eth_tx          RXC divided by four (presence)        sync_bit          8 ns
eth_tx       proc            link up                               sync_bit          12.5 ns
eth_tx       proc            eth_tx in reset (register status)     sync_bit          12.5 ns
eth_tx       eth_rx          receive reset                         reset_sync        none, asynchronous assert
proc         eth_rx          receive input delay, load and move    none, held        none, quasi-static
                                                                   between writes
sdram_shift  sdram           SDRAM read data, 32 bits              register on the   5.7 ns
                                                                   sdram fall
pin          sdram_shift     SDRAM read data, 32 bits              fabric register   0.5 to 2.0 ns, pad to register
                                                                   beside its pin
adcX_word    divider         word alignment strobe                 held between      none
                                                                   slips
pin          proc            pixel_adv, gate_in                    sync_bit          none, asynchronous input
pin          proc            eth_mdio, adc_sdio, flash data in     sync_bit, or      none, asynchronous input
                                                                   half a bit after
                                                                   it changes
proc         pin             serial clocks, selects and data,      fabric register   none, output
                             LEDs
sdram        pin             SDRAM command, address, mask, data    I/O cell          none, SDRAM budget
                                                                   registers
pin          each domain     board_rst_n                           reset_sync        none, asynchronous assert
pin          adcX_word       board_rst_n to the lane settings      reset_sync        none, asynchronous assert
PLL0         proc, sdram     PLL0 lock                             reset_sync        none, asynchronous assert
===========  ==============  ====================================  ================  ===============================

The bounds follow from the cells.

* A Gray-coded pointer changes one bit per step, and it is sampled correctly
  as long as every bit arrives within one period of the destination clock of
  the others, so the skew between the routed delays of its bits must stay
  below one destination period. In practice every bit is held below that
  period from its source register to the first synchronizer flop.
* In ``cdc_handshake`` the held data is loaded in the same source cycle as the
  request toggles, and the destination samples it at least two destination
  cycles after the toggle reaches the first synchronizer flop. The data is
  stable in time when each held bit reaches the destination flop within one
  destination period of the request bit.
* The register command, the reply and the ICMP echo are written into a RAM
  before a request level is raised, and read only after the request has
  passed two flops in the destination and the acknowledgement has not yet
  returned. The RAM holds still during that time, so the bound only keeps the
  request latency to one destination period.
* Word n of the sample RAM of each ADC is written at the word clock edge
  E_n that moves the write pointer past it. By the analysis of the word clock
  toggle below, the pointer capture that first shows it falls at least
  12.27 ns after E_n, and the release unit reads the newest captured word at
  the second ``sample_ce`` edge after the capture. That edge comes at least
  31.25 ns after a capture at quarter position 3 and later for the other
  positions, so a word is read at least 43.52 ns (about 1.75 sample periods)
  after its write edge. The RAM is distributed RAM with an asynchronous read,
  whose write clock to output delay is 0.71 ns in the timing database, and
  0.3 ns of clock uncertainty is assumed between the two clocks, so the route
  from the RAM output to the read register must stay below
  43.52 - 0.71 - 0.3 = 42.5 ns. nextpnr times that route only from the read
  address, so the check takes the arrival at the read register from the proc
  edge, which includes the address and is never shorter than the route. The
  Gray write pointer, sampled on both proc edges, must stay below half a proc
  period.
* The SDRAM read data reaches its capture registers from the pads in 0.5 to
  2.0 ns, the range that the SDRAM timing budget of the interface description
  assumes. The floorplan places each capture register within two tiles of
  its pin, every route checks the range, and every route checks that the
  command, address, mask and write data registers are packed into the I/O
  cells of their pins, as the same budget assumes.
* A single synchronized bit needs no bound for correctness, but the bound
  given keeps its latency to one destination cycle.
* A reset is asserted asynchronously, so only its release is timed, as an
  ordinary path in the domain that releases it.
* Either side of an ``async_fifo`` resets both, so the reset of one side
  enters the reset synchronizer of the other and needs no bound.
* The lane settings of each ADC have their own ``reset_sync`` from
  ``board_rst_n`` alone, so that they survive a clock loss. The count of
  resends after a timeout crosses like the packets sent.
* The load and move inputs of the receive delay cells are driven from proc
  flops in ``rx_delay_control`` and timed by nextpnr as inputs of the eth_rx
  I/O logic. They change only for 6.35 us after a write of ``RX_DELAY`` or a
  revert and then hold still, so they need no synchronizer and no bound. A
  frame received while the cells move may be corrupted, which the interface
  allows, and the host repeats the command.
* The SDRAM read word is captured 1.25 ns ahead of an sdram rising edge and
  retimed on the next falling edge, 6.25 ns later. The retiming register has
  no setup time in the timing database, and the two PLL0 outputs are taken
  to differ by up to 0.3 ns at their registers (skew, phase error and
  jitter, assumed as in the SDRAM budget) and the falling edge of sdram to
  sit up to 0.2 ns early (duty cycle, assumed). That leaves
  6.25 - 0.3 - 0.2 = 5.75 ns for the routed arrival, and the bound is
  5.7 ns. The hold side is not at risk, because the capture register
  changes again 3.75 ns after the retiming edge.

Word clock toggle
~~~~~~~~~~~~~~~~~

The toggle is bit 0 of the write count of the sample RAM, and it changes on
the same word clock edge as the Gray write pointer. Let d_t be the routed
arrival of the toggle at its sampling flops and d_p that of the pointer bit
that changes at the capture flops, both counted from that edge, so that the
clock insertion delays of both clocks cancel. The four sampling points lie a
quarter sample (6.25 ns) apart. Because the sampling flops have no setup
time and a hold time of 0.23 ns, an edge reported at point p arrived after
point p - 1 and less than 0.23 ns after point p. The pointer is captured at
point p + 2, so the capture falls 12.27 to 18.75 ns after the toggle
arrives, and the next pointer change comes 25 - 18.75 + d_p - d_t =
6.25 + d_p - d_t ns after the capture at the earliest.

The capture flop needs 0.23 ns of hold, and the proc edges are taken to be
placed within 0.3 ns (duty cycle of the falling edge and jitter, assumed).
The capture is therefore clean while

  d_t - d_p < 6.25 - 0.23 - 0.3 = 5.72 ns

and, on the other side, while d_p - d_t < 12.27 - 0.3 = 11.97 ns, which the
pointer's own bound of 6.25 ns already ensures. A toggle arrival below
5.7 ns meets the first condition for every pointer delay, so 5.7 ns is the
bound. A toggle that arrives late only moves the measured phase later, and
the capture keeps its margin as long as the pointer arrives no earlier than
5.7 ns ahead of the toggle. The loss detector samples the same toggle through
its own ``sync_bit`` and keeps its 12.5 ns bound.

The routed report of nextpnr lists an endpoint once for every clock that
launches a path to it, but it names only the first of those clocks for the
whole net. Such an endpoint is checked against every row with its capturing
clock, whatever the launching clock. The falling-edge captures of the release
unit are listed as a proc to proc row with no bound for this reason, because
nextpnr times them as half-cycle paths of proc.

The acknowledged offset from eth_rx jumps many steps at a time, so it crosses
as data under a handshake and never as a Gray pointer. The destination always
receives the newest value, and a value in between may be skipped, which is
harmless because acknowledgements are cumulative.

