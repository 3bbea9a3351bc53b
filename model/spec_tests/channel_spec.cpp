#include <algorithm>
#include <cstdint>
#include <vector>

#include "dpp/channel.h"
#include "spec.h"

using dpp::ChannelConfig;
using dpp::ChannelModel;
using dpp::Event;

namespace {

constexpr uint8_t kNoEnergy = 1;
constexpr uint8_t kClipped = 2;
constexpr int kArmLevel = 75;
constexpr uint64_t kFirstTime = 7000;

ChannelConfig base_config() {
    ChannelConfig c;
    c.enable = true;
    c.fast_k = 4;
    c.fast_m = 2;
    c.fast_thresh = 100;
    c.slow_k = 8;
    c.slow_m = 4;
    c.peak_delay = 8;
    c.pileup_len = 5;
    c.reset_thresh = 2000;
    c.inhibit_len = 50;
    c.bl_shift = 4;
    c.energy_shift = 0;
    c.gain = 16384;
    c.offset = 0;
    return c;
}

// trapezoid by its recurrence, with samples before the start read as 0
std::vector<int64_t> trapezoid(const std::vector<uint16_t>& x, unsigned k, unsigned m) {
    std::vector<int64_t> out(x.size());
    auto at = [&](int64_t n) -> int64_t { return n < 0 ? 0 : x[size_t(n)]; };
    int64_t sum = 0;
    for (int64_t n = 0; n < int64_t(x.size()); ++n) {
        sum += at(n) - at(n - k) - at(n - k - m) + at(n - 2 * k - m);
        out[size_t(n)] = sum;
    }
    return out;
}

// samples inhibited by reset ramps (never looked for while settling) or the gate
std::vector<bool> inhibited(const std::vector<uint16_t>& x, const ChannelConfig& c, const std::vector<bool>& gate) {
    std::vector<bool> out(x.size(), false);
    for (size_t n = 1024; n < x.size(); ++n) {
        int64_t before = n >= 2 ? x[n - 2] : 0;
        if (before - int64_t(x[n]) > c.reset_thresh)
            for (size_t i = n; i < n + c.inhibit_len && i < x.size(); ++i)
                out[i] = true;
    }
    for (size_t n = 0; n < x.size() && n < gate.size(); ++n)
        if (gate[n])
            out[n] = true;
    return out;
}

// live samples, plus the held samples of every excursion between the arming
// level and the threshold that reaches a live sample without a trigger
uint64_t expected_live(const std::vector<uint16_t>& x, const ChannelConfig& c, const std::vector<bool>& gate) {
    std::vector<int64_t> f = trapezoid(x, c.fast_k, c.fast_m);
    std::vector<bool> blocked = inhibited(x, c, gate);
    const int64_t thresh = c.fast_thresh;
    uint64_t live = 0, held = 0;
    bool armed = true;
    for (size_t n = 0; n < x.size(); ++n) {
        const int64_t before = n > 0 ? f[n - 1] : 0;
        const bool open = n >= 1024 && !blocked[n];
        const bool trigger = open && armed && before < thresh && f[n] >= thresh;
        if (open && before < kArmLevel)
            live += 1 + held;
        held = open && armed && !trigger && before >= kArmLevel && before < thresh ? std::min<uint64_t>(held + 1, 4095) : 0;
        armed = !trigger && (armed || f[n] < kArmLevel);
    }
    return live;
}

// B before the update at sample ne, by the baseline rule
int64_t baseline_at(const std::vector<uint16_t>& x, const ChannelConfig& c, const std::vector<size_t>& triggers,
                    size_t ne, const std::vector<bool>& gate = {}) {
    std::vector<int64_t> f = trapezoid(x, c.fast_k, c.fast_m);
    std::vector<int64_t> s = trapezoid(x, c.slow_k, c.slow_m);
    std::vector<bool> blocked = inhibited(x, c, gate);
    const int64_t length = 2 * c.slow_k + c.slow_m;
    int64_t bl = 0;
    for (size_t n = 0; n < ne; ++n) {
        bool recent = false;
        for (size_t t : triggers)
            if (t <= n && int64_t(n - t) <= length)
                recent = true;
        if (int64_t(n) > length + 1 && !blocked[n] && f[n] < c.fast_thresh && !recent) {
            int64_t delta = (s[n] << 8) - bl;
            bl += delta >= 0 ? delta >> c.bl_shift : -((-delta + (int64_t(1) << c.bl_shift) - 1) >> c.bl_shift);
        }
    }
    return bl >= 0 ? bl >> 8 : -((-bl + 255) >> 8);
}

int64_t slow_at(const std::vector<uint16_t>& x, const ChannelConfig& c, size_t n) {
    return trapezoid(x, c.slow_k, c.slow_m)[n];
}

void add_step(std::vector<uint16_t>& x, size_t at, int amount) {
    for (size_t n = at; n < x.size(); ++n)
        x[n] = uint16_t(int(x[n]) + amount);
}

struct Run {
    explicit Run(const ChannelConfig& c, bool arming = true) : model(c) {
        if (arming)
            model.set_arming_level(kArmLevel);
    }

