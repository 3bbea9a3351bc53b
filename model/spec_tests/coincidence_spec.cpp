#include <algorithm>
#include <cstdint>
#include <vector>

#include "dpp/coincidence.h"
#include "dpp/merge.h"
#include "spec.h"

using dpp::Cluster;
using dpp::Coincidence;
using dpp::CoincConfig;
using dpp::StreamItem;

namespace {

constexpr uint8_t kNoEnergy = 1;
constexpr uint8_t kClipped = 2;
constexpr uint8_t kEarly = 4;

// channel c at row c / 4 and column c % 4
dpp::CellMap square() {
    dpp::CellMap cells{};
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        cells[c] = {true, uint8_t(c / 4), uint8_t(c % 4)};
    return cells;
}

StreamItem event(unsigned channel, uint64_t ts, uint16_t energy, uint8_t flags = 0) {
    StreamItem item;
    item.source = uint8_t(channel);
    item.ev.ts = ts;
    item.ev.energy = energy;
    item.ev.flags = flags;
    return item;
}

StreamItem marker(uint8_t kind, uint64_t ts, uint32_t payload) { return dpp::make_marker(kind, ts, payload); }

struct Unit {
    explicit Unit(uint8_t mode, uint16_t window = 64, unsigned slots = dpp::kClusterSlots) : unit(make(mode, window, slots)) {}

    static CoincConfig make(uint8_t mode, uint16_t window, unsigned slots) {
        CoincConfig config;
        config.mode = mode;
        config.window = window;
        config.cells = square();
        config.slots = slots;
        return config;
    }

    void push(const StreamItem& item) { unit.push(item, out); }
    void advance(uint64_t time) { unit.advance(time, out); }
    void flush() { unit.flush(out); }

    Coincidence unit;
    std::vector<Cluster> out;
};

uint16_t bits(std::initializer_list<unsigned> channels) {
    uint16_t mask = 0;
    for (unsigned c : channels)
        mask = uint16_t(mask | (1u << c));
    return mask;
}

}  // namespace

// same row or column, the other coordinate one apart, both enabled
SPEC_TEST(coinc_neighbor_masks) {
    dpp::CellMap cells = square();
    auto masks = dpp::neighbor_masks(cells);
    EXPECT_EQ(masks[5], bits({1, 4, 6, 9}));
    EXPECT_EQ(masks[0], bits({1, 4}));
    EXPECT_EQ(masks[15], bits({11, 14}));
    cells[6].enable = false;
    cells[12] = {true, 1, 1};
    masks = dpp::neighbor_masks(cells);
    EXPECT_EQ(masks[5], bits({1, 4, 9}));
    EXPECT_EQ(masks[6], uint16_t(0));
    EXPECT_EQ(masks[12] & bits({5}), 0);
    EXPECT_EQ(masks[12], bits({1, 4, 9}));
}

// pass mode: everything unchanged and in order, events with mult 1
SPEC_TEST(coinc_pass_mode) {
    Unit u(dpp::kCoincPass);
    std::vector<StreamItem> items = {event(0, 1000, 300), event(1, 1002, 400, kNoEnergy), marker(dpp::kMarkBoundary, 1008, 0x5ABCD),
                                     event(1, 1009, 500, kClipped)};
    for (const auto& item : items)
        u.push(item);
    u.flush();
    EXPECT_EQ(u.out.size(), items.size());
    for (size_t i = 0; i < u.out.size() && i < items.size(); ++i) {
        EXPECT_EQ(u.out[i].marker, items[i].marker);
        EXPECT_EQ(u.out[i].source, items[i].source);
        EXPECT_EQ(u.out[i].ts, items[i].ev.ts);
        EXPECT_EQ(u.out[i].energy, items[i].ev.energy);
        EXPECT_EQ(u.out[i].flags, items[i].ev.flags);
        EXPECT_EQ(u.out[i].mult, uint8_t(items[i].marker ? 0 : 1));
    }
}

