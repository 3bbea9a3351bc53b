#include "dpp/channel.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace dpp {

// top of the 12-bit held counter of the RTL
constexpr uint32_t kHeldLimit = 4095;

ChannelModel::ChannelModel(const ChannelConfig& config) { configure(config); }

void ChannelModel::configure(const ChannelConfig& config) {
    if (config.enable) {
        if (config.fast_k < 1 || config.fast_k > 16) throw std::invalid_argument("fast_k outside 1..16");
        if (config.fast_m > 15) throw std::invalid_argument("fast_m outside 0..15");
        if (config.slow_k < 2) throw std::invalid_argument("slow_k outside 2..255");
        if (2 * unsigned(config.slow_k) + config.slow_m > 1023)
            throw std::invalid_argument("2*slow_k + slow_m above 1023");
        if (config.peak_delay > 1023 || config.pileup_len > 1023)
            throw std::invalid_argument("peak_delay or pileup_len above 10 bits");
        if (config.reset_thresh > 16383) throw std::invalid_argument("reset_thresh above 14 bits");
        if (config.inhibit_len > 4095) throw std::invalid_argument("inhibit_len above 12 bits");
        if (config.bl_shift > 15 || config.energy_shift > 15)
            throw std::invalid_argument("bl_shift or energy_shift above 15");
    }
    config_ = config;
    arming_level_ = config.arm_level;
}

int64_t ChannelModel::delayed(uint64_t delay) const {
    if (delay > since_start_) return 0;
    return history_[(since_start_ - delay) & 2047];
}

int64_t ChannelModel::baseline() const { return shift_floor(bl_acc_, 8); }

uint64_t ChannelModel::horizon() const {
    if (!pending_.empty()) return pending_.front().ev.ts;
    if (!stepped_) return 0;
    return make_ts(last_time_, 0);
}

void ChannelModel::start() {
    alive_ = true;
    since_start_ = 0;
    fast_ = 0;
    slow_ = 0;
    bl_acc_ = 0;
    inhibit_until_ = 0;
    triggered_ = false;
    last_trigger_ = 0;
    armed_ = true;
    held_ = 0;
}

void ChannelModel::emit(const Event& ev, std::vector<Event>& out) {
    out.push_back(ev);
    ++emitted_;
}

void ChannelModel::kill_pending(std::vector<Event>& out) {
    for (auto& p : pending_) {
        Event ev = p.ev;
        ev.energy = 0;
        ev.flags = kFlagNoEnergy;
        emit(ev, out);
    }
    pending_.clear();
}

Event ChannelModel::energy_event(const Pending& p, int64_t base) const {
    Event ev = p.ev;
    if (ev.flags & kFlagNoEnergy) return ev;

    int64_t e1 = shift_floor(slow_ - base, config_.energy_shift);
    bool clipped = false;
    if (e1 < -131072) { e1 = -131072; clipped = true; }
    if (e1 > 131071) { e1 = 131071; clipped = true; }

    int64_t e3 = shift_floor(e1 * int64_t(config_.gain), 14) + config_.offset;
    if (e3 < 0) { e3 = 0; clipped = true; }
    if (e3 > 65535) { e3 = 65535; clipped = true; }

    ev.energy = uint16_t(e3);
    ev.flags = clipped ? kFlagClipped : 0;
    return ev;
}

void ChannelModel::step(uint64_t time_index, uint16_t sample, bool valid, bool gate_veto, std::vector<Event>& out) {
    ++real_;
    last_time_ = time_index & kCoarseMask;
    stepped_ = true;

    bool now_alive = config_.enable && valid;
    if (!now_alive) {
        if (alive_) kill_pending(out);
        alive_ = false;
        return;
    }
    if (!alive_) start();
    else ++since_start_;

    const uint64_t n = since_start_;
    history_[n & 2047] = uint16_t(sample & 0x3FFF);

    // filters
    const uint64_t kf = config_.fast_k, mf = config_.fast_m;
    const uint64_t ks = config_.slow_k, ms = config_.slow_m;
    const int64_t fast_prev = fast_;
    fast_ += delayed(0) - delayed(kf) - delayed(kf + mf) + delayed(2 * kf + mf);
    slow_ += delayed(0) - delayed(ks) - delayed(ks + ms) + delayed(2 * ks + ms);

    const bool settling = n < kSettlingSamples;

    // reset ramp
    if (!settling && delayed(2) - delayed(0) > int64_t(config_.reset_thresh)) {
        inhibit_until_ = n + config_.inhibit_len;
        for (auto& p : pending_) {
            if (p.energy_sample + 2 >= n) {
                p.ev.flags = kFlagNoEnergy;
                p.ev.energy = 0;
            }
        }
    }
    const bool inhibited = n < inhibit_until_ || gate_veto;

    // live time and trigger
    const int64_t thresh = config_.fast_thresh;
    const bool armed_rule = arming_level_ >= 0;
    const bool open = !settling && !inhibited;
    const bool live = open && fast_prev < (armed_rule ? int64_t(arming_level_) : thresh);
    const bool trigger = armed_rule ? open && armed_ && fast_prev < thresh && fast_ >= thresh
                                    : live && fast_ >= thresh;

    // Samples that F holds between the arming level and the threshold while the
    // channel is armed are owed to the live time. They are paid at the next
    // live sample unless a trigger, inhibit or death comes first, so a pulse
    // that peaks under the threshold costs no live time.
    if (live) live_ += 1 + held_;
    const bool held = armed_rule && open && !live && armed_ && !trigger && fast_prev < thresh;
    held_ = held ? std::min<uint32_t>(held_ + 1, kHeldLimit) : 0;
    if (armed_rule) armed_ = trigger ? false : (armed_ || fast_ < arming_level_);
    if (trigger) {
        ++input_;
        int64_t fine = (16 * (thresh - fast_prev)) / (fast_ - fast_prev);
        if (fine > 15) fine = 15;

        Pending p;
        p.trigger = n;
        p.energy_sample = n + config_.peak_delay;
        uint64_t pileup_end = n + config_.pileup_len;
        p.release = p.energy_sample + 2 > pileup_end ? p.energy_sample + 2 : pileup_end;
        p.ev.ts = make_ts(time_index - 1, unsigned(fine));
        for (auto& q : pending_) {
            if (n - q.trigger <= config_.pileup_len) {
                q.ev.flags = kFlagNoEnergy;
                q.ev.energy = 0;
                p.ev.flags = kFlagNoEnergy;
            }
        }
        pending_.push_back(p);
        triggered_ = true;
        last_trigger_ = n;
    }

    // energy, using the baseline before this sample's update
    const int64_t base = baseline();
    for (auto& p : pending_) {
        if (p.energy_sample == n) p.ev = energy_event(p, base);
    }

    // baseline
    const uint64_t span = 2 * ks + ms;
    bool quiet = !inhibited && n > span + 1 && fast_ < thresh && (!triggered_ || n - last_trigger_ > span);
    if (quiet) bl_acc_ += shift_floor((slow_ * 256) - bl_acc_, config_.bl_shift);

    // release
    while (!pending_.empty() && pending_.front().release <= n) {
        emit(pending_.front().ev, out);
        pending_.pop_front();
    }
}

}  // namespace dpp