    void feed(const std::vector<uint16_t>& x, const std::vector<bool>& gate = {}) {
        for (size_t n = 0; n < x.size(); ++n)
            step(x[n], true, n < gate.size() && gate[n]);
    }

    void step(uint16_t sample, bool valid = true, bool gate = false) {
        model.step(time++, sample, valid, gate, events);
    }

    ChannelModel model;
    uint64_t time = kFirstTime;
    std::vector<Event> events;
};

uint64_t ts(uint64_t coarse, unsigned fine) { return (coarse << 4) | fine; }

}  // namespace

// no trigger in the first 1,024 samples after start, none of them live
SPEC_TEST(channel_settling_blocks_trigger) {
    ChannelConfig c = base_config();
    std::vector<uint16_t> x(2000, 0);
    add_step(x, 500, 300);
    add_step(x, 1500, 300);
    Run run(c);
    run.feed(x);
    EXPECT_EQ(run.events.size(), size_t(1));
    if (!run.events.empty())
        EXPECT_EQ(run.events[0].ts, ts(kFirstTime + 1499, 16 * 100 / 300));
    EXPECT_EQ(run.model.input_count(), uint64_t(1));
    EXPECT_EQ(run.model.real_time(), uint64_t(2000));
    EXPECT_EQ(run.model.live_time(), expected_live(x, c, {}));
    EXPECT(run.model.live_time() < 2000 - 1024 + 1);
}

// coarse time of sample n - 1, fraction by interpolation, clamped to 15
SPEC_TEST(channel_timestamp_and_fraction) {
    ChannelConfig c = base_config();
    std::vector<uint16_t> x(1300, 0);
    add_step(x, 1100, 30);
    Run run(c);
    run.feed(x);
    EXPECT_EQ(run.events.size(), size_t(1));
    if (!run.events.empty())
        EXPECT_EQ(run.events[0].ts, ts(kFirstTime + 1102, 5));

    std::vector<uint16_t> y(1300, 0);
    add_step(y, 1100, 25);
    Run exact(c);
    exact.feed(y);
    EXPECT_EQ(exact.events.size(), size_t(1));
    if (!exact.events.empty())
        EXPECT_EQ(exact.events[0].ts, ts(kFirstTime + 1102, 15));
}

// e1 = (S - B) >>> energy_shift, e2 = e1 * gain >>> 14, plus offset
SPEC_TEST(channel_energy_formula) {
    ChannelConfig c = base_config();
    c.peak_delay = 9;
    c.energy_shift = 2;
    c.gain = 20000;
    c.offset = -100;
    std::vector<uint16_t> x(1300, 0);
    add_step(x, 1100, 1000);
    Run run(c);
    run.feed(x);
    EXPECT_EQ(run.events.size(), size_t(1));
    if (!run.events.empty()) {
        EXPECT_EQ(run.events[0].ts, ts(kFirstTime + 1099, 1));
        EXPECT_EQ(run.events[0].energy, uint16_t(((8000 >> 2) * 20000 >> 14) - 100));
        EXPECT_EQ(run.events[0].flags, uint8_t(0));
    }
}

