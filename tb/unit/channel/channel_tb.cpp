#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vchannel_proc.h"
#include "verilated.h"

#include "dpp/channel.h"
#include "dpp/generator.h"

using dpp::ChannelConfig;
using dpp::Event;

namespace {

struct Input {
    uint16_t sample = 0;
    bool valid = true;
    bool veto = false;
};

// one sample per call, in index order
using Source = std::function<Input(uint64_t index)>;

// the arming level is a register field that the model takes apart from its settings
struct Settings {
    ChannelConfig config;
    uint16_t arm_level = 75;
};

// insert a field into the packed settings word, MSB-first field order as in channel_cfg_t
template <size_t N>
void put_bits(VlWide<N>& word, unsigned lsb, unsigned width, uint64_t value) {
    for (unsigned i = 0; i < width; ++i) {
        unsigned bit = lsb + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1) word[bit / 32] |= mask;
        else word[bit / 32] &= ~mask;
    }
}

constexpr unsigned kConfigBits = 144;

template <size_t N>
void pack_config(const Settings& s, VlWide<N>& word) {
    static_assert(N * 32 >= kConfigBits && (N - 1) * 32 < kConfigBits, "channel_cfg_t width changed");
    const ChannelConfig& c = s.config;
    for (size_t i = 0; i < N; ++i) word[i] = 0;
    put_bits(word, 143, 1, c.enable);
    put_bits(word, 138, 5, c.fast_k);
    put_bits(word, 134, 4, c.fast_m);
    put_bits(word, 118, 16, c.fast_thresh);
    put_bits(word, 102, 16, s.arm_level);
    put_bits(word, 94, 8, c.slow_k);
    put_bits(word, 86, 8, c.slow_m);
    put_bits(word, 76, 10, c.peak_delay);
    put_bits(word, 66, 10, c.pileup_len);
    put_bits(word, 52, 14, c.reset_thresh);
    put_bits(word, 40, 12, c.inhibit_len);
    put_bits(word, 36, 4, c.bl_shift);
    put_bits(word, 32, 4, c.energy_shift);
    put_bits(word, 16, 16, c.gain);
    put_bits(word, 0, 16, uint16_t(c.offset));
}

Event unpack_event(const VlWide<3>& word) {
    Event ev;
    uint64_t low = uint64_t(word[0]) | (uint64_t(word[1]) << 32);
    ev.ts = low & dpp::kTimestampMask;
    uint32_t high = uint32_t(low >> 52) | (word[2] << 12);
    ev.energy = uint16_t(high & 0xFFFF);
    ev.flags = uint8_t((high >> 16) & 15);
    return ev;
}

std::string show(const Event& ev) {
    char text[96];
    std::snprintf(text, sizeof text, "ts %" PRIu64 ".%u energy %u flags %u", ev.ts >> 4, unsigned(ev.ts & 15),
                  unsigned(ev.energy), unsigned(ev.flags));
    return text;
}

struct Stats {
    uint64_t events = 0;
    uint64_t noenergy = 0;
    uint64_t clipped = 0;
    uint64_t drops = 0;
};

class Bench {
public:
    Bench(const Settings& settings, uint64_t first_time, unsigned seed)
        : settings_(settings), model_(settings.config), time_(first_time), rng_(seed) {
        model_.set_arming_level(settings.arm_level);
        top_ = std::make_unique<Vchannel_proc>();
        pack_config(settings_, top_->cfg);
        top_->rst = 1;
        top_->sample_ce = 0;
        top_->head_pop = 0;
        for (int i = 0; i < 8; ++i) tick();
        top_->rst = 0;
    }

    // probability in 1/256 that the head is not popped in a cycle
    void set_stall(unsigned stall) { stall_ = stall; }
    // hold the head completely (derandomizer fills up)
    void set_hold(bool hold) { hold_ = hold; }
    void set_enable(bool enable) {
        settings_.config.enable = enable;
        model_.configure(settings_.config);
        pack_config(settings_, top_->cfg);
    }

