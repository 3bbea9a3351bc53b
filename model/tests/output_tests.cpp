#include <vector>

#include "check.h"
#include "dpp/output.h"

using namespace dpp;

namespace {

Cluster event(unsigned channel, uint64_t ts, uint16_t energy, uint8_t mult = 1, uint8_t flags = 0) {
    Cluster c;
    c.source = uint8_t(channel);
    c.ts = ts;
    c.energy = energy;
    c.mult = mult;
    c.flags = flags;
    return c;
}

Cluster marker(uint8_t kind, uint64_t ts, uint32_t payload = 0) {
    Cluster c;
    c.marker = true;
    c.source = kind;
    c.ts = ts;
    c.energy = uint16_t(payload);
    c.flags = uint8_t(payload >> 16);
    return c;
}

std::array<CounterSet, kChannels> sets(uint64_t real, uint64_t live, uint64_t input) {
    std::array<CounterSet, kChannels> s;
    for (unsigned c = 0; c < kChannels; ++c) s[c] = {real + c, live + c, input + c};
    return s;
}

Roi region(uint16_t lo, uint16_t hi) {
    Roi r;
    r.lo = lo;
    r.hi = hi;
    return r;
}

}  // namespace

TEST(list_event_word_layout) {
    uint64_t w = encode_event(event(11, 0x000ABCDE12345678ull, 0xBEEF, 17, kFlagClipped | kFlagEarly));
    CHECK_EQ(w >> 60, 1u);
    CHECK_EQ((w >> 56) & 15, 11u);
    CHECK_EQ((w >> 51) & 31, 17u);
    CHECK_EQ((w >> 48) & 7, 6u);
    CHECK_EQ((w >> 32) & 0xFFFF, 0xBEEFu);
    CHECK_EQ(w & 0xFFFFFFFF, 0x12345678u);
    CHECK_EQ(w, 0x1B8EBEEF12345678ull);
}

TEST(list_marker_words) {
    CHECK_EQ(encode_marker(marker(kMarkBoundary, 0x123456789ull, 0xABCDE)), 0x300ABCDE23456789ull);
    CHECK_EQ(encode_marker(marker(kMarkStart, 0xFEDCBA9876543ull, 0x1A5)), 0x4A5FEDCBA9876543ull);
    CHECK_EQ(encode_marker(marker(kMarkStop, 0x0000000000010ull)), 0x5000000000000010ull);
    CHECK_EQ(encode_marker(marker(kMarkDead, 0x1FFFFFFFFull, 0x00FF)), 0x600000FFFFFFFFFFull);
    CHECK_EQ(encode_marker(marker(kMarkAlive, 0x20ull, 0xFF00)), 0x7000FF0000000020ull);
    CHECK_EQ(encode_gap(kGapRecords, 12345), 0x8100000000003039ull);
    CHECK_EQ(encode_time(0xFFFFFFFFFFFFFFFFull), 0x200FFFFFFFFFFFFFull);
}

TEST(list_time_words) {
    ListPacker p;
    std::vector<uint64_t> w;
    const uint64_t epoch = (uint64_t(5) << 32) + 100;
    p.push(event(1, epoch - 50, 10), w);          // before START: dropped
    CHECK(w.empty());
    p.push(marker(kMarkStart, epoch, 3), w);
    p.push(event(1, epoch + 10, 10), w);          // first timed word after START
    p.push(event(2, epoch + 20, 20), w);          // same upper bits: no TIME
    const uint64_t later = (uint64_t(6) << 32) + 7;
    p.push(marker(kMarkBoundary, later, 1), w);   // upper bits changed
    p.push(event(3, later + 1, 30), w);
    p.push(marker(kMarkStop, later + 2), w);
    p.push(event(3, later + 3, 30), w);           // after STOP: dropped
    CHECK_EQ(w.size(), 8u);
    if (w.size() != 8) return;
    CHECK_EQ(w[0] >> 60, 4u);
    CHECK_EQ(w[0] & kTimestampMask, epoch);
    CHECK_EQ(w[1], encode_time(epoch + 10));
    CHECK_EQ(w[2] >> 60, 1u);
    CHECK_EQ(w[3] >> 60, 1u);
    CHECK_EQ(w[4], encode_time(later));
    CHECK_EQ(w[5] >> 60, 3u);
    CHECK_EQ(w[6] >> 60, 1u);
    CHECK_EQ(w[7] >> 60, 5u);
    CHECK(!p.recording());
}

