#include <array>
#include <cstdio>
#include <deque>
#include <map>
#include <optional>
#include <random>
#include <vector>

#include "Vengine_front.h"
#include "bits.hpp"
#include "verilated.h"

namespace {

constexpr int PORTS = 8;
constexpr int SOURCES = PORTS + 2;
constexpr int MAINTENANCE = PORTS;
constexpr int REPLAY = PORTS + 1;
constexpr int CONTEXTS = 32;
constexpr int KEY_W = 118;
constexpr int FP_W = 12;

const Layout REQUEST{{"lookup", 1}, {"epoch", 2}, {"tag", 7}, {"side", 1}, {"tcp_flags", 4}, {"icmp_type", 8},
                     {"key", KEY_W}};
const Layout OP{{"kind", 4}, {"replay", 1}, {"lane", 3}, {"context", 5}, {"place", 1}, {"bucket_1", 14},
                {"bucket_2", 14}, {"fp", 12}, {"request", 141}};
const Layout MAINT{{"kind", 4}, {"pending", 6}, {"generation", 2}, {"key", KEY_W}, {"state", 26}, {"bucket_1", 14},
                   {"bucket_2", 14}, {"fp", 12}, {"position", 2}, {"position_2", 2}, {"excluded", 8}, {"flight", 5},
                   {"flight_2", 5}, {"release_entry", 2}};
const Layout FIELDS{{"lane", 3}, {"tag", 7}, {"epoch", 2}, {"side", 1}, {"tcp_flags", 4}, {"icmp_type", 8},
                    {"place", 1}};

enum Kind : uint32_t {
    PO_LOOKUP = 0, PO_UPDATE = 1, PO_DELETE_COMMIT = 2, PO_END = 3, PO_EPOCH = 4, PO_INSERT = 5, PO_REPLACE = 6,
    PO_MOVE = 7, PO_MOVE_COMMIT = 8, PO_AGE = 9, PO_AGE_COMMIT = 10
};

struct Message {
    bool lookup = false;
    uint32_t epoch = 0, tag = 0, side = 0, flags = 0, icmp = 0;
    Bits key = Bits(4, 0);
};

struct Op {
    uint32_t kind = 0, replay = 0, lane = 0, context = 0, place = 0, bucket_1 = 0, bucket_2 = 0, fp = 0;
    Message request;
    bool hashed = false;
    uint64_t pick = 0;
};

struct Context {
    bool used = false, written = false, queued = false;
    uint64_t written_at = 0;
    Message request;
    uint32_t lane = 0, place = 0;
    uint32_t bucket_1 = 0, bucket_2 = 0, fp = 0;
};

struct Undecided {
    uint32_t tag;
    uint64_t decide_at;
};

// link_rx as the front sees it: the messages in link order, the lookup head being the first lookup
// and the end head the first message if it is an end status
struct Lane {
    std::deque<Message> heads;
    uint32_t epoch = 0;
    uint32_t tag = 0;
    bool next_lookup = true;
    std::vector<Undecided> undecided;
    int places = 0;
    std::vector<uint64_t> frees;    // cycles at which a place is freed

    const Message* lookup_head() const
    {
        for (const Message& message : heads)
            if (message.lookup)
                return &message;
        return nullptr;
    }

    const Message* end_head() const { return !heads.empty() && !heads.front().lookup ? &heads.front() : nullptr; }

    bool decided(uint32_t tag) const
    {
        for (const Undecided& lookup : undecided)
            if (lookup.tag == tag)
                return false;
        return true;
    }
};

struct Hash {
    uint32_t i1, i2, fp;
};

Hash hash_of(const Bits& key)
{
    uint32_t mix = key[0] * 0x9E3779B1u ^ key[1] * 0x85EBCA6Bu ^ key[2] * 0xC2B2AE35u ^ key[3] * 0x27D4EB2Fu;
    mix ^= mix >> 15;
    uint32_t i1 = mix & 0x3FFF;
    uint32_t fp = (mix >> 14) & 0xFFF;
    if (fp == 0)
        fp = 1;
    uint32_t i2 = i1 ^ ((fp * 0x2F1u) & 0x3FFF) ^ 1;
    return {i1, i2, fp};
}

class Bench {
public:
    explicit Bench(uint32_t seed) : random_(seed) {}

    int run()
    {
        reset();
        struct Phase {
            uint64_t cycles;
            int load;         // lane message percent per cycle
            int room;         // percent of even cycles with every room term set
            int replay;       // replay push percent
            bool running;
        };
        const Phase phases[] = {{4000, 30, 100, 10, true}, {20000, 60, 85, 20, true}, {3000, 60, 85, 20, false},
                                {20000, 80, 60, 30, true}, {20000, 20, 95, 5, true}};
        int index = 0;
        for (const Phase& phase : phases) {
            for (uint64_t count = 0; count < phase.cycles; count++)
                step(phase.load, phase.room, phase.replay, phase.running);
            if (index++ == 1)
                clear_in_traffic();
        }
        for (int count = 0; count < 40; count++)
            step(0, 100, 0, true);
        return score_.finish("engine_front",
                             {"pick-parity", "grant", "round-robin", "epoch-first", "takes", "context-take",
                              "place-take", "release-take", "hash", "context-read", "port-a", "search-sweep",
                              "m1-op", "image-1", "image-2", "replay-order", "idle", "clear", "end-order", "place-flow",
                              "lookup-passes-end", "two-places"});
    }

private:
    // ---- stimulus and models of the neighbouring units -------------------------------------------

