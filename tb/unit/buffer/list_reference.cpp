#include <cstdint>
#include <vector>

#include "svdpi.h"

#include "dpp/output.h"

namespace {
dpp::ListPacker packer;
}

extern "C" int reference_push(svBit marker, int source, int mult, int flags, int energy, long long ts,
                              long long* first, long long* second) {
    dpp::Cluster cluster;
    cluster.marker = marker != 0;
    cluster.source = uint8_t(source);
    cluster.mult = uint8_t(mult);
    cluster.flags = uint8_t(flags);
    cluster.energy = uint16_t(energy);
    cluster.ts = uint64_t(ts);
    std::vector<uint64_t> words;
    packer.push(cluster, words);
    *first = words.size() > 0 ? (long long)words[0] : 0;
    *second = words.size() > 1 ? (long long)words[1] : 0;
    return int(words.size());
}

extern "C" long long reference_gap(int what, int count) {
    std::vector<uint64_t> words;
    packer.report_drops(uint8_t(what), uint32_t(count), words);
    return (long long)words[0];
}
