#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vspectrum_banks.h"
#include "verilated.h"

#include "dpp/output.h"

namespace {

constexpr unsigned kChannels = 16;
constexpr unsigned kBins = 2048;
constexpr unsigned kHeaderWords = 4;
constexpr unsigned kRegions = 8;
constexpr unsigned kCounterWords = 4 + kRegions / 2;
constexpr unsigned kChannelWords = kCounterWords + kBins / 4;
constexpr unsigned kRecordWords = kHeaderWords + kChannels * kChannelWords;
constexpr uint32_t kRecordBytes = 66592;

// a build with narrowed region counters sets this, so that saturation can be reached
#ifndef ROI_COUNT_BITS
#define ROI_COUNT_BITS 32
#endif
constexpr uint64_t kRegionLimit = (uint64_t(1) << ROI_COUNT_BITS) - 1;
constexpr uint64_t kMask48 = (uint64_t(1) << 48) - 1;
constexpr uint64_t kReadoutSamples = 20480;

constexpr uint8_t kBoundary = 0;
constexpr uint8_t kStart = 1;
constexpr uint8_t kStop = 2;
constexpr uint8_t kDead = 3;
constexpr uint8_t kAlive = 4;
constexpr uint8_t kNoEnergy = 1;

using Record = std::vector<uint64_t>;

bool expect_wrong = false;
bool trace = false;

struct Region {
    unsigned lo = 2047;
    unsigned hi = 0;
};

using Regions = std::array<std::array<Region, kRegions>, kChannels>;

// the regions and their limit for a model that has region counts; a model of release 1.0 has none
template <typename Builder>
auto give_regions(Builder& builder, const Regions& regions, int) -> decltype(builder.rois(), bool()) {
    auto table = builder.rois();
    for (unsigned c = 0; c < kChannels; ++c)
        for (unsigned r = 0; r < kRegions; ++r) {
            table[c][r].lo = uint16_t(regions[c][r].lo);
            table[c][r].hi = uint16_t(regions[c][r].hi);
        }
    builder.set_rois(table);
    builder.set_roi_limit(uint32_t(kRegionLimit));
    return true;
}

template <typename Builder>
bool give_regions(Builder&, const Regions&, long) {
    return false;
}

bool model_has_regions = false;

struct Set {
    uint64_t time = 0;
    std::array<uint64_t, kChannels> live{};
    std::array<uint64_t, kChannels> input{};
};

// records as the pixel record rules give them
class Expected {
public:
    void set_regions(const Regions& regions) { regions_ = regions; }

    void latch(const Set& set) {
        if (waiting_ == 4) {
            ++lost;
            queue_.push_back({true, Set()});
        } else {
            ++waiting_;
            queue_.push_back({false, set});
        }
    }

    void push(const dpp::Cluster& item, std::vector<Record>& out) {
        if (!item.marker) {
            if (!recording_ || (item.flags & kNoEnergy))
                return;
            unsigned bin = item.energy >> 5;
            uint16_t& count = bins_[item.source][bin];
            if (count == 0xFFFF)
                overflow_ |= uint16_t(1u << item.source);
            else
                ++count;
            ++output_[item.source];
            ++histogrammed;
            for (unsigned r = 0; r < kRegions; ++r) {
                const Region& region = regions_[item.source][r];
                uint64_t& counted = regions_counted_[item.source][r];
                if (region.lo <= bin && bin <= region.hi && counted < kRegionLimit)
                    ++counted;
            }
            return;
        }

        if (item.source != kStart && item.source != kBoundary && item.source != kStop)
            return;
        Entry entry = pop();
        if (item.source == kStart && !recording_) {
            open_set_ = entry.set;
            open_lost_ = entry.lost;
            recording_ = true;
            pixel_counter_ = 0;
            open_pixel_ = 0;
            open_ts_ = item.ts;
            merged_ = 0;
            readout_valid_ = false;
            clear();
            return;
        }
        if (!recording_ || item.source == kStart)
            return;

        uint64_t coarse = item.ts >> 4;
        if (item.source == kBoundary) {
            ++pixel_counter_;
            if (entry.lost || (readout_valid_ && coarse - (readout_ts_ >> 4) < kReadoutSamples)) {
                ++merged_;
                ++merged_total;
                return;
            }
        }
        out.push_back(record(entry));
        readout_valid_ = true;
        readout_ts_ = item.ts;
        if (item.source == kStop) {
            recording_ = false;
            return;
        }
        open_set_ = entry.set;
        open_lost_ = false;
        open_pixel_ = pixel_counter_;
        open_ts_ = item.ts;
        merged_ = 0;
        clear();
    }

    uint64_t lost = 0;
    uint64_t merged_total = 0;
    uint64_t histogrammed = 0;

private:
    struct Entry {
        bool lost;
        Set set;
    };

    Entry pop() {
        if (queue_.empty())
            throw std::runtime_error("testbench plan pops an empty counter queue");
        Entry entry = queue_.front();
        queue_.pop_front();
        if (!entry.lost)
            --waiting_;
        return entry;
    }

    void clear() {
        for (auto& channel : bins_)
            channel.fill(0);
        output_.fill(0);
        overflow_ = 0;
        for (auto& channel : regions_counted_)
            channel.fill(0);
    }

    // a pixel without its opening or closing set has no real time, live time or input count
    Record record(const Entry& entry) const {
        const Set& closing = entry.set;
        bool blank = open_lost_ || entry.lost;
        Record words(kRecordWords, 0);
        words[0] = (uint64_t(9) << 60) | (uint64_t(2) << 52) | (uint64_t(16) << 32) | kRecordBytes;
        words[1] = (uint64_t(open_pixel_) << 32) | (uint64_t(merged_ & 0xFFFF) << 16) | kCounterWords;
        words[2] = open_ts_ & ((uint64_t(1) << 52) - 1);
        words[3] = uint64_t(overflow_) << 48;
        for (unsigned c = 0; c < kChannels; ++c) {
            uint64_t* w = &words[kHeaderWords + c * kChannelWords];
            if (!blank) {
                w[0] = (closing.time - open_set_.time) & kMask48;
                w[1] = (closing.live[c] - open_set_.live[c]) & kMask48;
                w[2] = (closing.input[c] - open_set_.input[c]) & kMask48;
            }
            w[3] = output_[c];
            for (unsigned k = 0; k < kRegions / 2; ++k)
                w[4 + k] = regions_counted_[c][2 * k] | (regions_counted_[c][2 * k + 1] << 32);
            for (unsigned b = 0; b < kBins; ++b)
                w[kCounterWords + b / 4] |= uint64_t(bins_[c][b]) << (16 * (b % 4));
        }
        return words;
    }

    std::deque<Entry> queue_;
    unsigned waiting_ = 0;
    Set open_set_;
    bool open_lost_ = false;
    bool recording_ = false;
    uint32_t pixel_counter_ = 0;
    uint32_t open_pixel_ = 0;
    uint32_t merged_ = 0;
    uint64_t open_ts_ = 0;
    bool readout_valid_ = false;
    uint64_t readout_ts_ = 0;
    std::array<std::array<uint16_t, kBins>, kChannels> bins_{};
    std::array<uint64_t, kChannels> output_{};
    uint16_t overflow_ = 0;
    Regions regions_{};
    std::array<std::array<uint64_t, kRegions>, kChannels> regions_counted_{};
};

// an item with after_take set is offered that many cycles after the item ahead of it is
// taken, and one with blink set is shown and withdrawn on alternate cycles that many times
struct Item {
    dpp::Cluster cluster;
    uint64_t due = 0;
    int64_t after_take = -1;
    unsigned blink = 0;
};

// stream and latch plan in sample time
class Plan {
public:
    explicit Plan(uint64_t first_sample) : first_(first_sample) {}

