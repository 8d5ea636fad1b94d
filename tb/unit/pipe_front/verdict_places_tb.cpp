#include <array>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

#include "Vverdict_places.h"
#include "bits.hpp"
#include "verilated.h"

namespace {

constexpr int PORTS = 8;
constexpr int SOURCES = PORTS + 3;
constexpr int FLOW_SOURCE = 0;
constexpr int WALK_SOURCE = 1;
constexpr int PLACE_SOURCE = 2;
constexpr int TAKEOVER_SOURCE = PLACE_SOURCE + PORTS;
constexpr int LANE_VERDICT_W = 15;
constexpr uint32_t V_FWD_HIT = 0, V_DROP_DENY = 2, V_DROP_RST = 4;
constexpr int RESET_DROP_BIT = 3;    // engine_events_t, counted from pending_collide at bit 0

// awaiting: an older lookup decided as a miss after the newer one was answered, held until its own
// verdict comes from N3 or a walk
enum class State { free, wait, decided, ready, awaiting };

struct Verdict {
    uint32_t lane = 0, tag = 0, epoch = 0, code = 0;
    uint32_t pack() const { return (lane << 12) | (tag << 5) | (epoch << 3) | code; }
    static Verdict unpack(uint32_t value)
    {
        return {(value >> 12) & 7, (value >> 5) & 127, (value >> 3) & 3, value & 7};
    }
    bool operator==(const Verdict& other) const { return pack() == other.pack(); }
};

struct Place {
    State state = State::free;
    uint64_t order = 0;    // pick sequence, the older place has the lower number
    Verdict frame;         // tag and epoch of the lookup
    Verdict word;          // verdict written by RW
    bool ahead = false;    // written while the other place held an older undecided lookup
    uint32_t flow = 0;     // bucket_1 and fp, given by the front a cycle after the take
};

// a decision waiting to be applied in an odd cycle
enum class Decision { miss, hit, replace, handover, old_epoch_match, old_epoch_record };

struct Pending {
    uint64_t due;
    int lane, place;
    Decision decision;
};

class Bench {
public:
    explicit Bench(uint32_t seed) : random_(seed) {}

    int run()
    {
        reset();
        for (int round = 0; round < 3; round++) {
            traffic(30000, round);
            takeover();
        }
        // the takeover rounds must have left lookups undecided, or the walk was never tried
        score_.check(takeover_total_ >= 3, "takeover", cycle_, "only %llu places answered by the walk", takeover_total_);
        std::printf("  %llu places answered by takeover walks\n", (unsigned long long)takeover_total_);
        return score_.finish("verdict_places",
                             {"free-next", "decided", "older-undecided", "sources", "order", "verdict", "register-priority",
                              "handover", "release", "takeover", "reset-drop", "idle", "ahead-waits", "answered",
                              "two-undecided", "other-flow-ahead"});
    }

private:
    void reset()
    {
        dut_.rst = 1;
        dut_.eval();
        dut_.rst = 0;
        dut_.clear = 1;
        edge();
        dut_.clear = 0;
        for (auto& lane : places_)
            for (auto& place : lane)
                place = Place{};
    }

    void edge()
    {
        dut_.clk = 1;
        dut_.eval();
        dut_.clk = 0;
        dut_.eval();
        cycle_++;
    }

    bool place_occupied_older(int lane, int place) const
    {
        const Place& other = places_[lane][1 - place];
        return other.state != State::free && other.order < places_[lane][place].order;
    }

    bool same_flow(int lane) const { return places_[lane][0].flow == places_[lane][1].flow; }

    // the place due at a lane: the ready place with no older place in use, or a ready place of
    // another flow than the older place when that one has no verdict
    int due_place(int lane) const
    {
        for (int place = 0; place < 2; place++)
            if (places_[lane][place].state == State::ready && !place_occupied_older(lane, place))
                return place;
        for (int place = 0; place < 2; place++)
            if (places_[lane][place].state == State::ready && !same_flow(lane))
                return place;
        return -1;
    }

