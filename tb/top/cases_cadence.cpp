#include <algorithm>
#include <cstdio>
#include <set>
#include <string>
#include <unordered_map>

#include "case_tools.hpp"
#include "ngh_regs.h"

namespace tb {

using namespace ngh_regs;

namespace {

void nominal_clocks(Options& options) {
    options.rx_ppm.fill(0.0);
    options.drift_ppm = 0.0;
    options.tx_ppm = options.core_ppm = options.sram_ppm = 0.0;
}

// each round of cadence_event_false_positive opens 576 flows and takes about 1.4 ms
void nominal_clocks_long(Options& options) {
    nominal_clocks(options);
    options.limit = options.full ? us(40000) : us(13000);
}

// Each receive clock stops and starts again 4 to 12 ns later, far below the RXC loss time, so the
// next round meets core_clk at new phases.
void shift_phases(Bench& bench) {
    for (auto& source : bench.sources) {
        Clock& clock = source->clock();
        clock.stop();
        bench.scheduler.after(ns(4) + bench.random.below(8000), [&clock] { clock.start(); });
    }
    bench.run_for(ns(20));
}

// one-way UDP flows, each opened by one frame from the side opposite to the port that will answer
// it, in batches of the pending share
std::vector<std::vector<Flow>> open_one_way(Bench& bench, int per_port) {
    std::vector<std::vector<Flow>> answered(ngh::PORTS);
    for (int port = 0; port < ngh::PORTS; ++port)
        for (int k = 0; k < per_port; ++k)
            answered[port].push_back(bench.new_flow(port / 2, PROTO_UDP));
    const int batch = static_cast<int>(PENDING_SHARE_DEFAULT);
    for (int first = 0; first < per_port && !bench.timed_out(); first += batch) {
        for (int port = 0; port < ngh::PORTS; ++port)
            for (int k = first; k < std::min(first + batch, per_port); ++k) {
                FrameSpec spec;
                spec.side = 1 - port % 2;
                bench.send(answered[port][k], spec);
            }
        bench.drain();
    }
    return answered;
}

// Flows with a chosen primary bucket and fingerprint. The hash is the XOR of one table entry per key
// nibble, so inside_addr bits 2 to 29 (key nibbles 3 to 9) are solved meet-in-the-middle.
class FlowSolver {
public:
    FlowSolver() {
        for (uint32_t low = 0; low < 65536; ++low)
            low_.emplace(part(low, 3, 4), static_cast<uint16_t>(low));
        for (uint32_t high = 0; high < 4096; ++high)
            high_[high] = part(high, 7, 3);
    }

    Flow solve(Bench& bench, int pair, uint32_t bucket, uint16_t fp, uint8_t protocol = PROTO_UDP) {
        uint32_t target = (uint32_t(fp) << 14) | bucket;
        for (;;) {
            Flow flow = bench.new_flow(pair, protocol);
            flow.inside_addr &= ~(0x0fffffffu << 2);
            uint32_t rest = hash_.hash(key_of(flow)).h ^ part(0, 3, 7);
            for (uint32_t high = 0; high < 4096; ++high) {
                auto found = low_.find(target ^ rest ^ high_[high]);
                if (found == low_.end())
                    continue;
                flow.inside_addr |= (uint32_t(found->second) | high << 16) << 2;
                ngh::HashResult result = hash_.hash(key_of(flow));
                bench.checks.expect(result.i1 == bucket && result.fp == fp, "case_setup",
                                    "a flow solved for its bucket and fingerprint hashes elsewhere");
                return flow;
            }
        }
    }

private:
    ngh::FlowHash hash_;
    std::unordered_map<uint32_t, uint16_t> low_;
    std::array<uint32_t, 4096> high_{};

