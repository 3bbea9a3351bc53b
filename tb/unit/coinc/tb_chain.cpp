#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vchain_top.h"
#include "dpp/coincidence.h"
#include "dpp/merge.h"
#include "verilated.h"

namespace {

constexpr int kInputs = 17;
constexpr uint64_t kTsMask = (uint64_t(1) << 52) - 1;
constexpr uint64_t kNoMore = uint64_t(1) << 50;

void pack(VlWide<3>& word, const dpp::StreamItem& item) {
    uint64_t low = (item.ev.ts & kTsMask) | (uint64_t(item.ev.energy & 0xfff) << 52);
    word[0] = uint32_t(low);
    word[1] = uint32_t(low >> 32);
    word[2] = (item.ev.energy >> 12) | (uint32_t(item.ev.flags & 15) << 4) | (uint32_t(item.source & 15) << 8) |
              (uint32_t(item.marker) << 12);
}

dpp::Cluster unpack(const VlWide<3>& word) {
    uint64_t low = uint64_t(word[0]) | (uint64_t(word[1]) << 32);
    uint32_t high = word[2];
    dpp::Cluster c;
    c.ts = low & kTsMask;
    c.energy = uint16_t((low >> 52) | ((high & 15) << 12));
    c.flags = (high >> 4) & 15;
    c.mult = (high >> 8) & 31;
    c.source = (high >> 13) & 15;
    c.marker = (high >> 17) & 1;
    return c;
}

std::string show(const dpp::Cluster& c) {
    char text[128];
    std::snprintf(text, sizeof text, "%s src=%u mult=%u flags=%u e=%u ts=%llu", c.marker ? "marker" : "event", c.source,
                  c.mult, c.flags, c.energy, (unsigned long long)c.ts);
    return text;
}

// one derandomizer with a time-based horizon, delayed like its empty flag
struct Source {
    std::vector<dpp::StreamItem> items;
    std::vector<uint64_t> write_cycle;
    int latency_samples = 100;
    int flag_latency = 2;
    size_t written = 0;
    std::deque<std::pair<dpp::StreamItem, uint64_t>> fifo;
    uint64_t hidden_until = 0;

