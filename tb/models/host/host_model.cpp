#include "host_model.h"

#include <algorithm>
#include <cstdio>

namespace host {

namespace {

void put16(Bytes &out, uint32_t value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}

void put32(Bytes &out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value);
}

void put48(Bytes &out, uint64_t value) {
  put16(out, uint32_t(value >> 32));
  put32(out, uint32_t(value));
}

void put64(Bytes &out, uint64_t value) {
  put32(out, uint32_t(value >> 32));
  put32(out, uint32_t(value));
}

uint32_t get16(const uint8_t *p) { return (uint32_t(p[0]) << 8) | p[1]; }
uint32_t get32(const uint8_t *p) { return (get16(p) << 16) | get16(p + 2); }
uint64_t get48(const uint8_t *p) { return (uint64_t(get16(p)) << 32) | get32(p + 2); }
uint64_t get64(const uint8_t *p) { return (uint64_t(get32(p)) << 32) | get32(p + 4); }

std::string hex(uint64_t value) {
  char text[32];
  snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

}  // namespace

uint32_t crc32(const uint8_t *data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

uint16_t internet_checksum(const uint8_t *data, size_t length, uint32_t initial) {
  uint64_t sum = initial;
  for (size_t i = 0; i < length; i++)
    sum += (i & 1) ? data[i] : uint32_t(data[i]) << 8;
  while (sum >> 16)
    sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

Model::Model(const Config &config) : config_(config) {}

void Model::error(const std::string &text) { errors.push_back(text); }

// device to host

void Model::receive_edge(bool rising, uint8_t nibble, bool ctl) {
  if (rising) {
    low_nibble_ = nibble & 15;
    rising_ctl_ = ctl;
  } else {
    receive_byte(uint8_t(low_nibble_ | (nibble << 4)), rising_ctl_, rising_ctl_ != ctl);
  }
}

void Model::receive_byte(uint8_t byte, bool enable, bool error_flag) {
  if (enable) {
    if (!enabled_ && idle_ < 12)
      error("inter-frame gap of " + std::to_string(idle_) + " byte times");
    enabled_ = true;
    incoming_.push_back(byte);
    if (error_flag)
      error_seen_ = true;
  } else {
    if (enabled_)
      frame_done();
    enabled_ = false;
    if (idle_ < 1000)
      idle_++;
    if (error_flag)
      error("transmit error outside a frame");
  }
  if (enable)
    idle_ = 0;
}

void Model::frame_done() {
  Bytes wire;
  wire.swap(incoming_);
  bool bad = error_seen_;
  error_seen_ = false;
  std::string reason;

  size_t start = 0;
  while (start < wire.size() && wire[start] == 0x55)
    start++;
  if (bad)
    reason = "transmit error";
  else if (start != 7 || start >= wire.size() || wire[start] != 0xD5)
    reason = "bad preamble";
  else if (wire.size() - start - 1 < 64)
    reason = "runt frame of " + std::to_string(wire.size() - start - 1) + " bytes";
  else {
    const uint8_t *frame = wire.data() + start + 1;
    size_t length = wire.size() - start - 1;
    uint32_t fcs = frame[length - 4] | (frame[length - 3] << 8) | (frame[length - 2] << 16) |
                   (uint32_t(frame[length - 1]) << 24);
    if (crc32(frame, length - 4) != fcs)
      reason = "bad FCS";
    else {
      frames_received++;
      handle_frame(Bytes(frame, frame + length - 4));
      return;
    }
  }
  bad_frames++;
  if (!tolerate_bad_frames)
    error("frame dropped: " + reason);
}

void Model::handle_frame(const Bytes &frame) {
  const uint8_t *p = frame.data();
  if (get48(p) != config_.host_mac && get48(p) != 0xFFFFFFFFFFFFull) {
    error("frame to a foreign address " + hex(get48(p)));
    return;
  }
  if (get48(p + 6) != config_.device_mac)
    error("frame from a foreign address " + hex(get48(p + 6)));

  uint32_t ethertype = get16(p + 12);
  if (ethertype == 0x0806) {
    const uint8_t *a = p + 14;
    if (get16(a) != 1 || get16(a + 2) != 0x0800 || a[4] != 6 || a[5] != 4 || get16(a + 6) != 2) {
      error("malformed ARP reply");
      return;
    }
    if (get48(a + 18) != config_.host_mac || get32(a + 24) != config_.host_ip)
      error("ARP reply to the wrong target");
    arp_replies.push_back({get48(a + 8), get32(a + 14)});
    return;
  }
  if (ethertype != 0x0800) {
    error("unexpected ethertype " + hex(ethertype));
    return;
  }

  const uint8_t *ip = p + 14;
  size_t total = get16(ip + 2);
  if (ip[0] != 0x45 || total + 14 > frame.size() || total < 20) {
    error("malformed IPv4 header");
    return;
  }
  if (internet_checksum(ip, 20) != 0)
    error("bad IPv4 header checksum");
  if (get32(ip + 12) != config_.device_ip || get32(ip + 16) != config_.host_ip)
    error("IPv4 addresses wrong");
  if ((get16(ip + 6) & 0x3FFF) != 0)
    error("fragmented IPv4 packet");
  if (frame.size() > 14 + total) {
    for (size_t i = 14 + total; i < frame.size(); i++)
      if (frame[i] != 0)
        error("nonzero padding");
    if (frame.size() != 60)
      error("padding beyond the minimum frame");
  }

  if (ip[9] == 1) {
    const uint8_t *icmp = ip + 20;
    size_t length = total - 20;
    if (length < 8 || icmp[0] != 0 || icmp[1] != 0) {
      error("malformed echo reply");
      return;
    }
    if (internet_checksum(icmp, length) != 0)
      error("bad ICMP checksum");
    echo_replies.push_back({uint16_t(get16(icmp + 4)), uint16_t(get16(icmp + 6)),
                            Bytes(icmp + 8, icmp + length)});
  } else if (ip[9] == 17) {
    handle_udp(ip, total);
  } else {
    error("unexpected IP protocol");
  }
}

void Model::handle_udp(const uint8_t *ip, size_t total) {
  const uint8_t *udp = ip + 20;
  size_t length = get16(udp + 4);
  if (length != total - 20 || length < 8) {
    error("UDP length does not match IPv4 length");
    return;
  }
  if (get16(udp + 6) != 0) {
    uint32_t pseudo = get16(ip + 12) + get16(ip + 14) + get16(ip + 16) + get16(ip + 18) + 17 + length;
    if (internet_checksum(udp, length, pseudo) != 0)
      error("bad UDP checksum");
  }
  const uint8_t *payload = udp + 8;
  size_t size = length - 8;
  uint32_t source = get16(udp);
  uint32_t target = get16(udp + 2);

  if (source == 7700) {
    if (target != config_.host_port)
      error("reply to the wrong port");
    if (size < 8 || payload[0] != 1 || payload[1] != 0x11) {
      error("malformed register reply");
      return;
    }
    size_t count = get16(payload + 2);
    if (size != 8 + 8 * count) {
      error("register reply length does not match its count");
      return;
    }
    Reply reply;
    reply.sequence = get32(payload + 4);
    reply.payload.assign(payload, payload + size);
    for (size_t i = 0; i < count; i++) {
      const uint8_t *entry = payload + 8 + 8 * i;
      reply.results.push_back({entry[0], uint16_t(get16(entry + 2)), get32(entry + 4)});
    }
    replies.push_back(reply);
  } else if (source == 7701) {
    if (target != config_.stream_port)
      error("data packet to the wrong port");
    handle_data(payload, size);
  } else {
    error("UDP from unexpected port " + std::to_string(source));
  }
}

void Model::handle_data(const uint8_t *payload, size_t size) {
  if (size < 16 || payload[0] != 1 || payload[1] != 0x01) {
    error("malformed data packet");
    return;
  }
  size_t length = get16(payload + 2);
  uint32_t counter = get32(payload + 4);
  uint64_t offset = get64(payload + 8);
  if (length != size - 16 || length == 0 || length > 1024 || length % 8 != 0 || offset % 8 != 0) {
    error("data packet length " + std::to_string(length) + " at offset " + std::to_string(offset));
    return;
  }
  if (last_counter >= 0 && counter != uint32_t(last_counter + 1) && counter != 0)
    error("packet counter jumped from " + std::to_string(last_counter) + " to " + std::to_string(counter));
  last_counter = counter;
  data_packets++;
  if (verbose)
    printf("data packet %u offset %llu length %zu\n", counter, static_cast<unsigned long long>(offset), length);
  if (data_observer)
    data_observer(offset, payload + 16, length);

  if (drop_data > 0) {
    drop_data--;
    dropped_packets++;
    return;
  }
  int copies = 1;
  if (duplicate_data > 0) {
    duplicate_data--;
    copies = 2;
  }

  const uint8_t *data = payload + 16;
  for (int copy = 0; copy < copies; copy++) {
    uint64_t have = stream.size();
    if (offset > have) {
      gaps++;
      if (auto_resend && !stall)
        send_resend(have);
      continue;
    }
    if (offset < have)
      duplicate_packets++;
    for (size_t i = 0; i < length; i++) {
      uint64_t at = offset + i;
      if (at < have) {
        if (stream[at] != data[i]) {
          error("resent byte differs at offset " + std::to_string(at));
          break;
        }
      } else {
        stream.push_back(data[i]);
      }
    }
    if (auto_ack && !stall)
      send_ack(stream.size());
  }
}

void Model::end_stall() {
  stall = false;
  send_ack(stream.size());
}

// host to device

void Model::transmit_edge(bool rising, uint8_t &nibble, bool &ctl) {
  if (rising) {
    bool error_flag;
    transmit_byte(next_byte_, next_valid_, error_flag);
    nibble = next_byte_ & 15;
    ctl = next_valid_;
  } else {
    nibble = next_byte_ >> 4;
    ctl = next_valid_;
  }
}

void Model::transmit_byte(uint8_t &byte, bool &valid, bool &error_flag) {
  error_flag = false;
  if (gap_left_ > 0 || queue_.empty()) {
    if (gap_left_ > 0)
      gap_left_--;
    byte = 0;
    valid = false;
    return;
  }
  const Bytes &wire = queue_.front();
  byte = wire[position_++];
  valid = true;
  if (position_ == wire.size()) {
    queue_.pop_front();
    position_ = 0;
    gap_left_ = config_.gap;
  }
}

void Model::abort_transmit() {
  if (position_ > 0) {
    queue_.pop_front();
    position_ = 0;
  }
  gap_left_ = 0;
}

void Model::send_frame(const Bytes &frame, bool corrupt_fcs) {
  Bytes body = frame;
  while (body.size() < 60)
    body.push_back(0);
  uint32_t fcs = crc32(body.data(), body.size());
  if (corrupt_fcs)
    fcs ^= 0x00010000;
  Bytes wire(7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), body.begin(), body.end());
  for (int i = 0; i < 4; i++)
    wire.push_back(uint8_t(fcs >> (8 * i)));
  queue_.push_back(wire);
}

Bytes Model::ethernet_header(uint64_t target_mac, uint16_t ethertype) const {
  Bytes out;
  put48(out, target_mac);
  put48(out, config_.host_mac);
  put16(out, ethertype);
  return out;
}

Bytes Model::ip_header(uint8_t protocol, size_t payload_length, uint32_t target_ip) const {
  Bytes out;
  out.push_back(0x45);
  out.push_back(0);
  put16(out, uint32_t(20 + payload_length));
  put16(out, identification_);
  put16(out, 0x4000);
  out.push_back(64);
  out.push_back(protocol);
  put16(out, 0);
  put32(out, config_.host_ip);
  put32(out, target_ip);
  uint16_t sum = internet_checksum(out.data(), out.size());
  out[10] = uint8_t(sum >> 8);
  out[11] = uint8_t(sum);
  return out;
}

void Model::send_arp_request(uint32_t target_ip) {
  Bytes frame = ethernet_header(0xFFFFFFFFFFFFull, 0x0806);
  put16(frame, 1);
  put16(frame, 0x0800);
  frame.push_back(6);
  frame.push_back(4);
  put16(frame, 1);
  put48(frame, config_.host_mac);
  put32(frame, config_.host_ip);
  put48(frame, 0);
  put32(frame, target_ip);
  send_frame(frame);
}

void Model::send_echo(uint16_t identifier, uint16_t sequence, const Bytes &data,
                      uint64_t target_mac, bool corrupt_fcs, bool corrupt_ip) {
  Bytes icmp;
  icmp.push_back(8);
  icmp.push_back(0);
  put16(icmp, 0);
  put16(icmp, identifier);
  put16(icmp, sequence);
  icmp.insert(icmp.end(), data.begin(), data.end());
  uint16_t sum = internet_checksum(icmp.data(), icmp.size());
  icmp[2] = uint8_t(sum >> 8);
  icmp[3] = uint8_t(sum);

  Bytes frame = ethernet_header(target_mac ? target_mac : config_.device_mac, 0x0800);
  Bytes ip = ip_header(1, icmp.size(), config_.device_ip);
  if (corrupt_ip)
    ip[11] ^= 0x40;
  frame.insert(frame.end(), ip.begin(), ip.end());
  frame.insert(frame.end(), icmp.begin(), icmp.end());
  identification_++;
  send_frame(frame, corrupt_fcs);
}

Bytes Model::udp_frame(uint16_t source_port, uint16_t target_port, const Bytes &payload,
                       bool with_checksum) const {
  Bytes udp;
  put16(udp, source_port);
  put16(udp, target_port);
  put16(udp, uint32_t(8 + payload.size()));
  put16(udp, 0);
  udp.insert(udp.end(), payload.begin(), payload.end());
  if (with_checksum) {
    uint32_t pseudo = (config_.host_ip >> 16) + (config_.host_ip & 0xFFFF) + (config_.device_ip >> 16) +
                      (config_.device_ip & 0xFFFF) + 17 + uint32_t(udp.size());
    uint16_t sum = internet_checksum(udp.data(), udp.size(), pseudo);
    if (sum == 0)
      sum = 0xFFFF;
    udp[6] = uint8_t(sum >> 8);
    udp[7] = uint8_t(sum);
  }
  Bytes frame = ethernet_header(config_.device_mac, 0x0800);
  Bytes ip = ip_header(17, udp.size(), config_.device_ip);
  frame.insert(frame.end(), ip.begin(), ip.end());
  frame.insert(frame.end(), udp.begin(), udp.end());
  return frame;
}

void Model::send_command(uint32_t sequence, const std::vector<RegisterOp> &ops) {
  Bytes payload;
  payload.push_back(1);
  payload.push_back(0x10);
  put16(payload, uint32_t(ops.size()));
  put32(payload, sequence);
  for (const RegisterOp &op : ops) {
    put32(payload, (op.write ? 0x80000000u : 0) | op.address);
    put32(payload, op.data);
  }
  send_frame(udp_frame(config_.host_port, 7700, payload));
  identification_++;
}

void Model::send_ack(uint64_t offset) {
  Bytes payload;
  payload.push_back(1);
  payload.push_back(0x02);
  put16(payload, 0);
  put32(payload, 0);
  put64(payload, offset);
  send_frame(udp_frame(config_.stream_port, 7701, payload, (acks_sent & 1) != 0));
  identification_++;
  acks_sent++;
}

void Model::send_resend(uint64_t offset) {
  Bytes payload;
  payload.push_back(1);
  payload.push_back(0x03);
  put16(payload, 0);
  put32(payload, 0);
  put64(payload, offset);
  send_frame(udp_frame(config_.stream_port, 7701, payload));
  identification_++;
  resends_sent++;
}

// cut detection on the received stream

namespace {

std::vector<uint64_t> stream_words(const Bytes &stream) {
  std::vector<uint64_t> words;
  for (size_t i = 0; i + 8 <= stream.size(); i += 8) {
    uint64_t w = 0;
    for (int b = 0; b < 8; b++)
      w |= uint64_t(stream[i + b]) << (8 * b);
    words.push_back(w);
  }
  return words;
}

bool gap_word(uint64_t w) { return (w >> 60) == 8 && ((w >> 56) & 15) <= 1 && ((w >> 32) & 0xFFFFFF) == 0; }

}  // namespace

std::vector<StreamCut> record_cuts(const Bytes &stream, bool ended) {
  std::vector<uint64_t> words = stream_words(stream);
  std::vector<StreamCut> cuts;
  size_t i = 0;
  while (i < words.size()) {
    uint64_t header = words[i];
    size_t length = uint32_t(header) / 8;
    if ((header >> 60) != 9 || length < 4 + 16 * 512) {
      i++;
      continue;
    }

    // A header word or a GAP word inside the record ends it. Bins can imitate either, so the word
    // after it must match too: the counter-word field of header word 1, or a header after a GAP word.
    uint64_t counters = (length - 4) / 16 - 512;
    auto next_record = [&](size_t k) {
      bool last = k + 1 >= words.size();
      if (words[k] == header)
        return last || (words[k + 1] & 0xFFFF) == counters;
      return gap_word(words[k]) && (last || words[k + 1] == header);
    };
    size_t end = std::min(i + length, words.size());
    size_t k = i + 1;
    while (k < end && !next_record(k))
      k++;
    if (k < end) {
      cuts.push_back({i, k - i, k, false});
      i = k;
      continue;
    }
    if (i + length > words.size()) {
      if (ended)
        cuts.push_back({i, words.size() - i, words.size(), false});
      break;
    }
    i += length;
  }
  return cuts;
}

std::vector<StreamCut> list_cuts(const Bytes &stream) {
  const uint64_t mask = (uint64_t(1) << 52) - 1;
  std::vector<uint64_t> words = stream_words(stream);
  std::vector<StreamCut> cuts;
  bool open = false;
  size_t run_first = 0;
  uint64_t last_time = 0;
  for (size_t i = 0; i < words.size(); i++) {
    uint64_t w = words[i];
    switch (w >> 60) {
      case 4:
        if (open)
          cuts.push_back({run_first, i - run_first, i, (w & mask) < last_time});
        open = true;
        run_first = i;
        last_time = w & mask;
        break;
      case 5:
        open = false;
        break;
      case 2:
        last_time = w & mask;
        break;
      default:
        break;
    }
  }
  return cuts;
}

}  // namespace host
