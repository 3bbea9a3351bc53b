#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vevent_merge.h"
#include "dpp/merge.h"
#include "verilated.h"

namespace {

constexpr int kInputs = 17;
constexpr int kMarkerInput = 16;
constexpr uint64_t kTsMask = (uint64_t(1) << 52) - 1;
constexpr uint64_t kNoMore = uint64_t(1) << 50;

struct Item {
    bool marker = false;
    uint8_t source = 0;
    uint64_t ts = 0;
    uint16_t energy = 0;
    uint8_t flags = 0;
};

dpp::StreamItem to_model(const Item& item) {
    dpp::StreamItem s;
    s.marker = item.marker;
    s.source = item.source;
    s.ev.ts = item.ts;
    s.ev.energy = item.energy;
    s.ev.flags = item.flags;
    return s;
}

// the model's stream order is the definition
bool before(const Item& a, const Item& b) { return dpp::stream_before(to_model(a), to_model(b)); }

bool same(const Item& a, const Item& b) {
    return a.marker == b.marker && a.source == b.source && a.ts == b.ts && a.energy == b.energy &&
           a.flags == b.flags;
}

std::string show(const Item& item) {
    char text[96];
    std::snprintf(text, sizeof text, "%s %u ts=%llu e=%u f=%u", item.marker ? "marker" : "event",
                  item.source, (unsigned long long)item.ts, item.energy, item.flags);
    return text;
}

// stream_t is {marker, source[3:0], flags[3:0], energy[15:0], ts[51:0]}
void pack(VlWide<3>& word, const Item& item) {
    uint64_t low = item.ts & kTsMask;
    low |= uint64_t(item.energy & 0xfff) << 52;
    uint32_t high = (item.energy >> 12) | (uint32_t(item.flags & 15) << 4) | (uint32_t(item.source & 15) << 8) |
                    (uint32_t(item.marker) << 12);
    word[0] = uint32_t(low);
    word[1] = uint32_t(low >> 32);
    word[2] = high;
}

Item unpack(const VlWide<3>& word) {
    uint64_t low = uint64_t(word[0]) | (uint64_t(word[1]) << 32);
    uint32_t high = word[2];
    Item item;
    item.ts = low & kTsMask;
    item.energy = uint16_t((low >> 52) | ((high & 15) << 12));
    item.flags = (high >> 4) & 15;
    item.source = (high >> 8) & 15;
    item.marker = (high >> 12) & 1;
    return item;
}

// one derandomizer: items become visible at the head flag_latency cycles after
// they are written, and the advertised horizon is delayed by the same amount
struct Source {
    std::vector<Item> items;
    std::vector<uint64_t> write_cycle;
    int flag_latency = 2;
    int horizon_lag = 0;
    int latency_samples = -1;  // time based horizon when >= 0, else the exact one
    size_t written = 0;
    std::deque<std::pair<Item, uint64_t>> fifo;
    uint64_t hidden_until = 0;

    uint64_t exact_horizon(int64_t cycle) const {
        size_t first = std::upper_bound(write_cycle.begin(), write_cycle.end(), cycle < 0 ? -1 : cycle,
                                        [](int64_t c, uint64_t w) { return c < int64_t(w); }) -
                       write_cycle.begin();
        if (cycle < 0) first = 0;
        return first < items.size() ? items[first].ts : kNoMore;
    }

    uint64_t horizon(int64_t cycle) const {
        int64_t seen = cycle - flag_latency - horizon_lag;
        if (seen < 0) return 0;
        uint64_t bound = exact_horizon(seen);
        if (latency_samples >= 0) {
            int64_t time_bound = seen / 2 - latency_samples;
            bound = std::min<uint64_t>(bound, time_bound < 0 ? 0 : uint64_t(time_bound) << 4);
        }
        return bound;
    }
};

struct Result {
    bool ok = true;
    std::string why;
    uint64_t cycles = 0;
    size_t outputs = 0;
    void fail(const std::string& text) {
        if (ok) why = text;
        ok = false;
    }
};

struct Bench {
    std::mt19937_64 rng;
    std::vector<Source> sources = std::vector<Source>(kInputs);
    double ready_probability = 1.0;
    bool slow_pop = false;  // every next head shows two cycles after a pop
    uint64_t reset_at = 0;  // reset for three cycles here; the fifos keep what was not popped
    uint64_t limit = 2000000;

    explicit Bench(uint64_t seed) : rng(seed) {}