TEST(list_time_word_after_restart_and_gap) {
    ListPacker p;
    std::vector<uint64_t> w;
    p.push(marker(kMarkStart, 16, 1), w);
    p.push(event(0, 32, 1), w);
    p.push(marker(kMarkStop, 48), w);
    p.push(marker(kMarkStart, 64, 2), w);
    p.push(event(0, 80, 1), w);                   // same upper bits, but a new run: TIME again
    p.report_drops(kGapEvents, 9, w);
    p.push(event(0, 96, 1), w);                   // after a GAP: TIME again
    const uint64_t types[] = {4, 2, 1, 5, 4, 2, 1, 8, 2, 1};
    CHECK_EQ(w.size(), 10u);
    for (size_t i = 0; i < w.size() && i < 10; ++i) CHECK_EQ(w[i] >> 60, types[i]);
    CHECK_EQ(w[7] & 0xFFFFFFFF, 9u);
}

TEST(list_dead_alive_recorded_in_run_only) {
    ListPacker p;
    std::vector<uint64_t> w;
    p.push(marker(kMarkDead, 10, 0xFF), w);
    p.push(marker(kMarkStart, 20), w);
    p.push(marker(kMarkDead, 30, 0xFF), w);
    p.push(marker(kMarkAlive, 40, 0xFF), w);
    CHECK_EQ(w.size(), 4u);
    CHECK_EQ(w[1] >> 60, 2u);
    CHECK_EQ(w[2] >> 60, 6u);
    CHECK_EQ(w[3] >> 60, 7u);
}

TEST(pixel_record_layout) {
    CHECK_EQ(kRecordWords, 8324u);
    CHECK_EQ(kRecordBytes, 66592u);

    PixelBuilder b;
    std::vector<uint64_t> w;
    b.latch(sets(1000, 900, 10));
    b.push(marker(kMarkStart, 0x1230, 4), w);
    b.push(event(3, 0x1240, 0), w);                                   // bin 0
    b.push(event(3, 0x1250, 31), w);                                  // bin 0
    b.push(event(3, 0x1260, 32), w);                                  // bin 1
    b.push(event(3, 0x1270, 32 * 6 + 5), w);                          // bin 6
    b.push(event(15, 0x1280, 65535), w);                              // bin 2047
    b.push(event(7, 0x1290, 0, 1, kFlagNoEnergy), w);                 // not histogrammed
    b.latch(sets(41000, 40000, 25));
    CHECK(w.empty());
    b.push(marker(kMarkBoundary, 0x9C4000, 1), w);
    CHECK_EQ(w.size(), 8324u);
    if (w.size() != 8324) return;
    PixelRecordView r(w.data());
    CHECK_EQ(r.type(), 9u);
    CHECK_EQ(r.version(), 2u);
    CHECK_EQ(r.channels(), 16u);
    CHECK_EQ(r.length(), 66592u);
    CHECK_EQ(w[0], 0x9020001000010420ull);
    CHECK_EQ(r.pixel(), 0u);
    CHECK_EQ(r.merged(), 0u);
    CHECK_EQ(r.counters(), 8u);
    CHECK_EQ(r.start_ts(), 0x1230u);
    CHECK_EQ(r.overflow(), 0u);
    CHECK_EQ(r.real(3), 40000u);
    CHECK_EQ(r.live(3), 39100u);
    CHECK_EQ(r.input(3), 15u);
    CHECK_EQ(r.output(3), 4u);
    CHECK_EQ(r.output(7), 0u);
    CHECK_EQ(r.output(15), 1u);
    CHECK_EQ(r.bin(3, 0), 2u);
    CHECK_EQ(r.bin(3, 1), 1u);
    CHECK_EQ(r.bin(3, 6), 1u);
    CHECK_EQ(r.bin(15, 2047), 1u);
    // channel 3 starts at word 4 + 3 * 520; bins 4..7 share a word, bin 4 lowest
    CHECK_EQ(w[4 + 3 * 520 + 8], 0x0000000000010002ull);
    CHECK_EQ(w[4 + 3 * 520 + 9], 0x0000000100000000ull);
    CHECK_EQ(w[4 + 15 * 520 + 8 + 511], 0x0001000000000000ull);
    // no region is set, so every region word is 0
    for (unsigned c = 0; c < kChannels; ++c)
        for (unsigned k = 0; k < 4; ++k) CHECK_EQ(w[4 + c * 520 + 4 + k], 0u);
    CHECK_EQ(b.records(), 1u);
}