    Bits random_key()
    {
        Bits key(4);
        for (auto& word : key)
            word = random_();
        key[3] &= (1u << (KEY_W - 96)) - 1;
        return key;
    }

    void new_message(int lane_index)
    {
        Lane& lane = lanes_[lane_index];
        Message message;
        message.lookup = lane.next_lookup;
        message.epoch = lane.epoch;
        message.tag = lane.tag;
        message.side = random_() % 2;
        message.flags = random_() % 16;
        message.icmp = random_() % 256;
        message.key = random_key();
        if (!lane.next_lookup)
            lane.tag = (lane.tag + 1) % 128;
        lane.next_lookup = !lane.next_lookup;
        lane.heads.push_back(message);
    }

    void random_maintenance()
    {
        maint_ = Op{};
        maint_.kind = PO_INSERT + random_() % 6;
        maint_.bucket_1 = random_() % 16384;
        maint_.bucket_2 = random_() % 16384;
        maint_.fp = 1 + random_() % 4095;
        maint_.request.key = random_key();
        maint_.request.lookup = false;
        // keep a few buckets hot so that port B writes meet the reads
        if (random_() % 2)
            maint_.bucket_1 = hot_bucket();
        maint_valid_ = true;
    }

    uint32_t hot_bucket()
    {
        if (hot_.empty())
            return random_() % 16384;
        return hot_[random_() % hot_.size()];
    }

    void drive_message(uint32_t* words, int lsb, const Message& message)
    {
        set_bits(words, lsb + REQUEST.lsb("lookup"), 1, message.lookup);
        set_bits(words, lsb + REQUEST.lsb("epoch"), 2, message.epoch);
        set_bits(words, lsb + REQUEST.lsb("tag"), 7, message.tag);
        set_bits(words, lsb + REQUEST.lsb("side"), 1, message.side);
        set_bits(words, lsb + REQUEST.lsb("tcp_flags"), 4, message.flags);
        set_bits(words, lsb + REQUEST.lsb("icmp_type"), 8, message.icmp);
        put_slice(words, lsb + REQUEST.lsb("key"), KEY_W, message.key);
    }

    static Message read_message(const uint32_t* words, int lsb)
    {
        Message message;
        message.lookup = get_bits(words, lsb + REQUEST.lsb("lookup"), 1);
        message.epoch = get_bits(words, lsb + REQUEST.lsb("epoch"), 2);
        message.tag = get_bits(words, lsb + REQUEST.lsb("tag"), 7);
        message.side = get_bits(words, lsb + REQUEST.lsb("side"), 1);
        message.flags = get_bits(words, lsb + REQUEST.lsb("tcp_flags"), 4);
        message.icmp = get_bits(words, lsb + REQUEST.lsb("icmp_type"), 8);
        message.key = slice(words, lsb + REQUEST.lsb("key"), KEY_W);
        return message;
    }

    static bool same(const Message& a, const Message& b)
    {
        return a.lookup == b.lookup && a.epoch == b.epoch && a.tag == b.tag && a.side == b.side &&
               a.flags == b.flags && a.icmp == b.icmp && a.key == b.key;
    }

    // ---- one cycle ----------------------------------------------------------------------------------

    void reset()
    {
        dut_.rst = 1;
        dut_.eval();
        dut_.rst = 0;
        dut_.clear = 1;
        edge();
        dut_.clear = 0;
    }

    void edge()
    {
        dut_.clk = 1;
        dut_.eval();
        dut_.clk = 0;
        dut_.eval();
        cycle_++;
    }

