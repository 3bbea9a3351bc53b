#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Veth_top.h"
#include "host_model.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {

constexpr uint32_t DEVICE_IP = 0xC0A8010A;
constexpr uint64_t DEVICE_MAC = 0x020000000001ull;
constexpr int FIFO_WORDS = 512;

uint32_t word_at(uint64_t offset) {
  uint64_t x = (offset + 0x1234567) * 0x9E3779B97F4A7C15ull;
  return uint32_t(x >> 29);
}

struct BusAccess {
  bool write;
  uint16_t address;
  uint32_t data;
};

struct StreamWord {
  uint32_t word;
  uint8_t epoch;
};

struct Event {
  uint64_t due;
  bool resend;
  uint64_t offset;
};

class Bench {
 public:
  Bench() : context(new VerilatedContext), top(new Veth_top(context.get())) {
    top->mac_address = DEVICE_MAC;
    top->ip_address = DEVICE_IP;
    top->stream_port = 7701;
    top->eth_int_n = 1;
    top->rst = 1;
    top->rst_tx = 1;
    top->eval();
    host.verbose = getenv("ETH_VERBOSE") != nullptr;
    host.data_observer = [this](uint64_t offset, const uint8_t *data, size_t length) {
      for (size_t i = 0; i < length; i += 4) {
        uint32_t word = data[i] | (data[i + 1] << 8) | (data[i + 2] << 16) | (uint32_t(data[i + 3]) << 24);
        if (word != word_at(offset + i)) {
          bad_packets++;
          if (host.verbose) {
            long long found = -1;
            for (uint64_t o = 0; o < 65536; o += 4)
              if (word_at(o) == word)
                found = (long long)o;
            printf("  word at %llu wrong, it belongs at %lld\n", static_cast<unsigned long long>(offset + i), found);
          }
          break;
        }
      }
    };
    if (const char *path = getenv("ETH_TRACE")) {
      context->traceEverOn(true);
      trace.reset(new VerilatedVcdC);
      top->trace(trace.get(), 99);
      trace->open(path);
      if (const char *from = getenv("ETH_TRACE_FROM"))
        trace_from = strtoull(from, nullptr, 10) * 1000;
    }
  }

  ~Bench() {
    if (trace)
      trace->close();
  }

  std::unique_ptr<VerilatedVcdC> trace;
  uint64_t trace_from = 0;

  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Veth_top> top;
  host::Model host;
  std::vector<std::string> errors;

  // clocks in picoseconds, the receive clock runs 500 ppm fast
  uint64_t now = 0;
  uint64_t tx_edge = 4000;
  uint64_t rx_edge = 1500;
  uint64_t proc_edge = 2000;
  static constexpr uint64_t TX_HALF = 4000;
  static constexpr uint64_t PROC_HALF = 6250;
  uint64_t rx_half = 3998;
  bool rx_running = true;
  uint64_t tx_cycles = 0;
  uint64_t rx_cycles = 0;
  uint64_t proc_cycles = 0;

  // register bus responder
  std::map<uint16_t, uint32_t> registers;
  std::vector<BusAccess> log;
  int bus_wait = -1;
  bool bus_acked = false;

  // buffer manager model
  std::deque<StreamWord> fifo;
  std::deque<Event> events;
  uint64_t produce_end = 0;
  uint64_t read_offset = 0;
  uint64_t read_high = 0;
  uint64_t acked = 0;
  uint8_t epoch = 0;
  int toggle_delay = -1;
  uint64_t last_progress = 0;
  uint64_t resend_timeout = 40000;  // eth_tx cycles without acknowledgement progress
  uint64_t rewinds = 0;
  uint64_t timeout_rewinds = 0;
  uint64_t stale_pops = 0;
  uint64_t resend_loads = 0;
  uint64_t bad_packets = 0;

  // reset schedule of eth_tx
  uint64_t tx_reset_until = 0;
  uint64_t restart_at = 0;

  void fail(const std::string &text) {
    if (errors.size() < 20)
      errors.push_back(text);
  }

