#include <algorithm>
#include <cstdlib>
#include <vector>

#include "check.h"
#include "dpp/coincidence.h"
#include "dpp/merge.h"

using namespace dpp;

namespace {

// 4 x 4 map: channel c at row c / 4, column c % 4
CoincConfig config(uint8_t mode, uint16_t window = 160) {
    CoincConfig k;
    k.mode = mode;
    k.window = window;
    k.cells = square_cell_map();
    return k;
}

StreamItem hit(unsigned channel, uint64_t ts, uint16_t energy, uint8_t flags = 0) {
    StreamItem s;
    s.source = uint8_t(channel);
    s.ev.ts = ts;
    s.ev.energy = energy;
    s.ev.flags = flags;
    return s;
}

std::vector<Cluster> run(Coincidence& unit, const std::vector<StreamItem>& items) {
    std::vector<Cluster> out;
    for (const auto& item : items) unit.push(item, out);
    unit.flush(out);
    return out;
}

std::vector<Cluster> run(const CoincConfig& k, const std::vector<StreamItem>& items) {
    Coincidence unit(k);
    return run(unit, items);
}

}  // namespace

TEST(coinc_neighbor_masks) {
    auto masks = neighbor_masks(square_cell_map());
    CHECK_EQ(masks[0], uint16_t(0x0012));
    CHECK_EQ(masks[5], uint16_t((1 << 1) | (1 << 4) | (1 << 6) | (1 << 9)));
    CHECK_EQ(masks[15], uint16_t((1 << 11) | (1 << 14)));

    CellMap cells = square_cell_map();
    cells[1].enable = false;
    cells[2] = cells[3];  // two channels on one cell are not neighbors
    masks = neighbor_masks(cells);
    CHECK_EQ(masks[0], uint16_t(0x0010));
    CHECK_EQ(masks[1], uint16_t(0));
    CHECK_EQ(masks[2] & (1 << 3), 0);
    CHECK_EQ(masks[3], uint16_t((1 << 7)));
}

TEST(coinc_sum_two_neighbors) {
    auto out = run(config(kCoincSum), {hit(5, 1000, 3000), hit(6, 1010, 3500)});
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].energy, 6500u);
    CHECK_EQ(out[0].mult, 2u);
    CHECK_EQ(out[0].source, 6u);
    CHECK_EQ(out[0].ts, 1000u);
    CHECK_EQ(out[0].flags, 0u);
    CHECK(!out[0].marker);
}

TEST(coinc_non_neighbors_stay_apart) {
    auto out = run(config(kCoincSum), {hit(5, 1000, 3000), hit(7, 1010, 3500), hit(10, 1020, 100)});
    CHECK_EQ(out.size(), 3u);
    for (auto& c : out) CHECK_EQ(c.mult, 1u);
    CHECK_EQ(out[1].source, 7u);
}

TEST(coinc_window_edge) {
    // joins at seed + W - 1, not at seed + W
    auto inside = run(config(kCoincSum, 160), {hit(0, 5000, 100), hit(1, 5159, 200)});
    CHECK_EQ(inside.size(), 1u);
    auto outside = run(config(kCoincSum, 160), {hit(0, 5000, 100), hit(1, 5160, 200)});
    CHECK_EQ(outside.size(), 2u);
    CHECK_EQ(outside[0].ts, 5000u);
    CHECK_EQ(outside[1].ts, 5160u);
}

TEST(coinc_corner_all_six_orders) {
    // X(0,0) = ch 0, Y(0,1) = ch 1, Z(1,0) = ch 4; Y and Z are not neighbors
    unsigned order[3] = {0, 1, 4};
    const uint16_t energy[16] = {1000, 2000, 0, 0, 3000};
    unsigned seen = 0;
    std::sort(order, order + 3);
    do {
        std::vector<StreamItem> items;
        for (unsigned i = 0; i < 3; ++i) items.push_back(hit(order[i], 800 + 20 * i, energy[order[i]]));
        Coincidence unit(config(kCoincSum));
        auto out = run(unit, items);
        CHECK_EQ(out.size(), 1u);
        if (out.size() != 1) continue;
        CHECK_EQ(out[0].energy, 6000u);
        CHECK_EQ(out[0].mult, 3u);
        CHECK_EQ(out[0].source, 4u);
        CHECK_EQ(out[0].ts, 800u);
        CHECK_EQ(unit.early_closes(), 0u);
        ++seen;
    } while (std::next_permutation(order, order + 3));
    CHECK_EQ(seen, 6u);
}