    // every sample takes two cycles; the model sees it at the same time
    bool run(uint64_t samples, const Source& source) {
        for (uint64_t i = 0; i < samples && ok_; ++i) {
            Input in = source(index_);
            ++index_;
            top_->sample_ce = 1;
            top_->sample = in.sample & 0x3FFF;
            top_->sample_valid = in.valid;
            top_->gate_veto = in.veto;
            top_->time_now = time_;
            model_.step(time_, in.sample & 0x3FFF, in.valid, in.veto, expected_);
            ++time_;
            cycle();
            top_->sample_ce = 0;
            cycle();
        }
        return ok_;
    }

    // end a run: lane invalid until every event has left both sides
    bool drain() {
        run(4, [](uint64_t) { Input in; in.valid = false; return in; });
        hold_ = false;
        stall_ = 0;
        for (int i = 0; i < 3000 && ok_; ++i) {
            run(1, [](uint64_t) { Input in; in.valid = false; return in; });
        }
        if (!allow_drops_) compare();
        if (ok_ && !allow_drops_ && compared_ < seen_.size())
            fail("rtl event %zu (%s) never emitted by the model", compared_, show(seen_[compared_]).c_str());
        if (!ok_) return false;
        if (seen_.size() + drops_seen() != expected_.size() && !allow_drops_) {
            fail("event count: rtl %zu, model %zu", seen_.size(), expected_.size());
        }
        if (top_->input_count != model_.input_count())
            fail("input count: rtl %" PRIu64 ", model %" PRIu64, uint64_t(top_->input_count), model_.input_count());
        if (top_->live_count != model_.live_time())
            fail("live count: rtl %" PRIu64 ", model %" PRIu64, uint64_t(top_->live_count), model_.live_time());
        if (!allow_drops_ && top_->event_count != (model_.events_emitted() & 0xFFFFFFFFu))
            fail("event counter: rtl %u, model %" PRIu64, top_->event_count, model_.events_emitted());
        if (!allow_drops_ && top_->drop_count != 0) fail("drops: %u", top_->drop_count);
        return ok_;
    }

    // a held derandomizer loses events; those seen must be a subsequence of the model's
    void allow_drops() { allow_drops_ = true; }
    uint32_t drops_seen() const { return allow_drops_ ? top_->drop_count : 0; }

    bool check_subsequence() {
        size_t j = 0;
        for (const Event& ev : seen_) {
            while (j < expected_.size() && !(expected_[j] == ev)) ++j;
            if (j == expected_.size()) {
                fail("rtl event %s is not in the model's sequence", show(ev).c_str());
                return false;
            }
            ++j;
        }
        if (seen_.size() + top_->drop_count != expected_.size())
            fail("seen %zu + dropped %u != model %zu", seen_.size(), top_->drop_count, expected_.size());
        if (top_->event_count + top_->drop_count != model_.events_emitted())
            fail("event counter %u + drops %u != model %" PRIu64, top_->event_count, top_->drop_count,
                 model_.events_emitted());
        return ok_;
    }

    void reset_mid_run(unsigned cycles) {
        top_->rst = 1;
        top_->sample_ce = 0;
        for (unsigned i = 0; i < cycles; ++i) {
            tick();
            if (top_->head_valid) fail("head valid during reset");
        }
        top_->rst = 0;
        if (top_->head_valid || top_->live_count || top_->input_count || top_->event_count || top_->drop_count ||
            top_->horizon)
            fail("state not cleared by reset");
        model_ = dpp::ChannelModel(settings_.config);
        model_.set_arming_level(settings_.arm_level);
        expected_.clear();
        seen_.clear();
        compared_ = 0;
        last_horizon_ = 0;
        grace_ = 32;
        popped_ = 0;
    }

    bool ok() const { return ok_; }
    const std::string& error() const { return error_; }
    Stats stats() const {
        Stats s;
        for (const Event& ev : seen_) {
            ++s.events;
            if (ev.flags & dpp::kFlagNoEnergy) ++s.noenergy;
            if (ev.flags & dpp::kFlagClipped) ++s.clipped;
        }
        s.drops = top_->drop_count;
        return s;
    }
    uint64_t time() const { return time_; }

private:
    void tick() {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
    }

