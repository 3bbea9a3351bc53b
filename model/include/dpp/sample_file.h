#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "dpp/types.h"

namespace dpp {

// Sample file, little-endian:
//   bytes 0..3   "SDDS"
//   bytes 4..5   version (1)
//   bytes 6..7   channels (16)
//   bytes 8..15  sample count (per channel)
//   bytes 16..23 time index of the first sample
// then for every sample index one uint16 per channel, bit 15 set when the lane is invalid.
constexpr uint16_t kSampleFileVersion = 1;
constexpr size_t kSampleHeaderBytes = 24;


class SampleWriter {
public:
    SampleWriter(const std::string& path, uint64_t first_index);
    ~SampleWriter();
    void write(const std::vector<SampleWord>& samples);
    void close();

private:
    std::FILE* file_ = nullptr;
    std::string path_;
    uint64_t first_index_;
    uint64_t count_ = 0;
};

class SampleReader {
public:
    explicit SampleReader(const std::string& path);
    ~SampleReader();
    uint64_t count() const { return count_; }
    uint64_t first_index() const { return first_index_; }
    // up to max samples; returns the number read
    size_t read(std::vector<SampleWord>& samples, size_t max);

private:
    std::FILE* file_ = nullptr;
    uint64_t count_ = 0;
    uint64_t first_index_ = 0;
    uint64_t done_ = 0;
};

void write_words(const std::string& path, const std::vector<uint64_t>& words);
std::vector<uint64_t> read_words(const std::string& path);

}  // namespace dpp