TEST(coinc_corner_middle_cell_last) {
    // A(0,0) = ch 0, C(1,1) = ch 5, B(0,1) = ch 1: C opens its own slot, B joins both
    Coincidence unit(config(kCoincSum));
    auto out = run(unit, {hit(0, 100, 1000), hit(5, 110, 1200), hit(1, 120, 1100)});
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].energy, 3300u);
    CHECK_EQ(out[0].mult, 3u);
    CHECK_EQ(out[0].source, 5u);
    CHECK_EQ(out[0].ts, 100u);
}

TEST(coinc_several_slots_merge_into_oldest) {
    // ch 0 and ch 2 are two columns apart; ch 1 between them joins both slots
    Coincidence unit(config(kCoincSum));
    std::vector<Cluster> out;
    unit.push(hit(0, 100, 500), out);
    unit.push(hit(2, 101, 700), out);
    CHECK_EQ(unit.open_slots(), 2u);
    unit.push(hit(1, 102, 700), out);
    CHECK_EQ(unit.open_slots(), 1u);
    // ch 3 is a neighbor of ch 2, now a member, so it joins too
    unit.push(hit(3, 103, 100), out);
    unit.flush(out);
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].mult, 4u);
    CHECK_EQ(out[0].energy, 2000u);
    CHECK_EQ(out[0].source, 1u);  // tie of 700: lower channel
    CHECK_EQ(out[0].ts, 100u);
}

TEST(coinc_repeated_hit_opens_new_cluster) {
    auto out = run(config(kCoincSum), {hit(0, 100, 1000), hit(1, 110, 1000), hit(1, 120, 900)});
    CHECK_EQ(out.size(), 2u);
    CHECK_EQ(out[0].mult, 2u);
    CHECK_EQ(out[0].energy, 2000u);
    CHECK_EQ(out[1].mult, 1u);
    CHECK_EQ(out[1].ts, 120u);
    CHECK_EQ(out[1].energy, 900u);
}

TEST(coinc_repeated_hit_then_shared_neighbor) {
    // ch 0 twice, then ch 1: both ch 0 slots accept ch 1, so all three fold into the oldest
    auto out = run(config(kCoincSum), {hit(0, 100, 1000), hit(0, 110, 800), hit(1, 120, 300)});
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].mult, 3u);
    CHECK_EQ(out[0].energy, 2100u);
}

TEST(coinc_noenergy_member_sum_mode) {
    Coincidence unit(config(kCoincSum));
    auto out = run(unit, {hit(0, 100, 0, kFlagNoEnergy), hit(1, 110, 1000), hit(9, 115, 500)});
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].source, 9u);
    CHECK_EQ(unit.pileup_drops(), 1u);
    CHECK_EQ(unit.rejected(), 0u);
}

TEST(coinc_noenergy_member_reject_mode) {
    Coincidence unit(config(kCoincReject));
    auto out = run(unit, {hit(0, 100, 1000), hit(1, 110, 0, kFlagNoEnergy), hit(9, 115, 500), hit(12, 400, 0, kFlagNoEnergy)});
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].source, 9u);
    CHECK_EQ(unit.pileup_drops(), 2u);
    CHECK_EQ(unit.rejected(), 0u);
}

TEST(coinc_reject_mode) {
    Coincidence unit(config(kCoincReject));
    auto out = run(unit, {hit(0, 100, 1000), hit(1, 110, 1000), hit(9, 115, 500, kFlagClipped), hit(5, 700, 10),
                          hit(4, 701, 20), hit(8, 702, 30)});
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].source, 9u);
    CHECK_EQ(out[0].mult, 1u);
    CHECK_EQ(out[0].flags, kFlagClipped);
    CHECK_EQ(unit.rejected(), 2u);
    CHECK_EQ(unit.pileup_drops(), 0u);
}

