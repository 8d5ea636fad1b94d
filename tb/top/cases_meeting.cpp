#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <set>
#include <string>

#include "backdoor.hpp"
#include "case_tools.hpp"
#include "ngh_regs.h"

namespace tb {

using namespace ngh_regs;

namespace {

constexpr Time SHORT_FRAME = ns(672);

// about 37 flows a bucket, so that a bucket is filled without a search
struct Pool {
    std::vector<std::vector<Flow>> by_primary;
};

Pool draw_pool(Bench& bench, size_t count) {
    Pool pool;
    pool.by_primary.resize(bench.engine.table().bucket_count());
    for (size_t n = 0; n < count; ++n) {
        Flow flow = bench.new_flow(static_cast<int>(n % ngh::PAIRS), PROTO_UDP);
        pool.by_primary[hash_of(bench, flow).i1].push_back(flow);
    }
    return pool;
}

// One flow whose answer or RST meets the move that the newcomer's insert makes of it. The moving
// flow sits at position 0 of the newcomer's primary bucket, and its alternate bucket is empty, so
// the path search takes it first and moves it to position 0 there.
struct Meeting {
    Flow moving;
    Flow newcomer;
    uint32_t source = 0;
    uint32_t destination = 0;
    uint32_t full = 0;   // the newcomer's alternate bucket
};

void model_fill(Bench& bench, Pool& pool, uint32_t bucket, int target, std::set<uint32_t> avoid);

// A filler lands in the emptier of its buckets, so its other bucket is filled first, in the
// model alone.
void model_place(Bench& bench, Pool& pool, const Flow& flow, uint32_t bucket, std::set<uint32_t> avoid) {
    ngh::HashResult h = hash_of(bench, flow);
    avoid.insert(bucket);
    model_fill(bench, pool, h.i2, entries(bench, bucket), avoid);

    ngh::ClassifyRequest request;
    request.in_zone = 0;
    request.out_zone = 1;
    request.protocol = flow.protocol;
    ngh::FlowRecord record;
    record.key = key_of(flow);
    record.state.last_seen = bench.engine.now();
    record.state.tcp_state = ngh::ST_EST;
    record.state.rule = bench.engine.classifier().classify(request).rule;
    record.state.permit = true;
    ngh::TableInsert placed = bench.engine.insert_record(record);
    bench.checks.expect(placed.ok && placed.moves.empty() && ngh::slot_bucket(placed.slot) == bucket, "case_setup",
                        "filler did not land in bucket " + std::to_string(bucket));
}

void model_fill(Bench& bench, Pool& pool, uint32_t bucket, int target, std::set<uint32_t> avoid) {
    std::vector<Flow>& candidates = pool.by_primary[bucket];
    while (entries(bench, bucket) < target && !bench.failures()) {
        auto usable = std::find_if(candidates.begin(), candidates.end(), [&](const Flow& flow) {
            uint32_t other = hash_of(bench, flow).i2;
            return other != bucket && !avoid.count(other);
        });
        if (!bench.checks.expect(usable != candidates.end(), "case_setup",
                                 "no pooled flow left for bucket " + std::to_string(bucket)))
            return;
        Flow flow = *usable;
        candidates.erase(usable);
        model_place(bench, pool, flow, bucket, avoid);
    }
}

// The chip's filter and SRAM records against the model, on the given slots or on every slot.
// Only occupied slots carry a record, since a delete clears the fingerprint alone.
size_t image_differences(Bench& bench, const std::vector<uint16_t>& chip, const std::vector<uint32_t>& slots,
                         std::string& first) {
    const ngh::FlowTable& table = bench.engine.table();
    size_t differ = 0;
    for (uint32_t slot : slots) {
        bool same = chip[slot] == table.fingerprint(slot);
        if (same && table.occupied(slot)) {
            ngh::SramWords words = table.sram_record(slot);
            for (uint32_t word = 0; word < 4; ++word) {
                uint64_t value = 0;
                same = same && bench.sram.peek(ngh::word_address(slot, word), value) && value == words[word];
            }
        }
        if (same)
            continue;
        if (!differ++) {
            char text[160];
            uint64_t state = 0;
            bench.sram.peek(ngh::word_address(slot, 3), state);
            uint64_t expected = table.occupied(slot) ? table.sram_record(slot)[3] : 0;
            std::snprintf(text, sizeof text,
                          "slot %05x: chip fingerprint %03x word 3 %09llx, model fingerprint %03x word 3 %09llx", slot,
                          chip[slot], static_cast<unsigned long long>(state), table.fingerprint(slot),
                          static_cast<unsigned long long>(expected));
            first = text;
        }
    }
    return differ;
}

bool read_chip_filter(Bench& bench, std::vector<uint16_t>& chip) {
    std::string why;
    if (!Backdoor::available(why) || !Backdoor::read_filter(bench, chip)) {
        bench.checks.fail("backdoor", why.empty() ? "the filter cannot be read in this build" : why);
        return false;
    }
    return true;
}

// The moving flows are inserted by their own frames, so that each is unestablished or
// established as the chip made it. The fillers of the full buckets are then placed by the
// model and written into the filter blocks and the SRAM model, as preload_95 does.
std::vector<Meeting> build_meetings(Bench& bench, size_t count, bool tcp, bool tick) {
    Pool pool = draw_pool(bench, 600000);
    std::vector<Meeting> meetings;
    std::set<uint32_t> reserved;
    while (meetings.size() < count && !bench.failures()) {
        Meeting meeting;
        uint8_t protocol = tcp ? PROTO_TCP : PROTO_UDP;
        int pair = static_cast<int>(meetings.size() % ngh::PAIRS);
        meeting.moving = find_flow(
            bench, protocol,
            [&](const ngh::HashResult& h) {
                return h.i1 != h.i2 && !reserved.count(h.i1) && !reserved.count(h.i2) && !entries(bench, h.i1) &&
                       !entries(bench, h.i2) && !pool.by_primary[h.i1].empty();
            },
            pair);
        ngh::HashResult h = hash_of(bench, meeting.moving);
        std::vector<Flow>& candidates = pool.by_primary[h.i1];
        auto newcomer = std::find_if(candidates.begin(), candidates.end(), [&](const Flow& flow) {
            uint32_t other = hash_of(bench, flow).i2;
            return other != h.i1 && other != h.i2 && !reserved.count(other) && !entries(bench, other);
        });
        if (newcomer == candidates.end())
            continue;
        meeting.newcomer = *newcomer;
        candidates.erase(newcomer);
        meeting.source = ngh::slot_index(h.i1, 0);
        meeting.destination = ngh::slot_index(h.i2, 0);
        meeting.full = hash_of(bench, meeting.newcomer).i2;
        reserved.insert({h.i1, h.i2, meeting.full});
        meetings.push_back(meeting);
    }

    // moving flows, PENDING_SHARE a port at a time
    const size_t batch = ngh::PAIRS * PENDING_SHARE_DEFAULT;
    for (size_t first = 0; first < meetings.size(); first += batch) {
        size_t last = std::min(first + batch, meetings.size());
        int steps = tcp ? 3 : 1;
        const uint8_t flags[3] = {TCP_SYN, TCP_SYN | TCP_ACK, TCP_ACK};
        for (int step = 0; step < steps; ++step) {
            for (size_t k = first; k < last; ++k) {
                FrameSpec spec;
                spec.side = step & 1;
                spec.tcp_flags = flags[step];
                bench.send(meetings[k].moving, spec);
            }
            bench.drain();
        }
    }
    for (const Meeting& meeting : meetings) {
        ngh::TableLookup where = bench.engine.table().lookup(key_of(meeting.moving).pack());
        bench.checks.expect(where.hit && where.slot == meeting.source, "case_setup",
                            "moving flow is not at position 0");
    }

    // The tick comes before the fill, whose flows would make its sweep about twice as long. The
    // answers then refresh last_seen to a later tick than the inserts.
    if (tick) {
        bench.tick();
        bench.wait_sweep();
    }

    std::vector<uint16_t> chip;
    if (!read_chip_filter(bench, chip))
        return {};
    std::vector<uint32_t> every(chip.size());
    for (uint32_t slot = 0; slot < every.size(); ++slot)
        every[slot] = slot;
    std::string first;
    size_t differ = image_differences(bench, chip, every, first);
    bench.checks.expect(differ == 0, "table_image",
                        "before the fill, " + std::to_string(differ) + " slots differ from the model, " + first);

    for (const Meeting& meeting : meetings) {
        model_fill(bench, pool, ngh::slot_bucket(meeting.source), 4, reserved);
        model_fill(bench, pool, meeting.full, 4, reserved);
    }
    const ngh::FlowTable& table = bench.engine.table();
    std::vector<uint16_t> fingerprints(table.slot_count());
    for (uint32_t slot = 0; slot < table.slot_count(); ++slot) {
        fingerprints[slot] = table.fingerprint(slot);
        if (!table.occupied(slot) || chip[slot])
            continue;
        ngh::SramWords words = table.sram_record(slot);
        for (uint32_t word = 0; word < 4; ++word)
            bench.sram.poke(ngh::word_address(slot, word), words[word]);
    }
    Backdoor::write_filter(bench, fingerprints);
    Backdoor::write_flows(bench, static_cast<uint32_t>(bench.engine.flows()));
    bench.settle();
    uint32_t flows = bench.read(FLOWS_IN_USE_ADDR);
    bench.checks.expect(flows == bench.engine.flows(), "backdoor",
                        "FLOWS_IN_USE reads " + std::to_string(flows) + " after the fill, model " +
                            std::to_string(bench.engine.flows()));

    for (const Meeting& meeting : meetings) {
        bool planned = entries(bench, ngh::slot_bucket(meeting.source)) == 4 && entries(bench, meeting.full) == 4 &&
                       !bench.engine.table().occupied(meeting.destination);
        bench.checks.expect(planned, "case_setup", "buckets not filled as planned");
    }
    std::printf("%zu meetings, %zu flows in the table at %.1f us\n", meetings.size(), bench.engine.flows(),
                bench.scheduler.now() / 1e6);
    return meetings;
}

// both buckets of the moving flow, chip against model
bool meeting_image(Bench& bench, const Meeting& meeting, const std::string& when) {
    std::vector<uint16_t> chip;
    if (!read_chip_filter(bench, chip))
        return false;
    std::vector<uint32_t> slots;
    for (uint32_t slot : {meeting.source, meeting.destination})
        for (uint32_t position = 0; position < 4; ++position)
            slots.push_back(ngh::slot_index(ngh::slot_bucket(slot), position));
    std::string first;
    size_t differ = image_differences(bench, chip, slots, first);
    return bench.checks.expect(differ == 0, "meeting_record", when + ", " + first);
}

struct Pass {
    Time newcomer_end = 0;
    Time copy = 0;          // first write of the destination slot at the SRAM pins
    Time answer_end = 0;
    uint64_t answer = 0;
};

// The newcomer's first frame, and the moving flow's frame ending a set time after it. A lead of
// zero sends the moving flow's frame only once the move is over.
Pass run_meeting(Bench& bench, const Meeting& meeting, const FrameSpec& meet, Time lead) {
    Pass pass;
    bench.sram.on_access = [&](uint32_t address, bool write) {
        if (write && address >> 3 == meeting.destination && !pass.copy)
            pass.copy = bench.scheduler.now();
    };
    FrameSpec first;
    first.tcp_flags = TCP_SYN;
    uint64_t id = bench.send(meeting.newcomer, first);
    bench.run_until([&] { return bench.scoreboard.record(id).ended; }, us(5), "newcomer frame");
    pass.newcomer_end = bench.scoreboard.record(id).end;
    if (lead) {
        Time at = pass.newcomer_end + lead - SHORT_FRAME + ns(96);
        if (at > bench.scheduler.now())
            bench.run_for(at - bench.scheduler.now());
        pass.answer = bench.send(meeting.moving, meet);
    }
    bench.drain();
    bench.sram.on_access = nullptr;
    if (!lead) {
        pass.answer = bench.send(meeting.moving, meet);
        bench.drain();
    }
    pass.answer_end = bench.scoreboard.record(pass.answer).end;
    return pass;
}

// The frame's end is swept from 400 ns before the move's copy reaches the SRAM to the copy itself,
// in steps of 4 or 8 ns (half that with --full). That is far wider than the few cycles in which
// its lookup can meet the move's commit.
std::vector<long> sweep(Bench& bench, long step) {
    std::vector<long> before;
    long fine = bench.options.full ? step / 2 : step;
    for (long distance = 0; distance <= 400; distance += fine)
        before.push_back(distance);
    return before;
}

void report_sweep(const std::string& label, const std::vector<long>& set, const std::vector<long>& distances,
                  const std::vector<long>& failed) {
    if (distances.empty())
        return;
    long low = *std::min_element(distances.begin(), distances.end());
    long high = *std::max_element(distances.begin(), distances.end());
    long miss = 0;
    for (size_t k = 0; k < distances.size(); ++k)
        miss = std::max(miss, std::abs(distances[k] - set[k]));
    std::printf("%s: %zu rounds, frame end %ld to %ld ns before the copy, at most %ld ns from the set time, %zu failed",
                label.c_str(), distances.size(), low, high, miss, failed.size());
    for (long distance : failed)
        std::printf(" %ld", distance);
    std::printf("%s\n", failed.empty() ? "" : " ns");
}

// The first answer of an unestablished UDP flow (both sides have then sent) meets the move of
// that flow. Whichever passes the match stage first, the record at the destination must be EST
// with the last_seen of the answer.
void lookup_meets_move_commit(Bench& bench) {
    std::vector<long> before = sweep(bench, 4);
    std::vector<Meeting> meetings = build_meetings(bench, before.size() + 1, false, true);
    if (meetings.size() != before.size() + 1)
        return;

    FrameSpec answer;
    answer.side = 1;
    std::vector<long> set;
    std::vector<long> distances;
    std::vector<long> failed;
    Time base = 0;
    for (size_t k = 0; k < meetings.size() && !bench.timed_out(); ++k) {
        const Meeting& meeting = meetings[k];
        Pass pass = run_meeting(bench, meeting, answer, k ? base - ns(static_cast<double>(before[k - 1])) : 0);
        if (!bench.checks.expect(pass.copy != 0, "case_setup", "no write of the destination slot seen"))
            continue;
        if (!k)
            base = pass.copy - pass.newcomer_end;
        long distance = (static_cast<long long>(pass.copy) - static_cast<long long>(pass.answer_end)) / 1000;
        bench.run_for(us(1));

        ngh::FlowRecord record;
        bool found = bench.engine.find(key_of(meeting.moving), record);
        bool established = found && record.state.tcp_state == ngh::ST_EST &&
                           record.state.last_seen == bench.engine.now();
        bench.checks.expect(established, "case_setup", "the model does not hold the answered flow as EST at this tick");
        bench.checks.expect(bench.engine.table().lookup(key_of(meeting.moving).pack()).slot == meeting.destination,
                            "case_setup", "the model did not move the flow");
        bool ok = meeting_image(bench, meeting, "answer ended " + std::to_string(distance) + " ns before the copy");
        if (k) {
            set.push_back(before[k - 1]);
            distances.push_back(distance);
        }
        if (!ok)
            failed.push_back(distance);
    }
    report_sweep("lookup_meets_move_commit", set, distances, failed);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// An RST of an established TCP flow meets the move of that flow. Whichever passes the match
// stage first, the flow is deleted and exported once, and a later ACK from the outside misses.
void rst_meets_move_commit(Bench& bench) {
    std::vector<long> before = sweep(bench, 8);
    std::vector<Meeting> meetings = build_meetings(bench, before.size() + 1, true, false);
    if (meetings.size() != before.size() + 1)
        return;

    FrameSpec rst;
    rst.tcp_flags = TCP_RST | TCP_ACK;
    std::vector<long> set;
    std::vector<long> distances;
    std::vector<long> failed;
    Time base = 0;
    for (size_t k = 0; k < meetings.size() && !bench.timed_out(); ++k) {
        const Meeting& meeting = meetings[k];
        Pass pass = run_meeting(bench, meeting, rst, k ? base - ns(static_cast<double>(before[k - 1])) : 0);
        if (!k && !bench.checks.expect(pass.copy != 0, "case_setup", "no write of the destination slot seen"))
            return;
        if (!k)
            base = pass.copy - pass.newcomer_end;
        // a delete that passes first leaves no move, and the copy is then taken where it would have been
        Time copy = pass.copy ? pass.copy : pass.newcomer_end + base;
        long distance = (static_cast<long long>(copy) - static_cast<long long>(pass.answer_end)) / 1000;

        FrameSpec ack;
        ack.side = 1;
        uint64_t late = bench.send(meeting.moving, ack);
        bench.drain();
        bool ok = bench.checks.expect(!bench.scoreboard.record(late).seen, "meeting_delete",
                                      "ACK after the RST forwarded, RST ended " + std::to_string(distance) +
                                          " ns before the copy");

        ngh::FlowRecord record;
        bench.checks.expect(!bench.engine.find(key_of(meeting.moving), record), "case_setup",
                            "the model still holds the flow after its RST");
        ok = meeting_image(bench, meeting, "RST ended " + std::to_string(distance) + " ns before the copy") && ok;
        if (k) {
            set.push_back(before[k - 1]);
            distances.push_back(distance);
        }
        if (!ok)
            failed.push_back(distance);
    }
    report_sweep("rst_meets_move_commit", set, distances, failed);

    std::vector<ngh::ExportRecord> chip = bench.read_exports();
    size_t once = 0;
    for (const Meeting& meeting : meetings) {
        size_t count = 0;
        for (const ngh::ExportRecord& record : chip)
            count += record.record.key == key_of(meeting.moving);
        once += count == 1;
    }
    bench.checks.expect(once == meetings.size(), "export_record",
                        std::to_string(once) + " of " + std::to_string(meetings.size()) +
                            " flows exported exactly once");
    bench.compare_exports(chip, bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    // the model applies each RST before or after the move as the engine orders them, and a delete
    // that passes first leaves the newcomer a free slot and no move
    bench.check_engine_counters(meetings.size());
}

// A FLUSH whose write takes effect about 0.7 us after the first frame of a new flow has ended,
// while its pending entry waits for the classifier. The frame must get V_DROP_RST, and the port
// must then forward an established flow's frames as before.
void flush_pending_frame(Bench& bench) {
    Flow established = bench.new_flow(0, PROTO_UDP);
    open_flow(bench, established);
    Flow fresh = bench.new_flow(0, PROTO_UDP);

    // a write transfer takes the same time every time
    Time start = bench.scheduler.now();
    bench.write(CONTROL_ADDR, 0);
    Time transfer = bench.scheduler.now() - start;

    // IRQ_STATUS.SRAM_RESET belongs to the sram_clk reset alone, so it is cleared first
    bench.write(IRQ_STATUS_ADDR, 1u << IRQ_STATUS_SRAM_RESET_LSB);
    uint32_t reset_drops = bench.read(RESET_DROPS_ADDR);
    uint32_t port_reset = bench.read(port_addr(0, PORT_DROP_RESET_ADDR));
    uint32_t port_buffer = bench.read(port_addr(0, PORT_DROP_BUFFER_ADDR));

    bool done = false;
    Time took = 0;
    bench.spi.transfer(SpiHost::write_frame(CONTROL_ADDR, 1u << CONTROL_FLUSH_LSB), [&](const Bytes&) {
        done = true;
        took = bench.scheduler.now();
    });
    bench.run_for(transfer - ns(700) - SHORT_FRAME + ns(96));
    uint64_t pending = bench.send(fresh, FrameSpec());
    // the one-cycle build's model inserts at the end status, so only the checks below judge it
    bench.scoreboard.record(pending).loose = true;
    bench.run_until([&] { return done; }, us(20), "FLUSH write");
    if (!OrderStream::visible())
        bench.engine.flush();
    Time lead = took - bench.scoreboard.record(pending).end;
    std::printf("flush_pending_frame: frame ended %.0f ns before the FLUSH write completed\n", lead / 1000.0);
    bench.checks.expect(bench.scoreboard.record(pending).ended && lead > ns(400) && lead < ns(1200), "case_setup",
                        "the new flow's frame did not end shortly before the FLUSH");

    bool sram_reset = false;
    Time clear_end = bench.scheduler.now() + us(400);
    uint32_t status = 0;
    while (!(status >> STATUS_FILTER_READY_LSB & 1) && bench.scheduler.now() < clear_end && !bench.timed_out()) {
        status = bench.read(STATUS_ADDR);
        sram_reset = sram_reset || (status >> STATUS_SRAM_RESET_LSB & 1);
    }
    bench.checks.expect(status >> STATUS_FILTER_READY_LSB & 1, "flush_clear",
                        "STATUS.FILTER_READY not set 400 us after the FLUSH");
    uint32_t irq = bench.read(IRQ_STATUS_ADDR);
    bench.checks.expect(!sram_reset && !(irq >> IRQ_STATUS_SRAM_RESET_LSB & 1), "flush_status",
                        std::string("a FLUSH shows as an sram_clk reset in") + (sram_reset ? " STATUS" : "") +
                            (irq >> IRQ_STATUS_SRAM_RESET_LSB & 1 ? " IRQ_STATUS" : ""));
    bool pending_sent = bench.scoreboard.record(pending).seen;
    bench.new_phase();

    // The flush emptied the table, so the flow is learned again first. Frames that hit behind its
    // released frames could otherwise pass the latency limit.
    open_flow(bench, established);
    std::vector<uint64_t> later;
    for (int k = 0; k < 200; ++k)
        later.push_back(bench.send(established, FrameSpec()));
    bench.drain(us(600));

    size_t sent = 0;
    for (uint64_t id : later)
        sent += bench.scoreboard.record(id).seen;
    uint32_t reset_rise = bench.read(RESET_DROPS_ADDR) - reset_drops;
    uint32_t port_reset_rise = bench.read(port_addr(0, PORT_DROP_RESET_ADDR)) - port_reset;
    uint32_t port_buffer_rise = bench.read(port_addr(0, PORT_DROP_BUFFER_ADDR)) - port_buffer;
    char text[200];
    std::snprintf(text, sizeof text,
                  "pending frame %s, RESET_DROPS +%u, port 0 DROP_RESET +%u, DROP_BUFFER +%u, %zu of 200 later "
                  "frames sent",
                  pending_sent ? "sent" : "dropped", reset_rise, port_reset_rise,
                  port_buffer_rise, sent);
    std::printf("flush_pending_frame: %s\n", text);
    bench.checks.expect(!pending_sent && reset_rise == 1 && port_reset_rise == 1, "flush_drop",
                        text);
    bench.checks.expect(sent == later.size() && port_buffer_rise == 0, "flush_traffic", text);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

}  // namespace

std::vector<Case> meeting_cases() {
    return {
        {"lookup_meets_move_commit", "first answer of a flow swept across the commit of its move",
         lookup_meets_move_commit},
        {"rst_meets_move_commit", "RST of a flow swept across the commit of its move", rst_meets_move_commit},
        {"flush_pending_frame", "FLUSH while a new flow's first frame waits for the classifier", flush_pending_frame},
    };
}

}  // namespace tb
