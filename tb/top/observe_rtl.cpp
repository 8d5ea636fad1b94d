#include "observe.hpp"

#include "Vngauruhoe_chip.h"
#include "Vngauruhoe_chip___024root.h"

namespace tb {

namespace {

uint64_t bits(const uint32_t* words, int low, int width) {
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit)
        value |= static_cast<uint64_t>(words[(low + bit) / 32] >> ((low + bit) % 32) & 1) << bit;
    return value;
}

// op_t from its most significant field: kind 197:195, lane 194:192, replay 191, entry 190:185, then
// the request with its key in 117:0
constexpr int OP_KIND = 195;
constexpr int OP_LANE = 192;
constexpr int OP_REPLAY = 191;
constexpr int OP_ENTRY = 185;
constexpr int OP_LOOKUP = 0;
constexpr int CTRL_RUN = 2;

}  // namespace

bool DecisionProbe::visible() { return true; }

// The decision strobe rises at the edge after a lookup is decided, and a lane's newer lookup can be
// decided before its older one, so each lookup's key is kept by its context from its first pass. The
// room of the decision cycle was read here before the edge.
void DecisionProbe::sample(Vngauruhoe_chip& chip, uint8_t pending_share, std::vector<Decision>& out) {
    auto* root = chip.rootp;
    bool running = root->ngauruhoe_chip__DOT__engine__DOT__control == CTRL_RUN;

    if (primed_ && root->ngauruhoe_chip__DOT__engine__DOT__protocol__DOT__decided) {
        int context = root->ngauruhoe_chip__DOT__engine__DOT__protocol__DOT__decided_context;
        if (undecided_[context] && running) {
            Decision decision;
            decision.lane = lane_[context];
            decision.key = key_[context];
            decision.room.pending = pending_room_;
            decision.room.attachment = attachment_room_;
            decision.room.share = (owned_ >> (8 * decision.lane) & 0xFF) < pending_share;
            out.push_back(decision);
        }
        undecided_[context] = false;
    }

    primed_ = true;
    pending_room_ = root->ngauruhoe_chip__DOT__engine__DOT__protocol__DOT__pv_room;
    attachment_room_ = root->ngauruhoe_chip__DOT__engine__DOT__protocol__DOT__at_room;
    owned_ = root->ngauruhoe_chip__DOT__engine__DOT__protocol__DOT__port_pending;

    if (root->ngauruhoe_chip__DOT__engine__DOT__match_valid) {
        const uint32_t* op = root->ngauruhoe_chip__DOT__engine__DOT__match_op.data();
        if (bits(op, OP_KIND, 3) == OP_LOOKUP && !bits(op, OP_REPLAY, 1)) {
            int context = static_cast<int>(bits(op, OP_ENTRY, 4));
            undecided_[context] = true;
            lane_[context] = static_cast<int>(bits(op, OP_LANE, 3));
            key_[context].lo = bits(op, 0, 64);
            key_[context].hi = bits(op, 64, 54);
        }
    }
}

bool PassProbe::visible() { return true; }

void PassProbe::sample(Vngauruhoe_chip& chip, Time now, std::vector<LookupPass>& out) {
    auto* root = chip.rootp;
    if (!root->ngauruhoe_chip__DOT__engine__DOT__match_valid)
        return;
    const uint32_t* op = root->ngauruhoe_chip__DOT__engine__DOT__match_op.data();
    if (bits(op, OP_KIND, 3) != OP_LOOKUP)
        return;
    LookupPass pass;
    pass.at = now;
    pass.lane = static_cast<int>(bits(op, OP_LANE, 3));
    pass.key.lo = bits(op, 0, 64);
    pass.key.hi = bits(op, 64, 54);
    pass.again = bits(op, OP_REPLAY, 1);
    out.push_back(pass);
}

struct OrderStream::State {};

OrderStream::OrderStream(ngh::FlowEngine&, Scoreboard&, Checks&, SramModel&) {}
OrderStream::~OrderStream() = default;
bool OrderStream::visible() { return false; }
void OrderStream::sample(Vngauruhoe_chip&, Time) {}
void OrderStream::core_reset() {}
void OrderStream::tick(uint16_t) {}
bool OrderStream::sweeping() const { return false; }
bool OrderStream::plant(const std::string&) { return false; }
void OrderStream::record_to(const std::string&, const std::string&) {}
void OrderStream::replay_from(const std::string&, const std::string&) {}
void OrderStream::finish() {}
std::string OrderStream::summary() const { return {}; }

}  // namespace tb
