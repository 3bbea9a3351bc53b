#pragma once

#include <array>
#include <cstddef>
#include <cstdint>

namespace dpp {

// sizes
constexpr unsigned kChannels = 16;
constexpr unsigned kMarkerInput = 16;
constexpr unsigned kMergeInputs = 17;
constexpr unsigned kSampleBits = 14;
constexpr unsigned kClusterSlots = 32;
constexpr unsigned kBins = 2048;
constexpr unsigned kRois = 8;
constexpr unsigned kSettlingSamples = 1024;
constexpr uint64_t kCoarseMask = (uint64_t(1) << 48) - 1;
constexpr uint64_t kTimestampMask = (uint64_t(1) << 52) - 1;
constexpr uint64_t kCounterMask = (uint64_t(1) << 48) - 1;

// event flags
constexpr uint8_t kFlagNoEnergy = 1u << 0;
constexpr uint8_t kFlagClipped = 1u << 1;
constexpr uint8_t kFlagEarly = 1u << 2;

// marker kinds
constexpr uint8_t kMarkBoundary = 0;
constexpr uint8_t kMarkStart = 1;
constexpr uint8_t kMarkStop = 2;
constexpr uint8_t kMarkDead = 3;
constexpr uint8_t kMarkAlive = 4;

// coincidence modes
constexpr uint8_t kCoincPass = 0;
constexpr uint8_t kCoincSum = 1;
constexpr uint8_t kCoincReject = 2;

// channel settings, same fields as channel_cfg_t
struct ChannelConfig {
    bool enable = false;
    uint8_t fast_k = 4;
    uint8_t fast_m = 2;
    uint16_t fast_thresh = 600;
    uint16_t arm_level = 75;
    uint8_t slow_k = 32;
    uint8_t slow_m = 8;
    uint16_t peak_delay = 36;
    uint16_t pileup_len = 44;
    uint16_t reset_thresh = 2000;
    uint16_t inhibit_len = 100;
    uint8_t bl_shift = 6;
    uint8_t energy_shift = 0;
    uint16_t gain = 16384;
    int16_t offset = 0;
};

// channel -> merge record (event_t); ts holds {coarse[47:0], fine[3:0]}
struct Event {
    uint64_t ts = 0;
    uint16_t energy = 0;
    uint8_t flags = 0;
};

inline bool operator==(const Event& a, const Event& b) {
    return a.ts == b.ts && a.energy == b.energy && a.flags == b.flags;
}

// merge -> coincidence record (stream_t); markers keep their payload in
// ev.energy (payload[15:0]) and ev.flags (payload[19:16])
struct StreamItem {
    bool marker = false;
    uint8_t source = 0;
    Event ev;
};

inline bool operator==(const StreamItem& a, const StreamItem& b) {
    return a.marker == b.marker && a.source == b.source && a.ev == b.ev;
}

// coincidence output (cluster_t)
struct Cluster {
    bool marker = false;
    uint8_t source = 0;
    uint8_t mult = 0;
    uint8_t flags = 0;
    uint16_t energy = 0;
    uint64_t ts = 0;
};

inline bool operator==(const Cluster& a, const Cluster& b) {
    return a.marker == b.marker && a.source == b.source && a.mult == b.mult && a.flags == b.flags &&
           a.energy == b.energy && a.ts == b.ts;
}

// cell map entry (cell_t)
struct Cell {
    bool enable = false;
    uint8_t row = 0;
    uint8_t col = 0;
};

using CellMap = std::array<Cell, kChannels>;

// coincidence settings (coinc_cfg_t plus the cell map); slots = 0 means unlimited
struct CoincConfig {
    uint8_t mode = kCoincPass;
    uint16_t window = 160;
    CellMap cells{};
    unsigned slots = kClusterSlots;
    bool diagonal = false;
};

// region of interest (roi_t), bins lo to hi inclusive; lo > hi counts nothing
struct Roi {
    uint16_t lo = kBins - 1;
    uint16_t hi = 0;
};

using RoiTable = std::array<std::array<Roi, kRois>, kChannels>;

// one sample index of all channels, bit 15 = lane invalid
using SampleWord = std::array<uint16_t, kChannels>;

// running channel counters, 48 bits each
struct CounterSet {
    uint64_t real = 0;
    uint64_t live = 0;
    uint64_t input = 0;
};

inline uint64_t make_ts(uint64_t coarse, unsigned fine) {
    return ((coarse & kCoarseMask) << 4) | (fine & 15u);
}

inline StreamItem make_marker(uint8_t kind, uint64_t ts, uint32_t payload) {
    StreamItem item;
    item.marker = true;
    item.source = kind;
    item.ev.ts = ts;
    item.ev.energy = uint16_t(payload & 0xFFFF);
    item.ev.flags = uint8_t((payload >> 16) & 15);
    return item;
}

inline uint32_t marker_payload(const Event& ev) {
    return uint32_t(ev.energy) | (uint32_t(ev.flags & 15) << 16);
}

// 4x4 detector, channel c at row c / 4 and column c % 4
CellMap square_cell_map();

}  // namespace dpp
