#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "dpp/channel.h"
#include "dpp/coincidence.h"
#include "dpp/merge.h"
#include "dpp/output.h"
#include "dpp/registers.h"

namespace dpp {

// run control in sample indices; advances are pixel boundaries (external or software)
struct RunControl {
    std::vector<uint64_t> starts;    // ascending
    std::vector<uint64_t> stops;     // ascending
    std::vector<uint64_t> advances;  // ascending
};

// Whole data path from samples to list words or pixel records. Markers made at
// sample i carry ts {i, 0} and leave the marker input in the order START, DEAD,
// ALIVE, BOUNDARY, STOP. Counter sets are latched after sample i is counted.
class System {
public:
    System(const RegisterConfig& registers, const RunControl& control);

    // sample words carry the invalid flag in bit 15; gate is the raw gate input level
    void step(uint64_t time_index, const std::array<uint16_t, kChannels>& words, bool gate = false);
    void finish();

    bool trace = false;
    std::vector<StreamItem> stream;   // merge output, when tracing
    std::vector<Cluster> clusters;    // coincidence output, when tracing
    std::vector<uint64_t> list_words;
    std::vector<uint64_t> pixel_words;

    const ChannelModel& channel(unsigned c) const { return channels_[c]; }
    const Coincidence& coincidence() const { return coincidence_; }
    const PixelBuilder& pixels() const { return pixels_; }
    uint64_t events_merged() const { return merged_events_; }

private:
    void marker(uint8_t kind, uint64_t index, uint32_t payload);
    void drain();
    void deliver(const Cluster& cluster);

    RegisterConfig registers_;
    RunControl control_;
    std::array<ChannelModel, kChannels> channels_;
    Merger merger_;
    Coincidence coincidence_;
    ListPacker packer_;
    PixelBuilder pixels_;
    size_t next_advance_ = 0;
    size_t next_start_ = 0;
    size_t next_stop_ = 0;
    bool running_ = false;
    bool first_ = true;
    uint16_t valid_mask_ = 0;
    uint32_t pixel_number_ = 0;
    uint64_t merged_events_ = 0;
    std::vector<Event> events_;
    std::vector<Cluster> out_;
};

}  // namespace dpp