TEST(pixel_bins_saturate) {
    PixelBuilder b;
    std::vector<uint64_t> w;
    b.latch(sets(0, 0, 0));
    b.push(marker(kMarkStart, 0), w);
    for (unsigned i = 0; i < 65537; ++i) b.push(event(9, 16 + i, 100), w);
    CHECK_EQ(b.bin(9, 3), 65535u);
    b.latch(sets(10, 10, 0));
    b.push(marker(kMarkBoundary, 100000), w);
    PixelRecordView r(w.data());
    CHECK_EQ(r.bin(9, 3), 65535u);
    CHECK_EQ(r.overflow(), uint16_t(1u << 9));
    CHECK_EQ(r.output(9), 65537u);
    // the next pixel starts clean
    CHECK_EQ(b.bin(9, 3), 0u);
}

TEST(pixel_counters_past_32_bits) {
    PixelBuilder b;
    std::vector<uint64_t> w;
    const uint64_t start = 0xFFFFFFF0ull;
    b.latch(sets(start, start, 7));
    b.push(marker(kMarkStart, 16), w);
    const uint64_t dwell = 5000000000ull;  // 125 s of samples
    b.latch(sets(start + dwell, start + dwell - 3, 7 + 0x100000000ull));
    b.push(marker(kMarkBoundary, 32), w);
    PixelRecordView r(w.data());
    CHECK_EQ(r.real(0), dwell);
    CHECK_EQ(r.live(5), dwell - 3);
    CHECK_EQ(r.input(15), 0x100000000ull);
}

TEST(pixel_counters_wrap_48_bits) {
    PixelBuilder b;
    std::vector<uint64_t> w;
    b.latch(sets(kCounterMask - 20, 0, 0));
    b.push(marker(kMarkStart, 16), w);
    b.latch(sets(80, 0, 0));  // running counters wrapped at 2^48
    b.push(marker(kMarkBoundary, 32), w);
    PixelRecordView r(w.data());
    CHECK_EQ(r.real(0), 101u);
}

TEST(pixel_queue_early_advance_and_double_strobe) {
    // boundaries at 1 ms, 0.9 ms later, and a second strobe 2 us after that
    PixelBuilder b;
    std::vector<uint64_t> w;
    const uint64_t t0 = 1000;
    const uint64_t b1 = t0 + 40000, b2 = b1 + 36000, b3 = b2 + 80, b4 = b3 + 40000;
    b.latch(sets(t0, t0, 0));
    b.latch(sets(b1, b1 - 5, 10));   // latched at the boundary samples, before the markers arrive
    b.push(marker(kMarkStart, make_ts(t0, 0)), w);
    b.push(event(1, make_ts(b1 - 1, 3), 64), w);
    b.latch(sets(b2, b2 - 9, 30));
    b.latch(sets(b3, b3 - 9, 31));
    CHECK_EQ(b.queue_depth(), 3u);
    b.push(marker(kMarkBoundary, make_ts(b1, 0), 1), w);
    b.push(event(1, make_ts(b1 + 1, 0), 64), w);
    b.push(marker(kMarkBoundary, make_ts(b2, 0), 2), w);
    b.push(event(1, make_ts(b2 + 10, 0), 96), w);
    b.push(marker(kMarkBoundary, make_ts(b3, 0), 3), w);
    b.push(event(1, make_ts(b3 + 10, 0), 96), w);
    b.latch(sets(b4, b4 - 20, 50));
    b.push(marker(kMarkBoundary, make_ts(b4, 0), 4), w);
    CHECK_EQ(b.queue_depth(), 0u);
    CHECK_EQ(w.size(), 3u * kRecordWords);
    if (w.size() != 3u * kRecordWords) return;

    PixelRecordView p0(&w[0]), p1(&w[kRecordWords]), p2(&w[2 * kRecordWords]);
    CHECK_EQ(p0.pixel(), 0u);
    CHECK_EQ(p0.real(1), 40000u);
    CHECK_EQ(p0.live(1), 39995u);
    CHECK_EQ(p0.input(1), 10u);
    CHECK_EQ(p0.output(1), 1u);
    CHECK_EQ(p0.start_ts(), make_ts(t0, 0));
    CHECK_EQ(p1.pixel(), 1u);
    CHECK_EQ(p1.real(1), 36000u);
    CHECK_EQ(p1.live(1), 35996u);
    CHECK_EQ(p1.input(1), 20u);
    CHECK_EQ(p1.output(1), 1u);
    CHECK_EQ(p1.merged(), 0u);
    CHECK_EQ(p1.start_ts(), make_ts(b1, 0));
    // the strobe 2 us later is merged: pixels 2 and 3 share one record
    CHECK_EQ(p2.pixel(), 2u);
    CHECK_EQ(p2.merged(), 1u);
    CHECK_EQ(p2.real(1), 40080u);
    CHECK_EQ(p2.live(1), 40069u);
    CHECK_EQ(p2.input(1), 20u);
    CHECK_EQ(p2.output(1), 2u);
    CHECK_EQ(p2.bin(1, 3), 2u);
    CHECK_EQ(p2.start_ts(), make_ts(b2, 0));
    CHECK_EQ(b.merged_advances(), 1u);
}

