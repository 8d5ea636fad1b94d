#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <vector>

#include "Vflow_engine_pipe.h"
#include "Vflow_engine_pipe___024root.h"
#include "checks.hpp"
#include "ngh_model.hpp"
#include "pipe_fields.hpp"
#include "verilated.h"

namespace pipetb {

using bench::checks;

constexpr double FRAME_CYCLES = 50.4;   // a 64-byte frame with preamble and gap at 1 Gb/s in core_clk

struct SramModel {
    double command_ready = 0.8;
    int latency_min = 12;
    int latency_max = 30;
    int flush_cycles = 24;

    std::map<uint32_t, ngh::SramWords> memory;
    std::deque<std::pair<uint64_t, ngh::SramWords>> responses;
    bool lost = false;
    uint64_t reset_until = 0;
    uint64_t busy_until = 0;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t flushes = 0;
};

struct ClassifierModel {
    double ready = 0.7;
    int latency_min = 8;
    int latency_max = 140;
    ngh::Classifier rules;
    bool busy = false;
    bool hold = false;   // take no request while set
    std::deque<std::pair<uint64_t, ngh::ClassifyResult>> responses;
    uint64_t requests = 0;
};

struct Config {
    uint64_t hash_seed = ngh::HASH_SEED_DEFAULT;
    uint64_t zone_pair_permit = 0x2;
    std::array<uint8_t, ngh::PORTS> port_zone{0, 1, 0, 1, 0, 1, 0, 1};
    uint16_t unest_cap = 4096;
    uint8_t pending_share = 8;
    uint16_t timeout_unest = 30;
    uint16_t timeout_est = 120;
    uint16_t timeout_tcp = 1800;
    uint16_t timeout_closing = 10;
};

// flow_engine_pipe with the lanes, the SRAM controller and the classifier at its ports
class Bench {
public:
    explicit Bench(uint64_t seed);
    ~Bench();

    Vflow_engine_pipe* top = nullptr;
    Vflow_engine_pipe___024root* root() { return top->rootp; }
    std::mt19937_64 random;
    uint64_t cycle = 0;

    Config config;
    SramModel sram;
    ClassifierModel classifier;

    // lanes: messages wait in the outbox until their frame may start, then their flits are offered
    std::array<std::deque<uint32_t>, ngh::PORTS> flits;
    std::array<std::deque<size_t>, ngh::PORTS> message_flits;   // flits of each message in flits
    std::array<size_t, ngh::PORTS> front_taken{};
    std::array<std::deque<std::pair<double, std::vector<uint32_t>>>, ngh::PORTS> outbox;
    std::array<double, ngh::PORTS> frame_due{};
    std::array<double, ngh::PORTS> pushed_due{};                 // of the last lookup that left the outbox
    std::array<int, ngh::PORTS> link_open{};                     // tag of the lookup awaiting its end, or -1
    bool line_rate = true;                                       // one lookup a 64-byte frame time per lane
    double frame_cycles = FRAME_CYCLES;                          // that frame time, shorter to offer over line rate
    std::array<uint64_t, ngh::PORTS> last_lookup{};
    uint64_t lookups_pushed = 0;
    uint64_t fast_lookups = 0;   // pushed less than 50 cycles after the lane's last lookup
    std::array<double, ngh::PORTS> offer{};
    std::array<uint8_t, ngh::PORTS> epoch{};
    std::array<uint64_t, ngh::PORTS> flits_taken{};
    uint16_t now = 0;
    bool tick = false;
    bool flush = false;
    bool export_full = false;

    // observed after the last edge
    bool match_valid = false;
    Op match_op;
    uint64_t match_image_1 = 0;
    uint64_t match_image_2 = 0;
    bool odd_cycle = false;
    bool order_valid = false;
    Order order;
    bool order_room_valid = false;
    OrderRoom order_room;
    std::array<bool, ngh::PORTS> verdict_valid{};
    std::array<uint16_t, ngh::PORTS> verdict{};
    int flush_pulses = 0;
    uint64_t filter_writes = 0;
    uint64_t exports = 0;

    std::function<void()> before_edge;
    std::function<void()> after_edge;

    void reset(int cycles = 4);
    void step();
    void run(uint64_t cycles) { for (uint64_t i = 0; i < cycles; i++) step(); }
    bool wait_ready(uint64_t limit);
    bool running();
    int control();
    bool idle();
    uint64_t send(int lane, const Message& message);   // the cycle in which the lane pushes it
    void lane_reset(int lane);
    size_t queued(int lane) const;
    bool lanes_empty() const;
    void sram_clk_reset(int cycles);
    uint16_t events();

    // filter contents as the testbench expects them, and the filter's 48 blocks for preloading
    std::vector<uint16_t> shadow = std::vector<uint16_t>(ngh::BUCKETS * 4, 0);
    uint16_t filter_fp(uint32_t slot);
    void set_filter_fp(uint32_t slot, uint16_t fp);
    void preload(const ngh::FlowRecord& record, uint32_t slot);
    double uniform() { return std::uniform_real_distribution<double>(0, 1)(random); }
    int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }

private:
    void drive_config();
    void drive_inputs();
    void sample_handshakes();
    void sample_outputs();
};

std::vector<ngh::PackedKey> colliding_keys(const ngh::FlowHash& hash, std::mt19937_64& random, int pair,
                                           uint8_t protocol, size_t count);

}  // namespace pipetb
