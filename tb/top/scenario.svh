import "DPI-C" function int scenario_load(input string path);
import "DPI-C" function void scenario_step(input int index, output int kind, output longint a, output longint b,
                                           output longint c, output longint d, output int flag);
import "DPI-C" function string scenario_text(input int index);
import "DPI-C" function void scenario_drop(input longint offset);
import "DPI-C" function void scenario_ack(input longint offset, input int lost);
import "DPI-C" function void scenario_resend(input longint offset, input int lost);
import "DPI-C" function longint scenario_count(input int quantity);
import "DPI-C" function void scenario_command(input int number, input int write, input int address, input int data,
                                              input int held);
import "DPI-C" function int scenario_release();
import "DPI-C" function int scenario_next_reply(output int number, output int status, output int data,
                                                output int results);
import "DPI-C" function int scenario_check_arrivals();
import "DPI-C" function int scenario_arrivals();

typedef enum int {
  STEP_RING = 1,
  STEP_TIMEOUT,
  STEP_AUTO,
  STEP_START,
  STEP_STOP,
  STEP_DROP,
  STEP_ACK,
  STEP_RESEND,
  STEP_WAIT,
  STEP_UNTIL_TAKEN,
  STEP_UNTIL_FILL,
  STEP_EXPECT,
  STEP_COMMAND,
  STEP_RELEASE,
  STEP_REPLY
} step_kind_t;

string quantity_names [4] = '{"below", "above", "taken", "fill"};
string comparison_names [3] = '{"=", "<=", ">="};

function automatic bit compare_count(input longint value, input longint relation, input longint limit);
  case (relation)
    0: return value == limit;
    1: return value <= limit;
    default: return value >= limit;
  endcase
endfunction

task automatic read_fill(output longint fill);
  int value;
  int status;
  read_register(REG_RING_FILL, value, status);
  fill = status == 0 ? longint'(unsigned'(value)) : -1;
endtask

// the script without its last write, which starts the run
task automatic configure_without_start(input string path, output int control);
  int count;
  op_t ops [$];
  int address;
  count = script_load(path);
  control = -1;
  if (count <= 1) begin
    tb_fail($sformatf("register script %s could not be read", path));
    return;
  end
  script_entry(count - 1, address, control);
  if (address != int'(REG_CONTROL))
    tb_fail($sformatf("register script %s does not end with the CONTROL write", path));
  for (int i = 0; i < count - 1; i++) begin
    int value;
    script_entry(i, address, value);
    ops.push_back('{1'b1, address, value});
    if (ops.size() == MAX_REG_OPS || i == count - 2) begin
      exchange(ops);
      foreach (op_status[k])
        if (op_status[k] != 0)
          tb_fail($sformatf("script write 0x%04x 0x%08x: status %0d", ops[k].address, ops[k].data, op_status[k]));
      ops.delete();
    end
  end
endtask

task automatic case_scenario();
  string path = "";
  int count;
  int control;
  bit running = 1'b0;
  bit stopped = 1'b0;

  if (!$value$plusargs("scenario=%s", path)) begin
    tb_fail("no +scenario given");
    return;
  end
  count = scenario_load(path);
  if (count <= 0)
    return;

  bring_up();
  configure_without_start(regs_path, control);
  configuration_in_time();

  // the steps after a failed one would only report its consequences
  for (int index = 0; index < count; index++) begin
    int kind;
    longint a;
    longint b;
    longint c;
    longint d;
    int flag;
    scenario_step(index, kind, a, b, c, d, flag);
    if (failure_count() != 0) begin
      $display("skip  %s", scenario_text(index));
      continue;
    end
    $display("step  %0.1f us  %s", $realtime / 1000.0, scenario_text(index));
    case (kind)
      STEP_RING: write_register(REG_RING_SIZE, int'(a));
      STEP_TIMEOUT: write_register(REG_RESEND_TIMEOUT, int'(a));
      STEP_AUTO: begin
        host_set("auto_ack", a);
        host_set("auto_resend", a);
      end

      // the run starts once pulses flow, so every packet before the ring fills carries 1,024 bytes
      STEP_START: begin
        wait_sample(k0 + 200);
        write_register(REG_CONTROL, control);
        running = 1'b1;
      end
      STEP_STOP: begin
        stop_run(1);
        running = 1'b0;
        stopped = 1'b1;
      end

      STEP_DROP: scenario_drop(a);
      STEP_ACK: scenario_ack(a, flag);
      STEP_RESEND: scenario_resend(a, flag);
      STEP_WAIT: #(a * 1000.0);

      STEP_UNTIL_TAKEN: begin
        longint waited = 0;
        while (scenario_count(2) < a && waited < b) begin
          #1000;
          waited++;
        end
        check(scenario_count(2) >= a, $sformatf("%s: taken %0d at %0.1f us", scenario_text(index),
                                                scenario_count(2), $realtime / 1000.0));
      end
      STEP_UNTIL_FILL: begin
        longint fill = -1;
        realtime until_time = $realtime + b * 1000.0;
        read_fill(fill);
        while (fill < a && $realtime < until_time) begin
          #1000;
          read_fill(fill);
        end
        check(fill >= a, $sformatf("%s: fill %0d at %0.1f us", scenario_text(index), fill, $realtime / 1000.0));
      end
      STEP_EXPECT: begin
        longint value;
        if (a == 3)
          read_fill(value);
        else
          value = scenario_count(int'(a));
        check(compare_count(value, b, c), $sformatf("%s: %s is %0d", scenario_text(index), quantity_names[a], value));
      end

      STEP_COMMAND: scenario_command(int'(a), int'(b), int'(c), int'(d), flag);
      STEP_RELEASE: check(scenario_release() > 0, $sformatf("%s: held commands sent", scenario_text(index)));
      STEP_REPLY: begin
        int number = 0;
        int status = -1;
        int data = 0;
        int results = 0;
        bit answered = 1'b0;
        for (int waited = 0; waited < reply_timeout_us * 5 && !answered; waited++) begin
          answered = scenario_next_reply(number, status, data, results) != 0;
          if (!answered)
            #200;
        end
        check(answered && number == int'(a) && results == 1 && status == int'(b) && data == int'(c),
              $sformatf("%s: %s 0x%08x status %0d data 0x%08x", scenario_text(index), answered ? "reply" : "no reply",
                        number, status, data));
      end
      default: tb_fail($sformatf("unknown scenario step %0d", kind));
    endcase
  end

  // drain with the host's normal rules, then stop and compare
  if (!stopped) begin
    if (!running) begin
      wait_sample(k0 + 200);
      write_register(REG_CONTROL, control);
    end
    host_set("auto_ack", 1);
    host_set("auto_resend", 1);
    write_register(REG_RESEND_TIMEOUT, 500);
    stop_run(1);
  end
  wait_for_stop(1, 4000);
  begin
    longint seen = -1;
    for (int quiet = 0, waited = 0; quiet < 3 && waited < 40; waited++) begin
      #100000;
      quiet = host_get("bytes") == seen ? quiet + 1 : 0;
      seen = host_get("bytes");
    end
  end
  check(scenario_arrivals() > 0 && scenario_check_arrivals() == 0,
        $sformatf("every one of %0d data packets equals the stream at its offset", scenario_arrivals()));
  final_checks();
endtask
