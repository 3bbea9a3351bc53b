#pragma once

#include <cstdint>

#include "dpp/types.h"

namespace spec {

// an event or a marker as it reaches the spectra and the list packer
inline dpp::Cluster event(unsigned channel, uint64_t ts, uint16_t energy, uint8_t flags = 0, uint8_t mult = 1) {
    dpp::Cluster c;
    c.source = uint8_t(channel);
    c.ts = ts;
    c.energy = energy;
    c.flags = flags;
    c.mult = mult;
    return c;
}

inline dpp::Cluster marker(uint8_t kind, uint64_t ts, uint32_t payload = 0) {
    dpp::Cluster c;
    c.marker = true;
    c.source = kind;
    c.ts = ts;
    c.energy = uint16_t(payload);
    c.flags = uint8_t((payload >> 16) & 15);
    return c;
}

}  // namespace spec
