#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "dpp/output.h"
#include "release2.h"
#include "spec.h"
#include "stream_items.h"

using dpp::Cluster;
using dpp::CounterSet;
using spec::event;
using spec::marker;
using spec::Region;

namespace {

constexpr uint64_t kMask48 = (uint64_t(1) << 48) - 1;

// record version 2: 4 header words, then per channel 8 counter words and 512 bin words
constexpr unsigned kWords = 8324;
constexpr unsigned kBytes = 66592;
constexpr unsigned kChannelWords = 520;

// energy that lands in a bin, with the low bits varied
uint16_t in_bin(unsigned bin, unsigned low = 0) { return uint16_t(bin * 32 + (low % 32)); }

std::array<CounterSet, dpp::kChannels> sets(uint64_t real, uint64_t live, uint64_t input) {
    std::array<CounterSet, dpp::kChannels> s;
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        s[c] = {real & kMask48, (live + c) & kMask48, (input + 2 * c) & kMask48};
    return s;
}

struct Pixels {
    explicit Pixels(const std::vector<Region>& regions) { accepted = spec::set_regions(builder, regions); }

    void latch(uint64_t real, uint64_t live = 0, uint64_t input = 0) { builder.latch(sets(real, live, input)); }
    void push(const Cluster& c) { builder.push(c, out); }

    // the k-th record, or nullptr when it has not been written
    const uint64_t* record(unsigned k) const {
        return out.size() >= (k + 1) * size_t(kWords) ? &out[k * kWords] : nullptr;
    }

    dpp::PixelBuilder builder;
    std::vector<uint64_t> out;
    bool accepted = false;
};

uint64_t counter(const uint64_t* record, unsigned channel, unsigned which) {
    return record[4 + kChannelWords * channel + which];
}

uint32_t region(const uint64_t* record, unsigned channel, unsigned index) {
    return uint32_t(record[8 + kChannelWords * channel + index / 2] >> (32 * (index % 2)));
}

unsigned bin(const uint64_t* record, unsigned channel, unsigned index) {
    return unsigned((record[12 + kChannelWords * channel + index / 4] >> (16 * (index % 4))) & 0xFFFF);
}

uint64_t header(unsigned pixel, unsigned merged) { return (uint64_t(pixel) << 32) | (uint64_t(merged) << 16) | 8; }

// every region count of the record, channel by channel, against a short list of
// non-zero counts
void expect_regions(const uint64_t* record, const std::vector<std::array<uint32_t, 3>>& nonzero,
                    const std::string& where) {
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        for (unsigned r = 0; r < 8; ++r) {
            uint32_t want = 0;
            for (const auto& entry : nonzero)
                if (entry[0] == c && entry[1] == r)
                    want = entry[2];
            uint32_t got = region(record, c, r);
            spec::expect(got == want, __FILE__, __LINE__,
                         where + ": channel " + std::to_string(c) + " region " + std::to_string(r) + " counts " +
                             std::to_string(got) + ", expected " + std::to_string(want));
        }
}

}  // namespace

