#include "sim.hpp"

#include <cstdio>

namespace tb {

void Checks::fail(const std::string& name, const std::string& detail) {
    ++failed_;
    ++failed_by_name_[name];
    if (quiet)
        return;
    if (printed_ < 40) {
        double when = scheduler_ ? static_cast<double>(scheduler_->now()) / 1e6 : 0.0;
        std::printf("FAIL %-22s %10.3f us  %s\n", name.c_str(), when, detail.c_str());
    } else if (printed_ == 40) {
        std::printf("FAIL further failures not printed\n");
    }
    ++printed_;
}

}  // namespace tb
