#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "dpp/types.h"

namespace dpp {

// list word types, bits [63:60]
constexpr unsigned kWordEvent = 1;
constexpr unsigned kWordTime = 2;
constexpr unsigned kWordBoundary = 3;
constexpr unsigned kWordStart = 4;
constexpr unsigned kWordStop = 5;
constexpr unsigned kWordDead = 6;
constexpr unsigned kWordAlive = 7;
constexpr unsigned kWordGap = 8;
constexpr unsigned kWordPixel = 9;

constexpr uint8_t kGapEvents = 0;
constexpr uint8_t kGapRecords = 1;

// pixel record
constexpr unsigned kRecordVersion = 2;
constexpr unsigned kRecordHeaderWords = 4;
constexpr unsigned kRecordCounters = 4 + kRois / 2;
constexpr unsigned kRecordChannelWords = kRecordCounters + kBins / 4;
constexpr unsigned kRecordWords = kRecordHeaderWords + kChannels * kRecordChannelWords;
constexpr unsigned kRecordBytes = kRecordWords * 8;

// A BOUNDARY marker less than this many samples after the marker that began the
// last readout is merged into the open pixel.
constexpr uint64_t kReadoutSamples = 20480;

// list word encodings
uint64_t encode_event(const Cluster& cluster);
uint64_t encode_time(uint64_t ts);
uint64_t encode_marker(const Cluster& marker);
uint64_t encode_gap(uint8_t what, uint32_t count);

// Clusters to list words. Only START .. STOP (inclusive) in stream order is recorded.
// A TIME word goes ahead of any timed word whose ts[51:32] differs from that of
// the last TIME word, and ahead of the first timed word after START or after a GAP.
class ListPacker {
public:
    void push(const Cluster& cluster, std::vector<uint64_t>& out);
    // writes a GAP word for items dropped after the packer
    void report_drops(uint8_t what, uint32_t count, std::vector<uint64_t>& out);
    bool recording() const { return recording_; }

private:
    void timed(uint64_t ts, uint64_t word, std::vector<uint64_t>& out);

    bool recording_ = false;
    bool time_valid_ = false;
    uint64_t time_high_ = 0;
};

// Spectra, counters and pixel records for mapping mode.
class PixelBuilder {
public:
    explicit PixelBuilder(uint64_t readout_samples = kReadoutSamples);
    explicit PixelBuilder(const RoiTable& rois, uint64_t readout_samples = kReadoutSamples);

    // new bounds apply from the next event; the hardware takes them only while stopped
    void set_rois(const RoiTable& rois) { rois_ = rois; }
    // region counters saturate here, narrowed only by tests that cannot reach 2^32 events
    void set_roi_limit(uint32_t limit) { roi_limit_ = limit; }

    // counter sets of all channels at a boundary, start or stop sample; a latch that
    // finds four sets waiting is lost, and its marker later goes on without a set
    void latch(const std::array<CounterSet, kChannels>& sets);
    // appends each finished record (kRecordWords words) to out
    void push(const Cluster& cluster, std::vector<uint64_t>& out);

    bool recording() const { return recording_; }
    size_t queue_depth() const { return queue_.size(); }
    uint64_t records() const { return records_; }
    uint64_t merged_advances() const { return merged_total_; }
    uint64_t lost_latches() const { return lost_total_; }
    uint16_t bin(unsigned channel, unsigned index) const { return bins_[channel][index]; }
    uint64_t output(unsigned channel) const { return output_[channel]; }
    uint32_t roi_count(unsigned channel, unsigned region) const { return roi_counts_[channel][region]; }
    const RoiTable& rois() const { return rois_; }
    uint32_t roi_limit() const { return roi_limit_; }

private:
    void clear_bank();

    struct Latched {
        bool lost;
        std::array<CounterSet, kChannels> sets;
    };

    uint64_t readout_samples_;
    RoiTable rois_{};
    uint32_t roi_limit_ = 0xFFFFFFFFu;
    std::deque<Latched> queue_;
    unsigned waiting_ = 0;
    std::array<CounterSet, kChannels> base_{};
    bool base_lost_ = false;
    std::array<std::array<uint16_t, kBins>, kChannels> bins_{};
    std::array<uint64_t, kChannels> output_{};
    std::array<std::array<uint32_t, kRois>, kChannels> roi_counts_{};
    uint16_t overflow_ = 0;
    bool recording_ = false;
    uint32_t pixel_count_ = 0;
    uint32_t open_pixel_ = 0;
    uint32_t merged_ = 0;
    uint64_t open_ts_ = 0;
    bool readout_ = false;
    uint64_t readout_end_ = 0;
    uint64_t records_ = 0;
    uint64_t merged_total_ = 0;
    uint64_t lost_total_ = 0;
};

// field access for readers and tests
struct PixelRecordView {
    explicit PixelRecordView(const uint64_t* words) : w(words) {}
    unsigned type() const { return unsigned(w[0] >> 60); }
    unsigned version() const { return unsigned((w[0] >> 52) & 0xFF); }
    unsigned channels() const { return unsigned((w[0] >> 32) & 0xFF); }
    uint32_t length() const { return uint32_t(w[0]); }
    uint32_t pixel() const { return uint32_t(w[1] >> 32); }
    uint16_t merged() const { return uint16_t(w[1] >> 16); }
    uint16_t counters() const { return uint16_t(w[1]); }
    uint64_t start_ts() const { return w[2] & kTimestampMask; }
    uint16_t overflow() const { return uint16_t(w[3] >> 48); }
    uint64_t real(unsigned c) const { return w[kRecordHeaderWords + c * kRecordChannelWords + 0]; }
    uint64_t live(unsigned c) const { return w[kRecordHeaderWords + c * kRecordChannelWords + 1]; }
    uint64_t input(unsigned c) const { return w[kRecordHeaderWords + c * kRecordChannelWords + 2]; }
    uint64_t output(unsigned c) const { return w[kRecordHeaderWords + c * kRecordChannelWords + 3]; }
    uint32_t roi(unsigned c, unsigned r) const {
        return uint32_t(w[kRecordHeaderWords + c * kRecordChannelWords + 4 + r / 2] >> (32 * (r % 2)));
    }
    uint16_t bin(unsigned c, unsigned b) const {
        return uint16_t(w[kRecordHeaderWords + c * kRecordChannelWords + kRecordCounters + b / 4] >> (16 * (b % 4)));
    }
    const uint64_t* w;
};

}  // namespace dpp
