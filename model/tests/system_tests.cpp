#include <cctype>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "check.h"
#include "dpp/generator.h"
#include "dpp/sample_file.h"
#include "dpp/system.h"

using namespace dpp;

namespace {

// fast_k 2, threshold 100, slow_k 4, slow_m 2 on every channel, list mode, sum
const char* kScript =
    "# small filters\n"
    "write 0x0600 1   # sum\n"
    "write 0x0604 160\n";

RegisterConfig small_registers(bool mapping) {
    RegisterConfig r;
    std::istringstream text(kScript);
    r.load_script(text, "small");
    for (unsigned c = 0; c < kChannels; ++c) {
        uint16_t base = uint16_t(0x200 + 0x40 * c);
        r.write(base + 0x00, 1);
        r.write(base + 0x04, 2);
        r.write(base + 0x08, 100 | 50 << 16);
        r.write(base + 0x0C, 4 | 2 << 8);
        r.write(base + 0x10, 4);
        r.write(base + 0x14, 8);
        r.write(base + 0x18, 3000 | 20 << 16);
        r.write(base + 0x1C, 0);
        r.write(base + 0x20, 0);
        r.write(base + 0x24, 16384);
        r.write(uint16_t(0x640 + 4 * c), (c / 4) | (c % 4) << 4 | 1 << 8);
    }
    r.write(0x0008, mapping ? 0x0503 : 0x0501);
    return r;
}

// steps of 100 codes on one channel at the given sample indices
struct Samples {
    uint64_t first;
    std::vector<SampleWord> words;
    Samples(uint64_t first_index, size_t count) : first(first_index), words(count) {
        for (auto& w : words) w.fill(1000);
    }
    void step(unsigned channel, uint64_t index, uint16_t height = 100) {
        for (size_t k = size_t(index - first); k < words.size(); ++k) words[k][channel] = uint16_t(words[k][channel] + height);
    }
    void invalid(uint16_t mask, uint64_t from, uint64_t to) {
        for (uint64_t i = from; i < to; ++i)
            for (unsigned c = 0; c < kChannels; ++c)
                if (mask >> c & 1) words[size_t(i - first)][c] |= 0x8000;
    }
    void run(System& s) const {
        uint64_t index = first;
        for (const auto& w : words) s.step(index++, w);
        s.finish();
    }
};

std::vector<unsigned> types(const std::vector<uint64_t>& words) {
    std::vector<unsigned> t;
    for (uint64_t w : words) t.push_back(unsigned(w >> 60));
    return t;
}

// a sized or plain literal, a name defined earlier, or + - * / of those
bool package_value(const std::string& text, const std::map<std::string, uint64_t>& known, uint64_t& out) {
    size_t i = 0;
    auto digits = [&](int base, uint64_t& v) {
        std::string kept;
        while (i < text.size() && (std::isxdigit(static_cast<unsigned char>(text[i])) || text[i] == '_')) {
            if (text[i] != '_') kept += text[i];
            ++i;
        }
        char* stop = nullptr;
        v = std::strtoull(kept.c_str(), &stop, base);
        return !kept.empty() && *stop == 0;
    };
    auto term = [&](uint64_t& v) {
        const size_t start = i;
        if (i < text.size() && (std::isalpha(static_cast<unsigned char>(text[i])) || text[i] == '_')) {
            while (i < text.size() && (std::isalnum(static_cast<unsigned char>(text[i])) || text[i] == '_')) ++i;
            auto it = known.find(text.substr(start, i - start));
            if (it == known.end()) return false;
            v = it->second;
            return true;
        }
        if (!digits(10, v)) return false;
        if (i + 1 >= text.size() || text[i] != '\'') return true;
        const char base = char(std::tolower(static_cast<unsigned char>(text[i + 1])));
        i += 2;
        return digits(base == 'h' ? 16 : base == 'b' ? 2 : 10, v);
    };
    auto product = [&](uint64_t& v) {
        if (!term(v)) return false;
        while (i < text.size() && (text[i] == '*' || text[i] == '/')) {
            const char op = text[i++];
            uint64_t rhs;
            if (!term(rhs) || (op == '/' && rhs == 0)) return false;
            v = op == '*' ? v * rhs : v / rhs;
        }
        return true;
    };
    uint64_t sum;
    if (!product(sum)) return false;
    while (i < text.size() && (text[i] == '+' || text[i] == '-')) {
        const char op = text[i++];
        uint64_t rhs;
        if (!product(rhs)) return false;
        sum = op == '+' ? sum + rhs : sum - rhs;
    }
    if (i != text.size()) return false;
    out = sum;
    return true;
}

}  // namespace

