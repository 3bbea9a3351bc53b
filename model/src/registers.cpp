#include "dpp/registers.h"

#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace dpp {

namespace {

bool channel_offset(uint16_t address, unsigned& offset) {
    if (address < kRegChBase || address >= kRegChBase + kChannels * kRegChStride) return false;
    offset = (address - kRegChBase) % kRegChStride;
    return true;
}

bool adc_offset(uint16_t address, unsigned& offset) {
    if (address < kRegAdcBase || address >= kRegAdcBase + 2 * kRegAdcStride) return false;
    offset = (address - kRegAdcBase) % kRegAdcStride;
    return true;
}

}  // namespace

bool RegisterConfig::writable(uint16_t a) {
    if (a & 3) return false;
    unsigned offset;
    if (channel_offset(a, offset)) return offset <= kRegChOffset;
    if (adc_offset(a, offset)) return offset == 0x00 || offset == 0x08;
    if (a >= kRegCellMap && a < kRegCellMap + 4 * kChannels) return true;
    if (a >= kRegRoi && a < kRegRoi + kChannels * kRegRoiStride) return true;
    if (a >= 0x0A00 && a < 0x0A00 + 4 * 64) return true;
    switch (a) {
    case kRegControl:
    case kRegPixelControl:
    case kRegGateControl:
    case kRegCoincMode:
    case kRegCoincWindow:
    case kRegRingSize:
    case 0x0800: case 0x0804: case 0x0808: case 0x080C: case 0x0810:
    case 0x0820: case 0x0824: case 0x082C:
    case 0x0900: case 0x0904: case 0x0908: case 0x090C:
        return true;
    default:
        return false;
    }
}

bool RegisterConfig::readable(uint16_t a) {
    if (writable(a)) return true;
    if (a & 3) return false;
    unsigned offset;
    if (channel_offset(a, offset)) return offset >= 0x30;
    if (adc_offset(a, offset)) return offset == 0x04;
    switch (a) {
    case kRegId: case kRegVersion: case kRegStatus: case kRegTimeLo: case kRegTimeHi:
    case kRegPixelNumber: case kRegMergedAdvances: case 0x0028: case 0x002C:
    case 0x0608: case 0x060C: case 0x0610:
    case 0x0704: case 0x0708: case 0x070C: case 0x0710:
    case 0x0814: case 0x0818: case 0x081C: case 0x0828:
    case 0x0910: case 0x0914:
        return true;
    default:
        return false;
    }
}

void RegisterConfig::write(uint16_t address, uint32_t value) {
    if (!writable(address)) {
        std::ostringstream m;
        m << "address 0x" << std::hex << address << (readable(address) ? " is read-only" : " is not mapped");
        throw std::runtime_error(m.str());
    }
    registers_[address] = value;
}

// values after reset, as the register file holds them
uint32_t RegisterConfig::reset_value(uint16_t address) {
    if (address >= kRegChBase && address < kRegChBase + kChannels * kRegChStride) {
        switch ((address - kRegChBase) % kRegChStride) {
        case kRegChFast: return 4u | (2u << 8);
        case kRegChThresh: return 400u | (75u << 16);
        case kRegChSlow: return 40u | (10u << 8);
        case kRegChPeak: return 45;
        case kRegChPileup: return 50;
        case kRegChReset: return 4000u | (200u << 16);
        case kRegChBaseline: return 6;
        case kRegChEnergy: return 5;
        case kRegChGain: return 16384;
        default: return 0;
        }
    }
    if (address >= kRegCellMap && address < kRegCellMap + 4 * kChannels) {
        const unsigned c = (address - kRegCellMap) / 4;
        return (c / 4) | ((c % 4) << 4) | (1u << 8);
    }
    if (address >= kRegRoi && address < kRegRoi + kChannels * kRegRoiStride) return kBins - 1;
    if (address == kRegCoincWindow) return 64;
    if (address == kRegRingSize) return 25;
    return 0;
}

uint32_t RegisterConfig::value(uint16_t address) const {
    auto it = registers_.find(address);
    return it == registers_.end() ? reset_value(address) : it->second;
}