    void traffic(uint64_t cycles, int round)
    {
        int decide_percent = round == 1 ? 15 : 60;
        for (uint64_t count = 0; count < cycles; count++)
            step(true, decide_percent, false);
        // let every decision and delivery finish
        for (int count = 0; count < 400; count++)
            step(false, 100, false);
    }

    void takeover()
    {
        // picks stop, a few lookups stay undecided as the replay queue would leave them
        for (int count = 0; count < 100; count++)
            step(true, 30, false);
        for (int count = 0; count < 40; count++)
            step(true, 0, false);
        pending_.clear();
        int waiting = 0;
        for (auto& lane : places_)
            for (auto& place : lane)
                waiting += place.state == State::wait;
        takeover_answers_ = 0;
        dut_.takeover_start = 1;
        step(false, 0, false);
        dut_.takeover_start = 0;
        in_takeover_ = true;
        for (int count = 0; count < 200; count++)
            step(false, 0, false);
        bool left = false;
        for (auto& lane : places_)
            for (auto& place : lane)
                left |= place.state == State::wait || place.state == State::ready;
        score_.check(dut_.idle, "idle", cycle_, "not idle after the takeover walk");
        score_.check(!left && takeover_answers_ == uint64_t(waiting), "takeover", cycle_,
                     "%llu answers for %llu waiting places", takeover_answers_, waiting);
        takeover_total_ += waiting;
        // handed-over places are freed by the walk's answers; the clear resets what is left
        flow_queue_.clear();
        walk_queue_.clear();
        handover_due_.clear();
        answer_due_.clear();
        dut_.clear = 1;
        step(false, 0, false);
        dut_.clear = 0;
        for (auto& lane : places_)
            for (auto& place : lane)
                place = Place{};
        previous_ = places_;
        previous_take_ = -1;
        in_takeover_ = false;
    }

