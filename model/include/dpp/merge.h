#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "dpp/types.h"

namespace dpp {

// total stream order: timestamp, then markers ahead of events, then lower channel;
// markers with equal timestamps keep their input order
bool stream_before(const StreamItem& a, const StreamItem& b);

// stable sort of a complete set of items into stream order
void merge_order(std::vector<StreamItem>& items);

// Incremental merge of 16 channel inputs and the marker input (16). Each input
// must be fed in its own order. An item leaves only when its timestamp is below
// the horizon of every input that has nothing queued.
class Merger {
public:
    Merger();

    void push(unsigned input, const StreamItem& item);
    void push_event(unsigned channel, const Event& ev);
    // lowest timestamp the input may still deliver
    void set_horizon(unsigned input, uint64_t horizon);
    // every input finished: horizons to infinity
    void close_all();

    bool pop(StreamItem& item);
    void drain(std::vector<StreamItem>& out);

    // root horizon: no later item has a lower timestamp
    uint64_t stream_time() const;
    size_t queued() const;

private:
    std::array<std::deque<StreamItem>, kMergeInputs> queues_;
    std::array<uint64_t, kMergeInputs> horizons_{};
};

}  // namespace dpp
