#include <algorithm>
#include <cstdint>
#include <initializer_list>
#include <string>
#include <vector>

#include "dpp/coincidence.h"
#include "dpp/registers.h"
#include "release2.h"
#include "spec.h"

using dpp::Cluster;
using dpp::StreamItem;

namespace {

constexpr uint16_t kEnergy[dpp::kChannels] = {310, 520, 180, 640, 450, 275, 590, 330,
                                              705, 150, 415, 560, 240, 385, 670, 125};
constexpr uint64_t kFirst = 1000;
constexpr uint64_t kStep = 4;

// channel c at row c / 4 and column c % 4
dpp::CellMap square() {
    dpp::CellMap cells{};
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        cells[c] = {true, uint8_t(c / 4), uint8_t(c % 4)};
    return cells;
}

StreamItem event(unsigned channel, uint64_t ts, uint16_t energy) {
    StreamItem item;
    item.source = uint8_t(channel);
    item.ev.ts = ts;
    item.ev.energy = energy;
    return item;
}

uint16_t bits(std::initializer_list<unsigned> channels) {
    uint16_t mask = 0;
    for (unsigned c : channels)
        mask = uint16_t(mask | (1u << c));
    return mask;
}

struct Unit {
    Unit(uint8_t mode, bool diagonal, uint16_t window = 64, dpp::CellMap cells = square()) {
        dpp::CoincConfig config;
        config.mode = mode;
        config.window = window;
        config.cells = cells;
        accepted = spec::set_diagonal(config, diagonal);
        unit = dpp::Coincidence(config);
    }

    void push(const StreamItem& item) { unit.push(item, out); }
    void flush() { unit.flush(out); }

