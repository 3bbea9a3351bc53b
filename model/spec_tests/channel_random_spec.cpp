#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

#include "dpp/channel.h"
#include "spec.h"

using dpp::ChannelConfig;
using dpp::Event;

namespace {

constexpr uint8_t kNoEnergy = 1;
constexpr uint8_t kClipped = 2;
constexpr uint64_t kSettling = 1024;

int64_t floor_shift(int64_t value, unsigned shift) {
    return value >= 0 ? value >> shift : -((-value + (int64_t(1) << shift) - 1) >> shift);
}

// the channel algorithm of the specification, with the arming rule for
// trigger and live time (arm_level) and the held samples, written sample by sample
class Reference {
public:
    explicit Reference(const ChannelConfig& c) : c_(c) {}

    void step(uint64_t time, uint16_t sample, bool valid, bool gate, std::vector<Event>& out) {
        ++real;
        bool alive_now = c_.enable && valid;
        if (!alive_now) {
            if (alive_) {
                for (const Pending& p : pending_)
                    out.push_back({p.ts, 0, kNoEnergy});
                pending_.clear();
            }
            alive_ = false;
            return;
        }
        if (!alive_) {
            alive_ = true;
            x_.clear();
            f_.clear();
            s_.clear();
            bl_ = 0;
            inhibit_until_ = 0;
            armed_ = true;
            held_ = 0;
            triggered_ = false;
        }
        const int64_t n = int64_t(x_.size());
        x_.push_back(sample);
        auto at = [&](int64_t i) -> int64_t { return i < 0 ? 0 : x_[size_t(i)]; };
        const int64_t kf = c_.fast_k, mf = c_.fast_m, ks = c_.slow_k, ms = c_.slow_m;
        const int64_t f_prev = n > 0 ? f_.back() : 0;
        const int64_t s_prev = n > 0 ? s_.back() : 0;
        const int64_t f = f_prev + at(n) - at(n - kf) - at(n - kf - mf) + at(n - 2 * kf - mf);
        const int64_t s = s_prev + at(n) - at(n - ks) - at(n - ks - ms) + at(n - 2 * ks - ms);
        f_.push_back(f);
        s_.push_back(s);
        const bool settling = uint64_t(n) < kSettling;

        // reset ramp
        if (!settling && at(n - 2) - at(n) > c_.reset_thresh) {
            inhibit_until_ = n + c_.inhibit_len;
            for (Pending& p : pending_)
                if (p.energy_sample >= n - 2)
                    p.noenergy = true;
        }
        const bool inhibited = n < inhibit_until_ || gate;

        // live time, with held samples paid back at the next live sample
        const bool open = !settling && !inhibited;
        const bool trigger = open && armed_ && f_prev < c_.fast_thresh && f >= c_.fast_thresh;
        if (open && f_prev < c_.arm_level)
            live += 1 + held_;
        if (open && armed_ && !trigger && f_prev >= c_.arm_level && f_prev < c_.fast_thresh)
            held_ = std::min<uint64_t>(held_ + 1, 4095);
        else
            held_ = 0;

        // trigger
        if (trigger) {
            ++input;
            Pending p;
            p.trigger = n;
            p.energy_sample = n + c_.peak_delay;
            p.release = std::max<int64_t>(n + c_.peak_delay + 2, n + c_.pileup_len);
            int64_t fine = 16 * (int64_t(c_.fast_thresh) - f_prev) / (f - f_prev);
            p.ts = ((time - 1) << 4) | uint64_t(std::min<int64_t>(15, fine));
            for (Pending& other : pending_)
                if (n - other.trigger <= c_.pileup_len) {
                    other.noenergy = true;
                    p.noenergy = true;
                }
            pending_.push_back(p);
            armed_ = false;
            triggered_ = true;
            last_trigger_ = n;
        }
        if (f < c_.arm_level)
            armed_ = true;

        // energy with the baseline from before this sample's update
        const int64_t base = floor_shift(bl_, 8);
        for (Pending& p : pending_)
            if (p.energy_sample == n)
                energy(p, s - base);

        const int64_t length = 2 * ks + ms;
        if (!inhibited && n > length + 1 && f < c_.fast_thresh && (!triggered_ || n - last_trigger_ > length))
            bl_ += floor_shift((s << 8) - bl_, c_.bl_shift);

        while (!pending_.empty() && pending_.front().release == n) {
            const Pending& p = pending_.front();
            if (p.noenergy)
                out.push_back({p.ts, 0, kNoEnergy});
            else
                out.push_back({p.ts, p.energy, p.clipped ? kClipped : uint8_t(0)});
            pending_.pop_front();
        }
    }

    uint64_t real = 0;
    uint64_t live = 0;
    uint64_t input = 0;

private:
    struct Pending {
        int64_t trigger = 0;
        int64_t energy_sample = 0;
        int64_t release = 0;
        uint64_t ts = 0;
        bool noenergy = false;
        uint16_t energy = 0;
        bool clipped = false;
    };

    void energy(Pending& p, int64_t e0) const {
        int64_t e1 = floor_shift(e0, c_.energy_shift);
        int64_t e1c = std::clamp<int64_t>(e1, -131072, 131071);
        int64_t e2 = floor_shift(e1c * int64_t(c_.gain), 14);
        int64_t e3 = e2 + int64_t(c_.offset);
        int64_t e = std::clamp<int64_t>(e3, 0, 65535);
        p.energy = uint16_t(e);
        p.clipped = e1c != e1 || e != e3;
    }