    // sample s is current from cycle 2 (s - first)
    uint64_t cycle_of(uint64_t sample) const { return 2 * (sample - first_); }

    void marker(uint8_t kind, uint64_t sample, uint32_t payload, uint64_t latency) {
        if (kind == kStart || kind == kBoundary || kind == kStop)
            latches.push_back(sample);
        dpp::Cluster c;
        c.marker = true;
        c.source = kind;
        c.ts = sample << 4;
        c.energy = uint16_t(payload);
        c.flags = uint8_t((payload >> 16) & 15);
        add(c, cycle_of(sample) + latency);
    }

    void event(uint64_t ts, unsigned channel, uint16_t energy, uint8_t flags, uint64_t due) {
        dpp::Cluster c;
        c.source = uint8_t(channel);
        c.mult = 1;
        c.flags = flags;
        c.energy = energy;
        c.ts = ts;
        add(c, due);
    }

    // random events with timestamps in [from, to) samples
    void random_events(std::mt19937_64& rng, uint64_t from, uint64_t to, unsigned count) {
        if (to <= from)
            throw std::runtime_error("testbench plan has an empty range of event times");
        std::vector<uint64_t> stamps;
        for (unsigned i = 0; i < count; ++i)
            stamps.push_back(((from + rng() % (to - from)) << 4) | (rng() & 15));
        std::sort(stamps.begin(), stamps.end());
        for (uint64_t ts : stamps) {
            unsigned channel = unsigned(rng() % kChannels);
            uint16_t energy = uint16_t(rng());
            if (rng() % 4)
                energy = uint16_t(3000 + rng() % 3000);
            uint8_t flags = uint8_t(rng() % 8);
            if (flags & kNoEnergy)
                energy = 0;
            if (rng() % 3)
                flags &= uint8_t(~kNoEnergy);
            event(ts, channel, energy, flags, cycle_of(ts >> 4) + 20 + rng() % 2000);
        }
    }

    void follow(int64_t cycles, unsigned blink = 0) {
        items.back().after_take = cycles;
        items.back().blink = blink;
    }

    void blink(unsigned times) { items.back().blink = times; }

    std::vector<uint64_t> latches;
    std::vector<Item> items;

private:
    void add(const dpp::Cluster& c, uint64_t due) {
        if (!items.empty() && due < items.back().due)
            due = items.back().due;
        items.push_back({c, due});
    }

    uint64_t first_;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : rng_(seed), dut_(new Vspectrum_banks) {
        for (unsigned c = 0; c < kChannels; ++c) {
            live_[c] = (c % 3 == 0) ? kMask48 - 30000 - c * 1000 : rng_() & 0xFFFFFFFFFFull;
            input_[c] = (c % 4 == 1) ? kMask48 - 200 : rng_() & 0xFFFFFFFull;
        }
        restart_models();
        dut_->clk = 0;
        dut_->enable = 1;
        dut_->rst = 1;
        for (int i = 0; i < 8; ++i)
            step();
        dut_->rst = 0;
        rst_ = false;
        set_regions(random_regions());
    }

    // every channel gets the whole range, a disabled region, a single bin and five ranges that may
    // overlap, written one per cycle while the banks are cleared after reset
    Regions random_regions() {
        Regions regions;
        for (unsigned c = 0; c < kChannels; ++c) {
            regions[c][0] = {0, 2047};
            regions[c][1] = {1200, 1199};
            unsigned single = unsigned(rng_() % 200);
            regions[c][2] = {single, single};
            for (unsigned r = 3; r < kRegions; ++r) {
                unsigned lo = unsigned(rng_() % 2048);
                if (rng_() % 2)
                    lo = unsigned(80 + rng_() % 120);
                regions[c][r] = {lo, std::min(2047u, lo + unsigned(rng_() % 300))};
            }
            std::swap(regions[c][rng_() % kRegions], regions[c][rng_() % kRegions]);
        }
        return regions;
    }

    void set_regions(const Regions& regions) {
        regions_ = regions;
        expected_.set_regions(regions);
        model_has_regions = give_regions(*model_, regions_, 0);
        for (unsigned c = 0; c < kChannels; ++c)
            for (unsigned r = 0; r < kRegions; ++r)
                region_writes_.push_back(uint32_t(1) << 29 | c << 25 | r << 22 | regions[c][r].hi << 11 |
                                         regions[c][r].lo);
    }

    ~Bench() { dut_->final(); }

    void restart_models() {
        expected_ = Expected();
        expected_.set_regions(regions_);
        model_.reset(new dpp::PixelBuilder());
        model_has_regions = give_regions(*model_, regions_, 0);
        model_records_.clear();
        model_words_.clear();
    }

    uint64_t time() const { return time_; }
    uint64_t cycle() const { return cycle_; }

    // load a plan whose first sample is the next sample of the bench
    void load(const Plan& plan) {
        uint64_t base = cycle_;
        for (uint64_t s : plan.latches)
            latches_.push_back(s);
        for (const Item& item : plan.items)
            stream_.push_back({item.cluster, item.due + base, item.after_take, item.blink});
    }