    bool accepted;
    dpp::Coincidence unit;
    std::vector<Cluster> out;
};

Cluster single(unsigned channel, uint64_t ts, uint16_t energy, uint8_t mult = 1) {
    Cluster c;
    c.source = uint8_t(channel);
    c.mult = mult;
    c.energy = energy;
    c.ts = ts;
    return c;
}

void expect_clusters(const std::vector<Cluster>& got, const std::vector<Cluster>& want, const std::string& where) {
    spec::expect(got.size() == want.size(), __FILE__, __LINE__,
                 where + ": " + std::to_string(got.size()) + " clusters, expected " + std::to_string(want.size()));
    for (size_t i = 0; i < got.size() && i < want.size(); ++i) {
        const Cluster& g = got[i];
        const Cluster& w = want[i];
        bool same = g.marker == w.marker && g.source == w.source && g.mult == w.mult && g.flags == w.flags &&
                    g.energy == w.energy && g.ts == w.ts;
        spec::expect(same, __FILE__, __LINE__,
                     where + ": cluster " + std::to_string(i) + " is channel " + std::to_string(g.source) + " mult " +
                         std::to_string(g.mult) + " energy " + std::to_string(g.energy) + " ts " +
                         std::to_string(g.ts) + ", expected channel " + std::to_string(w.source) + " mult " +
                         std::to_string(w.mult) + " energy " + std::to_string(w.energy) + " ts " +
                         std::to_string(w.ts));
    }
}

std::string describe(const std::vector<unsigned>& order) {
    std::string text = "order";
    for (unsigned c : order)
        text += " " + std::to_string(c);
    return text;
}

// A shape is a set of cells hit within the window. With the diagonal bit set
// it is one cluster with the given sum and largest channel, and with the bit
// clear it forms the listed groups, as in 1.0.
struct Shape {
    const char* name;
    std::vector<unsigned> cells;
    std::vector<std::vector<unsigned>> clear_groups;
    uint16_t energy_sum;
    unsigned largest;
};

const std::vector<Shape>& three_cell_shapes() {
    static const std::vector<Shape> shapes = {
        {"corner 0 1 5", {0, 1, 5}, {{0, 1, 5}}, 310 + 520 + 275, 1},
        {"vee 1 4 6", {1, 4, 6}, {{1}, {4}, {6}}, 520 + 450 + 590, 6},
        {"bend 0 1 6", {0, 1, 6}, {{0, 1}, {6}}, 310 + 520 + 590, 6},
        {"line 0 5 10", {0, 5, 10}, {{0}, {5}, {10}}, 310 + 275 + 415, 10},
    };
    return shapes;
}

const std::vector<Shape>& four_cell_shapes() {
    static const std::vector<Shape> shapes = {
        {"block 0 1 4 5", {0, 1, 4, 5}, {{0, 1, 4, 5}}, 310 + 520 + 450 + 275, 1},
        {"block 10 11 14 15", {10, 11, 14, 15}, {{10, 11, 14, 15}}, 415 + 560 + 670 + 125, 14},
        {"diamond 1 4 6 9", {1, 4, 6, 9}, {{1}, {4}, {6}, {9}}, 520 + 450 + 590 + 150, 6},
        {"line 0 5 10 15", {0, 5, 10, 15}, {{0}, {5}, {10}, {15}}, 310 + 275 + 415 + 125, 10},
    };
    return shapes;
}

// trigger time of each channel in this order
uint64_t trigger_time(const std::vector<unsigned>& order, unsigned channel) {
    for (size_t i = 0; i < order.size(); ++i)
        if (order[i] == channel)
            return kFirst + kStep * i;
    return 0;
}

// sum-mode output of the given groups: seed time, summed energy, channel of
// the largest energy, in seed order
std::vector<Cluster> summed(const std::vector<std::vector<unsigned>>& groups, const std::vector<unsigned>& order) {
    std::vector<Cluster> want;
    for (const auto& group : groups) {
        uint64_t seed = UINT64_MAX;
        unsigned sum = 0;
        unsigned largest = group.front();
        for (unsigned c : group) {
            seed = std::min(seed, trigger_time(order, c));
            sum += kEnergy[c];
            if (kEnergy[c] > kEnergy[largest])
                largest = c;
        }
        want.push_back(single(largest, seed, uint16_t(sum), uint8_t(group.size())));
    }
    std::sort(want.begin(), want.end(), [](const Cluster& a, const Cluster& b) { return a.ts < b.ts; });
    return want;
}

// reject-mode output: single events pass, every larger group is dropped
std::vector<Cluster> rejected(const std::vector<std::vector<unsigned>>& groups, const std::vector<unsigned>& order,
                              unsigned& drops) {
    std::vector<Cluster> want;
    drops = 0;
    for (const auto& group : groups) {
        if (group.size() > 1) {
            ++drops;
            continue;
        }
        want.push_back(single(group[0], trigger_time(order, group[0]), kEnergy[group[0]]));
    }
    std::sort(want.begin(), want.end(), [](const Cluster& a, const Cluster& b) { return a.ts < b.ts; });
    return want;
}

// every trigger order of every shape, in one mode, with the bit set or clear
unsigned run_orders(const std::vector<Shape>& shapes, uint8_t mode, bool diagonal) {
    unsigned orders = 0;
    for (const Shape& shape : shapes) {
        std::vector<unsigned> order = shape.cells;
        std::sort(order.begin(), order.end());
        do {
            Unit u(mode, diagonal);
            EXPECT(u.accepted);
            for (size_t i = 0; i < order.size(); ++i)
                u.push(event(order[i], kFirst + kStep * i, kEnergy[order[i]]));
            u.flush();

            std::string where = std::string(shape.name) + ", " + describe(order) + (diagonal ? ", diagonal" : "");
            if (diagonal && mode == dpp::kCoincSum) {
                expect_clusters(u.out, {single(shape.largest, kFirst, shape.energy_sum, uint8_t(shape.cells.size()))},
                                where);
            } else if (diagonal) {
                expect_clusters(u.out, {}, where);
                EXPECT_EQ(u.unit.rejected(), uint64_t(1));
            } else if (mode == dpp::kCoincSum) {
                expect_clusters(u.out, summed(shape.clear_groups, order), where);
            } else {
                unsigned drops = 0;
                expect_clusters(u.out, rejected(shape.clear_groups, order, drops), where);
                EXPECT_EQ(u.unit.rejected(), uint64_t(drops));
            }
            ++orders;
        } while (std::next_permutation(order.begin(), order.end()));
    }
    return orders;
}

}  // namespace

