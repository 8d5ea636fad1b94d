#include <cstdio>
#include <map>

#include "case_tools.hpp"
#include "ngh_regs.h"

namespace tb {

using namespace ngh_regs;

namespace {

constexpr uint64_t OUTSIDE_TO_INSIDE = 1ull << 8;

// frame start to the lookup at the match stage, and frame end to the path search of its insert
constexpr Time LOOKUP_LEAD = ns(800);
constexpr Time INSERT_LEAD = ns(1500);
constexpr Time SHORT_FRAME = ns(672);

std::vector<double> offsets(Bench& bench, std::vector<double> smoke, std::vector<double> full) {
    return bench.options.full ? full : smoke;
}

void send_one(Bench& bench, const Flow& flow, int side, uint8_t flags = TCP_ACK, size_t length = 64) {
    FrameSpec spec;
    spec.side = side;
    spec.tcp_flags = flags;
    spec.length = length;
    bench.send(flow, spec);
}

uint32_t slot_of(Bench& bench, const Flow& flow) {
    ngh::TableLookup where = bench.engine.table().lookup(key_of(flow).pack());
    bench.checks.expect(where.hit, "case_setup", "flow missing from the model table");
    return where.slot;
}

Time shifted(Time base, double offset_us) {
    return static_cast<Time>(static_cast<double>(base) + offset_us * 1e6);
}

void run_to(Bench& bench, Time when, const char* what) {
    if (!bench.checks.expect(when >= bench.scheduler.now(), "case_timing", std::string(what) + " is already past"))
        return;
    bench.run_for(when - bench.scheduler.now());
}

// One tick whose sweep finds the watched slot alive. No frame runs meanwhile, so the first
// read of the slot is the age check's.
Time visit_delay(Bench& bench, uint32_t slot) {
    Time seen = 0;
    bench.sram.on_access = [&](uint32_t accessed, bool write) {
        if (!write && accessed >> 3 == slot && !seen)
            seen = bench.scheduler.now();
    };
    bench.tick();
    bench.run_until([&] { return seen != 0; }, bench.options.sweep, "age check of the watched slot");
    bench.sram.on_access = nullptr;
    bench.wait_sweep();
    Time delay = seen ? seen - bench.last_tick() : 0;
    std::printf("age check of bucket %u read %.3f us after its tick\n", ngh::slot_bucket(slot), delay / 1e6);
    return delay;
}

// two fresh flows with one primary bucket and one fingerprint
std::pair<Flow, Flow> shared_pair(Bench& bench, uint8_t protocol) {
    std::map<uint32_t, Flow> seen;
    for (int attempt = 0; attempt < 4000000; ++attempt) {
        Flow flow = bench.new_flow(static_cast<int>(bench.random.below(ngh::PAIRS)), protocol);
        ngh::HashResult h = hash_of(bench, flow);
        if (entries(bench, h.i1) || entries(bench, h.i2) || h.i1 == h.i2)
            continue;
        uint32_t code = (uint32_t(h.fp) << 14) | h.i1;
        auto found = seen.find(code);
        if (found != seen.end())
            return {found->second, flow};
        seen.emplace(code, flow);
    }
    bench.checks.fail("case_setup", "no two flows share a bucket and fingerprint");
    return {bench.new_flow(0, protocol), bench.new_flow(0, protocol)};
}

size_t exports_of(const std::vector<ngh::ExportRecord>& records, const Flow& flow, int opener = -1) {
    size_t count = 0;
    for (const ngh::ExportRecord& record : records)
        count += record.record.key == key_of(flow) && (opener < 0 || record.record.state.opener == opener);
    return count;
}

void check_near(Bench& bench, uint16_t address, const char* name, uint64_t slack) {
    uint64_t got = bench.chip_engine_count(address);
    uint64_t want = bench.model_engine_count(address);
    bench.checks.expect(got + slack >= want && got <= want + slack, "engine_counter",
                        std::string(name) + " is " + std::to_string(got) + ", model " + std::to_string(want));
}

void check_flows(Bench& bench) {
    uint32_t flows = bench.read(FLOWS_IN_USE_ADDR);
    bench.checks.expect(flows == bench.engine.flows(), "engine_counter",
                        "FLOWS_IN_USE is " + std::to_string(flows) + ", model " + std::to_string(bench.engine.flows()));
}

// 1: lookups of the moving flow on every grant while it moves to the same position
void cx_lookup_move(Bench& bench) {
    for (double offset : offsets(bench, {2.0, 4.0}, {1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 6.0, 7.0, 8.0})) {
        MoveSetup setup = build_move(bench, PROTO_UDP, {});
        const Flow& moving = setup.primary[0];
        uint64_t moves = bench.engine.counters().move;
        run_move(bench, setup, moving, us(offset));
        uint32_t slot = slot_of(bench, moving);
        bench.checks.expect(bench.engine.counters().move == moves + 1 && ngh::slot_position(slot) == 0 &&
                                ngh::slot_bucket(slot) != setup.bucket,
                            "case_setup", "the model did not make a same-position move");
        send_one(bench, moving, 0);
        send_one(bench, moving, 1);
        bench.drain();
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// 2: the age check of an expired flow meets the path search that plans to move it
void cx_age_races_move(Bench& bench) {
    bench.set_timeouts(2, 120, 1800, 10);
    std::vector<double> races = offsets(bench, {0.0}, {-3.0, -2.0, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 3.0});
    for (double offset : races) {
        MoveOptions options;
        options.one_way = true;
        // the alternate bucket lies after the primary in sweep order, so a moved victim is still aged in this sweep
        options.accept = [](const ngh::HashResult& h) { return h.i1 >= 1500 && h.i1 < 3000 && h.i2 > h.i1; };
        MoveSetup setup = build_move(bench, PROTO_TCP, {}, options);
        Flow victim = setup.primary[0];
        Time visit = visit_delay(bench, slot_of(bench, victim));
        bench.checks.expect(visit > 0, "case_setup", "no age check of the victim seen");

        uint64_t moves = bench.chip_engine_count(MOVES_ADDR);
        bench.tick();
        run_to(bench, shifted(bench.last_tick() + visit - INSERT_LEAD - SHORT_FRAME, offset), "newcomer SYN");
        send_one(bench, setup.newcomer, 0, TCP_SYN);
        bench.drain();
        bench.wait_sweep();
        uint64_t moved = bench.chip_engine_count(MOVES_ADDR) - moves;
        bench.checks.expect(moved <= 1, "engine_counter",
                            std::to_string(moved) + " moves for the newcomer at offset " + std::to_string(offset));
        std::printf("offset %.1f us: %llu move%s on the chip\n", offset, static_cast<unsigned long long>(moved),
                    moved == 1 ? "" : "s");

        // gone until its next SYN, which makes a new pending entry
        send_one(bench, victim, 0, TCP_ACK);
        bench.drain();
        send_one(bench, victim, 0, TCP_SYN);
        bench.drain();
    }
    // the model ages at the tick, before the newcomer's insert, and never moves the victim
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters(races.size());
    bench.check_lookup_counters();
}

// 3: the lane holding a state event is reset, the opener side then deletes the flow
void cx_epoch_hold(Bench& bench) {
    bench.set_zone_pair_permit(ZONE_PAIR_PERMIT_LO_DEFAULT | OUTSIDE_TO_INSIDE);
    int repeats = bench.options.full ? 4 : 1;
    for (int r = 0; r < repeats; ++r) {
        Flow flow = bench.new_flow(static_cast<int>(bench.random.below(ngh::PAIRS)), PROTO_TCP);
        send_one(bench, flow, 1, TCP_SYN);
        bench.drain();
        send_one(bench, flow, 0, TCP_ACK, 1518);
        bench.run_for(us(2 + r));
        bench.set_port(flow.port(0), false, 0);
        bench.set_port(flow.port(0), true, 0);
        send_one(bench, flow, 1, TCP_ACK);
        send_one(bench, flow, 1, TCP_RST | TCP_ACK);
        bench.drain();

        // the slot is free again: a new opener can insert the same key
        send_one(bench, flow, 0, TCP_SYN);
        bench.drain();
        send_one(bench, flow, 1, TCP_SYN | TCP_ACK);
        send_one(bench, flow, 0, TCP_ACK);
        bench.drain();
    }
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// 4: an RST meets the age check that deletes its flow, the other side then opens the flow again
void cx_rst_waits_age(Bench& bench) {
    bench.set_zone_pair_permit(ZONE_PAIR_PERMIT_LO_DEFAULT | OUTSIDE_TO_INSIDE);
    bench.set_timeouts(30, 120, 2, 10);
    std::vector<Flow> watched;
    for (double offset : offsets(bench, {0.0}, {-1.0, -0.5, -0.25, 0.0, 0.25, 0.5, 1.0})) {
        Flow flow = find_flow(bench, PROTO_TCP, [&](const ngh::HashResult& h) {
            return h.i1 >= 1500 && h.i1 < 3000 && !entries(bench, h.i1) && !entries(bench, h.i2);
        });
        watched.push_back(flow);
        bench.establish(flow);
        Time visit = visit_delay(bench, slot_of(bench, flow));
        bench.checks.expect(visit > 0, "case_setup", "no age check of the flow seen");

        bench.tick();
        run_to(bench, shifted(bench.last_tick() + visit - LOOKUP_LEAD, offset), "RST");
        FrameSpec rst;
        rst.tcp_flags = TCP_RST | TCP_ACK;
        uint64_t id = bench.send(flow, rst);
        // whether the RST or the age check deletes the flow is decided by a few cycles
        bench.scoreboard.record(id).loose = true;
        bench.run_for(us(1.5));
        send_one(bench, flow, 1, TCP_SYN);
        bench.drain();
        bench.wait_sweep();

        // the new flow is in NEW with opener 1, so the inside answers it
        send_one(bench, flow, 0, TCP_SYN | TCP_ACK);
        bench.drain();
        send_one(bench, flow, 1, TCP_ACK);
        bench.drain();
    }
    // The flow opened again from outside has a record of its own (opener 1) under the same key, which
    // ages out at TIMEOUT_TCP during the later rounds. The first record is exported exactly once, the
    // second as often as in the model.
    std::vector<ngh::ExportRecord> chip = bench.read_exports();
    std::vector<ngh::ExportRecord> model = bench.model_exports();
    for (const Flow& flow : watched) {
        size_t first = exports_of(chip, flow, 0);
        size_t again = exports_of(chip, flow, 1);
        bench.checks.expect(first == 1 && again == exports_of(model, flow, 1), "export_record",
                            "flow " + flow.describe() + " exported " + std::to_string(first) +
                                " times as opened from inside and " + std::to_string(again) +
                                " times as opened again from outside, model " +
                                std::to_string(exports_of(model, flow, 1)));
    }
    bench.checks.expect(chip.size() == model.size(), "export_record",
                        std::to_string(chip.size()) + " exports, model " + std::to_string(model.size()));
    uint64_t deletes = bench.chip_engine_count(AGE_DELETES_ADDR) + bench.chip_engine_count(RST_DELETES_ADDR);
    uint64_t model_deletes = bench.model_engine_count(AGE_DELETES_ADDR) + bench.model_engine_count(RST_DELETES_ADDR);
    bench.checks.expect(deletes == model_deletes, "engine_counter",
                        "AGE_DELETES + RST_DELETES is " + std::to_string(deletes) + ", model " +
                            std::to_string(model_deletes));
    bench.check_counters(ALL_PORTS);
    check_near(bench, INSERTS_ADDR, "INSERTS", 0);
    check_flows(bench);
}

// 5: two frames of a flow whose lookups go round behind a held false-positive slot
void cx_lane_order(Bench& bench) {
    int pairs = bench.options.full ? 3 : 1;
    for (int p = 0; p < pairs; ++p) {
        auto [blocker, flow] = shared_pair(bench, PROTO_UDP);
        uint32_t bucket = hash_of(bench, blocker).i1;
        place_into(bench, blocker, bucket, {}, true);
        place_into(bench, flow, bucket, {}, false);
        bench.checks.expect(slot_of(bench, flow) == ngh::slot_index(bucket, 1), "case_setup",
                            "flow is not behind the blocker");

        // the blocker's first answer is a state event that holds its slot for the whole long frame
        send_one(bench, blocker, 1, TCP_ACK, 1518);
        bench.run_for(us(1));
        for (int k = 0; k < 8; ++k) {
            send_one(bench, flow, 0);
            send_one(bench, flow, 0);
        }
        bench.drain();
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// 6: a lookup that goes round after a false positive while its flow is aged out or moved
void cx_retry_old_image(Bench& bench) {
    bench.set_timeouts(2, 120, 1800, 10);

    // (a) aged: the false-positive slot is read first, the flow itself is deleted meanwhile
    auto [older, victim] = shared_pair(bench, PROTO_UDP);
    uint32_t bucket = hash_of(bench, older).i1;
    place_into(bench, older, bucket, {}, false);
    place_into(bench, victim, bucket, {}, true);
    Time visit = visit_delay(bench, slot_of(bench, victim));
    bench.checks.expect(visit > 0, "case_setup", "no age check of the victim seen");
    bench.tick();
    run_to(bench, bench.last_tick() + visit - LOOKUP_LEAD, "victim lookup");
    send_one(bench, victim, 0);
    bench.drain();
    bench.wait_sweep();
    send_one(bench, victim, 0);
    send_one(bench, victim, 1);
    bench.drain();

    // (b) moved: the flow in the alternate bucket moves next to the false-positive slot
    auto [first, second] = shared_pair(bench, PROTO_UDP);
    uint32_t primary = hash_of(bench, first).i1;
    uint32_t alternate = hash_of(bench, first).i2;
    place_into(bench, first, primary, {}, false);
    place_into(bench, second, alternate, {}, false);
    fill(bench, alternate, 4, PROTO_UDP, {primary});
    Flow newcomer = find_flow(bench, PROTO_UDP, [&](const ngh::HashResult& h) {
        return h.i1 == alternate && h.i2 != primary && h.i2 != alternate;
    });
    fill(bench, hash_of(bench, newcomer).i2, 4, PROTO_UDP, {primary, alternate});
    bench.checks.expect(slot_of(bench, second) == ngh::slot_index(alternate, 0) && entries(bench, primary) < 4,
                        "case_setup", "buckets not filled as planned");
    for (int k = 0; k < 30; ++k) {
        send_one(bench, second, k & 1);
        send_one(bench, first, k & 1);
    }
    bench.run_for(us(4));
    send_one(bench, newcomer, 0);
    bench.drain(us(400));
    bench.checks.expect(ngh::slot_bucket(slot_of(bench, second)) == primary, "case_setup",
                        "the model did not move the flow next to its false positive");
    send_one(bench, second, 0);
    bench.drain();

    // which of lookup and age check came first decides one delete and one insert
    std::vector<ngh::ExportRecord> chip = bench.read_exports();
    std::vector<ngh::ExportRecord> model = bench.model_exports();
    bench.checks.expect(exports_of(chip, victim) <= exports_of(model, victim), "export_record",
                        "victim exported " + std::to_string(exports_of(chip, victim)) + " times");
    bench.check_counters(ALL_PORTS);
    check_near(bench, INSERTS_ADDR, "INSERTS", 1);
    check_near(bench, AGE_DELETES_ADDR, "AGE_DELETES", 1);
    check_near(bench, MOVES_ADDR, "MOVES", 0);
    check_flows(bench);
}

// 7: lookups while the move sets the destination and clears the source a cycle later
void cx_move_fp_order(Bench& bench) {
    for (double offset : offsets(bench, {3.0}, {1.0, 2.0, 3.0, 4.0, 5.0, 6.0})) {
        MoveOptions options;
        options.alternate_fill = 2;
        MoveSetup setup = build_move(bench, PROTO_UDP, {}, options);
        const Flow& moving = setup.primary[0];
        run_move(bench, setup, moving, us(offset));
        uint32_t slot = slot_of(bench, moving);
        bench.checks.expect(ngh::slot_bucket(slot) != setup.bucket && ngh::slot_position(slot) == 2, "case_setup",
                            "the model did not move the flow to position 2");
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
    bench.check_lookup_counters();
}

// 8: lookups whose filter read is in flight when the insert makes the fingerprint visible
void cx_insert_visible(Bench& bench) {
    // a frame that hits behind released frames of its flow may miss 2 us, and is then dropped while
    // they hold the wire
    bench.scoreboard.set_release_drops(true);
    int repeats = bench.options.full ? 12 : 3;
    for (int r = 0; r < repeats; ++r) {
        Flow flow = bench.new_flow(static_cast<int>(bench.random.below(ngh::PAIRS)), PROTO_UDP);
        std::vector<uint64_t> ids;
        ids.push_back(bench.send(flow, FrameSpec()));
        bench.run_for(ns(300));
        FrameSpec answer;
        answer.side = 1;
        ids.push_back(bench.send(flow, answer));
        bench.run_for(ns(150 * r));
        for (int k = 0; k < 20; ++k) {
            ids.push_back(bench.send(flow, FrameSpec()));
            ids.push_back(bench.send(flow, answer));
        }
        // which of these still attach to the pending entry depends on the classifier's timing
        for (uint64_t id : ids)
            bench.scoreboard.record(id).may_release = true;
        bench.drain();
    }
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

// 9: lookups of a fresh record while its write may still wait in the SRAM queue
void cx_read_behind_write(Bench& bench) {
    // a fresh flow's frame that hits behind its released frames may be dropped as in cx_insert_visible
    bench.scoreboard.set_release_drops(true);
    // pairs 0 and 1 keep the SRAM queue busy, the fresh flows use pairs 2 and 3 so that their first
    // frames are not queued behind that traffic
    std::vector<Flow> busy = open_flows(bench, 2, PROTO_UDP);
    std::vector<Flow> loaded(busy.begin(), busy.begin() + 4);
    blast(bench, loaded, bench.options.full ? 400 : 60, 64, 64);
    std::vector<Flow> fresh;
    for (int r = 0; r < (bench.options.full ? 16 : 4); ++r) {
        fresh.push_back(bench.new_flow(2 + (r & 1), PROTO_UDP));
        send_one(bench, fresh.back(), 0);
        bench.run_for(ns(700));
        for (int k = 0; k < 6; ++k) {
            FrameSpec spec;
            spec.side = k & 1;
            bench.scoreboard.record(bench.send(fresh.back(), spec)).may_release = true;
        }
        bench.run_for(us(3));
    }
    bench.drain();
    for (const Flow& flow : fresh)
        send_one(bench, flow, 1);
    bench.drain();

    // every record is exported with the state both sides' updates left in it
    bench.set_timeouts(1, 1, 1800, 10);
    bench.tick();
    bench.wait_sweep();
    bench.compare_exports(bench.read_exports(), bench.model_exports(), true);
    bench.check_counters(ALL_PORTS);
    bench.check_engine_counters();
}

}  // namespace

std::vector<Case> protocol_cases() {
    return {
        {"cx_lookup_move", "counterexample 1, lookups during a same-position move", cx_lookup_move},
        {"cx_age_races_move", "counterexample 2, age delete racing a planned move", cx_age_races_move},
        {"cx_epoch_hold", "counterexample 3, lane epoch change while a slot is held", cx_epoch_hold},
        {"cx_rst_waits_age", "counterexample 4, RST waiting behind an age check", cx_rst_waits_age},
        {"cx_lane_order", "counterexample 5, lane requests behind an undecided lookup", cx_lane_order},
        {"cx_retry_old_image", "counterexample 6, retry after a false positive, aged and moved", cx_retry_old_image},
        {"cx_move_fp_order", "counterexample 7, fingerprint order of a move", cx_move_fp_order},
        {"cx_insert_visible", "counterexample 8, insert visible during a filter read", cx_insert_visible},
        {"cx_read_behind_write", "counterexample 9, read behind a grouped write", cx_read_behind_write},
    };
}

}  // namespace tb