// a neighbor within the window joins; the sum takes the channel of the largest energy
SPEC_TEST(coinc_sum_two_neighbors) {
    Unit u(dpp::kCoincSum, 64);
    u.push(event(0, 1000, 300));
    u.push(event(1, 1010, 500));
    u.advance(1063);
    EXPECT_EQ(u.out.size(), size_t(0));
    u.advance(1064);
    EXPECT_EQ(u.out.size(), size_t(1));
    if (u.out.size() == 1) {
        EXPECT_EQ(u.out[0].energy, uint16_t(800));
        EXPECT_EQ(u.out[0].source, uint8_t(1));
        EXPECT_EQ(u.out[0].mult, uint8_t(2));
        EXPECT_EQ(u.out[0].ts, uint64_t(1000));
        EXPECT_EQ(u.out[0].flags, uint8_t(0));
        EXPECT(!u.out[0].marker);
    }
}

// seed + W <= t closes the slot before the event is looked at
SPEC_TEST(coinc_window_edge) {
    Unit inside(dpp::kCoincSum, 64);
    inside.push(event(0, 1000, 300));
    inside.push(event(1, 1063, 300));
    inside.flush();
    EXPECT_EQ(inside.out.size(), size_t(1));
    if (!inside.out.empty()) {
        EXPECT_EQ(inside.out[0].mult, uint8_t(2));
        EXPECT_EQ(inside.out[0].source, uint8_t(0));
    }

    Unit outside(dpp::kCoincSum, 64);
    outside.push(event(0, 1000, 300));
    outside.push(event(1, 1064, 300));
    EXPECT_EQ(outside.out.size(), size_t(1));
    outside.flush();
    EXPECT_EQ(outside.out.size(), size_t(2));
    if (outside.out.size() == 2) {
        EXPECT_EQ(outside.out[0].mult, uint8_t(1));
        EXPECT_EQ(outside.out[1].ts, uint64_t(1064));
    }
}

SPEC_TEST(coinc_sum_saturates_and_clipped) {
    Unit u(dpp::kCoincSum);
    u.push(event(4, 2000, 40000));
    u.push(event(5, 2001, 40000));
    u.push(event(8, 3000, 100, kClipped));
    u.push(event(9, 3001, 200));
    u.flush();
    EXPECT_EQ(u.out.size(), size_t(2));
    if (u.out.size() == 2) {
        EXPECT_EQ(u.out[0].energy, uint16_t(65535));
        EXPECT_EQ(u.out[0].flags, kClipped);
        EXPECT_EQ(u.out[0].source, uint8_t(4));
        EXPECT_EQ(u.out[1].energy, uint16_t(300));
        EXPECT_EQ(u.out[1].flags, kClipped);
        EXPECT_EQ(u.out[1].source, uint8_t(9));
    }
}

SPEC_TEST(coinc_reject_mode) {
    Unit u(dpp::kCoincReject);
    u.push(event(0, 1000, 300));
    u.push(event(1, 1010, 500));
    u.push(event(10, 2000, 700, kClipped));
    u.flush();
    EXPECT_EQ(u.unit.rejected(), uint64_t(1));
    EXPECT_EQ(u.out.size(), size_t(1));
    if (u.out.size() == 1) {
        EXPECT_EQ(u.out[0].source, uint8_t(10));
        EXPECT_EQ(u.out[0].energy, uint16_t(700));
        EXPECT_EQ(u.out[0].flags, kClipped);
        EXPECT_EQ(u.out[0].mult, uint8_t(1));
        EXPECT_EQ(u.out[0].ts, uint64_t(2000));
    }
}

// S4: a cluster with a NOENERGY member is dropped and counted in both modes
SPEC_TEST(coinc_noenergy_member) {
    for (uint8_t mode : {dpp::kCoincSum, dpp::kCoincReject}) {
        Unit u(mode);
        u.push(event(0, 1000, 300));
        u.push(event(1, 1010, 0, kNoEnergy));
        u.push(event(12, 2000, 0, kNoEnergy));
        u.push(event(13, 3000, 900));
        u.flush();
        EXPECT_EQ(u.unit.pileup_drops(), uint64_t(2));
        EXPECT_EQ(u.unit.rejected(), uint64_t(0));
        EXPECT_EQ(u.out.size(), size_t(1));
        if (u.out.size() == 1)
            EXPECT_EQ(u.out[0].source, uint8_t(13));
    }
}