// header of version 2, counters, region words and bins at their word offsets
SPEC_TEST(roi_record_v2_layout) {
    Pixels p({{2, 0, 2, 2}, {2, 1, 0, 2047}, {2, 3, 2047, 2047}, {15, 7, 0, 0}});
    EXPECT(p.accepted);
    uint64_t s0 = 100000;
    p.latch(s0, 5000, 300);
    p.push(marker(dpp::kMarkStart, s0 << 4, 3));
    for (unsigned i = 0; i < 3; ++i)
        p.push(event(2, (s0 + 10 + i) << 4, 0x0040));
    p.push(event(2, (s0 + 20) << 4, 0xFFFF));
    p.push(event(15, (s0 + 21) << 4, 5, dpp::kFlagClipped | dpp::kFlagEarly));
    p.push(event(7, (s0 + 22) << 4, 0, dpp::kFlagNoEnergy));
    p.push(marker(dpp::kMarkDead, (s0 + 23) << 4, 0x80));
    p.latch(s0 + 40000, 5000 + 39000, 300 + 17);
    p.push(marker(dpp::kMarkBoundary, (s0 + 40000) << 4, 1));

    EXPECT_EQ(p.out.size(), size_t(kWords));
    const uint64_t* r = p.record(0);
    if (!r)
        return;
    EXPECT_EQ(r[0], (uint64_t(9) << 60) | (uint64_t(2) << 52) | (uint64_t(16) << 32) | kBytes);
    EXPECT_EQ(r[1], header(0, 0));
    EXPECT_EQ(r[2], s0 << 4);
    EXPECT_EQ(r[3], uint64_t(0));
    for (unsigned c = 0; c < dpp::kChannels; ++c) {
        EXPECT_EQ(counter(r, c, 0), uint64_t(40000));
        EXPECT_EQ(counter(r, c, 1), uint64_t(39000));
        EXPECT_EQ(counter(r, c, 2), uint64_t(17));
        EXPECT_EQ(counter(r, c, 3), uint64_t(c == 2 ? 4 : c == 15 ? 1 : 0));
    }

    // region 2k in [31:0] and 2k + 1 in [63:32] of word 8 + 520 c + k
    EXPECT_EQ(r[8 + 520 * 2 + 0], (uint64_t(4) << 32) | 3);
    EXPECT_EQ(r[8 + 520 * 2 + 1], uint64_t(1) << 32);
    EXPECT_EQ(r[8 + 520 * 15 + 3], uint64_t(1) << 32);
    expect_regions(r, {{2, 0, 3}, {2, 1, 4}, {2, 3, 1}, {15, 7, 1}}, "layout");

    // bins from word 12 + 520 c
    EXPECT_EQ(r[12 + 520 * 2 + 0], uint64_t(3) << 32);
    EXPECT_EQ(r[12 + 520 * 2 + 511], uint64_t(1) << 48);
    EXPECT_EQ(r[12 + 520 * 15 + 0], uint64_t(1));
    EXPECT_EQ(r[12 + 520 * 14 + 511], uint64_t(0));
    unsigned total = 0;
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        for (unsigned b = 0; b < dpp::kBins; ++b)
            total += bin(r, c, b);
    EXPECT_EQ(total, 5u);
}

// overlapping regions, a disabled one (lo > hi), one left at reset, a
// one-bin region, and a cluster counted once in the channel and bin of its sum
SPEC_TEST(roi_overlapping_and_disabled) {
    Pixels p({{3, 0, 100, 199},
              {3, 1, 150, 249},
              {3, 2, 0, 2047},
              {3, 3, 120, 120},
              {3, 4, 300, 200},
              {3, 5, 2047, 2047},
              {3, 6, 0, 99},
              {4, 0, 100, 249}});
    EXPECT(p.accepted);
    uint64_t s0 = 2000;
    uint64_t t = (s0 + 1) << 4;
    p.latch(s0);
    p.push(marker(dpp::kMarkStart, s0 << 4));

    // bin and number of events of channel 3
    const unsigned hits[][2] = {{99, 1},  {100, 2}, {120, 3}, {150, 4}, {199, 5},
                                {200, 6}, {249, 7}, {250, 8}, {2047, 1}};
    for (const auto& hit : hits)
        for (unsigned i = 0; i < hit[1]; ++i)
            p.push(event(3, t++, in_bin(hit[0], i * 7)));
    p.push(event(3, t++, in_bin(160, 31), 0, 3));
    p.push(event(3, t++, 0, dpp::kFlagNoEnergy));
    p.push(event(5, t++, in_bin(150)));
    p.latch(s0 + 40000);
    p.push(marker(dpp::kMarkBoundary, (s0 + 40000) << 4, 1));

    const uint64_t* r = p.record(0);
    EXPECT(r != nullptr);
    if (!r)
        return;

    // [100,199]: 2 + 3 + 4 + 1 + 5, [150,249]: 4 + 1 + 5 + 6 + 7, all: 38,
    // [120]: 3, [2047]: 1, [0,99]: 1
    uint32_t second = spec::wrong ? 24 : 23;
    expect_regions(r, {{3, 0, 15}, {3, 1, second}, {3, 2, 38}, {3, 3, 3}, {3, 5, 1}, {3, 6, 1}}, "overlapping");
    EXPECT_EQ(counter(r, 3, 3), uint64_t(38));
    EXPECT_EQ(bin(r, 3, 160), 1u);
    EXPECT_EQ(counter(r, 5, 3), uint64_t(1));
}