void RegisterConfig::load_script(std::istream& in, const std::string& source) {
    std::string line;
    unsigned number = 0;
    while (std::getline(in, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream words(line);
        std::string command, address_text, value_text, extra;
        if (!(words >> command)) continue;
        auto fail = [&](const std::string& why) {
            throw std::runtime_error(source + ":" + std::to_string(number) + ": " + why);
        };
        if (command != "write") fail("unknown command '" + command + "'");
        if (!(words >> address_text >> value_text) || (words >> extra)) fail("expected: write ADDRESS VALUE");

        char* end = nullptr;
        unsigned long address = std::strtoul(address_text.c_str(), &end, 0);
        if (*end || address > 0xFFFF) fail("bad address '" + address_text + "'");
        unsigned long long value = std::strtoull(value_text.c_str(), &end, 0);
        if (*end || value > 0xFFFFFFFFull) fail("bad value '" + value_text + "'");
        try {
            write(uint16_t(address), uint32_t(value));
        } catch (const std::runtime_error& e) {
            fail(e.what());
        }
    }
}

void RegisterConfig::load_file(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open register script " + path);
    load_script(in, path);
}

ChannelConfig RegisterConfig::channel(unsigned c) const {
    const uint16_t base = uint16_t(kRegChBase + c * kRegChStride);
    auto reg = [&](uint16_t offset) { return value(uint16_t(base + offset)); };
    ChannelConfig k;
    k.enable = reg(kRegChControl) & 1;
    k.fast_k = uint8_t(reg(kRegChFast) & 0x1F);
    k.fast_m = uint8_t((reg(kRegChFast) >> 8) & 0xF);
    k.fast_thresh = uint16_t(reg(kRegChThresh));
    k.arm_level = uint16_t(reg(kRegChThresh) >> 16);
    k.slow_k = uint8_t(reg(kRegChSlow));
    k.slow_m = uint8_t(reg(kRegChSlow) >> 8);
    k.peak_delay = uint16_t(reg(kRegChPeak) & 0x3FF);
    k.pileup_len = uint16_t(reg(kRegChPileup) & 0x3FF);
    k.reset_thresh = uint16_t(reg(kRegChReset) & 0x3FFF);
    k.inhibit_len = uint16_t((reg(kRegChReset) >> 16) & 0xFFF);
    k.bl_shift = uint8_t(reg(kRegChBaseline) & 0xF);
    k.energy_shift = uint8_t(reg(kRegChEnergy) & 0xF);
    k.gain = uint16_t(reg(kRegChGain));
    k.offset = int16_t(uint16_t(reg(kRegChOffset)));
    return k;
}

std::array<ChannelConfig, kChannels> RegisterConfig::channels() const {
    std::array<ChannelConfig, kChannels> all;
    for (unsigned c = 0; c < kChannels; ++c) all[c] = channel(c);
    return all;
}

CellMap RegisterConfig::cells() const {
    CellMap map{};
    for (unsigned c = 0; c < kChannels; ++c) {
        uint32_t v = value(uint16_t(kRegCellMap + 4 * c));
        map[c].row = uint8_t(v & 0xF);
        map[c].col = uint8_t((v >> 4) & 0xF);
        map[c].enable = (v >> 8) & 1;
    }
    return map;
}

CoincConfig RegisterConfig::coincidence() const {
    CoincConfig k;
    k.mode = uint8_t(value(kRegCoincMode) & 3);
    k.diagonal = (value(kRegCoincMode) >> 2) & 1;
    k.window = uint16_t(value(kRegCoincWindow) & 0x7FF);
    k.cells = cells();
    return k;
}

Roi RegisterConfig::roi(unsigned channel, unsigned region) const {
    const uint32_t v = value(uint16_t(kRegRoi + channel * kRegRoiStride + 4 * region));
    Roi r;
    r.lo = uint16_t(v & 0x7FF);
    r.hi = uint16_t((v >> 16) & 0x7FF);
    return r;
}

RoiTable RegisterConfig::rois() const {
    RoiTable table;
    for (unsigned c = 0; c < kChannels; ++c)
        for (unsigned r = 0; r < kRois; ++r) table[c][r] = roi(c, r);
    return table;
}

}  // namespace dpp