TEST(pixel_queue_limit) {
    PixelBuilder b;
    for (unsigned i = 0; i < 4; ++i) b.latch(sets(i, 0, 0));
    b.latch(sets(5, 0, 0));
    CHECK_EQ(b.lost_latches(), 1u);
    CHECK_EQ(b.queue_depth(), 5u);
    PixelBuilder empty;
    std::vector<uint64_t> w;
    CHECK_THROWS(empty.push(marker(kMarkStart, 0), w));
}

TEST(pixel_lost_boundary_joins_open_pixel) {
    // boundary 2 finds four sets waiting, so its marker merges into pixel 1 whatever its time
    PixelBuilder b;
    std::vector<uint64_t> w;
    const uint64_t t0 = 100, b1 = t0 + 40000, b2 = b1 + 30000, stop = b2 + 40000;
    b.latch(sets(t0, t0, 0));
    b.push(marker(kMarkStart, make_ts(t0, 0)), w);
    b.latch(sets(b1, b1, 5));
    for (unsigned i = 0; i < 3; ++i) b.latch(sets(b1 + 1 + i, 0, 0));
    b.latch(sets(b2, b2, 9));
    CHECK_EQ(b.lost_latches(), 1u);
    b.push(marker(kMarkBoundary, make_ts(b1, 0), 1), w);
    for (unsigned i = 0; i < 3; ++i) b.push(marker(kMarkBoundary, make_ts(b1 + 1 + i, 0), 2 + i), w);
    b.push(marker(kMarkBoundary, make_ts(b2, 0), 5), w);
    b.push(event(2, make_ts(b2 + 1, 0), 64), w);
    b.latch(sets(stop, stop - 7, 20));
    b.push(marker(kMarkStop, make_ts(stop, 0)), w);
    CHECK_EQ(b.merged_advances(), 4u);
    CHECK_EQ(w.size(), 2u * kRecordWords);
    if (w.size() != 2u * kRecordWords) return;
    PixelRecordView p1(&w[kRecordWords]);
    CHECK_EQ(p1.pixel(), 1u);
    CHECK_EQ(p1.merged(), 4u);
    CHECK_EQ(p1.real(2), stop - b1);
    CHECK_EQ(p1.live(2), stop - 7 - b1);
    CHECK_EQ(p1.input(2), 15u);
    CHECK_EQ(p1.output(2), 1u);
}