    void step() {
        bool ce = (cycle_ % 2) == 0;
        if (ce) {
            ++time_;
            for (unsigned c = 0; c < kChannels; ++c) {
                live_[c] = (live_[c] + ((rng_() % 10) != 0)) & kMask48;
                input_[c] = (input_[c] + ((rng_() % 64) == 0)) & kMask48;
            }
        }
        bool latch = ce && !latches_.empty() && latches_.front() == time_;
        if (latch)
            latches_.pop_front();
        if (!latches_.empty() && latches_.front() < time_)
            fail("latch plan behind the time base");

        dut_->rst = rst_;
        dut_->time_now = time_;
        for (unsigned c = 0; c < kChannels; ++c) {
            dut_->channel_live[c] = live_[c];
            dut_->channel_input[c] = input_[c];
        }
        dut_->counter_latch = latch;
        dut_->roi_write = 0;
        if (!region_writes_.empty()) {
            dut_->roi_write = region_writes_.front();
            region_writes_.pop_front();
        }
        bool due = !stream_.empty() && stream_.front().due <= cycle_;
        bool offer = due && !(stream_.front().blink && hidden_);
        if (offer && gap_probability > 0 && (rng_() % 1000) < uint64_t(gap_probability * 1000))
            offer = false;
        dpp::Cluster shown = offer ? stream_.front().cluster : stale_bus ? last_taken_ : garbage();
        pack(shown);
        dut_->in_valid = offer;
        dut_->record_ready = (rng_() % 1000) < uint64_t(ready_probability * 1000);

        dut_->clk = 0;
        dut_->eval();

        if (rst_) {
            if (dut_->in_ready && cycle_ > 0)
                fail(std::string("in_ready high while rst is high") +
                     (reset_edges_ ? " after an edge in reset" : " in the first cycle of the reset"));
            if (reset_edges_ > 0 && dut_->record_valid)
                fail("record_valid high after an edge in reset");
        }
        bool take = offer && dut_->in_ready && !rst_;
        if (offer && !dut_->in_ready && !rst_)
            ++held;
        bool out = dut_->record_valid && dut_->record_ready && !rst_;
        uint64_t word = dut_->record_word;
        bool first = dut_->record_first;
        bool last = dut_->record_last;
        busy_ = dut_->readout_busy || dut_->record_valid;

        // the top level keeps running from a STOP's take to its stop_done, and readout_busy must
        // carry it from there to the record's last word without a gap
        if (!rst_ && stop_watch_ && !stop_owed_ && !dut_->readout_busy)
            stop_released_ = true;
        if (out && stop_watch_ && stop_released_)
            fail("record word after readout_busy fell behind a STOP");
        if (stop_owed_ && ++stop_wait_ > 4)
            fail("no stop_done within four cycles of the STOP's take");
        if (dut_->stop_done && !rst_) {
            if (!stop_owed_)
                fail("stop_done without a STOP taken");
            stop_owed_ = false;
        }

        dut_->clk = 1;
        dut_->eval();
        ++cycle_;
        reset_edges_ = rst_ ? reset_edges_ + 1 : 0;

        if (latch && !rst_) {
            Set set;
            set.time = time_;
            set.live = live_;
            set.input = input_;
            expected_.latch(set);
            std::array<dpp::CounterSet, kChannels> sets;
            for (unsigned c = 0; c < kChannels; ++c)
                sets[c] = {time_, live_[c], input_[c]};
            try {
                model_->latch(sets);
            } catch (const std::exception&) {
                ++model_overflows;
            }
        }
        if (trace && take && stream_.front().cluster.marker)
            std::printf("  cycle %llu: marker %u ts %llu taken, readout_busy %d\n", (unsigned long long)cycle_,
                        stream_.front().cluster.source, (unsigned long long)(stream_.front().cluster.ts >> 4),
                        int(busy_));
        if (trace && latch)
            std::printf("  cycle %llu: latch at sample %llu\n", (unsigned long long)cycle_, (unsigned long long)time_);
        if (take) {
            expected_.push(stream_.front().cluster, expected_records);
            model_->push(stream_.front().cluster, model_words_);
            // the model's own length field cuts its records, whatever their version
            while (!model_words_.empty()) {
                size_t length = size_t(model_words_[0] & 0xFFFFFFFFu) / 8;
                if (length < kHeaderWords || model_words_.size() < length)
                    break;
                model_records_.emplace_back(model_words_.begin(), model_words_.begin() + long(length));
                model_words_.erase(model_words_.begin(), model_words_.begin() + long(length));
            }
            if (stream_.front().cluster.marker && stream_.front().cluster.source == kStop) {
                stop_watch_ = true;
                stop_owed_ = true;
                stop_released_ = false;
                stop_wait_ = 0;
            } else if (stream_.front().cluster.marker && stream_.front().cluster.source == kStart)
                stop_watch_ = false;
            last_taken_ = stream_.front().cluster;
            stream_.pop_front();
            ++taken;
            hidden_ = false;
            if (!stream_.empty() && stream_.front().after_take >= 0)
                stream_.front().due = cycle_ + uint64_t(stream_.front().after_take);
        } else if (due && stream_.front().blink) {
            if (hidden_)
                --stream_.front().blink;
            hidden_ = !hidden_;
        }
        if (out) {
            if (first != partial_.empty())
                fail("record_first on word " + std::to_string(partial_.size()));
            if (first && !partial_.empty())
                partial_.clear();
            partial_.push_back(word);
            if (last != (partial_.size() == kRecordWords))
                fail("record_last on word " + std::to_string(partial_.size() - 1));
            if (partial_.size() == kRecordWords || (last && partial_.size() != kRecordWords)) {
                if (trace)
                    std::printf("  cycle %llu: record pixel %llu merged %llu done\n", (unsigned long long)cycle_,
                                (unsigned long long)(partial_[1] >> 32), (unsigned long long)((partial_[1] >> 16) & 0xFFFF));
                records.push_back(partial_);
                partial_.clear();
            }
        }
    }

    // runs until the plan is used up and the unit is idle
    void run_out(uint64_t limit) {
        uint64_t idle = 0;
        uint64_t start = cycle_;
        while (idle < 2000) {
            step();
            bool pending = !stream_.empty() || !latches_.empty() || busy_;
            idle = pending ? 0 : idle + 1;
            if (cycle_ - start > limit) {
                fail("time-out with " + std::to_string(stream_.size()) + " items left, in_ready " +
                     std::to_string(dut_->in_ready));
                return;
            }
        }
    }

    void run(uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; ++i)
            step();
    }

    void reset(unsigned cycles) {
        rst_ = true;
        for (unsigned i = 0; i < cycles || (cycle_ % 2) != 0; ++i)
            step();
        rst_ = false;
        stream_.clear();
        hidden_ = false;
        stop_watch_ = false;
        stop_owed_ = false;
        latches_.clear();
        partial_.clear();
        restart_models();
    }

    void fail(const std::string& text) {
        if (errors.size() < 20)
            errors.push_back("cycle " + std::to_string(cycle_) + ": " + text);
        else if (errors.size() == 20)
            errors.push_back("further errors suppressed");
    }

    Vspectrum_banks* dut() { return dut_.get(); }
    const std::array<Region, kRegions>& regions(unsigned channel) const { return regions_[channel]; }
    const std::vector<Record>& model_records() const { return model_records_; }

    double ready_probability = 1.0;
    double gap_probability = 0;
    bool stale_bus = false;
    std::vector<Record> records;
    std::vector<Record> expected_records;
    std::vector<std::string> errors;
    uint64_t taken = 0;
    uint64_t held = 0;
    uint64_t model_overflows = 0;
    Expected& expected() { return expected_; }

private:
    dpp::Cluster garbage() {
        dpp::Cluster c;
        c.marker = rng_() & 1;
        c.source = uint8_t(rng_() & 15);
        c.mult = uint8_t(rng_() & 31);
        c.flags = uint8_t(rng_() & 15);
        c.energy = uint16_t(rng_());
        c.ts = rng_() & ((uint64_t(1) << 52) - 1);
        return c;
    }

    void pack(const dpp::Cluster& c) {
        // cluster_t: marker 81, source 80:77, mult 76:72, flags 71:68, energy 67:52, ts 51:0
        uint64_t ts = c.ts & ((uint64_t(1) << 52) - 1);
        uint64_t low = ts | (uint64_t(c.energy & 0xFFF) << 52);
        uint64_t high = (uint64_t(c.energy) >> 12) | (uint64_t(c.flags & 15) << 4) | (uint64_t(c.mult & 31) << 8) |
                        (uint64_t(c.source & 15) << 13) | (uint64_t(c.marker) << 17);
        dut_->in[0] = uint32_t(low);
        dut_->in[1] = uint32_t(low >> 32);
        dut_->in[2] = uint32_t(high);
    }

    std::mt19937_64 rng_;
    std::unique_ptr<Vspectrum_banks> dut_;
    uint64_t cycle_ = 0;
    uint64_t time_ = 5000;
    std::array<uint64_t, kChannels> live_{};
    std::array<uint64_t, kChannels> input_{};
    std::deque<uint64_t> latches_;
    std::deque<uint32_t> region_writes_;
    Regions regions_{};
    std::deque<Item> stream_;
    bool rst_ = true;
    unsigned reset_edges_ = 0;
    bool busy_ = false;
    bool stop_watch_ = false;
    bool stop_owed_ = false;
    bool stop_released_ = false;
    unsigned stop_wait_ = 0;
    bool hidden_ = false;
    dpp::Cluster last_taken_;
    Record partial_;
    Expected expected_;
    std::unique_ptr<dpp::PixelBuilder> model_;
    std::vector<uint64_t> model_words_;
    std::vector<Record> model_records_;
};

