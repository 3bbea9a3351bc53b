#pragma once

#include <cstdint>
#include <type_traits>
#include <utility>
#include <vector>

namespace spec {

// The diagonal bit (CoincConfig::diagonal) and the region table
// (PixelBuilder::set_rois) arrive with the 2.0 model. They are looked up here so
// that the tests build against a model without them, and a test that needs a
// missing member fails instead of being left out.

template <typename Config, typename = void>
struct has_diagonal : std::false_type {};

template <typename Config>
struct has_diagonal<Config, std::void_t<decltype(std::declval<Config&>().diagonal)>> : std::true_type {};

// false when the model cannot take the setting
template <typename Config>
bool set_diagonal(Config& config, bool on) {
    if constexpr (has_diagonal<Config>::value) {
        config.diagonal = on;
        return true;
    } else {
        return !on;
    }
}

template <typename Config>
bool read_diagonal(const Config& config, bool& on) {
    if constexpr (has_diagonal<Config>::value) {
        on = bool(config.diagonal);
        return true;
    } else {
        on = false;
        return false;
    }
}

// one region of one channel, bins lo to hi inclusive
struct Region {
    unsigned channel;
    unsigned index;
    uint16_t lo;
    uint16_t hi;
};

constexpr uint16_t kRegionOffLo = 2047;
constexpr uint16_t kRegionOffHi = 0;

template <typename Builder, typename = void>
struct has_set_rois : std::false_type {};

template <typename Builder>
struct has_set_rois<Builder, std::void_t<decltype(&Builder::set_rois)>> : std::true_type {};

template <typename Table, typename Builder>
Table table_parameter(void (Builder::*)(const Table&));

// every region not listed is off, as after reset
template <typename Table>
Table region_table(const std::vector<Region>& regions) {
    Table table{};
    for (auto& channel : table)
        for (auto& region : channel) {
            region.lo = kRegionOffLo;
            region.hi = kRegionOffHi;
        }
    for (const Region& r : regions) {
        table[r.channel][r.index].lo = r.lo;
        table[r.channel][r.index].hi = r.hi;
    }
    return table;
}

template <typename Builder>
bool set_regions(Builder& builder, const std::vector<Region>& regions) {
    if constexpr (has_set_rois<Builder>::value) {
        using Table = decltype(table_parameter(&Builder::set_rois));
        builder.set_rois(region_table<Table>(regions));
        return true;
    } else {
        return false;
    }
}

}  // namespace spec