    void step(int load, int room_percent, int replay_percent, bool running)
    {
        bool odd = cycle_ % 2 == 1;
        running_now_ = running;
        room_percent_ = room_percent;
        dut_.odd_cycle = odd;
        dut_.running = running;

        load_ = load;
        // lanes: epoch changes
        uint32_t epoch_change = 0;
        if (random_() % 700 == 0) {
            int lane = random_() % PORTS;
            lanes_[lane].epoch = (lanes_[lane].epoch + 1) % 4;
            epoch_change = 1u << lane;
        }
        uint32_t request_valid = 0, end_valid = 0;
        uint32_t* request_words = words_of(dut_.request);
        uint32_t* end_words = words_of(dut_.end_request);
        for (int lane = 0; lane < PORTS; lane++) {
            bool changing = (epoch_change >> lane) & 1;
            if (const Message* head = lanes_[lane].lookup_head()) {
                request_valid |= uint32_t(!changing) << lane;
                drive_message(request_words, lane * REQUEST.width(), *head);
            }
            if (const Message* head = lanes_[lane].end_head()) {
                end_valid |= uint32_t(!changing) << lane;
                drive_message(end_words, lane * REQUEST.width(), *head);
            }
        }
        dut_.request_valid = request_valid;
        dut_.end_valid = end_valid;
        dut_.epoch_change = epoch_change;
        uint32_t epochs = 0;
        for (int lane = 0; lane < PORTS; lane++)
            epochs |= lanes_[lane].epoch << (2 * lane);
        dut_.lane_epoch = epochs;

        // registered terms, as their owners register them
        dut_.place_free = place_free_;
        dut_.place_next = place_next_;
        dut_.end_ready = end_ready_;
        dut_.context_free = context_free_;
        dut_.context_next = context_next_;
        dut_.release_free = release_free_;
        dut_.read_room = rooms_[0];
        dut_.tag_room = rooms_[1];
        dut_.compare_room = rooms_[2];
        dut_.flight_room = rooms_[3];

        // maintenance register
        if (!maint_valid_ && maint_offer_at_ <= cycle_)
            random_maintenance();
        dut_.maint_valid = maint_valid_;
        uint32_t* maint_words = words_of(dut_.maint_entry);
        set_bits(maint_words, MAINT.lsb("kind"), 4, maint_.kind - PO_INSERT);
        set_bits(maint_words, MAINT.lsb("bucket_1"), 14, maint_.bucket_1);
        set_bits(maint_words, MAINT.lsb("bucket_2"), 14, maint_.bucket_2);
        set_bits(maint_words, MAINT.lsb("fp"), 12, maint_.fp);
        put_slice(maint_words, MAINT.lsb("key"), KEY_W, maint_.request.key);
        set_bits(maint_words, MAINT.lsb("state"), 26, random_());

        // replay pushes, M3 in odd cycles, RW in even ones
        dut_.replay_push_match = 0;
        dut_.replay_push_record = 0;
        if (running && int(random_() % 100) < replay_percent) {
            int start = random_() % CONTEXTS;
            for (int offset = 0; offset < CONTEXTS; offset++) {
                int number = (start + offset) % CONTEXTS;
                Context& context = contexts_[number];
                if (context.used && context.written && !context.queued && context.written_at + 1 < cycle_) {
                    uint32_t kind = random_() % 3;
                    uint32_t entry = (kind << 5) | number;
                    if (odd) {
                        dut_.replay_push_match = 1;
                        dut_.replay_match = entry;
                    } else {
                        dut_.replay_push_record = 1;
                        dut_.replay_record = entry;
                    }
                    context.queued = true;
                    context.bucket_1 = hot_bucket();
                    context.bucket_2 = random_() % 16384;
                    context.fp = 1 + random_() % 4095;
                    replay_queue_.push_back({kind, uint32_t(number)});
                    break;
                }
            }
        }

        // port A requests of the path search and the age sweep
        dut_.search_read_request = random_() % 3 == 0;
        dut_.search_read_bucket = random_() % 16384;
        dut_.sweep_read_request = random_() % 3 == 0;
        dut_.sweep_read_bucket = random_() % 16384;

        // port B write of this cycle, often on a bucket that an operation reads
        bool write = random_() % 3 == 0;
        dut_.filter_write_valid = write;
        dut_.filter_write_bucket = write ? hot_bucket() : 0;
        dut_.filter_write_position = random_() % 4;
        dut_.filter_write_fp = random_() % 4096;

        // flow_hash: the key given three cycles ago
        Hash hash = hash_of(key_history_[(cycle_ + 1) % 4]);
        dut_.hash_i1 = hash.i1;
        dut_.hash_i2 = hash.i2;
        dut_.hash_fp = hash.fp;

        // filter result of the read two cycles ago
        dut_.filter_result_valid = filter_result_.has_value();
        dut_.filter_result = filter_result_.value_or(0);

        // record path read of the context RAMs in even cycles
        dut_.context_read_entry = random_() % CONTEXTS;

        dut_.eval();
        // the match loop answers the replay head's hash from flip-flops in the same cycle
        Context& head_context = contexts_[dut_.replay_context];
        dut_.replay_hash = (uint64_t(head_context.bucket_1) << 26) | (uint64_t(head_context.bucket_2) << 12) |
                           head_context.fp;
        dut_.eval();

        check_cycle(odd);
        if (odd)
            predict_pick(request_valid, end_valid);

        apply_edge(odd, epoch_change, hash);

        edge();
    }