  void step() {
    if (trace && now >= trace_from)
      trace->dump(now);
    uint64_t next = std::min(tx_edge, proc_edge);
    if (rx_running)
      next = std::min(next, rx_edge);
    now = next;
    if (now == tx_edge) {
      tx_clock(!top->clk_tx);
      tx_edge += TX_HALF;
    }
    if (now == proc_edge) {
      proc_clock(!top->clk);
      proc_edge += PROC_HALF;
    }
    if (rx_running && now == rx_edge) {
      rx_clock(!top->eth_rxc);
      rx_edge += rx_half;
    }
  }

  void run_for(uint64_t nanoseconds) {
    uint64_t end = now + nanoseconds * 1000;
    while (now < end)
      step();
  }

  bool run_until(const std::function<bool()> &done, uint64_t nanoseconds) {
    uint64_t end = now + nanoseconds * 1000;
    while (now < end) {
      if (done())
        return true;
      step();
    }
    return done();
  }

  void rx_clock(bool rising) {
    uint8_t nibble;
    bool ctl;
    host.transmit_edge(rising, nibble, ctl);
    top->eth_rxd = nibble;
    top->eth_rx_ctl = ctl;
    top->eth_rxc = rising;
    top->eval();
    if (!rising)
      return;
    rx_cycles++;
    if (top->rst_rx && (top->ack_load || top->resend_load))
      fail("acknowledgement output during eth_rx reset");
    if (top->ack_load)
      events.push_back({tx_cycles + 8, false, top->ack_offset});
    if (top->resend_load) {
      resend_loads++;
      events.push_back({tx_cycles + 8, true, top->ack_offset});
    }
  }

  void proc_clock(bool rising) {
    bool request = top->bus_req;
    top->clk = rising;
    top->eval();
    if (!rising)
      return;
    proc_cycles++;
    if (top->rst && request)
      fail("bus request during proc reset");
    if (proc_cycles == 16)
      top->rst = 0;

    top->bus_ack = 0;
    if (bus_acked) {
      bus_acked = false;
    } else if (request && !top->rst) {
      if (bus_wait < 0)
        bus_wait = int(log.size() % 3);
      if (bus_wait-- == 0) {
        bus_wait = -1;
        uint16_t address = top->bus_addr;
        BusAccess access{bool(top->bus_we), address, top->bus_wdata};
        log.push_back(access);
        top->bus_ack = 1;
        bus_acked = true;
        top->bus_err = 0;
        top->bus_rdata = 0;
        if (address >= 0xF000) {
          top->bus_err = 1;
        } else if (address >= 0xE000) {
          top->bus_err = 2;
        } else if (access.write) {
          registers[address] = access.data;
        } else {
          top->bus_rdata = registers.count(address) ? registers[address] : 0x44505031;
        }
      }
    }
    top->eval();
  }

  void rewind(bool timeout = false) {
    if (host.verbose)
      printf("rewind to %llu at cycle %llu%s\n", static_cast<unsigned long long>(acked),
             static_cast<unsigned long long>(tx_cycles), timeout ? " on timeout" : "");
    epoch = (epoch + 1) & 15;
    read_offset = acked;
    rewinds++;
    if (timeout)
      timeout_rewinds++;
    top->replay_epoch = epoch;
    top->replay_offset = acked;
    top->replay_timeout = timeout;
    toggle_delay = 3;
    last_progress = tx_cycles;
  }