SPEC_TEST(channel_energy_clamps_set_clipped) {
    // below zero after the offset
    ChannelConfig c = base_config();
    c.offset = -5000;
    std::vector<uint16_t> x(1300, 0);
    add_step(x, 1100, 30);
    Run low(c);
    low.feed(x);
    EXPECT_EQ(low.events.size(), size_t(1));
    if (!low.events.empty()) {
        EXPECT_EQ(low.events[0].energy, uint16_t(0));
        EXPECT_EQ(low.events[0].flags, kClipped);
    }

    // above 65,535 after the gain
    c = base_config();
    c.gain = 65535;
    std::vector<uint16_t> y(1300, 0);
    add_step(y, 1100, 5000);
    Run high(c);
    high.feed(y);
    EXPECT_EQ(high.events.size(), size_t(1));
    if (!high.events.empty()) {
        EXPECT_EQ(high.events[0].energy, uint16_t(65535));
        EXPECT_EQ(high.events[0].flags, kClipped);
    }

    // e1 clamped to 131,071 before a gain of 0.25
    c = base_config();
    c.slow_k = 40;
    c.slow_m = 10;
    c.peak_delay = 45;
    c.gain = 4096;
    std::vector<uint16_t> z(1400, 0);
    add_step(z, 1100, 10000);
    Run wide(c);
    wide.feed(z);
    EXPECT_EQ(wide.events.size(), size_t(1));
    if (!wide.events.empty()) {
        EXPECT_EQ(wide.events[0].energy, uint16_t(131071 * 4096 >> 14));
        EXPECT_EQ(wide.events[0].flags, kClipped);
    }
}

// both partners of a pile-up lose their energy, at exactly pileup_len too
SPEC_TEST(channel_pileup_both_directions) {
    ChannelConfig c = base_config();
    c.pileup_len = 30;
    std::vector<uint16_t> x(1400, 0);
    add_step(x, 1100, 30);
    add_step(x, 1120, 30);
    add_step(x, 1200, 30);
    Run run(c);
    run.feed(x);
    EXPECT_EQ(run.events.size(), size_t(3));
    if (run.events.size() == 3) {
        EXPECT_EQ(run.events[0].ts >> 4, kFirstTime + 1102);
        EXPECT_EQ(run.events[1].ts >> 4, kFirstTime + 1122);
        EXPECT_EQ(run.events[2].ts >> 4, kFirstTime + 1202);
        EXPECT(run.events[0].flags & kNoEnergy);
        EXPECT(run.events[1].flags & kNoEnergy);
        EXPECT_EQ(run.events[0].energy, uint16_t(0));
        EXPECT_EQ(run.events[1].energy, uint16_t(0));
        EXPECT_EQ(run.events[2].flags, uint8_t(0));
        EXPECT_EQ(int64_t(run.events[2].energy), slow_at(x, c, 1211) - baseline_at(x, c, {1103, 1123, 1203}, 1211));
    }
    EXPECT_EQ(run.model.input_count(), uint64_t(3));

    c.pileup_len = 20;
    Run edge(c);
    edge.feed(x);
    EXPECT_EQ(edge.events.size(), size_t(3));
    if (edge.events.size() == 3) {
        EXPECT(edge.events[0].flags & kNoEnergy);
        EXPECT(edge.events[1].flags & kNoEnergy);
    }

    c.pileup_len = 19;
    Run apart(c);
    apart.feed(x);
    EXPECT_EQ(apart.events.size(), size_t(3));
    if (apart.events.size() == 3) {
        EXPECT_EQ(int64_t(apart.events[0].energy), slow_at(x, c, 1111) - baseline_at(x, c, {1103}, 1111));
        EXPECT_EQ(int64_t(apart.events[1].energy), slow_at(x, c, 1131) - baseline_at(x, c, {1103, 1123}, 1131));
        EXPECT_EQ(slow_at(x, c, 1111), int64_t(240));
        EXPECT_EQ(apart.events[0].flags, uint8_t(0));
    }
}