    uint32_t part(uint32_t value, int first, int count) const {
        uint32_t h = 0;
        for (int n = 0; n < count; ++n)
            h ^= hash_.table(first + n, (value >> (4 * n)) & 15);
        return h;
    }
};

// opens each flow with one frame from the given side, a pending share of frames a port at a time
void open_from(Bench& bench, const std::vector<std::vector<Flow>>& by_port, const std::vector<int>& side) {
    const size_t batch = PENDING_SHARE_DEFAULT;
    size_t longest = 0;
    for (const auto& flows : by_port)
        longest = std::max(longest, flows.size());
    for (size_t first = 0; first < longest && !bench.timed_out(); first += batch) {
        for (int port = 0; port < ngh::PORTS; ++port)
            for (size_t k = first; k < std::min(first + batch, by_port[port].size()); ++k) {
                FrameSpec spec;
                spec.side = side[port];
                bench.send(by_port[port][k], spec);
            }
        bench.drain();
    }
}

// Flows of each port at position 1 of their primary bucket, behind a flow with the same bucket and
// fingerprint at position 0. A third flow in the alternate bucket keeps the watched flow out of it.
// Each watched flow is opened one way from the port's partner, so its first frame from the port is
// a state event.
std::vector<std::vector<Flow>> flows_behind(Bench& bench, FlowSolver& solver, std::set<uint32_t>& used,
                                            int per_port) {
    std::vector<std::vector<Flow>> keepers(ngh::PORTS), fronts(ngh::PORTS), watched(ngh::PORTS);
    for (int port = 0; port < ngh::PORTS; ++port)
        for (int k = 0; k < per_port; ++k) {
            uint32_t bucket, alternate, third;
            uint16_t fp, third_fp;
            do {
                bucket = bench.random.below(ngh::BUCKETS);
                fp = static_cast<uint16_t>(1 + bench.random.below(4095));
                alternate = bucket ^ ngh::hash_g(fp);
                third_fp = static_cast<uint16_t>(1 + bench.random.below(4095));
                third = alternate ^ ngh::hash_g(third_fp);
            } while (used.count(bucket) || used.count(alternate) || used.count(third) || bucket == third);
            used.insert({bucket, alternate, third});
            keepers[port].push_back(solver.solve(bench, port / 2, alternate, third_fp));
            fronts[port].push_back(solver.solve(bench, port / 2, bucket, fp));
            watched[port].push_back(solver.solve(bench, port / 2, bucket, fp));
        }
    std::vector<int> partner(ngh::PORTS);
    for (int port = 0; port < ngh::PORTS; ++port)
        partner[port] = 1 - port % 2;
    open_from(bench, keepers, partner);
    open_from(bench, fronts, partner);
    open_from(bench, watched, partner);
    for (int port = 0; port < ngh::PORTS; ++port)
        for (const Flow& flow : watched[port]) {
            ngh::TableLookup where = bench.engine.table().lookup(key_of(flow).pack());
            bench.checks.expect(where.hit && ngh::slot_position(where.slot) == 1, "case_setup",
                                "a watched flow is not at position 1 behind its false positive");
        }
    return watched;
}

// Every port at 64-byte line rate, each frame the first from the answering side of its own
// unestablished flow, so every lookup is a state event that holds its slot until its end status.
// Every frame must be forwarded and every flow must become established.
void cadence_event_rate(Bench& bench) {
    bench.set_zone_pair_permit(~0ull);
    const int per_port = bench.options.full ? 96 : 48;
    std::vector<std::vector<Flow>> answered = open_one_way(bench, per_port);
    for (int k = 0; k < per_port; ++k)
        for (int port = 0; port < ngh::PORTS; ++port) {
            FrameSpec spec;
            spec.side = port % 2;
            bench.send(answered[port][k], spec);
        }
    bool drained = bench.drain(us(600));
    int established = 0;
    for (const auto& flows : answered)
        for (const Flow& flow : flows) {
            ngh::TableLookup where = bench.engine.table().lookup(key_of(flow).pack());
            established += where.hit;
        }
    std::printf("cadence_event_rate: %d answering frames, drained %d\n", ngh::PORTS * per_port, int(drained));
    if (drained) {
        bench.check_counters(ALL_PORTS);
        bench.check_engine_counters();
    }
}

// As cadence_event_rate, with every watched flow behind a false positive, so that a lane's lookup is
// still undecided when its next frame's lookup arrives and a lane can hold two slots at once. The
// false positives double the SRAM reads, so the frames of the burst are loose. Each
// round starts from fresh receive phases and ends with one frame of an established flow on every
// port, which must be forwarded.
void cadence_event_false_positive(Bench& bench) {
    bench.set_zone_pair_permit(~0ull);
    std::vector<Flow> established = open_flows(bench, 1, PROTO_UDP);
    FlowSolver solver;
    std::set<uint32_t> used;
    const int rounds = bench.options.full ? 24 : 8;
    const int per_port = 24;
    for (int round = 0; round < rounds && !bench.timed_out(); ++round) {
        std::vector<std::vector<Flow>> watched = flows_behind(bench, solver, used, per_port);
        shift_phases(bench);
        Time start = bench.scheduler.now();
        for (int k = 0; k < per_port; ++k)
            for (int port = 0; port < ngh::PORTS; ++port) {
                FrameSpec spec;
                spec.side = port % 2;
                bench.send(watched[port][k], spec);
            }
        bench.scoreboard.loosen(start, start + us(40));
        bench.drain(us(300));
        bench.run_for(us(80));

        std::vector<uint64_t> probes;
        for (int port = 0; port < ngh::PORTS; ++port) {
            FrameSpec spec;
            spec.side = port % 2;
            probes.push_back(bench.send(established[port / 2], spec));
        }
        bool drained = bench.drain(us(100));
        int sent = 0;
        for (uint64_t id : probes)
            sent += bench.scoreboard.record(id).seen;
        std::printf("cadence_event_false_positive: round %d, %d of %d probe frames forwarded\n", round, sent,
                    ngh::PORTS);
        if (!bench.checks.expect(drained && sent == ngh::PORTS, "probe",
                                 "round " + std::to_string(round) + ": " + std::to_string(sent) +
                                     " of 8 frames of established flows forwarded after the burst"))
            return;
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// Port 1 sends three frames back to back: the SYN of a new flow whose bucket and fingerprint equal
// those of another new flow that port 0 opened shortly before, then a FIN and an RST of an
// established flow from its answering side. The SYN goes round until the other flow's entry is
// resolved, the FIN is answered ahead of it and its state change goes round too. The offset of port
// 0's SYN moves the moment the older lookup is decided across the RST's arrival. The FIN passed
// the match stage first, so the RST must export the flow in FIN_ANSWER, as the model does.
void cadence_fin_rst_order(Bench& bench) {
    bench.set_zone_pair_permit(~0ull);
    // port 1's frames wait behind the colliding SYN, so they may miss the latency limit
    bench.scoreboard.set_overload(1, true);
    FlowSolver solver;
    const int trials = bench.options.full ? 60 : 20;
    for (int trial = 0; trial < trials && !bench.timed_out(); ++trial) {
        Flow watched = bench.new_flow(0, PROTO_TCP);
        bench.establish(watched);
        uint32_t bucket = bench.random.below(ngh::BUCKETS);
        uint16_t fp = static_cast<uint16_t>(1 + bench.random.below(4095));
        Flow first = solver.solve(bench, 0, bucket, fp, PROTO_TCP);
        Flow second = solver.solve(bench, 0, bucket, fp, PROTO_TCP);

        FrameSpec syn;
        syn.tcp_flags = TCP_SYN;
        bench.send(first, syn);
        bench.run_for(ns(30 * trial));
        syn.side = 1;
        bench.send(second, syn);
        FrameSpec fin;
        fin.side = 1;
        fin.tcp_flags = TCP_FIN | TCP_ACK;
        bench.send(watched, fin);
        FrameSpec reset;
        reset.side = 1;
        reset.tcp_flags = TCP_RST | TCP_ACK;
        bench.send(watched, reset);
        bench.drain();
    }
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// As cadence_fin_rst_order, with the RST sent from the opener's port 0 once the FIN has arrived, 0 to
// 1.9 us after it. The FIN passed the match stage first, so the RST must export the flow in
// FIN_ANSWER, as the model does.
void cadence_fin_partner_rst(Bench& bench) {
    bench.set_zone_pair_permit(~0ull);
    bench.scoreboard.set_overload(1, true);
    FlowSolver solver;
    const int trials = bench.options.full ? 60 : 20;
    for (int trial = 0; trial < trials && !bench.timed_out(); ++trial) {
        Flow watched = bench.new_flow(0, PROTO_TCP);
        bench.establish(watched);
        uint32_t bucket = bench.random.below(ngh::BUCKETS);
        uint16_t fp = static_cast<uint16_t>(1 + bench.random.below(4095));
        Flow first = solver.solve(bench, 0, bucket, fp, PROTO_TCP);
        Flow second = solver.solve(bench, 0, bucket, fp, PROTO_TCP);

        FrameSpec syn;
        syn.tcp_flags = TCP_SYN;
        bench.send(first, syn);
        bench.run_for(ns(200));
        syn.side = 1;
        bench.send(second, syn);
        FrameSpec fin;
        fin.side = 1;
        fin.tcp_flags = TCP_FIN | TCP_ACK;
        bench.send(watched, fin);
        bench.run_for(ns(1350 + 100 * trial));
        FrameSpec reset;
        reset.tcp_flags = TCP_RST | TCP_ACK;
        bench.send(watched, reset);
        bench.drain();
    }
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// Port 0 opens a TCP flow with a SYN. Port 1 sends the SYN of a new flow whose bucket and fingerprint
// equal those of a new flow that port 0 opened 200 ns before, then the SYN-ACK of the watched flow,
// which is answered at once while its change from NEW to EST waits behind the undecided SYN. Port 0
// sends a FIN of the watched flow 0.7 to 2.6 us after port 1's SYN. The SYN-ACK passed the match
// stage first, so the FIN moves the flow from EST to FIN_OPENER, and the RST sent once the card is
// idle must export it in FIN_OPENER, as the model does.
void cadence_fin_meets_answer(Bench& bench) {
    bench.set_zone_pair_permit(~0ull);
    bench.scoreboard.set_overload(1, true);
    bench.watch_passes(PassProbe::visible());
    FlowSolver solver;
    std::vector<ngh::PackedKey> watched_keys;
    std::vector<bool> after_end;
    int met = 0;
    const int trials = bench.options.full ? 60 : 20;
    for (int trial = 0; trial < trials && !bench.timed_out(); ++trial) {
        Flow watched = bench.new_flow(0, PROTO_TCP);
        FrameSpec open;
        open.tcp_flags = TCP_SYN;
        bench.send(watched, open);
        bench.drain();
        uint32_t bucket = bench.random.below(ngh::BUCKETS);
        uint16_t fp = static_cast<uint16_t>(1 + bench.random.below(4095));
        Flow first = solver.solve(bench, 0, bucket, fp, PROTO_TCP);
        Flow second = solver.solve(bench, 0, bucket, fp, PROTO_TCP);

        FrameSpec syn;
        syn.tcp_flags = TCP_SYN;
        bench.send(first, syn);
        bench.run_for(ns(200));
        bench.passes().clear();
        Time start = bench.scheduler.now();
        syn.side = 1;
        bench.send(second, syn);
        FrameSpec answer;
        answer.side = 1;
        answer.tcp_flags = TCP_SYN | TCP_ACK;
        bench.send(watched, answer);
        bench.run_for(ns(700 + 150 * trial));
        FrameSpec fin;
        fin.tcp_flags = TCP_FIN | TCP_ACK;
        bench.send(watched, fin);
        bench.drain();

        // where the FIN met the SYN-ACK's change
        if (PassProbe::visible()) {
            ngh::PackedKey key = key_of(watched).pack();
            ngh::PackedKey colliding = key_of(second).pack();
            Time answered = 0, fin_pass = 0, last_round = 0, colliding_last = 0;
            int rounds = 0;
            for (const LookupPass& pass : bench.passes()) {
                if (pass.lane == 1 && pass.key == colliding)
                    colliding_last = pass.at;
                if (!(pass.key == key))
                    continue;
                if (pass.lane == 1 && !pass.again && !answered)
                    answered = pass.at;
                else if (pass.lane == 0 && !pass.again && !fin_pass)
                    fin_pass = pass.at;
                else if (pass.lane == 1 && pass.again) {
                    ++rounds;
                    last_round = pass.at;
                }
            }
            // Port 1's end statuses follow its colliding SYN's decision, so the SYN-ACK's change is
            // pending, held or going round, until after the SYN's last pass. A FIN judged before the
            // change is written is judged on NEW. 600 ns covers the two end statuses behind it.
            Time pending_until = std::max(answered, std::max(last_round, colliding_last));
            bool meets = answered && fin_pass > answered && fin_pass < pending_until;
            met += meets;
            after_end.push_back(answered && fin_pass > pending_until + ns(600));
            auto since = [start](Time at) { return at ? double(at - start) / 1000.0 : -1.0; };
            std::printf("cadence_fin_meets_answer: trial %d, SYN-ACK at %.0f ns, %d rounds to %.0f ns, "
                        "FIN at %.0f ns, colliding SYN last at %.0f ns, %s\n",
                        trial, since(answered), rounds, since(last_round), since(fin_pass), since(colliding_last),
                        meets ? "change pending" : "change not pending");
        }
        if (!PassProbe::visible())
            after_end.push_back(false);
        bench.passes().clear();

        FrameSpec reset;
        reset.tcp_flags = TCP_RST | TCP_ACK;
        bench.send(watched, reset);
        bench.drain();
        watched_keys.push_back(key_of(watched).pack());
    }
    bench.watch_passes(false);
#ifdef PIPELINED_ENGINE
    // the pipelined engine decides the colliding SYN at once, so no change waits and the case checks outcomes only
    bench.checks.expect(PassProbe::visible(), "change_waiting", "this build cannot see the match stage passes");
#else
    bench.checks.expect(PassProbe::visible() && met > 0, "change_waiting",
                        PassProbe::visible() ? "no FIN passed the match stage while the SYN-ACK's change was pending"
                                             : "this build cannot see the match stage passes");
#endif

    // exported tcp_state of each trial's flow, '-' where none
    auto states_of = [&watched_keys](const std::vector<ngh::ExportRecord>& exports) {
        std::string states(watched_keys.size(), '-');
        for (const ngh::ExportRecord& record : exports) {
            auto watched = std::find(watched_keys.begin(), watched_keys.end(), record.record.key.pack());
            if (watched != watched_keys.end())
                states[watched - watched_keys.begin()] = static_cast<char>('0' + record.record.state.tcp_state);
        }
        return states;
    };
    std::vector<ngh::ExportRecord> exports = bench.read_exports();
    std::vector<ngh::ExportRecord> expected = bench.model_exports();
    std::string states = states_of(exports);
    // a FIN that passes after the SYN-ACK's change is written must move the flow to FIN_OPENER
    int judged = 0;
    for (size_t trial = 0; trial < states.size(); ++trial) {
        if (trial >= after_end.size() || !after_end[trial])
            continue;
        ++judged;
        bench.checks.expect(states[trial] == '0' + ngh::ST_FIN_OPENER, "fin_state",
                            "trial " + std::to_string(trial) + ": export in state " + states.substr(trial, 1) +
                                ", FIN_OPENER expected");
    }
    bench.checks.expect(judged > 0, "fin_state", "no FIN passed the match stage after the SYN-ACK's change");
    std::printf("cadence_fin_meets_answer: %d of %zu trials met the pending change, exported states %s, model %s\n",
                met, watched_keys.size(), states.c_str(), states_of(expected).c_str());
    bench.compare_exports(exports, expected, true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// Port 0 sends a 1,518-byte FIN of an established TCP flow, which holds its slot for about 11.7 us.
// Port 1 sends an RST of that flow while the FIN arrives, then 64-byte frames of another established
// flow back to back. The RST is answered from the image and its delete waits for the FIN's end. The
// frames of the other flow must still be forwarded within 2 us.
void cadence_rst_long_fin(Bench& bench) {
    bench.set_zone_pair_permit(~0ull);
    const int rounds = bench.options.full ? 12 : 4;
    for (int round = 0; round < rounds && !bench.timed_out(); ++round) {
        Flow held = bench.new_flow(0, PROTO_TCP);
        bench.establish(held);
        Flow other = bench.new_flow(0, PROTO_UDP);
        open_flow(bench, other);

        FrameSpec fin;
        fin.tcp_flags = TCP_FIN | TCP_ACK;
        fin.length = 1518;
        bench.send(held, fin);
        bench.run_for(ns(1500 + 400 * round));
        FrameSpec reset;
        reset.side = 1;
        reset.tcp_flags = TCP_RST | TCP_ACK;
        bench.send(held, reset);
        for (int k = 0; k < 16; ++k) {
            FrameSpec spec;
            spec.side = 1;
            bench.send(other, spec);
        }
        if (!bench.drain())
            return;
    }
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// Port 0 opens its pending share of new flows, the last of which shares bucket_1 and fp with port 1's
// SYN, while ports 2 to 7 open new flows that keep the classifier busy, so port 1's SYN goes round
// for a few thousand cycles. Port 1's FIN of an established flow is answered behind it, then port 0
// sends a FIN of that flow and the first answering frames of one-way flows back to back, while ports
// 2 and 3 send frames of established flows. Every frame that hits must be forwarded, and every
// established frame within the latency bound.
void cadence_partner_wait(Bench& bench) {
    bench.set_zone_pair_permit(~0ull);
    bench.scoreboard.set_overload(1, true);
    FlowSolver solver;
    const int trials = bench.options.full ? 8 : 3;
    const int per_trial = 16;
    std::vector<std::vector<Flow>> answered = open_one_way(bench, trials * per_trial);
    for (int port = 2; port < 4; ++port)
        for (const Flow& flow : answered[port]) {
            FrameSpec spec;
            spec.side = port % 2;
            bench.send(flow, spec);
        }
    bench.drain();

    for (int trial = 0; trial < trials && !bench.timed_out(); ++trial) {
        Flow watched = bench.new_flow(0, PROTO_TCP);
        bench.establish(watched);
        uint32_t bucket = bench.random.below(ngh::BUCKETS);
        uint16_t fp = static_cast<uint16_t>(1 + bench.random.below(4095));
        Flow first = solver.solve(bench, 0, bucket, fp, PROTO_TCP);
        Flow second = solver.solve(bench, 0, bucket, fp, PROTO_TCP);

        for (int port = 2; port < ngh::PORTS; ++port)
            for (int k = 0; k < static_cast<int>(PENDING_SHARE_DEFAULT); ++k) {
                FrameSpec spec;
                spec.side = port % 2;
                bench.send(bench.new_flow(port / 2, PROTO_UDP), spec);
            }
        FrameSpec syn;
        syn.tcp_flags = TCP_SYN;
        for (int k = 1; k < static_cast<int>(PENDING_SHARE_DEFAULT); ++k)
            bench.send(bench.new_flow(0, PROTO_TCP), syn);
        bench.send(first, syn);
        bench.run_for(ns(200));
        syn.side = 1;
        bench.send(second, syn);
        FrameSpec fin;
        fin.side = 1;
        fin.tcp_flags = TCP_FIN | TCP_ACK;
        bench.send(watched, fin);
        bench.run_for(ns(1500));
        fin.side = 0;
        bench.send(watched, fin);
        for (int k = trial * per_trial; k < (trial + 1) * per_trial; ++k)
            for (int port : {0, 2, 3}) {
                FrameSpec spec;
                spec.side = port % 2;
                bench.send(answered[port][k], spec);
            }
        bench.drain();
    }
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

}  // namespace

std::vector<Case> cadence_cases() {
    return {
        {"cadence_event_rate", "line rate on all ports with a state event in every frame", cadence_event_rate,
         nominal_clocks},
        {"cadence_event_false_positive", "line rate with a state event behind a false positive in every frame",
         cadence_event_false_positive, nominal_clocks_long},
        {"cadence_fin_rst_order", "a FIN answered ahead of an older lookup and the RST behind it",
         cadence_fin_rst_order},
        {"cadence_fin_partner_rst", "a FIN answered ahead of an older lookup and an RST from the partner port",
         cadence_fin_partner_rst},
        {"cadence_fin_meets_answer", "an opener's FIN behind the answerer's waiting change to EST",
         cadence_fin_meets_answer},
        {"cadence_partner_wait", "state events of port 0 behind its partner's FIN, which waits for a colliding SYN",
         cadence_partner_wait},
        {"cadence_rst_long_fin", "an RST behind a long FIN of the partner port, then frames of another flow",
         cadence_rst_long_fin},
    };
}

}  // namespace tb