TEST(pixel_lost_stop_and_start_give_no_counters) {
    PixelBuilder b;
    std::vector<uint64_t> w;
    const uint64_t t0 = 100, b1 = t0 + 40000, stop = b1 + 4, t1 = stop + 1, b2 = t1 + 40000;
    b.latch(sets(t0, t0, 0));
    b.push(marker(kMarkStart, make_ts(t0, 0)), w);
    for (unsigned i = 0; i < 4; ++i) b.latch(sets(b1 + i, b1, 3));
    b.latch(sets(stop, stop, 4));
    b.latch(sets(t1, t1, 4));
    CHECK_EQ(b.lost_latches(), 2u);
    for (unsigned i = 0; i < 4; ++i) b.push(marker(kMarkBoundary, make_ts(b1 + i, 0), 1 + i), w);
    b.push(marker(kMarkStop, make_ts(stop, 0)), w);
    b.push(marker(kMarkStart, make_ts(t1, 0)), w);
    CHECK(b.recording());
    b.push(event(3, make_ts(t1 + 5, 0), 64), w);
    b.latch(sets(b2, b2, 8));
    b.push(marker(kMarkBoundary, make_ts(b2, 0), 1), w);
    CHECK_EQ(b.queue_depth(), 0u);
    CHECK_EQ(w.size(), 3u * kRecordWords);
    if (w.size() != 3u * kRecordWords) return;
    PixelRecordView p0(&w[0]), p1(&w[kRecordWords]), p2(&w[2 * kRecordWords]);
    CHECK_EQ(p0.real(0), 40000u);
    CHECK_EQ(p1.merged(), 3u);
    CHECK_EQ(p1.real(0), 0u);
    CHECK_EQ(p1.live(0), 0u);
    CHECK_EQ(p1.input(0), 0u);
    CHECK_EQ(p2.pixel(), 0u);
    CHECK_EQ(p2.real(3), 0u);
    CHECK_EQ(p2.output(3), 1u);
}

TEST(pixel_stop_closes_open_pixel) {
    PixelBuilder b;
    std::vector<uint64_t> w;
    b.latch(sets(0, 0, 0));
    b.push(marker(kMarkStart, 0), w);
    b.push(event(0, 10, 10), w);
    b.latch(sets(20, 0, 0));
    b.push(marker(kMarkStop, 20), w);
    b.push(event(0, 30, 10), w);
    CHECK(!b.recording());
    CHECK_EQ(b.records(), 1u);
    CHECK_EQ(w.size(), size_t(kRecordWords));
}

TEST(pixel_roi_counts_and_record_words) {
    RoiTable rois{};
    rois[3] = {region(0, 0), region(1, 6), region(6, 6), region(2047, 2047),
               region(0, 2047), region(7, 2), region(2, 5), region(7, 7)};
    rois[9][0] = region(100, 100);
    PixelBuilder b(rois);
    std::vector<uint64_t> w;
    b.latch(sets(1000, 900, 10));
    b.push(event(3, 0x1220, 0), w);                                   // before START
    b.push(marker(kMarkStart, 0x1230, 4), w);
    b.push(event(3, 0x1240, 0), w);                                   // bin 0
    b.push(event(3, 0x1250, 31), w);                                  // bin 0
    b.push(event(3, 0x1260, 32), w);                                  // bin 1
    b.push(event(3, 0x1270, 32 * 6 + 5), w);                          // bin 6
    b.push(event(3, 0x1278, 32 * 7), w);                              // bin 7
    b.push(event(3, 0x1280, 65535), w);                               // bin 2047
    b.push(event(3, 0x1288, 3200), w);                                // bin 100, another channel's region
    b.push(event(3, 0x1290, 0, 1, kFlagNoEnergy), w);                 // not histogrammed
    b.push(event(3, 0x1298, 64, 3, kFlagClipped | kFlagEarly), w);    // bin 2, a summed event
    CHECK_EQ(b.roi_count(3, 4), 8u);
    CHECK_EQ(b.roi_count(9, 0), 0u);
    b.latch(sets(41000, 40000, 25));
    b.push(marker(kMarkBoundary, 0x9C4000, 1), w);
    CHECK_EQ(b.roi_count(3, 4), 0u);
    b.push(event(3, 0x9C4010, 0), w);
    CHECK_EQ(w.size(), size_t(kRecordWords));
    if (w.size() != kRecordWords) return;

    PixelRecordView r(w.data());
    const uint32_t expected[kRois] = {2, 3, 1, 1, 8, 0, 1, 1};
    for (unsigned k = 0; k < kRois; ++k) CHECK_EQ(r.roi(3, k), expected[k]);
    CHECK_EQ(r.output(3), 8u);
    for (unsigned c = 0; c < kChannels; ++c)
        for (unsigned k = 0; k < kRois && c != 3; ++k) CHECK_EQ(r.roi(c, k), 0u);
    // region 2k in [31:0] and 2k + 1 in [63:32] of counter word 4 + k
    const uint64_t* counters = &w[4 + 3 * 520];
    CHECK_EQ(counters[3], 8u);
    CHECK_EQ(counters[4], 0x0000000300000002ull);
    CHECK_EQ(counters[5], 0x0000000100000001ull);
    CHECK_EQ(counters[6], 0x0000000000000008ull);
    CHECK_EQ(counters[7], 0x0000000100000001ull);
    CHECK_EQ(counters[8], 0x0000000100010002ull);
}

