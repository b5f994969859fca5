#include "test_runner.h"

#include <cstdio>
#include <exception>

namespace test {

std::vector<Case>& cases()
{
    static std::vector<Case> all;
    return all;
}

std::vector<std::string>& failures()
{
    static std::vector<std::string> current;
    return current;
}

}  // namespace test

int main()
{
    int passed = 0;
    int failed = 0;
    for (const test::Case& item : test::cases()) {
        test::failures().clear();
        try {
            item.run();
        } catch (const std::exception& error) {
            test::failures().push_back(std::string("exception: ") + error.what());
        } catch (...) {
            test::failures().push_back("unknown exception");
        }

        if (test::failures().empty()) {
            ++passed;
        } else {
            ++failed;
            std::printf("FAIL %s: %s (%zu checks failed)\n", item.name, test::failures().front().c_str(),
                        test::failures().size());
        }
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return (failed == 0 && passed > 0) ? 0 : 1;
}