    // the arbitration as the design states it: OP_EPOCH first, then the first request under the
    // round robin mask beside the first request overall
    void predict_pick(uint32_t request_valid, uint32_t end_valid)
    {
        expected_take_.reset();
        terms_ = {request_valid, end_valid, end_ready_, place_free_, context_free_,
                  rooms_[0] && rooms_[1] && rooms_[2] && rooms_[3], release_free_, maint_valid_,
                  maint_.kind == PO_INSERT || maint_.kind == PO_REPLACE, running_now_};
        if (!running_now_)
            return;
        Op op;
        op.pick = cycle_;
        if (epoch_pending_) {
            int lane = __builtin_ctz(epoch_pending_);
            op.kind = PO_EPOCH;
            op.lane = lane;
            op.request = Message{};
            op.request.epoch = lanes_[lane].epoch;
            expected_take_ = {op, -1 - lane};
            score_.check(true, "epoch-first", cycle_);
            return;
        }
        bool room = rooms_[0] && rooms_[1] && rooms_[2] && rooms_[3];
        uint32_t requests = 0, end_offers = 0;
        for (int lane = 0; lane < PORTS; lane++) {
            bool end = ((end_valid & end_ready_) >> lane) & 1;
            bool lookup = ((request_valid & place_free_) >> lane) & 1 && context_free_;
            requests |= uint32_t(end || lookup) << lane;
            end_offers |= uint32_t(end) << lane;
        }
        bool insert = maint_.kind == PO_INSERT || maint_.kind == PO_REPLACE;
        if (maint_valid_ && (!insert || release_free_))
            requests |= 1u << MAINTENANCE;
        if (!replay_queue_.empty() && replay_visible_)
            requests |= 1u << REPLAY;
        if (!room || requests == 0)
            return;
        uint32_t later = requests & mask_;
        uint32_t pick = later ? (later & -later) : (requests & -requests);
        int source = __builtin_ctz(pick);
        if (source < PORTS) {
            // a lane whose end status and lookup both qualify sends the end status
            bool end = (end_offers >> source) & 1;
            const Message& head = end ? *lanes_[source].end_head() : *lanes_[source].lookup_head();
            op.kind = end ? PO_END : PO_LOOKUP;
            op.lane = source;
            op.request = head;
            op.hashed = !end;
            if (!end) {
                op.context = context_next_;
            } else {
                // the end head's other fields are driven with junk, which the op must not carry
                op.request.flags = 0;
                op.request.icmp = 0;
                op.request.key = Bits(4, 0);
            }
        } else if (source == MAINTENANCE) {
            op = maint_;
            op.pick = cycle_;
        } else {
            auto [kind, number] = replay_queue_.front();
            const Context& context = contexts_[number];
            op.kind = kind;
            op.replay = 1;
            op.lane = context.lane;
            op.context = number;
            op.place = context.place;
            op.bucket_1 = context.bucket_1;
            op.bucket_2 = context.bucket_2;
            op.fp = context.fp;
            op.request = context.request;
            op.request.lookup = true;
        }
        // the mask holds the sources after the winner
        mask_next_ = uint32_t(((1u << SOURCES) - 1) & ~((pick << 1) - 1));
        expected_take_ = {op, source};
    }