// a reset at n marks pending events whose energy sample is at or after n - 2
SPEC_TEST(channel_reset_marks_pending_and_inhibits) {
    ChannelConfig c = base_config();
    c.pileup_len = 30;
    const size_t step = 1200;
    const size_t energy_sample = step + 3 + 8;
    for (size_t offset : {size_t(2), size_t(3)}) {
        std::vector<uint16_t> x(1600, 5000);
        add_step(x, step, 30);
        size_t drop = energy_sample + offset;
        add_step(x, drop, -5030);
        add_step(x, drop + 20, 300);
        add_step(x, drop + 150, 300);
        Run run(c);
        run.feed(x);
        EXPECT_EQ(run.model.input_count(), uint64_t(2));
        EXPECT_EQ(run.events.size(), size_t(2));
        if (run.events.size() == 2) {
            if (offset == 2) {
                EXPECT(run.events[0].flags & kNoEnergy);
                EXPECT_EQ(run.events[0].energy, uint16_t(0));
            } else {
                EXPECT_EQ(run.events[0].flags, uint8_t(0));
                EXPECT_EQ(int64_t(run.events[0].energy),
                          slow_at(x, c, energy_sample) - baseline_at(x, c, {step + 3}, energy_sample));
            }
            EXPECT_EQ(run.events[1].ts >> 4, kFirstTime + drop + 149);
        }
        EXPECT_EQ(run.model.live_time(), expected_live(x, c, {}));
    }
}

SPEC_TEST(channel_gate_acts_as_inhibit) {
    ChannelConfig c = base_config();
    std::vector<uint16_t> x(1900, 0);
    std::vector<bool> gate(1900, false);
    for (size_t n = 1500; n < 1600; ++n)
        gate[n] = true;
    add_step(x, 1550, 300);
    add_step(x, 1700, 300);
    Run run(c);
    run.feed(x, gate);
    EXPECT_EQ(run.model.input_count(), uint64_t(1));
    EXPECT_EQ(run.events.size(), size_t(1));
    if (!run.events.empty())
        EXPECT_EQ(run.events[0].ts >> 4, kFirstTime + 1699);
    EXPECT_EQ(run.model.live_time(), expected_live(x, c, gate));
}

// live while F[n-1] < arm_level; a trigger needs F below arm_level since the last one
static void arming_case(bool arming) {
    ChannelConfig c = base_config();
    std::vector<uint16_t> x(1600, 0);
    add_step(x, 1100, 40);
    add_step(x, 1108, 40);
    add_step(x, 1300, 40);
    Run run(c, arming);
    run.feed(x);
    std::vector<int64_t> f = trapezoid(x, c.fast_k, c.fast_m);
    int64_t low = 1 << 30;
    for (size_t n = 1103; n < 1112; ++n)
        low = std::min(low, f[n]);
    EXPECT(low >= kArmLevel && low < 100);
    EXPECT_EQ(run.model.input_count(), uint64_t(2));
    EXPECT_EQ(run.model.live_time(), expected_live(x, c, {}));
    EXPECT_EQ(run.model.real_time(), uint64_t(1600));
}

SPEC_TEST(channel_live_time_arming_rule) { arming_case(true); }

// a pulse that peaks between arm_level and the threshold costs no live time,
// unless a trigger on its tail ends the excursion
SPEC_TEST(channel_untriggered_excursion_stays_live) {
    ChannelConfig c = base_config();
    std::vector<uint16_t> alone(1400, 0), followed(1400, 0);
    add_step(alone, 1100, 20);
    add_step(followed, 1100, 20);
    add_step(followed, 1103, 20);
    std::vector<int64_t> f = trapezoid(alone, c.fast_k, c.fast_m);
    const int64_t peak = *std::max_element(f.begin(), f.end());
    EXPECT(peak >= kArmLevel && peak < c.fast_thresh);

    Run quiet(c);
    quiet.feed(alone);
    EXPECT_EQ(quiet.model.input_count(), uint64_t(0));
    EXPECT_EQ(quiet.model.live_time(), uint64_t(1400 - 1024));

    Run hit(c);
    hit.feed(followed);
    std::vector<int64_t> g = trapezoid(followed, c.fast_k, c.fast_m);
    uint64_t below = 0;
    for (size_t n = 1024; n < followed.size(); ++n)
        if (g[n - 1] < kArmLevel)
            ++below;
    EXPECT_EQ(hit.model.input_count(), uint64_t(1));
    EXPECT_EQ(hit.model.live_time(), below);
    EXPECT(below + 5 < 1400 - 1024);
}