  void tx_clock(bool rising) {
    bool pop = top->stream_ready && top->stream_valid;
    if (top->rst_tx && top->stream_ready)
      fail("stream_ready during eth_tx reset");
    top->clk_tx = rising;
    top->eval();
    host.receive_edge(rising, top->eth_txd, top->eth_tx_ctl);
    if (!rising)
      return;
    tx_cycles++;

    if (pop) {
      if (fifo.empty())
        fail("pop from an empty stream fifo");
      else {
        if (fifo.front().epoch != epoch)
          stale_pops++;
        fifo.pop_front();
      }
    }

    while (!events.empty() && events.front().due <= tx_cycles) {
      Event event = events.front();
      events.pop_front();
      if (event.offset > read_high)
        fail("acknowledgement beyond the highest offset sent");
      // a jump of the read pointer, back or forward, is always announced,
      // because the sender counts offsets from the last announcement
      if (!event.resend && event.offset > acked) {
        acked = event.offset;
        last_progress = tx_cycles;
        if (read_offset < acked)
          rewind();
      }
      if (event.resend && event.offset >= acked) {
        acked = event.offset;
        rewind();
      }
    }
    // the timer runs only while a packet of the current epoch is unacknowledged
    bool sent_unacked = top->sent_valid && top->sent_epoch == epoch && (uint64_t(top->sent_offset) << 3) > acked;
    if (!sent_unacked)
      last_progress = tx_cycles;
    else if (tx_cycles - last_progress > resend_timeout)
      rewind(true);
    if (toggle_delay >= 0 && toggle_delay-- == 0)
      top->replay_toggle = !top->replay_toggle;

    if (!top->rst_tx && fifo.size() < FIFO_WORDS && read_offset < produce_end) {
      fifo.push_back({word_at(read_offset), epoch});
      read_offset += 4;
      read_high = std::max(read_high, read_offset);
    }
    top->stream_valid = !fifo.empty();
    top->stream_word = fifo.empty() ? 0 : fifo.front().word;
    top->stream_epoch = fifo.empty() ? 0 : fifo.front().epoch;
    top->stream_level = uint32_t(std::min<size_t>(fifo.size(), 1023));

    // the buffer announces a replay from the acknowledged offset after its
    // read fifo was held by a reset of eth_tx, and once after power-up; the
    // words left in this fifo model stay visible to stress the sender
    if (tx_cycles == 24 || (tx_reset_until && tx_cycles == tx_reset_until)) {
      top->rst_tx = 0;
      tx_reset_until = 0;
      restart_at = tx_cycles + 10;
    }
    if (tx_cycles == restart_at)
      rewind();
    top->eval();
  }

  void reset_tx(uint64_t cycles) {
    top->rst_tx = 1;
    tx_reset_until = tx_cycles + cycles;
  }

  bool start() {
    return run_until([&] { return !top->rst_rx && !top->rst_tx && !top->rst && tx_cycles > 200; }, 20000);
  }

  bool stream_matches(uint64_t bytes) {
    if (host.stream.size() < bytes) {
      fail("stream has " + std::to_string(host.stream.size()) + " of " + std::to_string(bytes) + " bytes");
      return false;
    }
    for (uint64_t offset = 0; offset < bytes; offset += 4) {
      uint32_t word = word_at(offset);
      for (int i = 0; i < 4; i++)
        if (host.stream[offset + i] != uint8_t(word >> (8 * i))) {
          fail("stream byte wrong at offset " + std::to_string(offset + i));
          return false;
        }
    }
    return true;
  }

  bool configure() {
    size_t before = host.replies.size();
    host.send_command(1, {{false, 0x0000, 0}});
    return run_until([&] { return host.replies.size() > before; }, 50000);
  }

  void expect(bool condition, const std::string &text) {
    if (!condition)
      fail(text);
  }
};

host::Bytes pattern(size_t length, uint8_t seed) {
  host::Bytes data(length);
  for (size_t i = 0; i < length; i++)
    data[i] = uint8_t(seed + i * 7 + (i >> 8));
  return data;
}

void test_arp(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.host.send_arp_request(DEVICE_IP);
  b.expect(b.run_until([&] { return !b.host.arp_replies.empty(); }, 20000), "ARP reply");
  if (!b.host.arp_replies.empty()) {
    b.expect(b.host.arp_replies.front().mac == DEVICE_MAC, "ARP reply carries the device address");
    b.expect(b.host.arp_replies.front().ip == DEVICE_IP, "ARP reply carries the device IP");
  }
  b.host.send_arp_request(0xC0A80163);
  b.run_for(20000);
  b.expect(b.host.arp_replies.size() == 1, "no ARP reply for a foreign IP");
}

void test_echo(Bench &b) {
  b.expect(b.start(), "link and resets");
  const size_t sizes[] = {56, 1472, 33, 0, 1};
  uint16_t sequence = 1;
  for (size_t size : sizes) {
    host::Bytes data = pattern(size, uint8_t(size));
    b.host.send_echo(0x4242, sequence, data);
    bool seen = b.run_until([&] { return !b.host.echo_replies.empty(); }, 60000);
    b.expect(seen, "echo reply for " + std::to_string(size) + " bytes");
    if (seen) {
      host::EchoReply reply = b.host.echo_replies.front();
      b.host.echo_replies.pop_front();
      b.expect(reply.identifier == 0x4242 && reply.sequence == sequence, "echo identifier and sequence");
      b.expect(reply.data == data, "echo data of " + std::to_string(size) + " bytes");
    }
    sequence++;
  }
}