    uint64_t horizon(int64_t cycle) const {
        int64_t seen = cycle - flag_latency;
        if (seen < 0) return 0;
        size_t first = std::upper_bound(write_cycle.begin(), write_cycle.end(), uint64_t(seen)) - write_cycle.begin();
        uint64_t exact = first < items.size() ? items[first].ev.ts : kNoMore;
        int64_t time_bound = seen / 2 - latency_samples;
        return std::min<uint64_t>(exact, time_bound < 0 ? 0 : uint64_t(time_bound) << 4);
    }
};

struct Scenario {
    uint8_t mode = dpp::kCoincSum;
    uint16_t window = 640;
    size_t photons = 4000;
    double mean_gap = 112;  // fine units per photon, about 8 Mev/s with sharing
    double ready = 1.0;
    uint64_t seed = 1;
};

struct Outcome {
    bool ok = true;
    std::string why;
    size_t items = 0, clusters = 0;
    uint64_t cycles = 0;
    void fail(const std::string& text) {
        if (ok) why = text;
        ok = false;
    }
};

Outcome run(const Scenario& s) {
    Outcome result;
    std::mt19937_64 rng(s.seed);
    std::uniform_real_distribution<double> uniform(0, 1);
    std::exponential_distribution<double> gap(1.0 / s.mean_gap);
    std::vector<Source> sources(kInputs);
    for (int ch = 0; ch < 16; ++ch) sources[ch].latency_samples = 60 + int(rng() % 140);
    sources[16].latency_samples = 2;

    // photons on a 4 x 4 grid, often shared with an orthogonal neighbor
    std::vector<std::vector<dpp::StreamItem>> per_input(kInputs);
    double t = 200000;
    uint64_t last_marker = 0;
    for (size_t p = 0; p < s.photons; ++p) {
        t += gap(rng);
        uint64_t ts = uint64_t(t);
        unsigned cell = unsigned(rng() % 16);
        std::vector<std::pair<unsigned, uint64_t>> hits = {{cell, ts}};
        if (uniform(rng) < 0.4) {
            int dir = int(rng() % 4);
            int r = int(cell / 4) + (dir == 0) - (dir == 1), c = int(cell % 4) + (dir == 2) - (dir == 3);
            if (r >= 0 && r < 4 && c >= 0 && c < 4) hits.push_back({unsigned(r * 4 + c), ts + rng() % 40});
        }
        for (auto& hit : hits) {
            auto& list = per_input[hit.first];
            if (!list.empty() && list.back().ev.ts >= hit.second) continue;
            dpp::StreamItem item;
            item.source = uint8_t(hit.first);
            item.ev.ts = hit.second;
            bool bad = uniform(rng) < 0.02;
            item.ev.energy = bad ? 0 : uint16_t(300 + rng() % 8000);
            item.ev.flags = bad ? dpp::kFlagNoEnergy : 0;
            list.push_back(item);
        }
        if (ts - last_marker > 20000) {
            dpp::StreamItem marker;
            marker.marker = true;
            marker.source = dpp::kMarkBoundary;
            marker.ev.ts = ts & ~uint64_t(15);
            marker.ev.energy = uint16_t(per_input[16].size());
            per_input[16].push_back(marker);
            last_marker = ts;
        }
    }

    std::vector<dpp::StreamItem> all;
    for (int i = 0; i < kInputs; ++i) {
        auto& source = sources[i];
        for (auto& item : per_input[i]) {
            uint64_t cycle = 2 * ((item.ev.ts >> 4) + uint64_t(source.latency_samples)) + rng() % 2;
            if (!source.write_cycle.empty()) cycle = std::max(cycle, source.write_cycle.back());
            source.items.push_back(item);
            source.write_cycle.push_back(cycle);
            all.push_back(item);
        }
    }
    result.items = all.size();

    // the model's merge order and clustering are the expected output
    dpp::merge_order(all);
    dpp::CoincConfig config;
    config.mode = s.mode;
    config.window = s.window;
    for (unsigned c = 0; c < 16; ++c) {
        config.cells[c].enable = true;
        config.cells[c].row = uint8_t(c / 4);
        config.cells[c].col = uint8_t(c % 4);
    }
    dpp::Coincidence model(config);
    std::vector<dpp::Cluster> expected;
    for (auto& item : all) model.push(item, expected);
    model.flush(expected);

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vchain_top>(context.get());
    dut->cfg = uint32_t(s.mode) << 11 | (s.window & 0x7ff);
    for (unsigned c = 0; c < 16; ++c) dut->cell_map[c] = (1u << 8) | ((c % 4) << 4) | (c / 4);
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

    uint64_t last_write = 0;
    for (auto& source : sources)
        if (!source.write_cycle.empty()) last_write = std::max(last_write, source.write_cycle.back());
    std::vector<dpp::Cluster> got;
    uint64_t cycle = 0;
    const uint64_t limit = last_write + 40000;
    for (; cycle < limit; ++cycle) {
        for (int i = 0; i < kInputs; ++i) {
            auto& source = sources[i];
            while (source.written < source.items.size() && source.write_cycle[source.written] <= cycle) {
                source.fifo.emplace_back(source.items[source.written],
                                         source.write_cycle[source.written] + source.flag_latency);
                ++source.written;
            }
            bool shown = !source.fifo.empty() && source.fifo.front().second <= cycle && cycle >= source.hidden_until;
            dut->in_valid[i] = shown;
            pack(dut->in_head[i], shown ? source.fifo.front().first : dpp::StreamItem{});
            dut->in_horizon[i] = source.horizon(int64_t(cycle));
        }
        dut->out_ready = uniform(rng) < s.ready;
        dut->eval();
        for (int i = 0; i < kInputs; ++i)
            if (dut->in_pop[i]) {
                sources[i].fifo.pop_front();
                sources[i].hidden_until = cycle + 1 + (rng() & 1);
            }
        if (dut->out_valid && dut->out_ready) got.push_back(unpack(dut->out));
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        if (got.size() >= expected.size() && cycle > last_write + 4000) break;
    }
    result.cycles = cycle;
    result.clusters = got.size();

    if (got.size() != expected.size())
        result.fail("got " + std::to_string(got.size()) + " clusters, expected " + std::to_string(expected.size()));
    for (size_t k = 0; k < std::min(got.size(), expected.size()); ++k)
        if (!(got[k] == expected[k])) {
            result.fail("cluster " + std::to_string(k) + " is " + show(got[k]) + ", expected " + show(expected[k]));
            break;
        }
    if (dut->early_closes != model.early_closes() || dut->rejected != model.rejected() ||
        dut->pileup_drops != model.pileup_drops())
        result.fail("counters differ from the model");
    dut->final();
    return result;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    struct Case {
        std::string name;
        std::function<Outcome()> body;
    };
    std::vector<Case> cases = {
        {"chain_sum_8mevs", [] { return run(Scenario{}); }},
        {"chain_reject",
         [] {
             Scenario s;
             s.mode = dpp::kCoincReject;
             s.window = 320;
             s.seed = 2;
             return run(s);
         }},
        {"chain_pass",
         [] {
             Scenario s;
             s.mode = dpp::kCoincPass;
             s.seed = 3;
             return run(s);
         }},
        {"chain_window_1024_backpressure",
         [] {
             Scenario s;
             s.window = 1024;
             s.ready = 0.3;
             s.seed = 4;
             return run(s);
         }},
    };
    int passed = 0, failed = 0;
    for (auto& test : cases) {
        Outcome o = test.body();
        std::printf("%s %s (%zu items, %zu clusters, %llu cycles)%s%s\n", o.ok ? "pass" : "FAIL", test.name.c_str(),
                    o.items, o.clusters, (unsigned long long)o.cycles, o.ok ? "" : ": ", o.why.c_str());
        if (o.ok) ++passed;
        else ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
