#include <cstdint>
#include <cstdio>
#include <memory>

#include "host_model.h"

namespace {

std::unique_ptr<host::Model> phy;

}  // namespace

extern "C" {

void host_create() { phy = std::make_unique<host::Model>(); }

void host_rx_edge(unsigned char rising, char *nibble, char *ctl) {
  uint8_t value = 0;
  bool valid = false;
  phy->transmit_edge(rising != 0, value, valid);
  *nibble = char(value & 15);
  *ctl = char(valid ? 1 : 0);
}

void host_tx_edge(unsigned char rising, char nibble, char ctl) {
  phy->receive_edge(rising != 0, uint8_t(nibble) & 15, (ctl & 1) != 0);
}

void host_send_arp(int target_ip) { phy->send_arp_request(uint32_t(target_ip)); }

int host_arp_reply(long long *mac, int *ip) {
  if (phy->arp_replies.empty())
    return 0;
  *mac = (long long)phy->arp_replies.front().mac;
  *ip = int(phy->arp_replies.front().ip);
  return int(phy->arp_replies.size());
}

void host_send_read(int sequence, int address) {
  phy->send_command(uint32_t(sequence), {{false, uint16_t(address), 0}});
}

int host_read_reply(int sequence, int *status, int *data) {
  for (const host::Reply &reply : phy->replies)
    if (reply.sequence == uint32_t(sequence) && reply.results.size() == 1) {
      *status = reply.results[0].status;
      *data = int(reply.results[0].data);
      return 1;
    }
  return 0;
}

int host_error_count() {
  for (const std::string &text : phy->errors)
    printf("info  host: %s\n", text.c_str());
  return int(phy->errors.size());
}

long long host_frames() { return (long long)phy->frames_received; }
}