std::string describe_word(unsigned index) {
    if (index < kHeaderWords)
        return "header word " + std::to_string(index);
    unsigned channel = (index - kHeaderWords) / kChannelWords;
    unsigned offset = (index - kHeaderWords) % kChannelWords;
    static const char* names[4] = {"real", "live", "input", "output"};
    if (offset < 4)
        return "channel " + std::to_string(channel) + " " + names[offset];
    if (offset < kCounterWords)
        return "channel " + std::to_string(channel) + " regions " + std::to_string(2 * (offset - 4)) + " and " +
               std::to_string(2 * (offset - 4) + 1);
    return "channel " + std::to_string(channel) + " bins " + std::to_string(4 * (offset - kCounterWords));
}

void compare(Bench& bench, const Record& got, const Record& want, const std::string& what) {
    if (got.size() != want.size()) {
        bench.fail(what + ": " + std::to_string(got.size()) + " words, expected " + std::to_string(want.size()));
        return;
    }
    unsigned shown = 0;
    for (unsigned i = 0; i < got.size(); ++i) {
        uint64_t expected = want[i];
        if (expect_wrong && i == 1)
            expected ^= uint64_t(1) << 32;
        if (got[i] != expected && shown++ < 4) {
            char text[160];
            std::snprintf(text, sizeof text, ": %s is %016llx, expected %016llx", describe_word(i).c_str(),
                          (unsigned long long)got[i], (unsigned long long)expected);
            bench.fail(what + text);
        }
    }
}

// a record of the model against the 2.0 record, field by field. a model record of version 1 has no
// region counts, so those words are compared only when the model gives them and knows the regions.
void compare_model(Bench& bench, const Record& got, const Record& model, const std::string& what) {
    if (model.size() < kHeaderWords || got.size() != kRecordWords) {
        bench.fail(what + ": model record of " + std::to_string(model.size()) + " words");
        return;
    }
    unsigned counters = unsigned(model[1] & 0xFFFF);
    bool regions = counters >= kCounterWords && model_has_regions;
    if (model.size() != kHeaderWords + kChannels * (counters + kBins / 4)) {
        bench.fail(what + ": model record length does not match its counter words");
        return;
    }
    std::vector<std::pair<unsigned, unsigned>> pairs;
    uint64_t header_mask = counters >= kCounterWords ? ~uint64_t(0) : 0xF00000FF00000000ull;
    if ((got[0] & header_mask) != (model[0] & header_mask))
        pairs.push_back({0, 0});
    uint64_t pixel_mask = counters >= kCounterWords ? ~uint64_t(0) : ~uint64_t(0xFFFF);
    if ((got[1] & pixel_mask) != (model[1] & pixel_mask))
        pairs.push_back({1, 1});
    for (unsigned i = 2; i < kHeaderWords; ++i)
        if (got[i] != model[i])
            pairs.push_back({i, i});
    for (unsigned c = 0; c < kChannels; ++c) {
        unsigned g = kHeaderWords + c * kChannelWords;
        unsigned m = kHeaderWords + c * (counters + kBins / 4);
        for (unsigned k = 0; k < (regions ? kCounterWords : 4); ++k)
            if (got[g + k] != model[m + k])
                pairs.push_back({g + k, m + k});
        for (unsigned b = 0; b < kBins / 4; ++b)
            if (got[g + kCounterWords + b] != model[m + counters + b])
                pairs.push_back({g + kCounterWords + b, m + counters + b});
    }
    for (size_t i = 0; i < pairs.size() && i < 4; ++i) {
        char text[160];
        std::snprintf(text, sizeof text, ": %s is %016llx, the model gives %016llx",
                      describe_word(pairs[i].first).c_str(), (unsigned long long)got[pairs[i].first],
                      (unsigned long long)model[pairs[i].second]);
        bench.fail(what + text);
    }
}

// rtl against the record rules and against the model
void check_records(Bench& bench) {
    const auto& got = bench.records;
    const auto& want = bench.expected_records;
    if (got.size() != want.size())
        bench.fail(std::to_string(got.size()) + " records, expected " + std::to_string(want.size()));
    for (size_t i = 0; i < got.size() && i < want.size(); ++i)
        compare(bench, got[i], want[i], "record " + std::to_string(i));

    const auto& model = bench.model_records();
    if (model.size() != want.size())
        bench.fail("model gave " + std::to_string(model.size()) + " records, the rules " + std::to_string(want.size()));
    for (size_t i = 0; i < got.size() && i < model.size(); ++i)
        compare_model(bench, got[i], model[i], "record " + std::to_string(i) + " against the model");
    if (bench.dut()->merged_advances != bench.expected().merged_total)
        bench.fail("merged_advances " + std::to_string(bench.dut()->merged_advances) + ", expected " +
                   std::to_string(bench.expected().merged_total));
    if (bench.dut()->lost_latches != bench.expected().lost)
        bench.fail("lost_latches " + std::to_string(bench.dut()->lost_latches) + ", expected " +
                   std::to_string(bench.expected().lost));
    if (bench.model_overflows)
        bench.fail("model counter queue overflowed");
}

uint64_t header_pixel(const Record& r) { return r.size() > 1 ? r[1] >> 32 : ~0ull; }

// 1 ms dwell, one advance 100 us early, a double strobe 2 us apart
void test_dwell(Bench& bench) {
    std::mt19937_64 rng(11);
    bench.ready_probability = 0.7;
    uint64_t s0 = bench.time() + 100;
    Plan plan(bench.time() + 1);
    uint64_t b1 = s0 + 40000, b2 = b1 + 36000, b3 = b2 + 80, b4 = b2 + 40000, stop = b4 + 40000;
    plan.marker(kStart, s0, 7, 900);
    plan.random_events(rng, s0, b1, 6000);
    plan.marker(kDead, b1 - 500, 0x00F0, 1000);
    plan.marker(kAlive, b1 - 200, 0x00F0, 1000);
    plan.marker(kBoundary, b1, 1, 1500);
    plan.random_events(rng, b1, b2, 6000);
    plan.marker(kBoundary, b2, 2, 300);
    plan.random_events(rng, b2, b3, 30);
    plan.marker(kBoundary, b3, 3, 2000);
    plan.random_events(rng, b3, b4, 6000);
    plan.marker(kBoundary, b4, 4, 1200);
    plan.random_events(rng, b4, stop, 6000);
    plan.marker(kStop, stop, 0, 700);
    bench.load(plan);
    bench.run_out(3000000);
    check_records(bench);

    const uint64_t pixels[] = {0, 1, 2, 4};
    if (bench.records.size() == 4)
        for (unsigned i = 0; i < 4; ++i)
            if (header_pixel(bench.records[i]) != pixels[i])
                bench.fail("record " + std::to_string(i) + " has pixel " + std::to_string(header_pixel(bench.records[i])));
}