// up to eight neighbors with the bit set, disabled cells excluded, and two
// channels placed on one cell are neighbors because both offsets are zero
SPEC_TEST(diag_neighbor_masks) {
    dpp::CellMap cells = square();
    Unit set(dpp::kCoincSum, true, 64, cells);
    Unit clear(dpp::kCoincSum, false, 64, cells);
    EXPECT(set.accepted);
    EXPECT_EQ(set.unit.masks()[5], bits({0, 1, 2, 4, 6, 8, 9, 10}));
    EXPECT_EQ(set.unit.masks()[0], bits({1, 4, 5}));
    EXPECT_EQ(set.unit.masks()[3], bits({2, 6, 7}));
    EXPECT_EQ(set.unit.masks()[12], bits({8, 9, 13}));
    EXPECT_EQ(set.unit.masks()[15], bits({10, 11, 14}));
    EXPECT_EQ(set.unit.masks()[7], bits({2, 3, 6, 10, 11}));
    EXPECT_EQ(clear.unit.masks()[5], bits({1, 4, 6, 9}));
    EXPECT_EQ(clear.unit.masks()[0], bits({1, 4}));

    cells[6].enable = false;
    cells[12] = {true, 1, 1};
    Unit moved(dpp::kCoincSum, true, 64, cells);
    Unit moved_clear(dpp::kCoincSum, false, 64, cells);
    EXPECT_EQ(moved.unit.masks()[5], bits({0, 1, 2, 4, 8, 9, 10, 12}));
    EXPECT_EQ(moved.unit.masks()[12], bits({0, 1, 2, 4, 5, 8, 9, 10}));
    EXPECT_EQ(moved.unit.masks()[6], uint16_t(0));
    EXPECT_EQ(moved.unit.masks()[7], bits({2, 3, 10, 11}));
    EXPECT_EQ(moved_clear.unit.masks()[12], bits({1, 4, 9}));
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        EXPECT_EQ(moved.unit.masks()[c] & (1u << c), 0u);
}

// COINC_MODE [1:0] mode, [2] diagonal; reset clears the bit
SPEC_TEST(diag_register_bit) {
    dpp::RegisterConfig registers;
    bool on = true;
    EXPECT(spec::read_diagonal(registers.coincidence(), on));
    EXPECT(!on);

    registers.write(dpp::kRegCoincMode, 0x5);
    EXPECT_EQ(registers.coincidence().mode, dpp::kCoincSum);
    EXPECT(spec::read_diagonal(registers.coincidence(), on));
    EXPECT(on);

    registers.write(dpp::kRegCoincMode, 0x6);
    EXPECT_EQ(registers.coincidence().mode, dpp::kCoincReject);
    EXPECT(spec::read_diagonal(registers.coincidence(), on));
    EXPECT(on);

    registers.write(dpp::kRegCoincMode, 0x1);
    EXPECT_EQ(registers.coincidence().mode, dpp::kCoincSum);
    EXPECT(spec::read_diagonal(registers.coincidence(), on));
    EXPECT(!on);
}

SPEC_TEST(diag_three_cells_sum_set) { EXPECT_EQ(run_orders(three_cell_shapes(), dpp::kCoincSum, true), 4u * 6u); }

SPEC_TEST(diag_three_cells_sum_clear) { EXPECT_EQ(run_orders(three_cell_shapes(), dpp::kCoincSum, false), 4u * 6u); }

SPEC_TEST(diag_three_cells_reject_set) {
    EXPECT_EQ(run_orders(three_cell_shapes(), dpp::kCoincReject, true), 4u * 6u);
}