// a bin stops at 65,535 while its regions keep counting
SPEC_TEST(roi_saturating_bin) {
    Pixels p({{3, 0, 100, 100}, {3, 1, 99, 101}});
    EXPECT(p.accepted);
    uint64_t s0 = 5000;
    uint64_t t = (s0 + 1) << 4;
    p.latch(s0);
    p.push(marker(dpp::kMarkStart, s0 << 4));
    for (unsigned i = 0; i < 65546; ++i)
        p.push(event(3, t++, in_bin(100, i)));
    p.push(event(3, t++, in_bin(101)));
    p.push(event(3, t++, in_bin(101, 9)));
    p.latch(s0 + 200000);
    p.push(marker(dpp::kMarkBoundary, (s0 + 200000) << 4, 1));
    p.push(event(3, (s0 + 200001) << 4, in_bin(100)));
    p.latch(s0 + 240000);
    p.push(marker(dpp::kMarkBoundary, (s0 + 240000) << 4, 2));

    const uint64_t* first = p.record(0);
    const uint64_t* second = p.record(1);
    EXPECT(first != nullptr && second != nullptr);
    if (!first || !second)
        return;
    EXPECT_EQ(bin(first, 3, 100), 65535u);
    EXPECT_EQ(bin(first, 3, 101), 2u);
    EXPECT_EQ(first[3] >> 48, uint64_t(1) << 3);
    EXPECT_EQ(counter(first, 3, 3), uint64_t(65548));
    expect_regions(first, {{3, 0, 65546}, {3, 1, 65548}}, "saturated pixel");
    expect_regions(second, {{3, 0, 1}, {3, 1, 1}}, "next pixel");
    EXPECT_EQ(second[3], uint64_t(0));
}

// back-to-back hits of one channel in one region on both sides of a swap, and
// none counted before START or after STOP
SPEC_TEST(roi_back_to_back_through_swap) {
    Pixels p({{5, 2, 200, 200}, {6, 2, 200, 200}});
    EXPECT(p.accepted);
    uint64_t s0 = 1000, b1 = s0 + 40000, b2 = b1 + 40000, stop = b2 + 30000;
    p.push(event(5, (s0 - 1) << 4, in_bin(200)));
    p.latch(s0);
    p.push(marker(dpp::kMarkStart, s0 << 4));
    for (uint64_t t = (b1 << 4) - 3; t < (b1 << 4); ++t)
        p.push(event(5, t, in_bin(200, unsigned(t))));
    p.latch(b1);
    p.push(marker(dpp::kMarkBoundary, b1 << 4, 1));
    for (uint64_t t = b1 << 4; t < (b1 << 4) + 4; ++t)
        p.push(event(5, t, in_bin(200, unsigned(t)), 0, 2));
    p.push(event(6, (b2 << 4) - 1, in_bin(200)));
    p.latch(b2);
    p.push(marker(dpp::kMarkBoundary, b2 << 4, 2));
    p.push(event(5, b2 << 4, in_bin(200)));
    p.push(event(5, (b2 << 4) + 1, in_bin(200)));
    p.latch(stop);
    p.push(marker(dpp::kMarkStop, stop << 4));
    p.push(event(5, (stop << 4) + 1, in_bin(200)));

    EXPECT_EQ(p.out.size(), size_t(3 * kWords));
    const uint64_t* r0 = p.record(0);
    const uint64_t* r1 = p.record(1);
    const uint64_t* r2 = p.record(2);
    if (!r0 || !r1 || !r2)
        return;
    expect_regions(r0, {{5, 2, 3}}, "before the swap");
    expect_regions(r1, {{5, 2, 4}, {6, 2, 1}}, "after the swap");
    expect_regions(r2, {{5, 2, 2}}, "up to STOP");
    EXPECT_EQ(bin(r0, 5, 200), 3u);
    EXPECT_EQ(bin(r1, 5, 200), 4u);
    EXPECT_EQ(r2[1] >> 32, uint64_t(2));
}

