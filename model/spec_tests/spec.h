#pragma once

#include <cstdint>
#include <sstream>
#include <string>
#include <vector>

namespace spec {

struct Case {
    const char* name;
    void (*body)();
};

std::vector<Case>& cases();

struct Enrol {
    Enrol(const char* name, void (*body)()) { cases().push_back({name, body}); }
};

// set by --expect-wrong, read by one expectation in each file
extern bool wrong;

void expect(bool ok, const char* file, int line, const std::string& text);

template <typename Got, typename Want>
void expect_equal(const Got& got, const Want& want, const char* file, int line, const char* text) {
    bool ok = got == want;
    std::ostringstream message;
    message << text;
    if (!ok)
        message << " (got " << +got << ", expected " << +want << ")";
    expect(ok, file, line, message.str());
}

}  // namespace spec

#define SPEC_TEST(name)                                  \
    static void name();                                  \
    static const spec::Enrol enrol_##name(#name, name); \
    static void name()

#define EXPECT(condition) spec::expect(bool(condition), __FILE__, __LINE__, #condition)
#define EXPECT_EQ(got, want) spec::expect_equal((got), (want), __FILE__, __LINE__, #got " == " #want)