    void cycle() {
        bool pop = top_->head_valid && !hold_ && (stall_ == 0 || (rng_.next() & 255) >= stall_);
        uint64_t horizon = top_->horizon;
        if (top_->head_valid) {
            Event head = unpack_event(top_->head);
            if (head.ts < horizon) fail("horizon %" PRIu64 " above head %s", horizon, show(head).c_str());
        }
        if (pop) {
            seen_.push_back(unpack_event(top_->head));
            ++popped_;
        }
        top_->head_pop = pop;
        tick();
        top_->head_pop = 0;

        uint64_t now = top_->horizon;
        if (now < last_horizon_) fail("horizon fell from %" PRIu64 " to %" PRIu64, last_horizon_, now);
        last_horizon_ = now;

        // the horizon must follow time when nothing is queued
        const ChannelConfig& c = settings_.config;
        uint64_t lag = 2 * std::max<uint64_t>(c.peak_delay + 2, c.pileup_len) + 16;
        if (std::getenv("CHANNEL_TRACE"))
            std::printf("t %" PRIu64 " h %" PRIu64 " hv %d ev %u pop %u in %" PRIu64 " drop %u\n", time_, now >> 4,
                        top_->head_valid, top_->event_count, popped_, uint64_t(top_->input_count), top_->drop_count);
        if (grace_ > 0) --grace_;
        // the horizon register follows the head one cycle late
        bool idle = !top_->head_valid && popped_ == top_->event_count;
        bool was_idle = idle_;
        idle_ = idle;
        if (grace_ == 0 && idle && was_idle && (now >> 4) + lag < time_)
            fail("horizon %" PRIu64 " lags time %" PRIu64, now >> 4, time_);
        if (!allow_drops_) compare();
    }

    void compare() {
        while (ok_ && compared_ < seen_.size()) {
            // a record already marked NOENERGY may leave before the model releases it
            if (compared_ >= expected_.size()) return;
            if (!(seen_[compared_] == expected_[compared_])) {
                fail("event %zu: rtl %s, model %s", compared_, show(seen_[compared_]).c_str(),
                     show(expected_[compared_]).c_str());
                return;
            }
            ++compared_;
        }
    }

    void fail(const char* format, ...) __attribute__((format(printf, 2, 3))) {
        if (!ok_) return;
        char text[400];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        ok_ = false;
        error_ = text;
    }

    Settings settings_;
    dpp::ChannelModel model_;
    std::unique_ptr<Vchannel_proc> top_;
    uint64_t time_;
    uint64_t index_ = 0;
    dpp::Random rng_;
    unsigned stall_ = 0;
    bool hold_ = false;
    bool allow_drops_ = false;
    std::vector<Event> expected_;
    std::vector<Event> seen_;
    size_t compared_ = 0;
    uint64_t last_horizon_ = 0;
    unsigned grace_ = 32;
    uint32_t popped_ = 0;
    bool idle_ = false;
    bool ok_ = true;
    std::string error_;
};

// detector signal of one generator channel
class Detector {
public:
    Detector(const dpp::GeneratorConfig& config, uint64_t first_index) : generator_(config, first_index) {}
    uint16_t next() {
        if (position_ == block_.size()) {
            block_.clear();
            generator_.generate(4096, block_, nullptr);
            position_ = 0;
        }
        return block_[position_++][0];
    }

private:
    dpp::PulseGenerator generator_;
    std::vector<std::array<uint16_t, dpp::kChannels>> block_;
    size_t position_ = 0;
};

Settings base_config() {
    Settings s;
    s.config.enable = true;
    return s;
}

Settings small_config() {
    Settings s;
    s.arm_level = 60;
    ChannelConfig& c = s.config;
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
    return s;
}