void test_bad_frames(Bench &b) {
  b.expect(b.start(), "link and resets");
  host::Bytes data = pattern(40, 3);
  b.host.send_echo(1, 1, data, 0, true, false);
  b.host.send_echo(1, 2, data, 0x020000000002ull, false, false);
  b.host.send_echo(1, 3, data, 0, false, true);
  b.host.send_echo(1, 5, pattern(1473, 1));
  host::Bytes payload = {1, 0x10, 0, 1, 0, 0, 0, 9, 0x80, 0, 0x01, 0x00, 0, 0, 0, 5};
  host::Bytes command = b.host.udp_frame(b.host.config().host_port, 7700, payload);
  command[command.size() - 1] ^= 1;
  b.host.send_frame(command);
  b.run_for(40000);
  b.expect(b.host.echo_replies.empty(), "no echo reply to a bad or oversized frame");
  b.expect(b.host.replies.empty() && b.log.empty(), "no execution of a command with a bad UDP checksum");
  b.host.send_echo(1, 4, data);
  b.expect(b.run_until([&] { return !b.host.echo_replies.empty(); }, 20000), "echo reply after bad frames");
  b.run_for(10000);
  b.expect(b.host.echo_replies.size() == 1 && b.host.echo_replies.front().sequence == 4,
           "exactly one echo reply, to the good frame");
}

void test_register(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.host.send_command(5, {{true, 0x0100, 0x12345678},
                          {true, 0x0104, 0xCAFEF00D},
                          {false, 0x0100, 0},
                          {false, 0x0104, 0},
                          {false, 0xF000, 0},
                          {false, 0xE004, 0}});
  bool seen = b.run_until([&] { return !b.host.replies.empty(); }, 50000);
  b.expect(seen, "register reply");
  if (!seen)
    return;
  host::Reply reply = b.host.replies.front();
  b.expect(reply.sequence == 5, "reply sequence");
  b.expect(reply.results.size() == 6, "reply count");
  if (reply.results.size() == 6) {
    const uint8_t status[] = {0, 0, 0, 0, 1, 2};
    const uint16_t address[] = {0x0100, 0x0104, 0x0100, 0x0104, 0xF000, 0xE004};
    for (int i = 0; i < 6; i++) {
      b.expect(reply.results[i].status == status[i], "status of op " + std::to_string(i));
      b.expect(reply.results[i].address == address[i], "address of op " + std::to_string(i));
    }
    b.expect(reply.results[2].data == 0x12345678 && reply.results[3].data == 0xCAFEF00D, "read data");
  }
  b.expect(b.log.size() == 6, "six bus accesses");
  if (b.log.size() == 6) {
    b.expect(b.log[0].write && b.log[0].address == 0x0100 && b.log[0].data == 0x12345678, "first write");
    b.expect(b.log[1].write && b.log[1].address == 0x0104 && b.log[1].data == 0xCAFEF00D, "second write");
    b.expect(!b.log[2].write && !b.log[3].write && b.log[4].address == 0xF000, "reads in order");
  }
}

void test_duplicate(Bench &b) {
  b.expect(b.start(), "link and resets");
  std::vector<host::RegisterOp> ops = {{true, 0x0200, 0x11}, {false, 0x0200, 0}};
  b.host.send_command(7, ops);
  b.expect(b.run_until([&] { return b.host.replies.size() == 1; }, 50000), "first reply");
  size_t executed = b.log.size();
  b.registers[0x0200] = 0x99;
  b.host.send_command(7, ops);
  b.expect(b.run_until([&] { return b.host.replies.size() == 2; }, 50000), "second reply");
  b.expect(b.log.size() == executed, "repeated sequence number not executed again");
  if (b.host.replies.size() == 2)
    b.expect(b.host.replies[0].payload == b.host.replies[1].payload, "saved reply returned unchanged");
  b.host.send_command(8, {{false, 0x0200, 0}});
  b.expect(b.run_until([&] { return b.host.replies.size() == 3; }, 50000), "third reply");
  b.expect(b.log.size() == executed + 1, "new sequence number executed");
  if (b.host.replies.size() == 3)
    b.expect(b.host.replies[2].results.size() == 1 && b.host.replies[2].results[0].data == 0x99,
             "new command reads the current value");
}

