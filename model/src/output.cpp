#include "dpp/output.h"

#include <stdexcept>

namespace dpp {

uint64_t encode_event(const Cluster& c) {
    return (uint64_t(kWordEvent) << 60) | (uint64_t(c.source & 15) << 56) | (uint64_t(c.mult & 31) << 51) |
           (uint64_t(c.flags & 7) << 48) | (uint64_t(c.energy) << 32) | (c.ts & 0xFFFFFFFFull);
}

uint64_t encode_time(uint64_t ts) { return (uint64_t(kWordTime) << 60) | (ts & kTimestampMask); }

uint64_t encode_gap(uint8_t what, uint32_t count) {
    return (uint64_t(kWordGap) << 60) | (uint64_t(what & 15) << 56) | count;
}

uint64_t encode_marker(const Cluster& m) {
    const uint32_t payload = uint32_t(m.energy) | (uint32_t(m.flags & 15) << 16);
    const uint64_t low = m.ts & 0xFFFFFFFFull;
    switch (m.source) {
    case kMarkBoundary:
        return (uint64_t(kWordBoundary) << 60) | (uint64_t(payload) << 32) | low;
    case kMarkStart:
        return (uint64_t(kWordStart) << 60) | (uint64_t(payload & 0xFF) << 52) | (m.ts & kTimestampMask);
    case kMarkStop:
        return (uint64_t(kWordStop) << 60) | (m.ts & kTimestampMask);
    case kMarkDead:
        return (uint64_t(kWordDead) << 60) | (uint64_t(m.energy) << 32) | low;
    case kMarkAlive:
        return (uint64_t(kWordAlive) << 60) | (uint64_t(m.energy) << 32) | low;
    default:
        throw std::invalid_argument("unknown marker kind");
    }
}

void ListPacker::timed(uint64_t ts, uint64_t word, std::vector<uint64_t>& out) {
    const uint64_t high = (ts & kTimestampMask) >> 32;
    if (!time_valid_ || high != time_high_) {
        out.push_back(encode_time(ts));
        time_valid_ = true;
        time_high_ = high;
    }
    out.push_back(word);
}

void ListPacker::push(const Cluster& c, std::vector<uint64_t>& out) {
    if (c.marker && c.source == kMarkStart) {
        recording_ = true;
        time_valid_ = false;
        out.push_back(encode_marker(c));
        return;
    }
    if (!recording_) return;
    if (!c.marker) {
        timed(c.ts, encode_event(c), out);
        return;
    }
    switch (c.source) {
    case kMarkStop:
        out.push_back(encode_marker(c));
        recording_ = false;
        break;
    case kMarkBoundary:
    case kMarkDead:
    case kMarkAlive:
        timed(c.ts, encode_marker(c), out);
        break;
    default:
        break;
    }
}

void ListPacker::report_drops(uint8_t what, uint32_t count, std::vector<uint64_t>& out) {
    out.push_back(encode_gap(what, count));
    time_valid_ = false;
}

PixelBuilder::PixelBuilder(uint64_t readout_samples) : readout_samples_(readout_samples) {}

PixelBuilder::PixelBuilder(const RoiTable& rois, uint64_t readout_samples)
    : readout_samples_(readout_samples), rois_(rois) {}

void PixelBuilder::latch(const std::array<CounterSet, kChannels>& sets) {
    if (waiting_ >= 4) {
        ++lost_total_;
        queue_.push_back({true, {}});
        return;
    }
    ++waiting_;
    queue_.push_back({false, sets});
}

void PixelBuilder::clear_bank() {
    for (auto& b : bins_) b.fill(0);
    output_.fill(0);
    for (auto& counts : roi_counts_) counts.fill(0);
    overflow_ = 0;
}

void PixelBuilder::push(const Cluster& c, std::vector<uint64_t>& out) {
    if (!c.marker) {
        if (!recording_ || (c.flags & kFlagNoEnergy)) return;
        const unsigned ch = c.source & 15u;
        const unsigned index = c.energy >> 5;
        uint16_t& bin = bins_[ch][index];
        if (bin == 0xFFFF) overflow_ |= uint16_t(1u << ch);
        else ++bin;
        ++output_[ch];

        // a hit lost on a full bin still counts in its regions, as it does in the output count
        for (unsigned r = 0; r < kRois; ++r) {
            const Roi& roi = rois_[ch][r];
            uint32_t& count = roi_counts_[ch][r];
            if (roi.lo <= index && index <= roi.hi && count < roi_limit_) ++count;
        }
        return;
    }

    if (c.source != kMarkStart && c.source != kMarkBoundary && c.source != kMarkStop) return;
    if (queue_.empty()) throw std::runtime_error("START, BOUNDARY or STOP marker ahead of its latch");
    const Latched latched = queue_.front();
    queue_.pop_front();
    if (!latched.lost) --waiting_;
    const std::array<CounterSet, kChannels>& set = latched.sets;

    if (c.source == kMarkStart) {
        if (recording_) return;
        base_ = set;
        base_lost_ = latched.lost;
        clear_bank();
        recording_ = true;
        pixel_count_ = 0;
        open_pixel_ = 0;
        merged_ = 0;
        open_ts_ = c.ts;
        readout_ = false;
        return;
    }
    if (!recording_) return;
    ++pixel_count_;

    // an advance within one readout time of the pixel's opening, or one without a set, joins the
    // open pixel; a stop always closes it, the hardware waiting for a readout that is still running
    const uint64_t coarse = c.ts >> 4;
    if (c.source == kMarkStop) recording_ = false;
    if (c.source == kMarkBoundary && (latched.lost || (readout_ && coarse < readout_end_))) {
        ++merged_;
        ++merged_total_;
        return;
    }

    const size_t first = out.size();
    out.resize(first + kRecordWords, 0);
    uint64_t* w = &out[first];
    w[0] = (uint64_t(kWordPixel) << 60) | (uint64_t(kRecordVersion) << 52) | (uint64_t(kChannels) << 32) | kRecordBytes;
    w[1] = (uint64_t(open_pixel_) << 32) | (uint64_t(merged_ & 0xFFFF) << 16) | kRecordCounters;
    w[2] = open_ts_ & kTimestampMask;
    w[3] = uint64_t(overflow_) << 48;
    // a pixel missing its opening or closing set reports no real time, live time or input count
    const bool blank = base_lost_ || latched.lost;
    for (unsigned ch = 0; ch < kChannels; ++ch) {
        uint64_t* cw = w + kRecordHeaderWords + ch * kRecordChannelWords;
        if (!blank) {
            cw[0] = (set[ch].real - base_[ch].real) & kCounterMask;
            cw[1] = (set[ch].live - base_[ch].live) & kCounterMask;
            cw[2] = (set[ch].input - base_[ch].input) & kCounterMask;
        }
        cw[3] = output_[ch] & 0xFFFFFFFFu;  // the banks keep a 32-bit count that wraps
        for (unsigned k = 0; k < kRois / 2; ++k)
            cw[4 + k] = uint64_t(roi_counts_[ch][2 * k]) | (uint64_t(roi_counts_[ch][2 * k + 1]) << 32);
        for (unsigned b = 0; b < kBins; ++b) cw[kRecordCounters + b / 4] |= uint64_t(bins_[ch][b]) << (16 * (b % 4));
    }
    ++records_;

    base_ = set;
    base_lost_ = latched.lost;
    clear_bank();
    open_pixel_ = pixel_count_;
    merged_ = 0;
    open_ts_ = c.ts;
    readout_ = true;
    readout_end_ = coarse + readout_samples_;
}

}  // namespace dpp