Settings random_config(dpp::Random& r) {
    Settings s;
    ChannelConfig& c = s.config;
    c.enable = true;
    c.fast_k = uint8_t(1 + r.below(16));
    c.fast_m = uint8_t(r.below(16));
    c.fast_thresh = uint16_t(c.fast_k * (60 + r.below(300)));
    c.slow_k = uint8_t(2 + r.below(r.below(2) ? 254 : 40));
    unsigned room = 1023 - 2u * c.slow_k;
    c.slow_m = uint8_t(r.below(std::min(room, 255u) + 1));
    c.peak_delay = uint16_t(r.below(4) == 0 ? r.below(1024) : 2 * c.slow_k + c.slow_m / 2 > 1023 ? 1023 : 2 * c.slow_k + c.slow_m / 2);
    c.pileup_len = uint16_t(r.below(4) == 0 ? r.below(1024) : std::min(1023u, c.peak_delay + r.below(40)));
    c.reset_thresh = uint16_t(500 + r.below(4000));
    c.inhibit_len = uint16_t(r.below(4) == 0 ? r.below(4096) : r.below(300));
    c.bl_shift = uint8_t(r.below(16));
    c.energy_shift = uint8_t(r.below(8));
    c.gain = uint16_t(r.next());
    c.offset = int16_t(uint16_t(r.next()));
    s.arm_level = uint16_t(r.below(4) == 0 ? c.fast_thresh : r.below(c.fast_thresh + c.fast_thresh / 4 + 1));
    return s;
}

dpp::GeneratorConfig detector_config(uint64_t seed, double rate) {
    dpp::GeneratorConfig g;
    g.seed = seed;
    g.rate = rate;
    g.background_fraction = 0.2;
    return g;
}

Source from(Detector& detector) {
    return [&detector](uint64_t) {
        Input in;
        in.sample = detector.next();
        return in;
    };
}

struct Result {
    std::string name;
    bool ok;
    std::string detail;
};

std::vector<Result> results;

void report(const std::string& name, Bench& bench, const char* note = "") {
    Stats s = bench.stats();
    results.push_back({name, bench.ok(), bench.error()});
    std::printf("%-34s %s  events %" PRIu64 " noenergy %" PRIu64 " clipped %" PRIu64 " drops %" PRIu64 "%s%s\n",
                name.c_str(), bench.ok() ? "pass" : "FAIL", s.events, s.noenergy, s.clipped, s.drops, note,
                bench.ok() ? "" : ("\n    " + bench.error()).c_str());
    std::fflush(stdout);
}

// steps of fixed height on a flat line, spaced to give isolated and piled pulses
void test_steps() {
    Bench bench(small_config(), 5000, 1);
    const unsigned gaps[] = {200, 60, 9, 7, 300, 5, 150, 12, 4, 500};
    uint64_t next_step = 1300;
    unsigned k = 0;
    uint16_t level = 200;
    bench.run(20000, [&](uint64_t i) {
        Input in;
        if (i == next_step) {
            level = uint16_t(level + 300 + 37 * (k % 11));
            next_step += gaps[k % 10];
            ++k;
            if (level > 12000) level = 200;
        }
        in.sample = level;
        return in;
    });
    bench.drain();
    report("steps_small_config", bench);
}

// isolated steps with a single-sample reset drop at every offset around the
// energy sample, and step pairs at every spacing around the pile-up length
void test_boundaries() {
    Settings settings = small_config();
    const ChannelConfig& c = settings.config;
    Bench bench(settings, 70000, 13);
    struct Episode {
        unsigned height;
        int drop;      // offset of the drop after the step, or -1
        int second;    // spacing of a second step, or -1
    };
    std::vector<Episode> episodes;
    for (int d = 1; d <= int(c.peak_delay) + 5; ++d) episodes.push_back({400u + 37u * unsigned(d), d, -1});
    for (int g = 2; g <= int(c.pileup_len) + 3; ++g) episodes.push_back({300u + 53u * unsigned(g), -1, g});
    for (unsigned h = 101; h < 2000; h += 97) episodes.push_back({h, -1, -1});

    const uint16_t base = 8000;
    const uint64_t first = 1400, spacing = 200;
    bench.run(first + spacing * episodes.size() + 100, [&](uint64_t i) {
        Input in;
        in.sample = base;
        if (i < first) return in;
        uint64_t k = (i - first) / spacing;
        if (k >= episodes.size()) return in;
        const Episode& e = episodes[k];
        int t = int((i - first) % spacing);
        if (t < 50) return in;
        t -= 50;
        unsigned level = base + e.height;
        if (e.second >= 0 && t >= e.second) level += e.height;
        if (e.drop >= 0 && t == e.drop) level -= 5000;
        if (e.drop >= 0 && t == e.drop + 1) level -= 2000;
        if (t > 100) level = base;
        in.sample = uint16_t(level);
        return in;
    });
    bench.drain();
    report("boundaries", bench);
}