// R4: a three-cell corner gives one cluster in every trigger order
SPEC_TEST(coinc_corner_all_six_orders) {
    unsigned cells[3] = {0, 1, 4};
    std::sort(cells, cells + 3);
    unsigned orders = 0;
    do {
        Unit u(dpp::kCoincSum);
        for (unsigned i = 0; i < 3; ++i)
            u.push(event(cells[i], 1000 + i, uint16_t(100 * (cells[i] + 1))));
        u.flush();
        EXPECT_EQ(u.out.size(), size_t(1));
        if (u.out.size() == 1) {
            EXPECT_EQ(u.out[0].mult, uint8_t(3));
            EXPECT_EQ(u.out[0].energy, uint16_t(100 + 200 + 500));
            EXPECT_EQ(u.out[0].source, uint8_t(4));
            EXPECT_EQ(u.out[0].ts, uint64_t(1000));
        }
        ++orders;
    } while (std::next_permutation(cells, cells + 3));
    EXPECT_EQ(orders, 6u);
}

// S1: A(0,0), C(1,1), then B(0,1), accepted by both slots, merges them
SPEC_TEST(coinc_corner_middle_cell_last) {
    Unit u(dpp::kCoincSum);
    u.push(event(0, 1000, 100));
    u.push(event(5, 1004, 300));
    u.push(event(1, 1008, 200));
    u.flush();
    EXPECT_EQ(u.out.size(), size_t(1));
    if (u.out.size() == 1) {
        EXPECT_EQ(u.out[0].mult, uint8_t(3));
        EXPECT_EQ(u.out[0].energy, uint16_t(600));
        EXPECT_EQ(u.out[0].source, uint8_t(5));
        EXPECT_EQ(u.out[0].ts, uint64_t(1000));
    }
}

// accept is the OR of the members' neighbor masks
SPEC_TEST(coinc_chain_through_accept_mask) {
    Unit u(dpp::kCoincSum);
    u.push(event(0, 1000, 100));
    u.push(event(1, 1001, 100));
    u.push(event(2, 1002, 100));
    u.push(event(3, 1003, 100));
    u.flush();
    EXPECT_EQ(u.out.size(), size_t(1));
    if (u.out.size() == 1)
        EXPECT_EQ(u.out[0].mult, uint8_t(4));
}

// S5: a second hit in a member cell is not accepted and opens its own slot;
// a later neighbor accepted by both slots merges them
SPEC_TEST(coinc_repeated_hit) {
    Unit u(dpp::kCoincSum);
    u.push(event(0, 1000, 100));
    u.push(event(0, 1001, 150));
    u.flush();
    EXPECT_EQ(u.out.size(), size_t(2));
    if (u.out.size() == 2) {
        EXPECT_EQ(u.out[0].mult, uint8_t(1));
        EXPECT_EQ(u.out[1].mult, uint8_t(1));
        EXPECT_EQ(u.out[1].energy, uint16_t(150));
    }

    Unit shared(dpp::kCoincSum);
    shared.push(event(0, 1000, 100));
    shared.push(event(0, 1001, 150));
    shared.push(event(1, 1002, 400));
    shared.flush();
    EXPECT_EQ(shared.out.size(), size_t(1));
    if (shared.out.size() == 1) {
        EXPECT_EQ(shared.out[0].mult, uint8_t(3));
        EXPECT_EQ(shared.out[0].energy, uint16_t(650));
        EXPECT_EQ(shared.out[0].ts, uint64_t(1000));
    }
}

