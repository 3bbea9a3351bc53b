#include <algorithm>
#include <array>
#include <cmath>
#include <vector>

#include "check.h"
#include "dpp/channel.h"
#include "dpp/generator.h"
#include "dpp/rate.h"

using namespace dpp;

namespace {

// the channel settings of the model figures at 0.4 us peaking
ChannelConfig figure_channel() {
    ChannelConfig c;
    c.enable = true;
    c.fast_k = 4;
    c.fast_m = 2;
    c.fast_thresh = 600;
    c.arm_level = 75;
    c.slow_k = 16;
    c.slow_m = 8;
    c.peak_delay = 20;
    c.pileup_len = 28;
    c.reset_thresh = 2000;
    c.inhibit_len = 64;
    c.bl_shift = 6;
    return c;
}

GeneratorConfig shared_spectrum(double rate) {
    GeneratorConfig g;
    g.rate = rate;
    g.sharing_fraction = 0.1;
    g.background_fraction = 0.2;
    g.background_min_kev = 0.5;
    g.background_max_kev = 10.0;
    return g;
}

struct RateRun {
    CounterSet counters;
    uint64_t true_input = 0;
    uint64_t pulses = 0;
};

RateRun run_channels(const GeneratorConfig& g, const ChannelConfig& c, uint64_t samples) {
    PulseGenerator generator(g, 0);
    std::array<ChannelModel, kChannels> channels;
    for (auto& ch : channels) ch.configure(c);
    std::array<uint64_t, kChannels> true_input{};
    std::vector<SampleWord> block;
    std::vector<Event> events;
    Truth truth;
    for (uint64_t index = 0; index < samples;) {
        const size_t n = size_t(std::min<uint64_t>(32768, samples - index));
        block.clear();
        truth.photons.clear();
        generator.generate(n, block, &truth);
        count_true_input(truth, c, g, true_input);
        for (unsigned ch = 0; ch < kChannels; ++ch)
            for (size_t k = 0; k < n; ++k) {
                events.clear();
                channels[ch].step(index + k, block[k][ch], true, false, events);
            }
        index += n;
    }
    RateRun run;
    for (unsigned ch = 0; ch < kChannels; ++ch) {
        const CounterSet s = channels[ch].counters();
        run.counters.real += s.real;
        run.counters.live += s.live;
        run.counters.input += s.input;
        run.true_input += true_input[ch];
        run.pulses += truth.pulses[ch];
    }
    return run;
}

}  // namespace

TEST(rate_correction_formula) {
    CounterSet c;
    c.real = 1000000;
    c.live = 800000;
    c.input = 10000;
    CHECK(std::fabs(corrected_input_rate(c) - 10000.0 / 795000.0) < 1e-15);

    const RateDeviation d = rate_deviation(c, 12000);
    CHECK(std::fabs(d.true_rate - 0.012) < 1e-15);
    CHECK(std::fabs(d.deviation - (10000.0 / 795000.0 / 0.012 - 1.0)) < 1e-12);
    CHECK(std::fabs(d.error - std::sqrt(0.205 / (0.795 * 12000.0))) < 1e-12);
}

TEST(rate_noiseless_peak_of_a_share) {
    GeneratorConfig g;
    g.leakage = 0;
    Photon p;
    p.time = 100.25;
    p.codes = 600;
    p.cells = 2;
    p.channel = {0, 1, 0};
    p.share = {0.25, 0.75, 0};
    p.rise = {1.0, 4.0, 0};
    const ChannelConfig c = figure_channel();

    // a rise within fast_m reaches fast_k times the step
    CHECK(std::fabs(noiseless_fast_peak(p, 0, c, g) - 600.0) < 1e-9);

    // a rise of 4 samples starting a quarter into the sample loses 1/16 of 4 x 450
    CHECK(std::fabs(noiseless_fast_peak(p, 1, c, g) - 1687.5) < 1e-9);

    g.leakage = 0.05;
    CHECK(std::fabs(noiseless_fast_peak(p, 0, c, g) - 601.2) < 1e-9);
    Truth truth;
    truth.photons.push_back(p);
    std::array<uint64_t, kChannels> counts{};
    count_true_input(truth, c, g, counts);
    CHECK_EQ(counts[0], 1u);
    CHECK_EQ(counts[1], 1u);
}

