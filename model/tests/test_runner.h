#pragma once

#include <sstream>
#include <string>
#include <vector>

namespace test {

struct Case {
    const char* name;
    void (*run)();
};

std::vector<Case>& cases();
std::vector<std::string>& failures();

struct Registrar {
    Registrar(const char* name, void (*run)()) { cases().push_back({name, run}); }
};

inline void expect(bool condition, const char* text, const char* file, int line)
{
    if (!condition) {
        std::ostringstream message;
        message << file << ":" << line << ": " << text;
        failures().push_back(message.str());
    }
}

template <typename A, typename B>
void expect_equal(const A& actual, const B& expected, const char* actual_text, const char* expected_text,
                  const char* file, int line)
{
    if (!(actual == expected)) {
        std::ostringstream message;
        message << file << ":" << line << ": " << actual_text << " is " << +actual << ", expected " << expected_text
                << " = " << +expected;
        failures().push_back(message.str());
    }
}

}  // namespace test

#define TEST(name)                                            \
    static void name();                                       \
    static test::Registrar registrar_##name(#name, name);     \
    static void name()

#define EXPECT(condition) test::expect((condition), #condition, __FILE__, __LINE__)
#define EXPECT_EQ(actual, expected) test::expect_equal((actual), (expected), #actual, #expected, __FILE__, __LINE__)
