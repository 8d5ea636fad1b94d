#pragma once

#include <functional>
#include <vector>

#include "bench.hpp"
#include "cases.hpp"

namespace tb {

extern const std::vector<int> ALL_PORTS;

ngh::FlowKey key_of(const Flow& flow);
ngh::HashResult hash_of(Bench& bench, const Flow& flow);

// a fresh flow whose hash satisfies the test, searched with the model's hash and the chip's seed
template <typename Test>
Flow find_flow(Bench& bench, uint8_t protocol, Test test, int pair = -1) {
    for (int attempt = 0; attempt < 4000000; ++attempt) {
        int chosen = pair >= 0 ? pair : static_cast<int>(bench.random.below(ngh::PAIRS));
        Flow flow = bench.new_flow(chosen, protocol);
        if (test(hash_of(bench, flow)))
            return flow;
    }
    bench.checks.fail("case_setup", "no flow found for a bucket condition");
    return bench.new_flow(0, protocol);
}

void open_flow(Bench& bench, const Flow& flow);
std::vector<Flow> open_flows(Bench& bench, int per_pair, uint8_t protocol);
std::vector<uint64_t> blast(Bench& bench, const std::vector<Flow>& flows, int per_port, size_t length_low,
                            size_t length_high);

// stated rates
struct LoadMark {
    Time time = 0;
    SramStats sram;
};
LoadMark mark_load(Bench& bench);
void check_sram_load(Bench& bench, const LoadMark& from, const LoadMark& to, const std::string& label);
std::array<uint64_t, ngh::PORTS> surplus_allowance(Bench& bench, int per_port);
void check_rates(Bench& bench, const std::vector<uint64_t>& ids, const std::array<uint64_t, ngh::PORTS>& allowance,
                 const std::string& label);

// bucket b holds four flows, d = the newcomer's alternate holds four more
struct MoveSetup {
    std::vector<Flow> primary;
    Flow newcomer;
    uint32_t bucket = 0;
};

int entries(Bench& bench, uint32_t bucket);
bool place_into(Bench& bench, const Flow& flow, uint32_t bucket, std::vector<uint32_t> avoid, bool one_way = false);
void fill(Bench& bench, uint32_t bucket, int target, uint8_t protocol, std::vector<uint32_t> avoid);
struct MoveOptions {
    int alternate_fill = 0;           // entries placed in the first flow's alternate bucket beforehand
    bool one_way = false;             // first flow opened by one frame, so it stays unestablished
    std::function<bool(const ngh::HashResult&)> accept;
};

MoveSetup build_move(Bench& bench, uint8_t protocol, const std::vector<Flow>& first,
                     const MoveOptions& options = MoveOptions());
void run_move(Bench& bench, const MoveSetup& setup, const Flow& watched, Time offset);

std::vector<Case> flow_cases();
std::vector<Case> protocol_cases();
std::vector<Case> preload_cases();
std::vector<Case> rate_cases();
std::vector<Case> meeting_cases();
std::vector<Case> cadence_cases();

}  // namespace tb