TEST(coinc_pass_mode) {
    std::vector<StreamItem> items = {hit(0, 100, 1000), make_marker(kMarkBoundary, 112, 7), hit(1, 112, 0, kFlagNoEnergy),
                                     hit(1, 113, 5, kFlagClipped)};
    Coincidence unit(config(kCoincPass));
    std::vector<Cluster> out;
    for (auto& i : items) unit.push(i, out);
    CHECK_EQ(out.size(), 4u);  // nothing is held back
    unit.flush(out);
    CHECK_EQ(out.size(), 4u);
    CHECK_EQ(out[0].mult, 1u);
    CHECK_EQ(out[0].energy, 1000u);
    CHECK(out[1].marker);
    CHECK_EQ(out[1].mult, 0u);
    CHECK_EQ(out[1].energy, 7u);
    CHECK_EQ(out[2].flags, kFlagNoEnergy);
    CHECK_EQ(out[3].flags, kFlagClipped);
    CHECK_EQ(out[3].source, 1u);
}

TEST(coinc_quiet_gap_does_not_alias) {
    // 4096 fine units is 6.4 us, the span of a 12-bit relative seed
    for (uint64_t gap : {4096ull + 5, 8192ull + 10, (1ull << 40) + 3}) {
        auto out = run(config(kCoincSum, 1024), {hit(0, 1000, 100), hit(1, 1000 + gap, 200)});
        CHECK_EQ(out.size(), 2u);
        if (out.size() == 2) CHECK_EQ(out[1].ts, 1000 + gap);
    }
}

TEST(coinc_closes_on_stream_time) {
    Coincidence unit(config(kCoincSum, 160));
    std::vector<Cluster> out;
    unit.push(hit(0, 1000, 100), out);
    unit.advance(1159, out);
    CHECK_EQ(out.size(), 0u);
    unit.advance(1160, out);
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(unit.open_slots(), 0u);
}

TEST(coinc_early_close_when_slots_busy) {
    Coincidence unit(config(kCoincSum, 1024));
    std::vector<Cluster> out;
    for (unsigned i = 0; i < 32; ++i) unit.push(hit(0, 100 + i, uint16_t(10 + i)), out);
    CHECK_EQ(unit.open_slots(), 32u);
    CHECK_EQ(out.size(), 0u);
    unit.push(hit(0, 200, 99), out);
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(unit.early_closes(), 1u);
    CHECK_EQ(out[0].ts, 100u);
    CHECK_EQ(out[0].flags, kFlagEarly);
    unit.flush(out);
    CHECK_EQ(out.size(), 33u);
    for (size_t i = 1; i < out.size(); ++i) {
        CHECK_EQ(out[i].flags, 0u);
        CHECK(out[i].ts > out[i - 1].ts);
    }

    // no limit: nothing closes early
    CoincConfig k = config(kCoincSum, 1024);
    k.slots = 0;
    Coincidence unlimited(k);
    out.clear();
    for (unsigned i = 0; i < 40; ++i) unlimited.push(hit(0, 100 + i, 1), out);
    CHECK_EQ(unlimited.open_slots(), 40u);
    CHECK_EQ(unlimited.early_closes(), 0u);
}

TEST(coinc_early_close_of_a_marker_slot) {
    Coincidence unit(config(kCoincSum, 1024));
    std::vector<Cluster> out;
    unit.push(make_marker(kMarkBoundary, 50, 0x3ABCD), out);
    for (unsigned i = 0; i < 32; ++i) unit.push(hit(0, 100 + i, 1), out);
    CHECK_EQ(out.size(), 1u);
    CHECK(out[0].marker);
    CHECK_EQ(out[0].flags, 3u);  // payload bits, not the EARLY flag
    CHECK_EQ(out[0].energy, 0xABCDu);
    CHECK_EQ(unit.early_closes(), 1u);
}

TEST(coinc_marker_is_a_zero_cell_cluster) {
    Coincidence unit(config(kCoincSum, 160));
    std::vector<Cluster> out;
    unit.push(hit(0, 990, 100), out);
    unit.push(make_marker(kMarkBoundary, 1000, 3), out);
    unit.push(hit(1, 1000, 200), out);  // a neighbor of ch 0 inside its window
    unit.push(hit(0, 1001, 50), out);   // repeated hit of ch 0 opens a slot; not taken by the marker
    unit.flush(out);
    CHECK_EQ(out.size(), 3u);
    CHECK_EQ(out[0].ts, 990u);
    CHECK_EQ(out[0].mult, 2u);
    CHECK(out[1].marker);
    CHECK_EQ(out[1].ts, 1000u);
    CHECK_EQ(out[1].mult, 0u);
    CHECK_EQ(out[2].ts, 1001u);
    CHECK_EQ(out[2].mult, 1u);
}

