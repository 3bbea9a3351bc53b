#include <vector>

#include "check.h"
#include "dpp/channel.h"

using namespace dpp;

namespace {

struct Bench {
    ChannelModel channel;
    uint64_t time = 5000;
    std::vector<Event> events;
    std::vector<int64_t> fast, slow;

    explicit Bench(const ChannelConfig& config) : channel(config) {}

    void feed(uint16_t value, unsigned count = 1, bool valid = true, bool gate = false) {
        for (unsigned i = 0; i < count; ++i) {
            channel.step(time++, value, valid, gate, events);
            fast.push_back(channel.fast_value());
            slow.push_back(channel.slow_value());
        }
    }
    void settle(uint16_t value = 0) { feed(value, 1100); }
};

ChannelConfig small_config() {
    ChannelConfig c;
    c.enable = true;
    c.fast_k = 2;
    c.fast_m = 0;
    c.fast_thresh = 100;
    c.slow_k = 4;
    c.slow_m = 2;
    c.peak_delay = 4;
    c.pileup_len = 8;
    c.reset_thresh = 3000;
    c.inhibit_len = 20;
    c.bl_shift = 0;
    c.energy_shift = 0;
    c.gain = 16384;
    c.offset = 0;
    return c;
}

}  // namespace

TEST(channel_trapezoid_of_step) {
    Bench b(small_config());
    b.settle();
    size_t at = b.slow.size();
    b.feed(1000, 12);
    const int64_t slow[] = {1000, 2000, 3000, 4000, 4000, 4000, 3000, 2000, 1000, 0, 0, 0};
    const int64_t fast[] = {1000, 2000, 1000, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (unsigned i = 0; i < 12; ++i) {
        CHECK_EQ(b.slow[at + i], slow[i]);
        CHECK_EQ(b.fast[at + i], fast[i]);
    }
}

TEST(channel_trapezoid_with_flat_tops) {
    ChannelConfig c = small_config();
    c.fast_k = 3;
    c.fast_m = 2;
    c.slow_k = 3;
    c.slow_m = 1;
    Bench b(c);
    b.settle(50);
    size_t at = b.slow.size();
    b.feed(250, 10);
    const int64_t slow[] = {200, 400, 600, 600, 400, 200, 0, 0, 0, 0};
    const int64_t fast[] = {200, 400, 600, 600, 600, 400, 200, 0, 0, 0};
    for (unsigned i = 0; i < 10; ++i) {
        CHECK_EQ(b.slow[at + i], slow[i]);
        CHECK_EQ(b.fast[at + i], fast[i]);
    }
}

TEST(channel_start_reads_zero_history) {
    // the first sample acts as a step from zero
    Bench b(small_config());
    b.feed(100, 8);
    const int64_t slow[] = {100, 200, 300, 400, 400, 400, 300, 200};
    for (unsigned i = 0; i < 8; ++i) CHECK_EQ(b.slow[i], slow[i]);
}

TEST(channel_no_trigger_while_settling) {
    Bench b(small_config());
    b.feed(0, 500);
    b.feed(1000, 100);
    b.feed(0, 424);
    CHECK(b.channel.settling());
    CHECK_EQ(b.channel.input_count(), 0u);
    CHECK_EQ(b.channel.live_time(), 0u);
    b.feed(0, 1);
    CHECK(!b.channel.settling());
    CHECK_EQ(b.channel.live_time(), 1u);
    CHECK_EQ(b.channel.real_time(), 1025u);
}

TEST(channel_fine_time_interpolation) {
    // fast filter goes 0 -> 200 -> 400 with a 200 step per sample (k=2 of a 200 step is 400)
    struct Case {
        uint16_t thresh;
        unsigned fine;
        unsigned coarse_offset;
    };
    const Case cases[] = {{50, 4, 0}, {200, 15, 0}, {201, 0, 1}, {300, 8, 1}, {399, 15, 1}, {1, 0, 0}};
    for (const Case& k : cases) {
        ChannelConfig c = small_config();
        c.fast_thresh = k.thresh;
        Bench b(c);
        b.settle();
        uint64_t step_time = b.time;
        b.feed(200, 30);
        CHECK_EQ(b.events.size(), 1u);
        if (b.events.size() != 1) continue;
        // trigger at step_time + offset; coarse is the sample before it
        CHECK_EQ(b.events[0].ts, make_ts(step_time + k.coarse_offset - 1, k.fine));
    }
}

TEST(channel_energy_of_step) {
    Bench b(small_config());
    b.settle();
    b.feed(1000, 40);
    CHECK_EQ(b.events.size(), 1u);
    CHECK_EQ(b.events[0].energy, 4000u);
    CHECK_EQ(b.events[0].flags, 0u);
    CHECK_EQ(b.channel.input_count(), 1u);
    CHECK_EQ(b.channel.events_emitted(), 1u);
}

TEST(channel_energy_gain_shift_offset) {
    ChannelConfig c = small_config();
    c.energy_shift = 2;
    c.gain = 24576;  // 1.5
    c.offset = -100;
    Bench b(c);
    b.settle();
    b.feed(999, 40);
    // e0 = 3996, e1 = 999, e2 = floor(999 * 1.5) = 1498, e3 = 1398
    CHECK_EQ(b.events.size(), 1u);
    CHECK_EQ(b.events[0].energy, 1398u);
    CHECK_EQ(b.events[0].flags, 0u);
}

TEST(channel_energy_clamps) {
    // upper clamp of e1 and of the result
    ChannelConfig c = small_config();
    c.slow_k = 16;
    c.peak_delay = 17;
    c.pileup_len = 0;
    Bench high(c);
    high.settle();
    high.feed(16383, 60);
    CHECK_EQ(high.events.size(), 1u);
    CHECK_EQ(high.events[0].energy, 65535u);
    CHECK_EQ(high.events[0].flags, kFlagClipped);

    // e1 clamped at 131071, then halved by the gain: no clamp of the result, still clipped
    c.gain = 8192;
    Bench half(c);
    half.settle();
    half.feed(16383, 60);
    CHECK_EQ(half.events.size(), 1u);
    CHECK_EQ(half.events[0].energy, 65535u);
    CHECK_EQ(half.events[0].flags, kFlagClipped);

    c.gain = 4096;
    Bench quarter(c);
    quarter.settle();
    quarter.feed(16383, 60);
    CHECK_EQ(quarter.events[0].energy, 32767u);
    CHECK_EQ(quarter.events[0].flags, kFlagClipped);

    // negative result clamped to zero
    ChannelConfig d = small_config();
    d.offset = -5000;
    Bench low(d);
    low.settle();
    low.feed(1000, 40);
    CHECK_EQ(low.events.size(), 1u);
    CHECK_EQ(low.events[0].energy, 0u);
    CHECK_EQ(low.events[0].flags, kFlagClipped);

    // offset inside range is not a clip
    d.offset = -3999;
    Bench edge(d);
    edge.settle();
    edge.feed(1000, 40);
    CHECK_EQ(edge.events[0].energy, 1u);
    CHECK_EQ(edge.events[0].flags, 0u);
}

TEST(channel_baseline_follows_ramp) {
    // a ramp of one code per sample gives S = k (k + m) = 24 on the baseline
    ChannelConfig c = small_config();
    Bench b(c);
    uint16_t level = 100;
    for (unsigned i = 0; i < 1100; ++i) b.feed(level++);
    CHECK_EQ(b.channel.slow_value(), 24);
    CHECK_EQ(b.channel.baseline(), 24);

    // a step of 1000 on the ramp: S = 4000 + 24 on the flat top, energy 4000
    for (unsigned i = 0; i < 40; ++i) b.feed(uint16_t(1000 + level++));
    CHECK_EQ(b.events.size(), 1u);
    CHECK_EQ(b.events[0].energy, 4000u);
}

TEST(channel_baseline_shift_update) {
    // bl_shift 2 on a constant S: acc moves a quarter of the way each quiet sample
    ChannelConfig c = small_config();
    c.bl_shift = 2;
    c.slow_k = 2;
    c.slow_m = 0;
    Bench b(c);
    uint16_t level = 0;
    // ramp of 4 per sample: S = k (k + m) * 4 = 16, S << 8 = 4096
    for (unsigned i = 0; i < 1024; ++i) { b.feed(level); level += 4; }
    // quiet from since_start > 5: 1018 updates of acc += (4096 - acc) >> 2 reach 4096 - 3 exactly
    CHECK_EQ(b.channel.baseline(), 15);
    b.feed(level);
    CHECK_EQ(b.channel.baseline(), 15);

    // first updates by hand: 0 -> 1024 -> 1792 -> 2368
    Bench early(c);
    level = 0;
    for (unsigned i = 0; i < 7; ++i) { early.feed(level); level += 4; }
    CHECK_EQ(early.channel.baseline(), 4);
    early.feed(level);
    CHECK_EQ(early.channel.baseline(), 7);
    level += 4;
    early.feed(level);
    CHECK_EQ(early.channel.baseline(), 9);
}

TEST(channel_baseline_negative_floor) {
    // a falling ramp gives a negative S; the shift is a floor, not a truncation
    ChannelConfig c = small_config();
    c.bl_shift = 2;
    c.slow_k = 2;
    c.slow_m = 0;
    Bench b(c);
    uint16_t level = 10000;
    for (unsigned i = 0; i < 7; ++i) { b.feed(level); level -= 1; }
    // S = -4, S << 8 = -1024, acc = -256 after one update, B = -1
    CHECK_EQ(b.channel.baseline(), -1);
    CHECK_EQ(shift_floor(-1, 2), -1);
    CHECK_EQ(shift_floor(-5, 1), -3);
    CHECK_EQ(shift_floor(5, 1), 2);
}

TEST(channel_pileup_both_directions) {
    for (unsigned gap : {4u, 5u, 8u, 9u, 20u}) {
        Bench b(small_config());
        b.settle();
        b.feed(1000, gap);
        b.feed(2000, 60);
        CHECK_EQ(b.events.size(), 2u);
        if (b.events.size() != 2) continue;
        bool piled = gap <= 8;
        CHECK_EQ(b.events[0].flags, piled ? kFlagNoEnergy : 0);
        CHECK_EQ(b.events[1].flags, piled ? kFlagNoEnergy : 0);
        if (piled) {
            CHECK_EQ(b.events[0].energy, 0u);
            CHECK_EQ(b.events[1].energy, 0u);
        } else {
            CHECK_EQ(b.events[0].energy, 4000u);
        }
    }
}

TEST(channel_pileup_chain) {
    // three triggers 6 apart with pileup_len 8: every one touches a neighbor
    Bench b(small_config());
    b.settle();
    b.feed(1000, 6);
    b.feed(2000, 6);
    b.feed(3000, 60);
    CHECK_EQ(b.events.size(), 3u);
    for (auto& e : b.events) CHECK_EQ(e.flags, kFlagNoEnergy);
    CHECK_EQ(b.channel.input_count(), 3u);
}

TEST(channel_reset_inhibit_and_noenergy) {
    Bench b(small_config());
    b.settle(6000);
    uint64_t live0 = b.channel.live_time();
    b.feed(7000, 2);    // trigger at the first of these, energy sample 4 later
    b.feed(2000, 1);    // drop of 5000 > 3000 seen at once (x[n-2] - x[n])
    b.feed(3000, 5);    // a step inside the inhibit gives no trigger
    b.feed(3000, 40);
    CHECK_EQ(b.events.size(), 1u);
    CHECK_EQ(b.events[0].flags, kFlagNoEnergy);
    CHECK_EQ(b.events[0].energy, 0u);
    CHECK_EQ(b.channel.input_count(), 1u);
    // the drop is seen at n0+2 and n0+3, so the inhibit ends after n0+22:
    // live at n0 and at n0+23 .. n0+47
    CHECK_EQ(b.channel.live_time() - live0, 26u);
}

TEST(channel_reset_spares_finished_energy) {
    // energy sample at n0 + 4; a reset detected at n0 + 7 or later leaves it alone
    for (unsigned delay : {5u, 6u, 7u}) {
        ChannelConfig c = small_config();
        c.pileup_len = 20;
        Bench b(c);
        b.settle(6000);
        b.feed(7000, delay);
        b.feed(6500, 1);
        b.feed(1000, 60);
        CHECK_EQ(b.events.size(), 1u);
        if (b.events.empty()) continue;
        // detection is one sample after the drop: at n0 + delay + 1
        bool killed = delay + 1 <= 4 + 2;
        CHECK_EQ(b.events[0].flags, killed ? kFlagNoEnergy : 0);
    }
}

TEST(channel_inhibit_retriggers) {
    Bench b(small_config());
    b.settle(9000);
    b.feed(5000, 1);     // reset at n, inhibit n .. n+19
    b.feed(5000, 10);
    b.feed(1000, 1);     // second reset 11 later: inhibit restarts
    b.feed(1000, 15);    // n+12 .. n+26: still inhibited
    b.feed(1500, 30);    // step at n+27... still inhibited until n+31
    CHECK_EQ(b.channel.input_count(), 0u);
    b.feed(2500, 30);
    CHECK_EQ(b.channel.input_count(), 1u);
}

TEST(channel_gate_blocks_trigger_and_live) {
    Bench b(small_config());
    b.settle();
    uint64_t live0 = b.channel.live_time();
    b.feed(1000, 10, true, true);
    CHECK_EQ(b.channel.input_count(), 0u);
    CHECK_EQ(b.channel.live_time(), live0);
    b.feed(0, 10, true, false);
    CHECK_EQ(b.channel.input_count(), 0u);
    b.feed(1000, 10, true, false);
    CHECK_EQ(b.channel.input_count(), 1u);
}

TEST(channel_live_time_excludes_busy_fast_filter) {
    Bench b(small_config());
    b.settle();
    uint64_t live0 = b.channel.live_time();
    b.feed(1000, 20);
    // F = 1000, 2000, 1000 on the first three samples: live at the trigger, dead for the next three
    CHECK_EQ(b.channel.live_time() - live0, 17u);
    CHECK_EQ(b.channel.real_time(), 1120u);
}

TEST(channel_death_flushes_pending_as_noenergy) {
    Bench b(small_config());
    b.settle();
    b.feed(1000, 3);
    CHECK(b.events.empty());
    b.feed(1000, 1, false);
    CHECK_EQ(b.events.size(), 1u);
    if (!b.events.empty()) CHECK_EQ(b.events[0].flags, kFlagNoEnergy);
    CHECK(!b.channel.alive());

    // restart: settling again, filters from zero
    b.feed(1000, 1023);
    CHECK(b.channel.settling());
    CHECK_EQ(b.channel.input_count(), 1u);
    CHECK_EQ(b.slow.back(), 0);
}

TEST(channel_horizon) {
    Bench b(small_config());
    b.settle();
    CHECK_EQ(b.channel.horizon(), make_ts(b.time - 1, 0));
    uint64_t step_time = b.time;
    b.feed(1000, 2);
    CHECK_EQ(b.channel.horizon(), make_ts(step_time - 1, 1));
    b.feed(1000, 20);
    CHECK_EQ(b.channel.horizon(), make_ts(b.time - 1, 0));
}

TEST(channel_rejects_bad_settings) {
    ChannelConfig c = small_config();
    c.slow_k = 1;
    CHECK_THROWS(ChannelModel{c});
    c = small_config();
    c.fast_k = 0;
    CHECK_THROWS(ChannelModel{c});
    c.enable = false;
    ChannelModel idle(c);
    CHECK(!idle.alive());
}

TEST(channel_arming_study_option) {
    // slow rise: F = 40, 160, 120, 40, 0 after the step starts
    const uint16_t rise[] = {40, 80, 120};
    uint64_t live[2], input[2];
    for (int rule = 0; rule < 2; ++rule) {
        Bench b(small_config());
        if (rule == 1) b.channel.set_arming_level(10);
        b.settle();
        uint64_t live0 = b.channel.live_time();
        for (uint16_t v : rise) b.feed(v);
        b.feed(120, 30);
        live[rule] = b.channel.live_time() - live0;
        input[rule] = b.channel.input_count();
    }
    CHECK_EQ(input[0], 1u);
    CHECK_EQ(input[1], 1u);
    CHECK_EQ(live[0] - live[1], 2u);

    // a step on the tail, F going from 40 up: the specified rule triggers, the armed one does not
    for (int rule = 0; rule < 2; ++rule) {
        Bench b(small_config());
        if (rule == 1) b.channel.set_arming_level(10);
        b.settle();
        b.feed(40);
        b.feed(80);
        b.feed(120, 3);
        b.feed(1120, 30);
        CHECK_EQ(b.channel.input_count(), rule == 0 ? 2u : 1u);
    }
}
