// fallback limit of the bench build, 2^14 proc cycles
localparam real CONFIRM_LIMIT_NS = 16384.0 * 12.5;

// every chip select on the flash pins with its instruction
typedef struct {
  realtime     at;
  logic [7:0]  instruction;
  int          bytes;
  logic [23:0] address;
} flash_select_t;

flash_select_t flash_log [$];
realtime       registers_released = -1.0;

always @(posedge flash_csn)
  if (flash.bytes > 0)
    flash_log.push_back('{$realtime, flash.instruction, flash.bytes, flash.address});

always @(negedge dut.rst_registers)
  registers_released = $realtime;

function automatic logic [7:0] slot_byte(input int slot, input int index);
  return 8'(index * 37 + slot * 101 + 1);
endfunction

// both slots with a bitstream 256 bytes in, the jump command to the golden slot, and the
// confirmation record of 2.0 when asked for
logic [7:0] golden_copy [int unsigned];

task automatic flash_board(input bit confirmed);
  logic [63:0] record = {CONFIRM_MAGIC, DEVICE_VERSION};
  logic [63:0] jump = 64'h7E00_0000_0340_0000;
  for (int slot = 0; slot < 2; slot++) begin
    int unsigned start = slot == 0 ? 32'h00_0100 : 32'h40_0100;
    flash.memory[start] = 8'hFF;
    flash.memory[start + 1] = 8'hFF;
    flash.memory[start + 2] = 8'hBD;
    flash.memory[start + 3] = 8'hB3;
    for (int i = 4; i < 512; i++)
      flash.memory[start + i] = slot_byte(slot, i);
  end
  for (int i = 0; i < 8; i++)
    flash.memory[32'h7F_FF00 + i] = jump[63 - 8 * i -: 8];
  if (confirmed)
    for (int i = 0; i < 8; i++)
      flash.memory[32'h3F_0000 + i] = record[63 - 8 * i -: 8];
  golden_copy.delete();
  foreach (flash.memory[address])
    if (address >= 32'h40_0000)
      golden_copy[address] = flash.memory[address];
endtask

function automatic int golden_differences();
  int differ = 0;
  foreach (golden_copy[address])
    differ += flash.byte_at(address) != golden_copy[address];
  foreach (flash.memory[address])
    differ += address >= 32'h40_0000 && !golden_copy.exists(address);
  return differ;
endfunction

function automatic int upgrade_differences();
  int differ = 0;
  for (int i = 4; i < 512; i++)
    differ += flash.byte_at(32'h100 + i) != slot_byte(0, i);
  return differ;
endfunction

function automatic string flash_log_text(input realtime from);
  string text = "";
  foreach (flash_log[i])
    if (flash_log[i].at >= from)
      text = {text, $sformatf(" %02xh", flash_log[i].instruction)};
  return text;
endfunction

function automatic int flash_log_count(input realtime from, input logic [7:0] instruction);
  int count = 0;
  foreach (flash_log[i])
    count += flash_log[i].at >= from && flash_log[i].instruction == instruction;
  return count;
endfunction

task automatic check_flash_faults();
  check(flash.while_busy == 0 && flash.ragged == 0 && flash.unknown == 0 && flash.refused == 0,
        $sformatf("flash saw %0d instructions while busy, %0d cut short, %0d unknown, %0d refused",
                  flash.while_busy, flash.ragged, flash.unknown, flash.refused));
endtask

// the first chip select after the reset is the 8-byte confirmation read
task automatic check_confirmation_read();
  bit found = 1'b0;
  foreach (flash_log[i])
    if (!found && flash_log[i].at >= registers_released) begin
      found = 1'b1;
      check(flash_log[i].instruction == 8'h03 && flash_log[i].bytes == 12 && flash_log[i].address == 24'h3F_0000 &&
            flash_log[i].at - registers_released < 20000.0,
            $sformatf("confirmation read %02xh of %0d bytes at 0x%06x, %0.1f us after the proc reset",
                      flash_log[i].instruction, flash_log[i].bytes, flash_log[i].address,
                      (flash_log[i].at - registers_released) / 1000.0));
    end
  if (!found)
    tb_fail("no confirmation read after the proc reset");
endtask

// Power-up with the receive path held, so that no command reaches the register bus.
// An unconfirmed image erases the block at 0 at the limit, a confirmed one leaves the flash.
task automatic case_fallback();
  int    confirmed = 0;
  real   block_us = 400.0;
  int    value;
  int    status;
  int    erases_before;
  op_t   ops [$];
  void'($value$plusargs("confirmed=%d", confirmed));
  flash.block_time = block_us * 1000.0;
  flash_board(confirmed != 0);
  check(flash.boot_read() == 0, $sformatf("boot read before power-up gives the upgrade slot (%0d)", flash.boot_read()));
  erases_before = flash.erases;

  rx_hold = 1'b1;
  board_rst_n = 1'b0;
  registers_released = -1.0;
  #2000;
  board_rst_n = 1'b1;
  wait (registers_released > 0.0);
  #(CONFIRM_LIMIT_NS + 20000.0);
  $display("info  flash after the limit:%s", flash_log_text(registers_released));
  check_confirmation_read();

  if (confirmed == 0) begin
    realtime enabled = -1.0;
    realtime erased = -1.0;
    logic [23:0] erase_address = '1;
    foreach (flash_log[i])
      if (flash_log[i].at >= registers_released) begin
        if (flash_log[i].instruction == 8'h06 && enabled < 0.0)
          enabled = flash_log[i].at;
        if (flash_log[i].instruction == 8'hD8 && erased < 0.0) begin
          erased = flash_log[i].at;
          erase_address = flash_log[i].address;
        end
      end
    check(enabled - registers_released >= CONFIRM_LIMIT_NS && erased >= enabled &&
          erased - registers_released < CONFIRM_LIMIT_NS + 10000.0,
          $sformatf("06h at %0.2f us and D8h at %0.2f us after the proc reset, limit %0.2f us",
                    (enabled - registers_released) / 1000.0, (erased - registers_released) / 1000.0,
                    CONFIRM_LIMIT_NS / 1000.0));
    check(erase_address == 24'h0 && flash_log_count(registers_released, 8'hD8) == 1 &&
          flash.erases == erases_before + 1,
          $sformatf("one block erase at 0x%06x", erase_address));

    // the host reaches the board while the flash still erases
    rx_hold = 1'b0;
    ops.push_back('{1'b0, REG_UPGRADE_STATUS, 0});
    ops.push_back('{1'b0, REG_FLASH_STATUS, 0});
    ops.push_back('{1'b1, REG_FLASH_COMMAND, 32'h4});
    ops.push_back('{1'b1, REG_FLASH_ADDRESS, 32'h1000});
    exchange(ops);
    check(op_status.size() == 4 && op_status[0] == 0 && op_data[0] == 32'h1D && op_data[1][0] &&
          op_status[2] == int'(BUS_BUSY) && op_status[3] == int'(BUS_BUSY),
          $sformatf("during the erase UPGRADE_STATUS 0x%02x, FLASH_STATUS 0x%03x, host writes refused busy",
                    op_data.size() ? op_data[0] : -1, op_data.size() > 1 ? op_data[1] : -1));
    for (int waited = 0; waited < 100; waited++) begin
      read_register(REG_UPGRADE_STATUS, value, status);
      if (status != 0 || value[5])
        break;
      #10000;
    end
    check(status == 0 && value == 32'h3D, $sformatf("UPGRADE_STATUS 0x%02x after the erase", value));
    read_register(REG_FLASH_STATUS, value, status);
    check(status == 0 && value[1:0] == 2'b00, $sformatf("FLASH_STATUS 0x%03x, no host error", value));
    begin
      int left = 0;
      for (int i = 0; i < 512; i++)
        left += flash.byte_at(32'h100 + i) != 8'hFF;
      check(left == 0 && golden_differences() == 0,
            $sformatf("upgrade bitstream erased (%0d bytes left), %0d golden bytes changed", left,
                      golden_differences()));
    end
    check(flash.boot_read() == 32'h40_0000,
          $sformatf("boot read after the erase gives the golden slot (0x%06x)", flash.boot_read()));
  end else begin
    check(flash_log_count(registers_released, 8'h03) == 1 && flash_log.size() > 0 &&
          flash_log[$].instruction == 8'h03 && flash.erases == erases_before,
          $sformatf("confirmation read alone on the flash pins after the limit:%s",
                    flash_log_text(registers_released)));
    rx_hold = 1'b0;
    read_register(REG_UPGRADE_STATUS, value, status);
    check(status == 0 && value == 32'h07, $sformatf("UPGRADE_STATUS 0x%02x", value));
    check(upgrade_differences() == 0 && golden_differences() == 0, "flash untouched");
    check(flash.boot_read() == 0, $sformatf("boot read gives the upgrade slot (0x%06x)", flash.boot_read()));
  end
  check_flash_faults();
endtask

// Writes that reach the golden slot or the jump sector are refused with status 4 and
// counted, and the upgrade slot is still written, here with the confirmation record.
task automatic case_golden_refused();
  int          value;
  int          status;
  int          refusals = 0;
  int          programs;
  int          erases;
  int          words [4];
  real         took;
  realtime     guarded;
  logic [63:0] record = {CONFIRM_MAGIC, DEVICE_VERSION};
  logic [7:0]  program_bytes [5] = '{8'h02, 8'h40, 8'h00, 8'h00, 8'h5A};
  int          operations [6][2] = '{'{32'h40_0000, 1}, '{32'h40_0000, 3}, '{32'h7F_0000, 2},
                                     '{32'h7F_FF00, 1}, '{32'hC0_0100, 1}, '{32'h80_0000, 3}};
  flash.page_time = 50000.0;
  flash.sector_time = 100000.0;
  flash_board(1'b0);
  bring_up();

  // the commands of the bring-up came in time, so the unconfirmed image is not erased
  if (registers_released + CONFIRM_LIMIT_NS + 20000.0 > $realtime)
    #(registers_released + CONFIRM_LIMIT_NS + 20000.0 - $realtime);
  check_confirmation_read();
  read_register(REG_UPGRADE_STATUS, value, status);
  check(status == 0 && value == 32'h05 && flash.erases == 0,
        $sformatf("UPGRADE_STATUS 0x%02x after the limit, %0d erases", value, flash.erases));

  // a reserved operation leaves error set, which the refusals must keep
  write_register(REG_FLASH_COMMAND, 32'h6);
  guarded = $realtime;
  programs = flash.page_programs;
  erases = flash.erases;
  foreach (operations[i]) begin
    write_register(REG_FLASH_ADDRESS, operations[i][0]);
    write_register(REG_FLASH_COMMAND, operations[i][1], int'(BUS_REFUSED));
    refusals++;
    read_register(REG_FLASH_STATUS, value, status);
    check(status == 0 && value[1:0] == 2'b10,
          $sformatf("operation %0d at 0x%06x refused, FLASH_STATUS 0x%03x", operations[i][1], operations[i][0], value));
  end

  // direct bytes: write enable is allowed, the instructions that change the flash are not
  write_register(REG_FLASH_CONTROL, 1);
  write_register(REG_FLASH_DATA, 32'h06);
  write_register(REG_FLASH_CONTROL, 0);
  write_register(REG_FLASH_CONTROL, 1);
  foreach (program_bytes[i]) begin
    write_register(REG_FLASH_DATA, program_bytes[i], int'(BUS_REFUSED));
    refusals++;
  end
  write_register(REG_FLASH_CONTROL, 0);
  for (int i = 0; i < 2; i++) begin
    write_register(REG_FLASH_CONTROL, 1);
    write_register(REG_FLASH_DATA, 32'h06);
    write_register(REG_FLASH_CONTROL, 0);
    write_register(REG_FLASH_CONTROL, 1);
    write_register(REG_FLASH_DATA, i == 0 ? 32'hC7 : 32'h01, int'(BUS_REFUSED));
    write_register(REG_FLASH_DATA, 32'h00, int'(BUS_REFUSED));
    refusals += 2;
    write_register(REG_FLASH_CONTROL, 0);
  end
  write_register(REG_FLASH_CONTROL, 1);
  write_register(REG_FLASH_DATA, 32'h04);
  write_register(REG_FLASH_CONTROL, 0);

  // identification, whose later bytes are allowed
  write_register(REG_FLASH_CONTROL, 1);
  for (int k = 0; k < 4; k++) begin
    write_register(REG_FLASH_DATA, k == 0 ? 32'h9F : 32'h00);
    wait_not_busy(REG_FLASH_DATA, 20, value, took);
    if (k > 0)
      words[k - 1] = value[7:0];
  end
  write_register(REG_FLASH_CONTROL, 0);
  check({words[0][7:0], words[1][7:0], words[2][7:0]} == flash.IDENTITY,
        $sformatf("identification %02x %02x %02x under the guard", words[0][7:0], words[1][7:0], words[2][7:0]));

  // an operation that was let through ends before the pins are judged
  flash_wait(value, took);
  read_register(REG_FLASH_REFUSALS, value, status);
  check(status == 0 && value == refusals, $sformatf("FLASH_REFUSALS %0d, %0d refused", value, refusals));
  $display("info  flash after the refusals:%s", flash_log_text(guarded));
  check(flash_log_count(guarded, 8'h02) == 0 && flash_log_count(guarded, 8'h20) == 0 &&
        flash_log_count(guarded, 8'hD8) == 0 && flash_log_count(guarded, 8'hC7) == 0 &&
        flash_log_count(guarded, 8'h01) == 0 && flash.page_programs == programs && flash.erases == erases,
        "no program, erase or status write reached the flash");
  check(golden_differences() == 0, $sformatf("%0d golden or jump bytes changed", golden_differences()));

  // confirmation record and the last page of the upgrade slot
  flash_command(32'h3F_0000, 2, 1, value, took);
  check(took >= 0.0 && value[1:0] == 2'b00, $sformatf("confirmation sector erased, FLASH_STATUS 0x%03x", value));
  flash_buffer_fill(-1);
  write_register(REG_FLASH_BUFFER, record[63:32]);
  write_register(REG_FLASH_BUFFER + 4, record[31:0]);
  flash_command(32'h3F_0000, 1, 1, value, took);
  begin
    int differ = 0;
    for (int i = 0; i < 8; i++)
      differ += flash.byte_at(32'h3F_0000 + i) != record[63 - 8 * i -: 8];
    check(value[1:0] == 2'b00 && differ == 0 && flash.byte_at(32'h3F_0008) == 8'hFF,
          $sformatf("confirmation record programmed, %0d bytes differ", differ));
  end
  write_register(REG_FLASH_BUFFER, 32'h1234_5678);
  flash_command(32'h3F_FF00, 1, 1, value, took);
  check(value[1:0] == 2'b00 && flash.byte_at(32'h3F_FF00) == 8'h12 && flash.byte_at(32'h3F_FF03) == 8'h78,
        $sformatf("last page of the upgrade slot programmed, FLASH_STATUS 0x%03x", value));
  check(golden_differences() == 0 && upgrade_differences() == 0, "golden and upgrade bitstreams unchanged");

  // the next proc reset finds the record, and the count starts again
  force dut.clocks.proc_reset.rst_in = 1'b1;
  #3000;
  release dut.clocks.proc_reset.rst_in;
  #40000;
  check_confirmation_read();
  read_register(REG_UPGRADE_STATUS, value, status);
  check(status == 0 && value == 32'h07, $sformatf("UPGRADE_STATUS 0x%02x after a proc reset", value));
  read_register(REG_FLASH_REFUSALS, value, status);
  check(status == 0 && value == 0, $sformatf("FLASH_REFUSALS %0d after the proc reset", value));
  check(flash.boot_read() == 0, $sformatf("boot read gives the upgrade slot (0x%06x)", flash.boot_read()));
  check_flash_faults();
endtask