TEST(system_list_mode_path) {
    Samples s(0, 6000);
    s.step(5, 2000);
    s.step(6, 2003);  // neighbor 3 samples later, one cluster
    s.step(12, 3000);
    RunControl rc;
    rc.starts = {1500};
    System sys(small_registers(false), rc);
    s.run(sys);
    auto t = types(sys.list_words);
    const std::vector<unsigned> expect = {4, 2, 1, 1};
    CHECK(t == expect);
    if (t != expect) return;
    CHECK_EQ((sys.list_words[2] >> 51) & 31, 2u);   // mult 2
    CHECK_EQ((sys.list_words[2] >> 32) & 0xFFFF, 800u);
    CHECK_EQ(sys.list_words[2] & 0xFFFFFFFF, make_ts(1999, 15) & 0xFFFFFFFF);
    CHECK_EQ((sys.list_words[3] >> 56) & 15, 12u);
    CHECK_EQ(sys.list_words[0] & kTimestampMask, make_ts(1500, 0));
    CHECK_EQ((sys.list_words[0] >> 52) & 0xFF, 5u);  // run number
}

TEST(system_time_base_not_cleared_at_start) {
    // run, stop, and start again 400 samples (10 us) later, far from index 0
    const uint64_t first = 1000000;
    Samples s(first, 8000);
    s.step(0, first + 1500);            // before the first start
    s.step(0, first + 3000);
    s.step(0, first + 3990);            // in the filters when the run stops: still recorded
    s.step(0, first + 4100);            // between the runs
    s.step(0, first + 4500);
    RunControl rc;
    rc.starts = {first + 2000, first + 4400};
    rc.stops = {first + 4000};
    System sys(small_registers(false), rc);
    sys.trace = true;
    s.run(sys);

    auto t = types(sys.list_words);
    const std::vector<unsigned> expect = {4, 2, 1, 1, 5, 4, 2, 1};
    CHECK(t == expect);
    if (t != expect) return;
    CHECK_EQ(sys.list_words[0] & kTimestampMask, make_ts(first + 2000, 0));
    CHECK_EQ(sys.list_words[3] & 0xFFFFFFFF, make_ts(first + 3989, 15) & 0xFFFFFFFF);
    CHECK_EQ(sys.list_words[4] & kTimestampMask, make_ts(first + 4000, 0));
    CHECK_EQ(sys.list_words[5] & kTimestampMask, make_ts(first + 4400, 0));
    CHECK_EQ(sys.list_words[6] & kTimestampMask, make_ts(first + 4499, 15));
    CHECK_EQ(sys.list_words[7] & 0xFFFFFFFF, make_ts(first + 4499, 15) & 0xFFFFFFFF);

    // the merged stream never goes back in time, and the event at 3990 is in it
    bool ordered = true;
    for (size_t i = 1; i < sys.stream.size(); ++i) ordered &= sys.stream[i].ev.ts >= sys.stream[i - 1].ev.ts;
    CHECK(ordered);
    unsigned events = 0;
    for (auto& item : sys.stream) events += !item.marker;
    CHECK_EQ(events, 5u);
}

TEST(system_mapping_counters_per_pixel) {
    // 1 ms pixels with one advance 100 us early and a double strobe 2 us apart
    const uint64_t start = 2000;
    const uint64_t b1 = start + 40000, b2 = b1 + 36000, b3 = b2 + 80, b4 = b3 + 40000;
    Samples s(0, size_t(b4 + 3000));
    std::vector<uint64_t> pulses = {start + 10, b1 - 100, b1 + 1, b2 - 1, b2 + 20, b3 + 50, b4 - 30};
    for (uint64_t p : pulses) s.step(3, p);
    RunControl rc;
    rc.starts = {start};
    rc.advances = {b1, b2, b3, b4};
    System sys(small_registers(true), rc);
    s.run(sys);

    CHECK_EQ(sys.pixel_words.size(), 3u * kRecordWords);
    if (sys.pixel_words.size() != 3u * kRecordWords) return;
    PixelRecordView p0(&sys.pixel_words[0]), p1(&sys.pixel_words[kRecordWords]), p2(&sys.pixel_words[2 * kRecordWords]);
    // a trigger at sample n belongs to the pixel holding sample n; it costs 3 live samples
    CHECK_EQ(p0.real(3), 40000u);
    CHECK_EQ(p0.input(3), 2u);
    CHECK_EQ(p0.live(3), 40000u - 6u);
    CHECK_EQ(p0.output(3), 2u);
    CHECK_EQ(p0.real(8), 40000u);
    CHECK_EQ(p0.live(8), 40000u);
    CHECK_EQ(p1.pixel(), 1u);
    CHECK_EQ(p1.real(3), 36000u);
    CHECK_EQ(p1.input(3), 2u);
    CHECK_EQ(p1.output(3), 2u);
    CHECK_EQ(p2.pixel(), 2u);
    CHECK_EQ(p2.merged(), 1u);
    CHECK_EQ(p2.real(3), 40080u);
    CHECK_EQ(p2.input(3), 3u);
    CHECK_EQ(p2.output(3), 3u);
    CHECK_EQ(p2.start_ts(), make_ts(b2, 0));
    CHECK_EQ(p2.bin(3, 400 >> 5), 3u);
}