// the adopted rule with the default arm_level of 75, without the study option
SPEC_TEST(channel_default_rule_is_arming_level_75) { arming_case(false); }

// pending events leave at once with NOENERGY when the channel dies, and a
// revived channel settles again
SPEC_TEST(channel_death_and_revival) {
    ChannelConfig c = base_config();
    c.pileup_len = 30;
    Run run(c);
    std::vector<uint16_t> x(1110, 0);
    add_step(x, 1100, 300);
    run.feed(x);
    EXPECT_EQ(run.model.input_count(), uint64_t(1));
    EXPECT_EQ(run.events.size(), size_t(0));
    uint64_t live_before = run.model.live_time();
    run.step(300, false);
    EXPECT_EQ(run.events.size(), size_t(1));
    if (!run.events.empty()) {
        EXPECT(run.events[0].flags & kNoEnergy);
        EXPECT_EQ(run.events[0].energy, uint16_t(0));
    }
    for (int i = 0; i < 99; ++i)
        run.step(300, false);
    EXPECT_EQ(run.model.live_time(), live_before);
    EXPECT_EQ(run.model.real_time(), uint64_t(1210));
    EXPECT_EQ(run.model.horizon(), ts(run.time - 1, 0));

    std::vector<uint16_t> y(1400, 0);
    add_step(y, 500, 300);
    add_step(y, 1200, 300);
    run.events.clear();
    run.feed(y);
    EXPECT_EQ(run.model.input_count(), uint64_t(2));
    EXPECT_EQ(run.events.size(), size_t(1));
    if (!run.events.empty())
        EXPECT_EQ(run.events[0].ts >> 4, kFirstTime + 1210 + 1199);
}

// the horizon is the oldest pending timestamp, else the current index with fraction 0
SPEC_TEST(channel_horizon) {
    ChannelConfig c = base_config();
    c.pileup_len = 30;
    Run run(c);
    std::vector<uint16_t> x(1100, 0);
    run.feed(x);
    EXPECT_EQ(run.model.horizon(), ts(run.time - 1, 0));
    for (int i = 0; i < 10; ++i)
        run.step(300);
    EXPECT_EQ(run.model.horizon(), ts(kFirstTime + 1099, 16 * 100 / 300));
    for (int i = 0; i < 40; ++i)
        run.step(300);
    EXPECT_EQ(run.events.size(), size_t(1));
    EXPECT_EQ(run.model.horizon(), ts(run.time - 1, 0));
}

// the baseline follows the slow filter of a leakage ramp, and the energy
// takes B from before the update at the energy sample
SPEC_TEST(channel_baseline_on_ramp) {
    ChannelConfig c = base_config();
    c.peak_delay = 9;
    const size_t step = 2000;
    std::vector<uint16_t> x(2100);
    for (size_t n = 0; n < x.size(); ++n)
        x[n] = uint16_t(1000 + n);
    add_step(x, step, 500);

    std::vector<int64_t> s = trapezoid(x, c.slow_k, c.slow_m);
    const size_t energy_sample = step + c.peak_delay;
    int64_t base_at_energy = baseline_at(x, c, {step}, energy_sample);
    EXPECT_EQ(s[step - 1], int64_t(96));
    EXPECT(base_at_energy > 90);

    Run run(c);
    run.feed(x);
    EXPECT_EQ(run.events.size(), size_t(1));
    if (!run.events.empty()) {
        EXPECT_EQ(run.events[0].ts, ts(kFirstTime + step - 1, 16 * (100 - 24) / 500));
        int64_t want = s[energy_sample] - base_at_energy;
        if (spec::wrong)
            ++want;
        EXPECT_EQ(int64_t(run.events[0].energy), want);
    }
}
