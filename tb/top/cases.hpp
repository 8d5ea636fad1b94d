#pragma once

#include <string>
#include <vector>

namespace tb {

class Bench;
struct Options;

struct Case {
    std::string name;
    std::string covers;   // what the case is for, as listed by --list
    void (*run)(Bench& bench);
    void (*configure)(Options& options) = nullptr;   // clocks the case needs from power-up
};

const std::vector<Case>& all_cases();

}  // namespace tb
