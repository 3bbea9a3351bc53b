#include "figures.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <functional>
#include <limits>
#include <mutex>
#include <stdexcept>
#include <thread>
#include <vector>

#include "dpp/channel.h"
#include "dpp/coincidence.h"
#include "dpp/generator.h"
#include "dpp/merge.h"
#include "dpp/rate.h"

using namespace dpp;

namespace {

constexpr double kSampleRate = 40e6;
constexpr double kLineA = 5899.0;  // eV

struct Settings {
    unsigned threads = 2;
    double scale = 1.0;
    std::string out = "../runs/model";
    std::string only = "abcd";
    std::string command;
    std::string commit = "unknown";
};

// SDD settings for a slow peaking of slow_k samples, energy in eV per LSB
ChannelConfig sdd_channel(unsigned slow_k, const GeneratorConfig& g) {
    ChannelConfig c;
    c.enable = true;
    c.fast_k = 4;
    c.fast_m = 2;
    c.fast_thresh = 600;
    c.arm_level = 75;
    c.slow_k = uint8_t(slow_k);
    c.slow_m = 8;
    c.peak_delay = uint16_t(slow_k + 4);
    c.pileup_len = uint16_t(slow_k + 12);
    c.reset_thresh = 2000;
    c.inhibit_len = uint16_t(2 * slow_k + 8 + 24);
    c.bl_shift = 6;

    // keep e1 inside 18 bits up to 20 keV and the gain below 4.0
    unsigned shift = 0;
    while ((slow_k * 20000.0 / g.ev_per_code) / double(1u << shift) > 131071.0) ++shift;
    double gain = 16384.0 * g.ev_per_code * double(1u << shift) / slow_k;
    while (gain > 65535.0) {
        ++shift;
        gain *= 2;
    }
    c.energy_shift = uint8_t(shift);
    c.gain = uint16_t(std::lround(gain));
    c.offset = 0;
    return c;
}

struct ChannelRun {
    CounterSet counters;
    uint64_t events = 0;
    uint64_t with_energy = 0;
    uint64_t pulses = 0;
    uint64_t resets = 0;
    uint64_t true_input = 0;
    uint64_t shipped_live = 0;
};

// one bank of sixteen channel models; first_rule selects the live-time rule of the first plan
struct Variant {
    ChannelConfig channel;
    bool first_rule = false;
};

struct Simulation {
    std::vector<std::array<ChannelRun, kChannels>> variant;
    std::vector<uint16_t> energies;  // first variant only
    double seconds = 0;
};

// live time of the 1.0 rule, which counts a sample only while F[n-1] is below
// the arming level and never pays back the samples of an untriggered excursion
bool shipped_live(const ChannelModel& model, int64_t previous_fast) {
    return !model.settling() && !model.inhibited() && previous_fast < model.config().arm_level;
}

Simulation simulate(const GeneratorConfig& g, const std::vector<Variant>& variants, uint64_t samples,
                    bool keep_energies) {
    Simulation sim;
    sim.variant.resize(variants.size());
    PulseGenerator generator(g, 0);
    std::vector<std::array<ChannelModel, kChannels>> banks(variants.size());
    std::vector<std::array<uint64_t, kChannels>> true_input(variants.size());
    for (size_t v = 0; v < variants.size(); ++v)
        for (auto& ch : banks[v]) {
            ch.configure(variants[v].channel);
            if (variants[v].first_rule) ch.set_arming_level(-1);
        }
    Truth truth;
    std::vector<SampleWord> block;
    std::vector<Event> events;
    uint64_t index = 0;
    while (index < samples) {
        size_t n = size_t(std::min<uint64_t>(32768, samples - index));
        block.clear();
        truth.photons.clear();
        generator.generate(n, block, &truth);
        for (size_t v = 0; v < banks.size(); ++v) {
            auto& runs = sim.variant[v];
            const bool armed_rule = !variants[v].first_rule;
            count_true_input(truth, variants[v].channel, g, true_input[v]);
            for (unsigned ch = 0; ch < kChannels; ++ch) {
                ChannelModel& model = banks[v][ch];
                for (size_t k = 0; k < n; ++k) {
                    events.clear();
                    const int64_t previous_fast = model.fast_value();
                    model.step(index + k, block[k][ch], true, false, events);
                    if (armed_rule && shipped_live(model, previous_fast)) ++runs[ch].shipped_live;
                    for (const Event& ev : events) {
                        ++runs[ch].events;
                        if (!(ev.flags & kFlagNoEnergy)) {
                            ++runs[ch].with_energy;
                            if (keep_energies && v == 0) sim.energies.push_back(ev.energy);
                        }
                    }
                }
            }
        }
        index += n;
    }
    for (size_t v = 0; v < banks.size(); ++v)
        for (unsigned ch = 0; ch < kChannels; ++ch) {
            ChannelRun& run = sim.variant[v][ch];
            run.pulses = truth.pulses[ch];
            run.resets = truth.resets[ch];
            run.true_input = true_input[v][ch];
            run.counters = banks[v][ch].counters();
        }
    sim.seconds = double(samples) / kSampleRate;
    return sim;
}

void parallel(unsigned threads, size_t jobs, const std::function<void(size_t)>& job) {
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    for (unsigned t = 0; t < std::max(1u, threads); ++t)
        pool.emplace_back([&]() {
            for (size_t i; (i = next++) < jobs;) job(i);
        });
    for (auto& t : pool) t.join();
}

// Gaussian width of the line near `guess` by truncated moments at +-2.5 sigma,
// corrected for the truncation; returns {centroid, sigma, counts in window}
struct Peak {
    double centroid = 0;
    double sigma = 0;
    double counts = 0;
};

Peak fit_peak(const std::vector<uint16_t>& energies, double guess, double width) {
    Peak p;
    p.centroid = guess;
    p.sigma = width;
    const double k = 2.5;
    const double phi = std::exp(-0.5 * k * k) / std::sqrt(2 * std::acos(-1.0));
    const double inside = std::erf(k / std::sqrt(2.0));
    const double ratio = 1.0 - 2.0 * k * phi / inside;
    for (int iteration = 0; iteration < 50; ++iteration) {
        double lo = p.centroid - k * p.sigma, hi = p.centroid + k * p.sigma;
        double n = 0, sum = 0, sum2 = 0;
        for (uint16_t e : energies) {
            if (e < lo || e > hi) continue;
            n += 1;
            sum += e;
        }
        if (n < 10) throw std::runtime_error("peak fit: too few counts");
        double mean = sum / n;
        for (uint16_t e : energies) {
            if (e < lo || e > hi) continue;
            sum2 += (e - mean) * (e - mean);
        }
        double var = sum2 / n;
        double sigma = std::sqrt(var / ratio);
        bool done = std::fabs(sigma - p.sigma) < 1e-4 * sigma && std::fabs(mean - p.centroid) < 1e-3;
        p.centroid = mean;
        p.sigma = sigma;
        p.counts = n;
        if (done) break;
    }
    return p;
}

std::FILE* open_record(const Settings& s, const char* name) {
    std::string path = s.out + "/" + name;
    std::FILE* f = std::fopen(path.c_str(), "w");
    if (!f) throw std::runtime_error("cannot write " + path);
    return f;
}

void noise_paragraph(std::FILE* f, const GeneratorConfig& g) {
    std::fprintf(f,
                 "The generator assumes %.1f eV per ADC code, a Fano factor of %.3f at %.2f eV per electron-hole "
                 "pair, white series noise of %.2f codes rms per sample, parallel noise as a random walk of %.2f codes "
                 "rms per sample, drift rise times spread evenly from %.0f to %.0f ns, a leakage ramp of %.2f codes per "
                 "sample and a reset from %.0f down to %.0f codes over 1 to 3 samples, %.0f samples after the level is "
                 "crossed.\n\n",
                 g.ev_per_code, g.fano, g.pair_ev, g.series_noise, g.parallel_noise, g.rise_min * 25, g.rise_max * 25,
                 g.leakage, g.reset_level, g.reset_floor, g.reset_delay);
}

void figure_resolution(const Settings& s) {
    const std::vector<unsigned> peaking = {8, 16, 24, 32, 48, 64, 96, 128, 192};
    const double rate = 5e3;
    const uint64_t samples = uint64_t(s.scale * 0.16 * kSampleRate);
    GeneratorConfig g;
    g.rate = rate;

    struct Row {
        unsigned slow_k;
        Peak peak;
        double fwhm_ev;
        double error_ev;
        uint64_t kept;
        uint64_t events;
    };
    std::vector<Row> rows(peaking.size());
    parallel(s.threads, peaking.size(), [&](size_t i) {
        GeneratorConfig gi = g;
        gi.seed = 1000 + i;
        ChannelConfig c = sdd_channel(peaking[i], gi);
        Simulation sim = simulate(gi, {{c, false}}, samples, true);
        Peak p = fit_peak(sim.energies, kLineA, 60);
        Row r;
        r.slow_k = peaking[i];
        r.peak = p;
        r.fwhm_ev = 2.0 * std::sqrt(2.0 * std::log(2.0)) * p.sigma * kLineA / p.centroid;
        r.error_ev = r.fwhm_ev / std::sqrt(2.0 * p.counts);
        r.kept = 0;
        r.events = 0;
        for (auto& ch : sim.variant[0]) {
            r.kept += ch.with_energy;
            r.events += ch.events;
        }
        rows[i] = r;
        std::fprintf(stderr, "resolution: slow_k %u done\n", peaking[i]);
    });

    const double fano_fwhm = 2.0 * std::sqrt(2.0 * std::log(2.0)) * std::sqrt(g.fano * kLineA * g.pair_ev);
    std::FILE* f = open_record(s, "energy-resolution.md");
    std::fprintf(f, "# Energy resolution against peaking time\n\n");
    std::fprintf(f, "This record is written by the model's figures command and is regenerated with\n\n");
    std::fprintf(f, "    %s\n\n", s.command.c_str());
    std::fprintf(f,
                 "Sixteen channels of the pulse generator at %.0f counts per second each, Mn K-alpha and K-beta "
                 "lines at 8.5 to 1.5 and no background, run through the channel model for %.3f s each. ",
                 rate, double(samples) / kSampleRate);
    noise_paragraph(f, g);
    std::fprintf(f,
                 "The fast filter has fast_k = 4, fast_m = 2, threshold 600 and arming level 75, and the "
                 "channels trigger by the arming rule of the specification. "
                 "The slow filter has a flat top of 8 samples, the energy is taken 4 samples past the rise "
                 "(peak_delay = slow_k + 4), pileup_len is slow_k + 12 and the baseline uses bl_shift 6. "
                 "The gain is set for 1 eV per energy LSB, and the FWHM is scaled by 5899 eV over the fitted "
                 "centroid. The line is fitted by truncated moments within 2.5 sigma. The Fano limit alone is "
                 "%.1f eV FWHM.\n\n",
                 fano_fwhm);
    std::fprintf(f, "The electronic part is the measured FWHM with the Fano limit taken out in quadrature, and the ENC "
                    "is that part in electrons rms.\n\n");
    std::fprintf(f, "| slow_k | peaking time (us) | K-alpha centroid (LSB) | FWHM (eV) | fit error (eV) | electronic part (eV) | ENC (e- rms) | counts in fit | events with energy / all |\n");
    std::fprintf(f, "|---|---|---|---|---|---|---|---|---|\n");
    const Row* best = &rows[0];
    for (const Row& r : rows) {
        const double electronic = std::sqrt(std::max(0.0, r.fwhm_ev * r.fwhm_ev - fano_fwhm * fano_fwhm));
        std::fprintf(f, "| %u | %.2f | %.1f | %.1f | %.1f | %.0f | %.1f | %.0f | %.3f |\n", r.slow_k, r.slow_k * 0.025,
                     r.peak.centroid, r.fwhm_ev, r.error_ev, electronic, electronic / 2.3548 / g.pair_ev, r.peak.counts,
                     double(r.kept) / double(r.events));
        if (r.fwhm_ev < best->fwhm_ev) best = &r;
    }
    std::fprintf(f, "\nThe best resolution, %.1f eV, is reached at slow_k = %u (%.2f us).\n", best->fwhm_ev, best->slow_k,
                 best->slow_k * 0.025);
    std::fclose(f);
}

// second fast filter: threshold and arming level scaled with fast_k, so both stay at the same energy
ChannelConfig slow_fast_filter(ChannelConfig c) {
    c.fast_k = 8;
    c.fast_thresh = 1200;
    c.arm_level = 150;
    return c;
}

// spectrum with charge sharing over the 4 x 4 map and a flat background
GeneratorConfig shared_spectrum(GeneratorConfig g) {
    g.sharing_fraction = 0.1;
    g.background_fraction = 0.2;
    g.background_min_kev = 0.5;
    g.background_max_kev = 10.0;
    return g;
}

void figure_rates(const Settings& s) {
    const std::vector<double> rates = {10e3, 50e3, 100e3, 200e3, 300e3, 400e3, 500e3};
    const double target_counts = 4e5 * s.scale;
    const unsigned slow_k = 16;
    // every rate is split into four seeds so both threads stay busy
    const unsigned parts = 4;

    // single cells run the first rule, the arming rule and the second fast filter on the same samples;
    // the shared spectrum runs the arming rule at both fast filters
    struct Setting {
        const char* name;
        bool shared;
        size_t variant;
    };
    const std::vector<Setting> settings = {
        {"single cells, fast_k 4", false, 1},
        {"shared and background, fast_k 4", true, 0},
        {"single cells, fast_k 8", false, 2},
        {"shared and background, fast_k 8", true, 1},
    };

    using Channels = std::array<ChannelRun, kChannels>;
    auto add = [](Channels& sum, const Channels& part) {
        for (unsigned ch = 0; ch < kChannels; ++ch) {
            ChannelRun& a = sum[ch];
            const ChannelRun& b = part[ch];
            a.counters.real += b.counters.real;
            a.counters.live += b.counters.live;
            a.counters.input += b.counters.input;
            a.events += b.events;
            a.with_energy += b.with_energy;
            a.pulses += b.pulses;
            a.resets += b.resets;
            a.true_input += b.true_input;
            a.shipped_live += b.shipped_live;
        }
    };
    auto total = [](const Channels& runs) {
        ChannelRun t;
        for (const ChannelRun& r : runs) {
            t.counters.real += r.counters.real;
            t.counters.live += r.counters.live;
            t.counters.input += r.counters.input;
            t.events += r.events;
            t.with_energy += r.with_energy;
            t.pulses += r.pulses;
            t.resets += r.resets;
            t.true_input += r.true_input;
            t.shipped_live += r.shipped_live;
        }
        return t;
    };

    // jobs: spectrum, rate, part
    const size_t per_spectrum = rates.size() * parts;
    std::vector<std::vector<Channels>> results(2 * per_spectrum);
    parallel(s.threads, results.size(), [&](size_t job) {
        const bool shared = job >= per_spectrum;
        const size_t i = (job % per_spectrum) / parts;
        GeneratorConfig g;
        g.rate = rates[i];
        g.seed = 2000 + job % per_spectrum;
        if (shared) g = shared_spectrum(g);
        const ChannelConfig c = sdd_channel(slow_k, g);
        std::vector<Variant> variants;
        if (!shared) variants.push_back({c, true});
        variants.push_back({c, false});
        variants.push_back({slow_fast_filter(c), false});
        const uint64_t samples = uint64_t(target_counts / (kChannels * parts) / rates[i] * kSampleRate);
        Simulation sim = simulate(g, variants, samples, false);
        results[job] = sim.variant;
        std::fprintf(stderr, "rates: %s %.0f cps part %zu done\n", shared ? "shared" : "single", rates[i], job % parts);
    });
    auto summed = [&](bool shared, size_t i, size_t variant) {
        Channels sum{};
        for (unsigned k = 0; k < parts; ++k) add(sum, results[(shared ? per_spectrum : 0) + i * parts + k][variant]);
        return sum;
    };

    GeneratorConfig g;
    const GeneratorConfig gs = shared_spectrum(g);
    std::FILE* f = open_record(s, "rate-correction.md");
    std::FILE* o = open_record(s, "output-rate.md");
    std::fprintf(f, "# Live-time corrected input rate\n\n");
    std::fprintf(o, "# Output count rate and dead time\n\n");
    for (std::FILE* file : {f, o}) {
        std::fprintf(file, "This record is written by the model's figures command at commit %s and is regenerated with\n\n",
                     s.commit.c_str());
        std::fprintf(file, "    %s\n\n", s.command.c_str());
        std::fprintf(file,
                     "Sixteen channels per rate, slow_k = %u (0.4 us peaking), fast_k = 4, fast_m = 2, "
                     "threshold 600 (about 1.5 keV against 2,360 for Mn K-alpha), arming level 75, pileup_len %u, "
                     "reset inhibit %u samples. ",
                     slow_k, slow_k + 12, 2 * slow_k + 32);
        noise_paragraph(file, g);
    }

    // the first rule and both arming rules, single cells
    std::fprintf(f, "## First rule and arming rule\n\n");
    std::fprintf(f,
                 "The Mn lines are absorbed in single cells. The first rule counts sample n as live when F[n-1] is "
                 "below the threshold, and its corrected rate is input over live. The arming rule of 1.0 counts it "
                 "as live only when F[n-1] is below the arming level, and a trigger also needs F to have been below "
                 "that level since the previous trigger. The arming rule of 2.0 triggers in the same way and also "
                 "adds to the live time the samples of an excursion above the arming level that ends without a "
                 "trigger (specification, Live and real time). Both arming rules take the corrected rate as "
                 "input / (live - input / 2). The three rules see the same samples, and the live time of 1.0 is "
                 "counted beside the model from F and its inhibit state. The error is against the set rate, and "
                 "the realized rate (photons generated over real time) is given to separate the Poisson spread of "
                 "the source. The statistical error is one over the square root of the input count, and the "
                 "requirement is 1%%.\n\n");
    std::fprintf(f, "| set rate (kcps) | realized (kcps) | first rule (kcps) | error | 1.0 rule (kcps) | error | 2.0 rule (kcps) | error | stat. error | input counts |\n");
    std::fprintf(f, "|---|---|---|---|---|---|---|---|---|---|\n");
    std::fprintf(o,
                 "The Mn lines are absorbed in single cells. The output rate counts events with an energy (not "
                 "NOENERGY) over real time, before coincidence, with the arming rule, whose triggers are the same in "
                 "1.0 and 2.0. The dead-time fraction is one "
                 "minus live over real time under each rule, and it includes the reset inhibit and the 1,024 "
                 "settling samples after start. The 1.0 and 2.0 columns are the arming rule without and with the "
                 "live time of untriggered excursions paid back.\n\n");
    std::fprintf(o, "| input (kcps) | output (kcps) | output / input | dead-time fraction, first rule | dead-time fraction, 1.0 rule | dead-time fraction, 2.0 rule | triggers with NOENERGY | resets per s per channel |\n");
    std::fprintf(o, "|---|---|---|---|---|---|---|---|\n");

    auto shipped = [](const ChannelRun& run) {
        CounterSet c = run.counters;
        c.live = run.shipped_live;
        return c;
    };
    std::vector<std::string> missed_first, missed_shipped, missed_armed;
    for (size_t i = 0; i < rates.size(); ++i) {
        const ChannelRun first = total(summed(false, i, 0));
        const ChannelRun armed = total(summed(false, i, 1));
        const double channel_seconds = double(first.counters.real) / kSampleRate;
        const double realized = double(first.pulses) / channel_seconds;
        const double first_rate = double(first.counters.input) / (double(first.counters.live) / kSampleRate);
        const double shipped_rate = corrected_input_rate(shipped(armed)) * kSampleRate;
        const double armed_rate = corrected_input_rate(armed.counters) * kSampleRate;
        const double err_first = first_rate / rates[i] - 1.0;
        const double err_shipped = shipped_rate / rates[i] - 1.0;
        const double err_armed = armed_rate / rates[i] - 1.0;
        const double stat = 1.0 / std::sqrt(double(armed.counters.input));
        std::fprintf(f, "| %.0f | %.2f | %.2f | %+.2f%% | %.2f | %+.2f%% | %.2f | %+.2f%% | %.2f%% | %" PRIu64 " |\n",
                     rates[i] / 1e3, realized / 1e3, first_rate / 1e3, 100 * err_first, shipped_rate / 1e3,
                     100 * err_shipped, armed_rate / 1e3, 100 * err_armed, 100 * stat, armed.counters.input);
        const std::string rate = std::to_string(int(rates[i] / 1e3));
        if (std::fabs(err_first) >= 0.01) missed_first.push_back(rate);
        if (std::fabs(err_shipped) >= 0.01) missed_shipped.push_back(rate);
        if (std::fabs(err_armed) >= 0.01) missed_armed.push_back(rate);
        std::fprintf(o, "| %.0f | %.2f | %.3f | %.4f | %.4f | %.4f | %.4f | %.0f |\n", rates[i] / 1e3,
                     double(armed.with_energy) / channel_seconds / 1e3, double(armed.with_energy) / double(armed.pulses),
                     1.0 - double(first.counters.live) / double(first.counters.real),
                     1.0 - double(armed.shipped_live) / double(armed.counters.real),
                     1.0 - double(armed.counters.live) / double(armed.counters.real),
                     1.0 - double(armed.with_energy) / double(armed.events), double(armed.resets) / channel_seconds);
    }
    auto missed_list = [&](const std::vector<std::string>& missed) {
        for (size_t k = 0; k < missed.size(); ++k)
            std::fprintf(f, "%s %s", k == 0 ? "" : (k + 1 == missed.size() ? " and" : ","), missed[k].c_str());
    };
    auto verdict = [&](const std::string& rule, const std::vector<std::string>& missed) {
        if (missed.empty()) {
            std::fprintf(f, "The %s is within 1%% at every rate.", rule.c_str());
            return;
        }
        std::fprintf(f, "The %s misses 1%% at", rule.c_str());
        missed_list(missed);
        std::fprintf(f, " kcps.");
    };
    std::fprintf(f, "\n");
    verdict("first rule", missed_first);
    std::fprintf(f, " ");
    verdict("arming rule of 1.0", missed_shipped);
    std::fprintf(f, " ");
    verdict("arming rule of 2.0", missed_armed);
    std::fprintf(f, "\n\n");

    // both arming rules against the true input, four settings
    std::fprintf(f, "## Charge sharing, background and a second fast filter\n\n");
    std::fprintf(f,
                 "Both arming rules are run in four settings. The shared spectrum has %.0f%% of the photons split "
                 "between a cell and one neighbor of the 4 x 4 cell map (the reset value of CELL_MAP) or, for "
                 "%.0f%% of those, over a corner of three cells, with the charge divided at uniformly random "
                 "points. %.0f%% of its photons are a flat background from %.1f to %.1f keV, and the rest are the "
                 "Mn lines. The second fast filter has fast_k = 8 (0.2 us against 0.1 us), fast_m = 2, threshold "
                 "1200 and arming level 150, so that both levels stand at the same energy as at fast_k = 4. The "
                 "single-cell settings see the samples of the table above, and the two shared settings see one "
                 "sample set between them.\n\n",
                 100 * gs.sharing_fraction, 100 * gs.triple_fraction, 100 * gs.background_fraction,
                 gs.background_min_kev, gs.background_max_kev);
    std::fprintf(f,
                 "The true input of a channel counts the pulses (whole photons or shares) whose fast-filter peak "
                 "alone, without noise and on the leakage ramp, reaches the threshold, over real time. The rate is "
                 "per channel. The deviation is the corrected rate over the true input, minus one. Its statistical "
                 "error is the square root of D / ((1 - D) N), where N is the true input count and D is one minus "
                 "(live - input / 2) over real time, because counted and lost pulses are independent Poisson draws "
                 "over the live and dead exposure. The worst channel is the one of the sixteen with the largest "
                 "deviation under the rule of 2.0, with its own error, and chi-square sums the squared deviations "
                 "of the sixteen channels from the row, in units of their errors (15 degrees of freedom). The last "
                 "column is the live time that the rule of 2.0 adds to that of 1.0, over live - input / 2.\n\n");
    std::fprintf(f, "| setting | set rate (kcps) | true input (kcps) | 1.0 rule (kcps) | deviation | error | 2.0 rule (kcps) | deviation | error | worst channel | its error | chi-square | paid back |\n");
    std::fprintf(f, "|---|---|---|---|---|---|---|---|---|---|---|---|---|\n");
    struct Summary {
        std::vector<std::string> missed;
        double worst = 0, error = 0, rate = 0;

        void add(const RateDeviation& d, double set_rate) {
            if (std::fabs(d.deviation) >= 0.01) missed.push_back(std::to_string(int(set_rate / 1e3)));
            if (std::fabs(d.deviation) >= std::fabs(worst)) {
                worst = d.deviation;
                error = d.error;
                rate = set_rate;
            }
        }
    };
    std::vector<Summary> before(settings.size()), after(settings.size());
    for (size_t k = 0; k < settings.size(); ++k) {
        const Setting& setting = settings[k];
        for (size_t i = 0; i < rates.size(); ++i) {
            const Channels runs = summed(setting.shared, i, setting.variant);
            const ChannelRun all = total(runs);
            const RateDeviation d = rate_deviation(all.counters, all.true_input);
            const RateDeviation b = rate_deviation(shipped(all), all.true_input);
            RateDeviation channel_worst;
            unsigned worst_channel = 0;
            double chi_square = 0;
            for (unsigned ch = 0; ch < kChannels; ++ch) {
                const RateDeviation c = rate_deviation(runs[ch].counters, runs[ch].true_input);
                chi_square += std::pow((c.deviation - d.deviation) / c.error, 2);
                if (ch == 0 || std::fabs(c.deviation) > std::fabs(channel_worst.deviation)) {
                    channel_worst = c;
                    worst_channel = ch;
                }
            }
            const double effective_live = double(all.counters.live) - 0.5 * double(all.counters.input);
            const double paid = double(all.counters.live) - double(all.shipped_live);
            std::fprintf(f,
                         "| %s | %.0f | %.2f | %.2f | %+.2f%% | %.2f%% | %.2f | %+.2f%% | %.2f%% | %+.2f%% (channel %u) "
                         "| %.2f%% | %.1f | %.2f%% |\n",
                         setting.name, rates[i] / 1e3, d.true_rate * kSampleRate / 1e3, b.corrected * kSampleRate / 1e3,
                         100 * b.deviation, 100 * b.error, d.corrected * kSampleRate / 1e3, 100 * d.deviation,
                         100 * d.error, 100 * channel_worst.deviation, worst_channel, 100 * channel_worst.error,
                         chi_square, 100 * paid / effective_live);
            before[k].add(b, rates[i]);
            after[k].add(d, rates[i]);
        }
    }
    std::fprintf(f, "\n");
    for (size_t k = 0; k < settings.size(); ++k) {
        std::fprintf(f, "With %s", settings[k].name);
        for (const auto& [rule, summary] : {std::pair{"1.0", &before[k]}, std::pair{"2.0", &after[k]}}) {
            std::fprintf(f, "%s the rule of %s reads at most %+.2f%% at %.0f kcps (error %.2f%%)",
                         summary == &before[k] ? "" : ", and", rule, 100 * summary->worst, summary->rate / 1e3,
                         100 * summary->error);
            if (summary->missed.empty()) {
                std::fprintf(f, ", within 1%% at every rate");
            } else {
                std::fprintf(f, ", missing 1%% at");
                missed_list(summary->missed);
                std::fprintf(f, " kcps");
            }
        }
        std::fprintf(f, k + 1 < settings.size() ? ". " : ".\n");
    }
    std::fclose(f);
    std::fclose(o);
}

void figure_coincidence(const Settings& s) {
    const double target = 8e6;
    const double seconds = 0.8 * s.scale;
    const unsigned slow_k = 16;
    const std::vector<uint16_t> windows = {160, 640, 1024};

    // trigger yield at high rate, to set the photon rate for 8 Mev/s of stream
    GeneratorConfig g;
    g.sharing_fraction = 0.1;
    g.rate = 500e3;
    g.seed = 3000;
    Simulation probe = simulate(g, {{sdd_channel(slow_k, g), true}}, uint64_t(0.01 * kSampleRate), false);
    uint64_t probe_events = 0;
    for (auto& ch : probe.variant[0]) probe_events += ch.events;
    const double events_per_photon = double(probe_events) / (g.rate * kChannels * probe.seconds);
    g.rate = target / kChannels / events_per_photon;
    g.seed = 3001;

    // the detector map, and a map without neighbor pairs where every event opens a slot
    CellMap isolated = g.cells;
    for (unsigned c = 0; c < kChannels; ++c) {
        isolated[c].row = uint8_t(2 * (c / 4));
        isolated[c].col = uint8_t(2 * (c % 4));
    }

    struct Variant {
        const char* map;
        uint16_t window;
        unsigned slots;
        Coincidence unit;
        uint64_t clusters = 0, multi = 0, early = 0;
        double open_sum = 0;
        uint64_t full = 0, samples = 0;
        double energy = 0;
    };
    std::vector<Variant> variants;
    for (int m = 0; m < 2; ++m)
        for (uint16_t w : windows)
            for (unsigned slots : {kClusterSlots, 0u}) {
                CoincConfig k;
                k.mode = kCoincSum;
                k.window = w;
                k.cells = m == 0 ? g.cells : isolated;
                k.slots = slots;
                variants.push_back(Variant{m == 0 ? "4 x 4" : "no neighbors", w, slots, Coincidence(k)});
            }

    auto count = [](Variant& v, const std::vector<Cluster>& out) {
        for (const Cluster& c : out) {
            ++v.clusters;
            v.energy += c.energy;
            if (c.mult > 1) ++v.multi;
            if (c.flags & kFlagEarly) ++v.early;
        }
    };

    PulseGenerator generator(g, 0);
    std::array<ChannelModel, kChannels> channels;
    for (auto& ch : channels) ch.configure(sdd_channel(slow_k, g));
    Merger merger;
    const uint64_t samples = uint64_t(seconds * kSampleRate);
    std::vector<SampleWord> block;
    std::vector<Event> events;
    std::vector<StreamItem> stream;
    uint64_t stream_events = 0;
    auto feed = [&]() {
        // the variants are independent, so they share the two threads
        parallel(s.threads, variants.size(), [&](size_t i) {
            Variant& v = variants[i];
            std::vector<Cluster> out;
            for (const StreamItem& item : stream) {
                out.clear();
                v.unit.push(item, out);
                v.open_sum += double(v.unit.open_slots());
                if (v.unit.open_slots() >= kClusterSlots) ++v.full;
                ++v.samples;
                count(v, out);
            }
        });
        stream_events += stream.size();
        stream.clear();
    };
    uint64_t index = 0;
    while (index < samples) {
        size_t n = size_t(std::min<uint64_t>(32768, samples - index));
        block.clear();
        generator.generate(n, block, nullptr);
        for (size_t k = 0; k < n; ++k, ++index) {
            for (unsigned ch = 0; ch < kChannels; ++ch) {
                events.clear();
                channels[ch].step(index, block[k][ch], true, false, events);
                for (const Event& ev : events) merger.push_event(ch, ev);
                merger.set_horizon(ch, channels[ch].horizon());
            }
            merger.set_horizon(kMarkerInput, make_ts(index + 1, 0));
            StreamItem item;
            while (merger.pop(item)) stream.push_back(item);
        }
        feed();
    }
    merger.close_all();
    StreamItem item;
    while (merger.pop(item)) stream.push_back(item);
    feed();
    for (auto& v : variants) {
        std::vector<Cluster> out;
        v.unit.flush(out);
        count(v, out);
    }

    std::FILE* f = open_record(s, "coincidence-early-close.md");
    std::fprintf(f, "# Coincidence early closes at 8 Mev/s\n\n");
    std::fprintf(f, "This record is written by the model's figures command and is regenerated with\n\n");
    std::fprintf(f, "    %s\n\n", s.command.c_str());
    std::fprintf(f,
                 "Sixteen channels at %.0f photons per second each, %.0f%% of the photons shared between two "
                 "neighboring cells of the 4 x 4 map or, for a quarter of those, over a corner of three. The "
                 "channel model (slow_k = %u) turns them into %" PRIu64 " stream events in %.2f s, %.2f Mev/s "
                 "including NOENERGY events. The same stream goes through sum mode with 32 slots and with no slot "
                 "limit, for each window, once with the 4 x 4 cell map and once with a map that has no neighbor "
                 "pairs, in which every event opens its own slot (the sizing case of the architecture). Open slots "
                 "are sampled after every stream event.\n\n",
                 g.rate, 100 * g.sharing_fraction, slow_k, stream_events, seconds, double(stream_events) / seconds / 1e6);
    std::fprintf(f, "| cell map | window (ns) | slots | clusters out | multi-cell | early closes | early per cluster | mean open slots | events seeing 32 open | clusters vs unlimited |\n");
    std::fprintf(f, "|---|---|---|---|---|---|---|---|---|---|\n");
    for (size_t i = 0; i < variants.size(); ++i) {
        const Variant& v = variants[i];
        const Variant& free = variants[i | 1];
        char fraction[64];
        if (v.unit.early_closes() == 0 && v.slots)
            std::snprintf(fraction, sizeof fraction, "below %.1e", 3.0 / double(std::max<uint64_t>(1, v.clusters)));
        else
            std::snprintf(fraction, sizeof fraction, "%.2e", double(v.unit.early_closes()) / double(std::max<uint64_t>(1, v.clusters)));
        std::fprintf(f, "| %s | %.0f | %s | %" PRIu64 " | %" PRIu64 " | %" PRIu64 " | %s | %.2f | %" PRIu64 " | %+" PRId64 " |\n",
                     v.map, v.window * 1.5625, v.slots ? "32" : "unlimited", v.clusters, v.multi, v.unit.early_closes(),
                     v.slots ? fraction : "", v.open_sum / double(std::max<uint64_t>(1, v.samples)), v.full,
                     int64_t(v.clusters) - int64_t(free.clusters));
    }
    std::fprintf(f, "\nA bound given as below x is three over the clusters out, the 95%% confidence limit when no slot "
                    "closed early. The unlimited runs peaked at");
    for (size_t i = 1; i < variants.size(); i += 2)
        std::fprintf(f, " %zu%s", variants[i].unit.peak_open_slots(), i + 2 < variants.size() ? "," : "");
    std::fprintf(f, " open slots, in the order of the table.");

    // the same rate as a Poisson stream, where an event sees its own slot and a Poisson number of others
    const double rate = double(stream_events) / seconds;
    std::fprintf(f, " A Poisson stream of the same rate would have about");
    for (size_t k = 0; k < windows.size(); ++k) {
        const double mean = rate * windows[k] * 1.5625e-9;
        double tail = 0;
        for (int n = 31; n < 400; ++n) tail += std::exp(-mean + n * std::log(mean) - std::lgamma(n + 1.0));
        std::fprintf(f, " %.1f%s", tail * double(stream_events),
                     k + 1 < windows.size() ? (k + 2 < windows.size() ? "," : " and") : "");
    }
    std::fprintf(f, " events that find 32 slots open, for the three windows. The dead time of the channels makes "
                    "the real stream more regular than a Poisson stream, which is the likely reason for the lower "
                    "counts in the table.\n");
    std::fclose(f);
}

}  // namespace

int run_figures(const std::map<std::string, std::string>& options) {
    Settings s;
    for (auto& kv : options) {
        if (kv.first == "out") s.out = kv.second;
        else if (kv.first == "threads") s.threads = unsigned(std::stoul(kv.second));
        else if (kv.first == "scale") s.scale = std::stod(kv.second);
        else if (kv.first == "only") s.only = kv.second;
        else if (kv.first == "commit") s.commit = kv.second;
        else throw std::runtime_error("unknown figures option --" + kv.first);
    }
    if (s.threads < 1 || s.threads > 2) throw std::runtime_error("--threads must be 1 or 2");
    s.command = "make -C model figures";
    if (s.scale != 1.0 || s.only != "abcd")
        s.command = "dpp_model figures --scale " + std::to_string(s.scale) + " --only " + s.only;

    auto start = std::chrono::steady_clock::now();
    auto has = [&](char c) { return s.only.find(c) != std::string::npos; };
    if (has('a')) figure_resolution(s);
    if (has('b') || has('c')) figure_rates(s);
    if (has('d')) figure_coincidence(s);
    double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("figures written to %s in %.0f s\n", s.out.c_str(), elapsed);
    return 0;
}
