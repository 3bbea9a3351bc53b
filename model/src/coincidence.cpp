#include "dpp/coincidence.h"

#include <algorithm>
#include <cstdlib>

namespace dpp {

std::array<uint16_t, kChannels> neighbor_masks(const CellMap& cells, bool diagonal) {
    std::array<uint16_t, kChannels> masks{};
    for (unsigned c = 0; c < kChannels; ++c) {
        for (unsigned d = 0; d < kChannels; ++d) {
            if (c == d || !cells[c].enable || !cells[d].enable) continue;
            int dr = std::abs(int(cells[c].row) - int(cells[d].row));
            int dc = std::abs(int(cells[c].col) - int(cells[d].col));
            const bool adjacent = diagonal ? dr <= 1 && dc <= 1 : dr + dc == 1;
            if (adjacent) masks[c] |= uint16_t(1u << d);
        }
    }
    return masks;
}

Coincidence::Coincidence(const CoincConfig& config) : config_(config), neighbor_(neighbor_masks(config.cells, config.diagonal)) {}

void Coincidence::close_front(std::vector<Cluster>& out) {
    Slot s = slots_.front();
    slots_.erase(slots_.begin());

    if (s.marker) {
        Cluster c;
        c.marker = true;
        c.source = s.marker_item.source;
        c.mult = 0;
        c.flags = s.marker_item.ev.flags;
        c.energy = s.marker_item.ev.energy;
        c.ts = s.marker_item.ev.ts;
        out.push_back(c);
        return;
    }
    if (s.noenergy) {
        ++pileup_drops_;
        return;
    }
    if (config_.mode == kCoincReject && s.mult > 1) {
        ++rejected_;
        return;
    }
    Cluster c;
    c.source = s.max_channel;
    c.mult = uint8_t(std::min(s.mult, 31u));
    c.energy = uint16_t(std::min<uint32_t>(s.sum, 65535));
    c.flags = uint8_t((s.clipped || s.sum > 65535 ? kFlagClipped : 0) | (s.early ? kFlagEarly : 0));
    c.ts = s.seed;
    out.push_back(c);
}

void Coincidence::advance(uint64_t stream_time, std::vector<Cluster>& out) {
    while (!slots_.empty() && slots_.front().seed + config_.window <= stream_time) close_front(out);
}

void Coincidence::flush(std::vector<Cluster>& out) {
    while (!slots_.empty()) close_front(out);
}

void Coincidence::make_room(std::vector<Cluster>& out) {
    if (config_.slots == 0 || slots_.size() < config_.slots) return;
    ++early_closes_;
    if (!slots_.front().marker) slots_.front().early = true;
    close_front(out);
}

void Coincidence::push(const StreamItem& item, std::vector<Cluster>& out) {
    // pass mode: no clustering
    if (config_.mode == kCoincPass) {
        Cluster c;
        c.marker = item.marker;
        c.source = item.source;
        c.mult = item.marker ? 0 : 1;
        c.flags = item.ev.flags;
        c.energy = item.ev.energy;
        c.ts = item.ev.ts;
        out.push_back(c);
        return;
    }

    advance(item.ev.ts, out);

    if (item.marker) {
        make_room(out);
        Slot s;
        s.marker = true;
        s.marker_item = item;
        s.seed = item.ev.ts;
        slots_.push_back(s);
        peak_open_ = std::max(peak_open_, slots_.size());
        return;
    }

    const unsigned c = item.source & 15u;
    const uint16_t bit = uint16_t(1u << c);
    const bool noenergy = item.ev.flags & kFlagNoEnergy;
    const bool clipped = item.ev.flags & kFlagClipped;

    // candidates, oldest first
    std::vector<size_t> candidates;
    for (size_t i = 0; i < slots_.size(); ++i) {
        const Slot& s = slots_[i];
        if (!s.marker && (s.accept & bit) && !(s.members & bit)) candidates.push_back(i);
    }

    if (candidates.empty()) {
        make_room(out);
        Slot s;
        s.seed = item.ev.ts;
        s.sum = item.ev.energy;
        s.mult = 1;
        s.max_energy = item.ev.energy;
        s.max_channel = uint8_t(c);
        s.members = bit;
        s.accept = neighbor_[c];
        s.noenergy = noenergy;
        s.clipped = clipped;
        slots_.push_back(s);
        peak_open_ = std::max(peak_open_, slots_.size());
        return;
    }

    // join the oldest candidate and fold the others into it
    Slot& target = slots_[candidates[0]];
    uint16_t accept = target.accept;
    for (size_t k = 1; k < candidates.size(); ++k) {
        const Slot& other = slots_[candidates[k]];
        target.sum += other.sum;
        target.mult += other.mult;
        target.members |= other.members;
        accept |= other.accept;
        if (other.max_energy > target.max_energy ||
            (other.max_energy == target.max_energy && other.max_channel < target.max_channel)) {
            target.max_energy = other.max_energy;
            target.max_channel = other.max_channel;
        }
        target.noenergy |= other.noenergy;
        target.clipped |= other.clipped;
        target.early |= other.early;
    }
    target.accept = accept & uint16_t(~target.members);

    target.sum += item.ev.energy;
    target.mult += 1;
    target.members |= bit;
    if (item.ev.energy > target.max_energy || (item.ev.energy == target.max_energy && c < target.max_channel)) {
        target.max_energy = item.ev.energy;
        target.max_channel = uint8_t(c);
    }
    target.noenergy |= noenergy;
    target.clipped |= clipped;
    target.accept = uint16_t((target.accept | neighbor_[c]) & ~target.members);

    for (size_t k = candidates.size(); k-- > 1;) slots_.erase(slots_.begin() + long(candidates[k]));
}

}  // namespace dpp