// Without noise, an isolated part must trigger exactly when its noiseless peak
// reaches the threshold, except within the rounding of the 8 samples in F.
TEST(rate_true_input_matches_noiseless_triggers) {
    GeneratorConfig g = shared_spectrum(40e3);
    g.series_noise = 0;
    g.parallel_noise = 0;
    const ChannelConfig c = figure_channel();
    const uint64_t samples = 1000000;

    PulseGenerator generator(g, 0);
    std::array<ChannelModel, kChannels> channels;
    for (auto& ch : channels) ch.configure(c);
    std::array<std::vector<uint64_t>, kChannels> triggers;
    std::array<std::vector<bool>, kChannels> quiet;
    std::vector<SampleWord> block;
    std::vector<Event> events;
    Truth truth;
    generator.generate(samples, block, &truth);
    for (unsigned ch = 0; ch < kChannels; ++ch) {
        quiet[ch].resize(samples);
        for (uint64_t k = 0; k < samples; ++k) {
            events.clear();
            channels[ch].step(k, block[k][ch], true, false, events);
            quiet[ch][k] = !channels[ch].settling() && !channels[ch].inhibited();
            for (const Event& ev : events) triggers[ch].push_back(ev.ts >> 4);
        }
    }

    // parts per channel, to find the isolated ones
    std::array<std::vector<double>, kChannels> arrivals;
    for (const Photon& p : truth.photons)
        for (unsigned i = 0; i < p.cells; ++i) arrivals[p.channel[i]].push_back(p.time);
    for (auto& list : arrivals) std::sort(list.begin(), list.end());

    unsigned above = 0, below = 0, mismatches = 0, outside_rounding = 0;
    for (const Photon& p : truth.photons)
        for (unsigned i = 0; i < p.cells; ++i) {
            const unsigned ch = p.channel[i];
            const uint64_t t = uint64_t(p.time);
            if (t < 64 || t + 64 > samples) continue;
            const auto& list = arrivals[ch];
            const auto from = std::lower_bound(list.begin(), list.end(), p.time - 40);
            const auto to = std::upper_bound(list.begin(), list.end(), p.time + 40);
            bool isolated = to - from == 1;
            for (uint64_t k = t - 2; k <= t + 20; ++k) isolated &= quiet[ch][k];
            if (!isolated) continue;

            const double peak = noiseless_fast_peak(p, i, c, g);
            const bool expected = peak >= c.fast_thresh;
            const auto next = std::lower_bound(triggers[ch].begin(), triggers[ch].end(), t - 1);
            const bool triggered = next != triggers[ch].end() && *next <= t + 12;
            ++(expected ? above : below);
            if (triggered != expected) {
                ++mismatches;
                if (std::fabs(peak - c.fast_thresh) > 4.0) ++outside_rounding;
            }
        }
    CHECK(above > 10000);
    CHECK(below > 500);
    CHECK(mismatches < 10);
    CHECK_EQ(outside_rounding, 0u);
}

ChannelConfig slow_fast_filter() {
    ChannelConfig c = figure_channel();
    c.fast_k = 8;
    c.fast_thresh = 1200;
    c.arm_level = 150;
    return c;
}

// 25 ms of single cells at 500 kcps per channel, at both fast filters of the
// rate figure; the error is about 0.1% against the 1% requirement
TEST(rate_corrected_within_one_percent_at_500_kcps) {
    GeneratorConfig g;
    g.rate = 500e3;
    g.seed = 5;
    for (const ChannelConfig& c : {figure_channel(), slow_fast_filter()}) {
        const RateRun run = run_channels(g, c, 1000000);
        const RateDeviation d = rate_deviation(run.counters, run.true_input);
        CHECK_EQ(run.true_input, run.pulses);
        CHECK(d.error < 0.0015);
        CHECK(std::fabs(d.deviation) < 0.01);
    }
}

// The shared spectrum with background at 500 kcps and fast_k 8, where the
// live time of 1.0 read +1.17% because untriggered excursions were charged as
// dead. 25 ms give an error of about 0.12%.
TEST(rate_corrected_within_one_percent_with_sharing) {
    GeneratorConfig g = shared_spectrum(500e3);
    g.seed = 6;
    for (const ChannelConfig& c : {figure_channel(), slow_fast_filter()}) {
        const RateRun run = run_channels(g, c, 1000000);
        const RateDeviation d = rate_deviation(run.counters, run.true_input);
        CHECK(d.error < 0.0015);
        CHECK(std::fabs(d.deviation) < 0.01);
    }
}
