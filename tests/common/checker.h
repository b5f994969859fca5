#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

// RESULT BOOKKEEPING
// The runner passes a test only on a final "RESULT PASS" line with a non-zero
// check count, so a testbench that stops early or checks nothing fails.
class Checker {
public:
    explicit Checker(const std::string& name) : name_(name) {}

    bool check(bool ok, const char* format, ...) __attribute__((format(printf, 3, 4)))
    {
        ++checks_;
        if (ok)
            return true;
        ++failures_;
        if (failures_ <= print_limit_) {
            va_list args;
            va_start(args, format);
            std::printf("MISMATCH %s: ", name_.c_str());
            std::vprintf(format, args);
            std::printf("\n");
            va_end(args);
        }
        return false;
    }

    // Printed even past the limit, for the few checks that sum up a run.
    bool check_always(bool ok, const char* text)
    {
        ++checks_;
        if (ok)
            return true;
        ++failures_;
        std::printf("MISMATCH %s: %s\n", name_.c_str(), text);
        return false;
    }

    void note(const char* format, ...) __attribute__((format(printf, 2, 3)))
    {
        va_list args;
        va_start(args, format);
        std::printf("NOTE %s: ", name_.c_str());
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }

    void abort_run(const char* reason)
    {
        std::printf("ERROR %s: %s\n", name_.c_str(), reason);
        std::printf("RESULT FAIL %s checks=%llu failures=%llu\n", name_.c_str(),
                    static_cast<unsigned long long>(checks_), static_cast<unsigned long long>(failures_ + 1));
        std::fflush(stdout);
        std::exit(1);
    }

    int finish()
    {
        bool pass = failures_ == 0 && checks_ > 0;
        if (failures_ > print_limit_)
            std::printf("NOTE %s: %llu more mismatches not printed\n", name_.c_str(),
                        static_cast<unsigned long long>(failures_ - print_limit_));
        std::printf("RESULT %s %s checks=%llu failures=%llu\n", pass ? "PASS" : "FAIL", name_.c_str(),
                    static_cast<unsigned long long>(checks_), static_cast<unsigned long long>(failures_));
        std::fflush(stdout);
        return pass ? 0 : 1;
    }

    uint64_t checks() const { return checks_; }
    uint64_t failures() const { return failures_; }

private:
    std::string name_;
    uint64_t checks_ = 0;
    uint64_t failures_ = 0;
    uint64_t print_limit_ = 25;
};

// WIDE BUS FIELDS
inline uint32_t get_field(const uint32_t* words, int lsb, int width)
{
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit) {
        int index = lsb + bit;
        value |= static_cast<uint64_t>((words[index / 32] >> (index % 32)) & 1) << bit;
    }
    return static_cast<uint32_t>(value);
}

inline void set_field(uint32_t* words, int lsb, int width, uint32_t value)
{
    for (int bit = 0; bit < width; ++bit) {
        int index = lsb + bit;
        uint32_t mask = 1u << (index % 32);
        if ((value >> bit) & 1)
            words[index / 32] |= mask;
        else
            words[index / 32] &= ~mask;
    }
}

// PLUSARGS
inline std::string plusarg(int argc, char** argv, const char* name, const char* fallback)
{
    std::string prefix = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], prefix.c_str(), prefix.size()) == 0)
            return argv[i] + prefix.size();
    return fallback;
}

// RANDOM
// A local generator keeps the stimulus identical on every platform and library.
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed ? seed : 0x9E3779B97F4A7C15ull) {}

    uint64_t next()
    {
        state_ ^= state_ << 13;
        state_ ^= state_ >> 7;
        state_ ^= state_ << 17;
        return state_;
    }

    uint32_t below(uint32_t limit) { return limit ? static_cast<uint32_t>(next() % limit) : 0; }
    bool chance(double probability) { return (next() >> 11) * (1.0 / 9007199254740992.0) < probability; }
    uint32_t word() { return static_cast<uint32_t>(next()); }

private:
    uint64_t state_;
};
