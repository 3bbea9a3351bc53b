#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "dpp/types.h"

namespace dpp {

// neighbor masks of the cell map: same row or column, the other one step away,
// or with diagonal set any other enabled cell within one row and one column
std::array<uint16_t, kChannels> neighbor_masks(const CellMap& cells, bool diagonal = false);

// Clusters the ordered stream. Every slot closes when seed + window <= t for
// the timestamp t of the next item or the stream time; clusters leave in seed order.
class Coincidence {
public:
    explicit Coincidence(const CoincConfig& config = CoincConfig());

    void push(const StreamItem& item, std::vector<Cluster>& out);
    void advance(uint64_t stream_time, std::vector<Cluster>& out);
    void flush(std::vector<Cluster>& out);

    // counters
    uint64_t early_closes() const { return early_closes_; }
    uint64_t rejected() const { return rejected_; }
    uint64_t pileup_drops() const { return pileup_drops_; }

    size_t open_slots() const { return slots_.size(); }
    size_t peak_open_slots() const { return peak_open_; }
    const std::array<uint16_t, kChannels>& masks() const { return neighbor_; }

private:
    struct Slot {
        bool marker = false;
        StreamItem marker_item;
        uint64_t seed = 0;
        uint32_t sum = 0;
        unsigned mult = 0;
        uint16_t max_energy = 0;
        uint8_t max_channel = 0;
        uint16_t members = 0;
        uint16_t accept = 0;
        bool noenergy = false;
        bool clipped = false;
        bool early = false;
    };

    void close_front(std::vector<Cluster>& out);
    void make_room(std::vector<Cluster>& out);

    CoincConfig config_;
    std::array<uint16_t, kChannels> neighbor_{};
    std::vector<Slot> slots_;  // in seed order
    size_t peak_open_ = 0;
    uint64_t early_closes_ = 0;
    uint64_t rejected_ = 0;
    uint64_t pileup_drops_ = 0;
};

}  // namespace dpp