TEST(system_dead_and_alive_markers) {
    Samples s(0, 9000);
    s.invalid(0xFF00, 3000, 3500);
    s.step(9, 4000);   // still settling after the lane came back: no trigger
    s.step(9, 5000);
    RunControl rc;
    rc.starts = {1100};
    System sys(small_registers(false), rc);
    s.run(sys);
    auto t = types(sys.list_words);
    const std::vector<unsigned> expect = {4, 2, 6, 7, 1};
    CHECK(t == expect);
    if (t != expect) return;
    CHECK_EQ((sys.list_words[2] >> 32) & 0xFFFF, 0xFF00u);
    CHECK_EQ(sys.list_words[2] & 0xFFFFFFFF, make_ts(3000, 0));
    CHECK_EQ(sys.list_words[3] & 0xFFFFFFFF, make_ts(3500, 0));
    CHECK_EQ(sys.channel(9).input_count(), 1u);
    CHECK_EQ(sys.channel(9).real_time(), 9000u);
    CHECK_EQ(sys.channel(9).live_time(), (3000u - 1024u) + (9000u - 3500u - 1024u) - 3u);
}

TEST(registers_script_fields) {
    RegisterConfig r;
    std::istringstream text(
        "# channel 2\n"
        "\n"
        "write 0x0280 1\n"
        "write 0x0284 0x0A07      # fast_k 7, fast_m 10\n"
        "write 0x0288 0x12345\n"
        "write 0x028C 0x1F40\n"
        "write 0x0290 0xFFFF\n"
        "write 0x0298 0x03E8ABCD\n"
        "write 0x029C 0x13\n"
        "write 0x02A4 40000\n"
        "write 0x02A8 0xFF38\n"
        "write 0x0648 0x1A5\n"
        "write 0x0604 0x900\n"
        "write 0x0600 2\n"
        "write 0x0008 0x0703\n");
    r.load_script(text);
    ChannelConfig c = r.channel(2);
    CHECK(c.enable);
    CHECK_EQ(c.fast_k, 7u);
    CHECK_EQ(c.fast_m, 10u);
    CHECK_EQ(c.fast_thresh, 0x2345u);
    CHECK_EQ(c.slow_k, 0x40u);
    CHECK_EQ(c.slow_m, 0x1Fu);
    CHECK_EQ(c.peak_delay, 0x3FFu);
    CHECK_EQ(c.reset_thresh, 0x2BCDu);
    CHECK_EQ(c.inhibit_len, 0x3E8u);
    CHECK_EQ(c.bl_shift, 3u);
    CHECK_EQ(c.gain, 40000u);
    CHECK_EQ(c.offset, -200);
    CHECK(!r.channel(1).enable);
    CoincConfig k = r.coincidence();
    CHECK_EQ(k.mode, kCoincReject);
    CHECK_EQ(k.window, 0x100u);
    CHECK(k.cells[2].enable);
    CHECK_EQ(k.cells[2].row, 5u);
    CHECK_EQ(k.cells[2].col, 10u);
    CHECK(r.run());
    CHECK(r.mapping());
    CHECK_EQ(r.run_number(), 7u);
}

