#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcoincidence.h"
#include "dpp/coincidence.h"
#include "reference.h"
#include "verilated.h"

using coinc_ref::Cell;
using coinc_ref::Cluster;
using coinc_ref::Item;
using coinc_ref::kPass;
using coinc_ref::kReject;
using coinc_ref::kSum;
using coinc_ref::Reference;

namespace {

// the diagonal setting of the model, where the model has one
template <typename Config>
auto set_diagonal(Config& config) -> decltype(config.diagonal = true, bool()) {
    config.diagonal = true;
    return true;
}
bool set_diagonal(...) { return false; }

size_t unchecked_by_model = 0;

constexpr uint64_t kTsMask = (uint64_t(1) << 52) - 1;
constexpr uint64_t kFinePerCycle = 8;

std::string show(const Cluster& c) {
    char text[128];
    std::snprintf(text, sizeof text, "%s src=%u mult=%u flags=%u e=%u ts=%llu", c.marker ? "marker" : "event", c.source,
                  c.mult, c.flags, c.energy, (unsigned long long)c.ts);
    return text;
}

// stream_t is {marker, source[3:0], flags[3:0], energy[15:0], ts[51:0]}
void pack(VlWide<3>& word, const Item& item) {
    uint64_t low = (item.ts & kTsMask) | (uint64_t(item.energy & 0xfff) << 52);
    word[0] = uint32_t(low);
    word[1] = uint32_t(low >> 32);
    word[2] = (item.energy >> 12) | (uint32_t(item.flags & 15) << 4) | (uint32_t(item.source & 15) << 8) |
              (uint32_t(item.marker) << 12);
}

// cluster_t is {marker, source[3:0], mult[4:0], flags[3:0], energy[15:0], ts[51:0]}
Cluster unpack(const VlWide<3>& word) {
    uint64_t low = uint64_t(word[0]) | (uint64_t(word[1]) << 32);
    uint32_t high = word[2];
    Cluster c;
    c.ts = low & kTsMask;
    c.energy = uint16_t((low >> 52) | ((high & 15) << 12));
    c.flags = (high >> 4) & 15;
    c.mult = (high >> 8) & 31;
    c.source = (high >> 13) & 15;
    c.marker = (high >> 17) & 1;
    return c;
}

std::vector<Cell> grid() {
    std::vector<Cell> cells(16);
    for (unsigned c = 0; c < 16; ++c) {
        cells[c].enable = true;
        cells[c].row = uint8_t(c / 4);
        cells[c].col = uint8_t(c % 4);
    }
    return cells;
}

Item event(unsigned channel, uint64_t ts, uint16_t energy, uint8_t flags = 0) {
    Item item;
    item.source = uint8_t(channel);
    item.ts = ts;
    item.energy = energy;
    item.flags = flags;
    return item;
}

Item marker(uint8_t kind, uint64_t ts, uint16_t payload, uint8_t flags = 0) {
    Item item;
    item.marker = true;
    item.source = kind;
    item.ts = ts;
    item.energy = payload;
    item.flags = flags;
    return item;
}

struct Scenario {
    uint8_t mode = kSum;
    bool diagonal = false;
    unsigned window = 160;
    std::vector<Cell> cells = grid();
    std::vector<Item> items;
    double ready = 1.0;
    bool frozen = false;  // stream time stays at the last item until all are in
    uint64_t seed = 1;
    unsigned slots = 32;
    size_t reset_after = 0;  // reset for three cycles once this many items are in
};

struct Outcome {
    bool ok = true;
    std::string why;
    std::vector<Cluster> got;
    std::vector<uint64_t> got_cycle;
    std::vector<Cluster> expected;
    uint64_t early = 0, rejected = 0, pileup = 0;
    size_t model_clusters = 0;
    uint64_t ref_early = 0, ref_merges = 0;
    uint64_t cycles = 0;
    uint64_t max_lag = 0;
    uint64_t items_in = 0;
    void fail(const std::string& text) {
        if (ok) why = text;
        ok = false;
    }
};

Outcome run(const Scenario& s) {
    Outcome result;
    // expected output of the items from one index on; a reset in mid-traffic
    // loses everything before it
    uint64_t ref_rejected = 0, ref_pileup = 0;
    auto expect_from = [&](size_t first) {
        Reference ref(s.mode, s.window, s.cells, s.slots, s.diagonal);
        for (size_t k = first; k < s.items.size(); ++k) ref.item(s.items[k]);
        ref.stream_time(~uint64_t(0) >> 12);
        result.expected = ref.output;
        result.ref_early = ref.early_closes;
        result.ref_merges = ref.merges;
        ref_rejected = ref.rejected;
        ref_pileup = ref.pileup_drops;

        // the model is the definition; the written rules above must agree with it
        dpp::CoincConfig config;
        if (s.diagonal && !set_diagonal(config)) {
            ++unchecked_by_model;
            return;
        }
        config.mode = s.mode;
        config.window = uint16_t(s.window);
        config.slots = s.slots;
        for (unsigned c = 0; c < 16; ++c) {
            config.cells[c].enable = s.cells[c].enable;
            config.cells[c].row = s.cells[c].row;
            config.cells[c].col = s.cells[c].col;
        }
        dpp::Coincidence model(config);
        std::vector<dpp::Cluster> model_out;
        for (size_t k = first; k < s.items.size(); ++k) {
            const Item& item = s.items[k];
            dpp::StreamItem m;
            m.marker = item.marker;
            m.source = item.source;
            m.ev.ts = item.ts;
            m.ev.energy = item.energy;
            m.ev.flags = item.flags;
            model.push(m, model_out);
        }
        model.flush(model_out);
        result.model_clusters = model_out.size();
        bool agree = model_out.size() == ref.output.size() && model.early_closes() == ref.early_closes &&
                     model.rejected() == ref.rejected && model.pileup_drops() == ref.pileup_drops;
        for (size_t k = 0; agree && k < model_out.size(); ++k) {
            const auto& m = model_out[k];
            Cluster c;
            c.marker = m.marker;
            c.source = m.source;
            c.mult = m.mult;
            c.flags = m.flags;
            c.energy = m.energy;
            c.ts = m.ts;
            agree = c == ref.output[k];
        }
        if (!agree) result.fail("model and written rules disagree");
    };
    expect_from(0);

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vcoincidence>(context.get());
    std::mt19937_64 rng(s.seed);
    std::uniform_real_distribution<double> uniform(0, 1);

    dut->cfg = uint32_t(s.diagonal) << 13 | uint32_t(s.mode) << 11 | (s.window & 0x7ff);
    for (unsigned c = 0; c < 16; ++c)
        dut->cell_map[c] = (uint32_t(s.cells[c].enable) << 8) | (uint32_t(s.cells[c].col & 15) << 4) |
                           (s.cells[c].row & 15);
    dut->clk = 0;
    dut->rst = 1;
    dut->in_valid = 0;
    dut->in_horizon = 0;
    dut->out_ready = 0;
    for (int k = 0; k < 4; ++k) {
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
    }
    dut->rst = 0;

    uint64_t base = s.items.empty() ? 0 : s.items.front().ts;
    size_t next = 0;
    uint64_t last_ts = base;
    uint64_t done_cycle = 0;
    uint64_t cycle = 0;
    int reset_left = 0;
    bool reset_done = s.reset_after == 0;
    bool ready_before = false;
    size_t first = 0;
    // items arrive with the stream clock unless stream time is frozen, so the
    // run needs about a quarter of the time span in cycles
    uint64_t span = s.items.empty() || s.frozen ? 0 : (s.items.back().ts - base) / 4;
    const uint64_t limit = 400 + 8 * s.items.size() + 4 * s.window + std::min<uint64_t>(span, 4000000);
    for (; cycle < limit; ++cycle) {
        uint64_t clock = base + kFinePerCycle * cycle;
        bool available = next < s.items.size() && (s.frozen || s.items[next].ts <= clock);
        uint64_t tau;
        if (next < s.items.size())
            tau = s.frozen ? last_ts : std::min(clock, s.items[next].ts);
        else
            tau = std::max(clock, last_ts + kFinePerCycle * (cycle - done_cycle));
        // the reset starts while the unit waits for an item, so that its
        // first cycle would accept one
        if (!reset_done && next >= s.reset_after && ready_before) {
            reset_done = true;
            reset_left = 3;
            first = next;
            expect_from(first);
        }
        dut->rst = reset_left > 0;
        dut->in_valid = available;
        pack(dut->in, available ? s.items[next] : Item{});
        dut->in_horizon = tau;
        dut->out_ready = uniform(rng) < s.ready;
        dut->eval();
        ready_before = dut->in_ready && !available;
        bool in_reset = reset_left > 0;
        if (in_reset) {
            if (dut->in_ready) result.fail("item accepted in reset");
            --reset_left;
            result.got.clear();
            result.got_cycle.clear();
            available = false;
        }
        if (available && dut->in_ready) {
            if (!s.frozen && clock > s.items[next].ts)
                result.max_lag = std::max(result.max_lag, (clock - s.items[next].ts) / kFinePerCycle);
            last_ts = s.items[next].ts;
            ++next;
            if (next == s.items.size()) done_cycle = cycle;
        }
        if (dut->out_valid && dut->out_ready && !in_reset) {
            result.got.push_back(unpack(dut->out));
            result.got_cycle.push_back(cycle);
        }
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        if (next == s.items.size() && result.got.size() >= result.expected.size() &&
            cycle > done_cycle + 4 * s.window / kFinePerCycle + 200)
            break;
    }
    result.cycles = cycle;
    result.early = dut->early_closes;
    result.rejected = dut->rejected;
    result.pileup = dut->pileup_drops;
    dut->final();
#if VM_COVERAGE
    static int coverage_runs = 0;
    context->coveragep()->write(("coverage_" + std::to_string(coverage_runs++) + ".dat").c_str());
#endif

    result.items_in = next - first;
    if (next != s.items.size())
        result.fail("only " + std::to_string(next) + " of " + std::to_string(s.items.size()) + " items taken");
    if (result.got.size() != result.expected.size())
        result.fail("got " + std::to_string(result.got.size()) + " clusters, expected " +
                    std::to_string(result.expected.size()));
    for (size_t k = 0; k < std::min(result.got.size(), result.expected.size()); ++k)
        if (!(result.got[k] == result.expected[k])) {
            result.fail("cluster " + std::to_string(k) + " is " + show(result.got[k]) + ", expected " +
                        show(result.expected[k]));
            break;
        }
    if (result.early != result.ref_early)
        result.fail("early closes " + std::to_string(result.early) + ", expected " + std::to_string(result.ref_early));
    if (result.rejected != ref_rejected)
        result.fail("rejected " + std::to_string(result.rejected) + ", expected " + std::to_string(ref_rejected));
    if (result.pileup != ref_pileup)
        result.fail("pileup drops " + std::to_string(result.pileup) + ", expected " + std::to_string(ref_pileup));
    if (!reset_done) result.fail("the reset was never applied");
    return result;
}

// charge sharing: a photon hits one cell and often spills into one or two
// orthogonal neighbors within a few fine units, or into any of the eight with corners
std::vector<Item> random_items(uint64_t seed, size_t count, double mean_gap, double noenergy, double markers,
                               bool corners = false) {
    static const int step_row[8] = {1, -1, 0, 0, 1, 1, -1, -1};
    static const int step_col[8] = {0, 0, 1, -1, 1, -1, 1, -1};
    const unsigned directions = corners ? 8 : 4;
    std::mt19937_64 rng(seed);
    std::exponential_distribution<double> gap(1.0 / mean_gap);
    std::uniform_real_distribution<double> uniform(0, 1);
    std::vector<Item> items;
    double t = 100000;
    while (items.size() < count) {
        t += gap(rng);
        uint64_t ts = uint64_t(t);
        if (uniform(rng) < markers) {
            items.push_back(marker(uint8_t(rng() % 5), ts & ~uint64_t(15), uint16_t(rng()), uint8_t(rng() % 16)));
            continue;
        }
        unsigned cell = unsigned(rng() % 16);
        unsigned row = cell / 4, col = cell % 4;
        std::vector<std::pair<uint64_t, unsigned>> hits = {{ts, cell}};
        if (uniform(rng) < 0.4) {
            int dir = int(rng() % directions);
            int r = int(row) + step_row[dir], c = int(col) + step_col[dir];
            if (r >= 0 && r < 4 && c >= 0 && c < 4) hits.push_back({ts + rng() % 40, unsigned(r * 4 + c)});
            if (uniform(rng) < 0.3) {
                int d2 = int(rng() % directions);
                int r2 = int(row) + step_row[d2], c2 = int(col) + step_col[d2];
                if (r2 >= 0 && r2 < 4 && c2 >= 0 && c2 < 4) hits.push_back({ts + rng() % 60, unsigned(r2 * 4 + c2)});
            }
        }
        for (auto& hit : hits) {
            bool bad = uniform(rng) < noenergy;
            uint16_t energy = bad ? 0 : uint16_t(200 + rng() % (uniform(rng) < 0.05 ? 65000 : 9000));
            uint8_t flags = uint8_t((bad ? 1 : 0) | (uniform(rng) < 0.02 ? 2 : 0));
            items.push_back(event(hit.second, hit.first, energy, flags));
        }
    }
    // stream order: timestamp, marker first, lower channel first, one event per channel and timestamp
    std::stable_sort(items.begin(), items.end(), [](const Item& a, const Item& b) {
        if (a.ts != b.ts) return a.ts < b.ts;
        if (a.marker != b.marker) return a.marker;
        return a.source < b.source;
    });
    std::vector<Item> unique;
    for (auto& item : items)
        if (unique.empty() || unique.back().ts != item.ts || unique.back().marker != item.marker ||
            unique.back().source != item.source)
            unique.push_back(item);
    return unique;
}

struct Case {
    std::string name;
    std::function<Outcome()> body;
};

Outcome require(Outcome outcome, bool condition, const std::string& text) {
    if (!condition) outcome.fail(text);
    return outcome;
}

// X(0,0) = 0, Y(0,1) = 1, Z(1,0) = 4: Y and Z touch only through X
Outcome corner_orders(uint8_t mode) {
    Scenario s;
    s.mode = mode;
    s.window = 160;
    const unsigned cells[3] = {0, 1, 4};
    int order[3] = {0, 1, 2};
    uint64_t t = 10000;
    int trials = 0;
    do {
        for (int k = 0; k < 3; ++k)
            s.items.push_back(event(cells[order[k]], t + uint64_t(k) * 30, uint16_t(1000 * (order[k] + 1))));
        t += 1000;
        ++trials;
    } while (std::next_permutation(order, order + 3));
    Outcome outcome = run(s);
    size_t expected = mode == kSum ? 6 : 0;
    outcome = require(outcome, outcome.got.size() == expected && trials == 6,
                      "expected one cluster per trigger order, got " + std::to_string(outcome.got.size()));
    for (auto& c : outcome.got)
        outcome = require(outcome, c.mult == 3 && c.energy == 6000 && c.source == 4, "split corner cluster " + show(c));
    if (mode == kReject) outcome = require(outcome, outcome.rejected == 6, "six rejects expected");
    return outcome;
}


// cells 0, 1 and 2 in a row, so that 1 joins the clusters of 0 and 2, and every
// other cell on the diagonal without a neighbor
std::vector<Cell> row_and_diagonal() {
    std::vector<Cell> cells(16);
    for (unsigned c = 0; c < 16; ++c) {
        cells[c].enable = true;
        cells[c].row = uint8_t(c < 3 ? 0 : c);
        cells[c].col = uint8_t(c < 3 ? c : c);
    }
    return cells;
}

// the queue when an event of cell 1 joins the slot of cell 0 (older, at position
// older) and the slot of cell 2 (younger, at position younger). with a rotation,
// the slots fill up, the oldest close, and the youngest rotation entries take
// their slot numbers again, so the join target, the lower slot number, is the
// younger slot when the renewed entries reach younger but not older. heads
// entries close at the item just before the join, whose emission then shifts
// the queue under the merge.
struct QueueLayout {
    unsigned size = 32;
    unsigned older = 0;
    unsigned younger = 1;
    unsigned rotation = 0;
    unsigned heads = 0;
    bool frozen = false;
    double ready = 1.0;
};

constexpr uint64_t kQueueStart = 10000;
constexpr unsigned kQueueWindow = 1024;

// every slot is busy when the renewed entries arrive, so they wait for the closed ones in slot order
unsigned queue_closed(const QueueLayout& q) { return q.rotation ? 32 - q.heads - q.size + q.rotation : 0; }

Scenario queue_merge(const QueueLayout& q) {
    Scenario s;
    s.window = kQueueWindow;
    s.cells = row_and_diagonal();
    s.frozen = q.frozen;
    s.ready = q.ready;
    unsigned filler = 0;
    auto fill = [&](uint64_t ts) {
        s.items.push_back(event(3 + filler % 13, ts, uint16_t(10 + filler)));
        ++filler;
    };
    const uint64_t t0 = kQueueStart;
    for (unsigned k = 0; k < queue_closed(q); ++k) fill(t0 + k);
    for (unsigned k = 0; k < q.heads; ++k) fill(t0 + 200 + k);
    for (unsigned p = 0; p < q.size; ++p) {
        bool renewed = p >= q.size - q.rotation;
        uint64_t ts = renewed ? t0 + kQueueWindow + 40 + (p - (q.size - q.rotation)) : t0 + 400 + p;
        if (p == q.older)
            s.items.push_back(event(0, ts, 1000));
        else if (p == q.younger)
            s.items.push_back(event(2, ts, 2000));
        else
            fill(ts);
    }
    uint64_t join = t0 + kQueueWindow + 240;
    if (q.heads) fill(join - 1);
    s.items.push_back(event(1, join, 4000));
    fill(join + 1);
    return s;
}

// slot numbers as the lowest free slot is taken: the survivors follow the
// closed entries and the heads, the renewed entries take the lowest closed slots again
unsigned queue_slot(const QueueLayout& q, unsigned position) {
    unsigned survivors = q.size - q.rotation;
    return position < survivors ? queue_closed(q) + q.heads + position : position - survivors;
}

Outcome check_queue_merge(const QueueLayout& q) {
    Scenario s = queue_merge(q);
    Outcome o = run(s);
    o = require(o, o.ref_merges == 1 && o.ref_early == 0, "layout does not give one merge without early closes");
    size_t merged = 0;
    for (const Cluster& c : o.got)
        if (c.mult == 3) {
            ++merged;
            o = require(o, c.energy == 7000 && c.source == 1 && c.ts == s.items[queue_closed(q) + q.heads + q.older].ts,
                        "merged cluster is " + show(c));
        }
    o = require(o, merged == 1, std::to_string(merged) + " three-cell clusters");
    o = require(o, o.got.size() == s.items.size() - 2, "every other event leaves alone");
    return o;
}

std::string describe(const QueueLayout& q) {
    unsigned older_slot = queue_slot(q, q.older), younger_slot = queue_slot(q, q.younger);
    char text[160];
    std::snprintf(text, sizeof text, "positions %u/%u slots %u/%u of %u, %u heads%s%s", q.older, q.younger,
                  older_slot, younger_slot, q.size, q.heads, q.frozen ? ", frozen" : "",
                  q.ready < 1 ? ", backpressure" : "");
    return text;
}

// every pair of positions, the target either the older or the younger slot
Outcome sweep_queue_merges(unsigned size, unsigned heads, bool frozen, double ready) {
    Outcome total;
    unsigned layouts = 0, failures = 0;
#if VM_COVERAGE
    const unsigned stride = 7;
#else
    const unsigned stride = 1;
#endif
    for (unsigned younger = 1; younger < size; ++younger)
        for (unsigned older = 0; older < younger; ++older)
            for (bool target_younger : {false, true}) {
                if ((younger * size + older) % stride) continue;
                QueueLayout q;
                q.size = size;
                q.older = older;
                q.younger = younger;
                q.heads = heads;
                q.frozen = frozen;
                q.ready = ready;
                q.rotation = target_younger ? size - younger : 0;
                Outcome o = check_queue_merge(q);
                ++layouts;
                total.items_in += o.items_in;
                total.cycles += o.cycles;
                total.got.insert(total.got.end(), o.got.begin(), o.got.end());
                if (!o.ok && failures++ == 0) total.fail(describe(q) + ": " + o.why);
            }
    std::printf("  %u layouts, %u failed\n", layouts, failures);
    return require(total, layouts > 0, "no layouts run");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const char* filter = argc > 1 && argv[argc - 1][0] != '+' ? argv[argc - 1] : nullptr;
    std::vector<Case> cases;

    cases.push_back({"r4_corner_all_orders_sum", [] { return corner_orders(kSum); }});
    cases.push_back({"r4_corner_all_orders_reject", [] { return corner_orders(kReject); }});

    cases.push_back({"corner_middle_last", [] {
                         // A(0,0) = 0, C(1,1) = 5, B(0,1) = 1
                         Scenario s;
                         s.items = {event(0, 5000, 100), event(5, 5010, 200), event(1, 5020, 300)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 1 && o.got[0].mult == 3 && o.got[0].energy == 600,
                                        "middle cell did not merge the two slots");
                     }});

    cases.push_back({"plus_merges_four_slots", [] {
                         // arms of a plus around cell 5 seed four slots, the center merges them
                         Scenario s;
                         s.items = {event(1, 5000, 10), event(4, 5001, 20), event(6, 5002, 30), event(9, 5003, 40),
                                    event(5, 5004, 50)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 1 && o.got[0].mult == 5 && o.got[0].energy == 150 &&
                                               o.got[0].source == 5 && o.ref_merges == 3,
                                        "plus cluster not merged into one");
                     }});

    cases.push_back({"merge_into_older_higher_slot", [] {
                         // A frees slot 0 before C opens, so the older cluster B sits in a
                         // higher slot than C when X(2,1) joins them
                         Scenario s;
                         s.window = 400;
                         s.items = {event(0, 5000, 100), event(10, 5150, 200), event(8, 5480, 300),
                                    event(9, 5490, 400)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 2 && o.got[1].mult == 3 && o.got[1].ts == 5150 &&
                                               o.got[1].energy == 900,
                                        "merged cluster did not keep the older seed");
                     }});

    cases.push_back({"merge_tie_keeps_first_opened", [] {
                         // B and C open at the same time with zero to three unrelated events
                         // between them, so that in some rounds C takes the slot that A frees
                         // and sits below B. X joins both, and the merged cluster must leave
                         // in B's place, ahead of the events in between.
                         Scenario s;
                         s.window = 400;
                         for (auto& cell : s.cells) cell.enable = false;
                         auto place = [&](unsigned channel, uint8_t row, uint8_t col) {
                             s.cells[channel].enable = true;
                             s.cells[channel].row = row;
                             s.cells[channel].col = col;
                         };
                         place(0, 12, 12);
                         place(2, 0, 0);
                         place(3, 5, 5);
                         place(4, 7, 7);
                         place(5, 9, 9);
                         place(6, 0, 1);
                         place(7, 0, 2);
                         uint64_t t = 10000;
                         for (unsigned fillers = 0; fillers <= 3; ++fillers) {
                             s.items.push_back(event(0, t, 100));
                             s.items.push_back(event(2, t + 400, 200));
                             for (unsigned f = 0; f < fillers; ++f) s.items.push_back(event(3 + f, t + 400, 10));
                             s.items.push_back(event(7, t + 400, 300));
                             s.items.push_back(event(6, t + 401, 400));
                             t += 5000;
                         }
                         Outcome o = run(s);
                         return require(o, o.got.size() == 4 * 2 + 6, "wrong number of clusters");
                     }});

    cases.push_back({"repeated_hit_opens_new_cluster", [] {
                         Scenario s;
                         s.items = {event(5, 5000, 100), event(6, 5010, 100), event(5, 5020, 100)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 2 && o.got[0].mult == 2 && o.got[1].mult == 1,
                                        "repeated hit joined its own cluster");
                     }});

    for (uint8_t mode : {kSum, kReject}) {
        std::string name = mode == kSum ? "noenergy_member_sum" : "noenergy_member_reject";
        cases.push_back({name, [mode] {
                             Scenario s;
                             s.mode = mode;
                             s.items = {event(2, 5000, 500), event(3, 5010, 0, 1), event(9, 5020, 700),
                                        event(10, 9000, 0, 1)};
                             Outcome o = run(s);
                             return require(o, o.pileup == 2 && o.got.size() == 1 && o.got[0].source == 9,
                                            "clusters with a NOENERGY member not dropped and counted");
                         }});
    }

    cases.push_back({"quiet_gap_no_alias", [] {
                         // 4,096 fine units is 6.4 us, where a 12-bit time would wrap
                         Scenario s;
                         s.frozen = true;
                         s.window = 1024;
                         s.items = {event(5, 20000, 100), event(6, 20000 + 4096 + 5, 100),
                                    event(6, 20000 + 2 * 4096 + 3, 100), event(7, 20000 + 5 * 4096 + 20, 100),
                                    event(6, 20000 + (uint64_t(1) << 40) + 1, 100)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 5, "events across a quiet gap were clustered");
                     }});

    cases.push_back({"window_edge", [] {
                         // a neighbor one fine unit inside the window joins, one at seed + window does not
                         Scenario s;
                         s.window = 160;
                         s.items = {event(5, 5000, 100), event(6, 5159, 100), event(4, 5160, 100)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 2 && o.got[0].mult == 2 && o.got[1].mult == 1,
                                        "window edge misplaced");
                     }});

    cases.push_back({"closed_by_stream_time", [] {
                         Scenario s;
                         s.window = 640;
                         s.items = {event(5, 8000, 100), event(6, 8100, 100)};
                         Outcome o = run(s);
                         // stream time passes 8,640 about 80 cycles after the start
                         bool prompt = o.got.size() == 1 && o.got_cycle[0] < 80 + 30;
                         return require(o, prompt, "cluster not closed by stream time alone");
                     }});

    cases.push_back({"markers_in_seed_order", [] {
                         Scenario s;
                         s.items = {event(5, 4990, 100), marker(0, 5000, 7), event(3, 5000, 100),
                                    event(6, 5000, 200), marker(1, 5200, 9, 3), event(2, 5200, 50)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 5 && o.got[1].marker && o.got[1].energy == 7,
                                        "marker out of seed order");
                     }});

    cases.push_back({"pass_mode", [] {
                         Scenario s;
                         s.mode = kPass;
                         s.items = random_items(21, 3000, 60, 0.05, 0.01);
                         Outcome o = run(s);
                         return require(o, o.got.size() == s.items.size(), "pass mode lost items");
                     }});

    cases.push_back({"reject_mode_random", [] {
                         Scenario s;
                         s.mode = kReject;
                         s.window = 320;
                         s.items = random_items(22, 5000, 120, 0.03, 0.005);
                         Outcome o = run(s);
                         return require(o, o.rejected > 100, "too few rejects to mean anything");
                     }});

    cases.push_back({"sum_mode_random", [] {
                         Scenario s;
                         s.window = 480;
                         s.items = random_items(23, 5000, 100, 0.03, 0.005);
                         Outcome o = run(s);
                         return require(o, o.ref_merges > 0, "no slot merges exercised");
                     }});

    cases.push_back({"backpressure", [] {
                         Scenario s;
                         s.window = 640;
                         s.ready = 0.15;
                         s.items = random_items(24, 4000, 90, 0.03, 0.01);
                         return run(s);
                     }});

    // 8 Mev/s is one event per 125 ns, 80 fine units
    for (unsigned window : {160u, 640u, 1024u}) {
        cases.push_back({"r3_rate_8mevs_window_" + std::to_string(window), [window] {
                             Scenario s;
                             s.window = window;
                             s.items = random_items(30 + window, 40000, 80 * 1.4, 0.02, 0.0005);
                             Outcome o = run(s);
                             Reference unlimited(s.mode, s.window, s.cells, 0);
                             for (auto& item : s.items) unlimited.item(item);
                             unlimited.stream_time(~uint64_t(0) >> 12);
                             size_t differ = 0;
                             for (size_t k = 0; k < std::min(unlimited.output.size(), o.got.size()); ++k)
                                 if (!(unlimited.output[k] == o.got[k])) ++differ;
                             std::printf("  window %u: %zu clusters, %llu early closes, %zu of them differ from "
                                         "unlimited slots, input lag at most %llu cycles\n",
                                         window, o.got.size(), (unsigned long long)o.early, differ,
                                         (unsigned long long)o.max_lag);
                             return require(o, o.max_lag < 64, "fell behind the stream");
                         }});
    }

    cases.push_back({"r3_overload_early_closes", [] {
                         // cells on a diagonal have no neighbors, so every event holds its own slot
                         Scenario s;
                         s.window = 1024;
                         for (unsigned c = 0; c < 16; ++c) s.cells[c].row = s.cells[c].col = uint8_t(c);
                         s.items = random_items(40, 20000, 20, 0.02, 0.002);
                         Outcome o = run(s);
                         std::printf("  %llu early closes, as many as the model\n", (unsigned long long)o.early);
                         return require(o, o.early > 100, "overload did not force early closes");
                     }});

    for (uint8_t mode : {kSum, kPass}) {
        cases.push_back({std::string("reset_mid_traffic_") + (mode == kSum ? "sum" : "pass"), [mode] {
                             // the item waiting at the reset goes in on the first cycle after it
                             Scenario s;
                             s.mode = mode;
                             s.window = 640;
                             s.items = random_items(50 + mode, 3000, 60, 0.02, 0.01);
                             s.reset_after = 1500;
                             return run(s);
                         }});
    }

    cases.push_back({"disabled_cell", [] {
                         Scenario s;
                         s.cells[5].enable = false;
                         s.items = {event(5, 5000, 100), event(6, 5010, 100), event(4, 5020, 100),
                                    event(1, 5030, 100), event(2, 5040, 100)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 3, "disabled cell was clustered");
                     }});

    cases.push_back({"edge_coordinates_do_not_wrap", [] {
                         // rows 0 and 15 of one column, and columns 0 and 15 of one row, are far apart
                         Scenario s;
                         s.cells[0].row = 0;
                         s.cells[0].col = 0;
                         s.cells[1].row = 15;
                         s.cells[1].col = 0;
                         s.cells[2].row = 0;
                         s.cells[2].col = 15;
                         for (unsigned c = 3; c < 16; ++c) s.cells[c].enable = false;
                         s.items = {event(0, 5000, 100), event(1, 5010, 100), event(2, 5020, 100)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 3, "cells at opposite edges were clustered");
                     }});

    cases.push_back({"sum_saturates", [] {
                         Scenario s;
                         s.items = {event(0, 5000, 40000), event(1, 5001, 40000), event(2, 5002, 65535, 2)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 1 && o.got[0].energy == 65535 && o.got[0].flags == 2,
                                        "saturated sum not clipped");
                     }});

    // diagonal neighbors
    cases.push_back({"diagonal_corner_pair", [] {
                         // (0,0) and (1,1) are one cluster with the bit set and two without
                         Outcome total;
                         for (bool diagonal : {false, true}) {
                             Scenario s;
                             s.diagonal = diagonal;
                             s.items = {event(0, 5000, 100), event(5, 5010, 200), event(10, 9000, 300),
                                        event(15, 9005, 400), event(3, 13000, 500), event(6, 13020, 600)};
                             Outcome o = run(s);
                             size_t expected = diagonal ? 3 : 6;
                             o = require(o, o.got.size() == expected,
                                         std::string(diagonal ? "diagonal" : "orthogonal") + " rule gave " +
                                             std::to_string(o.got.size()) + " clusters");
                             if (!o.ok && total.ok) total.fail(o.why);
                             total.items_in += o.items_in;
                             total.cycles += o.cycles;
                             total.got.insert(total.got.end(), o.got.begin(), o.got.end());
                         }
                         return total;
                     }});

    cases.push_back({"diagonal_ring_around_center", [] {
                         // the four corner cells of (1,1) touch only the center, and then the whole ring of eight
                         Scenario s;
                         s.diagonal = true;
                         s.items = {event(5, 5000, 900), event(0, 5001, 10), event(2, 5003, 30), event(8, 5006, 60),
                                    event(10, 5008, 80),
                                    event(5, 7000, 900), event(0, 7001, 10), event(1, 7002, 20), event(2, 7003, 30),
                                    event(4, 7004, 40), event(6, 7005, 50), event(8, 7006, 60), event(9, 7007, 70),
                                    event(10, 7008, 80)};
                         Outcome o = run(s);
                         return require(o, o.got.size() == 2 && o.got[0].mult == 5 && o.got[0].energy == 1080 &&
                                               o.got[1].mult == 9 && o.got[1].energy == 1260,
                                        "corners or ring not summed into the center");
                     }});

    cases.push_back({"diagonal_same_place_and_edges", [] {
                         // two channels on one cell are neighbors with the bit set, and (0,15) and
                         // (15,0) stay apart from (0,0) and from each other
                         Scenario s;
                         s.diagonal = true;
                         for (auto& cell : s.cells) cell.enable = false;
                         auto place = [&](unsigned channel, uint8_t row, uint8_t col) {
                             s.cells[channel].enable = true;
                             s.cells[channel].row = row;
                             s.cells[channel].col = col;
                         };
                         place(0, 0, 0);
                         place(1, 0, 0);
                         place(2, 0, 15);
                         place(3, 15, 0);
                         place(4, 15, 15);
                         place(5, 14, 14);
                         s.items = {event(0, 5000, 100), event(1, 5010, 100), event(2, 5020, 100),
                                    event(3, 5030, 100), event(4, 5040, 100), event(5, 5050, 100)};
                         Reference ref(s.mode, s.window, s.cells, 32, true);
                         Outcome o = run(s);
                         o = require(o, ref.neighbors(0) == 0x0002 && ref.neighbors(2) == 0 && ref.neighbors(4) == 0x0020,
                                     "written rules give the wrong masks");
                         return require(o, o.got.size() == 4 && o.got[0].mult == 2 && o.got[3].mult == 2,
                                        "same-place or edge cells clustered wrongly");
                     }});

    for (uint8_t mode : {kSum, kReject}) {
        cases.push_back({std::string("diagonal_random_") + (mode == kSum ? "sum" : "reject"), [mode] {
                             Scenario s;
                             s.mode = mode;
                             s.diagonal = true;
                             s.window = 480;
                             s.items = random_items(60 + mode, 5000, 100, 0.03, 0.005, true);
                             Outcome o = run(s);
                             return require(o, o.ref_merges > 0 || mode == kReject, "no slot merges exercised");
                         }});
    }

    cases.push_back({"diagonal_rate_8mevs_backpressure", [] {
                         Scenario s;
                         s.diagonal = true;
                         s.window = 1024;
                         s.ready = 0.6;
                         s.items = random_items(70, 20000, 80 * 1.4, 0.02, 0.0005, true);
                         return run(s);
                     }});

    // merges in a full queue, named by the queue positions of the join target and the merged partner
    struct Placed {
        const char* name;
        unsigned older, younger;
        bool target_younger;
    };
    for (const Placed& p : {Placed{"0_1", 0, 1, false}, Placed{"1_0", 0, 1, true}, Placed{"0_31", 0, 31, false},
                            Placed{"31_0", 0, 31, true}, Placed{"30_31", 30, 31, false},
                            Placed{"31_30", 30, 31, true}}) {
        cases.push_back({std::string("merge_full_queue_positions_") + p.name, [p] {
                             QueueLayout q;
                             q.older = p.older;
                             q.younger = p.younger;
                             q.rotation = p.target_younger ? 32 - p.younger : 0;
                             return check_queue_merge(q);
                         }});
    }

    cases.push_back({"merge_after_emission_shift", [] {
                         // the head closes at the item ahead of the join and leaves while it is processed
                         Outcome total;
                         for (unsigned heads : {1u, 2u, 3u})
                             for (unsigned younger : {1u, 2u, 14u, 28u})
                                 for (bool target_younger : {false, true}) {
                                     QueueLayout q;
                                     q.size = 32 - heads - 1;
                                     q.heads = heads;
                                     q.younger = std::min(younger, q.size - 1);
                                     q.older = q.younger - 1;
                                     q.rotation = target_younger ? q.size - q.younger : 0;
                                     q.frozen = true;
                                     Outcome o = check_queue_merge(q);
                                     total.items_in += o.items_in;
                                     total.cycles += o.cycles;
                                     total.got.insert(total.got.end(), o.got.begin(), o.got.end());
                                     if (!o.ok && total.ok) total.fail(describe(q) + ": " + o.why);
                                 }
                         return total;
                     }});

    cases.push_back({"merge_full_queue_all_positions",
                     [] { return sweep_queue_merges(32, 0, false, 1.0); }});
    cases.push_back({"merge_after_emission_all_positions",
                     [] { return sweep_queue_merges(30, 1, true, 1.0); }});
    cases.push_back({"merge_all_positions_backpressure",
                     [] { return sweep_queue_merges(29, 2, true, 0.3); }});

    int passed = 0, failed = 0;
    for (auto& test : cases) {
        if (filter && test.name.find(filter) == std::string::npos) continue;
        Outcome o = test.body();
        std::printf("%s %s (%llu items, %zu clusters, %llu cycles)%s%s\n", o.ok ? "pass" : "FAIL", test.name.c_str(),
                    (unsigned long long)o.items_in, o.got.size(), (unsigned long long)o.cycles, o.ok ? "" : ": ",
                    o.why.c_str());
        if (o.ok) ++passed;
        else ++failed;
    }
    if (unchecked_by_model)
        std::printf("%zu runs with diagonal neighbors checked against the written rules only, the model has no "
                    "diagonal setting\n", unchecked_by_model);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