// S3: seeds compare at full width, so a quiet gap never makes an old seed look young
SPEC_TEST(coinc_quiet_gap_does_not_alias) {
    for (uint64_t gap : {uint64_t(4096) + 10, uint64_t(1) << 20, (uint64_t(1) << 36) + 5}) {
        Unit u(dpp::kCoincSum, 64);
        u.push(event(0, 1000, 300));
        u.push(event(1, 1000 + gap, 300));
        u.flush();
        EXPECT_EQ(u.out.size(), size_t(2));
        if (u.out.size() == 2) {
            EXPECT_EQ(u.out[0].mult, uint8_t(1));
            EXPECT_EQ(u.out[1].mult, uint8_t(1));
        }
    }
}

// S3: slots close on the stream time without a later item
SPEC_TEST(coinc_closes_on_stream_time) {
    Unit u(dpp::kCoincSum, 100);
    u.push(event(0, 5000, 300));
    u.push(marker(dpp::kMarkBoundary, 5010, 3));
    u.advance(5099);
    EXPECT_EQ(u.out.size(), size_t(0));
    u.advance(5100);
    EXPECT_EQ(u.out.size(), size_t(1));
    u.advance(5110);
    EXPECT_EQ(u.out.size(), size_t(2));
    if (u.out.size() == 2) {
        EXPECT(u.out[1].marker);
        EXPECT_EQ(u.out[1].source, dpp::kMarkBoundary);
        EXPECT_EQ(u.out[1].ts, uint64_t(5010));
        EXPECT_EQ(u.out[1].energy, uint16_t(3));
        EXPECT_EQ(u.out[1].mult, uint8_t(0));
    }
}

// clusters and markers leave in seed order; a marker goes ahead of clusters
// seeded at its own timestamp; equal seeds leave in opening order
SPEC_TEST(coinc_seed_order_with_markers) {
    Unit u(dpp::kCoincSum, 64);
    u.push(event(0, 1000, 100));
    u.push(marker(dpp::kMarkStart, 1010, 0x12));
    u.push(event(1, 1020, 200));
    u.push(marker(dpp::kMarkBoundary, 1030, 7));
    u.push(event(10, 1030, 300));
    u.push(event(15, 1030, 400));
    u.flush();
    EXPECT_EQ(u.out.size(), size_t(5));
    if (u.out.size() == 5) {
        EXPECT(!u.out[0].marker);
        EXPECT_EQ(u.out[0].mult, uint8_t(2));
        EXPECT(u.out[1].marker);
        EXPECT_EQ(u.out[1].source, dpp::kMarkStart);
        EXPECT_EQ(u.out[1].energy, uint16_t(0x12));
        EXPECT(u.out[2].marker);
        EXPECT_EQ(u.out[2].source, dpp::kMarkBoundary);
        EXPECT_EQ(u.out[3].source, uint8_t(10));
        EXPECT_EQ(u.out[4].source, uint8_t(15));
    }
    for (size_t i = 1; i < u.out.size(); ++i)
        EXPECT(u.out[i].ts >= u.out[i - 1].ts);
}

// R3: with every slot busy the oldest closes early, flagged and counted
SPEC_TEST(coinc_early_close_when_slots_busy) {
    Unit u(dpp::kCoincSum, 1024);
    for (unsigned i = 0; i < 32; ++i)
        u.push(event(0, 1000 + i, uint16_t(10 + i)));
    EXPECT_EQ(u.out.size(), size_t(0));
    u.push(event(0, 1032, 99));
    EXPECT_EQ(u.unit.early_closes(), uint64_t(1));
    EXPECT_EQ(u.out.size(), size_t(1));
    if (u.out.size() == 1) {
        EXPECT_EQ(u.out[0].ts, uint64_t(1000));
        EXPECT_EQ(u.out[0].flags, kEarly);
    }
    u.flush();
    EXPECT_EQ(u.out.size(), size_t(33));
    for (size_t i = 1; i < u.out.size(); ++i)
        EXPECT_EQ(u.out[i].flags, uint8_t(0));

    // a marker closed early leaves unchanged
    Unit m(dpp::kCoincSum, 1024);
    m.push(marker(dpp::kMarkBoundary, 1000, 0x3FFFF));
    for (unsigned i = 0; i < 32; ++i)
        m.push(event(0, 1001 + i, 10));
    EXPECT_EQ(m.unit.early_closes(), uint64_t(1));
    EXPECT_EQ(m.out.size(), size_t(1));
    if (m.out.size() == 1) {
        EXPECT(m.out[0].marker);
        EXPECT_EQ(m.out[0].energy, uint16_t(0xFFFF));
        EXPECT_EQ(m.out[0].flags, uint8_t(3));
    }
}