// pulses that peak between the arming level and the threshold, alone, with a
// triggering step on their tail, cut by a veto, or leaving a veto above the threshold
void test_held() {
    Settings settings = small_config();
    Bench bench(settings, 8000, 15);
    struct Episode {
        unsigned height;
        int second;     // offset of a step of 80, or -1
        int veto_from;  // veto from this offset
        int veto_to;    // to this one, exclusive
    };
    std::vector<Episode> episodes;
    for (unsigned h = 20; h <= 52; ++h) episodes.push_back({h, -1, 0, 0});
    for (int g = 1; g <= 4; ++g) episodes.push_back({40, g, 0, 0});
    for (int v = 1; v <= 4; ++v) episodes.push_back({40, -1, v, v + 2});
    for (int e = 1; e <= 4; ++e) episodes.push_back({70, -1, -2, e});

    const uint16_t base = 4000;
    const uint64_t first = 1300, spacing = 100;
    bench.run(first + spacing * episodes.size() + 100, [&](uint64_t i) {
        Input in;
        in.sample = base;
        if (i < first) return in;
        uint64_t k = (i - first) / spacing;
        if (k >= episodes.size()) return in;
        const Episode& e = episodes[k];
        int t = int((i - first) % spacing) - 50;
        unsigned level = base;
        if (t >= 0 && t < 30) level += e.height;
        if (e.second >= 0 && t >= e.second && t < 30) level += 80;
        in.sample = uint16_t(level);
        in.veto = t >= e.veto_from && t < e.veto_to;
        return in;
    });
    bench.drain();
    report("held_excursions", bench);
}

// a ramp holds F between the arming level and the threshold for 3,000 and for
// 5,000 samples, past the top of the held count
void test_held_saturation() {
    Settings settings = base_config();
    ChannelConfig& c = settings.config;
    c.fast_k = 16;
    c.fast_m = 15;
    c.fast_thresh = 1000;
    settings.arm_level = 300;
    Bench bench(settings, 600, 16);
    uint16_t level = 2000;
    bench.run(14000, [&](uint64_t i) {
        Input in;
        if ((i >= 1500 && i < 4500) || (i >= 6000 && i < 11000)) ++level;
        if (i == 5000) level = 2000;
        in.sample = level;
        return in;
    });
    bench.drain();
    report("held_saturation", bench);
}

// with disturb, the lane drops out and the gate vetoes in short random bursts
void test_generator(const std::string& name, const Settings& config, double rate, uint64_t seed, uint64_t samples,
                    unsigned stall, bool disturb = false) {
    Bench bench(config, 1000 + seed * 77, unsigned(seed));
    bench.set_stall(stall);
    Detector detector(detector_config(seed, rate), 0);
    dpp::Random r(seed ^ 0x5A5A);
    uint64_t dead_until = 0, veto_until = 0;
    Source source = [&](uint64_t i) {
        Input in;
        in.sample = detector.next();
        if (disturb) {
            if (i >= dead_until && r.below(20000) == 0) dead_until = i + 1 + r.below(40);
            if (i >= veto_until && r.below(3000) == 0) veto_until = i + 1 + r.below(400);
            in.valid = i >= dead_until;
            in.veto = i < veto_until;
        }
        return in;
    };
    bench.run(samples, source);
    bench.drain();
    report(name, bench);
}

