#include <cstdio>
#include <cstring>
#include <exception>

#include "check.h"

namespace check {

namespace {
bool invert_mode = false;
unsigned failures_in_test = 0;
unsigned checks_in_test = 0;
}  // namespace

std::vector<TestCase>& registry() {
    static std::vector<TestCase> tests;
    return tests;
}

bool record(bool ok, const char* file, int line, const std::string& what) {
    ++checks_in_test;
    if (invert_mode) ok = !ok;
    if (!ok) {
        ++failures_in_test;
        if (!invert_mode && failures_in_test <= 5) std::printf("  FAIL %s:%d %s\n", file, line, what.c_str());
    }
    return ok;
}

}  // namespace check

int main(int argc, char** argv) {
    const char* filter = nullptr;
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "--invert") == 0) check::invert_mode = true;
        else if (std::strcmp(argv[i], "--list") == 0) {
            for (auto& t : check::registry()) std::printf("%s\n", t.name.c_str());
            return 0;
        } else filter = argv[i];
    }

    // inverted run: every expectation is negated, so every test must fail
    unsigned passed = 0, failed = 0;
    for (auto& t : check::registry()) {
        if (filter && t.name.find(filter) == std::string::npos) continue;
        check::failures_in_test = 0;
        check::checks_in_test = 0;
        bool ok;
        bool threw = false;
        try {
            t.body();
            ok = check::failures_in_test == 0 && check::checks_in_test > 0;
        } catch (const std::exception& e) {
            std::printf("  exception: %s\n", e.what());
            ok = false;
            threw = true;
        }
        if (check::invert_mode) {
            bool fails = check::failures_in_test > 0 && !threw;
            std::printf("%s %s\n", fails ? "fails when inverted" : "CANNOT FAIL", t.name.c_str());
            if (fails) ++passed; else ++failed;
        } else {
            std::printf("%s %s (%u checks)\n", ok ? "pass" : "FAIL", t.name.c_str(), check::checks_in_test);
            if (ok) ++passed; else ++failed;
        }
    }
    if (check::invert_mode) std::printf("%u failed when inverted, %u could not fail\n", passed, failed);
    else std::printf("%u passed, %u failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