// hits on one bin in consecutive cycles
void test_back_to_back(Bench& bench) {
    bench.ready_probability = 1.0;
    uint64_t s0 = bench.time() + 50;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 1, 100);
    uint64_t due = plan.cycle_of(s0) + 2000;
    uint64_t ts = (s0 + 10) << 4;
    auto hit = [&](unsigned channel, uint16_t energy, uint8_t flags = 0) { plan.event(ts++, channel, energy, flags, due); };
    for (int i = 0; i < 12; ++i)
        hit(0, uint16_t(160 + i));
    for (int i = 0; i < 20; ++i)
        hit(0, (i & 1) ? 192 : 160);
    for (int i = 0; i < 20; ++i)
        hit(i & 1, 170);
    for (int i = 0; i < 30; ++i)
        hit(2, (i % 3 == 2) ? 4000 : 300);
    for (int i = 0; i < 16; ++i)
        hit(3, 500, (i % 2) ? kNoEnergy : 0);
    for (int i = 0; i < 16; ++i)
        hit(unsigned(i), 65535);
    for (int i = 0; i < 8; ++i)
        hit(4, 31);
    for (int i = 0; i < 8; ++i)
        hit(15, uint16_t(32 * 1000 + i));
    for (int i = 0; i < 10; ++i) {
        hit(5, 800);
        hit(5, 800);
        hit(6, 800);
    }
    plan.marker(kBoundary, s0 + 40000, 1, 300);
    plan.event((s0 + 40001) << 4, 0, 160, 0, plan.cycle_of(s0 + 40001) + 400);
    plan.event((s0 + 40001) << 4, 0, 160, 0, plan.cycle_of(s0 + 40001) + 400);
    plan.marker(kStop, s0 + 80000, 0, 300);
    bench.load(plan);
    bench.run_out(1000000);
    check_records(bench);
}

// bins stop at 65,535, the lost hit sets the overflow bit
void test_saturation(Bench& bench) {
    bench.ready_probability = 0.9;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 250000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 2, 100);
    uint64_t due = plan.cycle_of(s0) + 300;
    uint64_t ts = (s0 + 5) << 4;
    for (unsigned i = 0; i < 65535; ++i)
        plan.event(ts++, 3, 3200, 0, due);
    for (unsigned i = 0; i < 65535; ++i) {
        plan.event(ts++, 7, uint16_t(65504 + (i % 32)), 0, due);
        if (i == 30000) {
            plan.event(ts++, 3, 3205, 2, due);
            plan.event(ts++, 3, 3210, 4, due);
            plan.event(ts++, 3, 3231, 0, due);
        }
        if (i % 1000 == 0)
            plan.event(ts++, 12, uint16_t(i % 32), 0, due);
    }
    plan.marker(kBoundary, b1, 1, 300);
    plan.event((b1 + 3) << 4, 3, 3200, 0, plan.cycle_of(b1 + 3) + 300);
    plan.marker(kStop, b1 + 40000, 0, 300);
    bench.load(plan);
    bench.run_out(3000000);
    check_records(bench);
}

// an advance less than 20,480 samples after the marker that started the last readout is merged
void test_merge_rule(Bench& bench) {
    std::mt19937_64 rng(12);
    bench.ready_probability = 0.8;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 40000, b2 = b1 + 20479, b3 = b1 + 60000, b4 = b3 + 20480, b5 = b4 + 18000;
    uint64_t b6 = b4 + 40000, stop = b6 + 30000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 3, 100);
    plan.random_events(rng, s0, b1, 2000);
    plan.marker(kBoundary, b1, 1, 400);
    plan.random_events(rng, b1, b2, 2000);
    plan.marker(kBoundary, b2, 2, 400);
    plan.random_events(rng, b2, b3, 2000);
    plan.marker(kBoundary, b3, 3, 400);
    plan.random_events(rng, b3, b4, 2000);
    plan.marker(kBoundary, b4, 4, 400);
    plan.random_events(rng, b4, b5, 2000);
    plan.marker(kBoundary, b5, 5, 400);
    plan.random_events(rng, b5, b6, 2000);
    plan.marker(kBoundary, b6, 6, 400);
    plan.random_events(rng, b6, stop, 2000);
    plan.marker(kStop, stop, 0, 400);
    bench.load(plan);
    bench.run_out(3000000);
    check_records(bench);
    const uint64_t pixels[] = {0, 1, 3, 4, 6};
    if (bench.records.size() == 5)
        for (unsigned i = 0; i < 5; ++i)
            if (header_pixel(bench.records[i]) != pixels[i])
                bench.fail("record " + std::to_string(i) + " has pixel " + std::to_string(header_pixel(bench.records[i])));
}

// boundaries one sample apart are two boundaries, and the second is merged
void test_adjacent_latches(Bench& bench) {
    std::mt19937_64 rng(15);
    bench.ready_probability = 1.0;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 40000, b2 = b1 + 40000, b3 = b2 + 1, stop = b2 + 40000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 3, 100);
    plan.random_events(rng, s0, b1, 1000);
    plan.marker(kBoundary, b1, 1, 400);
    plan.random_events(rng, b1, b2, 1000);
    plan.marker(kBoundary, b2, 2, 400);
    plan.marker(kBoundary, b3, 3, 400);
    plan.random_events(rng, b3, stop, 1000);
    plan.marker(kStop, stop, 0, 400);
    bench.load(plan);
    bench.run_out(3000000);
    check_records(bench);
}

// STOP during a readout still closes the last pixel; a second run starts again from pixel 0
void test_stop_and_restart(Bench& bench) {
    std::mt19937_64 rng(13);
    bench.ready_probability = 0.5;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 40000, stop = b1 + 1000, s1 = stop + 50000, b2 = s1 + 40000, stop2 = b2 + 40000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 4, 100);
    plan.random_events(rng, s0, b1, 3000);
    plan.marker(kBoundary, b1, 1, 400);
    plan.random_events(rng, b1, stop, 300);
    plan.marker(kStop, stop, 0, 400);
    plan.random_events(rng, stop, s1, 3000);
    plan.marker(kStart, s1, 5, 100);
    plan.random_events(rng, s1, b2, 3000);
    plan.marker(kBoundary, b2, 1, 400);
    plan.random_events(rng, b2, stop2, 3000);
    plan.marker(kStop, stop2, 0, 400);
    bench.load(plan);
    bench.run_out(3000000);
    check_records(bench);
    const uint64_t pixels[] = {0, 1, 0, 1};
    if (bench.records.size() == 4)
        for (unsigned i = 0; i < 4; ++i)
            if (header_pixel(bench.records[i]) != pixels[i])
                bench.fail("record " + std::to_string(i) + " has pixel " + std::to_string(header_pixel(bench.records[i])));
}

// reset in mid-readout, then a run whose first access is in the first cycle after the reset
void test_reset_in_readout(Bench& bench) {
    std::mt19937_64 rng(14);
    bench.ready_probability = 0.6;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 40000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 6, 100);
    plan.random_events(rng, s0, b1, 4000);
    plan.marker(kBoundary, b1, 1, 400);
    plan.random_events(rng, b1, b1 + 5000, 500);
    bench.load(plan);
    while (bench.cycle() < 2 * 40100 + 20000)
        bench.step();
    if (!bench.dut()->readout_busy || !bench.records.empty())
        bench.fail("reset not in the middle of a readout");
    bench.reset(12);
    bench.records.clear();
    bench.expected_records.clear();

    // first cycle after the reset: counter_latch and an event before START
    uint64_t t0 = bench.time() + 1;
    Plan after(t0);
    after.latches.push_back(t0);
    after.event(t0 << 4, 9, 1000, 0, 0);
    dpp::Cluster start;
    start.marker = true;
    start.source = kStart;
    start.ts = t0 << 4;
    after.items.push_back({start, 1});
    after.random_events(rng, t0, t0 + 40000, 3000);
    after.marker(kBoundary, t0 + 40000, 1, 500);
    after.random_events(rng, t0 + 40000, t0 + 80000, 3000);
    after.marker(kStop, t0 + 80000, 0, 500);
    bench.load(after);
    bench.run_out(3000000);
    check_records(bench);
    if (bench.dut()->merged_advances != 0)
        bench.fail("merged_advances not cleared by the reset");
}

