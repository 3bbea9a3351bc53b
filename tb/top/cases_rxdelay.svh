// receive delay trial of the bench build, 2^12 proc cycles
localparam real RX_TRIAL_NS = 4096.0 * 12.5;
localparam real RX_STEP_PS = 25.0;

// delay from each pin to its cell's output, and from RXC to the capture clock.
// Every watch is edge triggered, because Verilator takes a level-sensitive block
// that does not read its trigger for combinational logic and never runs it.
realtime rx_pin_edge [5];
realtime rx_lag [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
realtime rxc_edge = 0.0;
realtime rxc_lag = -1.0;

always @(posedge eth_rxd[0] or negedge eth_rxd[0]) rx_pin_edge[0] = $realtime;
always @(posedge eth_rxd[1] or negedge eth_rxd[1]) rx_pin_edge[1] = $realtime;
always @(posedge eth_rxd[2] or negedge eth_rxd[2]) rx_pin_edge[2] = $realtime;
always @(posedge eth_rxd[3] or negedge eth_rxd[3]) rx_pin_edge[3] = $realtime;
always @(posedge eth_rx_ctl or negedge eth_rx_ctl) rx_pin_edge[4] = $realtime;
always @(posedge dut.ethernet.rgmii_rx.g_data[0].data_delay.Z or
        negedge dut.ethernet.rgmii_rx.g_data[0].data_delay.Z)
  rx_lag[0] = $realtime - rx_pin_edge[0];
always @(posedge dut.ethernet.rgmii_rx.g_data[1].data_delay.Z or
        negedge dut.ethernet.rgmii_rx.g_data[1].data_delay.Z)
  rx_lag[1] = $realtime - rx_pin_edge[1];
always @(posedge dut.ethernet.rgmii_rx.g_data[2].data_delay.Z or
        negedge dut.ethernet.rgmii_rx.g_data[2].data_delay.Z)
  rx_lag[2] = $realtime - rx_pin_edge[2];
always @(posedge dut.ethernet.rgmii_rx.g_data[3].data_delay.Z or
        negedge dut.ethernet.rgmii_rx.g_data[3].data_delay.Z)
  rx_lag[3] = $realtime - rx_pin_edge[3];
always @(posedge dut.ethernet.rgmii_rx.ctl_delay.Z or
        negedge dut.ethernet.rgmii_rx.ctl_delay.Z)
  rx_lag[4] = $realtime - rx_pin_edge[4];
always @(posedge eth_rxc or negedge eth_rxc) rxc_edge = $realtime;
always @(posedge dut.ethernet.rgmii_rx.clk_rx or negedge dut.ethernet.rgmii_rx.clk_rx) rxc_lag = $realtime - rxc_edge;

// every reload of the control cell to step 0
realtime rx_reloads [$];

always @(dut.ethernet.rgmii_rx.ctl_delay.tap)
  if (dut.ethernet.rgmii_rx.ctl_delay.tap == 0)
    rx_reloads.push_back($realtime);

function automatic string rx_taps_text();
  return $sformatf("%0d %0d %0d %0d, RX_CTL %0d", dut.ethernet.rgmii_rx.g_data[0].data_delay.tap,
                   dut.ethernet.rgmii_rx.g_data[1].data_delay.tap, dut.ethernet.rgmii_rx.g_data[2].data_delay.tap,
                   dut.ethernet.rgmii_rx.g_data[3].data_delay.tap, dut.ethernet.rgmii_rx.ctl_delay.tap);
endfunction

function automatic bit rx_taps_at(input int value);
  return dut.ethernet.rgmii_rx.g_data[0].data_delay.tap == value &&
         dut.ethernet.rgmii_rx.g_data[1].data_delay.tap == value &&
         dut.ethernet.rgmii_rx.g_data[2].data_delay.tap == value &&
         dut.ethernet.rgmii_rx.g_data[3].data_delay.tap == value &&
         dut.ethernet.rgmii_rx.ctl_delay.tap == value;
endfunction

// the lags were taken from the frames of the last command
function automatic bit rx_lags_at(input int value);
  bit same = 1'b1;
  foreach (rx_lag[i])
    same &= rx_lag[i] >= 0.0 && rx_lag[i] > value * RX_STEP_PS / 1000.0 - 0.002 &&
            rx_lag[i] < value * RX_STEP_PS / 1000.0 + 0.002;
  return same;
endfunction

function automatic string rx_lags_text();
  return $sformatf("%0.3f %0.3f %0.3f %0.3f %0.3f ns", rx_lag[0], rx_lag[1], rx_lag[2], rx_lag[3], rx_lag[4]);
endfunction

function automatic string rx_delay_text(input int value);
  return $sformatf("setting %0d, reverted %0d, trial %0d, busy %0d", value[6:0], value[29], value[30], value[31]);
endfunction

// A setting written and read back is kept on all five cells and not on RXC,
// and a second write inside the moves is refused busy.
task automatic case_rx_delay();
  int      value;
  int      status;
  realtime clock_lag;
  op_t     ops [$];
  bring_up();

  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value == 0 && rx_taps_at(0),
        $sformatf("RX_DELAY after power-up: %s (status %0d), cells %s", rx_delay_text(value), status, rx_taps_text()));
  check(rx_lags_at(0), $sformatf("cell delays at step 0: %s", rx_lags_text()));
  clock_lag = rxc_lag;

  // the write, a second write inside its moves and a read in one command
  ops.push_back('{1'b1, REG_RX_DELAY, 20});
  ops.push_back('{1'b1, REG_RX_DELAY, 21});
  ops.push_back('{1'b0, REG_RX_DELAY, 0});
  exchange(ops);
  check(op_status.size() == 3 && op_status[0] == 0 && op_status[1] == int'(BUS_BUSY) && op_status[2] == 0,
        $sformatf("write 20 done, write 21 in the moves refused busy (status %0d, %0d)",
                  op_status.size() ? op_status[0] : -1, op_status.size() > 1 ? op_status[1] : -1));
  check(op_data.size() == 3 && op_data[2][31] && op_data[2][30] && !op_data[2][29],
        $sformatf("RX_DELAY in the command of the write: %s", rx_delay_text(op_data.size() == 3 ? op_data[2] : 0)));

  // the read-back keeps it
  #10000;
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value[6:0] == 20 && !value[31] && !value[29],
        $sformatf("RX_DELAY read back: %s (status %0d)", rx_delay_text(value), status));
  check(rx_taps_at(20), $sformatf("cells at step 20: %s", rx_taps_text()));
  check(rx_lags_at(20), $sformatf("cell delays 500 ps during the read-back: %s", rx_lags_text()));
  check(rxc_lag == clock_lag && rxc_lag < RX_STEP_PS / 1000.0,
        $sformatf("RXC to the capture clock %0.3f ns at step 20, %0.3f ns at step 0", rxc_lag, clock_lag));
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value == 20, $sformatf("RX_DELAY after the read-back: %s", rx_delay_text(value)));

  // kept past the trial limit
  #(RX_TRIAL_NS * 2.0);
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value == 20 && rx_taps_at(20),
        $sformatf("RX_DELAY past the trial limit: %s, cells %s", rx_delay_text(value), rx_taps_text()));