TEST(registers_script_errors) {
    const char* bad[] = {
        "write 0x0230 1\n",          // CH_INPUT is read-only
        "write 0x022C 1\n",          // unmapped
        "write 0x0000 1\n",          // ID
        "write 0x0202 1\n",          // unaligned
        "write 0x0200\n",            // missing value
        "write 0x0200 1 2\n",        // extra field
        "write 0x0200 0x100000000\n",
        "poke 0x0200 1\n",
        "write 0x1FFFF 1\n",
    };
    for (const char* text : bad) {
        RegisterConfig r;
        std::istringstream in(std::string("# header\n") + text);
        bool thrown = false;
        std::string message;
        try {
            r.load_script(in, "case");
        } catch (const std::runtime_error& e) {
            thrown = true;
            message = e.what();
        }
        CHECK(thrown);
        CHECK(message.rfind("case:2:", 0) == 0);
    }
}

TEST(registers_diagonal_and_roi_fields) {
    RegisterConfig r;
    CHECK(!r.coincidence().diagonal);
    CHECK_EQ(r.roi(0, 0).lo, 2047u);
    CHECK_EQ(r.roi(0, 0).hi, 0u);
    std::istringstream text(
        "write 0x0600 5\n"
        "write 0x0C24 0x00640010   # channel 1, region 1: bins 16 to 100\n"
        "write 0x0DFC 0xFFFFFFFF   # channel 15, region 7\n"
        "write 0x0CC0 0x001F001F\n");
    r.load_script(text, "regions");
    CoincConfig k = r.coincidence();
    CHECK_EQ(k.mode, kCoincSum);
    CHECK(k.diagonal);
    CHECK_EQ(r.roi(1, 1).lo, 16u);
    CHECK_EQ(r.roi(1, 1).hi, 100u);
    CHECK_EQ(r.roi(15, 7).lo, 2047u);
    CHECK_EQ(r.roi(15, 7).hi, 2047u);
    CHECK_EQ(r.roi(6, 0).lo, 31u);
    CHECK_EQ(r.roi(6, 0).hi, 31u);
    const RoiTable table = r.rois();
    unsigned set = 0;
    for (unsigned c = 0; c < kChannels; ++c)
        for (unsigned g = 0; g < kRois; ++g) set += table[c][g].lo <= table[c][g].hi;
    CHECK_EQ(set, 3u);
    CHECK_EQ(table[1][1].hi, 100u);

    r.write(kRegCoincMode, 3);
    CHECK_EQ(r.coincidence().mode, 3u);
    CHECK(!r.coincidence().diagonal);

    for (const char* bad : {"write 0x0E00 1\n", "write 0x0C02 1\n", "write 0x0BFC 1\n"}) {
        RegisterConfig fresh;
        std::istringstream in(bad);
        CHECK_THROWS(fresh.load_script(in, "bad"));
    }
}

TEST(system_diagonal_bit_joins_corner_hits) {
    // ch 0 at (0,0) and ch 5 at (1,1) fire two samples apart
    Samples s(0, 6000);
    s.step(0, 2000);
    s.step(5, 2002);
    RunControl rc;
    rc.starts = {1500};
    RegisterConfig clear = small_registers(false);
    RegisterConfig diagonal = clear;
    diagonal.write(kRegCoincMode, 4 | kCoincSum);
    System apart(clear, rc), joined(diagonal, rc);
    s.run(apart);
    s.run(joined);
    CHECK(types(apart.list_words) == std::vector<unsigned>({4, 2, 1, 1}));
    CHECK(types(joined.list_words) == std::vector<unsigned>({4, 2, 1}));
    if (joined.list_words.size() != 3) return;
    CHECK_EQ((joined.list_words[2] >> 51) & 31, 2u);
    CHECK_EQ((joined.list_words[2] >> 32) & 0xFFFF, 800u);
}