// a fifth set waiting is lost and counted
void test_lost_latch(Bench& bench) {
    uint64_t s0 = bench.time() + 50;
    Plan plan(bench.time() + 1);
    for (unsigned i = 0; i < 5; ++i)
        plan.latches.push_back(s0 + 80 * i);
    bench.load(plan);
    bench.run(2 * (s0 + 400 - bench.time()) + 200);
    if (bench.dut()->lost_latches != 1)
        bench.fail("lost_latches " + std::to_string(bench.dut()->lost_latches) + " after five sets, expected 1");
    if (bench.expected().lost != 1)
        bench.fail("reference lost count");
}

// four boundaries in consecutive samples fill the counter queue without losing a set
void test_consecutive_latches(Bench& bench) {
    std::mt19937_64 rng(16);
    bench.ready_probability = 0.9;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 40000, stop = b1 + 40000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 8, 100);
    plan.random_events(rng, s0, b1, 1000);
    for (unsigned i = 0; i < 4; ++i)
        plan.marker(kBoundary, b1 + i, 1 + i, 600);
    plan.random_events(rng, b1 + 4, stop, 1000);
    plan.marker(kStop, stop, 0, 400);
    bench.load(plan);
    bench.run_out(3000000);
    check_records(bench);
    if (bench.expected().merged_total != 3)
        bench.fail("reference merged " + std::to_string(bench.expected().merged_total) + " advances, expected 3");
}

// six advances 100 ns apart whose markers trail by 1.69 us, so the last two latches are lost
void test_lost_boundary_sets(Bench& bench) {
    std::mt19937_64 rng(17);
    bench.ready_probability = 0.9;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 5000, stop = b1 + 24000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 9, 135);
    plan.random_events(rng, s0, b1, 1000);
    for (unsigned i = 0; i < 6; ++i)
        plan.marker(kBoundary, b1 + 4 * i, 1 + i, 135);
    plan.random_events(rng, b1 + 20, stop, 1000);
    plan.marker(kStop, stop, 0, 135);
    bench.load(plan);
    bench.run_out(3000000);
    check_records(bench);
    if (bench.expected().lost != 2 || bench.expected().merged_total != 5)
        bench.fail("reference lost " + std::to_string(bench.expected().lost) + " and merged " +
                   std::to_string(bench.expected().merged_total) + ", expected 2 and 5");
    if (bench.records.size() == 2 && ((bench.records[1][1] >> 16) & 0xFFFF) != 5)
        bench.fail("second record counts " + std::to_string((bench.records[1][1] >> 16) & 0xFFFF) + " merged advances");
}

// a STOP and the next START without sets, then a full run on the sets that are left
void test_lost_stop_and_start(Bench& bench) {
    std::mt19937_64 rng(18);
    bench.ready_probability = 0.8;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 40000, stop = b1 + 4, s1 = stop + 1, b2 = s1 + 40000, stop1 = b2 + 40000;
    uint64_t s2 = stop1 + 30000, b3 = s2 + 40000, stop2 = b3 + 40000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 10, 100);
    plan.random_events(rng, s0, b1, 1000);
    for (unsigned i = 0; i < 4; ++i)
        plan.marker(kBoundary, b1 + i, 1 + i, 600);
    plan.marker(kStop, stop, 0, 600);
    plan.marker(kStart, s1, 11, 600);
    plan.random_events(rng, s1, b2, 1000);
    plan.marker(kBoundary, b2, 1, 400);
    plan.random_events(rng, b2, stop1, 1000);
    plan.marker(kStop, stop1, 0, 400);
    plan.marker(kStart, s2, 12, 400);
    plan.random_events(rng, s2, b3, 1000);
    plan.marker(kBoundary, b3, 1, 400);
    plan.random_events(rng, b3, stop2, 1000);
    plan.marker(kStop, stop2, 0, 400);
    bench.load(plan);
    bench.run_out(4000000);
    check_records(bench);
    if (bench.expected().lost != 2)
        bench.fail("reference lost " + std::to_string(bench.expected().lost) + " latches, expected 2");

    // records 1 and 2 miss their closing and opening sets
    const bool blank[] = {false, true, true, false, false, false};
    if (bench.records.size() == 6)
        for (unsigned i = 0; i < 6; ++i) {
            const Record& r = bench.records[i];
            bool zero = r[kHeaderWords] == 0 && r[kHeaderWords + 1] == 0 && r[kHeaderWords + 2] == 0;
            if (zero != blank[i])
                bench.fail("record " + std::to_string(i) + (blank[i] ? " has counters" : " has no counters"));
        }
}


// every planned item is taken, and every recorded event is counted once in the bins and output counts
void check_counts(Bench& bench, const Plan& plan) {
    if (bench.taken != plan.items.size())
        bench.fail(std::to_string(bench.taken) + " items taken of " + std::to_string(plan.items.size()));
    uint64_t outputs = 0, hits = 0, whole = 0;
    for (const Record& r : bench.records) {
        if (r.size() != kRecordWords)
            continue;
        for (unsigned c = 0; c < kChannels; ++c) {
            const uint64_t* w = &r[kHeaderWords + c * kChannelWords];
            outputs += w[3];
            for (unsigned b = 0; b < kBins / 4; ++b)
                for (unsigned k = 0; k < 4; ++k)
                    hits += (w[kCounterWords + b] >> (16 * k)) & 0xFFFF;
            for (unsigned k = 0; k < kRegions / 2; ++k)
                for (unsigned half = 0; half < 2; ++half)
                    if (bench.regions(c)[2 * k + half].lo == 0 && bench.regions(c)[2 * k + half].hi == 2047)
                        whole += (w[4 + k] >> (32 * half)) & 0xFFFFFFFFu;
        }
    }
    if (outputs != bench.expected().histogrammed || hits != bench.expected().histogrammed ||
        (ROI_COUNT_BITS == 32 && whole != bench.expected().histogrammed))
        bench.fail("records count " + std::to_string(outputs) + " outputs, " + std::to_string(hits) + " hits and " +
                   std::to_string(whole) + " in whole-range regions, expected " +
                   std::to_string(bench.expected().histogrammed));
}

void check_pixels(Bench& bench, const std::vector<uint64_t>& pixels) {
    if (bench.records.size() != pixels.size())
        return;
    for (size_t i = 0; i < pixels.size(); ++i)
        if (header_pixel(bench.records[i]) != pixels[i])
            bench.fail("record " + std::to_string(i) + " has pixel " + std::to_string(header_pixel(bench.records[i])) +
                       ", expected " + std::to_string(pixels[i]));
}

// events in the sample before a marker, in its own sample and in the next, all due with it
void marker_with_neighbors(Plan& plan, uint8_t kind, uint64_t sample, uint32_t payload, uint64_t latency,
                           unsigned channel) {
    uint64_t due = plan.cycle_of(sample) + latency;
    plan.event(((sample - 1) << 4) | 15, channel, uint16_t(1000 + 64 * channel), 0, due);
    plan.marker(kind, sample, payload, latency);
    plan.event(sample << 4, channel, uint16_t(1032 + 64 * channel), 0, due);
    plan.event((sample + 1) << 4, (channel + 1) % kChannels, 2000, 0, due);
}