// settings at the ends of their ranges
void test_extremes() {
    struct Case {
        const char* name;
        unsigned fast_k, fast_m, slow_k, slow_m, peak, pileup, inhibit, bl_shift, energy_shift, gain;
        int offset;
        unsigned arm;
    };
    const Case cases[] = {
        {"extreme_long_windows", 16, 15, 255, 255, 1023, 1023, 4095, 15, 15, 65535, -32768, 65535},
        {"extreme_peak_1022", 1, 0, 2, 0, 1022, 0, 0, 0, 0, 16384, 0, 0},
        {"extreme_peak_1021", 3, 1, 100, 200, 1021, 1023, 1, 3, 2, 40000, 1000, 450},
        {"extreme_zero_delays", 1, 0, 2, 0, 0, 0, 0, 15, 0, 1, 32767, 150},
        {"extreme_short_pileup", 2, 0, 8, 0, 30, 3, 10, 8, 4, 30000, -500, 20},
        {"extreme_peak_0_wait", 4, 2, 16, 4, 0, 100, 50, 6, 2, 20000, 0, 300},
        {"extreme_peak_1_wait", 3, 0, 10, 0, 1, 1023, 20, 4, 1, 16384, 100, 450},
        {"extreme_peak_2", 1, 1, 6, 2, 2, 4, 25, 3, 0, 16384, 0, 140},
        {"extreme_peak_3", 2, 0, 5, 1, 3, 2, 40, 2, 1, 25000, 50, 250},
        {"extreme_peak_1023", 8, 3, 200, 100, 1023, 0, 300, 10, 6, 50000, -100, 1200},
    };
    unsigned seed = 40;
    for (const Case& k : cases) {
        Settings settings;
        settings.arm_level = uint16_t(k.arm);
        ChannelConfig& c = settings.config;
        c.enable = true;
        c.fast_k = uint8_t(k.fast_k);
        c.fast_m = uint8_t(k.fast_m);
        c.fast_thresh = uint16_t(k.fast_k * 150);
        c.slow_k = uint8_t(k.slow_k);
        c.slow_m = uint8_t(k.slow_m);
        c.peak_delay = uint16_t(k.peak);
        c.pileup_len = uint16_t(k.pileup);
        c.reset_thresh = 1500;
        c.inhibit_len = uint16_t(k.inhibit);
        c.bl_shift = uint8_t(k.bl_shift);
        c.energy_shift = uint8_t(k.energy_shift);
        c.gain = uint16_t(k.gain);
        c.offset = int16_t(k.offset);
        dpp::GeneratorConfig g = detector_config(seed, 150e3);
        g.leakage = 3.0;
        Bench bench(settings, 1000 + seed, seed);
        bench.set_stall(40);
        Detector detector(g, 0);
        bench.run(80000, from(detector));
        bench.drain();
        report(k.name, bench);
        ++seed;
    }
}

// the coarse timestamp crosses 2^32 while events are open
void test_time_carry() {
    Bench bench(base_config(), (uint64_t(1) << 32) - 40000, 14);
    Detector detector(detector_config(37, 400e3), 0);
    bench.run(80000, from(detector));
    bench.drain();
    report("time_crosses_2e32", bench);
}

// lane drops out with events pending, then rejoins
void test_dead_restart() {
    Bench bench(base_config(), 123456, 7);
    Detector detector(detector_config(31, 200e3), 0);
    Source source = [&](uint64_t i) {
        Input in;
        in.sample = detector.next();
        uint64_t phase = i % 9000;
        in.valid = !(phase >= 6000 && phase < 6000 + (i / 9000) % 7 * 3 + 1);
        return in;
    };
    bench.run(120000, source);
    bench.drain();
    report("dead_restart", bench);
}

// enable toggled off and on again
void test_disable() {
    Bench bench(base_config(), 99, 8);
    Detector detector(detector_config(32, 300e3), 0);
    bench.run(20000, from(detector));
    bench.set_enable(false);
    bench.run(500, from(detector));
    bench.set_enable(true);
    bench.run(20000, from(detector));
    bench.drain();
    report("disable_enable", bench);
}

