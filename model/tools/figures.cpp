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
};

// SDD settings for a slow peaking of slow_k samples, energy in eV per LSB
ChannelConfig sdd_channel(unsigned slow_k, const GeneratorConfig& g) {
    ChannelConfig c;
    c.enable = true;
    c.fast_k = 4;
    c.fast_m = 2;
    c.fast_thresh = 600;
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
};

struct Simulation {
    std::vector<std::array<ChannelRun, kChannels>> variant;  // one per arming level
    std::vector<uint16_t> energies;                          // first variant only
    double seconds = 0;
};

// generator and 16 channel models per arming level over `samples` sample indices;
// an arming level below zero is the specified live-time rule
Simulation simulate(const GeneratorConfig& g, const ChannelConfig& c, uint64_t samples, bool keep_energies,
                    const std::vector<int32_t>& arming = {-1}) {
    Simulation sim;
    sim.variant.resize(arming.size());
    PulseGenerator generator(g, 0);
    std::vector<std::array<ChannelModel, kChannels>> banks(arming.size());
    for (size_t v = 0; v < arming.size(); ++v)
        for (auto& ch : banks[v]) {
            ch.configure(c);
            ch.set_arming_level(arming[v]);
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
            for (unsigned ch = 0; ch < kChannels; ++ch) {
                ChannelModel& model = banks[v][ch];
                for (size_t k = 0; k < n; ++k) {
                    events.clear();
                    model.step(index + k, block[k][ch], true, false, events);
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
    for (auto& runs : sim.variant)
        for (unsigned ch = 0; ch < kChannels; ++ch) {
            runs[ch].pulses = truth.pulses[ch];
            runs[ch].resets = truth.resets[ch];
        }
    for (size_t v = 0; v < banks.size(); ++v)
        for (unsigned ch = 0; ch < kChannels; ++ch) sim.variant[v][ch].counters = banks[v][ch].counters();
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
        Simulation sim = simulate(gi, c, samples, true);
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

void figure_rates(const Settings& s) {
    const std::vector<double> rates = {10e3, 50e3, 100e3, 200e3, 300e3, 400e3, 500e3};
    const double target_counts = 4e5 * s.scale;
    const unsigned slow_k = 16;
    const int32_t arming = 75;
    // every rate is split into four seeds so both threads stay busy
    const unsigned parts = 4;

    struct Totals {
        uint64_t real = 0, live = 0, input = 0, events = 0, with_energy = 0, pulses = 0, resets = 0;
        void add(const ChannelRun& ch) {
            real += ch.counters.real;
            live += ch.counters.live;
            input += ch.counters.input;
            events += ch.events;
            with_energy += ch.with_energy;
            pulses += ch.pulses;
            resets += ch.resets;
        }
    };
    std::vector<std::array<Totals, 2>> results(rates.size() * parts);
    parallel(s.threads, results.size(), [&](size_t job) {
        size_t i = job / parts;
        GeneratorConfig g;
        g.rate = rates[i];
        g.seed = 2000 + job;
        const uint64_t samples = uint64_t(target_counts / (kChannels * parts) / rates[i] * kSampleRate);
        Simulation sim = simulate(g, sdd_channel(slow_k, g), samples, false, {-1, arming});
        std::array<Totals, 2> t;
        for (unsigned v = 0; v < 2; ++v)
            for (auto& ch : sim.variant[v]) t[v].add(ch);
        results[job] = t;
        std::fprintf(stderr, "rates: %.0f cps part %zu done\n", rates[i], job % parts);
    });

    GeneratorConfig g;
    std::FILE* f = open_record(s, "rate-correction.md");
    std::FILE* o = open_record(s, "output-rate.md");
    std::fprintf(f, "# Live-time corrected input rate\n\n");
    std::fprintf(o, "# Output count rate and dead time\n\n");
    for (std::FILE* file : {f, o}) {
        std::fprintf(file, "This record is written by the model's figures command and is regenerated with\n\n");
        std::fprintf(file, "    %s\n\n", s.command.c_str());
        std::fprintf(file,
                     "Sixteen independent channels per rate, slow_k = %u (0.4 us peaking), fast_k = 4, fast_m = 2, "
                     "threshold 600 (about 1.5 keV against 2,360 for Mn K-alpha), pileup_len %u, reset inhibit %u "
                     "samples, no charge sharing. ",
                     slow_k, slow_k + 12, 2 * slow_k + 32);
        noise_paragraph(file, g);
    }
    std::fprintf(f,
                 "The corrected rate is the input count (triggers) over the live time. The specified rule counts "
                 "sample n as live when F[n-1] is below the threshold. The proposed rule counts it as live only "
                 "when F[n-1] is below an arming level of %d, a trigger also needs F to have been below that level "
                 "since the previous trigger, and the corrected rate is taken as input / (live - input / 2). "
                 "Both rules see the same samples. The error is against the set rate, and the realized rate "
                 "(photons generated over real time) is given to separate the Poisson spread of the source. "
                 "The statistical error is one over the square root of the input count, and the requirement is 1%%.\n\n",
                 arming);
    std::fprintf(f, "| set rate (kcps) | realized (kcps) | specified rule (kcps) | error | proposed rule (kcps) | error | stat. error | input counts |\n");
    std::fprintf(f, "|---|---|---|---|---|---|---|---|\n");
    std::fprintf(o,
                 "The output rate counts events with an energy (not NOENERGY) over real time, before coincidence, "
                 "with the specified live-time rule. The dead-time fraction is one minus live over real time under "
                 "each rule, and it includes the reset inhibit and the 1,024 settling samples after start.\n\n");
    std::fprintf(o, "| input (kcps) | output (kcps) | output / input | dead-time fraction, specified | dead-time fraction, proposed | triggers with NOENERGY | resets per s per channel |\n");
    std::fprintf(o, "|---|---|---|---|---|---|---|\n");

    std::vector<std::string> missed_spec, missed_prop;
    for (size_t i = 0; i < rates.size(); ++i) {
        std::array<Totals, 2> t;
        for (unsigned k = 0; k < parts; ++k)
            for (unsigned v = 0; v < 2; ++v) {
                const Totals& p = results[i * parts + k][v];
                t[v].real += p.real;
                t[v].live += p.live;
                t[v].input += p.input;
                t[v].events += p.events;
                t[v].with_energy += p.with_energy;
                t[v].pulses += p.pulses;
                t[v].resets += p.resets;
            }
        const double channel_seconds = double(t[0].real) / kSampleRate;
        const double realized = double(t[0].pulses) / channel_seconds;
        const double specified = double(t[0].input) / (double(t[0].live) / kSampleRate);
        const double proposed = double(t[1].input) / ((double(t[1].live) - 0.5 * double(t[1].input)) / kSampleRate);
        const double err_spec = specified / rates[i] - 1.0;
        const double err_prop = proposed / rates[i] - 1.0;
        const double stat = 1.0 / std::sqrt(double(t[0].input));
        std::fprintf(f, "| %.0f | %.2f | %.2f | %+.2f%% | %.2f | %+.2f%% | %.2f%% | %" PRIu64 " |\n", rates[i] / 1e3,
                     realized / 1e3, specified / 1e3, 100 * err_spec, proposed / 1e3, 100 * err_prop, 100 * stat,
                     t[0].input);
        if (std::fabs(err_spec) >= 0.01) missed_spec.push_back(std::to_string(int(rates[i] / 1e3)));
        if (std::fabs(err_prop) >= 0.01) missed_prop.push_back(std::to_string(int(rates[i] / 1e3)));
        std::fprintf(o, "| %.0f | %.2f | %.3f | %.4f | %.4f | %.4f | %.0f |\n", rates[i] / 1e3,
                     double(t[0].with_energy) / channel_seconds / 1e3, double(t[0].with_energy) / double(t[0].pulses),
                     1.0 - double(t[0].live) / double(t[0].real), 1.0 - double(t[1].live) / double(t[1].real),
                     1.0 - double(t[0].with_energy) / double(t[0].events), double(t[0].resets) / channel_seconds);
    }
    auto verdict = [&](const char* rule, const std::vector<std::string>& missed) {
        if (missed.empty()) {
            std::fprintf(f, "The %s rule is within 1%% at every rate.", rule);
            return;
        }
        std::fprintf(f, "The %s rule misses 1%% at", rule);
        for (size_t k = 0; k < missed.size(); ++k)
            std::fprintf(f, "%s %s", k == 0 ? "" : (k + 1 == missed.size() ? " and" : ","), missed[k].c_str());
        std::fprintf(f, " kcps.");
    };
    std::fprintf(f, "\n");
    verdict("specified", missed_spec);
    std::fprintf(f, " ");
    verdict("proposed", missed_prop);
    std::fprintf(f, "\n");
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
    Simulation probe = simulate(g, sdd_channel(slow_k, g), uint64_t(0.01 * kSampleRate), false);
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
