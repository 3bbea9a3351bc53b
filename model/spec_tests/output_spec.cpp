#include <array>
#include <cstdint>
#include <vector>

#include "dpp/output.h"
#include "spec.h"
#include "stream_items.h"

using dpp::Cluster;
using dpp::CounterSet;
using spec::event;
using spec::marker;

namespace {

constexpr uint64_t kMask52 = (uint64_t(1) << 52) - 1;
constexpr uint64_t kMask48 = (uint64_t(1) << 48) - 1;
constexpr unsigned kRecordWords = 8324;

unsigned type(uint64_t word) { return unsigned(word >> 60); }

std::array<CounterSet, dpp::kChannels> sets(uint64_t real, uint64_t live, uint64_t input) {
    std::array<CounterSet, dpp::kChannels> s;
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        s[c] = {real & kMask48, (live + c) & kMask48, (input + 2 * c) & kMask48};
    return s;
}

uint64_t counter_word(const std::vector<uint64_t>& record, unsigned channel, unsigned which) {
    return record[4 + 520 * channel + which];
}

unsigned bin(const std::vector<uint64_t>& record, unsigned channel, unsigned index) {
    return unsigned((record[4 + 520 * channel + 8 + index / 4] >> (16 * (index % 4))) & 0xFFFF);
}

}  // namespace

SPEC_TEST(list_event_word) {
    uint64_t coarse = 0x123456789ull;
    Cluster c = event(9, (coarse << 4) | 0xA, 0xBEEF, 1 | 4, 3);
    uint64_t want = (uint64_t(1) << 60) | (uint64_t(9) << 56) | (uint64_t(3) << 51) | (uint64_t(5) << 48) |
                    (uint64_t(0xBEEF) << 32) | ((coarse & 0xFFFFFFF) << 4) | 0xA;
    EXPECT_EQ(dpp::encode_event(c), want);
    Cluster full = event(15, kMask52, 0xFFFF, 2, 31);
    EXPECT_EQ(dpp::encode_event(full), (uint64_t(1) << 60) | (uint64_t(15) << 56) | (uint64_t(31) << 51) |
                                            (uint64_t(2) << 48) | (uint64_t(0xFFFF) << 32) | 0xFFFFFFFFull);
}

SPEC_TEST(list_marker_time_and_gap_words) {
    uint64_t t = (0xABCDE12345ull << 4) | 0;
    uint64_t low = t & 0xFFFFFFFFull;
    EXPECT_EQ(dpp::encode_time(t), (uint64_t(2) << 60) | t);
    EXPECT_EQ(dpp::encode_marker(marker(dpp::kMarkBoundary, t, 0x51234)),
              (uint64_t(3) << 60) | (uint64_t(0x51234) << 32) | low);
    EXPECT_EQ(dpp::encode_marker(marker(dpp::kMarkStart, t, 0x2A)), (uint64_t(4) << 60) | (uint64_t(0x2A) << 52) | t);
    EXPECT_EQ(dpp::encode_marker(marker(dpp::kMarkStop, t)), (uint64_t(5) << 60) | t);
    EXPECT_EQ(dpp::encode_marker(marker(dpp::kMarkDead, t, 0x00F0)), (uint64_t(6) << 60) | (uint64_t(0xF0) << 32) | low);
    EXPECT_EQ(dpp::encode_marker(marker(dpp::kMarkAlive, t, 0xFF00)),
              (uint64_t(7) << 60) | (uint64_t(0xFF00) << 32) | low);
    EXPECT_EQ(dpp::encode_gap(1, 12345), (uint64_t(8) << 60) | (uint64_t(1) << 56) | 12345);
    EXPECT_EQ(dpp::encode_gap(0, 0xFFFFFFFFu), (uint64_t(8) << 60) | 0xFFFFFFFFull);
}

