module spi_master #(
  parameter int BITS = 24,
  parameter int HALF_PERIOD = 8,
  parameter bit THREE_WIRE = 1'b0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [BITS-1:0] tx,
  output logic            busy,
  output logic [BITS-1:0] rx,
  output logic            sclk,
  output logic            csn,
  output logic            mosi,
  output logic            mosi_oe,
  input  logic            miso
);

  localparam int DIVIDER_BITS = $clog2(HALF_PERIOD + 1);

  logic [DIVIDER_BITS-1:0] divider;
  logic [$clog2(BITS+1)-1:0] remaining;
  logic [BITS-1:0]           shift;
  logic                      read_cycle;

  assign busy = !csn;
  assign mosi = shift[BITS-1];

  // three-wire reads turn the data line around for the last byte
  always_comb
    mosi_oe = !csn && !(THREE_WIRE && read_cycle && remaining <= 8);

  always_ff @(posedge clk)
    if (rst) begin
      csn <= 1'b1;
      sclk <= 1'b0;
      shift <= '0;
      divider <= '0;
      remaining <= '0;
      read_cycle <= 1'b0;
    end else if (csn) begin
      sclk <= 1'b0;
      if (start) begin
        csn <= 1'b0;
        shift <= tx;
        rx <= '0;
        remaining <= BITS[$clog2(BITS+1)-1:0];
        read_cycle <= tx[BITS-1];
        divider <= '0;
      end
    end else if (divider != HALF_PERIOD[DIVIDER_BITS-1:0] - 1'b1) begin
      divider <= divider + 1'b1;
    end else begin
      divider <= '0;
      if (remaining == 0) begin
        csn <= 1'b1;
      end else if (!sclk) begin
        sclk <= 1'b1;
        rx <= {rx[BITS-2:0], miso};
      end else begin
        sclk <= 1'b0;
        shift <= {shift[BITS-2:0], 1'b0};
        remaining <= remaining - 1'b1;
      end
    end

endmodule
