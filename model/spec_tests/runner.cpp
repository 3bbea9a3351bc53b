#include <cstdio>
#include <cstring>
#include <exception>

#include "spec.h"

namespace spec {

bool wrong = false;

namespace {
unsigned made = 0;
unsigned missed = 0;
}  // namespace

std::vector<Case>& cases() {
    static std::vector<Case> list;
    return list;
}

void expect(bool ok, const char* file, int line, const std::string& text) {
    ++made;
    if (ok)
        return;
    if (++missed <= 6)
        std::printf("  %s:%d: %s\n", file, line, text.c_str());
}

}  // namespace spec

int main(int argc, char** argv) {
    const char* only = nullptr;
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "--expect-wrong") == 0)
            spec::wrong = true;
        else
            only = argv[i];
    }

    unsigned passed = 0;
    unsigned failed = 0;
    for (const spec::Case& c : spec::cases()) {
        if (only && std::strcmp(only, c.name) != 0)
            continue;
        spec::made = 0;
        spec::missed = 0;
        bool thrown = false;
        try {
            c.body();
        } catch (const std::exception& e) {
            thrown = true;
            std::printf("  exception: %s\n", e.what());
        }
        if (!thrown && spec::made > 0 && spec::missed == 0) {
            ++passed;
            std::printf("pass %s\n", c.name);
        } else {
            ++failed;
            std::printf("FAIL %s (%u of %u checks failed%s)\n", c.name, spec::missed, spec::made,
                        spec::made == 0 ? ", none made" : "");
        }
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