// boundaries one sample inside, at and one past the end of the 20,480 samples of the open pixel,
// each with events directly before and after it, or a DEAD or ALIVE marker directly before
void window_end_plan(Plan& plan, std::mt19937_64& rng, uint64_t s0) {
    uint64_t b1 = s0 + 40000, b2 = b1 + 20479, b3 = b1 + 20480, b4 = b3 + 20481, b5 = b4 + 20479;
    uint64_t b6 = b4 + 20480, b7 = b6 + 20480, stop = b7 + 30000;
    plan.marker(kStart, s0, 20, 100);
    plan.random_events(rng, s0, b1 - 1, 800);
    marker_with_neighbors(plan, kBoundary, b1, 1, 400, 1);
    plan.random_events(rng, b1 + 2, b2 - 1, 800);
    plan.event(((b2 - 1) << 4) | 15, 2, 1100, 0, plan.cycle_of(b2) + 400);
    plan.marker(kBoundary, b2, 2, 400);
    plan.marker(kDead, b3 - 1, 0x0101, 400);
    plan.marker(kBoundary, b3, 3, 400);
    plan.event(b3 << 4, 3, 3000, 0, plan.cycle_of(b3) + 400);
    plan.random_events(rng, b3 + 1, b4 - 1, 800);
    marker_with_neighbors(plan, kBoundary, b4, 4, 400, 4);
    plan.random_events(rng, b4 + 2, b5 - 1, 800);
    plan.marker(kAlive, b5 - 1, 0x0101, 400);
    plan.event(((b5 - 1) << 4) | 15, 5, 1500, 0, plan.cycle_of(b5) + 400);
    plan.marker(kBoundary, b5, 5, 400);
    marker_with_neighbors(plan, kBoundary, b6, 6, 400, 6);
    plan.random_events(rng, b6 + 2, b7 - 1, 800);
    plan.marker(kAlive, b7 - 1, 0x0002, 400);
    plan.marker(kBoundary, b7, 7, 400);
    plan.random_events(rng, b7, stop, 800);
    plan.marker(kStop, stop, 0, 400);
}

void test_window_end(Bench& bench, double ready) {
    std::mt19937_64 rng(21);
    bench.ready_probability = ready;
    Plan plan(bench.time() + 1);
    window_end_plan(plan, rng, bench.time() + 50);
    bench.load(plan);
    bench.run_out(4000000);
    check_records(bench);
    check_counts(bench, plan);
    check_pixels(bench, {0, 1, 3, 4, 6, 7});
    if (bench.expected().merged_total != 2)
        bench.fail("reference merged " + std::to_string(bench.expected().merged_total) + " advances, expected 2");
}

// the same markers shown and withdrawn while they wait, with random gaps in in_valid and the last
// item taken left on the bus while it is low
void test_window_end_gaps(Bench& bench) {
    std::mt19937_64 rng(22);
    bench.ready_probability = 0.8;
    bench.gap_probability = 0.3;
    bench.stale_bus = true;
    Plan plan(bench.time() + 1);
    window_end_plan(plan, rng, bench.time() + 50);
    for (Item& item : plan.items)
        if (item.cluster.marker)
            item.blink = 1 + unsigned(rng() % 3);
    bench.load(plan);
    bench.run_out(4000000);
    check_records(bench);
    check_counts(bench, plan);
    check_pixels(bench, {0, 1, 3, 4, 6, 7});
}

// a boundary offered 0 to 6 cycles after the START or BOUNDARY ahead of it is taken, with no event
// or one event between, merged (3 samples later) or not (20,480 samples later)
void test_marker_after_marker(Bench& bench) {
    std::mt19937_64 rng(23);
    bench.ready_probability = 1.0;
    uint64_t t = bench.time() + 50;
    Plan plan(bench.time() + 1);
    std::vector<uint64_t> pixels;
    uint64_t expected_merges = 0;
    for (unsigned gap = 0; gap <= 6; ++gap)
        for (unsigned between = 0; between <= 1; ++between)
            for (uint64_t distance : {uint64_t(3), uint64_t(20480)}) {
                // a run whose first boundary follows its START
                uint64_t s = t, b1 = s + distance, b2 = b1 + 40000, b3 = b2 + distance, stop = b3 + 30000;
                plan.marker(kStart, s, 30 + gap, plan.cycle_of(b1) + 20 - plan.cycle_of(s));
                if (between) {
                    plan.event((s << 4) | 7, gap % kChannels, 1200, 0, 0);
                    plan.follow(gap);
                }
                plan.marker(kBoundary, b1, 1, 0);
                plan.follow(between ? 0 : gap);
                plan.random_events(rng, b1 + 1, b2 - 1, 100);
                plan.marker(kBoundary, b2, 2, plan.cycle_of(b3) + 20 - plan.cycle_of(b2));
                if (between) {
                    plan.event((b2 << 4) | 9, (gap + 3) % kChannels, 1300, 0, 0);
                    plan.follow(gap);
                }
                plan.marker(kBoundary, b3, 3, 0);
                plan.follow(between ? 0 : gap);
                plan.random_events(rng, b3 + 1, stop - 1, 100);
                plan.marker(kStop, stop, 0, 400);
                pixels.insert(pixels.end(), {0, 1, 2});
                if (distance == 3)
                    ++expected_merges;
                else
                    pixels.push_back(3);
                t = stop + 30000;
            }
    bench.load(plan);
    bench.run_out(40000000);
    check_records(bench);
    check_counts(bench, plan);
    check_pixels(bench, pixels);
    if (bench.expected().merged_total != expected_merges)
        bench.fail("reference merged " + std::to_string(bench.expected().merged_total) + " advances, expected " +
                   std::to_string(expected_merges));
}

// a run started within 20,480 samples of the last one's STOP, whose first boundary follows at once
void test_start_after_stop(Bench& bench) {
    std::mt19937_64 rng(24);
    bench.ready_probability = 1.0;
    uint64_t s0 = bench.time() + 50;
    uint64_t stop = s0 + 40000, s1 = stop + 100, b1 = s1 + 5, stop1 = b1 + 30000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 40, 100);
    plan.random_events(rng, s0, stop, 500);
    plan.marker(kStop, stop, 0, 400);
    plan.marker(kStart, s1, 41, plan.cycle_of(b1) + 20 - plan.cycle_of(s1));
    plan.marker(kBoundary, b1, 1, 0);
    plan.follow(0);
    plan.random_events(rng, b1 + 1, stop1, 500);
    plan.marker(kStop, stop1, 0, 400);
    bench.load(plan);
    bench.run_out(4000000);
    check_records(bench);
    check_counts(bench, plan);
    check_pixels(bench, {0, 0, 1});
}

