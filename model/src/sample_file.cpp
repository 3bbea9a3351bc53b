#include "dpp/sample_file.h"

#include <cstring>
#include <stdexcept>

namespace dpp {

namespace {

void put_le(uint8_t* p, uint64_t value, unsigned bytes) {
    for (unsigned i = 0; i < bytes; ++i) p[i] = uint8_t(value >> (8 * i));
}

uint64_t get_le(const uint8_t* p, unsigned bytes) {
    uint64_t value = 0;
    for (unsigned i = 0; i < bytes; ++i) value |= uint64_t(p[i]) << (8 * i);
    return value;
}

void write_header(std::FILE* f, uint64_t count, uint64_t first) {
    uint8_t header[kSampleHeaderBytes];
    std::memcpy(header, "SDDS", 4);
    put_le(header + 4, kSampleFileVersion, 2);
    put_le(header + 6, kChannels, 2);
    put_le(header + 8, count, 8);
    put_le(header + 16, first, 8);
    if (std::fwrite(header, 1, sizeof header, f) != sizeof header) throw std::runtime_error("sample file write failed");
}

}  // namespace

SampleWriter::SampleWriter(const std::string& path, uint64_t first_index) : path_(path), first_index_(first_index) {
    file_ = std::fopen(path.c_str(), "wb");
    if (!file_) throw std::runtime_error("cannot create " + path);
    write_header(file_, 0, first_index);
}

SampleWriter::~SampleWriter() {
    if (file_) std::fclose(file_);
}

void SampleWriter::write(const std::vector<SampleWord>& samples) {
    std::vector<uint8_t> bytes(samples.size() * kChannels * 2);
    size_t k = 0;
    for (const auto& s : samples)
        for (uint16_t v : s) {
            bytes[k++] = uint8_t(v);
            bytes[k++] = uint8_t(v >> 8);
        }
    if (std::fwrite(bytes.data(), 1, bytes.size(), file_) != bytes.size()) throw std::runtime_error("write failed: " + path_);
    count_ += samples.size();
}

void SampleWriter::close() {
    if (!file_) return;
    std::fseek(file_, 0, SEEK_SET);
    write_header(file_, count_, first_index_);
    if (std::fclose(file_) != 0) throw std::runtime_error("close failed: " + path_);
    file_ = nullptr;
}

SampleReader::SampleReader(const std::string& path) {
    file_ = std::fopen(path.c_str(), "rb");
    if (!file_) throw std::runtime_error("cannot open " + path);
    uint8_t header[kSampleHeaderBytes];
    if (std::fread(header, 1, sizeof header, file_) != sizeof header || std::memcmp(header, "SDDS", 4) != 0)
        throw std::runtime_error(path + ": not a sample file");
    if (get_le(header + 4, 2) != kSampleFileVersion) throw std::runtime_error(path + ": unsupported version");
    if (get_le(header + 6, 2) != kChannels) throw std::runtime_error(path + ": channel count is not 16");
    count_ = get_le(header + 8, 8);
    first_index_ = get_le(header + 16, 8);
}

SampleReader::~SampleReader() {
    if (file_) std::fclose(file_);
}

size_t SampleReader::read(std::vector<SampleWord>& samples, size_t max) {
    uint64_t left = count_ - done_;
    size_t n = size_t(left < max ? left : max);
    std::vector<uint8_t> bytes(n * kChannels * 2);
    if (std::fread(bytes.data(), 1, bytes.size(), file_) != bytes.size()) throw std::runtime_error("sample file truncated");
    samples.resize(n);
    size_t k = 0;
    for (auto& s : samples)
        for (auto& v : s) {
            v = uint16_t(bytes[k] | (bytes[k + 1] << 8));
            k += 2;
        }
    done_ += n;
    return n;
}

void write_words(const std::string& path, const std::vector<uint64_t>& words) {
    std::FILE* f = std::fopen(path.c_str(), "wb");
    if (!f) throw std::runtime_error("cannot create " + path);
    std::vector<uint8_t> bytes(words.size() * 8);
    for (size_t i = 0; i < words.size(); ++i) put_le(&bytes[8 * i], words[i], 8);
    size_t written = std::fwrite(bytes.data(), 1, bytes.size(), f);
    if (std::fclose(f) != 0 || written != bytes.size()) throw std::runtime_error("write failed: " + path);
}

std::vector<uint64_t> read_words(const std::string& path) {
    std::FILE* f = std::fopen(path.c_str(), "rb");
    if (!f) throw std::runtime_error("cannot open " + path);
    std::vector<uint64_t> words;
    uint8_t b[8];
    while (std::fread(b, 1, 8, f) == 8) words.push_back(get_le(b, 8));
    std::fclose(f);
    return words;
}

}  // namespace dpp