TEST(coinc_sum_saturates_and_clip_propagates) {
    auto out = run(config(kCoincSum), {hit(0, 100, 40000), hit(1, 101, 40000)});
    CHECK_EQ(out.size(), 1u);
    CHECK_EQ(out[0].energy, 65535u);
    CHECK_EQ(out[0].flags, kFlagClipped);
    CHECK_EQ(out[0].source, 0u);
    auto member = run(config(kCoincSum), {hit(0, 100, 400), hit(1, 101, 65535, kFlagClipped)});
    CHECK_EQ(member[0].energy, 65535u);
    CHECK_EQ(member[0].flags, kFlagClipped);
}

TEST(coinc_diagonal_neighbor_masks) {
    auto masks = neighbor_masks(square_cell_map(), true);
    CHECK_EQ(masks[0], uint16_t((1 << 1) | (1 << 4) | (1 << 5)));
    CHECK_EQ(masks[3], uint16_t((1 << 2) | (1 << 6) | (1 << 7)));
    CHECK_EQ(masks[5], uint16_t(0x0757));
    CHECK_EQ(masks[15], uint16_t((1 << 10) | (1 << 11) | (1 << 14)));

    // a disabled cell is nobody's neighbor, two channels on one cell are
    CellMap cells = square_cell_map();
    cells[1].enable = false;
    cells[2] = cells[3];
    masks = neighbor_masks(cells, true);
    CHECK_EQ(masks[0], uint16_t((1 << 4) | (1 << 5)));
    CHECK_EQ(masks[1], uint16_t(0));
    CHECK_EQ(masks[2], uint16_t((1 << 3) | (1 << 6) | (1 << 7)));
    CHECK_EQ(masks[3], uint16_t((1 << 2) | (1 << 6) | (1 << 7)));
    CHECK_EQ(masks[6], uint16_t(0x0EAC));
}

TEST(coinc_diagonal_clear_keeps_release_1_masks) {
    // random maps on grids of 2 x 2 to 16 x 16, with shared and disabled cells
    uint32_t seed = 12345;
    auto next = [&]() {
        seed = seed * 1103515245u + 12345u;
        return seed >> 16;
    };
    unsigned differing = 0;
    for (unsigned trial = 0; trial < 2000; ++trial) {
        CellMap cells{};
        const unsigned span = 2 + trial % 15;
        for (auto& cell : cells) {
            cell.row = uint8_t(next() % span);
            cell.col = uint8_t(next() % span);
            cell.enable = next() % 8 != 0;
        }
        std::array<uint16_t, kChannels> side{}, corner{};
        for (unsigned c = 0; c < kChannels; ++c)
            for (unsigned d = 0; d < kChannels; ++d) {
                if (c == d || !cells[c].enable || !cells[d].enable) continue;
                const int dr = std::abs(int(cells[c].row) - int(cells[d].row));
                const int dc = std::abs(int(cells[c].col) - int(cells[d].col));
                if ((dr == 1 && dc == 0) || (dr == 0 && dc == 1)) side[c] |= uint16_t(1u << d);
                if (std::max(dr, dc) <= 1) corner[c] |= uint16_t(1u << d);
            }
        const auto plain = neighbor_masks(cells);
        const auto clear = neighbor_masks(cells, false);
        const auto diagonal = neighbor_masks(cells, true);
        bool same = plain == side && clear == side && diagonal == corner;
        CHECK(same);
        if (!same) return;
        differing += side != corner;
    }
    CHECK(differing > 1000);
}