TEST(pixel_roi_counts_a_hit_lost_on_a_full_bin) {
    RoiTable rois{};
    rois[9][0] = region(3, 3);
    rois[9][7] = region(0, 2);
    PixelBuilder b(rois);
    std::vector<uint64_t> w;
    b.latch(sets(0, 0, 0));
    b.push(marker(kMarkStart, 0), w);
    for (unsigned i = 0; i < 65537; ++i) b.push(event(9, 16 + i, 100), w);
    b.push(event(9, 70000, 95), w);
    b.latch(sets(10, 10, 0));
    b.push(marker(kMarkBoundary, 100000), w);
    CHECK_EQ(w.size(), size_t(kRecordWords));
    if (w.size() != kRecordWords) return;
    PixelRecordView r(w.data());
    CHECK_EQ(r.bin(9, 3), 65535u);
    CHECK_EQ(r.overflow(), uint16_t(1u << 9));
    CHECK_EQ(r.output(9), 65538u);
    CHECK_EQ(r.roi(9, 0), 65537u);
    CHECK_EQ(r.roi(9, 7), 1u);
    CHECK_EQ(w[4 + 9 * 520 + 7], uint64_t(1) << 32);
}

TEST(pixel_roi_counts_saturate) {
    CHECK_EQ(PixelBuilder().roi_limit(), 0xFFFFFFFFu);

    RoiTable rois{};
    rois[0][0] = region(0, 2047);
    rois[0][1] = region(3, 3);
    rois[0][2] = region(4, 4);
    PixelBuilder b(rois);
    b.set_roi_limit(5);
    std::vector<uint64_t> w;
    b.latch(sets(0, 0, 0));
    b.push(marker(kMarkStart, 0), w);
    for (unsigned i = 0; i < 7; ++i) b.push(event(0, 16 + i, 100), w);
    for (unsigned i = 0; i < 2; ++i) b.push(event(0, 32 + i, 130), w);
    CHECK_EQ(b.roi_count(0, 0), 5u);
    b.latch(sets(10, 10, 0));
    b.push(marker(kMarkBoundary, 100000), w);
    b.push(event(0, 100016, 100), w);
    CHECK_EQ(b.roi_count(0, 0), 1u);
    b.latch(sets(20, 20, 0));
    b.push(marker(kMarkStop, 200000), w);
    CHECK_EQ(w.size(), 2u * kRecordWords);
    if (w.size() != 2u * kRecordWords) return;
    PixelRecordView p0(&w[0]), p1(&w[kRecordWords]);
    CHECK_EQ(p0.output(0), 9u);
    CHECK_EQ(p0.roi(0, 0), 5u);
    CHECK_EQ(p0.roi(0, 1), 5u);
    CHECK_EQ(p0.roi(0, 2), 2u);
    CHECK_EQ(p1.roi(0, 0), 1u);
    CHECK_EQ(p1.roi(0, 1), 1u);
}