// recording from START to STOP, with TIME words where ts[51:32] changes
SPEC_TEST(list_packer_sequence) {
    dpp::ListPacker packer;
    std::vector<uint64_t> out;
    uint64_t s = (uint64_t(0x7) << 36) | (uint64_t(0x100) << 4);
    uint64_t later = s + (uint64_t(1) << 36);
    packer.push(event(1, s - 16, 100), out);
    EXPECT_EQ(out.size(), size_t(0));
    packer.push(marker(dpp::kMarkStart, s, 9), out);
    packer.push(event(2, s + 16, 200), out);
    packer.push(event(3, s + 32, 300), out);
    packer.push(event(4, later, 400), out);
    packer.push(marker(dpp::kMarkBoundary, later + 16, 1), out);
    packer.push(marker(dpp::kMarkStop, later + 32), out);
    packer.push(event(5, later + 48, 500), out);

    std::vector<unsigned> types;
    for (uint64_t w : out)
        types.push_back(type(w));
    std::vector<unsigned> want = {4, 2, 1, 1, 2, 1, 3, 5};
    EXPECT(types == want);
    if (types == want) {
        EXPECT_EQ((out[1] >> 32) & 0xFFFFF, (s >> 32) & 0xFFFFF);
        EXPECT_EQ((out[4] >> 32) & 0xFFFFF, (later >> 32) & 0xFFFFF);
        EXPECT_EQ(out[7], (uint64_t(5) << 60) | (later + 32));
        EXPECT_EQ(out[0], (uint64_t(4) << 60) | (uint64_t(9) << 52) | s);
    }
}

// the interface description puts a TIME word first after every START and GAP word
SPEC_TEST(list_time_word_first_after_start_and_gap) {
    dpp::ListPacker packer;
    std::vector<uint64_t> out;
    uint64_t s = uint64_t(0x55) << 4;
    packer.push(marker(dpp::kMarkStart, s, 1), out);
    packer.push(marker(dpp::kMarkStop, s + 64), out);
    EXPECT_EQ(out.size(), size_t(2));
    if (out.size() == 2) {
        EXPECT_EQ(type(out[0]), 4u);
        EXPECT_EQ(type(out[1]), 5u);
    }

    dpp::ListPacker again;
    out.clear();
    again.push(marker(dpp::kMarkStart, s, 2), out);
    again.push(event(0, s + 16, 10), out);
    again.report_drops(0, 7, out);
    again.push(event(0, s + 32, 10), out);
    std::vector<unsigned> types;
    for (uint64_t w : out)
        types.push_back(type(w));
    EXPECT(types == std::vector<unsigned>({4, 2, 1, 8, 2, 1}));
}

// header, counters as differences of the sets, bins four to a word
SPEC_TEST(pixel_record_layout) {
    dpp::PixelBuilder pixels;
    std::vector<uint64_t> out;
    uint64_t s0 = 100000;
    pixels.latch(sets(s0, 5000, 300));
    pixels.push(marker(dpp::kMarkStart, s0 << 4, 3), out);
    for (int i = 0; i < 3; ++i)
        pixels.push(event(2, (s0 + 10 + i) << 4, 0x0040), out);
    pixels.push(event(2, (s0 + 20) << 4, 0xFFFF), out);
    pixels.push(event(15, (s0 + 21) << 4, 5, 2 | 4), out);
    pixels.push(event(7, (s0 + 22) << 4, 0, 1), out);
    pixels.push(marker(dpp::kMarkDead, (s0 + 23) << 4, 0x80), out);
    pixels.latch(sets(s0 + 40000, 5000 + 39000, 300 + 17));
    pixels.push(marker(dpp::kMarkBoundary, (s0 + 40000) << 4, 1), out);
    EXPECT_EQ(out.size(), size_t(kRecordWords));
    EXPECT_EQ(dpp::kRecordBytes, 66592u);
    if (out.size() < kRecordWords)
        return;
    uint32_t length = spec::wrong ? 66600 : 66592;
    EXPECT_EQ(out[0], (uint64_t(9) << 60) | (uint64_t(2) << 52) | (uint64_t(16) << 32) | length);
    EXPECT_EQ(out[1], uint64_t(8));
    EXPECT_EQ(out[2], (s0 << 4) & kMask52);
    EXPECT_EQ(out[3], uint64_t(0));
    for (unsigned c = 0; c < dpp::kChannels; ++c) {
        EXPECT_EQ(counter_word(out, c, 0), uint64_t(40000));
        EXPECT_EQ(counter_word(out, c, 1), uint64_t(39000));
        EXPECT_EQ(counter_word(out, c, 2), uint64_t(17));
        EXPECT_EQ(counter_word(out, c, 3), uint64_t(c == 2 ? 4 : c == 15 ? 1 : 0));
    }
    EXPECT_EQ(bin(out, 2, 2), 3u);
    EXPECT_EQ(bin(out, 2, 2047), 1u);
    EXPECT_EQ(bin(out, 15, 0), 1u);
    EXPECT_EQ(out[4 + 520 * 2 + 8], uint64_t(3) << 32);
    EXPECT_EQ(out[4 + 520 * 2 + 8 + 511], uint64_t(1) << 48);
    unsigned total = 0;
    for (unsigned c = 0; c < dpp::kChannels; ++c)
        for (unsigned b = 0; b < dpp::kBins; ++b)
            total += bin(out, c, b);
    EXPECT_EQ(total, 5u);
}

