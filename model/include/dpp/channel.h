#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "dpp/types.h"

namespace dpp {

// One channel pulse processor. step() must be called once for every sample
// index in order, whether or not the lane is valid. An event is emitted once
// no later sample can change it, which is after the sample
// max(trigger + peak_delay + 2, trigger + pileup_len).
class ChannelModel {
public:
    explicit ChannelModel(const ChannelConfig& config = ChannelConfig());

    // settings take effect at the next sample; throws std::invalid_argument
    // for an enabled channel outside the ranges of the specification
    void configure(const ChannelConfig& config);
    const ChannelConfig& config() const { return config_; }

    void step(uint64_t time_index, uint16_t sample, bool valid, bool gate_veto, std::vector<Event>& out);

    // Overrides arm_level until the next configure(). A negative level restores the
    // first rule of the plan (live while F[n-1] < fast_thresh, no arming), which the
    // live-time study compares against.
    void set_arming_level(int32_t level) { arming_level_ = level; }

    // running counters, 48 bits
    uint64_t real_time() const { return real_ & kCounterMask; }
    uint64_t live_time() const { return live_ & kCounterMask; }
    uint64_t input_count() const { return input_ & kCounterMask; }
    uint64_t events_emitted() const { return emitted_ & kCounterMask; }
    // the model has no derandomizer limit, so this stays 0
    uint64_t drops() const { return 0; }
    CounterSet counters() const { return {real_time(), live_time(), input_count()}; }

    // state
    bool alive() const { return alive_; }
    bool settling() const { return alive_ && since_start_ < kSettlingSamples; }
    bool inhibited() const { return alive_ && since_start_ < inhibit_until_; }
    uint64_t horizon() const;
    int64_t fast_value() const { return fast_; }
    int64_t slow_value() const { return slow_; }
    int64_t baseline() const;

private:
    struct Pending {
        uint64_t trigger;
        uint64_t energy_sample;
        uint64_t release;
        Event ev;
    };

    int64_t delayed(uint64_t delay) const;
    void start();
    void kill_pending(std::vector<Event>& out);
    void emit(const Event& ev, std::vector<Event>& out);
    Event energy_event(const Pending& p, int64_t base) const;

    ChannelConfig config_;
    std::array<uint16_t, 2048> history_{};
    bool alive_ = false;
    uint64_t since_start_ = 0;
    int64_t fast_ = 0;
    int64_t slow_ = 0;
    int64_t bl_acc_ = 0;
    uint64_t inhibit_until_ = 0;
    bool triggered_ = false;
    uint64_t last_trigger_ = 0;
    uint64_t last_time_ = 0;
    int32_t arming_level_ = -1;
    bool armed_ = true;
    uint32_t held_ = 0;
    bool stepped_ = false;
    std::deque<Pending> pending_;
    uint64_t real_ = 0;
    uint64_t live_ = 0;
    uint64_t input_ = 0;
    uint64_t emitted_ = 0;
};

// arithmetic right shift (floor), explicit so the result never depends on the compiler
inline int64_t shift_floor(int64_t value, unsigned shift) {
    if (value >= 0) return value >> shift;
    return -(((-value) + (int64_t(1) << shift) - 1) >> shift);
}

}  // namespace dpp