    ChannelConfig c_;
    bool alive_ = false;
    std::vector<uint16_t> x_;
    std::vector<int64_t> f_;
    std::vector<int64_t> s_;
    int64_t bl_ = 0;
    int64_t inhibit_until_ = 0;
    bool armed_ = true;
    uint64_t held_ = 0;
    bool triggered_ = false;
    int64_t last_trigger_ = 0;
    std::deque<Pending> pending_;
};

struct Input {
    std::vector<uint16_t> sample;
    std::vector<bool> valid;
    std::vector<bool> gate;
};

// preamplifier staircase with leakage, noise, reset drops, gate windows and lane losses
Input make_input(std::mt19937_64& rng, size_t count, double rate, bool gates, bool losses) {
    Input in;
    double level = 1500;
    size_t drop = 0;
    size_t gate_left = 0;
    size_t lost_left = 0;
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::normal_distribution<double> noise(0.0, 2.0);
    for (size_t i = 0; i < count; ++i) {
        level += 0.05;
        if (uniform(rng) < rate)
            level += 20 + double(rng() % 500);
        if (drop == 0 && level > 14000)
            drop = 1 + rng() % 3;
        if (drop > 0) {
            level -= (level - 800) / double(drop);
            --drop;
        }
        if (gates && gate_left == 0 && uniform(rng) < 0.0005)
            gate_left = 20 + rng() % 200;
        if (losses && lost_left == 0 && i > 3000 && uniform(rng) < 0.0001)
            lost_left = 10 + rng() % 300;
        double value = std::clamp(level + noise(rng), 0.0, 16383.0);
        in.sample.push_back(uint16_t(value));
        in.gate.push_back(gate_left > 0);
        in.valid.push_back(lost_left == 0);
        if (gate_left > 0)
            --gate_left;
        if (lost_left > 0)
            --lost_left;
    }
    return in;
}

ChannelConfig random_config(std::mt19937_64& rng) {
    ChannelConfig c;
    c.enable = true;
    c.fast_k = uint8_t(1 + rng() % 8);
    c.fast_m = uint8_t(rng() % 6);
    c.fast_thresh = uint16_t(80 + rng() % 300);
    c.arm_level = uint16_t(20 + rng() % (c.fast_thresh - 20));
    c.slow_k = uint8_t(4 + rng() % 60);
    c.slow_m = uint8_t(rng() % 30);
    c.peak_delay = uint16_t(c.slow_k + c.slow_m / 2 + rng() % 8);
    c.pileup_len = uint16_t(rng() % 120);
    c.reset_thresh = uint16_t(1000 + rng() % 3000);
    c.inhibit_len = uint16_t(rng() % 300);
    c.bl_shift = uint8_t(rng() % 10);
    c.energy_shift = uint8_t(rng() % 4);
    c.gain = uint16_t(8000 + rng() % 40000);
    c.offset = int16_t(int(rng() % 400) - 200);
    return c;
}

bool compare_run(uint64_t seed, bool gates, bool losses) {
    std::mt19937_64 rng(seed);
    ChannelConfig c = random_config(rng);
    Input in = make_input(rng, 100000, 0.003 + 0.004 * double(seed % 3), gates, losses);
    dpp::ChannelModel model(c);
    Reference reference(c);
    std::vector<Event> got;
    std::vector<Event> want;
    for (size_t i = 0; i < in.sample.size(); ++i) {
        uint64_t time = 40000 + i;
        model.step(time, in.sample[i], in.valid[i], in.gate[i], got);
        reference.step(time, in.sample[i], in.valid[i], in.gate[i], want);
    }
    bool same = got.size() == want.size();
    size_t first = std::min(got.size(), want.size());
    for (size_t i = 0; i < std::min(got.size(), want.size()); ++i)
        if (!(got[i] == want[i])) {
            same = false;
            first = i;
            break;
        }
    if (!same && first < std::max(got.size(), want.size())) {
        auto show = [](const char* who, const std::vector<Event>& v, size_t i) {
            if (i < v.size())
                std::printf("    %s event %zu: coarse %llu fine %llu energy %u flags %u\n", who, i,
                            (unsigned long long)(v[i].ts >> 4), (unsigned long long)(v[i].ts & 15), v[i].energy,
                            v[i].flags);
        };
        std::printf("    seed %llu: %zu events from the model, %zu from the rules\n", (unsigned long long)seed,
                    got.size(), want.size());
        show("model", got, first);
        show("rules", want, first);
    }
    EXPECT(same);
    EXPECT(want.size() > 50);
    EXPECT_EQ(model.input_count(), reference.input);
    EXPECT_EQ(model.live_time(), reference.live);
    EXPECT_EQ(model.real_time(), reference.real);
    return same;
}

}  // namespace

// random pulse trains through the model and through the rules written above
SPEC_TEST(channel_random_against_rules) {
    for (uint64_t seed = 1; seed <= 6; ++seed)
        compare_run(seed, false, false);
}

SPEC_TEST(channel_random_with_gate_and_lane_loss) {
    for (uint64_t seed = 11; seed <= 16; ++seed)
        compare_run(seed, true, true);
}
