`timescale 1ns / 1ps

// DP16KD as the netlist uses it: widths 9 and 18 on both ports, or 36 with
// port A writing and port B reading, no output register, chip selects at
// their decode value. The memory is held as 2,048 bytes of 9 bits in the
// order of the INITVAL slices.
module dp16kd_model #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36;

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  select_a = {CSA2, CSA1, CSA0};
  wire [2:0]  select_b = {CSB2, CSB1, CSB0};

  logic [17:0] data_out_a = '0;
  logic [17:0] data_out_b = '0;
  logic [35:0] data_out_wide = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    WIDE ? data_out_wide[17:0] : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    WIDE ? data_out_wide[35:18] : data_out_b;

  logic [8:0] memory [2048];

  // configuration check and initial contents
  localparam logic [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  initial begin
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)
          || ((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18))))
      $fatal(1, "dp16kd_model %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "dp16kd_model %m: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "dp16kd_model %m: chip select decodes other than 0b000 are not modelled");
    for (int slice = 0; slice < 1024; slice++) begin
      memory[2 * slice] = INIT_ALL[slice / 16 * 320 + slice % 16 * 20 +: 9];
      memory[2 * slice + 1] = INIT_ALL[slice / 16 * 320 + slice % 16 * 20 + 9 +: 9];
    end
  end

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire enable_a = CEA && select_a == 3'b000;
  wire enable_b = CEB && select_b == 3'b000;

  // one port of 9 or 18 bits
  function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
    if (width == 9)
      return {9'd0, memory[address[13:3]]};
    return {memory[{address[13:4], 1'b1}], memory[{address[13:4], 1'b0}]};
  endfunction

  // writes land after every read of the same edge, so a read on the other port sees the old word
  task automatic write_word(input int width, input logic [13:0] address, input logic [17:0] data);
    if (width == 9) begin
      memory[address[13:3]] <= data[8:0];
    end else begin
      if (address[0])
        memory[{address[13:4], 1'b0}] <= data[8:0];
      if (address[1])
        memory[{address[13:4], 1'b1}] <= data[17:9];
    end
  endtask

  function automatic logic [17:0] after_write(input int width, input logic [13:0] address, input logic [17:0] data,
                                              input logic [17:0] old);
    logic [17:0] merged = old;
    if (width == 9)
      return {9'd0, data[8:0]};
    if (address[0])
      merged[8:0] = data[8:0];
    if (address[1])
      merged[17:9] = data[17:9];
    return merged;
  endfunction

  // port A, or the write side of the 36-bit mode
  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a) begin
      data_out_a <= '0;
    end else begin
      if (WIDE) begin
        if (enable_a && WEA)
          for (int part = 0; part < 4; part++)
            if (address_a[part])
              memory[{address_a[13:5], 2'(part)}] <= part < 2 ? data_in_a[9 * part +: 9] : data_in_b[9 * (part - 2) +: 9];
      end else if (RESETMODE == "SYNC" && RSTA) begin
        data_out_a <= '0;
        if (enable_a && WEA)
          write_word(DATA_WIDTH_A, address_a, data_in_a);
      end else if (enable_a) begin
        if (WEA) begin
          write_word(DATA_WIDTH_A, address_a, data_in_a);
          if (WRITEMODE_A == "WRITETHROUGH")
            data_out_a <= after_write(DATA_WIDTH_A, address_a, data_in_a, read_word(DATA_WIDTH_A, address_a));
          else if (WRITEMODE_A == "READBEFOREWRITE")
            data_out_a <= read_word(DATA_WIDTH_A, address_a);
        end else begin
          data_out_a <= read_word(DATA_WIDTH_A, address_a);
        end
      end
    end

  // port B, or the read side of the 36-bit mode
  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b) begin
      data_out_b <= '0;
      data_out_wide <= '0;
    end else begin
      if (WIDE) begin
        if (RESETMODE == "SYNC" && RSTB)
          data_out_wide <= '0;
        else if (enable_b)
          data_out_wide <= {memory[{address_b[13:5], 2'd3}], memory[{address_b[13:5], 2'd2}],
                            memory[{address_b[13:5], 2'd1}], memory[{address_b[13:5], 2'd0}]};
      end else if (RESETMODE == "SYNC" && RSTB) begin
        data_out_b <= '0;
        if (enable_b && WEB)
          write_word(DATA_WIDTH_B, address_b, data_in_b);
      end else if (enable_b) begin
        if (WEB) begin
          write_word(DATA_WIDTH_B, address_b, data_in_b);
          if (WRITEMODE_B == "WRITETHROUGH")
            data_out_b <= after_write(DATA_WIDTH_B, address_b, data_in_b, read_word(DATA_WIDTH_B, address_b));
          else if (WRITEMODE_B == "READBEFOREWRITE")
            data_out_b <= read_word(DATA_WIDTH_B, address_b);
        end else begin
          data_out_b <= read_word(DATA_WIDTH_B, address_b);
        end
      end
    end

endmodule