TEST(system_roi_counts_from_registers) {
    // sum mode: ch 5 (400) and ch 6 (600) form one event of 1,000 in ch 6, bin 31
    Samples s(0, 46000);
    s.step(5, 2000, 100);
    s.step(6, 2002, 150);
    s.step(12, 3000, 100);
    RunControl rc;
    rc.starts = {1500};
    rc.advances = {41500};
    RegisterConfig r = small_registers(true);
    auto roi = [&](unsigned channel, unsigned index, unsigned lo, unsigned hi) {
        r.write(uint16_t(kRegRoi + kRegRoiStride * channel + 4 * index), lo | hi << 16);
    };
    roi(6, 0, 31, 31);
    roi(6, 1, 18, 18);
    roi(5, 0, 12, 12);
    roi(5, 1, 31, 31);
    roi(12, 3, 12, 12);
    roi(12, 4, 13, 2047);
    roi(12, 7, 0, 2047);
    System sys(r, rc);
    sys.trace = true;
    s.run(sys);

    unsigned summed = 0;
    for (const Cluster& c : sys.clusters) summed += !c.marker && c.mult == 2 && c.source == 6 && c.energy == 1000;
    CHECK_EQ(summed, 1u);
    CHECK_EQ(sys.pixel_words.size(), size_t(kRecordWords));
    if (sys.pixel_words.size() != kRecordWords) return;
    PixelRecordView p(sys.pixel_words.data());
    CHECK_EQ(p.output(6), 1u);
    CHECK_EQ(p.output(5), 0u);
    CHECK_EQ(p.roi(6, 0), 1u);
    CHECK_EQ(p.roi(6, 1), 0u);
    CHECK_EQ(p.roi(5, 0), 0u);
    CHECK_EQ(p.roi(5, 1), 0u);
    CHECK_EQ(p.roi(12, 3), 1u);
    CHECK_EQ(p.roi(12, 4), 0u);
    CHECK_EQ(p.roi(12, 7), 1u);
    CHECK_EQ(p.roi(12, 0), 0u);
}

TEST(sample_file_round_trip) {
    const char* dir = std::getenv("DPP_TEST_DIR");
    std::string path = std::string(dir ? dir : ".") + "/round_trip.sdds";
    std::vector<SampleWord> words(1000);
    for (size_t i = 0; i < words.size(); ++i)
        for (unsigned c = 0; c < kChannels; ++c) words[i][c] = uint16_t((i * 37 + c * 1001) & 0xBFFF);
    words[7][3] |= 0x8000;
    {
        SampleWriter w(path, 123456789012ull);
        w.write(words);
        w.close();
    }
    SampleReader r(path);
    CHECK_EQ(r.count(), 1000u);
    CHECK_EQ(r.first_index(), 123456789012ull);
    std::vector<SampleWord> back;
    CHECK_EQ(r.read(back, 4096), 1000u);
    CHECK(back == words);
    std::remove(path.c_str());
}

TEST(generator_is_deterministic) {
    GeneratorConfig g;
    g.rate = 100e3;
    g.sharing_fraction = 0.2;
    std::vector<SampleWord> a, b, c;
    PulseGenerator(g, 0).generate(20000, a);
    PulseGenerator(g, 0).generate(20000, b);
    g.seed = 2;
    PulseGenerator(g, 0).generate(20000, c);
    CHECK(a == b);
    CHECK(!(a == c));
    bool in_range = true;
    for (auto& w : a)
        for (uint16_t v : w) in_range &= v < 16384;
    CHECK(in_range);
}

TEST(generator_rate_lines_and_sharing) {
    GeneratorConfig g;
    g.rate = 200e3;
    g.sharing_fraction = 0.3;
    g.triple_fraction = 0.25;
    PulseGenerator gen(g, 0);
    std::vector<SampleWord> w;
    Truth truth;
    gen.generate(400000, w, &truth);  // 10 ms
    const double expected = 200e3 * 0.01 * 16;
    const double n = double(truth.photons.size());
    CHECK(std::abs(n - expected) < 5 * std::sqrt(expected));

    auto masks = [&]() {
        std::array<uint16_t, 16> m{};
        for (unsigned c = 0; c < 16; ++c)
            for (unsigned d = 0; d < 16; ++d) {
                int dr = std::abs(int(c / 4) - int(d / 4)), dc = std::abs(int(c % 4) - int(d % 4));
                if (dr + dc == 1) m[c] |= uint16_t(1u << d);
            }
        return m;
    }();
    unsigned shared = 0, triple = 0, line_b = 0;
    bool adjacent = true, sums = true;
    for (const Photon& p : truth.photons) {
        if (p.energy_kev > 6.0) ++line_b;
        if (p.cells > 1) ++shared;
        if (p.cells == 3) {
            ++triple;
            // a corner: both others touch the first, not each other
            adjacent &= (masks[p.channel[0]] >> p.channel[1] & 1) && (masks[p.channel[0]] >> p.channel[2] & 1) &&
                        !(masks[p.channel[1]] >> p.channel[2] & 1);
        }
        if (p.cells == 2) adjacent &= masks[p.channel[0]] >> p.channel[1] & 1;
        double total = 0;
        for (unsigned i = 0; i < p.cells; ++i) total += p.share[i];
        sums &= std::abs(total - 1.0) < 1e-12;
    }
    CHECK(adjacent);
    CHECK(sums);
    // every cell of the 4 x 4 map has a vertical and a horizontal neighbor
    CHECK(std::abs(shared / n - 0.3) < 0.012);
    CHECK(std::abs(double(triple) / shared - 0.25) < 0.02);
    CHECK(std::abs(line_b / n - 0.15) < 0.015);
}