void test_stream(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 32768 + 40;
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 2000000), "stream complete");
  b.stream_matches(b.produce_end);
  b.expect(b.host.data_packets == 33, "33 data packets, the last one flushed");
  b.expect(b.rewinds == 1 && b.resend_loads == 0 && b.host.gaps == 0,
           "one replay, the one after power-up, and no gap");
  b.run_for(5000);
  b.expect(b.top->packets_sent == 33, "packets_sent counter");
  b.expect(b.top->timeout_resends == 0, "no timeout resends");
}

void test_resend(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 49152;
  b.run_until([&] { return b.host.data_packets >= 3; }, 500000);
  b.host.drop_data = 1;
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 4000000), "stream complete");
  b.stream_matches(b.produce_end);
  b.expect(b.host.dropped_packets == 1 && b.host.resends_sent >= 1, "one packet lost and resend requested");
  b.expect(b.rewinds >= 1 && b.stale_pops > 0, "replay with a new epoch dropped old words");
  b.run_for(5000);
  b.expect(b.top->resends_seen == b.host.resends_sent, "resends_seen counter");
  b.expect(b.top->timeout_resends == b.timeout_rewinds, "timeout_resends counts only timeout replays");
}

void test_rx_reset(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 65536;
  b.run_until([&] { return b.host.data_packets >= 10; }, 1000000);

  b.rx_running = false;
  b.run_for(2000);
  b.expect(b.top->rst_rx, "eth_rx reset while its clock is lost");
  b.rx_running = true;
  b.rx_edge = b.now + 1000;
  b.expect(b.run_until([&] { return !b.top->rst_rx; }, 20000), "eth_rx reset ends");

  // the first byte of the next frame meets the first cycle after the reset
  b.host.abort_transmit();
  b.host.send_arp_request(DEVICE_IP);
  size_t arp_before = b.host.arp_replies.size();
  b.expect(b.run_until([&] { return b.host.arp_replies.size() > arp_before; }, 60000), "ARP after eth_rx reset");
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 6000000), "stream complete");
  b.stream_matches(b.produce_end);
  size_t replies = b.host.replies.size();
  b.host.send_command(2, {{false, 0x0004, 0}});
  b.expect(b.run_until([&] { return b.host.replies.size() > replies; }, 50000), "command after eth_rx reset");
}

void test_tx_reset(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 65536;
  b.run_until([&] { return b.host.data_packets >= 10; }, 1000000);
  b.run_until([&] { return bool(b.top->eth_tx_ctl); }, 20000);
  b.run_for(2000);

  // a frame is cut, and words wait in the fifo when the reset ends
  b.host.tolerate_bad_frames = true;
  b.reset_tx(40);
  b.expect(b.run_until([&] { return !b.top->rst_tx; }, 2000), "eth_tx reset ends");
  b.expect(b.top->stream_valid, "stream word waiting in the first cycle after the reset");
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 6000000), "stream complete");
  b.stream_matches(b.produce_end);
  b.expect(b.host.bad_frames <= 1, "at most the cut frame is lost");
  b.expect(b.rewinds >= 2 && b.stale_pops > 0, "words left from before the eth_tx reset dropped");
  size_t replies = b.host.replies.size();
  b.host.send_command(3, {{false, 0x0004, 0}});
  b.expect(b.run_until([&] { return b.host.replies.size() > replies; }, 50000), "command after eth_tx reset");
}

void test_stall(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 49152;
  b.run_until([&] { return b.host.data_packets >= 5; }, 500000);
  b.host.stall = true;
  uint64_t rewinds = b.rewinds;
  b.run_for(700000);
  b.expect(b.rewinds > rewinds, "resend timeout replays while the host stalls");
  b.host.end_stall();
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 6000000), "stream complete");
  b.stream_matches(b.produce_end);
  b.expect(b.host.duplicate_packets > 0, "replayed packets seen as duplicates");
  b.run_for(5000);
  b.expect(b.timeout_rewinds > 0 && b.top->timeout_resends == b.timeout_rewinds,
           "timeout_resends counter, " + std::to_string(b.top->timeout_resends) + " of " +
               std::to_string(b.timeout_rewinds));
}