    void step(bool picks, int decide_percent, bool stop_picks)
    {
        bool odd = cycle_ % 2 == 1;
        dut_.odd_cycle = odd;

        // outputs as registered at the end of the last cycle
        check_registered();

        // flow of the last cycle's take
        dut_.place_flow_valid = flow_write_lane_ >= 0;
        dut_.place_flow_lane = flow_write_lane_ < 0 ? 0 : flow_write_lane_;
        dut_.place_flow_place = flow_write_place_;
        dut_.place_flow_bucket = flow_write_ >> 1;
        dut_.place_flow_fp = flow_write_ & 1;
        flow_write_lane_ = -1;

        // F1 take in an even cycle, for a lane with a free place
        dut_.place_take = 0;
        int take_lane = -1;
        if (picks && !stop_picks && !odd && random_() % 3 != 0) {
            int lane = random_() % PORTS;
            if ((dut_.place_free >> lane) & 1) {
                take_lane = lane;
                dut_.place_take = 1;
                dut_.place_take_lane = lane;
                dut_.place_take_tag = random_() % 128;
                dut_.place_take_epoch = random_() % 8 == 0 ? 1 + random_() % 3 : 0;
                for (auto& place : places_[lane])
                    if (place.state == State::wait)
                        score_.check(true, "two-undecided", cycle_);
            }
        }

        // the end status each lane offers next, often that of a lookup it holds
        for (int lane = 0; lane < PORTS; lane++) {
            uint32_t tag = random_() % 128;
            int place = random_() % 3;
            if (place < 2 && places_[lane][place].state != State::free)
                tag = places_[lane][place].frame.tag;
            if (random_() % 4 == 0 && take_lane == lane)
                tag = dut_.place_take_tag;
            end_tags_[lane] = tag;
        }
        uint64_t end_tags = 0;
        for (int lane = 0; lane < PORTS; lane++)
            end_tags |= uint64_t(end_tags_[lane]) << (7 * lane);
        dut_.end_tag_next = end_tags;
        dut_.lane_epoch = 0;

        // decisions of M3 and RW, both in odd cycles
        dut_.place_decided_match = 0;
        dut_.place_decided_record = 0;
        dut_.place_release_match = 0;
        dut_.place_release_record = 0;
        dut_.place_write_valid = 0;
        std::vector<Pending> applied;
        if (odd) {
            bool rw_used = false, match_used = false;
            for (auto it = pending_.begin(); it != pending_.end();) {
                bool record = it->decision != Decision::miss && it->decision != Decision::old_epoch_match;
                bool& used = record ? rw_used : match_used;
                if (it->due <= cycle_ && !used && int(random_() % 100) < decide_percent) {
                    uint32_t bit = 1u << (2 * it->lane + it->place);
                    switch (it->decision) {
                    case Decision::miss:
                        dut_.place_decided_match |= bit;
                        dut_.place_release_match |= bit;
                        break;
                    case Decision::old_epoch_match:
                        dut_.place_release_match |= bit;
                        break;
                    case Decision::old_epoch_record:
                        dut_.place_release_record |= bit;
                        break;
                    case Decision::replace:
                        dut_.place_decided_record |= bit;
                        dut_.place_release_record |= bit;
                        break;
                    case Decision::handover:
                        dut_.place_decided_record |= bit;
                        break;
                    case Decision::hit: {
                        Verdict verdict = places_[it->lane][it->place].frame;
                        verdict.code = random_() % 2 ? V_FWD_HIT : V_DROP_DENY;
                        dut_.place_decided_record |= bit;
                        dut_.place_write_valid = 1;
                        dut_.place_write_place = it->place;
                        dut_.place_verdict = verdict.pack();
                        break;
                    }
                    }
                    used = true;
                    applied.push_back(*it);
                    it = pending_.erase(it);
                } else {
                    ++it;
                }
            }
        }

        // N3 register and walk register, each held until taken
        if (picks && random_() % 12 == 0 && flow_queue_.size() < 2)
            flow_queue_.push_back({uint32_t(random_() % PORTS), uint32_t(random_() % 128), 0, 6});
        if (picks && random_() % 15 == 0 && walk_queue_.size() < 3)
            walk_queue_.push_back({{uint32_t(random_() % PORTS), uint32_t(random_() % 128), 1, 1}, false, 0});
        dut_.flow_verdict_valid = !flow_queue_.empty();
        dut_.flow_verdict = flow_queue_.empty() ? 0 : flow_queue_.front().pack();
        dut_.walk_verdict_valid = !walk_queue_.empty();
        dut_.walk_verdict = walk_queue_.empty() ? 0 : walk_queue_.front().verdict.pack();
        dut_.walk_verdict_handover = !walk_queue_.empty() && walk_queue_.front().handover;
        dut_.walk_verdict_place = walk_queue_.empty() ? 0 : walk_queue_.front().place;
        dut_.eval();

        // verdict_return: each lane from its first valid source
        uint32_t ready = 0, busy = 0;
        const uint32_t* source_words = words_of(dut_.source_verdict);
        for (int source = 0; source < SOURCES; source++) {
            Verdict verdict = Verdict::unpack(get_bits(source_words, source * LANE_VERDICT_W, LANE_VERDICT_W));
            if (((dut_.source_valid >> source) & 1) && !((busy >> verdict.lane) & 1)) {
                busy |= 1u << verdict.lane;
                ready |= 1u << source;
            }
        }
        dut_.source_ready = ready;
        dut_.eval();
        check_sources(source_words);

        // model of the edge
        std::array<std::array<Place, 2>, PORTS> next = places_;
        std::vector<std::pair<int, int>> written;
        for (const Pending& decision : applied) {
            Place& place = next[decision.lane][decision.place];
            const Place& other = places_[decision.lane][1 - decision.place];
            switch (decision.decision) {
            case Decision::miss:
            case Decision::old_epoch_match:
            case Decision::old_epoch_record:
            case Decision::replace:
                score_.check(place.state == State::wait, "release", cycle_, "release of a place in state %llu",
                             int(place.state));
                if (other.state == State::ready && other.ahead && place.order < other.order
                    && other.flow == place.flow) {
                    place.state = State::awaiting;
                    answer_due_.push_back({cycle_ + 3 + random_() % 40, decision.lane, decision.place,
                                           Decision::miss});
                } else {
                    place.state = State::free;
                }
                releases_++;
                break;
            case Decision::handover:
                place.state = State::decided;
                handover_due_.push_back({cycle_ + 5 + random_() % 80, decision.lane, decision.place,
                                         Decision::handover});
                break;
            case Decision::hit:
                place.state = State::ready;
                place.word = Verdict::unpack(dut_.place_verdict);
                written.push_back({decision.lane, decision.place});
                break;
            }
        }
        for (auto [lane, place] : written) {
            const Place& other = next[lane][1 - place];
            next[lane][place].ahead = other.state == State::wait && other.order < next[lane][place].order;
        }
        for (int lane = 0; lane < PORTS; lane++) {
            if ((ready >> (PLACE_SOURCE + lane)) & 1) {
                int due = due_place(lane);
                if (due >= 0)
                    next[lane][due].state = State::free;
            }
        }
        // a place held back in the last cycle or before is freed by its frame's verdict or an old epoch
        auto answer = [&](const Verdict& verdict) {
            for (int place = 0; place < 2; place++) {
                const Place& held = places_[verdict.lane][place];
                if (held.state == State::awaiting && held.frame.tag == verdict.tag &&
                    held.frame.epoch == verdict.epoch) {
                    next[verdict.lane][place].state = State::free;
                    score_.check(true, "answered", cycle_);
                }
            }
        };
        for (int lane = 0; lane < PORTS; lane++)
            for (int place = 0; place < 2; place++)
                if (places_[lane][place].state == State::awaiting && places_[lane][place].frame.epoch != 0)
                    next[lane][place].state = State::free;
        if ((ready >> FLOW_SOURCE) & 1) {
            answer(flow_queue_.front());
            flow_queue_.pop_front();
        }
        if ((ready >> WALK_SOURCE) & 1) {
            WalkItem item = walk_queue_.front();
            if (!item.handover)
                answer(item.verdict);
            walk_queue_.pop_front();
            if (item.handover) {
                Place& place = next[item.verdict.lane][item.place];
                score_.check(place.state == State::decided, "handover", cycle_,
                             "handover verdict for a place in state %llu", int(place.state));
                place.state = State::free;
            }
        }
        if ((ready >> TAKEOVER_SOURCE) & 1) {
            const uint32_t* words = words_of(dut_.source_verdict);
            Verdict verdict = Verdict::unpack(get_bits(words, TAKEOVER_SOURCE * LANE_VERDICT_W, LANE_VERDICT_W));
            for (int place = 0; place < 2; place++) {
                Place& held = next[verdict.lane][place];
                if (held.state == State::wait && held.frame.tag == verdict.tag && held.frame.epoch == verdict.epoch) {
                    held.state = State::free;
                    break;
                }
            }
            takeover_answers_++;
            expected_reset_drop_ = true;
        } else {
            expected_reset_drop_ = false;
        }
        if (take_lane >= 0) {
            int place = (dut_.place_next >> take_lane) & 1;
            Place& taken = next[take_lane][place];
            score_.check(taken.state == State::free, "free-next", cycle_, "place_next %llu of lane %llu in use", place,
                         take_lane);
            taken.state = State::wait;
            taken.order = ++picks_;
            taken.frame = {uint32_t(take_lane), dut_.place_take_tag, dut_.place_take_epoch, V_DROP_RST};
            taken.flow = random_() % 4;
            flow_write_lane_ = take_lane;
            flow_write_place_ = place;
            flow_write_ = taken.flow;
            int kind = random_() % 20;
            Decision decision = kind < 5 ? Decision::miss : kind < 15 ? Decision::hit : kind < 17 ? Decision::handover
                              : kind < 18 ? Decision::replace : kind < 19 ? Decision::old_epoch_match
                                                                           : Decision::old_epoch_record;
            pending_.push_back({cycle_ + 9 + random_() % 40, take_lane, place, decision});
        }
        for (auto& lane : next)
            for (auto& place : lane)
                if (place.state == State::free)
                    place.ahead = false;
        previous_ = places_;
        previous_take_ = take_lane;
        previous_take_tag_ = take_lane >= 0 ? dut_.place_take_tag : 0;
        previous_end_tags_ = end_tags_;
        previous_take_place_ = take_lane >= 0 ? int((dut_.place_next >> take_lane) & 1) : -1;
        places_ = next;

        // verdicts of held-back misses, from N3 or a walk
        for (auto it = answer_due_.begin(); it != answer_due_.end();) {
            const Place& place = places_[it->lane][it->place];
            if (place.state != State::awaiting) {
                it = answer_due_.erase(it);
            } else if (it->due <= cycle_ && flow_queue_.size() < 2 && walk_queue_.size() < 3) {
                Verdict verdict = place.frame;
                verdict.code = 1;
                if (random_() % 2)
                    flow_queue_.push_back(verdict);
                else
                    walk_queue_.push_back({verdict, false, 0});
                it = answer_due_.erase(it);
            } else {
                ++it;
            }
        }

        // walk answers of handed-over lookups
        for (auto it = handover_due_.begin(); it != handover_due_.end();) {
            if (it->due <= cycle_ && walk_queue_.size() < 3) {
                Verdict verdict = places_[it->lane][it->place].frame;
                verdict.code = 1;
                walk_queue_.push_back({verdict, true, it->place});
                it = handover_due_.erase(it);
            } else {
                ++it;
            }
        }

        edge();
        score_.check(((dut_.events >> RESET_DROP_BIT) & 1) == expected_reset_drop_, "reset-drop", cycle_,
                     "reset_drop %llu, expected %llu", (dut_.events >> RESET_DROP_BIT) & 1, expected_reset_drop_);
    }