TEST(generator_noiseless_energy_and_resets) {
    GeneratorConfig g;
    g.rate = 20e3;
    g.series_noise = 0;
    g.parallel_noise = 0;
    g.fano = 0;
    g.enabled.fill(false);
    g.enabled[0] = true;
    PulseGenerator gen(g, 0);
    std::vector<SampleWord> w;
    Truth truth;
    gen.generate(2000000, w, &truth);  // 50 ms
    CHECK(truth.resets[0] > 10);

    ChannelConfig c;
    c.enable = true;
    c.slow_k = 32;
    c.slow_m = 8;
    c.peak_delay = 36;
    c.pileup_len = 44;
    c.inhibit_len = 96;
    c.bl_shift = 6;
    c.gain = 5120;  // 1 eV per LSB at 10 eV per code
    ChannelModel ch(c);
    std::vector<Event> events;
    for (size_t i = 0; i < w.size(); ++i) ch.step(i, w[i][0], true, false, events);
    unsigned good = 0, near_a = 0, near_b = 0;
    for (const Event& e : events) {
        if (e.flags & kFlagNoEnergy) continue;
        ++good;
        if (std::abs(int(e.energy) - 5899) <= 12) ++near_a;
        if (std::abs(int(e.energy) - 6490) <= 12) ++near_b;
    }
    CHECK(good > 800);
    // the leakage ramp is removed by the baseline; quantization and pile-up leave a few outside
    CHECK(near_a + near_b > good * 97 / 100);
    CHECK(ch.input_count() <= truth.pulses[0]);
    CHECK(ch.input_count() > truth.pulses[0] * 95 / 100);
}

TEST(system_committed_scripts_end_to_end) {
    const char* dir = std::getenv("DPP_CASES_DIR");
    const std::string cases = dir ? dir : "../tests/cases/model";
    RegisterConfig list, mapping;
    list.load_file(cases + "/sdd_list_sum.txt");
    mapping.load_file(cases + "/sdd_mapping_sum.txt");
    CHECK(!list.mapping());
    CHECK(mapping.mapping());
    CHECK_EQ(list.channel(7).slow_k, 32u);
    CHECK_EQ(list.channel(7).gain, 5120u);
    CHECK_EQ(list.coincidence().mode, kCoincSum);

    // 20 ms at 20 kcps per channel, one advance per 5 ms
    GeneratorConfig g;
    g.rate = 20e3;
    g.seed = 11;
    PulseGenerator gen(g, 0);
    std::vector<SampleWord> samples;
    gen.generate(800000, samples);
    RunControl rc;
    rc.starts = {2000};
    rc.advances = {202000, 402000, 602000};
    System a(list, rc), b(mapping, rc);
    for (size_t i = 0; i < samples.size(); ++i) {
        a.step(i, samples[i]);
        b.step(i, samples[i]);
    }
    a.finish();
    b.finish();

    unsigned events = 0, near_line = 0;
    for (uint64_t w : a.list_words) {
        if (w >> 60 != 1 || ((w >> 51) & 31) != 1) continue;
        ++events;
        int energy = int((w >> 32) & 0xFFFF);
        near_line += std::abs(energy - 5899) < 200 || std::abs(energy - 6490) < 200;
    }
    CHECK(events > 4000);
    CHECK(near_line > events * 9 / 10);
    CHECK_EQ(b.pixel_words.size(), 3u * kRecordWords);
    uint64_t histogrammed = 0;
    for (unsigned r = 0; r < 3 && b.pixel_words.size() == 3u * kRecordWords; ++r) {
        PixelRecordView v(&b.pixel_words[r * kRecordWords]);
        CHECK_EQ(v.pixel(), r);
        CHECK_EQ(v.real(0), 200000u);
        for (unsigned c = 0; c < kChannels; ++c) histogrammed += v.output(c);
    }
    CHECK(histogrammed > 3000);
}

