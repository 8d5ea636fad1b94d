#include <algorithm>
#include <cstdio>

#include "backdoor.hpp"
#include "case_tools.hpp"
#include "ngh_regs.h"

namespace tb {

using namespace ngh_regs;

namespace {

// 95 % of the 65,536 slots
constexpr size_t PRELOAD_FLOWS = 62259;

struct Preload {
    std::array<std::vector<Flow>, ngh::PAIRS> flows;
    size_t refused = 0;
};

// The model's own insert places every flow, with its path search and moves, so the slots
// written below are the ones that a sequence of inserts would have left.
Preload fill_model(Bench& bench, size_t count) {
    Preload preload;
    ngh::ClassifyRequest request;
    request.in_zone = 0;
    request.out_zone = 1;
    request.protocol = PROTO_TCP;
    ngh::ClassifyResult verdict = bench.engine.classifier().classify(request);
    bench.checks.expect(verdict.permit, "case_setup", "preloaded flows would not be permitted");

    size_t placed = 0;
    for (int n = 0; placed < count && !bench.timed_out(); ++n) {
        Flow flow = bench.new_flow(n % ngh::PAIRS, PROTO_TCP);
        ngh::FlowRecord record;
        record.key = key_of(flow);
        if (bench.engine.find(record.key, record))
            continue;
        record.state.last_seen = bench.engine.now();
        record.state.opener = 0;
        record.state.tcp_state = ngh::ST_EST;
        record.state.rule = verdict.rule;
        record.state.permit = true;
        if (!bench.engine.insert_record(record).ok) {
            ++preload.refused;
            continue;
        }
        preload.flows[flow.pair].push_back(flow);
        ++placed;
    }
    return preload;
}

std::vector<uint16_t> model_fingerprints(Bench& bench) {
    const ngh::FlowTable& table = bench.engine.table();
    std::vector<uint16_t> fingerprints(table.slot_count());
    for (uint32_t slot = 0; slot < table.slot_count(); ++slot)
        fingerprints[slot] = table.fingerprint(slot);
    return fingerprints;
}

// Filter blocks and SRAM records against the model. Every flow of the model must be in the chip
// once, in one of its two buckets, with its fingerprint and record, and the chip may hold no other
// fingerprint. A flow in another slot than in the model is counted, and it is an error only where
// the placement must be exact. Returns the number of flows placed elsewhere.
size_t compare_table(Bench& bench, const std::string& when, bool exact) {
    std::vector<uint16_t> chip;
    if (!Backdoor::read_filter(bench, chip)) {
        bench.checks.fail("table_image", "the filter cannot be read in this build");
        return 0;
    }
    const ngh::FlowTable& table = bench.engine.table();
    std::vector<bool> claimed(chip.size(), false);
    size_t missing = 0;
    size_t displaced = 0;
    std::string first;
    auto note = [&](const std::string& text) {
        if (first.empty())
            first = ", " + text;
    };

    auto holds = [&](uint32_t slot, const ngh::FlowRecord& record, uint16_t fingerprint) {
        if (chip[slot] != fingerprint)
            return false;
        ngh::SramWords words = record.to_words();
        for (uint32_t word = 0; word < 4; ++word) {
            uint64_t value = 0;
            if (!bench.sram.peek(ngh::word_address(slot, word), value) || value != words[word])
                return false;
        }
        return true;
    };

    for (uint32_t slot = 0; slot < table.slot_count(); ++slot) {
        if (!table.occupied(slot))
            continue;
        const ngh::FlowRecord& record = table.record(slot);
        uint16_t fingerprint = table.fingerprint(slot);
        if (holds(slot, record, fingerprint)) {
            claimed[slot] = true;
            continue;
        }
        uint32_t other = table.alternate(ngh::slot_bucket(slot), fingerprint);
        bool found = false;
        for (uint32_t bucket : {ngh::slot_bucket(slot), other}) {
            for (uint32_t position = 0; position < 4 && !found; ++position) {
                uint32_t candidate = ngh::slot_index(bucket, position);
                if (!claimed[candidate] && !(table.occupied(candidate) && chip[candidate] == table.fingerprint(candidate) &&
                                             holds(candidate, table.record(candidate), table.fingerprint(candidate))) &&
                    holds(candidate, record, fingerprint)) {
                    claimed[candidate] = true;
                    found = true;
                }
            }
        }
        if (found) {
            ++displaced;
            note("slot " + std::to_string(slot) + " is placed elsewhere");
        } else {
            ++missing;
            note("the flow of slot " + std::to_string(slot) + " is missing");
        }
    }
    size_t extra = 0;
    for (uint32_t slot = 0; slot < chip.size(); ++slot) {
        if (chip[slot] != 0 && !claimed[slot]) {
            ++extra;
            note("slot " + std::to_string(slot) + " holds a fingerprint of no flow");
        }
    }

    char text[260];
    std::snprintf(text, sizeof text,
                  "%s: %zu flows, %zu missing, %zu fingerprints of no flow, %zu flows in another slot than in the "
                  "model%s",
                  when.c_str(), table.size(), missing, extra, displaced, first.c_str());
    std::printf("preload_95: %s\n", text);
    bench.checks.expect(missing == 0 && extra == 0 && (!exact || displaced == 0), "table_image", text);
    return displaced;
}

// writes what the inserts would have written: fingerprints into the filter blocks, records into
// words 0 to 3 of their slots, and the flow count
bool load_chip(Bench& bench) {
    std::string why;
    if (!Backdoor::available(why)) {
        bench.checks.fail("backdoor", why);
        return false;
    }
    const ngh::FlowTable& table = bench.engine.table();
    for (uint32_t slot = 0; slot < table.slot_count(); ++slot) {
        if (!table.occupied(slot))
            continue;
        ngh::SramWords words = table.sram_record(slot);
        for (uint32_t word = 0; word < 4; ++word)
            bench.sram.poke(ngh::word_address(slot, word), words[word]);
    }
    Backdoor::write_filter(bench, model_fingerprints(bench));
    Backdoor::write_flows(bench, static_cast<uint32_t>(bench.engine.flows()));
    bench.settle();

    compare_table(bench, "after the load", true);
    uint32_t flows = bench.read(FLOWS_IN_USE_ADDR);
    return bench.checks.expect(flows == bench.engine.flows(), "backdoor",
                               "FLOWS_IN_USE reads " + std::to_string(flows) + " after the load, model " +
                                   std::to_string(bench.engine.flows()));
}

Flow pick(Bench& bench, const std::vector<Flow>& flows) {
    return flows[bench.random.below(static_cast<uint32_t>(flows.size()))];
}

// A table filled to 95 % through the backdoor, then 64-byte line rate over flows drawn from the
// whole table, then new flows from every port at over 500,000 a second with as many RST deletes.
void preload_95(Bench& bench) {
    bench.set_zone_pair_permit(0x0102);

    // A rule that every flow meets first keeps each classification to a few cycles, which keeps
    // the chip's inserts close to the frames' ends, where the model makes them.
    ngh::Rule everything;
    everything.valid = true;
    everything.permit = true;
    everything.any_in_zone = everything.any_out_zone = everything.any_protocol = true;
    bench.write_rule(0, everything);
    bench.commit_rules();
    bench.run_for(us(2));

    Preload preload = fill_model(bench, PRELOAD_FLOWS);
    char text[200];
    std::snprintf(text, sizeof text, "%zu flows placed by the model at %.2f %% load, %zu keys refused", bench.engine.flows(),
                  100.0 * bench.engine.table().load(), preload.refused);
    std::printf("preload_95: %s\n", text);
    bench.checks.expect(bench.engine.flows() == PRELOAD_FLOWS, "case_setup", text);
    if (!load_chip(bench))
        return;

    // victims for the RST deletes, the rest carry the established traffic
    bool full = bench.options.full;
    int line_frames = full ? 15000 : 150;
    int insert_frames = full ? 8000 : 400;
    int victims_per_port = insert_frames / 20 + 1;
    std::array<std::vector<Flow>, ngh::PORTS> victims;
    std::array<std::vector<Flow>, ngh::PAIRS> carried;
    for (int pair = 0; pair < ngh::PAIRS; ++pair) {
        std::vector<Flow>& flows = preload.flows[pair];
        for (size_t k = flows.size(); k > 1; --k)
            std::swap(flows[k - 1], flows[bench.random.below(static_cast<uint32_t>(k))]);
        size_t cut = 2 * static_cast<size_t>(victims_per_port);
        victims[2 * pair].assign(flows.begin(), flows.begin() + victims_per_port);
        victims[2 * pair + 1].assign(flows.begin() + victims_per_port, flows.begin() + cut);
        carried[pair].assign(flows.begin() + cut, flows.end());
    }

    // sampled lookups across the table must all hit before the load is trusted
    int sample = full ? 4096 : 512;
    for (int k = 0; k < sample; ++k) {
        int port = k % ngh::PORTS;
        FrameSpec spec;
        spec.side = port % 2;
        bench.send(pick(bench, carried[port / 2]), spec);
        if (k % 64 == 63)
            bench.drain();
    }
    bench.drain();
    uint64_t hits = bench.chip_engine_count(HITS_ADDR);
    std::snprintf(text, sizeof text, "%llu of %d sampled lookups hit", static_cast<unsigned long long>(hits), sample);
    std::printf("preload_95: %s\n", text);
    if (!bench.checks.expect(hits == static_cast<uint64_t>(sample), "backdoor", text))
        return;
    bench.check_lookup_counters();

    // line rate over the whole table
    std::array<uint64_t, ngh::PORTS> allowance = surplus_allowance(bench, line_frames);
    uint64_t measured = bench.scoreboard.latency_frames();
    std::vector<uint64_t> ids;
    for (int k = 0; k < line_frames; ++k) {
        for (int port = 0; port < ngh::PORTS; ++port) {
            FrameSpec spec;
            spec.side = port % 2;
            ids.push_back(bench.send(pick(bench, carried[port / 2]), spec));
        }
    }
    bench.run_for(us(20));
    LoadMark from = mark_load(bench);
    bench.run_for(line_frames * ns(672) - us(40));
    LoadMark to = mark_load(bench);
    bench.drain(us(400));
    check_rates(bench, ids, allowance, "preload_95");
    check_sram_load(bench, from, to, "preload_95 line rate");
    uint64_t forwarded = 0;
    for (uint64_t id : ids)
        forwarded += bench.scoreboard.record(id).seen && !bench.scoreboard.record(id).aborted;
    measured = bench.scoreboard.latency_frames() - measured;
    bench.checks.expect(measured == forwarded, "latency_measured",
                        "latency taken on " + std::to_string(measured) + " of " + std::to_string(forwarded) +
                            " established frames sent");
    // the frames that the surplus allowance let go stay loose, and every port is judged exactly again
    for (uint64_t id : ids) {
        Record& record = bench.scoreboard.record(id);
        if (!record.seen && allowance[record.port] > 0)
            record.loose = true;
    }
    for (int port = 0; port < ngh::PORTS; ++port)
        bench.scoreboard.set_overload(port, false);

    // In every 20 frame slots of 704 ns each port sends one RST of a preloaded flow in slot 0 and
    // one new UDP flow in slot 6 + port. The inserts come one at a time, at least 4.2 us after the
    // deletes and 4.9 us before the next ones, more than the receive clocks drift apart in the run,
    // so that most table changes of the chip come in the model's order.
    bench.scoreboard.set_release_drops(true);
    Impairment spaced;
    spaced.gap = 16;
    for (int k = 0; k < insert_frames; ++k) {
        int slot = k % 20;
        for (int port = 0; port < ngh::PORTS; ++port) {
            FrameSpec spec;
            spec.side = port % 2;
            Flow flow = pick(bench, carried[port / 2]);
            if (slot == 0) {
                flow = victims[port][k / 20];
                spec.tcp_flags = TCP_RST | TCP_ACK;
            } else if (slot == 6 + port) {
                flow = bench.new_flow(port / 2, PROTO_UDP);
            }
            bench.send(flow, spec, spaced);
        }
    }
    bench.run_for(us(30));
    from = mark_load(bench);
    uint64_t inserts = bench.chip_engine_count(INSERTS_ADDR);
    uint64_t moves = bench.chip_engine_count(MOVES_ADDR);
    uint64_t deletes = bench.chip_engine_count(RST_DELETES_ADDR);
    Time end = from.time + insert_frames * ns(704) - us(60);
    bench.run_for(end > bench.scheduler.now() ? end - bench.scheduler.now() : 0);
    inserts = bench.chip_engine_count(INSERTS_ADDR) - inserts;
    moves = bench.chip_engine_count(MOVES_ADDR) - moves;
    deletes = bench.chip_engine_count(RST_DELETES_ADDR) - deletes;
    to = mark_load(bench);
    bench.drain(us(400));

    double seconds = static_cast<double>(to.time - from.time) * 1e-12;
    double rate = static_cast<double>(inserts) / seconds;
    std::snprintf(text, sizeof text,
                  "%llu inserts, %llu moves (%.3f an insert), %llu RST deletes in %.1f us, %.0f inserts/s",
                  static_cast<unsigned long long>(inserts), static_cast<unsigned long long>(moves),
                  inserts ? static_cast<double>(moves) / static_cast<double>(inserts) : 0.0,
                  static_cast<unsigned long long>(deletes), seconds * 1e6, rate);
    std::printf("preload_95: %s\n", text);
    bench.checks.expect(inserts >= (full ? 2000u : 100u), "insert_count", text);
    bench.checks.expect(rate >= bench.options.insert_floor, "insert_rate", text);
    check_sram_load(bench, from, to, "preload_95 inserts");

    const ngh::EngineCounters& model = bench.engine.counters();
    std::snprintf(text, sizeof text,
                  "model: %llu inserts, %llu moves, %llu insert failures, %llu false positives in %llu lookups, "
                  "load %.2f %%",
                  static_cast<unsigned long long>(model.insert), static_cast<unsigned long long>(model.move),
                  static_cast<unsigned long long>(model.insert_fail),
                  static_cast<unsigned long long>(model.false_positive), static_cast<unsigned long long>(model.lookup),
                  100.0 * bench.engine.table().load());
    std::printf("preload_95: %s\n", text);

    // The one-cycle chip inserts after its classification and queue, the model at the frame's end.
    // An insert that the chip makes after a later delete can take another path, so that flow and the
    // moves and false positives that follow from it may differ from the model. With the pipelined
    // engine the model follows the engine's moves and slots, so the placement must be equal.
    bench.check_counters(ALL_PORTS);
    size_t displaced = compare_table(bench, "at the end", OrderStream::visible());
    if (displaced == 0) {
        bench.check_engine_counters();
        bench.check_lookup_counters();
        return;
    }
    for (uint16_t address : {INSERTS_ADDR, RST_DELETES_ADDR, LOOKUPS_ADDR, HITS_ADDR, MISSES_ADDR, AGE_DELETES_ADDR}) {
        uint64_t got = bench.chip_engine_count(address);
        uint64_t want = bench.model_engine_count(address);
        bench.checks.expect(got == want, "engine_counter",
                            "counter at " + std::to_string(address) + " is " + std::to_string(got) + ", model " +
                                std::to_string(want));
    }
    uint32_t flows = bench.read(FLOWS_IN_USE_ADDR);
    bench.checks.expect(flows == bench.engine.flows(), "engine_counter",
                        "FLOWS_IN_USE is " + std::to_string(flows) + ", model " + std::to_string(bench.engine.flows()));
    std::snprintf(text, sizeof text, "placement differs: MOVES %llu, model %llu, INSERT_FAILS %llu, model %llu, "
                  "FALSE_POSITIVES %llu, model %llu",
                  static_cast<unsigned long long>(bench.chip_engine_count(MOVES_ADDR)),
                  static_cast<unsigned long long>(bench.model_engine_count(MOVES_ADDR)),
                  static_cast<unsigned long long>(bench.chip_engine_count(INSERT_FAILS_ADDR)),
                  static_cast<unsigned long long>(bench.model_engine_count(INSERT_FAILS_ADDR)),
                  static_cast<unsigned long long>(bench.chip_engine_count(FALSE_POSITIVES_ADDR)),
                  static_cast<unsigned long long>(bench.model_engine_count(FALSE_POSITIVES_ADDR)));
    std::printf("preload_95: %s\n", text);
}

}  // namespace

std::vector<Case> preload_cases() {
    return {
        {"preload_95", "table preloaded to 95 % load, line rate and 500,000 inserts a second over it", preload_95},
    };
}

}  // namespace tb
