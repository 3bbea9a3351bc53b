import "DPI-C" function int tool_write_image(input string path, input int bytes);
import "DPI-C" function int tool_image_byte(input int index);
import "DPI-C" function int tool_start(input string command, input int drop_at);
import "DPI-C" function int tool_poll(input real now_ns);
import "DPI-C" function void tool_cycled();
import "DPI-C" function int tool_exit_status();
import "DPI-C" function int tool_datagrams();
import "DPI-C" function int tool_resent_lost();

// Run the upgrade tool until it ends, answering its power cycle with a
// board reset. Its waits are 200 us of simulated time.
task automatic run_upgrade_tool(input string arguments, input int drop_at, output int status);
  string tool = "";
  int state = 0;
  void'($value$plusargs("tool=%s", tool));
  if (tool_start($sformatf("python3 -u %s --bench-fds 3,4 --timeout 0.0002 --tries 3 --poll 0 %s", tool, arguments),
                 drop_at) != 0) begin
    tb_fail("the upgrade tool could not be started");
    status = -1;
    return;
  end
  for (int waited = 0; waited < 100000 && state != 2; waited++) begin
    #200;
    state = tool_poll($realtime);
    if (state == 1) begin
      board_rst_n = 1'b0;
      #2000;
      board_rst_n = 1'b1;
      #20000;
      bring_up_wait();
      tool_cycled();
    end
  end
  status = tool_exit_status();
endtask

// Three pages and a partial fourth, the third blank, written by the tool
// through the RTL with one datagram lost. Before that the tool must refuse
// an image that reaches the golden slot without sending anything.
task automatic case_upgrade_tool();
  string image = "upgrade.bin";
  int bytes = 3 * 256 + 120;
  int status;
  int instructions;
  int differ = 0;
  byte unsigned confirmation [9] = '{8'h44, 8'h50, 8'h50, 8'h43, 8'h00, 8'h02, 8'h00, 8'h00, 8'hFF};
  flash.page_time = 50000.0;
  flash.sector_time = 300000.0;
  flash.block_time = 300000.0;
  for (int k = 0; k < 16; k++)
    flash.memory[32'h3F_0000 + k] = 8'h5A;
  check(tool_write_image(image, bytes) == bytes, "image written for the tool");
  bring_up();

  instructions = flash.instructions.size();
  run_upgrade_tool($sformatf("--address 0x3fff00 %s", image), 0, status);
  check(status == 2 && tool_datagrams() == 0 && flash.instructions.size() == instructions,
        $sformatf("image reaching the golden slot refused by the tool (exit %0d, %0d datagrams)", status,
                  tool_datagrams()));

  run_upgrade_tool($sformatf("--first-sequence 0x40000000 %s", image), 9, status);
  check(status == 0, $sformatf("upgrade tool ended with exit status %0d after %0d datagrams", status,
                               tool_datagrams()));
  check(tool_resent_lost() == 1, "the lost datagram was sent again with the same bytes");
  for (int k = 0; k < 4 * 256; k++)
    differ += flash.byte_at(k) != (k < bytes ? tool_image_byte(k) : 8'hFF);
  check(differ == 0, $sformatf("flash holds the image from address 0 (%0d bytes differ)", differ));
  differ = 0;
  foreach (confirmation[k])
    differ += flash.byte_at(32'h3F_0000 + k) != confirmation[k];
  check(differ == 0, $sformatf("confirmation record at 0x3F0000 (%0d bytes differ)", differ));
  check(flash.while_busy == 0 && flash.ragged == 0 && flash.unknown == 0 && flash.refused == 0,
        $sformatf("flash saw %0d instructions while busy, %0d cut short, %0d unknown, %0d refused",
                  flash.while_busy, flash.ragged, flash.unknown, flash.refused));
  check(host_get("errors") == 0, "host saw well-formed frames only");
endtask