    // write cycles follow the timestamps plus the source's own latency
    void add(int input, const Item& item, uint64_t cycle) {
        auto& source = sources[input];
        if (!source.write_cycle.empty()) cycle = std::max(cycle, source.write_cycle.back());
        source.items.push_back(item);
        source.write_cycle.push_back(cycle);
    }

    Result run() {
        Result result;
        std::vector<Item> expected;
        for (int i = 0; i < kInputs; ++i) {
            for (size_t k = 1; k < sources[i].items.size(); ++k)
                if (before(sources[i].items[k], sources[i].items[k - 1])) {
                    result.fail("testbench input not in order");
                    return result;
                }
            expected.insert(expected.end(), sources[i].items.begin(), sources[i].items.end());
        }
        std::vector<dpp::StreamItem> model;
        for (auto& item : expected) model.push_back(to_model(item));
        dpp::merge_order(model);
        for (size_t k = 0; k < model.size(); ++k) {
            expected[k].marker = model[k].marker;
            expected[k].source = model[k].source;
            expected[k].ts = model[k].ev.ts;
            expected[k].energy = model[k].ev.energy;
            expected[k].flags = model[k].ev.flags;
        }

        auto context = std::make_unique<VerilatedContext>();
        auto dut = std::make_unique<Vevent_merge>(context.get());
        std::uniform_real_distribution<double> uniform(0, 1);
        std::vector<Item> got;
        uint64_t bound = 0;
        uint64_t last_write = 0;
        for (auto& source : sources)
            if (!source.write_cycle.empty()) last_write = std::max(last_write, source.write_cycle.back());

        dut->clk = 0;
        dut->rst = 1;
        for (int i = 0; i < kInputs; ++i) {
            dut->in_valid[i] = 0;
            dut->in_horizon[i] = 0;
        }
        dut->out_ready = 0;
        for (int k = 0; k < 4; ++k) {
            dut->clk = 1;
            dut->eval();
            dut->clk = 0;
            dut->eval();
        }
        dut->rst = 0;

        uint64_t cycle = 0;
        std::vector<Item> taken;
        for (; cycle < limit; ++cycle) {
            bool in_reset = reset_at != 0 && cycle >= reset_at && cycle < reset_at + 3;
            if (in_reset && cycle == reset_at) {
                // whatever the merge took before the reset is lost with it
                for (auto& item : taken)
                    for (size_t k = 0; k < expected.size(); ++k)
                        if (same(expected[k], item)) {
                            expected.erase(expected.begin() + long(k));
                            break;
                        }
                got.clear();
            }
            dut->rst = in_reset;
            for (int i = 0; i < kInputs; ++i) {
                auto& source = sources[i];
                while (source.written < source.items.size() && source.write_cycle[source.written] <= cycle) {
                    source.fifo.emplace_back(source.items[source.written],
                                             source.write_cycle[source.written] + source.flag_latency);
                    ++source.written;
                }
                bool shown = !source.fifo.empty() && source.fifo.front().second <= cycle &&
                             cycle >= source.hidden_until;
                dut->in_valid[i] = shown;
                pack(dut->in_head[i], shown ? source.fifo.front().first : Item{});
                dut->in_horizon[i] = source.horizon(int64_t(cycle));
            }
            dut->out_ready = uniform(rng) < ready_probability;
            dut->eval();

            // the stream time seen so far bounds every item taken from now on
            bound = in_reset ? 0 : std::max<uint64_t>(bound, dut->out_horizon);
            for (int i = 0; i < kInputs; ++i) {
                if (!dut->in_pop[i]) continue;
                auto& source = sources[i];
                if (in_reset) result.fail("pop in reset");
                if (reset_at != 0 && cycle < reset_at) taken.push_back(source.fifo.front().first);
                if (!dut->in_valid[i]) {
                    result.fail("pop of an empty input " + std::to_string(i));
                    continue;
                }
                source.fifo.pop_front();
                source.hidden_until = cycle + 1 + (slow_pop ? 1 : (rng() & 1));
            }
            if (dut->out_valid && dut->out_ready && !in_reset) {
                Item item = unpack(dut->out);
                if (!got.empty() && before(item, got.back()))
                    result.fail("out of order at output " + std::to_string(got.size()) + ": " + show(item) +
                                " after " + show(got.back()));
                if (item.ts < bound)
                    result.fail("stream time " + std::to_string(bound) + " above later item " + show(item));
                got.push_back(item);
            }
            dut->clk = 1;
            dut->eval();
            dut->clk = 0;
            dut->eval();
            if (got.size() == expected.size() && cycle > last_write + 64) break;
        }
        dut->final();
#if VM_COVERAGE
        static int coverage_runs = 0;
        context->coveragep()->write(("coverage_" + std::to_string(coverage_runs++) + ".dat").c_str());
#endif
        result.cycles = cycle;
        result.outputs = got.size();
        if (got.size() != expected.size())
            result.fail("got " + std::to_string(got.size()) + " items of " + std::to_string(expected.size()));
        for (size_t k = 0; k < std::min(got.size(), expected.size()); ++k)
            if (!same(got[k], expected[k])) {
                result.fail("item " + std::to_string(k) + " is " + show(got[k]) + ", expected " + show(expected[k]));
                break;
            }
        return result;
    }
};

Item event(int channel, uint64_t ts, uint16_t energy) {
    Item item;
    item.source = uint8_t(channel);
    item.ts = ts;
    item.energy = energy;
    item.flags = energy == 0 ? 1 : 0;
    return item;
}

Item marker(uint8_t kind, uint64_t ts, uint16_t payload) {
    Item item;
    item.marker = true;
    item.source = kind;
    item.ts = ts;
    item.energy = payload;
    return item;
}

// random traffic: Poisson-like per channel with shared time bins, so that
// equal timestamps on different channels are common
Result random_stream(uint64_t seed, int per_channel, double ready, bool time_horizons) {
    Bench bench(seed);
    bench.ready_probability = ready;
    std::mt19937_64& rng = bench.rng;
    for (int ch = 0; ch < 16; ++ch) {
        int latency = 40 + int(rng() % 160);
        auto& source = bench.sources[ch];
        source.flag_latency = 1 + int(rng() % 3);
        source.horizon_lag = int(rng() % 3);
        source.latency_samples = time_horizons ? latency : -1;
        uint64_t ts = 1000 + rng() % 64;
        for (int k = 0; k < per_channel; ++k) {
            ts += 1 + rng() % (k % 7 == 0 ? 600 : 90);
            uint64_t cycle = 2 * ((ts >> 4) + latency) + rng() % 2;
            bench.add(ch, event(ch, ts, uint16_t(rng() % 3 == 0 ? 0 : rng())), cycle);
        }
    }
    auto& markers = bench.sources[kMarkerInput];
    markers.flag_latency = 2;
    uint64_t ts = 2000;
    for (int k = 0; k < per_channel / 4; ++k) {
        ts += (16 + rng() % 3000) & ~uint64_t(15);
        bench.add(kMarkerInput, marker(uint8_t(rng() % 5), ts, uint16_t(k)), 2 * ((ts >> 4) + 4));
    }
    return bench.run();
}

// marker at T, one event at T - d samples on one channel whose latency is far
// longer than the marker's, and a horizon that jumps once the event is written
Result marker_against_late_event() {
    Bench bench(11);
    uint64_t base = 4000;
    for (int ch = 0; ch < 16; ++ch)
        for (int d = 1; d <= 4; ++d) {
            uint64_t t = base + uint64_t(ch * 4 + d) * 400;
            bench.add(kMarkerInput, marker(0, t << 4, uint16_t(ch * 4 + d)), 2 * (t + 2));
            bench.add(ch, event(ch, (t - d) << 4 | 7, uint16_t(100 + d)), 2 * (t - d + 30));
        }
    for (int ch = 0; ch < 16; ++ch) bench.sources[ch].flag_latency = 2;
    return bench.run();
}

// two channels 100 samples apart in latency, events one sample apart
Result latency_difference() {
    Bench bench(12);
    bench.sources[2].latency_samples = 20;
    bench.sources[13].latency_samples = 120;
    uint64_t t = 3000;
    for (int k = 0; k < 400; ++k) {
        int ch = (k & 1) ? 13 : 2;
        int latency = ch == 13 ? 120 : 20;
        bench.add(ch, event(ch, (t << 4) | uint64_t(k % 16), uint16_t(k)), 2 * (t + latency));
        t += 1;
    }
    for (int ch = 0; ch < 16; ++ch)
        if (ch != 2 && ch != 13) bench.sources[ch].latency_samples = 130;
    bench.sources[kMarkerInput].latency_samples = 130;
    return bench.run();
}

// channel 3 holds the lowest horizon and writes A at T, raising its horizon by
// hundreds of samples at once; B of channel 9 at T + 4 samples is already
// waiting near the root
Result minimum_horizon_emits() {
    Bench bench(13);
    for (int k = 0; k < 32; ++k) {
        uint64_t t = 5000 + uint64_t(k) * 700;
        bench.add(3, event(3, t << 4, 1000), 2 * (t + 200));
        bench.add(9, event(9, (t + 4) << 4, 2000), 2 * (t + 10));
        bench.add(kMarkerInput, marker(0, (t + 2) << 4, uint16_t(k)), 2 * (t + 3));
    }
    for (int ch = 0; ch < 16; ++ch)
        if (ch != 3 && ch != 9) bench.sources[ch].latency_samples = 5;
    return bench.run();
}

// a burst already in one fifo: while its next head is hidden after a pop, the
// horizon (already past the burst) must not let channel 1 overtake it
Result hidden_head_after_pop() {
    Bench bench(16);
    bench.slow_pop = true;
    for (int k = 0; k < 200; ++k) {
        bench.add(0, event(0, uint64_t(1000 + 2 * k) << 4, 1), 10);
        bench.add(0, event(0, (uint64_t(1000 + 2 * k) << 4) + 16, 2), 10);
        bench.add(1, event(1, (uint64_t(1000 + 2 * k) << 4) + 20, 3), 10);
    }
    return bench.run();
}

// equal timestamps: the marker goes first, then channels in index order
Result equal_timestamps() {
    Bench bench(14);
    for (int k = 0; k < 50; ++k) {
        uint64_t t = 2000 + uint64_t(k) * 50;
        for (int ch = 15; ch >= 0; --ch) bench.add(ch, event(ch, t << 4, uint16_t(ch)), 2 * (t + 40 + ch));
        bench.add(kMarkerInput, marker(uint8_t(k % 5), t << 4, uint16_t(k)), 2 * (t + 41));
    }
    return bench.run();
}

// reset in mid-traffic: the fifos keep their items, so heads are waiting
// in the first cycle after the reset
Result reset_mid_traffic() {
    Bench bench(17);
    std::mt19937_64& rng = bench.rng;
    for (int ch = 0; ch < 16; ++ch) {
        bench.sources[ch].latency_samples = 50 + int(rng() % 100);
        uint64_t ts = 2000;
        for (int k = 0; k < 100; ++k) {
            ts += 1 + rng() % 120;
            bench.add(ch, event(ch, ts, uint16_t(k)), 2 * ((ts >> 4) + uint64_t(bench.sources[ch].latency_samples)));
        }
    }
    bench.reset_at = 1200;
    return bench.run();
}

// every channel already full: the output must run at one item per cycle
Result peak_rate(Result& result_out) {
    Bench bench(15);
    for (int ch = 0; ch < 16; ++ch)
        for (int k = 0; k < 100; ++k) bench.add(ch, event(ch, uint64_t(1000 + k * 16) << 4 | uint64_t(ch), 1), 10);
    Result result = bench.run();
    result_out = result;
    return result;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const char* filter = argc > 1 && argv[argc - 1][0] != '+' ? argv[argc - 1] : nullptr;
    struct Case {
        std::string name;
        std::function<Result()> body;
    };
    std::vector<Case> cases = {
        {"r1_marker_against_late_event", marker_against_late_event},
        {"r1_latency_difference", latency_difference},
        {"r1_minimum_horizon_emits", minimum_horizon_emits},
        {"hidden_head_after_pop", hidden_head_after_pop},
        {"equal_timestamps", equal_timestamps},
        {"reset_mid_traffic", reset_mid_traffic},
        {"random_exact_horizons", [] { return random_stream(1, 300, 1.0, false); }},
        {"random_time_horizons", [] { return random_stream(2, 300, 1.0, true); }},
        {"random_backpressure", [] { return random_stream(3, 300, 0.3, false); }},
        {"random_long", [] { return random_stream(4, 2000, 0.8, true); }},
        {"peak_rate",
         [] {
             Result result;
             peak_rate(result);
             // 1,600 items, a few cycles of tree latency and the first fills
             if (result.ok && result.cycles > 1600 + 80) result.fail("took " + std::to_string(result.cycles) + " cycles");
             return result;
         }},
    };
    int passed = 0, failed = 0;
    for (auto& test : cases) {
        if (filter && test.name.find(filter) == std::string::npos) continue;
        Result result = test.body();
        std::printf("%s %s (%zu items, %llu cycles)%s%s\n", result.ok ? "pass" : "FAIL", test.name.c_str(),
                    result.outputs, (unsigned long long)result.cycles, result.ok ? "" : ": ", result.why.c_str());
        if (result.ok) ++passed;
        else ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