    void check_cycle(bool odd)
    {
        // F1 of the pick made in the last cycle
        bool any_take = dut_.request_take || dut_.maint_take || dut_.context_take || dut_.place_take ||
                        dut_.release_take || dut_.end_take;
        score_.check(!any_take || !odd, "pick-parity", cycle_, "a head was taken in an odd cycle");
        if (!odd) {
            int source = last_take_ ? last_take_->second : -100;
            // a lane lookup takes the place that place_next names in F1
            if (source >= 0 && source < PORTS && last_take_->first.kind == PO_LOOKUP)
                last_take_->first.place = (place_next_ >> source) & 1;
            uint32_t lane_take = source >= 0 && source < PORTS ? 1u << source : 0;
            bool end = lane_take && last_take_->first.kind == PO_END;
            score_.check(dut_.request_take == (end ? 0 : lane_take), "takes", cycle_,
                         "request_take %llx, expected %llx", dut_.request_take, end ? 0 : lane_take);

            // the grant rule on what was taken, from the terms the pick saw
            uint32_t lane_taken = dut_.request_take | dut_.end_take;
            int taken = lane_taken ? __builtin_ctz(lane_taken) : -1;
            if (taken >= 0) {
                bool end_taken = (dut_.end_take >> taken) & 1;
                bool allowed = terms_.running && terms_.room &&
                               (end_taken ? ((terms_.end_valid & terms_.end_ready) >> taken) & 1
                                          : ((terms_.request_valid & terms_.place_free) >> taken) & 1 &&
                                                terms_.context_free);
                score_.check(allowed, "grant", cycle_, "lane %llu taken against the grant rule", taken);
                score_.check(__builtin_popcount(lane_taken) == 1, "takes", cycle_, "both heads of a lane taken");
            }
            if (dut_.maint_take)
                score_.check(terms_.running && terms_.room && terms_.maint_valid &&
                                 (!terms_.maint_insert || terms_.release_free),
                             "grant", cycle_, "maintenance taken against the grant rule");
            if (!terms_.running)
                score_.check(!dut_.request_take && !dut_.maint_take, "grant", cycle_, "a pick while not running");

            // the winner of the round robin, lanes and maintenance seen at F1, the rest at M1
            int seen = taken >= 0 ? taken : dut_.maint_take ? MAINTENANCE : -100;
            int predicted = source >= 0 && source <= MAINTENANCE ? source : -100;
            score_.check(seen == predicted, "round-robin", cycle_, "source %llu, expected %llu", seen, predicted);
            score_.check(dut_.end_take == (end ? lane_take : 0), "takes", cycle_, "end_take %llx", dut_.end_take);
            score_.check(dut_.maint_take == (source == MAINTENANCE), "takes", cycle_, "maint_take %llu",
                         dut_.maint_take);
            bool lookup = lane_take && last_take_->first.kind == PO_LOOKUP;
            score_.check(dut_.context_take == lookup, "context-take", cycle_, "context_take %llu, expected %llu",
                         dut_.context_take, lookup);
            if (lookup)
                score_.check(dut_.context_take_number == last_take_->first.context, "context-take", cycle_,
                             "context %llu, expected %llu", dut_.context_take_number, last_take_->first.context);
            score_.check(dut_.place_take == lookup, "place-take", cycle_, "place_take %llu", dut_.place_take);
            if (lookup) {
                const Op& op = last_take_->first;
                score_.check(dut_.place_take_lane == op.lane && dut_.place_take_tag == op.request.tag &&
                                 dut_.place_take_epoch == op.request.epoch,
                             "place-take", cycle_, "place_take of lane %llu tag %llu", dut_.place_take_lane,
                             dut_.place_take_tag);
            }
            bool insert = source == MAINTENANCE &&
                          (last_take_->first.kind == PO_INSERT || last_take_->first.kind == PO_REPLACE);
            score_.check(dut_.release_take == insert, "release-take", cycle_, "release_take %llu, expected %llu",
                         dut_.release_take, insert);
        }

        // issue register at g+2: lane lookups into the hash
        const Op* issue = op_at(2);
        bool hash_expected = issue && issue->hashed;
        score_.check(dut_.hash_start == hash_expected, "hash", cycle_, "hash_start %llu, expected %llu",
                     dut_.hash_start, hash_expected);
        if (hash_expected)
            score_.check(slice(words_of(dut_.hash_key), 0, KEY_W) == issue->request.key, "hash", cycle_,
                         "key of the lookup of lane %llu", issue->lane);

        // flow of a lane lookup's place at g+6
        const Op* flowed = op_at(6);
        bool flow_expected = flowed && flowed->hashed;
        score_.check(dut_.place_flow_valid == flow_expected, "place-flow", cycle_, "place_flow_valid %llu, expected %llu",
                     dut_.place_flow_valid, flow_expected);
        if (flow_expected) {
            Hash hash = hash_of(flowed->request.key);
            score_.check(dut_.place_flow_lane == flowed->lane && dut_.place_flow_place == flowed->place &&
                             dut_.place_flow_bucket == hash.i1 && dut_.place_flow_fp == hash.fp,
                         "place-flow", cycle_, "place flow of lane %llu place %llu", flowed->lane, flowed->place);
        }

        // record path read of the last even cycle
        if (odd && last_context_read_ >= 0) {
            const Context& context = contexts_[last_context_read_];
            if (context.written && context.written_at + 1 < cycle_) {
                score_.check(slice(words_of(dut_.context_key_data), 0, KEY_W) == context.request.key &&
                                 fields_match(dut_.context_fields, context),
                             "context-read", cycle_, "context %llu read back wrong", last_context_read_);
            }
        }

        // port A at g+5 and g+6, search and sweep on the other cycles
        const Op* first = op_at(5);
        const Op* second = op_at(6);
        bool first_reads = first && reads_filter(*first);
        bool second_reads = second && reads_filter(*second);
        if (first_reads) {
            uint32_t bucket = first->hashed ? hash_of(first->request.key).i1 : first->bucket_1;
            score_.check(dut_.filter_read_valid && dut_.filter_read_bucket == bucket, "port-a", cycle_,
                         "bucket_1 read %llx, expected %llx", dut_.filter_read_bucket, bucket);
        }
        if (second_reads) {
            uint32_t bucket = second->hashed ? hash_of(second->request.key).i2 : second->bucket_2;
            score_.check(dut_.filter_read_valid && dut_.filter_read_bucket == bucket, "port-a", cycle_,
                         "bucket_2 read %llx, expected %llx", dut_.filter_read_bucket, bucket);
        }
        bool port_free = running_now_ && !first_reads && !second_reads;
        bool search = port_free && dut_.search_read_request && (!dut_.sweep_read_request || idle_turn_);
        bool sweep = port_free && dut_.sweep_read_request && !search;
        score_.check(dut_.search_read_grant == search && dut_.sweep_read_grant == sweep, "search-sweep", cycle_,
                     "grants %llu %llu", dut_.search_read_grant, dut_.sweep_read_grant);
        if (search)
            score_.check(dut_.filter_read_valid && dut_.filter_read_bucket == dut_.search_read_bucket, "search-sweep",
                         cycle_, "search read bucket");
        if (sweep)
            score_.check(dut_.filter_read_valid && dut_.filter_read_bucket == dut_.sweep_read_bucket, "search-sweep",
                         cycle_, "sweep read bucket");
        if (!first_reads && !second_reads && !search && !sweep)
            score_.check(!dut_.filter_read_valid, "port-a", cycle_, "read without an owner");
        int owner = owner_history_[cycle_ % 3];
        score_.check(dut_.search_read_valid == (owner == 2 && dut_.filter_result_valid) &&
                         dut_.sweep_read_valid == (owner == 3 && dut_.filter_result_valid),
                     "search-sweep", cycle_, "result strobes %llu %llu", dut_.search_read_valid,
                     dut_.sweep_read_valid);
        owner_now_ = first_reads || second_reads ? 1 : search ? 2 : sweep ? 3 : 0;
        if (search)
            idle_turn_ = false;
        else if (sweep)
            idle_turn_ = true;

        // M1 at g+8
        const Op* m1 = op_at(8);
        score_.check(dut_.match_valid == (m1 != nullptr), "m1-op", cycle_, "match_valid %llu, expected %llu",
                     dut_.match_valid, m1 != nullptr);
        if (m1 && dut_.match_valid) {
            check_op(*m1);
            if (reads_filter(*m1)) {
                score_.check(dut_.match_image_1 == image_expected_[0], "image-1", cycle_, "image_1 %llx, expected %llx",
                             dut_.match_image_1, image_expected_[0]);
                score_.check(dut_.match_image_2 == image_expected_[1], "image-2", cycle_, "image_2 %llx, expected %llx",
                             dut_.match_image_2, image_expected_[1]);
            }
            if (m1->replay) {
                score_.check(!replay_seen_.empty() && replay_seen_.front() == m1->context, "replay-order", cycle_,
                             "replay of context %llu out of order", m1->context);
                if (!replay_seen_.empty())
                    replay_seen_.pop_front();
            }
        }

        bool busy = false;
        for (auto& op : in_flight_)
            busy |= op.pick + 8 >= cycle_;
        busy |= last_take_.has_value() && !odd;
        score_.check(dut_.idle == !busy, "idle", cycle_, "idle %llu, expected %llu", dut_.idle, !busy);
    }

