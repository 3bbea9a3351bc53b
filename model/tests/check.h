#pragma once

#include <cstdint>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

namespace check {

struct TestCase {
    std::string name;
    std::function<void()> body;
};

std::vector<TestCase>& registry();
bool record(bool ok, const char* file, int line, const std::string& what);

struct Registrar {
    Registrar(const char* name, std::function<void()> body) { registry().push_back({name, std::move(body)}); }
};

template <typename A, typename B>
bool equal(const char* file, int line, const char* text, const A& actual, const B& expected) {
    bool ok = actual == expected;
    std::ostringstream message;
    if (!ok) message << text << ": got " << +actual << ", expected " << +expected;
    else message << text;
    return record(ok, file, line, message.str());
}

}  // namespace check

#define CHECK_CONCAT_INNER(a, b) a##b
#define CHECK_CONCAT(a, b) CHECK_CONCAT_INNER(a, b)
#define TEST(name)                                                                      \
    static void CHECK_CONCAT(test_, name)();                                             \
    static check::Registrar CHECK_CONCAT(registrar_, name)(#name, CHECK_CONCAT(test_, name)); \
    static void CHECK_CONCAT(test_, name)()

#define CHECK(cond) check::record(bool(cond), __FILE__, __LINE__, #cond)
#define CHECK_EQ(actual, expected) check::equal(__FILE__, __LINE__, #actual " == " #expected, (actual), (expected))
#define CHECK_THROWS(expr)                                   \
    do {                                                     \
        bool thrown_ = false;                                \
        try { expr; } catch (...) { thrown_ = true; }        \
        check::record(thrown_, __FILE__, __LINE__, "throws: " #expr); \
    } while (0)