    void check_registered()
    {
        // registered from the state of the last cycle with its take applied, so frees and decisions
        // are seen one cycle late and a take at once
        for (int lane = 0; lane < PORTS; lane++) {
            const auto& before = previous_[lane];
            const auto& pair = places_[lane];
            bool taken = previous_take_ == lane;
            bool free = false;
            for (int place = 0; place < 2; place++)
                free |= before[place].state == State::free && !(taken && previous_take_place_ == place);
            // the end status named a cycle ago may go once no lookup of that frame is undecided
            uint32_t end_tag = previous_end_tags_[lane];
            bool decided = !(taken && previous_take_tag_ == end_tag);
            for (int place = 0; place < 2; place++)
                decided &= !(before[place].state == State::wait && before[place].frame.tag == end_tag);
            score_.check(((dut_.place_free >> lane) & 1) == free, "free-next", cycle_, "place_free of lane %llu, %llu",
                         lane, free);
            if (free)
                score_.check(pair[(dut_.place_next >> lane) & 1].state == State::free, "free-next", cycle_,
                             "place_next of lane %llu names a place in use", lane);
            score_.check(((dut_.end_ready >> lane) & 1) == decided, "decided", cycle_,
                         "end_ready of lane %llu, expected %llu", lane, decided);
            for (int place = 0; place < 2; place++) {
                const Place& own = pair[place];
                const Place& other = pair[1 - place];
                bool older_undecided = own.state != State::free && other.state == State::wait && other.order < own.order;
                score_.check(((dut_.place_older_undecided >> (2 * lane + place)) & 1) == older_undecided,
                             "older-undecided", cycle_, "lane %llu place %llu", lane, place);
            }
        }
        bool busy = false;
        for (auto& lane : places_)
            for (auto& place : lane)
                busy |= place.state == State::ready;
        bool waiting = false;
        for (auto& lane : places_)
            for (auto& place : lane)
                waiting |= place.state == State::wait;
        // during a takeover the walk's own progress is not modelled, only that it is busy while it has work
        if (!in_takeover_)
            score_.check(dut_.idle == !busy, "idle", cycle_, "idle %llu, expected %llu", dut_.idle, !busy);
        else if (busy || waiting)
            score_.check(!dut_.idle, "idle", cycle_, "idle during a takeover with places left");
    }

