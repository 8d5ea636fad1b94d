#include <algorithm>
#include <cstdio>
#include <map>
#include <string>

#include "case_tools.hpp"
#include "ngh_regs.h"

namespace tb {

using namespace ngh_regs;

namespace {

constexpr double CORE_NS = 1000.0 / 75.0;

// clock corners, set before power-up
void nominal_clocks(Options& options) {
    options.rx_ppm.fill(0.0);
    options.drift_ppm = 0.0;
    options.tx_ppm = options.core_ppm = options.sram_ppm = 0.0;
}

// core_clk, tx_clk and sram_clk all come from the 25 MHz reference, so they move together
void receive_fast(Options& options) {
    options.rx_ppm.fill(100.0);
    options.drift_ppm = 0.0;
    options.tx_ppm = options.core_ppm = options.sram_ppm = -100.0;
}

void transmit_fast(Options& options) {
    options.rx_ppm.fill(-100.0);
    options.drift_ppm = 0.0;
    options.tx_ppm = options.core_ppm = options.sram_ppm = 100.0;
}

// Each receive clock stops and starts again 4 to 12 ns later, far below the RXC loss time, so the
// next round meets core_clk and tx_clk at new phases. The pause is at least a half period, so no
// short pulse reaches the chip.
void shift_phases(Bench& bench) {
    for (auto& source : bench.sources) {
        Clock& clock = source->clock();
        clock.stop();
        bench.scheduler.after(ns(4) + bench.random.below(8000), [&clock] { clock.start(); });
    }
    bench.run_for(ns(20));
}

std::array<uint64_t, ngh::PORTS> count_lost(Bench& bench, const std::vector<uint64_t>& ids) {
    std::array<uint64_t, ngh::PORTS> lost{};
    for (uint64_t id : ids) {
        const Record& record = bench.scoreboard.record(id);
        if (!record.seen || record.aborted)
            ++lost[record.port];
    }
    return lost;
}

std::string lost_text(const std::array<uint64_t, ngh::PORTS>& lost, uint64_t& total) {
    std::string text;
    total = 0;
    for (int port = 0; port < ngh::PORTS; ++port) {
        text += (port ? " " : "") + std::to_string(lost[port]);
        total += lost[port];
    }
    return text;
}

// One established UDP flow a pair, then 100 64-byte frames back to back on every port, in rounds
// that each start from fresh receive phases. A round may lose at most the given number of frames
// in all. Frames that are sent must still meet 2 us.
void clock_corner(Bench& bench, uint64_t allowed, const char* label) {
    std::vector<Flow> flows = open_flows(bench, 1, PROTO_UDP);
    if (allowed)
        bench.scoreboard.set_overload(true);
    int rounds = bench.options.full ? 32 : 8;
    uint64_t worst = 0;
    for (int round = 0; round < rounds && !bench.timed_out(); ++round) {
        shift_phases(bench);
        std::vector<uint64_t> ids = blast(bench, flows, 100, 64, 64);
        bench.drain(us(200));

        // an overloaded port's frames count as settled before they leave
        bench.run_for(us(10));
        uint64_t total = 0;
        std::string ports = lost_text(count_lost(bench, ids), total);
        worst = std::max(worst, total);
        char text[200];
        std::snprintf(text, sizeof text, "round %d lost %llu of %zu frames (ports 0 to 7: %s), %llu allowed", round,
                      static_cast<unsigned long long>(total), ids.size(), ports.c_str(),
                      static_cast<unsigned long long>(allowed));
        std::printf("%s: %s\n", label, text);
        bench.checks.expect(total <= allowed, "rate_lost", text);
    }
    std::printf("%s: at most %llu frames lost in one round of %d\n", label, static_cast<unsigned long long>(worst),
                rounds);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// receive clocks 100 ppm fast against a reference 100 ppm slow: one surplus frame in 5,000
void lane_rate_rx_fast(Bench& bench) { clock_corner(bench, 1, "lane_rate_rx_fast"); }

void lane_rate_tx_fast(Bench& bench) { clock_corner(bench, 0, "lane_rate_tx_fast"); }

// Every twelfth frame of an inside port opens a new flow, 500,000 a second over the four. An outside
// lane stores no released frame, so it must lose nothing, and an inside lane may drop an established
// frame only while a released frame holds its egress wire.
void lane_rate_new_flows(Bench& bench) {
    std::vector<Flow> flows = open_flows(bench, 1, PROTO_UDP);
    bench.scoreboard.set_release_drops(true);
    bench.scoreboard.set_room_from_chip(true);

    // 150 frames a port take 100.8 us, and each round starts from fresh receive phases
    int rounds = bench.options.full ? 32 : 8;
    for (int round = 0; round < rounds && !bench.timed_out(); ++round) {
        shift_phases(bench);
        std::vector<uint64_t> established;
        int opened = 0;
        for (int k = 0; k < 150; ++k) {
            for (int port = 0; port < ngh::PORTS; ++port) {
                FrameSpec spec;
                spec.side = port % 2;
                if (port % 2 == 0 && k % 12 == 11) {
                    bench.send(bench.new_flow(port / 2, PROTO_UDP), spec);
                    ++opened;
                    continue;
                }
                established.push_back(bench.send(flows[port / 2], spec));
            }
        }
        bench.drain(us(400));

        std::array<uint64_t, ngh::PORTS> lost = count_lost(bench, established);
        uint64_t total = 0;
        std::string ports = lost_text(lost, total);
        std::printf("lane_rate_new_flows: round %d, %d new flows, %llu of %zu established frames not sent "
                    "(ports 0 to 7: %s)\n", round, opened, static_cast<unsigned long long>(total), established.size(),
                    ports.c_str());
        for (int port = 1; port < ngh::PORTS; port += 2)
            bench.checks.expect(lost[port] == 0, "rate_lost",
                                "round " + std::to_string(round) + ": port " + std::to_string(port) + " lost " +
                                    std::to_string(lost[port]) + " established frames with no released frame on its egress");
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// The flow shares its primary bucket and fingerprint with an older flow at position 0 of that
// bucket, so every lookup reads the older record first and goes round.
void lane_rate_false_positive(Bench& bench) {
    std::map<uint32_t, Flow> seen;
    Flow older;
    Flow watched;
    bool found = false;
    for (int attempt = 0; attempt < 3000000 && !found; ++attempt) {
        Flow flow = bench.new_flow(static_cast<int>(bench.random.below(ngh::PAIRS)), PROTO_UDP);
        ngh::HashResult h = hash_of(bench, flow);
        uint32_t code = (uint32_t(h.fp) << 14) | h.i1;
        auto match = seen.find(code);
        if (match != seen.end()) {
            older = match->second;
            watched = flow;
            found = true;
        }
        seen.emplace(code, flow);
    }
    if (!bench.checks.expect(found, "case_setup", "no two flows share a bucket and fingerprint"))
        return;
    uint32_t bucket = hash_of(bench, older).i1;
    place_into(bench, older, bucket, {});
    place_into(bench, watched, bucket, {});
    ngh::TableLookup first = bench.engine.table().lookup(key_of(older).pack());
    ngh::TableLookup second = bench.engine.table().lookup(key_of(watched).pack());
    bench.checks.expect(first.slot == ngh::slot_index(bucket, 0) && second.slot == ngh::slot_index(bucket, 1),
                        "case_setup", "the two flows are not at positions 0 and 1 of one bucket");

    uint64_t false_positives = bench.chip_engine_count(FALSE_POSITIVES_ADDR);
    std::vector<uint64_t> ids;
    for (int k = 0; k < 150; ++k)
        ids.push_back(bench.send(watched, FrameSpec()));
    bench.drain(us(400));
    false_positives = bench.chip_engine_count(FALSE_POSITIVES_ADDR) - false_positives;

    uint64_t total = 0;
    std::string ports = lost_text(count_lost(bench, ids), total);
    char text[200];
    std::snprintf(text, sizeof text, "%llu of 150 frames lost on port %d, %llu false positives",
                  static_cast<unsigned long long>(total), watched.port(0),
                  static_cast<unsigned long long>(false_positives));
    std::printf("lane_rate_false_positive: %s\n", text);
    // a frame lost before its lookup meets no false positive
    bench.checks.expect(false_positives + total >= 150, "case_setup", text);
    bench.checks.expect(total == 0, "rate_lost", text);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// A lone 64-byte frame of an established flow on an idle card, with LATENCY_LIMIT lowered one cycle
// at a time from its default until the frame is dropped. Each kept frame must leave within
// LATENCY_LIMIT + 24 core cycles, from the last FCS nibble on RXD to the first destination address
// nibble on TXD.
void latency_limit_step(Bench& bench) {
    Flow flow = bench.new_flow(0, PROTO_UDP);
    open_flow(bench, flow);
    bench.scoreboard.set_overload(0, true);
    uint32_t drops = bench.read(port_addr(0, PORT_DROP_LATENCY_ADDR));

    uint32_t dropped_at = 0;
    double worst_over = -1e9;
    for (uint32_t limit = LATENCY_LIMIT_DEFAULT; limit > 0; --limit) {
        bench.write(LATENCY_LIMIT_ADDR, limit);
        bench.run_for(us(1));
        uint64_t id = bench.send(flow, FrameSpec());
        bench.drain();
        bench.run_for(us(4));
        const Record& record = bench.scoreboard.record(id);
        bench.checks.expect(record.verdict && record.code == ngh::V_FWD_HIT, "case_setup",
                            "frame " + std::to_string(id) + " is not a hit in the model");
        if (!record.seen) {
            dropped_at = limit;
            break;
        }

        // The source ends a frame at the RXC edge of its last byte, 4 ns before the high FCS nibble.
        // The sink stamps a frame 6 ns after the TXC edge of its first preamble nibble, and the
        // destination address starts eight bytes later.
        double first_out = static_cast<double>(record.out_start) * 1e-3 - 6.0 + 64.0;
        double last_in = static_cast<double>(record.end) * 1e-3 + 4.0;
        double cycles = (first_out - last_in) / CORE_NS;
        double over = cycles - static_cast<double>(limit);
        worst_over = std::max(worst_over, over);
        char text[160];
        std::snprintf(text, sizeof text, "limit %u: frame %llu left %.1f cycles (%.0f ns) after its last FCS nibble, "
                      "limit + %.1f", limit, static_cast<unsigned long long>(id), cycles, first_out - last_in, over);
        if (over > 24.0 || limit == LATENCY_LIMIT_DEFAULT)
            std::printf("latency_limit_step: %s\n", text);
        bench.checks.expect(over <= 24.0, "latency_limit", text);
    }

    drops = bench.read(port_addr(0, PORT_DROP_LATENCY_ADDR)) - drops;
    char text[160];
    std::snprintf(text, sizeof text, "just kept at LATENCY_LIMIT %u, dropped at %u (DROP_LATENCY +%u), at most limit "
                  "+ %.1f cycles", dropped_at + 1, dropped_at, drops, worst_over);
    std::printf("latency_limit_step: %s\n", text);
    bench.checks.expect(dropped_at > 0 && drops == 1, "latency_limit", text);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

}  // namespace

std::vector<Case> rate_cases() {
    return {
        {"lane_rate_rx_fast", "line rate, receive clocks 100 ppm fast and the reference 100 ppm slow",
         lane_rate_rx_fast, receive_fast},
        {"lane_rate_tx_fast", "line rate, receive clocks 100 ppm slow and the reference 100 ppm fast",
         lane_rate_tx_fast, transmit_fast},
        {"lane_rate_new_flows", "line rate with a new flow every twelfth frame of each inside port",
         lane_rate_new_flows, nominal_clocks},
        {"lane_rate_false_positive", "line rate on a flow whose every lookup meets a false positive",
         lane_rate_false_positive, nominal_clocks},
        {"latency_limit_step", "a lone frame kept just inside a lowered LATENCY_LIMIT", latency_limit_step,
         nominal_clocks},
    };
}

}  // namespace tb