TEST(pixel_roi_counts_accumulate_across_a_merged_advance) {
    // as the double strobe case: b3 follows b2 by 2 us and joins pixel 2
    RoiTable rois{};
    rois[1][0] = region(2, 2);
    rois[1][1] = region(3, 3);
    PixelBuilder b(rois);
    std::vector<uint64_t> w;
    const uint64_t t0 = 1000;
    const uint64_t b1 = t0 + 40000, b2 = b1 + 36000, b3 = b2 + 80, b4 = b3 + 40000;
    b.latch(sets(t0, t0, 0));
    b.latch(sets(b1, b1 - 5, 10));
    b.push(marker(kMarkStart, make_ts(t0, 0)), w);
    b.push(event(1, make_ts(b1 - 1, 3), 64), w);
    b.latch(sets(b2, b2 - 9, 30));
    b.latch(sets(b3, b3 - 9, 31));
    b.push(marker(kMarkBoundary, make_ts(b1, 0), 1), w);
    b.push(event(1, make_ts(b1 + 1, 0), 64), w);
    b.push(marker(kMarkBoundary, make_ts(b2, 0), 2), w);
    b.push(event(1, make_ts(b2 + 10, 0), 96), w);
    b.push(event(1, make_ts(b2 + 20, 0), 64), w);
    b.push(marker(kMarkBoundary, make_ts(b3, 0), 3), w);
    CHECK_EQ(b.roi_count(1, 1), 1u);
    b.push(event(1, make_ts(b3 + 10, 0), 96), w);
    b.latch(sets(b4, b4 - 20, 50));
    b.push(marker(kMarkBoundary, make_ts(b4, 0), 4), w);
    CHECK_EQ(w.size(), 3u * kRecordWords);
    if (w.size() != 3u * kRecordWords) return;

    PixelRecordView p0(&w[0]), p1(&w[kRecordWords]), p2(&w[2 * kRecordWords]);
    CHECK_EQ(p0.roi(1, 0), 1u);
    CHECK_EQ(p0.roi(1, 1), 0u);
    CHECK_EQ(p1.roi(1, 0), 1u);
    CHECK_EQ(p1.roi(1, 1), 0u);
    CHECK_EQ(p2.merged(), 1u);
    CHECK_EQ(p2.output(1), 3u);
    CHECK_EQ(p2.roi(1, 0), 1u);
    CHECK_EQ(p2.roi(1, 1), 2u);
}

TEST(pixel_roi_counts_complete_when_a_set_is_lost) {
    // boundary 2 is lost and joins pixel 1; the STOP of the first run is lost too
    RoiTable rois{};
    rois[2][5] = region(2, 2);
    PixelBuilder b(rois);
    std::vector<uint64_t> w;
    const uint64_t t0 = 100, b1 = t0 + 40000, b2 = b1 + 30000, stop = b2 + 4;
    b.latch(sets(t0, t0, 0));
    b.push(marker(kMarkStart, make_ts(t0, 0)), w);
    b.push(event(2, make_ts(t0 + 1, 0), 64), w);
    b.latch(sets(b1, b1, 5));
    for (unsigned i = 0; i < 3; ++i) b.latch(sets(b1 + 1 + i, 0, 0));
    b.latch(sets(b2, b2, 9));
    b.latch(sets(stop, stop, 9));
    CHECK_EQ(b.lost_latches(), 2u);
    b.push(marker(kMarkBoundary, make_ts(b1, 0), 1), w);
    b.push(event(2, make_ts(b1 + 10, 0), 64), w);
    for (unsigned i = 0; i < 3; ++i) b.push(marker(kMarkBoundary, make_ts(b1 + 1 + i, 0), 2 + i), w);
    b.push(event(2, make_ts(b1 + 20, 0), 64), w);
    b.push(marker(kMarkBoundary, make_ts(b2, 0), 5), w);
    CHECK_EQ(b.roi_count(2, 5), 2u);
    b.push(event(2, make_ts(b2 + 1, 0), 64), w);
    b.push(marker(kMarkStop, make_ts(stop, 0)), w);
    CHECK_EQ(w.size(), 2u * kRecordWords);
    if (w.size() != 2u * kRecordWords) return;
    PixelRecordView p0(&w[0]), p1(&w[kRecordWords]);
    CHECK_EQ(p0.roi(2, 5), 1u);
    CHECK_EQ(p1.merged(), 4u);
    CHECK_EQ(p1.real(2), 0u);
    CHECK_EQ(p1.output(2), 3u);
    CHECK_EQ(p1.roi(2, 5), 3u);
}
