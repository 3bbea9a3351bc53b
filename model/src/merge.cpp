#include "dpp/merge.h"

#include <algorithm>
#include <limits>
#include <stdexcept>

namespace dpp {

bool stream_before(const StreamItem& a, const StreamItem& b) {
    if (a.ev.ts != b.ev.ts) return a.ev.ts < b.ev.ts;
    if (a.marker != b.marker) return a.marker;
    if (a.marker) return false;
    return a.source < b.source;
}

void merge_order(std::vector<StreamItem>& items) { std::stable_sort(items.begin(), items.end(), stream_before); }

Merger::Merger() { horizons_.fill(0); }

void Merger::push(unsigned input, const StreamItem& item) {
    if (input >= kMergeInputs) throw std::out_of_range("merge input");
    auto& q = queues_[input];
    if (!q.empty() && item.ev.ts < q.back().ev.ts) throw std::logic_error("merge input out of order");
    if (item.ev.ts < horizons_[input]) throw std::logic_error("merge input below its horizon");
    q.push_back(item);
}

void Merger::push_event(unsigned channel, const Event& ev) {
    StreamItem item;
    item.marker = false;
    item.source = uint8_t(channel);
    item.ev = ev;
    push(channel, item);
}

void Merger::set_horizon(unsigned input, uint64_t horizon) {
    if (input >= kMergeInputs) throw std::out_of_range("merge input");
    if (horizon > horizons_[input]) horizons_[input] = horizon;
}

void Merger::close_all() { horizons_.fill(std::numeric_limits<uint64_t>::max()); }

uint64_t Merger::stream_time() const {
    uint64_t t = std::numeric_limits<uint64_t>::max();
    for (unsigned i = 0; i < kMergeInputs; ++i) {
        uint64_t h = queues_[i].empty() ? horizons_[i] : queues_[i].front().ev.ts;
        t = std::min(t, h);
    }
    return t;
}

bool Merger::pop(StreamItem& item) {
    int best = -1;
    for (unsigned i = 0; i < kMergeInputs; ++i) {
        if (queues_[i].empty()) continue;
        if (best < 0 || stream_before(queues_[i].front(), queues_[best].front())) best = int(i);
    }
    if (best < 0) return false;
    const StreamItem& head = queues_[best].front();
    for (unsigned i = 0; i < kMergeInputs; ++i) {
        if (queues_[i].empty() && horizons_[i] <= head.ev.ts) return false;
    }
    item = head;
    queues_[best].pop_front();
    return true;
}

void Merger::drain(std::vector<StreamItem>& out) {
    StreamItem item;
    while (pop(item)) out.push_back(item);
}

size_t Merger::queued() const {
    size_t n = 0;
    for (auto& q : queues_) n += q.size();
    return n;
}

}  // namespace dpp