// R8: 64-bit fields hold counts past 32 bits, and differences wrap at 48 bits
SPEC_TEST(pixel_counters_past_32_bits_and_48_bit_wrap) {
    dpp::PixelBuilder pixels;
    std::vector<uint64_t> out;
    uint64_t open_real = 1000;
    pixels.latch(sets(open_real, kMask48 - 9, kMask48 - 100));
    pixels.push(marker(dpp::kMarkStart, open_real << 4), out);
    pixels.latch(sets(open_real + 5000000000ull, 5, 20));
    pixels.push(marker(dpp::kMarkBoundary, (open_real + 5000000000ull) << 4, 1), out);
    EXPECT_EQ(out.size(), size_t(kRecordWords));
    if (out.size() < kRecordWords)
        return;
    EXPECT_EQ(counter_word(out, 0, 0), uint64_t(5000000000ull));
    EXPECT_EQ(counter_word(out, 0, 1), uint64_t(15));
    EXPECT_EQ(counter_word(out, 0, 2), uint64_t(121));
    EXPECT_EQ(counter_word(out, 9, 1), uint64_t(15));
}

// a bin stops at 65,535; the hit it cannot take sets the channel's overflow bit
SPEC_TEST(pixel_bin_saturation) {
    dpp::PixelBuilder pixels;
    std::vector<uint64_t> out;
    uint64_t s0 = 5000;
    pixels.latch(sets(s0, 0, 0));
    pixels.push(marker(dpp::kMarkStart, s0 << 4), out);
    uint64_t t = (s0 + 1) << 4;
    for (unsigned i = 0; i < 65536; ++i)
        pixels.push(event(3, t++, uint16_t(100 * 32 + (i % 32))), out);
    for (unsigned i = 0; i < 65535; ++i)
        pixels.push(event(4, t++, 0), out);
    pixels.latch(sets(s0 + 100000, 0, 0));
    pixels.push(marker(dpp::kMarkBoundary, (s0 + 100000) << 4, 1), out);
    pixels.push(event(3, (s0 + 100001) << 4, 3200), out);
    pixels.latch(sets(s0 + 200000, 0, 0));
    pixels.push(marker(dpp::kMarkBoundary, (s0 + 200000) << 4, 2), out);
    EXPECT_EQ(out.size(), size_t(2 * kRecordWords));
    if (out.size() < 2 * kRecordWords)
        return;
    EXPECT_EQ(bin(out, 3, 100), 65535u);
    EXPECT_EQ(bin(out, 4, 0), 65535u);
    EXPECT_EQ(out[3] >> 48, uint64_t(1) << 3);
    EXPECT_EQ(counter_word(out, 3, 3), uint64_t(65536));
    EXPECT_EQ(counter_word(out, 4, 3), uint64_t(65535));
    std::vector<uint64_t> second(out.begin() + kRecordWords, out.end());
    EXPECT_EQ(second[3], uint64_t(0));
    EXPECT_EQ(bin(second, 3, 100), 1u);
    EXPECT_EQ(second[1] >> 32, uint64_t(1));
}