TEST(system_roi_counts_agree_with_bins) {
    // regions 1 to 5 split the spectrum, region 0 takes all of it, region 7 is left at reset
    const char* dir = std::getenv("DPP_CASES_DIR");
    const std::string cases = dir ? dir : "../tests/cases/model";
    RegisterConfig r;
    r.load_file(cases + "/sdd_mapping_diagonal.txt");
    CHECK(r.mapping());
    CHECK(r.coincidence().diagonal);
    CHECK_EQ(r.roi(9, 2).lo, 180u);
    CHECK_EQ(r.roi(9, 2).hi, 190u);

    GeneratorConfig g;
    g.rate = 50e3;
    g.seed = 5;
    g.sharing_fraction = 0.3;
    PulseGenerator gen(g, 0);
    std::vector<SampleWord> samples;
    gen.generate(420000, samples);
    RunControl rc;
    rc.starts = {2000};
    rc.advances = {102000, 202000, 202060, 302000};
    rc.stops = {402000};
    System sys(r, rc);
    for (size_t i = 0; i < samples.size(); ++i) sys.step(i, samples[i]);
    sys.finish();
    CHECK_EQ(sys.coincidence().masks()[5], uint16_t(0x0757));

    CHECK_EQ(sys.pixel_words.size(), 4u * kRecordWords);
    if (sys.pixel_words.size() != 4u * kRecordWords) return;
    uint64_t total = 0, in_lines = 0;
    unsigned mismatches = 0;
    for (unsigned k = 0; k < 4; ++k) {
        PixelRecordView v(&sys.pixel_words[k * kRecordWords]);
        CHECK_EQ(v.overflow(), 0u);
        if (k == 2) CHECK_EQ(v.merged(), 1u);
        for (unsigned c = 0; c < kChannels; ++c) {
            uint64_t parts = 0;
            for (unsigned g2 = 1; g2 <= 5; ++g2) parts += v.roi(c, g2);
            mismatches += v.roi(c, 0) != v.output(c) || parts != v.output(c) || v.roi(c, 7) != 0;
            for (unsigned g2 = 0; g2 < 7; ++g2) {
                const Roi region = r.roi(c, g2);
                uint64_t binned = 0;
                for (unsigned b = region.lo; b <= region.hi; ++b) binned += v.bin(c, b);
                mismatches += binned != v.roi(c, g2);
            }
            total += v.output(c);
            in_lines += v.roi(c, 2) + v.roi(c, 3);
        }
    }
    CHECK_EQ(mismatches, 0u);
    CHECK(total > 4000);
    CHECK(in_lines > total / 2);
}