    void check_sources(const uint32_t* words)
    {
        // the two registers pass through at sources 0 and 1
        score_.check(((dut_.source_valid >> FLOW_SOURCE) & 1) == dut_.flow_verdict_valid &&
                         get_bits(words, FLOW_SOURCE * LANE_VERDICT_W, LANE_VERDICT_W) == dut_.flow_verdict &&
                         dut_.flow_verdict_ready == ((dut_.source_ready >> FLOW_SOURCE) & 1),
                     "register-priority", cycle_, "N3 register not at source 0");
        score_.check(((dut_.source_valid >> WALK_SOURCE) & 1) == dut_.walk_verdict_valid &&
                         get_bits(words, WALK_SOURCE * LANE_VERDICT_W, LANE_VERDICT_W) == dut_.walk_verdict &&
                         dut_.walk_verdict_ready == ((dut_.source_ready >> WALK_SOURCE) & 1),
                     "register-priority", cycle_, "walk register not at source 1");

        // the place source of a lane offers exactly its due place
        for (int lane = 0; lane < PORTS; lane++) {
            int due = due_place(lane);
            bool valid = (dut_.source_valid >> (PLACE_SOURCE + lane)) & 1;
            for (int place = 0; place < 2; place++)
                if (places_[lane][place].state == State::ready && places_[lane][1 - place].state == State::awaiting
                    && same_flow(lane))
                    score_.check(!valid, "ahead-waits", cycle_, "lane %llu offered a verdict ahead of its older miss",
                                 lane);
            score_.check(valid == (due >= 0), "sources", cycle_, "place source of lane %llu valid %llu", lane, valid);
            if (valid && due >= 0) {
                Verdict seen =
                    Verdict::unpack(get_bits(words, (PLACE_SOURCE + lane) * LANE_VERDICT_W, LANE_VERDICT_W));
                Verdict expected = places_[lane][due].word;
                score_.check(seen == expected, "verdict", cycle_, "verdict %llx, expected %llx", seen.pack(),
                             expected.pack());
                if ((dut_.source_ready >> (PLACE_SOURCE + lane)) & 1) {
                    // delivered in pick order within a flow: an older place still in use is of another
                    // flow and has no verdict
                    bool passes = place_occupied_older(lane, due);
                    score_.check(!passes || (!same_flow(lane) && places_[lane][1 - due].state != State::ready),
                                 "order", cycle_, "lane %llu delivered pick %llu out of order", lane,
                                 places_[lane][due].order);
                    if (passes)
                        score_.check(true, "other-flow-ahead", cycle_);
                }
            }
        }

        // takeover answers name a waiting place, after any older ready place of its lane
        bool takeover_valid = (dut_.source_valid >> TAKEOVER_SOURCE) & 1;
        if (takeover_valid) {
            Verdict seen = Verdict::unpack(get_bits(words, TAKEOVER_SOURCE * LANE_VERDICT_W, LANE_VERDICT_W));
            bool found = false;
            for (auto& place : places_[seen.lane])
                found |= place.state == State::wait && place.frame.tag == seen.tag && place.frame.epoch == seen.epoch;
            score_.check(found && seen.code == V_DROP_RST, "takeover", cycle_, "answer of lane %llu tag %llu",
                         seen.lane, seen.tag);
            if ((dut_.source_ready >> TAKEOVER_SOURCE) & 1)
                score_.check(due_place(seen.lane) < 0, "order", cycle_, "takeover answer of lane %llu before its ready place",
                             seen.lane);
        }
    }

    struct WalkItem {
        Verdict verdict;
        bool handover;
        int place;
    };

    Vverdict_places dut_;
    Score score_;
    std::mt19937 random_;
    uint64_t cycle_ = 0, picks_ = 0, releases_ = 0;
    std::array<std::array<Place, 2>, PORTS> places_{}, previous_{};
    int previous_take_ = -1, previous_take_place_ = -1;
    int flow_write_lane_ = -1, flow_write_place_ = 0;
    uint32_t flow_write_ = 0;
    std::vector<Pending> pending_, handover_due_, answer_due_;
    std::array<uint32_t, PORTS> end_tags_{}, previous_end_tags_{};
    uint32_t previous_take_tag_ = 0;
    std::deque<Verdict> flow_queue_;
    std::deque<WalkItem> walk_queue_;
    uint64_t takeover_answers_ = 0;
    uint64_t takeover_total_ = 0;
    bool expected_reset_drop_ = false;
    bool in_takeover_ = false;
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Bench bench(argc > 1 ? std::strtoul(argv[1], nullptr, 0) : 1);
    return bench.run();
}