SPEC_TEST(coinc_mult_saturates_at_31) {
    Unit u(dpp::kCoincSum, 1024);
    for (unsigned i = 0; i < 31; ++i)
        u.push(event(0, 1000 + i, 100));
    u.push(event(1, 1031, 100));
    u.flush();
    EXPECT_EQ(u.out.size(), size_t(1));
    if (u.out.size() == 1) {
        EXPECT_EQ(u.out[0].mult, uint8_t(31));
        EXPECT_EQ(u.out[0].energy, uint16_t(3200));
    }
}

// stream order: timestamp, markers ahead of events, lower input first
SPEC_TEST(merge_order_key) {
    std::vector<StreamItem> items = {event(3, 100, 1), marker(dpp::kMarkBoundary, 100, 5), event(1, 100, 2),
                                     event(0, 99, 3), marker(dpp::kMarkStop, 100, 0), event(2, 101, 4)};
    dpp::merge_order(items);
    EXPECT_EQ(items.size(), size_t(6));
    if (items.size() == 6) {
        EXPECT_EQ(items[0].ev.ts, uint64_t(99));
        EXPECT(items[1].marker);
        EXPECT_EQ(items[1].source, dpp::kMarkBoundary);
        EXPECT(items[2].marker);
        EXPECT_EQ(items[2].source, dpp::kMarkStop);
        EXPECT_EQ(items[3].source, uint8_t(1));
        EXPECT_EQ(items[4].source, uint8_t(3));
        EXPECT_EQ(items[5].ev.ts, uint64_t(101));
    }
    EXPECT(dpp::stream_before(marker(dpp::kMarkBoundary, 100, 0), event(0, 100, 0)));
    EXPECT(!dpp::stream_before(event(0, 100, 0), marker(dpp::kMarkBoundary, 100, 0)));
    EXPECT(dpp::stream_before(event(2, 100, 0), event(5, 100, 0)));
    EXPECT(dpp::stream_before(event(9, 99, 0), marker(dpp::kMarkStart, 100, 0)));
}

// an item leaves only below the horizon of every input that holds nothing
SPEC_TEST(merge_waits_for_horizons) {
    dpp::Merger merger;
    StreamItem item;
    for (unsigned i = 0; i < dpp::kMergeInputs; ++i)
        merger.set_horizon(i, 100);
    merger.push_event(3, dpp::Event{100, 500, 0});
    EXPECT(!merger.pop(item));
    for (unsigned i = 0; i < dpp::kMergeInputs; ++i)
        if (i != 7)
            merger.set_horizon(i, 101);
    EXPECT(!merger.pop(item));
    EXPECT_EQ(merger.stream_time(), uint64_t(100));
    merger.set_horizon(7, 101);
    EXPECT(merger.pop(item));
    EXPECT_EQ(item.source, uint8_t(3));
    EXPECT_EQ(item.ev.ts, uint64_t(100));

    merger.push(dpp::kMarkerInput, marker(dpp::kMarkBoundary, 200, 1));
    merger.push_event(0, dpp::Event{200, 7, 0});
    for (unsigned i = 0; i < dpp::kMergeInputs; ++i)
        merger.set_horizon(i, 1000);
    EXPECT(merger.pop(item));
    EXPECT(item.marker);
    EXPECT(merger.pop(item));
    EXPECT(!item.marker);
    EXPECT(!merger.pop(item));
}
