#pragma once

#include <array>
#include <cstdint>
#include <istream>
#include <map>
#include <string>

#include "dpp/types.h"

namespace dpp {

// register addresses (byte addresses of 32-bit registers)
constexpr uint16_t kRegId = 0x0000;
constexpr uint16_t kRegVersion = 0x0004;
constexpr uint16_t kRegControl = 0x0008;
constexpr uint16_t kRegStatus = 0x000C;
constexpr uint16_t kRegTimeLo = 0x0010;
constexpr uint16_t kRegTimeHi = 0x0014;
constexpr uint16_t kRegPixelNumber = 0x0018;
constexpr uint16_t kRegPixelControl = 0x001C;
constexpr uint16_t kRegGateControl = 0x0020;
constexpr uint16_t kRegMergedAdvances = 0x0024;
constexpr uint16_t kRegAdcBase = 0x0100;
constexpr uint16_t kRegAdcStride = 0x0040;
constexpr uint16_t kRegChBase = 0x0200;
constexpr uint16_t kRegChStride = 0x0040;
constexpr uint16_t kRegChControl = 0x00;
constexpr uint16_t kRegChFast = 0x04;
constexpr uint16_t kRegChThresh = 0x08;
constexpr uint16_t kRegChSlow = 0x0C;
constexpr uint16_t kRegChPeak = 0x10;
constexpr uint16_t kRegChPileup = 0x14;
constexpr uint16_t kRegChReset = 0x18;
constexpr uint16_t kRegChBaseline = 0x1C;
constexpr uint16_t kRegChEnergy = 0x20;
constexpr uint16_t kRegChGain = 0x24;
constexpr uint16_t kRegChOffset = 0x28;
constexpr uint16_t kRegCoincMode = 0x0600;
constexpr uint16_t kRegCoincWindow = 0x0604;
constexpr uint16_t kRegCellMap = 0x0640;
constexpr uint16_t kRegRingSize = 0x0700;
constexpr uint16_t kRegRoi = 0x0C00;
constexpr uint16_t kRegRoiStride = 0x0020;

// Register image built from writes. A script has one command per line,
// "write ADDRESS VALUE" (C-style numbers), with "#" starting a comment.
// Writes to read-only or unmapped addresses are errors.
class RegisterConfig {
public:
    void write(uint16_t address, uint32_t value);
    static uint32_t reset_value(uint16_t address);
    uint32_t value(uint16_t address) const;

    // throws std::runtime_error naming the source and line
    void load_script(std::istream& in, const std::string& source = "script");
    void load_file(const std::string& path);

    ChannelConfig channel(unsigned c) const;
    std::array<ChannelConfig, kChannels> channels() const;
    CoincConfig coincidence() const;
    CellMap cells() const;
    Roi roi(unsigned channel, unsigned region) const;
    RoiTable rois() const;

    bool run() const { return value(kRegControl) & 1; }
    bool mapping() const { return value(kRegControl) & 2; }
    uint8_t run_number() const { return uint8_t(value(kRegControl) >> 8); }
    bool gate_enable() const { return value(kRegGateControl) & 1; }
    bool gate_active_low() const { return value(kRegGateControl) & 2; }

    static bool writable(uint16_t address);
    static bool readable(uint16_t address);

private:
    std::map<uint16_t, uint32_t> registers_;
};

}  // namespace dpp
