package dpp_pkg;

  // sizes
  localparam int CHANNELS       = 16;
  localparam int ADC_CHANNELS   = 8;
  localparam int SAMPLE_BITS    = 14;
  localparam int COARSE_BITS    = 48;
  localparam int FINE_BITS      = 4;
  localparam int TS_BITS        = COARSE_BITS + FINE_BITS;
  localparam int ENERGY_BITS    = 16;
  localparam int MERGE_INPUTS   = CHANNELS + 1;
  localparam int MARKER_INPUT   = CHANNELS;
  localparam int CLUSTER_SLOTS  = 32;
  localparam int DERAND_DEPTH   = 256;
  localparam int BINS           = 2048;
  localparam int COUNTER_BITS   = 48;

  // a channel's live and input counters include a sample this many proc cycles after the
  // cycle in which the sample is presented with sample_ce
  localparam int COUNTER_LATCH_DELAY = 7;

  typedef logic [TS_BITS-1:0] ts_t;

  // event flags
  localparam int FLAG_NOENERGY = 0;
  localparam int FLAG_CLIPPED  = 1;
  localparam int FLAG_EARLY    = 2;

  typedef struct packed {
    logic [3:0]             flags;
    logic [ENERGY_BITS-1:0] energy;
    ts_t                    ts;
  } event_t;

  // marker kinds, carried in stream_t.source when marker is set
  localparam logic [3:0] MARK_BOUNDARY = 4'd0;
  localparam logic [3:0] MARK_START    = 4'd1;
  localparam logic [3:0] MARK_STOP     = 4'd2;
  localparam logic [3:0] MARK_DEAD     = 4'd3;
  localparam logic [3:0] MARK_ALIVE    = 4'd4;

  typedef struct packed {
    logic       marker;
    logic [3:0] source;
    event_t     ev;
  } stream_t;

  typedef struct packed {
    logic                   marker;
    logic [3:0]             source;
    logic [4:0]             mult;
    logic [3:0]             flags;
    logic [ENERGY_BITS-1:0] energy;
    ts_t                    ts;
  } cluster_t;

  // channel settings
  typedef struct packed {
    logic        enable;
    logic [4:0]  fast_k;
    logic [3:0]  fast_m;
    logic [15:0] fast_thresh;
    logic [15:0] arm_level;
    logic [7:0]  slow_k;
    logic [7:0]  slow_m;
    logic [9:0]  peak_delay;
    logic [9:0]  pileup_len;
    logic [13:0] reset_thresh;
    logic [11:0] inhibit_len;
    logic [3:0]  bl_shift;
    logic [3:0]  energy_shift;
    logic [15:0] gain;
    logic [15:0] offset;
  } channel_cfg_t;

  localparam channel_cfg_t CHANNEL_DEFAULT = '{
    enable: 1'b0, fast_k: 5'd4, fast_m: 4'd2, fast_thresh: 16'd400, arm_level: 16'd75,
    slow_k: 8'd40, slow_m: 8'd10, peak_delay: 10'd45, pileup_len: 10'd50,
    reset_thresh: 14'd4000, inhibit_len: 12'd200, bl_shift: 4'd6,
    energy_shift: 4'd5, gain: 16'd16384, offset: 16'd0};

  // settings broadcast, word is the register offset in the channel block over four
  typedef struct packed {
    logic        valid;
    logic [3:0]  channel;
    logic [3:0]  word;
    logic [31:0] data;
  } settings_write_t;

  localparam logic [1:0] COINC_PASS   = 2'd0;
  localparam logic [1:0] COINC_SUM    = 2'd1;
  localparam logic [1:0] COINC_REJECT = 2'd2;

  typedef struct packed {
    logic       enable;
    logic [3:0] col;
    logic [3:0] row;
  } cell_t;

  typedef struct packed {
    logic        diagonal;
    logic [1:0]  mode;
    logic [10:0] window;
  } coinc_cfg_t;

  // regions of interest, eight per channel, a bin range [lo, hi] that lo > hi disables
  localparam int ROIS     = 8;
  localparam int ROI_BITS = 32;

  typedef struct packed {
    logic [10:0] hi;
    logic [10:0] lo;
  } roi_t;

  localparam roi_t ROI_DEFAULT = '{hi: 11'd0, lo: 11'd2047};

  typedef struct packed {
    logic       valid;
    logic [3:0] channel;
    logic [2:0] roi;
    roi_t       bounds;
  } roi_write_t;

  // list word types, bits [63:60]
  localparam logic [3:0] WORD_EVENT    = 4'd1;
  localparam logic [3:0] WORD_TIME     = 4'd2;
  localparam logic [3:0] WORD_BOUNDARY = 4'd3;
  localparam logic [3:0] WORD_START    = 4'd4;
  localparam logic [3:0] WORD_STOP     = 4'd5;
  localparam logic [3:0] WORD_DEAD     = 4'd6;
  localparam logic [3:0] WORD_ALIVE    = 4'd7;
  localparam logic [3:0] WORD_GAP      = 4'd8;
  localparam logic [3:0] WORD_PIXEL    = 4'd9;

  localparam int RECORD_VERSION       = 2;
  localparam int RECORD_HEADER_WORDS  = 4;
  localparam int RECORD_COUNTERS      = 4 + ROIS / 2;
  localparam int RECORD_CHANNEL_WORDS = RECORD_COUNTERS + BINS / 4;
  localparam int RECORD_WORDS         = RECORD_HEADER_WORDS + CHANNELS * RECORD_CHANNEL_WORDS;
  localparam int RECORD_BYTES         = RECORD_WORDS * 8;

  // register bus status codes
  localparam logic [7:0] BUS_OK          = 8'd0;
  localparam logic [7:0] BUS_BAD_ADDRESS = 8'd1;
  localparam logic [7:0] BUS_IN_RESET    = 8'd2;
  localparam logic [7:0] BUS_BUSY        = 8'd3;
  localparam logic [7:0] BUS_REFUSED     = 8'd4;

  // register map
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_VERSION         = 16'h0004;
  localparam logic [15:0] REG_CONTROL         = 16'h0008;
  localparam logic [15:0] REG_STATUS          = 16'h000C;
  localparam logic [15:0] REG_TIME_LO         = 16'h0010;
  localparam logic [15:0] REG_TIME_HI         = 16'h0014;
  localparam logic [15:0] REG_PIXEL_NUMBER    = 16'h0018;
  localparam logic [15:0] REG_PIXEL_CONTROL   = 16'h001C;
  localparam logic [15:0] REG_GATE_CONTROL    = 16'h0020;
  localparam logic [15:0] REG_MERGED_ADVANCES = 16'h0024;
  localparam logic [15:0] REG_LOST_LATCHES    = 16'h0028;
  localparam logic [15:0] REG_UPGRADE_STATUS  = 16'h002C;
  localparam logic [15:0] REG_ADC_BASE        = 16'h0100;
  localparam logic [15:0] REG_ADC_STRIDE      = 16'h0040;
  localparam logic [15:0] REG_ADC_CONTROL     = 16'h0000;
  localparam logic [15:0] REG_ADC_STATUS      = 16'h0004;
  localparam logic [15:0] REG_ADC_SPI         = 16'h0008;
  localparam logic [15:0] REG_CH_BASE         = 16'h0200;
  localparam logic [15:0] REG_CH_STRIDE       = 16'h0040;
  localparam logic [15:0] REG_CH_CONTROL      = 16'h0000;
  localparam logic [15:0] REG_CH_FAST         = 16'h0004;
  localparam logic [15:0] REG_CH_THRESH       = 16'h0008;
  localparam logic [15:0] REG_CH_SLOW         = 16'h000C;
  localparam logic [15:0] REG_CH_PEAK         = 16'h0010;
  localparam logic [15:0] REG_CH_PILEUP       = 16'h0014;
  localparam logic [15:0] REG_CH_RESET        = 16'h0018;
  localparam logic [15:0] REG_CH_BASELINE     = 16'h001C;
  localparam logic [15:0] REG_CH_ENERGY       = 16'h0020;
  localparam logic [15:0] REG_CH_GAIN         = 16'h0024;
  localparam logic [15:0] REG_CH_OFFSET       = 16'h0028;
  localparam logic [15:0] REG_CH_INPUT        = 16'h0030;
  localparam logic [15:0] REG_CH_LIVE         = 16'h0034;
  localparam logic [15:0] REG_CH_EVENTS       = 16'h0038;
  localparam logic [15:0] REG_CH_DROPS        = 16'h003C;
  localparam logic [15:0] REG_COINC_MODE      = 16'h0600;
  localparam logic [15:0] REG_COINC_WINDOW    = 16'h0604;
  localparam logic [15:0] REG_COINC_EARLY     = 16'h0608;
  localparam logic [15:0] REG_COINC_REJECTED  = 16'h060C;
  localparam logic [15:0] REG_COINC_PILEUP    = 16'h0610;
  localparam logic [15:0] REG_CELL_MAP        = 16'h0640;
  localparam logic [15:0] REG_RING_SIZE       = 16'h0700;
  localparam logic [15:0] REG_RING_STATUS     = 16'h0704;
  localparam logic [15:0] REG_RING_FILL       = 16'h0708;
  localparam logic [15:0] REG_DROPPED_EVENTS  = 16'h070C;
  localparam logic [15:0] REG_DROPPED_RECORDS = 16'h0710;
  localparam logic [15:0] REG_NET_MAC_HI      = 16'h0800;
  localparam logic [15:0] REG_NET_MAC_LO      = 16'h0804;
  localparam logic [15:0] REG_NET_IP          = 16'h0808;
  localparam logic [15:0] REG_STREAM_PORT     = 16'h080C;
  localparam logic [15:0] REG_RESEND_TIMEOUT  = 16'h0810;
  localparam logic [15:0] REG_PACKETS_SENT    = 16'h0814;
  localparam logic [15:0] REG_RESENDS         = 16'h0818;
  localparam logic [15:0] REG_TIMEOUT_RESENDS = 16'h081C;
  localparam logic [15:0] REG_MDIO_COMMAND    = 16'h0820;
  localparam logic [15:0] REG_MDIO_DATA       = 16'h0824;
  localparam logic [15:0] REG_RX_DROPS        = 16'h0828;
  localparam logic [15:0] REG_RX_DELAY        = 16'h082C;
  localparam logic [15:0] REG_FLASH_CONTROL   = 16'h0900;
  localparam logic [15:0] REG_FLASH_DATA      = 16'h0904;
  localparam logic [15:0] REG_FLASH_ADDRESS   = 16'h0908;
  localparam logic [15:0] REG_FLASH_COMMAND   = 16'h090C;
  localparam logic [15:0] REG_FLASH_STATUS    = 16'h0910;
  localparam logic [15:0] REG_FLASH_REFUSALS  = 16'h0914;
  localparam logic [15:0] REG_FLASH_BUFFER    = 16'h0A00;
  localparam logic [15:0] REG_ROI             = 16'h0C00;
  localparam int          ROI_CHANNEL_STRIDE  = 32;

  localparam logic [31:0] DEVICE_ID      = 32'h4450_5031;
  localparam logic [31:0] DEVICE_VERSION = 32'h0002_0000;

  // configuration flash layout
  localparam logic [23:0] FLASH_GOLDEN_START  = 24'h40_0000;
  localparam logic [23:0] FLASH_CONFIRM_START = 24'h3F_0000;
  localparam logic [31:0] CONFIRM_MAGIC       = 32'h4450_5043;

  // network defaults
  localparam logic [15:0] REG_UDP_PORT    = 16'd7700;
  localparam logic [15:0] STREAM_UDP_PORT = 16'd7701;
  localparam logic [47:0] DEFAULT_MAC     = 48'h0200_0000_0001;
  localparam logic [31:0] DEFAULT_IP      = {8'd192, 8'd168, 8'd1, 8'd10};

  // stream packet types
  localparam logic [7:0] PKT_DATA   = 8'h01;
  localparam logic [7:0] PKT_ACK    = 8'h02;
  localparam logic [7:0] PKT_RESEND = 8'h03;
  localparam logic [7:0] PKT_CMD    = 8'h10;
  localparam logic [7:0] PKT_REPLY  = 8'h11;
  localparam int STREAM_PAYLOAD_BYTES = 1024;
  localparam int MAX_REG_OPS          = 32;

endpackage