TEST(coinc_diagonal_pair_joins_only_when_set) {
    // ch 0 at (0,0) and ch 5 at (1,1) touch at a corner
    const std::vector<StreamItem> items = {hit(0, 1000, 3000), hit(5, 1010, 3500)};
    auto apart = run(config(kCoincSum), items);
    CHECK_EQ(apart.size(), 2u);
    CoincConfig k = config(kCoincSum);
    k.diagonal = true;
    auto joined = run(k, items);
    CHECK_EQ(joined.size(), 1u);
    if (joined.size() != 1) return;
    CHECK_EQ(joined[0].energy, 6500u);
    CHECK_EQ(joined[0].mult, 2u);
    CHECK_EQ(joined[0].source, 5u);
    CHECK_EQ(joined[0].ts, 1000u);

    k.mode = kCoincReject;
    Coincidence reject(k);
    auto rejected = run(reject, items);
    CHECK(rejected.empty());
    CHECK_EQ(reject.rejected(), 1u);
}

TEST(coinc_diagonal_chain_and_slot_merge) {
    // the main diagonal 0, 5, 10, 15 collects through the accept mask
    CoincConfig k = config(kCoincSum);
    k.diagonal = true;
    auto chain = run(k, {hit(0, 100, 100), hit(5, 110, 200), hit(10, 120, 300), hit(15, 130, 400)});
    CHECK_EQ(chain.size(), 1u);
    if (chain.size() == 1) CHECK_EQ(chain[0].mult, 4u);
    CHECK_EQ(run(config(kCoincSum), {hit(0, 100, 100), hit(5, 110, 200), hit(10, 120, 300), hit(15, 130, 400)}).size(),
             4u);

    // ch 0 and ch 2 are two columns apart, and ch 5 at (1,1) touches both at a corner
    Coincidence unit(k);
    std::vector<Cluster> out;
    unit.push(hit(0, 100, 500), out);
    unit.push(hit(2, 101, 700), out);
    CHECK_EQ(unit.open_slots(), 2u);
    unit.push(hit(5, 102, 900), out);
    CHECK_EQ(unit.open_slots(), 1u);
    unit.push(hit(6, 103, 100), out);
    unit.flush(out);
    CHECK_EQ(out.size(), 1u);
    if (out.size() != 1) return;
    CHECK_EQ(out[0].mult, 4u);
    CHECK_EQ(out[0].energy, 2200u);
    CHECK_EQ(out[0].source, 5u);
    CHECK_EQ(out[0].ts, 100u);
}

TEST(merge_order_rules) {
    std::vector<StreamItem> items = {hit(3, 100, 1), hit(1, 100, 2), make_marker(kMarkBoundary, 100, 1),
                                     make_marker(kMarkStop, 100, 2), hit(0, 99, 3), hit(0, 101, 4)};
    merge_order(items);
    CHECK_EQ(items[0].ev.ts, 99u);
    CHECK(items[1].marker);
    CHECK_EQ(items[1].source, kMarkBoundary);
    CHECK(items[2].marker);
    CHECK_EQ(items[2].source, kMarkStop);
    CHECK_EQ(items[3].source, 1u);
    CHECK_EQ(items[4].source, 3u);
    CHECK_EQ(items[5].ev.ts, 101u);
}

TEST(merge_waits_for_horizons) {
    Merger m;
    for (unsigned i = 0; i < kMergeInputs; ++i) m.set_horizon(i, 50);
    m.push_event(3, Event{60, 1, 0});
    StreamItem item;
    CHECK(!m.pop(item));
    for (unsigned i = 0; i < kMergeInputs; ++i) m.set_horizon(i, 60);
    CHECK(!m.pop(item));  // strictly below the other horizons
    m.set_horizon(9, 61);
    for (unsigned i = 0; i < kMergeInputs; ++i) m.set_horizon(i, 61);
    CHECK(m.pop(item));
    CHECK_EQ(item.source, 3u);

    // an event with an equal timestamp from a lower channel still goes first
    m.push_event(5, Event{70, 1, 0});
    m.push_event(2, Event{70, 2, 0});
    m.push(kMarkerInput, make_marker(kMarkBoundary, 70, 0));
    m.close_all();
    std::vector<StreamItem> out;
    m.drain(out);
    CHECK_EQ(out.size(), 3u);
    CHECK(out[0].marker);
    CHECK_EQ(out[1].source, 2u);
    CHECK_EQ(out[2].source, 5u);
    CHECK_EQ(m.stream_time(), ~uint64_t(0));
}

TEST(merge_rejects_out_of_order_input) {
    Merger m;
    m.push_event(1, Event{100, 0, 0});
    CHECK_THROWS(m.push_event(1, Event{99, 0, 0}));
}