// R6: an advance 80 samples after the one that started the readout is merged;
// one 36,000 samples after is not
SPEC_TEST(pixel_merged_and_early_advances) {
    dpp::PixelBuilder pixels;
    std::vector<uint64_t> out;
    uint64_t s0 = 1000, b1 = s0 + 40000, b2 = b1 + 80, b3 = b1 + 40000, b4 = b3 + 36000, b5 = b4 + 40000;
    pixels.latch(sets(s0, 0, 0));
    pixels.push(marker(dpp::kMarkStart, s0 << 4), out);
    pixels.latch(sets(b1, 1000, 10));
    pixels.push(marker(dpp::kMarkBoundary, b1 << 4, 1), out);
    pixels.latch(sets(b2, 1080, 11));
    pixels.push(marker(dpp::kMarkBoundary, b2 << 4, 2), out);
    pixels.push(event(6, (b2 + 1) << 4, 320), out);
    pixels.latch(sets(b3, 3000, 30));
    pixels.push(marker(dpp::kMarkBoundary, b3 << 4, 3), out);
    pixels.latch(sets(b4, 4000, 40));
    pixels.push(marker(dpp::kMarkBoundary, b4 << 4, 4), out);
    pixels.latch(sets(b5, 5000, 50));
    pixels.push(marker(dpp::kMarkBoundary, b5 << 4, 5), out);
    EXPECT_EQ(out.size(), size_t(4 * kRecordWords));
    EXPECT_EQ(pixels.merged_advances(), uint64_t(1));
    if (out.size() < 4 * kRecordWords)
        return;
    const uint64_t* second = &out[kRecordWords];
    EXPECT_EQ(second[1], (uint64_t(1) << 32) | (uint64_t(1) << 16) | 8);
    EXPECT_EQ(second[2], b1 << 4);
    EXPECT_EQ(second[4], b3 - b1);
    EXPECT_EQ(second[5], uint64_t(2000));
    EXPECT_EQ(second[6], uint64_t(20));
    EXPECT_EQ(second[4 + 520 * 6 + 3], uint64_t(1));
    const uint64_t* third = &out[2 * kRecordWords];
    EXPECT_EQ(third[1], (uint64_t(3) << 32) | 8);
    EXPECT_EQ(third[4], b4 - b3);
    const uint64_t* fourth = &out[3 * kRecordWords];
    EXPECT_EQ(fourth[1] >> 32, uint64_t(4));
}

// STOP closes the open pixel with a record, and nothing new opens
SPEC_TEST(pixel_stop_closes_last_pixel) {
    dpp::PixelBuilder pixels;
    std::vector<uint64_t> out;
    uint64_t s0 = 1000, b1 = s0 + 40000, stop = b1 + 30000;
    pixels.latch(sets(s0, 0, 0));
    pixels.push(marker(dpp::kMarkStart, s0 << 4), out);
    pixels.latch(sets(b1, 100, 1));
    pixels.push(marker(dpp::kMarkBoundary, b1 << 4, 1), out);
    pixels.push(event(1, (b1 + 5) << 4, 64), out);
    pixels.latch(sets(stop, 250, 4));
    pixels.push(marker(dpp::kMarkStop, stop << 4), out);
    pixels.push(event(1, (stop + 5) << 4, 64), out);
    EXPECT_EQ(out.size(), size_t(2 * kRecordWords));
    EXPECT_EQ(pixels.queue_depth(), size_t(0));
    if (out.size() < 2 * kRecordWords)
        return;
    const uint64_t* last = &out[kRecordWords];
    EXPECT_EQ(last[1] >> 32, uint64_t(1));
    EXPECT_EQ(last[2], b1 << 4);
    EXPECT_EQ(last[4], stop - b1);
    EXPECT_EQ(last[5], uint64_t(150));
    EXPECT_EQ(last[4 + 520 * 1 + 3], uint64_t(1));
}