endtask

// A setting that no command follows returns to the one before it at the trial
// limit, and the proc reset returns the cells to step 0.
task automatic case_rx_delay_revert();
  int      value;
  int      status;
  int      reloads;
  realtime written;
  realtime reverted;
  bring_up();

  write_register(REG_RX_DELAY, 12);
  #10000;
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value == 12 && rx_taps_at(12),
        $sformatf("RX_DELAY 12 kept: %s, cells %s", rx_delay_text(value), rx_taps_text()));

  // the receive path held from the reply of the write on
  reloads = rx_reloads.size();
  write_register(REG_RX_DELAY, 40);
  rx_hold = 1'b1;
  #(RX_TRIAL_NS + 20000.0);
  check(rx_taps_at(12), $sformatf("cells back at step 12 with the receive path held: %s", rx_taps_text()));
  check(rx_reloads.size() == reloads + 2,
        $sformatf("two reloads, by the write and by the revert (%0d)", rx_reloads.size() - reloads));
  if (rx_reloads.size() == reloads + 2) begin
    written = rx_reloads[reloads];
    reverted = rx_reloads[reloads + 1];
    check(reverted - written >= RX_TRIAL_NS - 25.0 && reverted - written < RX_TRIAL_NS + 1000.0,
          $sformatf("revert %0.2f us after the write, limit %0.2f us", (reverted - written) / 1000.0,
                    RX_TRIAL_NS / 1000.0));
  end

  rx_hold = 1'b0;
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value[6:0] == 12 && value[29] && !value[30] && !value[31],
        $sformatf("RX_DELAY after the revert: %s (status %0d)", rx_delay_text(value), status));
  check(rx_lags_at(12), $sformatf("cell delays 300 ps: %s", rx_lags_text()));
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value[29], $sformatf("reverted stays set: %s", rx_delay_text(value)));

  // proc reset
  force dut.clocks.proc_reset.rst_in = 1'b1;
  #3000;
  release dut.clocks.proc_reset.rst_in;
  #40000;
  check(rx_taps_at(0), $sformatf("cells at step 0 after the proc reset: %s", rx_taps_text()));
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value == 0, $sformatf("RX_DELAY after the proc reset: %s (status %0d)", rx_delay_text(value),
                                             status));
  check(rx_lags_at(0), $sformatf("cell delays 0 after the proc reset: %s", rx_lags_text()));

  // A write in a new command, over a setting that is on trial. The command
  // keeps the earlier setting, so the revert returns to it.
  write_register(REG_RX_DELAY, 8);
  #2000;
  write_register(REG_RX_DELAY, 30);
  rx_hold = 1'b1;
  #(RX_TRIAL_NS + 20000.0);
  check(rx_taps_at(8), $sformatf("cells back at step 8, the setting in force before the write of 30: %s",
                                 rx_taps_text()));
  rx_hold = 1'b0;
  read_register(REG_RX_DELAY, value, status);
  check(status == 0 && value[6:0] == 8 && value[29],
        $sformatf("RX_DELAY after the revert of 30: %s (status %0d)", rx_delay_text(value), status));
endtask
