#pragma once

#include <array>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <tuple>

#include "pipe_bench.hpp"

namespace pipetb {

// per frame, the cycles of its lookup's pick, its decision and its end status
struct FrameTimes {
    int lane = 0;
    uint64_t pick = 0;
    uint64_t decided = 0;
    uint64_t ended = 0;
    bool miss = false;
};

// The model's FlowEngine, switched to the pipelined rules, driven in the engine's match order: a lane
// lookup arrives at its pick (seen at M1), and every record of the order stream is applied in turn. A
// miss or handover is applied together with its room record, so the order stream waits for it.
class Scoreboard {
public:
    explicit Scoreboard(Bench& bench);

    ngh::FlowEngine model;

    // called after every edge, before the case looks at the verdicts itself
    void observe();
    void finish(const char* name);

    bool takeover = false;   // verdicts V_DROP_RST of lookups the model has not seen are expected
    uint64_t verdicts = 0;
    uint64_t lookups = 0;
    uint64_t decisions = 0;
    uint64_t handovers = 0;
    uint64_t moves = 0;
    uint64_t ages = 0;
    uint64_t closes = 0;
    std::map<uint8_t, uint64_t> codes;
    std::vector<FrameTimes> times;
    std::function<void(int lane, int tag, int code)> on_verdict;

private:
    using Frame = std::tuple<int, int, int>;   // lane, epoch, tag

    struct Open {
        ngh::Handle handle = 0;
        ngh::PackedKey key;
        uint64_t sequence = 0;   // pick order within its lane
        int expect = -1;         // model verdict, -1 while unknown
        int got = -1;            // engine verdict
        bool decided = false;
        bool ended = false;
        bool good = false;
        bool settled = false;
        size_t time = 0;
    };

    enum Kind {
        RECORD_ORDER,
        RECORD_ARRIVE,
        RECORD_CLOSE,
        RECORD_TAKEOVER,
        RECORD_FLUSH,
        RECORD_VERDICT,
        RECORD_RESERVE,
        RECORD_ABANDON
    };

    struct Record {
        Kind kind = RECORD_ORDER;
        Order order;
        Op op;
        uint64_t cycle = 0;
        int release_entry = -1;       // ORDER_VISIBLE and EV_CLOSED
        uint16_t written_fp = 0;      // ORDER_COMMIT and ORDER_VISIBLE: port B write of the cycle
        bool written = false;
        uint8_t lane_epoch = 0;       // of the record's lane, and the time, when the record was seen
        uint16_t now = 0;
        int lane = 0;                 // RECORD_VERDICT: the lane, its verdict word and the takeover seen
        uint16_t word = 0;
        bool taking_over = false;
        bool epoch_started = false;   // ORDER_EPOCH: the new-flow unit has taken its EV_EPOCH
        ngh::PackedKey key;           // RECORD_RESERVE and RECORD_ABANDON
        bool delete_commit = false;   // ORDER_COMMIT of an RST applied by its update pass
        bool stored = false;          // ORDER_VISIBLE and ORDER_COMMIT: the SRAM's key at the slot
        ngh::PackedKey stored_key;
    };

    Bench& bench_;
    std::map<Frame, Open> open_;
    std::map<ngh::Handle, Frame> by_handle_;
    std::deque<Record> records_;
    std::deque<std::pair<OrderRoom, uint64_t>> rooms_;
    std::array<ngh::PackedKey, 4> release_key_{};
    std::array<bool, 4> release_known_{};
    std::array<uint64_t, ngh::PORTS> sequence_{};
    OrderRoom room_;
    ngh::FlowHash hash_;
    int control_ = 0;
    uint64_t applied_ = 0;   // cycle of the last order record given to the model
    bool flush_seen_ = false;
    bool delete_commit_ = false;   // a delete commit in M2 at the last edge, ordered at the next
    int dumped_ = 0;
    std::map<ngh::PackedKey, std::string> log_;
    std::set<ngh::PackedKey> picked_keys_;
    std::array<int, ngh::PORTS> early_epoch_starts_{};   // a lane reset forgets its frames, not their pending keys

    void arrive(const Op& op, uint64_t seen, uint8_t lane_epoch);
    void process(bool drain = false);
    void abandoned(uint64_t cycle);
    bool apply(const Record& record);
    void lookup_decided(const Record& record);
    void end_applied(const Order& order, uint64_t cycle);
    void visible(const Record& record);
    void commit(const Record& record);
    void epoch(int lane);
    void verdict(const Record& record);
    void settle(const Frame& frame);
    bool model_call(const char* what, const std::function<void()>& call);
    bool key_at(uint32_t slot, ngh::PackedKey& key);
    void note(const ngh::PackedKey& key, const std::string& text);
};

ngh::ParsedFrame parsed_frame(int lane, const Message& message);

}  // namespace pipetb