    static bool reads_filter(const Op& op) { return op.kind != PO_END && op.kind != PO_EPOCH; }

    bool fields_match(uint32_t fields, const Context& context) const
    {
        return get_bits(&fields, FIELDS.lsb("lane"), 3) == context.lane &&
               get_bits(&fields, FIELDS.lsb("tag"), 7) == context.request.tag &&
               get_bits(&fields, FIELDS.lsb("epoch"), 2) == context.request.epoch &&
               get_bits(&fields, FIELDS.lsb("side"), 1) == context.request.side &&
               get_bits(&fields, FIELDS.lsb("tcp_flags"), 4) == context.request.flags &&
               get_bits(&fields, FIELDS.lsb("icmp_type"), 8) == context.request.icmp &&
               get_bits(&fields, FIELDS.lsb("place"), 1) == context.place;
    }

    void check_op(const Op& expected)
    {
        const uint32_t* words = words_of(dut_.match_op);
        uint32_t bucket_1 = expected.bucket_1, bucket_2 = expected.bucket_2, fp = expected.fp;
        if (expected.hashed) {
            Hash hash = hash_of(expected.request.key);
            bucket_1 = hash.i1;
            bucket_2 = hash.i2;
            fp = hash.fp;
        }
        bool fields = get_bits(words, OP.lsb("kind"), 4) == expected.kind &&
                      get_bits(words, OP.lsb("replay"), 1) == expected.replay &&
                      get_bits(words, OP.lsb("lane"), 3) == expected.lane;
        score_.check(fields, "m1-op", cycle_, "kind %llu, expected %llu", get_bits(words, OP.lsb("kind"), 4),
                     expected.kind);
        if (expected.kind == PO_EPOCH) {
            score_.check(get_bits(words, OP.lsb("request") + REQUEST.lsb("epoch"), 2) == expected.request.epoch,
                         "m1-op", cycle_, "epoch operation of lane %llu", expected.lane);
            return;
        }
        bool lookup_fields = expected.kind == PO_END ||
                             (get_bits(words, OP.lsb("context"), 5) == expected.context &&
                              get_bits(words, OP.lsb("place"), 1) == expected.place);
        if (expected.kind >= PO_INSERT)
            lookup_fields = true;
        score_.check(lookup_fields, "m1-op", cycle_, "context %llu, expected %llu",
                     get_bits(words, OP.lsb("context"), 5), expected.context);
        if (expected.kind != PO_END)
            score_.check(get_bits(words, OP.lsb("bucket_1"), 14) == bucket_1 &&
                             get_bits(words, OP.lsb("bucket_2"), 14) == bucket_2 &&
                             get_bits(words, OP.lsb("fp"), 12) == fp,
                         "m1-op", cycle_, "buckets %llx, expected %llx",
                         (get_bits(words, OP.lsb("bucket_1"), 14) << 14) | get_bits(words, OP.lsb("bucket_2"), 14),
                         (uint64_t(bucket_1) << 14) | bucket_2);
        Message seen = read_message(words, OP.lsb("request"));
        if (expected.kind >= PO_INSERT)
            score_.check(seen.key == expected.request.key, "m1-op", cycle_, "maintenance key");
        else
            score_.check(same(seen, expected.request), "m1-op", cycle_, "request of lane %llu tag %llu differs",
                         expected.lane, expected.request.tag);
    }

