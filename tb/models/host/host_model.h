#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace host {

using Bytes = std::vector<uint8_t>;

uint32_t crc32(const uint8_t *data, size_t length);
uint16_t internet_checksum(const uint8_t *data, size_t length, uint32_t initial = 0);

struct RegisterOp {
  bool write;
  uint16_t address;
  uint32_t data;
};

struct RegisterResult {
  uint8_t status;
  uint16_t address;
  uint32_t data;
};

struct Reply {
  uint32_t sequence;
  std::vector<RegisterResult> results;
  Bytes payload;
};

struct EchoReply {
  uint16_t identifier;
  uint16_t sequence;
  Bytes data;
};

struct ArpReply {
  uint64_t mac;
  uint32_t ip;
};

struct Config {
  uint64_t host_mac = 0x02AABBCCDD01ull;
  uint32_t host_ip = 0xC0A80101;      // 192.168.1.1
  uint16_t host_port = 50000;
  uint16_t stream_port = 7701;
  uint64_t device_mac = 0x020000000001ull;
  uint32_t device_ip = 0xC0A8010A;    // 192.168.1.10
  int gap = 12;                       // idle byte times between frames sent
};

// A record or list run that a proc reset cut short: its first word, the words of it that arrived and
// the word that follows the cut. below_time tells whether the START after a cut list run carries a
// timestamp below the last full timestamp of that run.
struct StreamCut {
  size_t first;
  size_t present;
  size_t resume;
  bool below_time;
};

// cut records of a mapping stream, and with ended a last record still short of its length
std::vector<StreamCut> record_cuts(const Bytes &stream, bool ended);
// list runs that a START word follows without their STOP word
std::vector<StreamCut> list_cuts(const Bytes &stream);

// PHY and host on the far side of the RGMII pins. The device's transmit pins
// are fed in through receive_edge, the device's receive pins are driven from
// transmit_edge. Frames to the device queue up and leave back to back.
class Model {
 public:
  explicit Model(const Config &config = Config());

  // line side, per RGMII clock edge
  void receive_edge(bool rising, uint8_t nibble, bool ctl);
  void transmit_edge(bool rising, uint8_t &nibble, bool &ctl);

  // line side, per byte
  void receive_byte(uint8_t byte, bool enable, bool error);
  void transmit_byte(uint8_t &byte, bool &valid, bool &error);
  bool transmitting() const { return !queue_.empty() || position_ > 0; }
  // drop a frame cut by a link loss and start the next one at once
  void abort_transmit();

  // frames to the device, given without preamble and FCS
  void send_frame(const Bytes &frame, bool corrupt_fcs = false);
  void send_arp_request(uint32_t target_ip);
  void send_echo(uint16_t identifier, uint16_t sequence, const Bytes &data,
                 uint64_t target_mac = 0, bool corrupt_fcs = false, bool corrupt_ip = false);
  void send_command(uint32_t sequence, const std::vector<RegisterOp> &ops);
  void send_ack(uint64_t offset);
  void send_resend(uint64_t offset);
  Bytes udp_frame(uint16_t source_port, uint16_t target_port, const Bytes &payload,
                  bool with_checksum = true) const;

  // results
  std::deque<ArpReply> arp_replies;
  std::deque<EchoReply> echo_replies;
  std::deque<Reply> replies;
  std::vector<std::string> errors;
  uint64_t frames_received = 0;
  uint64_t bad_frames = 0;
  bool tolerate_bad_frames = false;

  // stream reassembly, cumulative acknowledgement as in the replay rules
  Bytes stream;
  uint64_t expected() const { return stream.size(); }
  uint64_t data_packets = 0;
  uint64_t dropped_packets = 0;
  uint64_t duplicate_packets = 0;
  uint64_t gaps = 0;
  uint64_t acks_sent = 0;
  uint64_t resends_sent = 0;
  int64_t last_counter = -1;
  int drop_data = 0;
  int duplicate_data = 0;
  bool stall = false;
  bool auto_ack = true;
  bool auto_resend = true;
  bool verbose = false;
  // sees every well-formed data packet before faults are applied
  std::function<void(uint64_t offset, const uint8_t *data, size_t length)> data_observer;
  void end_stall();

  const Config &config() const { return config_; }

 private:
  void error(const std::string &text);
  void frame_done();
  void handle_frame(const Bytes &frame);
  void handle_udp(const uint8_t *ip, size_t length);
  void handle_data(const uint8_t *payload, size_t length);
  Bytes ethernet_header(uint64_t target_mac, uint16_t ethertype) const;
  Bytes ip_header(uint8_t protocol, size_t payload_length, uint32_t target_ip) const;

  Config config_;

  // device to host
  Bytes incoming_;
  bool enabled_ = false;
  bool error_seen_ = false;
  uint8_t low_nibble_ = 0;
  bool rising_ctl_ = false;
  int idle_ = 1000;

  // host to device
  std::deque<Bytes> queue_;
  size_t position_ = 0;
  int gap_left_ = 0;
  uint8_t next_byte_ = 0;
  bool next_valid_ = false;
  uint16_t identification_ = 1;
};

}  // namespace host
