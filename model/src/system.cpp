#include "dpp/system.h"

#include <limits>

namespace dpp {

System::System(const RegisterConfig& registers, const RunControl& control)
    : registers_(registers), control_(control), coincidence_(registers.coincidence()), pixels_(registers.rois()) {
    for (unsigned c = 0; c < kChannels; ++c) channels_[c].configure(registers.channel(c));
}

void System::marker(uint8_t kind, uint64_t index, uint32_t payload) {
    merger_.push(kMarkerInput, make_marker(kind, make_ts(index, 0), payload));
}

void System::step(uint64_t time_index, const std::array<uint16_t, kChannels>& words, bool gate) {
    const bool veto = registers_.gate_enable() && (gate != registers_.gate_active_low());

    // channels
    uint16_t valid = 0;
    for (unsigned c = 0; c < kChannels; ++c) {
        const bool ok = !(words[c] & 0x8000);
        if (ok) valid |= uint16_t(1u << c);
        events_.clear();
        channels_[c].step(time_index, uint16_t(words[c] & 0x3FFF), ok, veto, events_);
        for (const Event& ev : events_) merger_.push_event(c, ev);
    }

    // pixel control
    const bool mapping = registers_.mapping();
    auto latch = [&]() {
        if (!mapping) return;
        std::array<CounterSet, kChannels> sets;
        for (unsigned c = 0; c < kChannels; ++c) sets[c] = channels_[c].counters();
        pixels_.latch(sets);
    };
    auto due = [&](const std::vector<uint64_t>& list, size_t& next) {
        while (next < list.size() && list[next] < time_index) ++next;
        if (next < list.size() && list[next] == time_index) {
            ++next;
            return true;
        }
        return false;
    };
    const bool starting = due(control_.starts, next_start_) && !running_;
    if (starting) {
        running_ = true;
        pixel_number_ = 0;
        latch();
        marker(kMarkStart, time_index, registers_.run_number());
    }
    if (first_) valid_mask_ = valid;
    first_ = false;
    const uint16_t fell = uint16_t(valid_mask_ & ~valid);
    const uint16_t rose = uint16_t(~valid_mask_ & valid);
    valid_mask_ = valid;
    if (fell) marker(kMarkDead, time_index, fell);
    if (rose) marker(kMarkAlive, time_index, rose);

    const bool stopping = due(control_.stops, next_stop_);
    if (due(control_.advances, next_advance_) && running_ && !starting) {
        ++pixel_number_;
        latch();
        marker(kMarkBoundary, time_index, pixel_number_ & 0xFFFFF);
    }
    if (stopping && running_) {
        running_ = false;
        latch();
        marker(kMarkStop, time_index, 0);
    }

    // horizons
    for (unsigned c = 0; c < kChannels; ++c) merger_.set_horizon(c, channels_[c].horizon());
    merger_.set_horizon(kMarkerInput, make_ts(time_index + 1, 0));
    drain();
}

void System::deliver(const Cluster& cluster) {
    if (trace) clusters.push_back(cluster);
    if (registers_.mapping()) pixels_.push(cluster, pixel_words);
    else packer_.push(cluster, list_words);
}

void System::drain() {
    StreamItem item;
    while (merger_.pop(item)) {
        if (trace) stream.push_back(item);
        if (!item.marker) ++merged_events_;
        out_.clear();
        coincidence_.push(item, out_);
        for (const Cluster& c : out_) deliver(c);
    }
    out_.clear();
    uint64_t t = merger_.stream_time();
    if (t != std::numeric_limits<uint64_t>::max()) coincidence_.advance(t, out_);
    for (const Cluster& c : out_) deliver(c);
}

void System::finish() {
    merger_.close_all();
    drain();
    out_.clear();
    coincidence_.flush(out_);
    for (const Cluster& c : out_) deliver(c);
}

}  // namespace dpp