    const Op* op_at(uint64_t distance) const
    {
        for (auto& op : in_flight_)
            if (op.pick + distance == cycle_)
                return &op;
        return nullptr;
    }

    // ---- the edge as the neighbours see it --------------------------------------------------------

    void apply_edge(bool odd, uint32_t epoch_change, const Hash& hash)
    {
        (void)hash;
        // takes of F1
        if (!odd && last_take_) {
            auto [op, source] = *last_take_;
            if (source >= 0 && source < PORTS) {
                Lane& lane = lanes_[source];
                const Message* head = op.kind == PO_LOOKUP ? lane.lookup_head() : lane.end_head();
                if (op.kind == PO_END) {
                    // end statuses leave in link order, each after its own lookup was decided
                    score_.check(head && head->tag == op.request.tag && lane.decided(op.request.tag), "end-order",
                                 cycle_, "end status of lane %llu tag %llu out of order or undecided", source,
                                 op.request.tag);
                } else {
                    if (const Message* waiting = lane.end_head(); waiting && !lane.decided(waiting->tag))
                        score_.check(true, "lookup-passes-end", cycle_);
                    if (lane.places == 1)
                        score_.check(true, "two-places", cycle_);
                }
                for (auto it = lane.heads.begin(); it != lane.heads.end(); ++it)
                    if (&*it == head) {
                        lane.heads.erase(it);
                        break;
                    }
                if (op.kind == PO_LOOKUP) {
                    lane.undecided.push_back({op.request.tag, cycle_ + 9 + random_() % 60});
                    lane.places++;
                    Context& context = contexts_[op.context];
                    context = Context{};
                    context.used = true;
                    context.request = op.request;
                    context.lane = source;
                    context.place = op.place;
                    context_taken_ = op.context;
                }
            } else if (source == MAINTENANCE) {
                maint_valid_ = false;
                maint_offer_at_ = cycle_ + 1 + random_() % 12;
            } else if (source == REPLAY) {
                auto [kind, number] = replay_queue_.front();
                replay_queue_.pop_front();
                contexts_[number].queued = false;
                replay_seen_.push_back(number);
            } else {
                epoch_pending_ &= ~(1u << (-1 - source));
            }
            in_flight_.push_back(op);
        }
        // an epoch change drops every message of the old epoch that link_rx holds
        for (int lane = 0; lane < PORTS; lane++)
            if ((epoch_change >> lane) & 1) {
                Lane& cleared = lanes_[lane];
                cleared.heads.clear();
                if (!cleared.next_lookup)
                    cleared.tag = (cleared.tag + 1) % 128;
                cleared.next_lookup = true;
            }
        epoch_pending_ |= epoch_change;
        if (!odd && last_take_ && last_take_->second >= 0 && last_take_->second < SOURCES)
            mask_ = mask_next_;
        last_take_.reset();
        if (odd && expected_take_)
            last_take_ = expected_take_;
        expected_take_.reset();
        replay_visible_ = !replay_queue_.empty();

        // context write at g+2
        if (const Op* issue = op_at(2); issue && issue->hashed) {
            Context& context = contexts_[issue->context];
            context.written = true;
            context.written_at = cycle_;
        }
        last_context_read_ = odd ? -1 : int(dut_.context_read_entry);

        // hash pipeline and filter
        key_history_[cycle_ % 4] = slice(words_of(dut_.hash_key), 0, KEY_W);
        // a read sees the port B writes of its own cycle and the next, and its result comes two
        // cycles after it
        if (dut_.filter_write_valid) {
            uint64_t& bucket = filter_[dut_.filter_write_bucket];
            int shift = 12 * dut_.filter_write_position;
            bucket = (bucket & ~(uint64_t(0xFFF) << shift)) | (uint64_t(dut_.filter_write_fp) << shift);
        }
        filter_result_.reset();
        if (filter_pending_.valid)
            filter_result_ = filter_[filter_pending_.bucket];
        filter_pending_ = {bool(dut_.filter_read_valid), dut_.filter_read_bucket, 0};
        owner_history_[(cycle_ + 2) % 3] = owner_now_;

        // the images an operation at M1 in the next cycle must carry: every write up to this cycle
        if (const Op* m1 = op_at(7)) {
            uint32_t bucket_1 = m1->hashed ? hash_of(m1->request.key).i1 : m1->bucket_1;
            uint32_t bucket_2 = m1->hashed ? hash_of(m1->request.key).i2 : m1->bucket_2;
            image_expected_[0] = filter_[bucket_1];
            image_expected_[1] = filter_[bucket_2];
            if (hot_.size() < 8)
                hot_.push_back(bucket_1);
            else
                hot_[random_() % 8] = bucket_1;
        }
        while (!in_flight_.empty() && in_flight_.front().pick + 8 < cycle_ + 1)
            in_flight_.pop_front();

        // lanes: decisions and freed places
        for (auto& lane : lanes_) {
            for (auto it = lane.undecided.begin(); it != lane.undecided.end();) {
                if (it->decide_at <= cycle_) {
                    lane.frees.push_back(cycle_ + 2 + random_() % 20);
                    it = lane.undecided.erase(it);
                } else {
                    ++it;
                }
            }
            for (auto it = lane.frees.begin(); it != lane.frees.end();) {
                if (*it <= cycle_) {
                    lane.places--;
                    it = lane.frees.erase(it);
                } else {
                    ++it;
                }
            }
        }
        // contexts free some time after their pick, unless a replay holds them
        for (int number = 0; number < CONTEXTS; number++) {
            Context& context = contexts_[number];
            if (context.used && !context.queued && number != context_taken_ && context.written &&
                context.written_at + 20 < cycle_ && random_() % 40 == 0 && !in_replay_flight(number))
                context.used = false;
        }
        context_taken_ = -1;

        // lanes: new messages, which link_rx shows in the next cycle
        for (int lane = 0; lane < PORTS; lane++)
            if (int(random_() % 1000) < load_ && lanes_[lane].heads.size() < 5)
                new_message(lane);

        // registered terms for the next cycle
        place_free_ = 0;
        end_ready_ = 0;
        for (int lane = 0; lane < PORTS; lane++) {
            place_free_ |= uint32_t(lanes_[lane].places < 2) << lane;
            const Message* end = lanes_[lane].end_head();
            end_ready_ |= uint32_t(!end || lanes_[lane].decided(end->tag)) << lane;
        }
        place_next_ = random_() & 0xFF;
        context_free_ = false;
        for (int number = 0; number < CONTEXTS; number++)
            if (!contexts_[number].used) {
                context_free_ = true;
                context_next_ = number;
                break;
            }
        if (!odd) {
            bool all = int(random_() % 100) < room_percent_;
            for (auto& room : rooms_)
                room = all || random_() % 2;
            release_free_ = random_() % 4 != 0;
        }
    }