SPEC_TEST(diag_three_cells_reject_clear) {
    EXPECT_EQ(run_orders(three_cell_shapes(), dpp::kCoincReject, false), 4u * 6u);
}

SPEC_TEST(diag_four_cells_sum_set) { EXPECT_EQ(run_orders(four_cell_shapes(), dpp::kCoincSum, true), 4u * 24u); }

SPEC_TEST(diag_four_cells_sum_clear) { EXPECT_EQ(run_orders(four_cell_shapes(), dpp::kCoincSum, false), 4u * 24u); }

SPEC_TEST(diag_four_cells_reject_set) {
    EXPECT_EQ(run_orders(four_cell_shapes(), dpp::kCoincReject, true), 4u * 24u);
}

SPEC_TEST(diag_four_cells_reject_clear) {
    EXPECT_EQ(run_orders(four_cell_shapes(), dpp::kCoincReject, false), 4u * 24u);
}

// a 2x2 block spelled out, then a late hit in one of its cells
SPEC_TEST(diag_block_explicit) {
    Unit u(dpp::kCoincSum, true);
    EXPECT(u.accepted);
    u.push(event(5, 2000, 275));
    u.push(event(0, 2003, 310));
    u.push(event(4, 2010, 450));
    u.push(event(1, 2040, 520));
    u.push(event(5, 2100, 300));
    u.flush();
    uint16_t sum = spec::wrong ? 1556 : 1555;
    expect_clusters(u.out, {single(1, 2000, sum, 4), single(5, 2100, 300)}, "block 5 0 4 1 then 5");

    Unit r(dpp::kCoincReject, true);
    r.push(event(5, 2000, 275));
    r.push(event(0, 2003, 310));
    r.push(event(4, 2010, 450));
    r.push(event(1, 2040, 520));
    r.push(event(5, 2100, 300));
    r.flush();
    expect_clusters(r.out, {single(5, 2100, 300)}, "reject block 5 0 4 1 then 5");
    EXPECT_EQ(r.unit.rejected(), uint64_t(1));
}

// the window and the closing rule do not change with the bit
SPEC_TEST(diag_window_edge) {
    Unit inside(dpp::kCoincSum, true, 64);
    EXPECT(inside.accepted);
    inside.push(event(0, 1000, 300));
    inside.push(event(5, 1063, 200));
    inside.flush();
    expect_clusters(inside.out, {single(0, 1000, 500, 2)}, "diagonal at seed + W - 1");

    Unit outside(dpp::kCoincSum, true, 64);
    outside.push(event(0, 1000, 300));
    outside.push(event(5, 1064, 200));
    outside.flush();
    expect_clusters(outside.out, {single(0, 1000, 300), single(5, 1064, 200)}, "diagonal at seed + W");
}

// a second hit in a member cell is still refused with the bit set
SPEC_TEST(diag_repeated_hit) {
    Unit u(dpp::kCoincSum, true);
    EXPECT(u.accepted);
    u.push(event(0, 1000, 300));
    u.push(event(5, 1001, 200));
    u.push(event(0, 1002, 100));
    u.flush();
    expect_clusters(u.out, {single(0, 1000, 500, 2), single(0, 1002, 100)}, "0 5 0");
}

// two channels on one cell cluster only with the bit set
SPEC_TEST(diag_shared_cell) {
    dpp::CellMap cells = square();
    cells[12] = {true, 1, 1};
    Unit set(dpp::kCoincSum, true, 64, cells);
    EXPECT(set.accepted);
    set.push(event(5, 1000, 200));
    set.push(event(12, 1010, 300));
    set.flush();
    expect_clusters(set.out, {single(12, 1000, 500, 2)}, "5 and 12 on one cell, diagonal");

    Unit clear(dpp::kCoincSum, false, 64, cells);
    clear.push(event(5, 1000, 200));
    clear.push(event(12, 1010, 300));
    clear.flush();
    expect_clusters(clear.out, {single(5, 1000, 200), single(12, 1010, 300)}, "5 and 12 on one cell");
}