TEST(constants_match_the_rtl_package) {
    const char* env = std::getenv("DPP_PACKAGE");
    const std::string path = env ? env : "../rtl/dpp_pkg.sv";
    std::ifstream in(path);
    CHECK(bool(in));
    if (!in) return;

    // localparam ... NAME = 16'h0200; or an expression of literals and earlier names
    std::map<std::string, uint64_t> value;
    std::string roi_default;
    std::string line;
    while (std::getline(in, line)) {
        auto at = line.find("localparam");
        auto eq = line.find('=');
        auto end = line.find(';');
        if (at == std::string::npos || eq == std::string::npos || end == std::string::npos) continue;
        std::istringstream left(line.substr(at, eq - at));
        std::string word, name;
        while (left >> word) name = word;
        std::string right = line.substr(eq + 1, end - eq - 1);
        right.erase(std::remove(right.begin(), right.end(), ' '), right.end());
        if (name == "ROI_DEFAULT") roi_default = right;
        uint64_t v;
        if (package_value(right, value, v)) value[name] = v;
    }

    const std::map<std::string, uint64_t> model = {
        {"CHANNELS", kChannels}, {"SAMPLE_BITS", kSampleBits}, {"CLUSTER_SLOTS", kClusterSlots}, {"BINS", kBins},
        {"COUNTER_BITS", 48}, {"FLAG_NOENERGY", 0}, {"FLAG_CLIPPED", 1}, {"FLAG_EARLY", 2},
        {"MARK_BOUNDARY", kMarkBoundary}, {"MARK_START", kMarkStart}, {"MARK_STOP", kMarkStop},
        {"MARK_DEAD", kMarkDead}, {"MARK_ALIVE", kMarkAlive}, {"COINC_PASS", kCoincPass},
        {"COINC_SUM", kCoincSum}, {"COINC_REJECT", kCoincReject}, {"WORD_EVENT", kWordEvent},
        {"WORD_TIME", kWordTime}, {"WORD_BOUNDARY", kWordBoundary}, {"WORD_START", kWordStart},
        {"WORD_STOP", kWordStop}, {"WORD_DEAD", kWordDead}, {"WORD_ALIVE", kWordAlive}, {"WORD_GAP", kWordGap},
        {"WORD_PIXEL", kWordPixel}, {"RECORD_VERSION", kRecordVersion}, {"RECORD_HEADER_WORDS", kRecordHeaderWords},
        {"RECORD_COUNTERS", kRecordCounters}, {"RECORD_CHANNEL_WORDS", kRecordChannelWords},
        {"RECORD_WORDS", kRecordWords}, {"RECORD_BYTES", kRecordBytes}, {"ROIS", kRois}, {"ROI_BITS", 32},
        {"REG_ROI", kRegRoi}, {"ROI_CHANNEL_STRIDE", kRegRoiStride}, {"REG_CONTROL", kRegControl},
        {"REG_PIXEL_CONTROL", kRegPixelControl},
        {"REG_GATE_CONTROL", kRegGateControl}, {"REG_CH_BASE", kRegChBase}, {"REG_CH_STRIDE", kRegChStride},
        {"REG_CH_CONTROL", kRegChControl}, {"REG_CH_FAST", kRegChFast}, {"REG_CH_THRESH", kRegChThresh},
        {"REG_CH_SLOW", kRegChSlow}, {"REG_CH_PEAK", kRegChPeak}, {"REG_CH_PILEUP", kRegChPileup},
        {"REG_CH_RESET", kRegChReset}, {"REG_CH_BASELINE", kRegChBaseline}, {"REG_CH_ENERGY", kRegChEnergy},
        {"REG_CH_GAIN", kRegChGain}, {"REG_CH_OFFSET", kRegChOffset}, {"REG_COINC_MODE", kRegCoincMode},
        {"REG_COINC_WINDOW", kRegCoincWindow}, {"REG_CELL_MAP", kRegCellMap}, {"REG_RING_SIZE", kRegRingSize},
        {"REG_ADC_BASE", kRegAdcBase}, {"REG_ADC_STRIDE", kRegAdcStride},
    };
    for (const auto& kv : model) {
        auto it = value.find(kv.first);
        const bool found = it != value.end();
        CHECK(found);
        if (!found) std::printf("  missing in the package: %s\n", kv.first.c_str());
        if (it != value.end()) CHECK_EQ(it->second, kv.second);
    }

    // every REG_ address of the package is known to the register map, with the same access
    unsigned registers = 0;
    for (const auto& kv : value) {
        const std::string& name = kv.first;
        if (name.rfind("REG_", 0) != 0 || name == "REG_UDP_PORT" || name.find("_BASE") != std::string::npos ||
            name.find("_STRIDE") != std::string::npos || name.rfind("REG_CH_", 0) == 0 || name.rfind("REG_ADC_", 0) == 0)
            continue;
        ++registers;
        CHECK(RegisterConfig::readable(uint16_t(kv.second)));
    }
    CHECK(registers > 20);
    for (const char* ro : {"REG_ID", "REG_VERSION", "REG_STATUS", "REG_TIME_LO", "REG_COINC_EARLY", "REG_RING_FILL",
                           "REG_UPGRADE_STATUS", "REG_RX_DROPS", "REG_FLASH_REFUSALS"})
        CHECK(!RegisterConfig::writable(uint16_t(value[ro])));

    // region reset value
    const Roi unset;
    const std::string expected_default =
        "'{hi:11'd" + std::to_string(unset.hi) + ",lo:11'd" + std::to_string(unset.lo) + "}";
    CHECK(roi_default == expected_default);
    if (roi_default != expected_default) std::printf("  ROI_DEFAULT reads %s\n", roi_default.c_str());
    CHECK_EQ(RegisterConfig::reset_value(uint16_t(kRegRoi + 15 * kRegRoiStride + 28)),
             uint32_t(unset.lo) | uint32_t(unset.hi) << 16);
    for (const char* ch : {"REG_CH_INPUT", "REG_CH_LIVE", "REG_CH_EVENTS", "REG_CH_DROPS"}) {
        CHECK(RegisterConfig::readable(uint16_t(kRegChBase + 5 * kRegChStride + value[ch])));
        CHECK(!RegisterConfig::writable(uint16_t(kRegChBase + 5 * kRegChStride + value[ch])));
    }
}