void test_duplicate_data(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 16384;
  b.host.duplicate_data = 4;
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 2000000), "stream complete");
  b.stream_matches(b.produce_end);
  b.expect(b.host.duplicate_packets == 4, "four duplicated packets checked against the stream");
}

void test_no_destination(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.produce_end = 8192;
  b.run_for(100000);
  b.expect(b.host.data_packets == 0, "no data before a register command names the host");
  b.expect(b.configure(), "configuring command");
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 2000000), "stream complete");
  b.stream_matches(b.produce_end);
}

void test_settings(Bench &b) {
  b.expect(b.start(), "link and resets");
  b.top->ip_address = 0xC0A80114;
  b.run_for(5000);
  b.host.send_arp_request(DEVICE_IP);
  b.host.send_arp_request(0xC0A80114);
  b.run_for(30000);
  b.expect(b.host.arp_replies.size() == 1, "one ARP reply after the address change");
  if (!b.host.arp_replies.empty())
    b.expect(b.host.arp_replies.front().ip == 0xC0A80114, "reply for the new address only");
}

void test_slow_receive_clock(Bench &b) {
  b.rx_half = 4002;
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 20480;
  b.host.drop_data = 0;
  b.run_until([&] { return b.host.data_packets >= 4; }, 500000);
  b.host.drop_data = 1;
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 3000000), "stream complete");
  b.stream_matches(b.produce_end);
}

// a timeout below the flush time leaves a short packet alone
void test_short_flush(Bench &b) {
  b.resend_timeout = 1000;
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.produce_end = 16;
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 100000), "stream complete");
  b.stream_matches(b.produce_end);
  b.expect(b.host.data_packets == 1, "one data packet of 16 bytes");
  b.expect(b.timeout_rewinds == 0, "no timeout rewind while the packet waits for the flush");
}

// a lost short packet comes again on the timeout
void test_lost_short(Bench &b) {
  b.resend_timeout = 1000;
  b.expect(b.start(), "link and resets");
  b.expect(b.configure(), "configuring command");
  b.host.drop_data = 1;
  b.produce_end = 16;
  b.expect(b.run_until([&] { return b.host.stream.size() >= b.produce_end; }, 100000), "stream complete");
  b.stream_matches(b.produce_end);
  b.expect(b.host.dropped_packets == 1, "first packet lost");
  b.expect(b.timeout_rewinds == 1, "one timeout rewind, " + std::to_string(b.timeout_rewinds) + " seen");
  b.run_for(5000);
  b.expect(b.top->timeout_resends == 1, "timeout_resends counter");
}

struct Test {
  const char *name;
  void (*run)(Bench &);
};

const Test TESTS[] = {
    {"arp", test_arp},
    {"echo", test_echo},
    {"bad_frames", test_bad_frames},
    {"register", test_register},
    {"duplicate", test_duplicate},
    {"stream", test_stream},
    {"resend", test_resend},
    {"rx_reset", test_rx_reset},
    {"tx_reset", test_tx_reset},
    {"stall", test_stall},
    {"duplicate_data", test_duplicate_data},
    {"no_destination", test_no_destination},
    {"settings", test_settings},
    {"slow_receive_clock", test_slow_receive_clock},
    {"short_flush", test_short_flush},
    {"lost_short", test_lost_short},
};

}  // namespace

int main(int argc, char **argv) {
  int passed = 0;
  int failed = 0;
  for (const Test &test : TESTS) {
    if (argc > 1 && strcmp(argv[1], test.name) != 0)
      continue;
    Bench bench;
    test.run(bench);
    bench.top->final();
    if (bench.bad_packets)
      bench.fail(std::to_string(bench.bad_packets) + " data packets carry words of another offset");
    std::vector<std::string> problems = bench.errors;
    for (const std::string &text : bench.host.errors)
      problems.push_back("host: " + text);
    if (problems.empty()) {
      printf("PASS %s\n", test.name);
      passed++;
    } else {
      printf("FAIL %s\n", test.name);
      for (size_t i = 0; i < problems.size() && i < 10; i++)
        printf("  %s\n", problems[i].c_str());
      failed++;
    }
  }
  if (passed + failed == 0) {
    printf("no test named %s\n", argc > 1 ? argv[1] : "");
    failed = 1;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