    bool in_replay_flight(int number) const
    {
        for (auto& op : in_flight_)
            if (op.replay && op.context == uint32_t(number))
                return true;
        return false;
    }

    void clear_in_traffic()
    {
        dut_.clear = 1;
        step(0, 100, 0, false);
        dut_.clear = 0;
        score_.check(dut_.idle && !dut_.match_valid, "clear", cycle_, "pipeline left after a clear");
        in_flight_.clear();
        last_take_.reset();
        expected_take_.reset();
        replay_queue_.clear();
        replay_seen_.clear();
        for (auto& context : contexts_)
            context.queued = false;
        epoch_pending_ = 0;
        mask_ = (1u << SOURCES) - 1;
        filter_pending_ = {false, 0, 0};
        filter_result_.reset();
        owner_history_ = {0, 0, 0};
    }

    struct Terms {
        uint32_t request_valid, end_valid, end_ready, place_free;
        bool context_free, room, release_free, maint_valid, maint_insert, running;
    };

    struct PendingRead {
        bool valid;
        uint32_t bucket;
        uint64_t result;
    };

    Vengine_front dut_;
    Terms terms_{};
    Score score_;
    std::mt19937 random_;
    uint64_t cycle_ = 0;
    bool running_now_ = false;
    std::array<Lane, PORTS> lanes_{};
    std::array<Context, CONTEXTS> contexts_{};
    Op maint_;
    bool maint_valid_ = false;
    uint64_t maint_offer_at_ = 0;
    std::deque<std::pair<uint32_t, uint32_t>> replay_queue_;
    std::deque<uint32_t> replay_seen_;
    bool replay_visible_ = false;
    uint32_t epoch_pending_ = 0;
    uint32_t mask_ = (1u << SOURCES) - 1, mask_next_ = 0;
    std::optional<std::pair<Op, int>> expected_take_, last_take_;
    std::deque<Op> in_flight_;
    uint32_t place_free_ = 0xFF, place_next_ = 0, end_ready_ = 0xFF;
    bool context_free_ = true;
    uint32_t context_next_ = 0;
    int context_taken_ = -1;
    bool release_free_ = true;
    std::array<bool, 4> rooms_{true, true, true, true};
    int room_percent_ = 100;
    int load_ = 0;
    int last_context_read_ = -1;
    std::array<Bits, 4> key_history_{Bits(4, 0), Bits(4, 0), Bits(4, 0), Bits(4, 0)};
    std::map<uint32_t, uint64_t> filter_;
    PendingRead filter_pending_{false, 0, 0};
    std::optional<uint64_t> filter_result_;
    std::array<int, 3> owner_history_{0, 0, 0};
    int owner_now_ = 0;
    bool idle_turn_ = false;
    std::array<uint64_t, 2> image_expected_{0, 0};
    std::vector<uint32_t> hot_;
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Bench bench(argc > 1 ? std::strtoul(argv[1], nullptr, 0) : 1);
    return bench.run();
}