// the latch queue fills while the markers trail by 41,000 samples: the fifth latch, at the end of the
// merge window of the pixel opened by the third boundary, is lost, and its boundary merges
void test_lost_set_at_window_end(Bench& bench) {
    std::mt19937_64 rng(25);
    bench.ready_probability = 0.9;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 40000, b2 = b1 + 20479, b3 = b1 + 20480, b4 = b3 + 1, b5 = b3 + 20480;
    uint64_t b6 = b5 + 200, stop = b6 + 30000;
    Plan plan(bench.time() + 1);
    uint64_t late = plan.cycle_of(b5) + 100;
    plan.marker(kStart, s0, 50, 100);
    plan.random_events(rng, s0, b1 - 1, 500);
    marker_with_neighbors(plan, kBoundary, b1, 1, late - plan.cycle_of(b1), 1);
    plan.random_events(rng, b1 + 2, b2 - 1, 500);
    marker_with_neighbors(plan, kBoundary, b2, 2, 0, 2);
    plan.marker(kBoundary, b3, 3, 0);
    marker_with_neighbors(plan, kBoundary, b4, 4, 0, 4);
    plan.random_events(rng, b4 + 2, b5 - 1, 500);
    marker_with_neighbors(plan, kBoundary, b5, 5, 0, 5);
    plan.random_events(rng, b5 + 2, b6 - 1, 100);
    marker_with_neighbors(plan, kBoundary, b6, 6, 400, 6);
    plan.random_events(rng, b6 + 2, stop, 500);
    plan.marker(kStop, stop, 0, 400);
    bench.load(plan);
    bench.run_out(4000000);
    check_records(bench);
    check_counts(bench, plan);
    check_pixels(bench, {0, 1, 3, 6});
    if (bench.expected().lost != 1 || bench.expected().merged_total != 3)
        bench.fail("reference lost " + std::to_string(bench.expected().lost) + " and merged " +
                   std::to_string(bench.expected().merged_total) + ", expected 1 and 3");
}

// back-to-back clusters of one channel in one region, due at once on both sides of a swap, so the
// region counts hold the stream back and the last hits of the old pixel are still counted while the
// first of the new one arrive
void test_region_burst_through_swap(Bench& bench) {
    Regions regions = bench.random_regions();
    regions[3][0] = {100, 100};
    regions[3][5] = {90, 110};
    regions[3][6] = {101, 2047};
    regions[4][7] = {100, 100};
    bench.set_regions(regions);
    bench.ready_probability = 1.0;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 30000, stop = b1 + 30000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 60, 100);
    uint64_t due = plan.cycle_of(b1) + 200;
    for (unsigned i = 0; i < 600; ++i)
        plan.event((b1 - 600 + i) << 4, 3, 3200, 0, due);
    plan.marker(kBoundary, b1, 1, 0);
    plan.follow(0);
    for (unsigned i = 0; i < 600; ++i) {
        plan.event((b1 + 1 + i) << 4, 3, uint16_t(3200 + (i % 3) * 16), 0, 0);
        plan.follow(0);
    }
    plan.marker(kStop, stop, 0, 400);
    bench.load(plan);
    bench.run_out(2000000);
    check_records(bench);
    check_counts(bench, plan);
    if (bench.records.size() == 2) {
        uint64_t first = bench.records[0][kHeaderWords + 3 * kChannelWords + 4] & 0xFFFFFFFFu;
        uint64_t second = bench.records[1][kHeaderWords + 3 * kChannelWords + 4] & 0xFFFFFFFFu;
        if (first != std::min<uint64_t>(600, kRegionLimit) || second != std::min<uint64_t>(400, kRegionLimit))
            bench.fail("single-bin region of channel 3 counts " + std::to_string(first) + " and " +
                       std::to_string(second));
    }
    // one event every four cycles, so a burst of 1,200 is held back about 3,600 cycles
    if (bench.held < 3 * 1200 - 100)
        bench.fail("the burst was held back only " + std::to_string(bench.held) + " cycles");
}

// region counters stop at their limit, which a build with narrowed counters reaches
void test_region_saturation(Bench& bench) {
    Regions regions = bench.random_regions();
    regions[2][3] = {150, 150};
    regions[2][4] = {140, 160};
    regions[9][0] = {0, 2047};
    bench.set_regions(regions);
    bench.ready_probability = 0.8;
    uint64_t s0 = bench.time() + 50;
    uint64_t b1 = s0 + 30000, stop = b1 + 30000;
    Plan plan(bench.time() + 1);
    plan.marker(kStart, s0, 61, 100);
    uint64_t ts = (s0 + 10) << 4;
    for (unsigned i = 0; i < 100; ++i) {
        plan.event(ts++, 2, 4800, 0, plan.cycle_of(s0) + 300);
        plan.event(ts++, 9, uint16_t(i * 600), 0, plan.cycle_of(s0) + 300);
    }
    plan.marker(kBoundary, b1, 1, 300);
    ts = (b1 + 10) << 4;
    for (unsigned i = 0; i < 20; ++i)
        plan.event(ts++, 2, 4800, 0, plan.cycle_of(b1) + 600);
    plan.marker(kStop, stop, 0, 300);
    bench.load(plan);
    bench.run_out(2000000);
    check_records(bench);
    check_counts(bench, plan);
    if (bench.records.size() == 2) {
        const uint64_t* w = &bench.records[0][kHeaderWords + 2 * kChannelWords];
        uint64_t single = w[4 + 1] >> 32, wide = w[4 + 2] & 0xFFFFFFFFu;
        const uint64_t* n = &bench.records[1][kHeaderWords + 2 * kChannelWords];
        uint64_t later = n[4 + 1] >> 32;
        if (single != std::min<uint64_t>(100, kRegionLimit) || wide != single ||
            later != std::min<uint64_t>(20, kRegionLimit))
            bench.fail("regions of channel 2 count " + std::to_string(single) + ", " + std::to_string(wide) +
                       " and " + std::to_string(later) + " in the next pixel");
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string only;
    for (int i = 1; i < argc; ++i)
        if (std::strcmp(argv[i], "--expect-wrong") == 0)
            expect_wrong = true;
        else if (std::strcmp(argv[i], "--trace") == 0)
            trace = true;
        else if (argv[i][0] != '+')
            only = argv[i];

    struct Test {
        const char* name;
        std::function<void(Bench&)> body;
    };
    const Test tests[] = {
        {"dwell_early_and_double_strobe", test_dwell},
        {"back_to_back_same_bin", test_back_to_back},
        {"saturation_and_overflow", test_saturation},
        {"merged_advance_window", test_merge_rule},
        {"latches_one_sample_apart", test_adjacent_latches},
        {"stop_in_readout_and_restart", test_stop_and_restart},
        {"reset_in_readout", test_reset_in_readout},
        {"lost_latch", test_lost_latch},
        {"latches_in_consecutive_samples", test_consecutive_latches},
        {"lost_boundary_sets", test_lost_boundary_sets},
        {"lost_stop_and_start", test_lost_stop_and_start},
        {"boundaries_at_window_end", [](Bench& b) { test_window_end(b, 1.0); }},
        {"boundaries_at_window_end_stretched", [](Bench& b) { test_window_end(b, 0.6); }},
        {"boundaries_at_window_end_valid_gaps", test_window_end_gaps},
        {"boundary_right_after_marker", test_marker_after_marker},
        {"start_within_window_of_stop", test_start_after_stop},
        {"lost_set_at_window_end", test_lost_set_at_window_end},
        {"region_burst_through_swap", test_region_burst_through_swap},
        {"region_saturation", test_region_saturation},
    };

    unsigned passed = 0, failed = 0;
    uint64_t seed = 1;
    for (const Test& test : tests) {
        if (!only.empty() && only != test.name) {
            ++seed;
            continue;
        }
        Bench bench(seed++);
        try {
            test.body(bench);
        } catch (const std::exception& e) {
            bench.fail(std::string("exception: ") + e.what());
        }
        if (bench.errors.empty()) {
            ++passed;
            std::printf("PASS %s (%llu items, %zu records)\n", test.name, (unsigned long long)bench.taken,
                        bench.records.size());
        } else {
            ++failed;
            std::printf("FAIL %s\n", test.name);
            for (const std::string& e : bench.errors)
                std::printf("  %s\n", e.c_str());
        }
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