// gate veto in bursts
void test_gate() {
    Bench bench(base_config(), 5, 9);
    Detector detector(detector_config(33, 300e3), 0);
    Source source = [&](uint64_t i) {
        Input in;
        in.sample = detector.next();
        in.veto = (i / 700) % 3 == 1;
        return in;
    };
    bench.run(60000, source);
    bench.drain();
    report("gate_veto", bench);
}

// fast resets: short reset period, long inhibit, events at the reset edge
void test_resets() {
    Settings c = base_config();
    c.config.inhibit_len = 40;
    c.config.reset_thresh = 800;
    dpp::GeneratorConfig g = detector_config(34, 400e3);
    g.leakage = 8.0;
    Bench bench(c, 777, 10);
    Detector detector(g, 0);
    bench.run(150000, from(detector));
    bench.drain();
    report("reset_ramps", bench);
}

// pops held back: the derandomizer fills and drops
void test_overflow() {
    Settings c = base_config();
    Bench bench(c, 4242, 11);
    bench.allow_drops();
    bench.set_hold(true);
    Detector detector(detector_config(35, 800e3), 0);
    bench.run(60000, from(detector));
    bench.set_hold(false);
    bench.run(20000, from(detector));
    bench.drain();
    bench.check_subsequence();
    Stats s = bench.stats();
    if (bench.ok() && s.drops == 0) results.push_back({"overflow_has_drops", false, "no drops happened"});
    report("derandomizer_overflow", bench);
}

// proc reset in mid-traffic, a sample in the first cycle after it
void test_reset_mid_run() {
    Bench bench(base_config(), 31337, 12);
    Detector detector(detector_config(36, 300e3), 0);
    bench.run(30000, from(detector));
    bench.reset_mid_run(5);
    bench.run(30000, from(detector));
    bench.drain();
    report("proc_reset_mid_run", bench);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    unsigned configs = 40;
    uint64_t config_seed = 2024;
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "--quick") == 0) configs = 6;
        else if (std::strcmp(argv[i], "--configs") == 0 && i + 1 < argc) configs = unsigned(std::atoi(argv[++i]));
        else if (std::strcmp(argv[i], "--seed") == 0 && i + 1 < argc) config_seed = std::strtoull(argv[++i], nullptr, 0);
    }

    const char* only = std::getenv("CHANNEL_ONLY");
    auto selected = [only](const char* name) { return !only || std::strstr(name, only); };

    if (selected("steps")) test_steps();
    if (selected("boundaries")) test_boundaries();
    if (selected("generator_10k")) test_generator("generator_10k", base_config(), 10e3, 1, 200000, 0);
    if (selected("generator_100k")) test_generator("generator_100k_stalls", base_config(), 100e3, 2, 200000, 128);
    if (selected("generator_500k")) test_generator("generator_500k", base_config(), 500e3, 3, 200000, 32);
    if (selected("generator_2M")) test_generator("generator_2M_pileup", base_config(), 2e6, 4, 100000, 0);
    if (selected("extreme")) test_extremes();
    if (selected("time_crosses")) test_time_carry();
    if (selected("dead_restart")) test_dead_restart();
    if (selected("disable")) test_disable();
    if (selected("gate")) test_gate();
    if (selected("reset_ramps")) test_resets();
    if (selected("overflow")) test_overflow();
    if (selected("proc_reset")) test_reset_mid_run();
    if (selected("held_excursions")) test_held();
    if (selected("held_saturation")) test_held_saturation();

    dpp::Random r(config_seed);
    for (unsigned i = 0; i < configs; ++i) {
        Settings c = random_config(r);
        double rate = 20e3 + double(r.below(1500)) * 1e3;
        unsigned stall = r.below(3) * 60;
        char name[48];
        std::snprintf(name, sizeof name, "random_config_%02u", i);
        if (selected(name)) test_generator(name, c, rate, config_seed + 100 + i, 60000, stall, i % 3 == 2);
    }

    unsigned passed = 0, failed = 0;
    for (const Result& res : results) (res.ok ? passed : failed)++;
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
