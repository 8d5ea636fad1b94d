#include <algorithm>
#include <cmath>
#include <cstdio>

#include "case_tools.hpp"
#include "ngh_regs.h"

namespace tb {

using namespace ngh_regs;

namespace {

// the first frame of every flow, then the answers, each batch drained
void open_all(Bench& bench, const std::vector<Flow>& flows) {
    for (int side = 0; side < 2; ++side) {
        for (const Flow& flow : flows) {
            FrameSpec spec;
            spec.side = side;
            if (flow.protocol == PROTO_TCP)
                spec.tcp_flags = side ? TCP_SYN | TCP_ACK : TCP_SYN;
            bench.send(flow, spec);
        }
        bench.drain();
    }
}

void send_one(Bench& bench, const Flow& flow, int side, uint8_t flags = TCP_ACK) {
    FrameSpec spec;
    spec.side = side;
    spec.tcp_flags = flags;
    bench.send(flow, spec);
}

uint32_t port_counter(Bench& bench, int port, uint16_t offset) { return bench.read(port_addr(port, offset)); }

void aging(Bench& bench) {
    bench.set_timeouts(1, 2, 2, 1);
    std::vector<Flow> datagrams;
    std::vector<Flow> streams;
    std::vector<Flow> fresh;
    std::vector<Flow> denied;
    std::vector<Flow> closing;
    for (int pair = 0; pair < ngh::PAIRS; ++pair) {
        datagrams.push_back(bench.new_flow(pair, PROTO_UDP));
        datagrams.push_back(bench.new_flow(pair, PROTO_ICMP));
        streams.push_back(bench.new_flow(pair, PROTO_TCP));
        fresh.push_back(bench.new_flow(pair, pair & 1 ? PROTO_TCP : PROTO_UDP));
        denied.push_back(bench.new_flow(pair, PROTO_UDP));
        closing.push_back(bench.new_flow(pair, PROTO_TCP));
    }
    open_all(bench, datagrams);
    std::vector<Flow> tcp = streams;
    tcp.insert(tcp.end(), closing.begin(), closing.end());
    open_all(bench, tcp);
    for (const Flow& flow : fresh)
        send_one(bench, flow, 0, TCP_SYN);
    for (const Flow& flow : denied)
        send_one(bench, flow, 1);
    bench.drain();
    for (int side = 0; side < 2; ++side) {
        for (const Flow& flow : closing)
            send_one(bench, flow, side, TCP_FIN | TCP_ACK);
        bench.drain();
    }

    // first tick: new flows, deny records and closing flows pass their timeout of one tick
    uint64_t deletes = bench.model_engine_count(AGE_DELETES_ADDR);
    bench.tick();
    bench.wait_sweep();
    bench.checks.expect(bench.model_engine_count(AGE_DELETES_ADDR) - deletes == 12, "case_setup",
                        "the model did not age the twelve short-lived flows");
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);

    // refresh every other established flow, the rest expire at the second tick
    for (size_t k = 0; k < datagrams.size(); k += 2)
        send_one(bench, datagrams[k], 1);
    for (size_t k = 0; k < streams.size(); k += 2)
        send_one(bench, streams[k], 1);
    bench.drain();
    bench.tick();
    bench.wait_sweep();
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);

    // aged flows are unknown again, refreshed ones still hit
    for (const Flow& flow : datagrams)
        send_one(bench, flow, 1);
    for (const Flow& flow : streams)
        send_one(bench, flow, 0);
    for (const Flow& flow : closing)
        send_one(bench, flow, 0);
    bench.drain();

