#include "cases.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>

#include "bench.hpp"
#include "case_tools.hpp"
#include "ngh_regs.h"

namespace tb {

using namespace ngh_regs;

const std::vector<int> ALL_PORTS = {0, 1, 2, 3, 4, 5, 6, 7};

ngh::FlowKey key_of(const Flow& flow) {
    ngh::FlowKey key;
    key.pair = static_cast<uint8_t>(flow.pair);
    key.protocol = flow.protocol;
    key.inside_addr = flow.inside_addr;
    key.outside_addr = flow.outside_addr;
    key.inside_port = flow.inside_port;
    key.outside_port = flow.protocol == PROTO_ICMP ? ngh::icmp_type_class(flow.icmp_type) : flow.outside_port;
    return key;
}

ngh::HashResult hash_of(Bench& bench, const Flow& flow) {
    return bench.engine.table().locate(key_of(flow).pack());
}

void open_flow(Bench& bench, const Flow& flow) {
    if (flow.protocol == PROTO_TCP) {
        bench.establish(flow);
        return;
    }
    FrameSpec spec;
    bench.send(flow, spec);
    bench.drain();
    spec.side = 1;
    bench.send(flow, spec);
    bench.drain();
}

// first frames of every flow, then the answers, each side in batches drained between them
std::vector<Flow> open_flows(Bench& bench, int per_pair, uint8_t protocol) {
    std::vector<Flow> flows;
    for (int pair = 0; pair < ngh::PAIRS; ++pair)
        for (int k = 0; k < per_pair; ++k)
            flows.push_back(bench.new_flow(pair, protocol));
    // a port opens at most PENDING_SHARE flows a batch, so that none gets V_DROP_CAP
    const int batch = static_cast<int>(PENDING_SHARE_DEFAULT);
    for (int side = 0; side < 2; ++side) {
        for (int first = 0; first < per_pair; first += batch) {
            for (int pair = 0; pair < ngh::PAIRS; ++pair)
                for (int k = first; k < std::min(first + batch, per_pair); ++k) {
                    FrameSpec spec;
                    spec.side = side;
                    spec.tcp_flags = protocol == PROTO_TCP ? (side ? TCP_SYN | TCP_ACK : TCP_SYN) : TCP_ACK;
                    bench.send(flows[pair * per_pair + k], spec);
                }
            bench.drain();
        }
    }
    return flows;
}

// back-to-back frames of the given flows on both ports of their pairs
std::vector<uint64_t> blast(Bench& bench, const std::vector<Flow>& flows, int per_port, size_t length_low,
                            size_t length_high) {
    std::map<int, std::vector<Flow>> by_pair;
    for (const Flow& flow : flows)
        by_pair[flow.pair].push_back(flow);
    std::vector<uint64_t> ids;
    for (int k = 0; k < per_port; ++k) {
        for (auto& [pair, list] : by_pair) {
            for (int side = 0; side < 2; ++side) {
                FrameSpec spec;
                spec.side = side;
                spec.length = length_low + bench.random.below(static_cast<uint32_t>(length_high - length_low + 1));
                ids.push_back(bench.send(list[bench.random.below(static_cast<uint32_t>(list.size()))], spec));
            }
        }
    }
    return ids;
}

LoadMark mark_load(Bench& bench) {
    LoadMark mark;
    mark.time = bench.scheduler.now();
    mark.sram = bench.sram.stats();
    return mark;
}

// A cycle counts as busy when it reads or writes, or is the idle cycle of a turnaround. The
// ceiling is the share of 133.33 MHz that the SRAM budget allows.
void check_sram_load(Bench& bench, const LoadMark& from, const LoadMark& to, const std::string& label) {
    uint64_t cycles = to.sram.cycles - from.sram.cycles;
    uint64_t reads = to.sram.reads - from.sram.reads;
    uint64_t writes = to.sram.writes - from.sram.writes;
    uint64_t turnarounds = to.sram.read_to_write - from.sram.read_to_write + to.sram.write_to_read -
                           from.sram.write_to_read;
    double busy = cycles ? static_cast<double>(reads + writes + turnarounds) / static_cast<double>(cycles) : 1.0;
    double seconds = static_cast<double>(to.time - from.time) * 1e-12;
    char text[200];
    std::snprintf(text, sizeof text,
                  "SRAM %.1f %% busy, %.1f M of %.1f M cycles/s (%llu reads, %llu writes, %llu turnarounds)",
                  100.0 * busy, 1e-6 * static_cast<double>(reads + writes + turnarounds) / seconds,
                  1e-6 * static_cast<double>(cycles) / seconds, static_cast<unsigned long long>(reads),
                  static_cast<unsigned long long>(writes), static_cast<unsigned long long>(turnarounds));
    std::printf("%s: %s\n", label.c_str(), text);
    bench.checks.expect(cycles > 0 && busy <= bench.options.sram_ceiling, "sram_budget", text);
}

// A receive clock faster than tx_clk brings a surplus frame now and then, which the egress drops at
// the latency limit once the backlog reaches it. Such a port may lose its surplus and one more.
std::array<uint64_t, ngh::PORTS> surplus_allowance(Bench& bench, int per_port) {
    std::array<uint64_t, ngh::PORTS> allowance{};
    for (int port = 0; port < ngh::PORTS; ++port) {
        const ClockSpec& spec = bench.sources[port]->clock().spec();
        double ahead = spec.offset_ppm + spec.drift_ppm - bench.options.tx_ppm;
        if (ahead <= 0.0)
            continue;
        allowance[port] = static_cast<uint64_t>(std::ceil(per_port * ahead * 1e-6)) + 1;
        bench.scoreboard.set_overload(port, true);
    }
    return allowance;
}

// Rates run from the first to the last frame on each wire, taken at the end of the frame coming in
// and at the start of the frame going out. A frame may leave up to the latency bound after it came
// in, so the forwarded rate is held to the floor less that bound over the span.
void check_rates(Bench& bench, const std::vector<uint64_t>& ids, const std::array<uint64_t, ngh::PORTS>& allowance,
                 const std::string& label) {
    struct Span {
        uint64_t frames = 0;
        Time first = ~Time(0);
        Time last = 0;
        void add(Time time) {
            ++frames;
            first = std::min(first, time);
            last = std::max(last, time);
        }
        double seconds() const { return last > first ? static_cast<double>(last - first) * 1e-12 : 0.0; }
        double rate() const { return frames > 1 && last > first ? (frames - 1) / seconds() : 0.0; }
    };
    std::array<Span, ngh::PORTS> in;
    std::array<Span, ngh::PORTS> out;
    for (uint64_t id : ids) {
        const Record& record = bench.scoreboard.record(id);
        in[record.port].add(record.end);
        if (record.seen && !record.aborted)
            out[record.port].add(record.out_first);
    }

    double floor = bench.options.rate_floor;
    double bound = static_cast<double>(bench.options.latency_bound) * 1e-12;
    double total = 0.0;
    double total_floor = 0.0;
    for (int port = 0; port < ngh::PORTS; ++port) {
        uint64_t lost = in[port].frames - out[port].frames;
        double out_floor = out[port].seconds() > bound ? floor * (1.0 - bound / out[port].seconds()) : floor;
        total += out[port].rate();
        total_floor += out_floor;
        char text[240];
        std::snprintf(text, sizeof text,
                      "port %d in %.6f Mpps, port %d out %.6f Mpps (floor %.6f), %llu of %llu frames over %.1f us, "
                      "%llu lost of %llu allowed",
                      port, 1e-6 * in[port].rate(), port ^ 1, 1e-6 * out[port].rate(), 1e-6 * out_floor,
                      static_cast<unsigned long long>(out[port].frames),
                      static_cast<unsigned long long>(in[port].frames), 1e6 * in[port].seconds(),
                      static_cast<unsigned long long>(lost), static_cast<unsigned long long>(allowance[port]));
        std::printf("%s: %s\n", label.c_str(), text);
        bench.checks.expect(in[port].rate() >= floor, "rate_offered", text);
        bench.checks.expect(out[port].rate() >= out_floor, "rate_forwarded", text);
        bench.checks.expect(lost <= allowance[port], "rate_lost", text);
    }
    char text[120];
    std::snprintf(text, sizeof text, "total out %.6f Mpps (floor %.6f)", 1e-6 * total, 1e-6 * total_floor);
    std::printf("%s: %s\n", label.c_str(), text);
    bench.checks.expect(total >= total_floor, "rate_total", text);
}

void line_rate_short(Bench& bench) {
    std::vector<Flow> flows = open_flows(bench, 4, PROTO_UDP);
    std::vector<Flow> tcp = open_flows(bench, 2, PROTO_TCP);
    flows.insert(flows.end(), tcp.begin(), tcp.end());

    // 15,000 frames a port take 10.08 ms at line rate
    int per_port = bench.options.full ? 15000 : 150;
    std::array<uint64_t, ngh::PORTS> allowance = surplus_allowance(bench, per_port);
    uint64_t measured = bench.scoreboard.latency_frames();
    std::vector<uint64_t> ids = blast(bench, flows, per_port, 64, 64);

    // SRAM load away from the start and the end of the traffic
    bench.run_for(us(20));
    LoadMark from = mark_load(bench);
    bench.run_for(per_port * ns(672) - us(40));
    LoadMark to = mark_load(bench);
    bench.drain(us(400));

    check_rates(bench, ids, allowance, "line_rate_short");
    check_sram_load(bench, from, to, "line_rate_short");
    uint64_t forwarded = 0;
    for (uint64_t id : ids)
        forwarded += bench.scoreboard.record(id).seen && !bench.scoreboard.record(id).aborted;
    measured = bench.scoreboard.latency_frames() - measured;
    bench.checks.expect(measured == forwarded, "latency_measured",
                        "latency taken on " + std::to_string(measured) + " of " + std::to_string(forwarded) +
                            " established frames sent");
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

void mixed(Bench& bench) {
    bench.set_other_permit(0x01);
    std::vector<Flow> flows;
    for (int pair = 0; pair < ngh::PAIRS; ++pair) {
        Flow tcp = bench.new_flow(pair, PROTO_TCP);
        Flow udp = bench.new_flow(pair, PROTO_UDP);
        udp.vlan = true;
        udp.vlan_id = static_cast<uint16_t>(100 + pair);
        Flow icmp = bench.new_flow(pair, PROTO_ICMP);
        Flow options = bench.new_flow(pair, PROTO_TCP);
        options.option_words = 1 + pair * 3;
        flows.insert(flows.end(), {tcp, udp, icmp, options});
    }
    for (const Flow& flow : flows)
        open_flow(bench, flow);

    // ICMP errors open new flows whose held frames cost their egress time that line rate never gives
    // back, so established frames may be dropped at the latency limit
    bench.scoreboard.set_overload(true);
    const Other others[] = {Other::experimental, Other::arp, Other::ipv6, Other::ipv4_gre, Other::first_fragment,
                            Other::later_fragment, Other::qinq, Other::double_tag, Other::ihl_short};
    for (int round = 0; round < (bench.options.full ? 400 : 30); ++round) {
        for (int port = 0; port < ngh::PORTS; ++port) {
            size_t length = 64 + bench.random.below(1455);
            if (bench.random.below(4) == 0) {
                Other kind = others[bench.random.below(9)];
                bench.send_frame(port, build_other(kind, port, length, bench.next_id()));
                continue;
            }
            const Flow& flow = flows[4 * (port / 2) + bench.random.below(4)];
            FrameSpec spec;
            spec.side = port % 2;
            spec.length = length;
            if (flow.protocol == PROTO_ICMP && bench.random.below(3) == 0)
                spec.icmp_type = 3;
            bench.send(flow, spec);
        }
    }

    // TCP with 40 bytes of options cannot hold its key in 64 bytes
    Flow deep = bench.new_flow(1, PROTO_TCP);
    deep.option_words = 10;
    FrameSpec spec;
    spec.tcp_flags = TCP_SYN;
    spec.length = 64;
    Frame frame = build_frame(deep, spec, bench.next_id());
    frame.bytes.resize(60);
    append_fcs(frame.bytes);
    bench.send_frame(deep.port(0), frame);
    bench.drain(us(bench.options.full ? 6000 : 1500));
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// A frame whose key would need one of its four FCS bytes is malformed. One whose last key byte
// comes just before the FCS is looked up.
void key_before_fcs(Bench& bench) {
    struct Shape {
        uint8_t protocol;
        int option_words;
        bool vlan;
        size_t length;
    };
    const Shape shapes[] = {
        {PROTO_TCP, 4, false, 64}, {PROTO_TCP, 4, false, 65}, {PROTO_TCP, 4, false, 66}, {PROTO_TCP, 4, false, 67},
        {PROTO_TCP, 5, false, 68}, {PROTO_TCP, 3, true, 64},  {PROTO_UDP, 6, false, 64}, {PROTO_UDP, 6, false, 65},
        {PROTO_ICMP, 6, false, 64}, {PROTO_ICMP, 6, false, 65}, {PROTO_ICMP, 6, false, 66}, {PROTO_ICMP, 6, false, 67},
        {PROTO_TCP, 4, false, 68}, {PROTO_TCP, 3, false, 64}, {PROTO_TCP, 2, true, 64},  {PROTO_UDP, 6, false, 66},
        {PROTO_ICMP, 6, false, 68},
    };
    int malformed = 0;
    int keyed = 0;
    int index = 0;
    for (const Shape& shape : shapes) {
        Flow flow = bench.new_flow(index++ % ngh::PAIRS, shape.protocol);
        flow.option_words = shape.option_words;
        flow.vlan = shape.vlan;
        flow.vlan_id = shape.vlan ? 0x42 : 0;
        FrameSpec spec;
        spec.tcp_flags = TCP_SYN;
        Frame frame = truncate_frame(build_frame(flow, spec, bench.next_id()), shape.length);
        uint64_t id = bench.send_frame(flow.port(0), frame);
        bool whole = bench.scoreboard.record(id).parsed.kind == ngh::FrameKind::Keyed;
        (whole ? keyed : malformed)++;
        bench.run_for(us(2));
    }
    bench.checks.expect(malformed == 12 && keyed == 5, "case_setup",
                        "the model keys " + std::to_string(keyed) + " of the frames, expected 5");
    bench.drain();
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

namespace {

struct OptionShape {
    const char* name;
    uint8_t protocol;
    int ihl;
    uint16_t fragment;    // flags and fragment offset field
    size_t length;
};

// IPv4 header of IHL words with NOP options, cut so that the options reach the FCS or run past it
Frame long_options_frame(Bench& bench, int port, const OptionShape& shape) {
    Flow flow = bench.new_flow(port / 2, shape.protocol);
    flow.option_words = shape.ihl - 5;
    FrameSpec spec;
    spec.side = port % 2;
    Frame frame = build_frame(flow, spec, bench.next_id());
    Bytes& bytes = frame.bytes;
    const size_t ip = 14;
    const size_t header = 4 * static_cast<size_t>(shape.ihl);
    std::fill(bytes.begin() + ip + 20, bytes.begin() + ip + header, 0x01);
    size_t datagram = shape.length - 4 - ip;
    bytes[ip + 2] = static_cast<uint8_t>(datagram >> 8);
    bytes[ip + 3] = static_cast<uint8_t>(datagram);
    bytes[ip + 6] = static_cast<uint8_t>(shape.fragment >> 8);
    bytes[ip + 7] = static_cast<uint8_t>(shape.fragment);

    // header checksum over the whole header, though the frame ends inside it
    bytes[ip + 10] = bytes[ip + 11] = 0;
    uint32_t sum = 0;
    for (size_t i = 0; i < header; i += 2)
        sum += static_cast<uint32_t>(bytes[ip + i] << 8 | bytes[ip + i + 1]);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    bytes[ip + 10] = static_cast<uint8_t>(~sum >> 8);
    bytes[ip + 11] = static_cast<uint8_t>(~sum);
    return truncate_frame(frame, shape.length);
}

// the counter reads over SPI take about 5 ms of the run
void other_long_options_limit(Options& options) { options.limit = std::max(options.limit, us(12000)); }

}  // namespace

// A fragment or another protocol is other traffic at the IPv4 protocol byte, even when its options
// reach the FCS or run past the end. The counters and the frames out are checked against fixed
// figures as well as the model, so that a rule shared by the model and the lane cannot hide.
void other_long_options(Bench& bench) {
    const OptionShape shapes[] = {
        {"GRE IHL 12", 47, 12, 0x4000, 64},
        {"GRE IHL 15", 47, 15, 0x4000, 64},
        {"UDP MF IHL 15", PROTO_UDP, 15, 0x2000, 64},
        {"TCP offset 1 IHL 13", PROTO_TCP, 13, 0x0001, 68},
    };

    std::vector<Received> out;
    std::vector<std::function<void(const Received&)>> passed_on;
    for (auto& sink : bench.sinks) {
        passed_on.push_back(sink->on_frame);
        sink->on_frame = [&out, forward = sink->on_frame](const Received& frame) {
            out.push_back(frame);
            forward(frame);
        };
    }

    const int watched[] = {RX_FRAMES, RX_MALFORMED, TX_FRAMES, DROP_DENY, DROP_BUFFER, DROP_OTHER, DROP_BAD};
    auto counter_address = [](int port, int counter) {
        return port_addr(port, static_cast<uint16_t>(PORT_RX_FRAMES_ADDR + 4 * counter));
    };

    for (bool permit : {false, true}) {
        const char* phase = permit ? "permitted" : "denied";
        bench.set_other_permit(permit ? 0x03 : 0x00);
        std::array<std::array<uint32_t, COUNTERS>, ngh::PORTS> before{};
        for (int port = 0; port < ngh::PORTS; ++port)
            for (int counter : watched)
                before[port][counter] = bench.read(counter_address(port, counter));
        out.clear();

        std::vector<std::pair<int, Frame>> sent;
        for (int pair = 0; pair < ngh::PAIRS; ++pair) {
            for (int side = 0; side < 2; ++side) {
                int port = 2 * pair + side;
                Frame frame = long_options_frame(bench, port, shapes[pair]);
                bench.send_frame(port, frame);
                sent.emplace_back(port, frame);
            }
        }
        bench.drain();
        bench.run_for(us(4));

        // both directions of every pair carry one frame, so TX_FRAMES rises by one on either
        // reading of its port
        for (int port = 0; port < ngh::PORTS; ++port) {
            std::array<uint32_t, COUNTERS> rise{};
            for (int counter : watched)
                rise[counter] = bench.read(counter_address(port, counter)) - before[port][counter];
            std::printf("other_long_options: %s, port %d (%s), RX_FRAMES +%u RX_MALFORMED +%u DROP_OTHER +%u "
                        "TX_FRAMES +%u\n",
                        phase, port, shapes[port / 2].name, rise[RX_FRAMES], rise[RX_MALFORMED], rise[DROP_OTHER],
                        rise[TX_FRAMES]);
            for (int counter : watched) {
                uint32_t want = counter == RX_FRAMES || counter == (permit ? TX_FRAMES : DROP_OTHER) ? 1 : 0;
                char text[160];
                std::snprintf(text, sizeof text, "%s, port %d (%s) %s rose by %u, expected %u", phase, port,
                              shapes[port / 2].name, counter_name(counter), rise[counter], want);
                bench.checks.expect(rise[counter] == want, "other_counter", text);
            }
        }

        // frames at the pins
        for (const auto& [port, frame] : sent) {
            int copies = 0;
            for (const Received& frame_out : out)
                copies += frame_out.bytes == frame.bytes && frame_out.port == (port ^ 1) && !frame_out.tx_er;
            char text[160];
            std::snprintf(text, sizeof text, "%s, port %d (%s) left %d times intact by port %d, expected %d", phase,
                          port, shapes[port / 2].name, copies, port ^ 1, permit ? 1 : 0);
            bench.checks.expect(copies == (permit ? 1 : 0), "other_forward", text);
        }
        bench.checks.expect(out.size() == (permit ? sent.size() : 0), "other_forward",
                            std::string(phase) + ", " + std::to_string(out.size()) + " frames left the chip");

        bench.check_counters(ALL_PORTS);
        bench.check_engine_counters();
        bench.check_lookup_counters();
        if (!permit)
            bench.new_phase();
    }

    for (int port = 0; port < ngh::PORTS; ++port)
        bench.sinks[port]->on_frame = passed_on[port];
}

// idle gaps, brief RXC pauses under the loss time and new flows that hold frames
// A released frame holds its egress for 8 ns a byte, and established frames that arrive behind it
// may pass the latency limit. Every established frame that is sent must meet 2 us, and every one
// that is not must have been dropped while a released frame held the wire. A port's new flows can
// come faster than the classifier serves them, so whether one finds room in its port's share is
// taken from the chip.
void stalls(Bench& bench) {
    bench.scoreboard.set_release_drops(true);
    bench.scoreboard.set_room_from_chip(true);
    std::vector<Flow> flows = open_flows(bench, 3, PROTO_UDP);
    for (int round = 0; round < (bench.options.full ? 300 : 25); ++round) {
        for (int port = 0; port < ngh::PORTS; ++port) {
            Impairment impairment;
            impairment.gap = 12 + static_cast<int>(bench.random.below(4) == 0 ? bench.random.below(400) : 0);
            FrameSpec spec;
            spec.side = port % 2;
            spec.length = bench.random.below(3) ? 64 : 64 + bench.random.below(1455);
            if (bench.random.below(10) == 0) {
                Flow fresh = bench.new_flow(port / 2, PROTO_UDP);
                spec.side = 0;
                bench.send(fresh, spec, impairment);
                continue;
            }
            bench.send(flows[3 * (port / 2) + bench.random.below(3)], spec, impairment);
        }
        if (round % 8 == 7) {
            int port = static_cast<int>(bench.random.below(ngh::PORTS));
            bench.run_for(us(2));
            if (bench.sources[port]->idle())
                bench.sources[port]->stop_clock(us(3));
        }
    }
    bench.drain(us(1500));
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// the lane's flow hash, the XOR fold of the normalized key into six bits
int lane_hash(const Flow& flow) {
    ngh::PackedKey key = key_of(flow).pack();
    int hash = 0;
    for (int i = 0; i < 118; ++i) {
        uint64_t word = i < 64 ? key.lo : key.hi;
        hash ^= static_cast<int>((word >> (i % 64)) & 1) << (i % 6);
    }
    return hash;
}

// One inside port receives 64-byte frames back to back, with a released frame now and then.
// Its receive clock is set 50 ppm slower than tx_clk, because a kept frame may leave right at the
// latency limit and a surplus frame would then be dropped outside a released frame.
int line_rate_port(Bench& bench) {
    int port = 2 * static_cast<int>(bench.random.below(ngh::PAIRS));
    Clock& clock = bench.sources[port]->clock();
    clock.set_offset(bench.options.tx_ppm - clock.spec().drift_ppm - 50.0);
    return port;
}

// A port that receives back to back while its egress is behind a released frame never leaves
// the wire free for the next released frame, which must still leave well before the hold limit.
// Each run starts with a 1,000-byte released frame, whose wire time puts the egress about the
// latency limit behind, and a 64-byte one follows 10 frames later.
void release_line_rate(Bench& bench) {
    bench.scoreboard.set_release_drops(true);
    bench.scoreboard.set_room_from_chip(true);
    std::vector<Flow> flows = open_flows(bench, 2, PROTO_UDP);
    int port = line_rate_port(bench);
    int runs = bench.options.full ? 10 : 2;
    for (int run = 0; run < runs; ++run) {
        for (int k = 0; k < 130; ++k) {
            FrameSpec spec;
            if (k == 0 || k == 10) {
                spec.length = k == 0 ? 1000 : 64;
                bench.send(bench.new_flow(port / 2, PROTO_UDP), spec);
                continue;
            }
            bench.send(flows[port + k % 2], spec);
        }
        bench.drain();
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// An established frame whose flow hash equals that of a released frame waits behind it, as a
// later frame of the same flow must. It gets the latency limit all the same, so it leaves within
// 2 us of its last byte or is dropped while a released frame holds the wire. A 1,000-byte released
// frame holds the wire while a 64-byte frame of a new flow and then the established frame come in,
// so the new flow's frame is released before the established frame has its verdict.
void release_same_hash(Bench& bench) {
    bench.scoreboard.set_release_drops(true);
    bench.scoreboard.set_room_from_chip(true);
    std::vector<Flow> flows = open_flows(bench, 3, PROTO_UDP);
    int port = line_rate_port(bench);
    const Flow& waiting = flows[3 * (port / 2)];
    int runs = bench.options.full ? 10 : 2;
    for (int run = 0; run < runs; ++run) {
        Flow fresh = bench.new_flow(port / 2, PROTO_UDP);
        while (lane_hash(fresh) != lane_hash(waiting) || lane_hash(fresh) == lane_hash(flows[3 * (port / 2) + 1]) ||
               lane_hash(fresh) == lane_hash(flows[3 * (port / 2) + 2]))
            fresh = bench.new_flow(port / 2, PROTO_UDP);
        for (int k = 0; k < 40; ++k) {
            FrameSpec spec;
            if (k == 0) {
                spec.length = 1000;
                bench.send(bench.new_flow(port / 2, PROTO_UDP), spec);
                continue;
            }
            if (k == 1) {
                bench.send(fresh, spec);
                continue;
            }
            bench.send(k == 5 ? waiting : flows[3 * (port / 2) + 1 + k % 2], spec);
        }
        bench.drain();
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// A fault on every third frame, on established and new flows. One inside port in turn opens a new
// flow every fourth round, about 220,000 a second, so that with the misses of runts whose FCS falls
// into the key the classifier stays below its 535,714 a second. Released frames take egress time
// that line rate never gives back, so established frames of the inside ports may be dropped at the
// latency limit.
void faulty(Bench& bench, int kind) {
    std::vector<Flow> flows = open_flows(bench, 2, PROTO_UDP);
    for (int port = 0; port < ngh::PORTS; port += 2)
        bench.scoreboard.set_overload(port, true);
    int rounds = bench.options.full ? 200 : 12;
    for (int round = 0; round < rounds; ++round) {
        for (int port = 0; port < ngh::PORTS; ++port) {
            FrameSpec spec;
            spec.side = port % 2;
            bool fresh = round % 4 == 3 && port == 2 * (round / 4 * 3 % 4);
            Flow flow = fresh ? bench.new_flow(port / 2, PROTO_UDP) : flows[2 * (port / 2) + bench.random.below(2)];
            Impairment impairment;
            bool hit = (round + port) % 3 == 0;
            spec.length = 64 + bench.random.below(200);
            if (hit && kind == 0)
                spec.bad_fcs = true;
            if (hit && kind == 1)
                impairment.rx_er_at = static_cast<int>(bench.random.below(static_cast<uint32_t>(spec.length)));
            if (hit && kind == 3)
                spec.length = 1523 + bench.random.below(600);
            Frame frame = build_frame(flow, spec, bench.next_id());
            if (hit && kind == 2)
                frame = truncate_frame(frame, 20 + bench.random.below(44));
            bench.send_frame(port, frame, impairment);
        }
    }
    // a third of the giants' 200 frames a port take up to 17 us each
    bench.drain(us(bench.options.full ? 2000 : 800));
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

void bad_fcs(Bench& bench) { faulty(bench, 0); }
void rx_er(Bench& bench) { faulty(bench, 1); }
void runts(Bench& bench) { faulty(bench, 2); }
void giants(Bench& bench) { faulty(bench, 3); }

// traffic on every port that runs through a reset
std::vector<Flow> background(Bench& bench, int per_port) {
    std::vector<Flow> flows = open_flows(bench, 2, PROTO_UDP);
    blast(bench, flows, per_port, 64, 128);
    return flows;
}

// The model may have learned a flow from frames that the reset kept from the chip, so the
// first frames may take V_FWD_NEW where the model gives V_FWD_HIT.
void relearn(Bench& bench, const std::vector<Flow>& flows) {
    for (int side = 0; side < 2; ++side) {
        for (const Flow& flow : flows) {
            FrameSpec spec;
            spec.side = side;
            bench.scoreboard.record(bench.send(flow, spec)).may_release = true;
        }
        bench.drain();
    }
    blast(bench, flows, 20, 64, 64);
    bench.drain();
}

void reset_core_like(Bench& bench, bool board) {
    std::vector<Flow> flows = background(bench, 80);
    bench.run_for(us(20));
    Time from = bench.scheduler.now();
    if (board)
        bench.board_reset(us(1));
    else
        bench.pll_a_unlock(us(1));
    bench.scoreboard.loosen(from, bench.scheduler.now() + us(300));

    // CS# falls in the first core cycle after the reset input is released
    bool done = false;
    bench.spi.transfer(SpiHost::read_frame(ID_ADDR), [&](const Bytes&) { done = true; });
    bench.run_until([&] { return done; }, us(20), "SPI read at reset release");
    uint32_t id = bench.read(ID_ADDR);
    bench.checks.expect(id == ID_DEFAULT, "spi_after_reset", "ID unreadable after the reset");

    bench.drain(us(600));
    bench.wait_filter_ready(us(400));
    bench.new_phase();
    relearn(bench, flows);
    bench.check_counters(ALL_PORTS);

    // frames around the reset may have taught the model flows that the chip never learned, so
    // the engine counters are compared over fresh flows
    bench.new_phase();
    std::vector<Flow> fresh = open_flows(bench, 1, PROTO_UDP);
    blast(bench, fresh, 10, 64, 64);
    bench.drain();
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

void reset_core(Bench& bench) { reset_core_like(bench, true); }
void reset_tx(Bench& bench) { reset_core_like(bench, false); }

void reset_sram(Bench& bench) {
    std::vector<Flow> flows = background(bench, 120);
    bench.run_for(us(25));
    Time from = bench.scheduler.now();
    bench.pll_b_unlock(us(2));
    bench.scoreboard.loosen(from, bench.scheduler.now() + us(250));
    bench.drain(us(600));
    bench.wait_filter_ready(us(400));

    // Lookups that a lane queued during the takeover are decided only after the clear, and one
    // from an outside port can leave an old flow pending or denied with the outside as opener.
    // Relearning therefore waits until a full pending table could have been classified
    // (64 entries of 140 cycles, 119 us), so that its first frames meet a settled table.
    bench.run_for(us(125));
    relearn(bench, flows);
    bench.check_counters(ALL_PORTS);
}

void reset_rx_port(Bench& bench, int port) {
    std::vector<Flow> flows = background(bench, 60);
    bench.run_for(us(15));
    Time from = bench.scheduler.now();
    bench.sources[port]->stop_clock(us(14));
    bench.run_for(us(14));
    // the port rejoins after 100 us of running RXC, well inside the 1 ms allowed
    for (int k = 0; k < 200; ++k) {
        FrameSpec spec;
        spec.side = port % 2;
        bench.send(flows[2 * (port / 2) + (k & 1)], spec);
    }
    // the frames queued behind the loss wait for the rejoin, so they are loose before they arrive
    bench.scoreboard.loosen(from, bench.scheduler.now() + us(110), port);
    bench.drain(us(600));
    relearn(bench, flows);
    bench.check_counters(ALL_PORTS);
}

void reset_rx(Bench& bench) {
    if (bench.options.full) {
        for (int port = 0; port < ngh::PORTS; ++port)
            reset_rx_port(bench, port);
    } else {
        reset_rx_port(bench, static_cast<int>(bench.random.below(ngh::PORTS)));
    }
}

void reset_lane(Bench& bench) {
    int port = static_cast<int>(bench.random.below(ngh::PORTS));
    std::vector<Flow> flows = background(bench, 60);
    bench.run_for(us(15));
    Time from = bench.scheduler.now();
    bench.set_port(port, false, port % 2);
    bench.set_port(port, true, port % 2);
    FrameSpec spec;
    spec.side = port % 2;
    for (int k = 0; k < 20; ++k)
        bench.send(flows[2 * (port / 2)], spec);
    bench.scoreboard.loosen(from, bench.scheduler.now() + us(2), port);
    bench.drain(us(600));
    relearn(bench, flows);
    bench.check_counters(ALL_PORTS);
}

void reset_spi(Bench& bench) {
    // the tail of one CS# period reads as a write of 0xFF to OTHER_PERMIT if decoded from its middle
    Bytes transfer = {0x03, 0x00, 0x00, 0x00, 0x02, 0x00, static_cast<uint8_t>(OTHER_PERMIT_ADDR), 0, 0, 0, 0xFF};
    bool done = false;
    bench.spi.transfer(transfer, [&](const Bytes&) { done = true; });
    bench.run_for(us(2));
    bench.board_reset(us(1));
    bench.run_until([&] { return done; }, us(20), "straddling SPI transfer");
    bench.wait_filter_ready(us(400));
    uint32_t other = bench.read(OTHER_PERMIT_ADDR);
    bench.checks.expect(other == OTHER_PERMIT_DEFAULT, "spi_straddle", "OTHER_PERMIT was written by a transfer cut by reset");
    bench.checks.expect(bench.read(ID_ADDR) == ID_DEFAULT, "spi_after_reset", "ID unreadable after the reset");

    // other traffic must still take the default that the cut transfer would have changed
    bench.new_phase();
    for (int port = 0; port < ngh::PORTS; ++port)
        bench.send_frame(port, build_other(Other::arp, port, 64, bench.next_id()));
    std::vector<Flow> flows = open_flows(bench, 1, PROTO_UDP);
    blast(bench, flows, 4, 64, 256);
    bench.drain();
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

int entries(Bench& bench, uint32_t bucket) {
    int count = 0;
    for (uint32_t position = 0; position < 4; ++position)
        count += bench.engine.table().occupied(ngh::slot_index(bucket, position));
    return count;
}

// An insert takes the emptier of its two buckets, the primary on a tie, so the other
// bucket is filled first until it holds at least as many entries.
bool place_into(Bench& bench, const Flow& flow, uint32_t bucket, std::vector<uint32_t> avoid, bool one_way) {
    ngh::HashResult h = hash_of(bench, flow);
    uint32_t other = h.i1 == bucket ? h.i2 : h.i1;
    int need = entries(bench, bucket) + (h.i1 == bucket ? 0 : 1);
    avoid.push_back(bucket);
    fill(bench, other, need, flow.protocol, avoid);
    if (one_way) {
        FrameSpec spec;
        spec.tcp_flags = TCP_SYN;
        bench.send(flow, spec);
        bench.drain();
    } else {
        open_flow(bench, flow);
    }
    ngh::TableLookup where = bench.engine.table().lookup(key_of(flow).pack());
    return bench.checks.expect(where.hit && ngh::slot_bucket(where.slot) == bucket, "case_setup",
                               "flow did not land in bucket " + std::to_string(bucket));
}

void fill(Bench& bench, uint32_t bucket, int target, uint8_t protocol, std::vector<uint32_t> avoid) {
    while (entries(bench, bucket) < target && !bench.timed_out()) {
        Flow flow = find_flow(bench, protocol, [&](const ngh::HashResult& h) {
            if (h.i1 != bucket || h.i2 == bucket)
                return false;
            for (uint32_t used : avoid)
                if (h.i2 == used)
                    return false;
            return true;
        });
        place_into(bench, flow, bucket, avoid, false);
    }
}

MoveSetup build_move(Bench& bench, uint8_t protocol, const std::vector<Flow>& first, const MoveOptions& options) {
    MoveSetup setup;
    setup.primary = first;
    if (setup.primary.empty()) {
        setup.primary.push_back(find_flow(bench, protocol, [&](const ngh::HashResult& h) {
            return entries(bench, h.i1) == 0 && entries(bench, h.i2) == 0 && h.i1 != h.i2 &&
                   (!options.accept || options.accept(h));
        }));
    }
    setup.bucket = hash_of(bench, setup.primary[0]).i1;
    uint32_t bucket = setup.bucket;
    uint32_t alternate = hash_of(bench, setup.primary[0]).i2;
    for (size_t k = 0; k < setup.primary.size(); ++k)
        place_into(bench, setup.primary[k], bucket, {}, k == 0 && options.one_way);
    fill(bench, alternate, options.alternate_fill, protocol, {bucket});
    fill(bench, bucket, 4, protocol, {alternate});

    setup.newcomer = find_flow(bench, protocol, [&](const ngh::HashResult& h) {
        return h.i1 == bucket && h.i2 != alternate && h.i2 != bucket;
    });
    fill(bench, hash_of(bench, setup.newcomer).i2, 4, protocol, {bucket, alternate});

    ngh::TableLookup first_slot = bench.engine.table().lookup(key_of(setup.primary[0]).pack());
    bench.checks.expect(first_slot.hit && first_slot.slot == ngh::slot_index(bucket, 0), "case_setup",
                        "first flow is not at position 0 of its bucket");
    bench.checks.expect(entries(bench, bucket) == 4 && entries(bench, hash_of(bench, setup.newcomer).i2) == 4 &&
                            entries(bench, alternate) >= options.alternate_fill && entries(bench, alternate) < 4 &&
                            !bench.engine.table().occupied(ngh::slot_index(alternate, entries(bench, alternate))),
                        "case_setup", "buckets not filled as planned");
    return setup;
}

// lookups of the moving flow from both of its ports while the newcomer's insert moves it
void run_move(Bench& bench, const MoveSetup& setup, const Flow& watched, Time offset) {
    for (int k = 0; k < 40; ++k) {
        for (int side = 0; side < 2; ++side) {
            FrameSpec spec;
            spec.side = side;
            bench.send(watched, spec);
        }
    }
    bench.run_for(offset);
    FrameSpec spec;
    spec.tcp_flags = TCP_SYN;
    bench.send(setup.newcomer, spec);
    bench.drain(us(400));
}

void move_same_position(Bench& bench) {
    int repeats = bench.options.full ? 6 : 1;
    for (int k = 0; k < repeats; ++k) {
        MoveSetup setup = build_move(bench, PROTO_UDP, {});
        uint64_t moves = bench.engine.counters().move;
        run_move(bench, setup, setup.primary[0], us(3 + 2 * k));
        ngh::TableLookup now = bench.engine.table().lookup(key_of(setup.primary[0]).pack());
        bench.checks.expect(bench.engine.counters().move == moves + 1 && ngh::slot_position(now.slot) == 0 &&
                                ngh::slot_bucket(now.slot) != setup.bucket,
                            "case_setup", "the model did not make a same-position move");
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// The RST is timed against the insert of the newcomer, which moves the victim out of the full bucket
// once it has been classified. With the RST sent 2.0 us after the SYN the delete came first, from
// 2.5 us on the move did (steps of 0.5 us from 1.5 to 7.5 us, seed 1). Whichever passes the match
// stage first, the victim is deleted and exported once and stays deleted. The model inserts at the
// newcomer's end status and always moves first, so each round may end with one move less on the chip.
constexpr Time MOVE_LEAD = ns(2250);

void delete_races_move(Bench& bench) {
    std::vector<long> offsets = bench.options.full ? std::vector<long>{-600, -300, -100, 0, 100, 300, 600}
                                                   : std::vector<long>{-300, 0};
    for (long offset : offsets) {
        MoveSetup setup = build_move(bench, PROTO_TCP, {});
        const Flow& victim = setup.primary[0];
        uint64_t moves = bench.chip_engine_count(MOVES_ADDR);
        FrameSpec rst;
        rst.tcp_flags = TCP_RST | TCP_ACK;
        FrameSpec syn;
        syn.tcp_flags = TCP_SYN;
        bench.send(setup.newcomer, syn);
        bench.run_for(MOVE_LEAD + ns(static_cast<double>(offset)));
        bench.send(victim, rst);
        bench.drain();
        uint64_t moved = bench.chip_engine_count(MOVES_ADDR) - moves;
        bench.checks.expect(moved <= 1, "engine_counter",
                            std::to_string(moved) + " moves for the newcomer at offset " + std::to_string(offset));
        std::printf("offset %ld ns: %llu move%s on the chip\n", offset, static_cast<unsigned long long>(moved),
                    moved == 1 ? "" : "s");

        // the deleted flow must stay deleted wherever the move left it
        FrameSpec ack;
        ack.side = 1;
        bench.send(victim, ack);
        ack.side = 0;
        bench.send(victim, ack);
        bench.drain();
    }
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters(offsets.size());
}

// two flows with one bucket and one fingerprint, the first of them moved
void shared_fingerprint(Bench& bench) {
    std::map<uint32_t, Flow> seen;
    Flow first;
    Flow second;
    bool found = false;
    for (int attempt = 0; attempt < 3000000 && !found; ++attempt) {
        Flow flow = bench.new_flow(static_cast<int>(bench.random.below(ngh::PAIRS)), PROTO_UDP);
        ngh::HashResult h = hash_of(bench, flow);
        uint32_t code = (uint32_t(h.fp) << 14) | h.i1;
        auto it = seen.find(code);
        if (it != seen.end()) {
            first = it->second;
            second = flow;
            found = true;
        }
        seen.emplace(code, flow);
    }
    if (!bench.checks.expect(found, "case_setup", "no two flows share a bucket and fingerprint"))
        return;
    MoveSetup setup = build_move(bench, PROTO_UDP, {first, second});
    bench.checks.expect(hash_of(bench, setup.newcomer).i2 != hash_of(bench, first).i2, "case_setup",
                        "newcomer shares the alternate bucket");
    for (int k = 0; k < 30; ++k) {
        for (int side = 0; side < 2; ++side) {
            FrameSpec spec;
            spec.side = side;
            bench.send(second, spec);
            bench.send(first, spec);
        }
    }
    bench.run_for(us(4));
    FrameSpec spec;
    bench.send(setup.newcomer, spec);
    bench.drain(us(400));
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

void cut_through_bad_fcs(Bench& bench) {
    Flow flow = bench.new_flow(static_cast<int>(bench.random.below(ngh::PAIRS)), PROTO_TCP);
    bench.establish(flow);
    for (int side = 0; side < 2; ++side) {
        FrameSpec spec;
        spec.side = side;
        spec.length = 1518;
        spec.bad_fcs = true;
        uint64_t id = bench.send(flow, spec);
        bench.scoreboard.record(id).must_abort = true;
        Impairment late;
        late.rx_er_at = 1200;
        spec.bad_fcs = false;
        id = bench.send(flow, spec, late);
        bench.scoreboard.record(id).must_abort = true;
        spec.length = 64;
        for (int k = 0; k < 4; ++k)
            bench.send(flow, spec);
    }
    bench.drain();
    bench.check_counters({2 * flow.pair, 2 * flow.pair + 1});
    bench.check_engine_counters();
}

// RST, SYN and a new flow, each on a bad frame of the given kind
void bad_events(Bench& bench, bool jumbo) {
    int pair = static_cast<int>(bench.random.below(ngh::PAIRS));
    auto spoil = [&](FrameSpec& spec) {
        if (jumbo)
            spec.length = 9018;
        else
            spec.bad_fcs = true;
    };

    Flow established = bench.new_flow(pair, PROTO_TCP);
    bench.establish(established);
    FrameSpec spec;
    spec.tcp_flags = TCP_RST | TCP_ACK;
    spoil(spec);
    bench.send(established, spec);
    bench.drain();
    FrameSpec data;
    bench.send(established, data);
    data.side = 1;
    bench.send(established, data);
    FrameSpec fin;
    fin.tcp_flags = TCP_FIN | TCP_ACK;
    spoil(fin);
    bench.send(established, fin);
    bench.drain();

    Flow opening = bench.new_flow(pair, PROTO_TCP);
    FrameSpec syn;
    syn.tcp_flags = TCP_SYN;
    spoil(syn);
    bench.send(opening, syn);
    bench.drain();
    FrameSpec ack;
    bench.send(opening, ack);
    bench.drain();
    syn = FrameSpec();
    syn.tcp_flags = TCP_SYN;
    bench.send(opening, syn);
    bench.drain();

    Flow datagram = bench.new_flow(pair, PROTO_UDP);
    FrameSpec first;
    spoil(first);
    bench.send(datagram, first);
    bench.drain();
    FrameSpec second;
    bench.send(datagram, second);
    second.side = 1;
    bench.send(datagram, second);
    bench.drain();

    bench.check_counters({2 * pair, 2 * pair + 1});
    bench.check_engine_counters();
}

void event_bad_fcs(Bench& bench) { bad_events(bench, false); }
void event_jumbo(Bench& bench) { bad_events(bench, true); }

// the partner port is still sending stored frames when this port's receive clock is declared lost
void rxc_stop_partner(Bench& bench) {
    int port = 2 * static_cast<int>(bench.random.below(ngh::PAIRS));
    Flow flow = bench.new_flow(port / 2, PROTO_UDP);
    // established first: a held first frame would make the second wait past the latency limit
    open_flow(bench, flow);
    FrameSpec spec;
    spec.length = 1518;
    bench.send(flow, spec);
    bench.send(flow, spec);
    spec.length = 600;
    Impairment stop;
    stop.stop_at = 100;
    stop.stop_for = us(15);
    bench.send(bench.new_flow(port / 2, PROTO_UDP), spec, stop);
    bench.run_for(us(40));
    Time back = bench.scheduler.now();
    bench.drain();
    bench.run_for(us(110) > bench.scheduler.now() - back ? us(110) - (bench.scheduler.now() - back) : 0);
    spec.length = 64;
    for (int k = 0; k < 10; ++k)
        bench.send(flow, spec);
    bench.drain();
    bench.check_counters({port, port + 1});
}

// denied from outside, then opened from inside
void deny_then_inside(Bench& bench) {
    int pair = static_cast<int>(bench.random.below(ngh::PAIRS));
    for (uint8_t protocol : {PROTO_UDP, PROTO_TCP}) {
        Flow flow = bench.new_flow(pair, protocol);
        FrameSpec spec;
        spec.side = 1;
        spec.tcp_flags = TCP_SYN;
        bench.send(flow, spec);
        bench.drain();
        spec.side = 0;
        bench.send(flow, spec);
        bench.drain();
        spec.side = 1;
        spec.tcp_flags = TCP_SYN | TCP_ACK;
        bench.send(flow, spec);
        bench.drain();
        spec.tcp_flags = TCP_ACK;
        for (int k = 0; k < 4; ++k) {
            spec.side = k & 1;
            bench.send(flow, spec);
        }
        bench.drain();
    }
    bench.check_counters({2 * pair, 2 * pair + 1});
    bench.check_engine_counters();
}

// the lane holding a FIN's slot is disabled in mid-frame
void disable_fin_hold(Bench& bench) {
    int pair = static_cast<int>(bench.random.below(ngh::PAIRS));
    Flow flow = bench.new_flow(pair, PROTO_TCP);
    bench.establish(flow);
    FrameSpec fin;
    fin.tcp_flags = TCP_FIN | TCP_ACK;
    fin.length = 1518;
    bench.send(flow, fin);
    FrameSpec answer;
    answer.side = 1;
    for (int k = 0; k < 24; ++k)
        bench.send(flow, answer);
    bench.run_for(us(3));
    bench.set_port(flow.port(0), false, 0);
    bench.set_port(flow.port(0), true, 0);
    bench.drain();
    FrameSpec data;
    for (int k = 0; k < 4; ++k)
        bench.send(flow, data);
    bench.drain();
    bench.check_counters({flow.port(1)});
    bench.check_engine_counters();
}

// a long FIN holds the slot while the other direction keeps sending
void long_fin_other_direction(Bench& bench) {
    int pair = static_cast<int>(bench.random.below(ngh::PAIRS));
    Flow flow = bench.new_flow(pair, PROTO_TCP);
    bench.establish(flow);
    FrameSpec fin;
    fin.tcp_flags = TCP_FIN | TCP_ACK;
    fin.length = 1518;
    bench.send(flow, fin);
    FrameSpec answer;
    answer.side = 1;
    for (int k = 0; k < 20; ++k)
        bench.send(flow, answer);
    bench.drain();
    answer.tcp_flags = TCP_FIN | TCP_ACK;
    bench.send(flow, answer);
    bench.drain();
    bench.check_counters({2 * pair, 2 * pair + 1});
    bench.check_engine_counters();
}

// a released frame and a later established frame of one flow leave in order
void release_order(Bench& bench) {
    int pair = static_cast<int>(bench.random.below(ngh::PAIRS));
    std::vector<Flow> busy;
    for (int k = 0; k < 3; ++k) {
        busy.push_back(bench.new_flow(pair, PROTO_UDP));
        open_flow(bench, busy.back());
    }
    int repeats = bench.options.full ? 20 : 3;
    for (int r = 0; r < repeats; ++r) {
        Flow fresh = bench.new_flow(pair, PROTO_UDP);
        FrameSpec spec;
        for (int k = 0; k < 30; ++k) {
            spec.length = k % 5 == 2 ? 64 : 64 + bench.random.below(400);
            bench.send(k % 5 == 2 ? fresh : busy[k % 3], spec);
        }
        bench.drain();
    }
    bench.check_counters({2 * pair, 2 * pair + 1});
    bench.check_engine_counters();
}

// receive FIFO reset while it holds part of a frame
void rx_fifo_stale(Bench& bench) {
    int port = static_cast<int>(bench.random.below(ngh::PORTS));
    Flow flow = bench.new_flow(port / 2, PROTO_UDP);
    open_flow(bench, flow);
    FrameSpec spec;
    spec.side = port % 2;
    spec.length = 1518;
    Impairment stop;
    stop.stop_at = 700;
    stop.stop_for = us(15);
    uint64_t starved = bench.send(flow, spec, stop);
    bench.scoreboard.record(starved).must_underrun = true;
    bench.drain();
    bench.run_for(us(115));
    spec.length = 64 + bench.random.below(200);
    for (int k = 0; k < 10; ++k)
        bench.send(flow, spec);
    bench.drain();

    spec.length = 1518;
    bench.send(flow, spec);
    bench.run_for(us(5));
    bench.set_port(port, false, port % 2);
    bench.set_port(port, true, port % 2);
    bench.drain();
    spec.length = 64 + bench.random.below(200);
    for (int k = 0; k < 10; ++k)
        bench.send(flow, spec);
    bench.drain();
    bench.check_counters({port ^ 1});
}

const std::vector<Case>& all_cases() {
    static const std::vector<Case> cases = {
        {"line_rate_short", "64-byte frames at line rate on all eight ports", line_rate_short},
        {"mixed", "mixed sizes, TCP, UDP, ICMP, VLAN, IPv4 options, fragments, other traffic", mixed},
        {"key_before_fcs", "key bytes that would fall in the FCS, and keys that end just before it", key_before_fcs},
        {"other_long_options", "fragments and other protocols whose IPv4 options reach the FCS", other_long_options,
         other_long_options_limit},
        {"stalls", "idle gaps, short RXC pauses, held new-flow frames", stalls},
        {"release_line_rate", "a released frame behind a port that receives back to back", release_line_rate},
        {"release_same_hash", "an established frame behind a released frame of its flow hash", release_same_hash},
        {"bad_fcs", "bad FCS on established and new flows", bad_fcs},
        {"rx_er", "RX_ER inside frames", rx_er},
        {"runts", "frames under 64 bytes", runts},
        {"giants", "frames over 1,522 bytes", giants},
        {"reset_core", "board reset in mid-traffic, SPI access at release", reset_core},
        {"reset_tx", "PLL A unlock (tx_clk and core_clk) in mid-traffic", reset_tx},
        {"reset_sram", "PLL B unlock in mid-traffic", reset_sram},
        {"reset_rx", "RXC loss on one port in mid-traffic", reset_rx},
        {"reset_lane", "port disable in mid-traffic", reset_lane},
        {"reset_spi", "reset inside an SPI transfer", reset_spi},
        {"move_same_position", "same-position move under lookups of the moving flow", move_same_position},
        {"delete_races_move", "RST delete racing a move", delete_races_move},
        {"shared_fingerprint", "two flows on one bucket pair and fingerprint, one moved", shared_fingerprint},
        {"cut_through_bad_fcs", "bad end of a cut-through frame", cut_through_bad_fcs},
        {"event_bad_fcs", "RST, SYN and new flow on bad-FCS frames", event_bad_fcs},
        {"event_jumbo", "RST, SYN, FIN and new flow on jumbo frames", event_jumbo},
        {"rxc_stop_partner", "RXC lost while the partner port sends stored frames", rxc_stop_partner},
        {"deny_then_inside", "denied from outside, then opened from inside", deny_then_inside},
        {"disable_fin_hold", "port disable in mid-frame with a FIN hold", disable_fin_hold},
        {"long_fin_other_direction", "long FIN with the other direction in flight", long_fin_other_direction},
        {"release_order", "released frame and later established frame of one flow", release_order},
        {"rx_fifo_stale", "receive FIFO reset with stale contents", rx_fifo_stale},
    };
    static const std::vector<Case> every = [] {
        std::vector<Case> list = cases;
        for (const std::vector<Case>& more :
             {flow_cases(), protocol_cases(), preload_cases(), rate_cases(), meeting_cases(), cadence_cases()})
            list.insert(list.end(), more.begin(), more.end());
        return list;
    }();
    return every;
}

}  // namespace tb
