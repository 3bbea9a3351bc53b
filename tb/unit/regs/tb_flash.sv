`timescale 1ns/1ps

module tb_flash;
  import dpp_pkg::*;

  // clocks
  logic clk = 1'b0;
  logic clk_sdram = 1'b0;
  always #6.25 clk = ~clk;
  always #5.03 clk_sdram = ~clk_sdram;

  logic rst = 1'b1;
  logic rst_sdram = 1'b1;

  // bus
  logic        bus_req = 1'b0;
  logic        bus_we = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic [7:0]  bus_err;

  // unit outputs
  logic        run;
  logic        mapping_mode;
  logic [7:0]  run_number;
  logic        external_advance_enable;
  logic        software_advance;
  logic        gate_enable;
  logic        gate_active_low;
  /* verilator lint_off UNUSEDSIGNAL */
  settings_write_t settings_write;
  logic [1:0]  counter_select;
  coinc_cfg_t  coinc_cfg;
  cell_t       cell_map [CHANNELS];
  roi_write_t  roi_write;
  logic [1:0]  adc_train;
  logic [1:0]  adc_auto_retrain;
  logic [1:0]  adc_sclk;
  logic [1:0]  adc_csn;
  logic [1:0]  adc_sdio_out;
  logic [1:0]  adc_sdio_oe;
  logic [4:0]  ring_size_log2;
  logic [31:0] resend_timeout_us;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] stream_port;
  logic        flash_sclk;
  logic        flash_csn;
  logic        flash_mosi;

  // unit inputs
  logic        running = 1'b0;
  logic [47:0] time_now = '0;
  logic [31:0] pixel_number = '0;
  logic [31:0] merged_advances = '0;
  logic [31:0] lost_latches = '0;
  logic [31:0] channel_counter [CHANNELS] = '{default: '0};
  logic [31:0] coinc_early = '0;
  logic [31:0] coinc_rejected = '0;
  logic [31:0] coinc_pileup = '0;
  logic [31:0] adc_status [2] = '{default: 32'h1};
  logic [1:0]  adc_sdio_in = 2'b11;
  logic [31:0] dropped_events = '0;
  logic [31:0] dropped_records = '0;
  logic        sdram_ready = 1'b0;
  logic [31:0] ring_fill = '0;
  logic [31:0] packets_sent = '0;
  logic [31:0] resends_seen = '0;
  logic [31:0] timeout_resends = '0;
  logic [31:0] rx_drops = '0;
  logic        link_up = 1'b0;
  logic        eth_in_reset = 1'b0;
  logic        register_command = 1'b0;
  logic        rx_delay_loadn;
  logic        rx_delay_move;
  logic        rx_delay_direction;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_in = 1'b1;

  // short flash time-out and fallback limit, so that the bench can wait for them
  localparam int FLASH_TIMEOUT_LOG2 = 14;
  localparam int CONFIRM_TIMEOUT_LOG2 = 12;
  localparam int LIMIT = 2 ** CONFIRM_TIMEOUT_LOG2;

  reg_file #(.FLASH_TIMEOUT_LOG2(FLASH_TIMEOUT_LOG2), .CONFIRM_TIMEOUT_LOG2(CONFIRM_TIMEOUT_LOG2)) dut (.*);

  spi_flash flash (.sclk(flash_sclk), .csn(flash_csn), .mosi(flash_mosi), .miso(flash_miso));

  // results
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string test_name;

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("pass %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  function automatic void error(input string text);
    errors++;
    if (errors <= 12)
      $display("  %s: %s", test_name, text);
  endfunction

  // bus master as in the register bench, with the cycles of each access checked
  int unsigned tick = 0;

  always @(posedge clk)
    tick <= tick + 1;

  function automatic int unsigned expected_latency(input bit we, input logic [15:0] address,
                                                   input logic [7:0] status);
    if (!we && status === BUS_OK && address >= REG_FLASH_BUFFER && address < REG_FLASH_BUFFER + 16'd256)
      return 4;
    return 3;
  endfunction

  task automatic access(input bit we, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [7:0] status);
    int          waited = 0;
    int unsigned request_tick;
    @(negedge clk);
    bus_req <= 1'b1;
    bus_we <= we;
    bus_addr <= address;
    bus_wdata <= data;
    request_tick = tick;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!bus_ack && waited < 2000);
    if (!bus_ack)
      error($sformatf("no bus_ack for address %h", address));
    read_data = bus_rdata;
    status = bus_err;
    if (bus_ack && tick - request_tick != expected_latency(we, address, status))
      error($sformatf("%s of %h acknowledged after %0d cycles, expected %0d", we ? "write" : "read", address,
                      tick - request_tick, expected_latency(we, address, status)));
    @(posedge clk);
    #1;
    if (bus_ack)
      error($sformatf("second bus_ack for address %h", address));
    bus_req <= 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [7:0] want);
    logic [31:0] value;
    logic [7:0]  status;
    access(1'b1, address, data, value, status);
    if (status !== want)
      error($sformatf("write %h to %h: status %0d, expected %0d", data, address, status, want));
    if (value !== 32'd0)
      error($sformatf("write to %h: bus_rdata %h, expected 0", address, value));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input logic [7:0] want_status);
    logic [31:0] value;
    logic [7:0]  status;
    access(1'b0, address, '0, value, status);
    if (status !== want_status)
      error($sformatf("read %h: status %0d, expected %0d", address, status, want_status));
    else if (want_status == BUS_OK && value !== want)
      error($sformatf("read %h: %h, expected %h", address, value, want));
  endtask

  // flash engine against the flash model
  task automatic flash_buffer_fill(input int seed);
    for (int k = 0; k < 64; k++)
      write_expect(REG_FLASH_BUFFER + 16'(4 * k), buffer_pattern(seed, k), BUS_OK);
  endtask

  function automatic logic [31:0] buffer_pattern(input int seed, input int k);
    return 32'(seed * 32'h0101_0101) ^ {8'(4 * k), 8'(4 * k + 1), 8'(4 * k + 2), 8'(4 * k + 3)} ^ 32'h5A00_C300;
  endfunction

  function automatic logic [7:0] buffer_byte(input int seed, input int n);
    logic [31:0] word;
    word = buffer_pattern(seed, n / 4);
    return word[31 - 8 * (n % 4) -: 8];
  endfunction

  // start an operation and wait for busy to clear, giving FLASH_STATUS and the time taken
  task automatic flash_operation(input logic [23:0] address, input logic [2:0] operation, input int length,
                                 output logic [31:0] flash_state, output realtime taken);
    logic [7:0] status;
    realtime    started;
    int         waited;
    write_expect(REG_FLASH_ADDRESS, {8'hFF, address}, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'hFFFF_0000 | (32'(length - 1) << 8) | 32'hF8 | 32'(operation), BUS_OK);
    started = $realtime;
    waited = 0;
    do begin
      access(1'b0, REG_FLASH_STATUS, '0, flash_state, status);
      waited++;
    end while (flash_state[0] && waited < 100_000);
    taken = $realtime - started;
    if (flash_state[0])
      error("flash operation never ends");
    if (flash_state[31:16] != 0 || flash_state[7:2] != 0)
      error($sformatf("FLASH_STATUS unused bits set: %h", flash_state));
    if (flash_csn !== 1'b1)
      error("flash chip select held after an operation");
  endtask

  task automatic test_flash_engine();
    logic [31:0] value;
    logic [31:0] flash_state;
    logic [7:0]  status;
    realtime     taken;
    begin_test("flash_engine");
    read_expect(REG_FLASH_ADDRESS, 32'h0, BUS_OK);
    read_expect(REG_FLASH_STATUS, 32'h0, BUS_OK);
    write_expect(REG_FLASH_STATUS, 32'h0, BUS_BAD_ADDRESS);

    // buffer written and read back through the bus
    flash_buffer_fill(1);
    read_expect(REG_FLASH_COMMAND, 32'h0, BUS_OK);
    for (int k = 0; k < 64; k++)
      read_expect(REG_FLASH_BUFFER + 16'(4 * k), buffer_pattern(1, k), BUS_OK);

    // bytes around the sector that the erase must not touch
    for (int at = 32'h011FF0; at < 32'h013010; at++)
      flash.memory[at] = 8'h00;

    // erase 4 KB, with refused accesses while it runs
    write_expect(REG_FLASH_ADDRESS, 32'h0001_2345, BUS_OK);
    read_expect(REG_FLASH_ADDRESS, 32'h0001_2345, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h0000_0002, BUS_OK);
    read_expect(REG_FLASH_STATUS, 32'h1, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h0000_0004, BUS_BUSY);
    write_expect(REG_FLASH_ADDRESS, 32'h0, BUS_BUSY);
    write_expect(REG_FLASH_CONTROL, 32'h1, BUS_BUSY);
    write_expect(REG_FLASH_DATA, 32'h9F, BUS_BUSY);
    write_expect(REG_FLASH_BUFFER + 16'd8, 32'h0, BUS_BUSY);
    read_expect(REG_FLASH_BUFFER + 16'd8, 32'h0, BUS_BUSY);
    read_expect(REG_FLASH_ADDRESS, 32'h0001_2345, BUS_OK);
    do
      access(1'b0, REG_FLASH_STATUS, '0, flash_state, status);
    while (flash_state[0]);
    if (flash_state[1] || flash.erases_4k != 1)
      error($sformatf("4 KB erase: status %h, %0d erases seen", flash_state, flash.erases_4k));
    if (flash.memory.exists(32'h012000) || flash.memory.exists(32'h012FFF) || flash.memory[32'h011FFF] !== 8'h00 ||
        flash.memory[32'h013000] !== 8'h00)
      error("4 KB erase did not clear exactly 0x012000 to 0x012FFF");
    read_expect(REG_FLASH_BUFFER + 16'd8, buffer_pattern(1, 2), BUS_OK);

    // page program of the buffer
    flash_operation(24'h012100, 3'd1, 1, flash_state, taken);
    if (flash_state[1] || flash.programs != 1)
      error($sformatf("page program: status %h, %0d programs seen", flash_state, flash.programs));
    for (int n = 0; n < 256; n++)
      if (flash.memory[32'h012100 + n] !== buffer_byte(1, n)) begin
        error($sformatf("flash byte %0d is %h, expected %h", n, flash.memory[32'h012100 + n], buffer_byte(1, n)));
        break;
      end
    if (flash.memory.exists(32'h0120FF) || flash.memory.exists(32'h012200))
      error("page program wrote outside its page");
    if (taken < flash.PROGRAM_TIME + 200_000.0)
      error($sformatf("page program took %0.0f ns, less than its bytes and the program time", taken));
    $display("page program of 256 bytes took %0.1f us with a %0.1f us program time", taken / 1000.0,
             flash.PROGRAM_TIME / 1000.0);

    // read back into the buffer
    flash_buffer_fill(2);
    flash_operation(24'h012100, 3'd5, 256, flash_state, taken);
    if (flash_state[1])
      error("read reports an error");
    for (int k = 0; k < 64; k++)
      read_expect(REG_FLASH_BUFFER + 16'(4 * k), buffer_pattern(1, k), BUS_OK);

    // a short read changes only its bytes
    flash_buffer_fill(3);
    flash_operation(24'h012103, 3'd5, 5, flash_state, taken);
    read_expect(REG_FLASH_BUFFER, {buffer_byte(1, 3), buffer_byte(1, 4), buffer_byte(1, 5), buffer_byte(1, 6)},
                BUS_OK);
    read_expect(REG_FLASH_BUFFER + 16'd4, {buffer_byte(1, 7), buffer_byte(3, 5), buffer_byte(3, 6),
                                           buffer_byte(3, 7)}, BUS_OK);
    for (int k = 2; k < 64; k++)
      read_expect(REG_FLASH_BUFFER + 16'(4 * k), buffer_pattern(3, k), BUS_OK);

    // status register
    flash.protect_bits = 8'h1C;
    flash_operation(24'h0, 3'd4, 1, flash_state, taken);
    if (flash_state !== 32'h0000_1C00)
      error($sformatf("read status gave FLASH_STATUS %h, expected 00001c00", flash_state));
    flash.protect_bits = 8'h00;

    // erase 64 KB
    flash.memory[32'h02ABCD] = 8'h12;
    flash.memory[32'h030000] = 8'h34;
    flash_operation(24'h02ABCD, 3'd3, 1, flash_state, taken);
    if (flash_state[1] || flash.erases_64k != 1 || flash.memory.exists(32'h02ABCD) || flash.memory[32'h030000] !== 8'h34)
      error($sformatf("64 KB erase: status %h, %0d erases seen", flash_state, flash.erases_64k));

    // write enable latch never set: error, nothing programmed
    flash.write_protected = 1'b1;
    flash_operation(24'h013000, 3'd1, 1, flash_state, taken);
    if (flash_state[1:0] !== 2'b10 || flash.programs != 1)
      error($sformatf("program without the write enable latch: status %h, %0d programs", flash_state,
                      flash.programs));
    flash.write_protected = 1'b0;

    // a flash that stays busy: error after the timeout
    flash.stuck_busy = 1'b1;
    flash_operation(24'h040000, 3'd2, 1, flash_state, taken);
    if (flash_state[1:0] !== 2'b10)
      error($sformatf("stuck busy flash: status %h", flash_state));
    if (taken < real'(2 ** FLASH_TIMEOUT_LOG2) * 12.5 || taken > real'(2 ** FLASH_TIMEOUT_LOG2) * 12.5 + 20_000.0)
      error($sformatf("time-out after %0.1f us, expected %0.1f us", taken / 1000.0,
                      real'(2 ** FLASH_TIMEOUT_LOG2) * 12.5 / 1000.0));
    flash.stuck_busy = 1'b0;
    flash.write_in_progress = 1'b0;
    flash.write_enabled = 1'b0;

    // reserved and empty operations, and a command with the chip select held; the status
    // byte is still the busy one of the time-out
    write_expect(REG_FLASH_COMMAND, 32'h6, BUS_OK);
    read_expect(REG_FLASH_STATUS, 32'h0302, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h0, BUS_OK);
    read_expect(REG_FLASH_STATUS, 32'h0302, BUS_OK);
    write_expect(REG_FLASH_CONTROL, 32'h1, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h4, BUS_BUSY);
    write_expect(REG_FLASH_CONTROL, 32'h0, BUS_OK);
    flash_operation(24'h0, 3'd4, 1, flash_state, taken);
    if (flash_state !== 32'h0)
      error($sformatf("read status after the reserved operation: %h", flash_state));

    if (flash.violations != 0)
      error($sformatf("%0d protocol violations at the flash, last: %s", flash.violations, flash.last_violation));
    if (flash.ignored != 0)
      error($sformatf("flash ignored %0d instructions", flash.ignored));
    if (flash.period_min < 99.0)
      error($sformatf("flash clock period %0.1f ns, expected 100", flash.period_min));
    if (flash.deselect_min < 99.0)
      error($sformatf("chip select high for %0.1f ns between instructions", flash.deselect_min));
    end_test();
  endtask

  // proc reset in the middle of a page program: chip select released, engine idle
  task automatic test_flash_reset();
    logic [31:0] flash_state;
    realtime     taken;
    int          violations_before;
    begin_test("flash_proc_reset");
    violations_before = flash.violations;
    flash_buffer_fill(4);
    write_expect(REG_FLASH_ADDRESS, 32'h0005_0000, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h1, BUS_OK);
    #60us;
    @(negedge clk);
    rst <= 1'b1;
    @(posedge clk);
    #1;
    if (flash_csn !== 1'b1)
      error("flash chip select held in the proc reset");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;

    // the confirmation read runs first, and the buffer bytes that it reads are kept
    read_expect(REG_FLASH_STATUS, 32'h1, BUS_OK);
    wait_checked();
    read_expect(REG_FLASH_STATUS, 32'h0, BUS_OK);
    for (int k = 0; k < 4; k++)
      read_expect(REG_FLASH_BUFFER + 16'(4 * k), buffer_pattern(4, k), BUS_OK);
    flash_operation(24'h0, 3'd4, 1, flash_state, taken);
    if (flash_state[1:0] !== 2'b00)
      error($sformatf("read status after the proc reset: %h", flash_state));
    if (flash.violations > violations_before + 1)
      error($sformatf("%0d flash violations after the cut page program", flash.violations - violations_before));
    end_test();
  endtask

  // confirmation record, fallback and golden guard
  localparam logic [63:0] RECORD = {CONFIRM_MAGIC, DEVICE_VERSION};

  int unsigned released_tick;
  int unsigned erase_tick;

  always @(posedge clk)
    if (dut.fallback_start && dut.fallback_erase)
      erase_tick = tick;

  task automatic proc_reset();
    @(negedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    released_tick = tick;
    erase_tick = 0;
  endtask

  // the check is watched inside, because a bus access would count as a command
  task automatic wait_checked();
    for (int waited = 0; waited < 4000 && !dut.upgrade_status[0]; waited++)
      @(posedge clk);
    if (!dut.upgrade_status[0])
      error("confirmation check never ends");
  endtask

  task automatic write_record(input int wrong);
    for (int i = 0; i < 8; i++)
      flash.memory[32'h3F_0000 + i] = RECORD[63 - 8 * i -: 8] ^ (i == wrong ? 8'h01 : 8'h00);
  endtask

  task automatic clear_record();
    for (int i = 0; i < 8; i++)
      flash.memory.delete(32'h3F_0000 + i);
  endtask

  // a byte under the held chip select, waited for when it is sent
  task automatic byte_expect(input logic [7:0] value, input logic [7:0] want);
    logic [31:0] data;
    logic [7:0]  status;
    write_expect(REG_FLASH_DATA, {24'hFFFF_FF, value}, want);
    if (want == BUS_OK)
      do
        access(1'b0, REG_FLASH_DATA, '0, data, status);
      while (data[31]);
  endtask

  // the check right after the first reset, while the bus already asks for the flash
  task automatic test_confirmation_busy();
    begin_test("confirmation_check_busy");
    if (dut.upgrade_status[0])
      error("confirmation check over before the first access");
    read_expect(REG_FLASH_STATUS, 32'h1, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h4, BUS_BUSY);
    write_expect(REG_FLASH_ADDRESS, 32'h0, BUS_BUSY);
    write_expect(REG_FLASH_CONTROL, 32'h1, BUS_BUSY);
    write_expect(REG_FLASH_DATA, 32'h9F, BUS_BUSY);
    write_expect(REG_FLASH_BUFFER, 32'h0, BUS_BUSY);
    read_expect(REG_FLASH_BUFFER, 32'h0, BUS_BUSY);
    read_expect(REG_UPGRADE_STATUS, 32'h04, BUS_OK);
    wait_checked();
    read_expect(REG_UPGRADE_STATUS, 32'h05, BUS_OK);
    read_expect(REG_FLASH_STATUS, 32'h0, BUS_OK);
    read_expect(REG_FLASH_DATA, 32'h0, BUS_OK);
    read_expect(REG_FLASH_REFUSALS, 32'h0, BUS_OK);
    write_expect(REG_UPGRADE_STATUS, 32'h0, BUS_BAD_ADDRESS);
    write_expect(REG_FLASH_REFUSALS, 32'h0, BUS_BAD_ADDRESS);
    if (flash.instruction_log.size() != 1 || flash.instruction_log[0] != 8'h03 || flash.address != 24'h3F_0000)
      error($sformatf("%0d instructions before the first operation, the first %02x at %06x",
                      flash.instruction_log.size(), flash.instruction_log.size() ? flash.instruction_log[0] : 8'h0,
                      flash.address));
    end_test();
  endtask

  task automatic test_golden_guard();
    logic [31:0] flash_state;
    logic [31:0] command_before;
    logic [7:0]  status;
    realtime     taken;
    int          refusals = 0;
    int          mark;
    int          programs;
    int          erases;
    logic [23:0] golden [8] = '{24'h40_0000, 24'h5A_5A5A, 24'h7F_0000, 24'h7F_FFFF, 24'h80_0000, 24'hBF_FFFF,
                                24'hC0_0000, 24'hFF_FFFF};
    logic [7:0]  allowed [11] = '{8'h03, 8'h0B, 8'h05, 8'h35, 8'h9F, 8'h90, 8'hAB, 8'h4B, 8'h5A, 8'h06, 8'h04};
    logic [7:0]  refused [15] = '{8'h02, 8'h20, 8'hD8, 8'hC7, 8'h60, 8'h01, 8'h31, 8'h42, 8'h44, 8'h52, 8'h66,
                                  8'h99, 8'hB9, 8'h00, 8'hFF};
    begin_test("golden_guard");
    for (int i = 0; i < 256; i++)
      flash.memory[32'h40_0000 + i] = 8'(i);

    // the last sector below the golden slot is allowed
    flash_operation(24'h3F_F000, 3'd2, 1, flash_state, taken);
    if (flash_state[1:0] != 2'b00)
      error($sformatf("erase at 0x3FF000: status %h", flash_state));
    mark = flash.instruction_log.size();
    programs = flash.programs;
    erases = flash.erases_4k + flash.erases_64k;

    // program and erase from 0x400000 up, with the fields around the operation set
    foreach (golden[i]) begin
      write_expect(REG_FLASH_ADDRESS, {8'h00, golden[i]}, BUS_OK);
      access(1'b0, REG_FLASH_COMMAND, '0, command_before, status);
      for (int op = 1; op <= 3; op++) begin
        write_expect(REG_FLASH_COMMAND, 32'hFFFF_FFF8 | 32'(op), BUS_REFUSED);
        refusals++;
      end
      read_expect(REG_FLASH_COMMAND, command_before, BUS_OK);
      read_expect(REG_FLASH_STATUS, 32'h0, BUS_OK);
    end

    // reads, a status read and no operation are allowed there
    flash_operation(24'h40_0010, 3'd5, 4, flash_state, taken);
    read_expect(REG_FLASH_BUFFER, 32'h1011_1213, BUS_OK);
    flash_operation(24'h7F_FF00, 3'd4, 1, flash_state, taken);
    if (flash_state[1:0] != 2'b00)
      error($sformatf("read status at a golden address: %h", flash_state));
    write_expect(REG_FLASH_COMMAND, 32'h0, BUS_OK);

    // instructions on the byte path, with a further byte under each chip select
    foreach (allowed[i]) begin
      write_expect(REG_FLASH_CONTROL, 32'h1, BUS_OK);
      byte_expect(allowed[i], BUS_OK);
      byte_expect(8'h02, BUS_OK);
      write_expect(REG_FLASH_CONTROL, 32'h0, BUS_OK);
    end
    foreach (refused[i]) begin
      write_expect(REG_FLASH_CONTROL, 32'h1, BUS_OK);
      byte_expect(refused[i], BUS_REFUSED);
      byte_expect(8'h03, BUS_REFUSED);
      byte_expect(8'h9F, BUS_REFUSED);
      write_expect(REG_FLASH_CONTROL, 32'h1, BUS_OK);
      byte_expect(8'h00, BUS_REFUSED);
      write_expect(REG_FLASH_CONTROL, 32'h0, BUS_OK);
      refusals += 4;
    end

    // without the chip select no byte reaches the flash, so none is refused
    byte_expect(8'h02, BUS_OK);

    // a held chip select makes an operation busy first, which is not counted
    write_expect(REG_FLASH_ADDRESS, 32'h40_0000, BUS_OK);
    write_expect(REG_FLASH_CONTROL, 32'h1, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h1, BUS_BUSY);
    write_expect(REG_FLASH_CONTROL, 32'h0, BUS_OK);

    read_expect(REG_FLASH_REFUSALS, 32'(refusals), BUS_OK);
    for (int i = mark; i < flash.instruction_log.size(); i++)
      if (flash.instruction_log[i] inside {refused})
        error($sformatf("instruction %02x reached the flash", flash.instruction_log[i]));
    if (flash.instruction_log.size() != mark + 2 + 11)
      error($sformatf("%0d chip selects on the flash, expected 13", flash.instruction_log.size() - mark));
    if (flash.programs != programs || flash.erases_4k + flash.erases_64k != erases)
      error("a program or erase reached the flash");
    for (int i = 0; i < 256; i++)
      if (flash.memory[32'h40_0000 + i] !== 8'(i))
        error($sformatf("golden byte %0d changed", i));
    if (flash.violations != 0)
      error($sformatf("%0d protocol violations, last: %s", flash.violations, flash.last_violation));
    end_test();
  endtask

  // an unconfirmed image with an idle bus erases the block at 0 at the limit
  task automatic test_fallback_erase();
    logic [31:0] flash_state;
    logic [7:0]  status;
    int          erases;
    begin_test("fallback_erase");
    clear_record();
    flash.memory[32'h00_0100] = 8'hBD;
    flash.memory[32'h01_0000] = 8'h5A;
    erases = flash.erases_64k;
    proc_reset();
    repeat (LIMIT + 300) @(posedge clk);
    if (erase_tick - released_tick < LIMIT || erase_tick - released_tick > LIMIT + 3)
      error($sformatf("erase started %0d cycles after the reset, limit %0d", erase_tick - released_tick, LIMIT));
    if (dut.upgrade_status !== 6'h19)
      error($sformatf("UPGRADE_STATUS %h during the erase, before any command", dut.upgrade_status));
    read_expect(REG_UPGRADE_STATUS, 32'h1D, BUS_OK);
    write_expect(REG_FLASH_COMMAND, 32'h4, BUS_BUSY);
    access(1'b0, REG_FLASH_STATUS, '0, flash_state, status);
    if (flash_state[1:0] !== 2'b01)
      error($sformatf("FLASH_STATUS %h during the erase, expected busy without error", flash_state));
    for (int waited = 0; waited < 200 && !dut.upgrade_status[5]; waited++)
      #1us;
    read_expect(REG_UPGRADE_STATUS, 32'h3D, BUS_OK);
    read_expect(REG_FLASH_STATUS, 32'h0, BUS_OK);
    if (flash.erases_64k != erases + 1 || flash.memory.exists(32'h00_0100) || flash.memory[32'h01_0000] !== 8'h5A)
      error("fallback erase did not clear exactly 0x000000 to 0x00FFFF");
    end_test();
  endtask

  // a command before the limit, a confirmed image and a failed erase
  task automatic test_fallback_kept();
    logic [31:0] value;
    logic [7:0]  status;
    int          erases;
    begin_test("fallback_disarmed_or_confirmed");
    erases = flash.erases_64k;
    proc_reset();
    repeat (LIMIT - 100) @(posedge clk);
    if (dut.upgrade_status !== 6'h09)
      error($sformatf("UPGRADE_STATUS %h before the limit, expected armed", dut.upgrade_status));
    read_expect(REG_ID, DEVICE_ID, BUS_OK);
    repeat (300) @(posedge clk);
    read_expect(REG_UPGRADE_STATUS, 32'h05, BUS_OK);

    // every byte of the record counts
    for (int wrong = 0; wrong < 8; wrong++) begin
      write_record(wrong);
      proc_reset();
      wait_checked();
      if (dut.upgrade_status[1])
        error($sformatf("record with byte %0d wrong taken as confirmed", wrong));
    end
    write_record(-1);
    proc_reset();
    repeat (LIMIT + 300) @(posedge clk);
    if (dut.upgrade_status !== 6'h03)
      error($sformatf("confirmed image: UPGRADE_STATUS %h after the limit", dut.upgrade_status));
    read_expect(REG_UPGRADE_STATUS, 32'h07, BUS_OK);
    if (flash.erases_64k != erases)
      error($sformatf("%0d erases with a command in time or a confirmed image", flash.erases_64k - erases));

    // a flash that refuses the write enable ends the erase without setting the host's error
    clear_record();
    flash.write_protected = 1'b1;
    proc_reset();
    repeat (LIMIT + 600) @(posedge clk);
    if (dut.upgrade_status !== 6'h19)
      error($sformatf("refused erase: UPGRADE_STATUS %h", dut.upgrade_status));
    access(1'b0, REG_FLASH_STATUS, '0, value, status);
    if (value[1:0] !== 2'b00)
      error($sformatf("refused erase: FLASH_STATUS %h", value));
    flash.write_protected = 1'b0;
    end_test();
  endtask

  // the buffer takes whole words only
  task automatic test_buffer_unaligned();
    begin_test("flash_buffer_unaligned");
    write_expect(REG_FLASH_BUFFER, 32'h1234_5678, BUS_OK);
    write_expect(REG_FLASH_BUFFER + 16'd4, 32'h9ABC_DEF0, BUS_OK);
    read_expect(16'h0A01, 32'h0, BUS_BAD_ADDRESS);
    write_expect(16'h0A03, 32'hCAFE_F00D, BUS_BAD_ADDRESS);
    write_expect(16'h0A06, 32'hCAFE_F00D, BUS_BAD_ADDRESS);
    read_expect(16'h0AFF, 32'h0, BUS_BAD_ADDRESS);
    read_expect(REG_FLASH_BUFFER, 32'h1234_5678, BUS_OK);
    read_expect(REG_FLASH_BUFFER + 16'd4, 32'h9ABC_DEF0, BUS_OK);
    write_expect(REG_FLASH_BUFFER + 16'd4, 32'hCAFE_F00D, BUS_OK);
    read_expect(REG_FLASH_BUFFER + 16'd4, 32'hCAFE_F00D, BUS_OK);
    end_test();
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #1;
    rst <= 1'b0;
    rst_sdram <= 1'b0;
    repeat (200) @(posedge clk);
    test_confirmation_busy();
    test_flash_engine();
    test_buffer_unaligned();
    test_golden_guard();
    test_flash_reset();
    test_fallback_erase();
    test_fallback_kept();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
