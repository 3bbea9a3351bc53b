#pragma once

#include <algorithm>
#include <cstdint>
#include <deque>
#include <vector>

// clustering rules written out plainly, as the scoreboard of the testbench
namespace coinc_ref {

constexpr uint8_t kPass = 0;
constexpr uint8_t kSum = 1;
constexpr uint8_t kReject = 2;

struct Item {
    bool marker = false;
    uint8_t source = 0;
    uint64_t ts = 0;
    uint16_t energy = 0;
    uint8_t flags = 0;
};

struct Cluster {
    bool marker = false;
    uint8_t source = 0;
    uint8_t mult = 0;
    uint8_t flags = 0;
    uint16_t energy = 0;
    uint64_t ts = 0;
};

inline bool operator==(const Cluster& a, const Cluster& b) {
    return a.marker == b.marker && a.source == b.source && a.mult == b.mult && a.flags == b.flags &&
           a.energy == b.energy && a.ts == b.ts;
}

struct Cell {
    bool enable = false;
    uint8_t row = 0;
    uint8_t col = 0;
};

class Reference {
public:
    Reference(uint8_t mode, unsigned window, const std::vector<Cell>& cells, unsigned slots = 32,
              bool diagonal = false)
        : mode_(mode), window_(window), slots_(slots) {
        for (unsigned c = 0; c < 16; ++c) {
            neighbors_[c] = 0;
            for (unsigned n = 0; n < 16; ++n) {
                if (c == n || !cells[c].enable || !cells[n].enable) continue;
                int dr = int(cells[c].row) - int(cells[n].row);
                int dc = int(cells[c].col) - int(cells[n].col);
                bool orthogonal = (dr == 0 && (dc == 1 || dc == -1)) || (dc == 0 && (dr == 1 || dr == -1));
                bool near = dr >= -1 && dr <= 1 && dc >= -1 && dc <= 1;
                if (diagonal ? near : orthogonal)
                    neighbors_[c] |= uint16_t(1u << n);
            }
        }
    }

    void item(const Item& item) {
        if (mode_ == kPass) {
            close_until(item.ts);
            Cluster out;
            out.marker = item.marker;
            out.source = item.source;
            out.mult = item.marker ? 0 : 1;
            out.flags = item.flags;
            out.energy = item.energy;
            out.ts = item.ts;
            output.push_back(out);
            return;
        }
        close_until(item.ts);
        uint16_t bit = uint16_t(1u << item.source);
        if (!item.marker) {
            std::vector<size_t> candidates;
            for (size_t k = 0; k < open_.size(); ++k)
                if (!open_[k].marker && (open_[k].accept & bit) && !(open_[k].member & bit)) candidates.push_back(k);
            if (!candidates.empty()) {
                merges += candidates.size() - 1;
                Slot& target = open_[candidates[0]];
                for (size_t n = 1; n < candidates.size(); ++n) absorb(target, open_[candidates[n]]);
                for (size_t n = candidates.size() - 1; n >= 1; --n) open_.erase(open_.begin() + long(candidates[n]));
                Slot single = seed(item);
                absorb(open_[candidates[0]], single);
                return;
            }
        }
        if (slots_ != 0 && open_.size() >= slots_) {
            open_.front().early = true;
            ++early_closes;
            emit(open_.front());
            open_.pop_front();
        }
        open_.push_back(seed(item));
    }

    void stream_time(uint64_t tau) { close_until(tau); }

    size_t open_count() const { return open_.size(); }
    uint16_t neighbors(unsigned channel) const { return neighbors_[channel]; }

    std::vector<Cluster> output;
    uint64_t early_closes = 0;
    uint64_t rejected = 0;
    uint64_t pileup_drops = 0;
    uint64_t merges = 0;

private:
    struct Slot {
        bool marker = false;
        uint64_t seed_ts = 0;
        uint64_t sum = 0;
        unsigned mult = 0;
        uint16_t peak = 0;
        uint8_t peak_channel = 0;
        uint16_t member = 0;
        uint16_t accept = 0;
        uint8_t flags = 0;
        bool early = false;
    };

    Slot seed(const Item& item) const {
        Slot slot;
        slot.marker = item.marker;
        slot.seed_ts = item.ts;
        slot.sum = item.energy;
        slot.mult = item.marker ? 0 : 1;
        slot.peak = item.energy;
        slot.peak_channel = item.source;
        slot.flags = item.flags;
        if (!item.marker) {
            slot.member = uint16_t(1u << item.source);
            slot.accept = neighbors_[item.source];
        }
        return slot;
    }

    void absorb(Slot& target, const Slot& other) {
        target.sum += other.sum;
        target.mult = std::min(31u, target.mult + other.mult);
        if (other.peak > target.peak || (other.peak == target.peak && other.peak_channel < target.peak_channel)) {
            target.peak = other.peak;
            target.peak_channel = other.peak_channel;
        }
        target.flags |= other.flags;
        target.early = target.early || other.early;
        target.member |= other.member;
        target.accept = uint16_t((target.accept | other.accept) & ~target.member);
    }

    void close_until(uint64_t t) {
        while (!open_.empty() && open_.front().seed_ts + window_ <= t) {
            emit(open_.front());
            open_.pop_front();
        }
    }

    void emit(const Slot& slot) {
        Cluster out;
        out.ts = slot.seed_ts;
        if (slot.marker) {
            out.marker = true;
            out.source = slot.peak_channel;
            out.mult = 0;
            out.flags = slot.flags;
            out.energy = slot.peak;
            output.push_back(out);
            return;
        }
        if (slot.flags & 1) {
            ++pileup_drops;
            return;
        }
        if (mode_ == kReject && slot.mult > 1) {
            ++rejected;
            return;
        }
        bool clipped = slot.sum > 65535;
        out.source = slot.peak_channel;
        out.mult = uint8_t(slot.mult);
        out.energy = clipped ? 65535 : uint16_t(slot.sum);
        out.flags = uint8_t(((slot.flags & 2) || clipped ? 2 : 0) | (slot.early ? 4 : 0));
        output.push_back(out);
    }

    uint8_t mode_;
    uint64_t window_;
    unsigned slots_;
    uint16_t neighbors_[16];
    std::deque<Slot> open_;
};

}  // namespace coinc_ref