    bench.checks.expect(bench.read(EXPORT_LOST_ADDR) == 0, "export_lost", "EXPORT_LOST counted with room in the FIFO");
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// RSTs of two flows on two pairs end 0 to 11 half core cycles apart, so their deletes reach the
// export FIFO a few cycles apart. The FIFO is never read and holds at most 24 records.
void export_back_to_back(Bench& bench) {
    const int rounds = 12;
    std::vector<std::array<Flow, 2>> flows;
    for (int round = 0; round < rounds; ++round) {
        int pair = round % 2 ? 2 : 0;
        flows.push_back({bench.new_flow(pair, PROTO_TCP), bench.new_flow(pair + 1, PROTO_TCP)});
    }
    for (const auto& both : flows)
        for (const Flow& flow : both)
            bench.establish(flow);
    uint64_t deletes = bench.chip_engine_count(RST_DELETES_ADDR);
    uint32_t lost = bench.read(EXPORT_LOST_ADDR);

    const double half_cycle = 1e6 / 75.0 / 2.0;
    FrameSpec rst;
    rst.tcp_flags = TCP_RST | TCP_ACK;
    std::string apart;
    for (int round = 0; round < rounds; ++round) {
        uint64_t first = bench.send(flows[round][0], rst);
        bench.run_for(static_cast<Time>(std::llround(round * half_cycle)));
        uint64_t second = bench.send(flows[round][1], rst);
        bench.drain();
        double ends = (static_cast<double>(bench.scoreboard.record(second).end) -
                       static_cast<double>(bench.scoreboard.record(first).end)) / half_cycle;
        char text[16];
        std::snprintf(text, sizeof text, " %.1f", ends);
        apart += text;
        bench.checks.expect(std::fabs(ends) < 13.0, "case_setup",
                            "the RSTs of round " + std::to_string(round) + " ended" + text + " half cycles apart");
    }
    std::printf("export_back_to_back: RST ends apart, in half core cycles:%s\n", apart.c_str());

    uint64_t deleted = bench.chip_engine_count(RST_DELETES_ADDR) - deletes;
    uint32_t status = bench.read(EXPORT_STATUS_ADDR);
    uint32_t waiting = (status >> EXPORT_STATUS_RECORDS_LSB) & 0xFF;
    uint32_t dropped = bench.read(EXPORT_LOST_ADDR) - lost;
    char text[160];
    std::snprintf(text, sizeof text, "RST_DELETES %llu, %u records waiting, EXPORT_LOST %u, expected 24, 24 and 0",
                  static_cast<unsigned long long>(deleted), waiting, dropped);
    std::printf("export_back_to_back: %s\n", text);
    bench.checks.expect(deleted == 2 * rounds, "export_count", text);
    bench.checks.expect(waiting == 2 * rounds, "export_count", text);
    bench.checks.expect(dropped == 0, "export_lost", text);
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);

    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// The pipelined engine keeps a deny record pending until its insert is visible, after its frame has
// been answered, so a drain alone can leave the port's share full for the next misses.
void drain_inserts(Bench& bench) {
    bench.drain();
    bench.run_until([&] { return bench.engine.pending_entries() == 0; }, us(400), "inserts of the pending entries");
}

// deletes outrun the host, established traffic runs through the sweep
void export_loss(Bench& bench) {
    bench.set_timeouts(1, 120, 1800, 10);
    std::vector<Flow> busy = open_flows(bench, 2, PROTO_UDP);

    // inside ports open permitted flows, outside ports leave deny records, all of them unestablished
    int target = bench.options.full ? 700 : 300;
    for (int made = 0; made < target;) {
        for (int port = 0; port < ngh::PORTS && made < target; ++port, ++made)
            send_one(bench, bench.new_flow(port / 2, PROTO_UDP), port % 2);
        if (made % (ngh::PORTS * static_cast<int>(PENDING_SHARE_DEFAULT)) == 0)
            drain_inserts(bench);
    }
    drain_inserts(bench);
    uint32_t lost_before = bench.read(EXPORT_LOST_ADDR);
    uint64_t aged_before = bench.chip_engine_count(AGE_DELETES_ADDR);
    bench.model_exports();

    // 64-byte frames at line rate for as long as the sweep runs
    int per_port = static_cast<int>(bench.options.sweep / ns(672)) + 20;
    blast(bench, busy, per_port, 64, 64);
    bench.tick();

    std::vector<ngh::ExportRecord> drained;
    size_t most = 0;
    while (bench.scheduler.now() < bench.last_tick() + bench.options.sweep && !bench.timed_out()) {
        std::vector<ngh::ExportRecord> one = bench.read_exports(1);
        drained.insert(drained.end(), one.begin(), one.end());
        uint32_t status = bench.read(EXPORT_STATUS_ADDR);
        most = std::max<size_t>(most, (status >> EXPORT_STATUS_RECORDS_LSB) & 0xFF);
    }
    bench.drain(us(600));
    bench.wait_sweep();
    // under line-rate traffic the sweep runs longer than an idle one
    Time end = bench.scheduler.now() + us(2000);
    while (bench.chip_engine_count(AGE_DELETES_ADDR) - aged_before < static_cast<uint64_t>(target) &&
           bench.scheduler.now() < end && !bench.timed_out())
        bench.run_for(us(50));
    std::vector<ngh::ExportRecord> model = bench.model_exports();
    bench.checks.expect(model.size() == static_cast<size_t>(target), "case_setup",
                        "the model aged " + std::to_string(model.size()) + " flows, not " + std::to_string(target));

    uint32_t status = bench.read(EXPORT_STATUS_ADDR);
    size_t left = (status >> EXPORT_STATUS_RECORDS_LSB) & 0xFF;
    most = std::max(most, left);
    uint64_t lost = bench.read(EXPORT_LOST_ADDR) - lost_before;
    uint64_t aged = bench.chip_engine_count(AGE_DELETES_ADDR) - aged_before;
    char text[160];
    std::snprintf(text, sizeof text, "%zu drained + %zu waiting + %llu lost, %llu aged (most waiting %zu)",
                  drained.size(), left, static_cast<unsigned long long>(lost), static_cast<unsigned long long>(aged),
                  most);
    std::printf("export_loss: %s\n", text);
    bench.checks.expect(aged == static_cast<uint64_t>(target), "export_count", text);
    bench.checks.expect(drained.size() + left + lost == aged, "export_count", text);
    bench.checks.expect(lost > 0, "export_lost", std::string("no record lost, ") + text);
    bench.checks.expect(((status >> EXPORT_STATUS_FULL_LSB) & 1) == (lost > 0 && left == most), "export_full",
                        std::string("EXPORT_STATUS.FULL disagrees with the records waiting, ") + text);
    bench.compare_exports(drained, model, false);

    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// port 0 sends SYNs of fresh flows back to back while every other port carries established traffic
void new_flow_flood(Bench& bench) {
    const uint16_t cap = 64;
    bench.set_unest_cap(cap);
    std::vector<Flow> established = open_flows(bench, 2, PROTO_UDP);
    uint32_t cap_before = port_counter(bench, 0, PORT_DROP_CAP_ADDR);
    std::array<uint32_t, COUNTERS> drops_before{};
    for (int counter = DROP_DENY; counter <= DROP_BAD; ++counter)
        drops_before[counter] = port_counter(bench, 0, static_cast<uint16_t>(PORT_RX_FRAMES_ADDR + 4 * counter));

    int flood = bench.options.full ? 2000 : 400;
    std::vector<uint64_t> flooded;
    for (int k = 0; k < flood; ++k) {
        FrameSpec spec;
        spec.tcp_flags = TCP_SYN;
        uint64_t id = bench.send(bench.new_flow(0, PROTO_TCP), spec);
        // which SYNs win a pending entry depends on classifier timing, only their number is fixed
        bench.scoreboard.record(id).loose = true;
        flooded.push_back(id);
    }
    std::vector<Flow> newcomers;
    for (int k = 0; k < flood; ++k) {
        for (int port = 1; port < ngh::PORTS; ++port) {
            FrameSpec spec;
            spec.side = port % 2;
            if (spec.side == 0 && k % 40 == 20) {
                newcomers.push_back(bench.new_flow(port / 2, PROTO_UDP));
                bench.send(newcomers.back(), spec);
                continue;
            }
            bench.send(established[2 * (port / 2) + (k & 1)], spec);
        }
    }
    bench.drain(us(flood + 600));
    bench.run_for(us(8));

    size_t passed = 0;
    for (uint64_t id : flooded)
        passed += bench.scoreboard.record(id).seen;
    uint32_t capped = port_counter(bench, 0, PORT_DROP_CAP_ADDR) - cap_before;
    std::string drops;
    for (int counter = DROP_DENY; counter <= DROP_BAD; ++counter) {
        uint32_t count = port_counter(bench, 0, static_cast<uint16_t>(PORT_RX_FRAMES_ADDR + 4 * counter)) -
                         drops_before[counter];
        if (count)
            drops += std::string(" ") + counter_name(counter) + " " + std::to_string(count);
    }
    char text[240];
    std::snprintf(text, sizeof text, "%zu of %d flooded frames sent, port 0 drops:%s", passed, flood, drops.c_str());
    std::printf("new_flow_flood: %s\n", text);
    bench.checks.expect(passed == cap, "flood_cap", std::string("UNEST_CAP is 64, ") + text);
    bench.checks.expect(capped + passed == static_cast<size_t>(flood), "flood_cap",
                        std::string("every flooded frame not inserted must get V_DROP_CAP, ") + text);
    for (const Flow& flow : newcomers) {
        ngh::FlowRecord record;
        bench.checks.expect(bench.engine.find(key_of(flow), record), "case_setup", "model lost a newcomer");
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// Every port floods new flows among its established frames at 95 % of line rate, first a SYN
// every 10th frame, then one every 4th frame with each SYN sent twice. Every port's pending share
// stays full, so the established frames must not wait behind the room or the verdicts that the
// floods take. The SYNs that find room are released, and an established frame whose verdict
// comes just after its egress chose one may miss 2 us behind it. Such a frame is dropped at the
// latency limit, which must fall while a released frame holds the wire. The SYNs take the room
// of their misses from the chip, so that the model knows which of them were released.
void flood_all_ports(Bench& bench) {
    bench.scoreboard.set_release_drops(true);
    bench.scoreboard.set_room_from_chip(true);
    bench.set_zone_pair_permit(0x0102);
    std::vector<Flow> established = open_flows(bench, 2, PROTO_UDP);
    bench.run_for(us(4));

    const uint16_t watched[] = {PORT_DROP_CAP_ADDR, PORT_DROP_LATENCY_ADDR, PORT_DROP_BUFFER_ADDR, PORT_DROP_HOLD_ADDR};
    std::array<std::array<uint32_t, 4>, ngh::PORTS> before{};
    for (int port = 0; port < ngh::PORTS; ++port)
        for (int k = 0; k < 4; ++k)
            before[port][k] = port_counter(bench, port, watched[k]);
    uint64_t inserts_before = bench.chip_engine_count(INSERTS_ADDR);
    uint64_t fails_before = bench.chip_engine_count(INSERT_FAILS_ADDR);

    // which SYNs find room in the pending table depends on classifier timing, so they are loose
    std::vector<std::vector<uint64_t>> flood_flows;
    std::array<std::vector<uint64_t>, ngh::PORTS> flood_frames;
    auto syn = [&](int port, const Flow& flow, Impairment spaced) {
        FrameSpec spec;
        spec.side = port % 2;
        spec.tcp_flags = TCP_SYN;
        uint64_t id = bench.send(flow, spec, spaced);
        bench.scoreboard.record(id).loose = true;
        flood_frames[port].push_back(id);
        return id;
    };

    int light = bench.options.full ? 5000 : 600;
    int heavy = bench.options.full ? 3000 : 300;
    Impairment spaced;
    spaced.gap = 16;
    std::array<Flow, ngh::PORTS> repeat;
    std::array<size_t, ngh::PORTS> repeat_index{};
    for (int k = 0; k < light + heavy; ++k) {
        bool heavy_phase = k >= light;
        int slot = heavy_phase ? (k - light) % 4 : k % 10;
        for (int port = 0; port < ngh::PORTS; ++port) {
            if (!heavy_phase && slot == 5) {
                flood_flows.push_back({syn(port, bench.new_flow(port / 2, PROTO_TCP), spaced)});
                continue;
            }
            if (heavy_phase && slot == 0) {
                repeat[port] = bench.new_flow(port / 2, PROTO_TCP);
                repeat_index[port] = flood_flows.size();
                flood_flows.push_back({syn(port, repeat[port], spaced)});
                continue;
            }
            // the second SYN may find its flow still pending and be released with the first
            if (heavy_phase && slot == 2) {
                uint64_t id = syn(port, repeat[port], spaced);
                bench.scoreboard.record(id).may_release = true;
                flood_flows[repeat_index[port]].push_back(id);
                continue;
            }
            FrameSpec spec;
            spec.side = port % 2;
            bench.send(established[2 * (port / 2) + (k & 1)], spec, spaced);
        }
    }
    bench.drain(us(light + heavy + 600));
    bench.run_for(us(8));

    // The drain does not wait for loose frames, and the last flood flows can be inserted tens of
    // microseconds later, so the count waits until every flood frame has its verdict and every one
    // forwarded has left.
    auto flood_settled = [&] {
        for (const std::vector<uint64_t>& frames : flood_frames)
            for (uint64_t id : frames) {
                const Record& record = bench.scoreboard.record(id);
                bool forward = record.code == ngh::V_FWD_NEW || record.code == ngh::V_FWD_HIT;
                if (!record.verdict || (forward && !record.seen))
                    return false;
            }
        return true;
    };
    bench.run_until(flood_settled, us(200), "flood frames settling");

    // a flow with any frame sent was inserted, or failed its insert and released its frames
    uint64_t flows_sent = 0;
    for (const std::vector<uint64_t>& frames : flood_flows) {
        bool sent = false;
        for (uint64_t id : frames)
            sent = sent || bench.scoreboard.record(id).seen;
        flows_sent += sent;
    }
    uint64_t inserts = bench.chip_engine_count(INSERTS_ADDR) - inserts_before;
    uint64_t fails = bench.chip_engine_count(INSERT_FAILS_ADDR) - fails_before;

    for (int port = 0; port < ngh::PORTS; ++port) {
        std::array<uint32_t, 4> rise{};
        for (int k = 0; k < 4; ++k)
            rise[k] = port_counter(bench, port, watched[k]) - before[port][k];
        size_t sent = 0;
        for (uint64_t id : flood_frames[port])
            sent += bench.scoreboard.record(id).seen;
        size_t unsent = flood_frames[port].size() - sent;
        char text[200];
        std::snprintf(text, sizeof text,
                      "port %d %zu of %zu flood frames sent, DROP_CAP %u, DROP_LATENCY %u, DROP_BUFFER %u, DROP_HOLD %u",
                      port, sent, flood_frames[port].size(), rise[0], rise[1], rise[2], rise[3]);
        std::printf("flood_all_ports: %s\n", text);
        bench.checks.expect(rise[0] == unsent, "flood_cap", std::string("every unsent flood frame takes V_DROP_CAP, ") + text);
        bench.checks.expect(rise[2] == 0, "flood_drops", text);
        bench.checks.expect(sent > 0, "case_setup", std::string("no flood frame got through, ") + text);
    }
    char text[160];
    std::snprintf(text, sizeof text, "INSERTS %llu + INSERT_FAILS %llu, %llu of %zu flood flows with a frame sent",
                  static_cast<unsigned long long>(inserts), static_cast<unsigned long long>(fails),
                  static_cast<unsigned long long>(flows_sent), flood_flows.size());
    std::printf("flood_all_ports: %s\n", text);
    bench.checks.expect(inserts + fails == flows_sent, "flood_inserts", text);
    bench.check_counters(ALL_PORTS);
}

// New flows from all eight ports among established frames at 95 % of line rate. The 88-byte slot
// gives 1.42 Mpps a port and every 20th frame opens a flow, which makes 568,000 new flows a second.
// Every 20th frame of a port is released, and an established frame whose verdict comes just after
// its egress chose a released frame may pass the latency limit behind it, so such drops are allowed
// and each must fall while the released frame holds the wire.
void insert_rate(Bench& bench) {
    bench.scoreboard.set_release_drops(true);
    bench.set_zone_pair_permit(0x0102);
    std::vector<Flow> established = open_flows(bench, 2, PROTO_UDP);

    int per_port = bench.options.full ? 8000 : 600;
    Impairment spaced;
    spaced.gap = 16;
    for (int k = 0; k < per_port; ++k) {
        for (int port = 0; port < ngh::PORTS; ++port) {
            FrameSpec spec;
            spec.side = port % 2;
            Flow flow = established[2 * (port / 2) + (k & 1)];
            if (k % 20 == 10)
                flow = bench.new_flow(port / 2, PROTO_UDP);
            bench.send(flow, spec, spaced);
        }
    }

    // The counter is read over SPI. The window runs from before the first read to after the
    // second, so the rate comes out low by up to two reads.
    bench.run_for(us(30));
    LoadMark from = mark_load(bench);
    uint64_t inserts = bench.chip_engine_count(INSERTS_ADDR);
    uint64_t moves = bench.chip_engine_count(MOVES_ADDR);
    Time end = from.time + per_port * ns(704) - us(60);
    bench.run_for(end > bench.scheduler.now() ? end - bench.scheduler.now() : 0);
    inserts = bench.chip_engine_count(INSERTS_ADDR) - inserts;
    moves = bench.chip_engine_count(MOVES_ADDR) - moves;
    LoadMark to = mark_load(bench);
    bench.drain(us(400));

    double seconds = static_cast<double>(to.time - from.time) * 1e-12;
    double rate = static_cast<double>(inserts) / seconds;
    uint64_t least = bench.options.full ? 2000 : 100;
    char text[160];
    std::snprintf(text, sizeof text, "%llu inserts and %llu moves in %.1f us, %.0f inserts/s",
                  static_cast<unsigned long long>(inserts), static_cast<unsigned long long>(moves), seconds * 1e6,
                  rate);
    std::printf("insert_rate: %s\n", text);
    bench.checks.expect(inserts >= least, "insert_count", text);
    bench.checks.expect(rate >= bench.options.insert_floor, "insert_rate", text);
    check_sram_load(bench, from, to, "insert_rate");

    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

ngh::Rule rule_for(uint8_t protocol, uint8_t in_zone, uint8_t out_zone, bool permit) {
    ngh::Rule rule;
    rule.valid = true;
    rule.permit = permit;
    rule.protocol = protocol;
    rule.in_zone = in_zone;
    rule.out_zone = out_zone;
    return rule;
}

std::vector<ngh::Rule> rule_set(bool dns_permit) {
    std::vector<ngh::Rule> rules;
    ngh::Rule everything = rule_for(0, 0, 0, true);
    everything.valid = false;
    everything.any_in_zone = everything.any_out_zone = everything.any_protocol = true;
    rules.push_back(everything);

    ngh::Rule dns = rule_for(PROTO_UDP, 0, 1, dns_permit);
    dns.dst_port_low = dns.dst_port_high = 53;
    rules.push_back(dns);

    ngh::Rule ssh = rule_for(PROTO_TCP, 1, 0, true);
    ssh.dst_addr = 0x0A000000;
    ssh.dst_prefix = 8;
    ssh.dst_port_low = ssh.dst_port_high = 22;
    rules.push_back(ssh);

    ngh::Rule echo = rule_for(PROTO_ICMP, 1, 0, true);
    echo.dst_port_low = echo.dst_port_high = 8;
    rules.push_back(echo);

    ngh::Rule blocked = rule_for(0, 0, 1, false);
    blocked.any_protocol = true;
    blocked.src_addr = 0x0A030000;
    blocked.src_prefix = 16;
    rules.push_back(blocked);

    ngh::Rule ranged = rule_for(PROTO_UDP, 1, 0, true);
    ranged.src_port_low = 1000;
    ranged.src_port_high = 2000;
    rules.push_back(ranged);
    return rules;
}

// rules go to the inactive copy and are read back there before the commit
void load_rules(Bench& bench, const std::vector<ngh::Rule>& rules) {
    uint32_t active = bench.read(CLASSIFIER_STATUS_ADDR) & 1;
    for (size_t r = 0; r < rules.size(); ++r) {
        bench.write_rule(static_cast<int>(r), rules[r]);
        std::array<uint32_t, ngh::RULE_WORDS> words = rules[r].to_words();
        for (int word = 0; word < ngh::RULE_WORDS; ++word)
            bench.checks.expect(bench.read(rule_addr(static_cast<int>(r), word)) == words[word], "register_readback",
                                "rule " + std::to_string(r) + " word " + std::to_string(word));
    }
    bench.commit_rules();
    bench.run_for(us(2));
    uint32_t now = bench.read(CLASSIFIER_STATUS_ADDR) & 1;
    bench.checks.expect(now != active, "classifier_commit", "CLASSIFIER_STATUS.ACTIVE did not change at the commit");
}

void classifier_rules(Bench& bench) {
    std::vector<ngh::Rule> rules = rule_set(false);
    load_rules(bench, rules);

    auto flow_with = [&](int pair, uint8_t protocol, uint16_t inside_port, uint16_t outside_port) {
        Flow flow = bench.new_flow(pair, protocol);
        flow.inside_port = inside_port;
        flow.outside_port = outside_port;
        if (protocol == PROTO_ICMP)
            flow.icmp_type = static_cast<uint8_t>(outside_port);
        return flow;
    };
    struct Probe {
        Flow flow;
        int side;
        uint8_t flags;
        int icmp_type;
    };
    std::vector<Probe> probes;
    for (int pair = 0; pair < 3; ++pair) {
        probes.push_back({flow_with(pair, PROTO_UDP, 5000 + pair, 53), 0, TCP_ACK, -1});     // dns, denied
        probes.push_back({flow_with(pair, PROTO_UDP, 5100 + pair, 123), 0, TCP_ACK, -1});    // default permit
        probes.push_back({flow_with(pair, PROTO_TCP, 22, 40000 + pair), 1, TCP_SYN, -1});    // ssh from outside
        probes.push_back({flow_with(pair, PROTO_TCP, 80, 40100 + pair), 1, TCP_SYN, -1});    // default deny
        probes.push_back({flow_with(pair, PROTO_ICMP, 77 + pair, 8), 1, TCP_ACK, 8});        // echo request
        probes.push_back({flow_with(pair, PROTO_ICMP, 88 + pair, 13), 1, TCP_ACK, 13});       // timestamp
        probes.push_back({flow_with(pair, PROTO_UDP, 6000 + pair, 1500), 1, TCP_ACK, -1});   // source port in range
        probes.push_back({flow_with(pair, PROTO_UDP, 6100 + pair, 2500), 1, TCP_ACK, -1});   // out of range
    }
    probes.push_back({flow_with(3, PROTO_UDP, 7000, 123), 0, TCP_ACK, -1});                  // blocked subnet
    probes.push_back({flow_with(3, PROTO_TCP, 7001, 443), 0, TCP_SYN, -1});
    probes.push_back({flow_with(3, PROTO_UDP, 7002, 53), 0, TCP_ACK, -1});                   // dns rule first

    auto run = [&](const std::vector<Probe>& list) {
        for (size_t k = 0; k < list.size(); ++k) {
            FrameSpec spec;
            spec.side = list[k].side;
            spec.tcp_flags = list[k].flags;
            spec.icmp_type = list[k].icmp_type;
            bench.send(list[k].flow, spec);
            // the pipelined engine keeps a pending entry until its insert is visible, so no more
            // misses than a port's share are sent before a drain
            if (k % 3 == 2)
                bench.drain();
        }
        bench.drain();
    };
    run(probes);

    // permitted flows answer, denied ones repeat from their opener's side
    std::vector<Probe> answers;
    for (const Probe& probe : probes) {
        ngh::FlowRecord record;
        if (!bench.engine.find(key_of(probe.flow), record))
            continue;
        Probe next = probe;
        next.side = record.state.permit ? probe.side ^ 1 : probe.side;
        next.flags = probe.flow.protocol == PROTO_TCP ? (record.state.permit ? TCP_SYN | TCP_ACK : TCP_SYN) : TCP_ACK;
        if (probe.flow.protocol == PROTO_ICMP && record.state.permit)
            next.icmp_type = 0;
        answers.push_back(next);
    }
    run(answers);

    // second copy: dns permitted
    std::vector<ngh::Rule> second = rule_set(true);
    load_rules(bench, second);
    std::vector<Probe> dns = {{flow_with(1, PROTO_UDP, 5200, 53), 0, TCP_ACK, -1},
                              {flow_with(2, PROTO_UDP, 5201, 53), 0, TCP_ACK, -1}};
    run(dns);
    probes.insert(probes.end(), dns.begin(), dns.end());

    std::array<uint32_t, 8> expected{};
    for (const Probe& probe : probes) {
        ngh::FlowRecord record;
        if (bench.engine.find(key_of(probe.flow), record) && record.state.rule < expected.size())
            ++expected[record.state.rule];
    }
    for (size_t r = 0; r < expected.size(); ++r) {
        uint32_t hits = bench.read(hit_addr(static_cast<int>(r)));
        bench.checks.expect(hits == expected[r], "rule_hits",
                            "HITS[" + std::to_string(r) + "] is " + std::to_string(hits) + ", expected " +
                                std::to_string(expected[r]));
    }
    bench.checks.expect(expected[1] == 6 && expected[2] == 3 && expected[3] == 3 && expected[4] == 2 &&
                            expected[5] == 3,
                        "case_setup",
                        "probes did not reach every rule as planned, flows of rules 1 to 5 are " +
                            std::to_string(expected[1]) + ", " + std::to_string(expected[2]) + ", " +
                            std::to_string(expected[3]) + ", " + std::to_string(expected[4]) + " and " +
                            std::to_string(expected[5]) + " against 6, 3, 3, 2 and 3");
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

}  // namespace

std::vector<Case> flow_cases() {
    return {
        {"aging", "aging sweep with short timeouts, export records read back", aging},
        {"export_loss", "deletes faster than the host drains, lookups at line rate meanwhile", export_loss},
        {"export_back_to_back", "RST deletes of two pairs a few cycles apart, every record kept", export_back_to_back},
        {"new_flow_flood", "new-flow flood on one port against UNEST_CAP", new_flow_flood},
        {"flood_all_ports", "new-flow floods on all eight ports among established traffic", flood_all_ports},
        {"insert_rate", "new flows from every port at over 500,000 a second", insert_rate},
        {"classifier_rules", "rules written over SPI, both copies, hit counters", classifier_rules},
    };
}

}  // namespace tb