// an advance inside the readout time is merged, and the open pixel's regions
// count the events of both pixels
SPEC_TEST(roi_merged_advance) {
    Pixels p({{6, 0, 10, 10}});
    EXPECT(p.accepted);
    uint64_t s0 = 1000, b1 = s0 + 40000, b2 = b1 + 80, b3 = b1 + 40000;
    p.latch(s0);
    p.push(marker(dpp::kMarkStart, s0 << 4));
    p.push(event(6, (s0 + 5) << 4, in_bin(10)));
    p.push(event(6, (s0 + 6) << 4, in_bin(10)));
    p.latch(b1, 1000, 10);
    p.push(marker(dpp::kMarkBoundary, b1 << 4, 1));
    for (unsigned i = 0; i < 3; ++i)
        p.push(event(6, (b1 + 1 + i) << 4, in_bin(10, i)));
    p.latch(b2, 1080, 11);
    p.push(marker(dpp::kMarkBoundary, b2 << 4, 2));
    for (unsigned i = 0; i < 4; ++i)
        p.push(event(6, (b2 + 1 + i) << 4, in_bin(10, i)));
    p.latch(b3, 3000, 30);
    p.push(marker(dpp::kMarkBoundary, b3 << 4, 3));

    EXPECT_EQ(p.out.size(), size_t(2 * kWords));
    EXPECT_EQ(p.builder.merged_advances(), uint64_t(1));
    const uint64_t* r0 = p.record(0);
    const uint64_t* r1 = p.record(1);
    if (!r0 || !r1)
        return;
    expect_regions(r0, {{6, 0, 2}}, "pixel 0");
    EXPECT_EQ(r1[1], header(1, 1));
    EXPECT_EQ(counter(r1, 0, 0), b3 - b1);
    EXPECT_EQ(counter(r1, 6, 3), uint64_t(7));
    expect_regions(r1, {{6, 0, 7}}, "pixel 1 with pixel 2 merged");
}

// A boundary whose set was lost joins the open pixel, and a STOP without its
// set closes the last pixel with zero counters. The regions stay complete.
SPEC_TEST(roi_lost_counter_sets) {
    Pixels p({{9, 1, 20, 21}});
    EXPECT(p.accepted);
    uint64_t s0 = 1000;
    auto b = [&](unsigned k) { return s0 + 40000 * uint64_t(k); };
    uint64_t stop = b(9) + 30000;

    // events of channel 9 between consecutive markers: s0, b1 .. b9, stop
    const unsigned per_pixel[10] = {1, 0, 2, 0, 3, 4, 1, 0, 0, 5};
    auto fill = [&](unsigned pixel, uint64_t from) {
        for (unsigned i = 0; i < per_pixel[pixel]; ++i)
            p.push(event(9, (from + 1 + i) << 4, in_bin(20 + i % 2, i)));
    };

    p.latch(s0);
    p.push(marker(dpp::kMarkStart, s0 << 4));
    for (unsigned k = 1; k <= 5; ++k)
        p.latch(b(k), 100 * k, k);
    fill(0, s0);
    for (unsigned k = 1; k <= 5; ++k) {
        p.push(marker(dpp::kMarkBoundary, b(k) << 4, k));
        fill(k, b(k));
    }
    for (unsigned k = 6; k <= 9; ++k)
        p.latch(b(k), 100 * k, k);
    p.latch(stop, 1000, 10);
    for (unsigned k = 6; k <= 9; ++k) {
        p.push(marker(dpp::kMarkBoundary, b(k) << 4, k));
        fill(k, b(k));
    }
    p.push(marker(dpp::kMarkStop, stop << 4));
    p.push(event(9, (stop + 1) << 4, in_bin(20)));

    EXPECT_EQ(p.builder.lost_latches(), uint64_t(2));
    EXPECT_EQ(p.out.size(), size_t(9 * kWords));
    const uint32_t want[9] = {1, 0, 2, 0, 7, 1, 0, 0, 5};
    const unsigned pixel[9] = {0, 1, 2, 3, 4, 6, 7, 8, 9};
    for (unsigned k = 0; k < 9; ++k) {
        const uint64_t* r = p.record(k);
        if (!r)
            break;
        std::string where = "record " + std::to_string(k);
        EXPECT_EQ(r[1], header(pixel[k], k == 4 ? 1 : 0));
        expect_regions(r, {{9, 1, want[k]}}, where);
        EXPECT_EQ(counter(r, 9, 3), uint64_t(want[k]));
    }
    const uint64_t* merged = p.record(4);
    const uint64_t* last = p.record(8);
    if (!merged || !last)
        return;
    EXPECT_EQ(counter(merged, 9, 0), b(6) - b(4));
    for (unsigned c = 0; c < dpp::kChannels; ++c) {
        EXPECT_EQ(counter(last, c, 0), uint64_t(0));
        EXPECT_EQ(counter(last, c, 1), uint64_t(0));
        EXPECT_EQ(counter(last, c, 2), uint64_t(0));
    }
}
