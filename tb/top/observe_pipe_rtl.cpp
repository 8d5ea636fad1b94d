#include "Vngauruhoe_chip.h"
#include "Vngauruhoe_chip___024root.h"
#include "observe.hpp"
#include "order_cycle.hpp"

namespace tb {

bool engine_readable() { return true; }

#define NGH_ENGINE(name) root->ngauruhoe_chip__DOT__engine__DOT__##name
#define NGH_STAMP(n)                                                                                          \
    {root->ngauruhoe_chip__DOT__lane__BRA__##n##__KET____DOT__core__DOT__ingress__DOT__stamp_we,              \
     root->ngauruhoe_chip__DOT__lane__BRA__##n##__KET____DOT__core__DOT__ingress__DOT__open_idx}

// signals made public by tb/top/observe_pipe.vlt and tb/top/observe_lanes.vlt
void read_engine(Vngauruhoe_chip& chip, OrderCycle& cycle) {
    auto* root = chip.rootp;
    cycle = OrderCycle();

    // descriptor stamps
    const uint8_t lanes[8][2] = {NGH_STAMP(0), NGH_STAMP(1), NGH_STAMP(2), NGH_STAMP(3),
                                 NGH_STAMP(4), NGH_STAMP(5), NGH_STAMP(6), NGH_STAMP(7)};
    for (int lane = 0; lane < 8; ++lane) {
        if (!lanes[lane][0])
            continue;
        cycle.stamped |= uint8_t(1u << lane);
        cycle.stamp_index[lane] = lanes[lane][1] & 127;
    }

    cycle.reset = NGH_ENGINE(rst);
    cycle.lane_epochs = NGH_ENGINE(lane_epoch);
    cycle.now = NGH_ENGINE(now);
    cycle.control = NGH_ENGINE(control);
    cycle.takeover = NGH_ENGINE(takeover);
    cycle.sweep_busy = NGH_ENGINE(sweep__DOT__busy);
    cycle.maintain_empty = NGH_ENGINE(maintain__DOT__held) == 0;
    cycle.takeover_start = NGH_ENGINE(takeover_start);
    if (NGH_ENGINE(epoch_start_valid))
        cycle.epoch_start = NGH_ENGINE(epoch_start_lane);

    // offers and abandons of the new-flow unit
    if (NGH_ENGINE(new_flow__DOT__offer_taken)) {
        const uint32_t* fields = NGH_ENGINE(new_flow__DOT__offer_fields).data();
        cycle.offer = true;
        cycle.offer_key.lo = pipetb::get_bits(fields, 45, 64);
        cycle.offer_key.hi = pipetb::get_bits(fields, 109, 54);
    }
    uint32_t made = NGH_ENGINE(new_flow__DOT__release_go);
    bool valid = (made >> 19) & 1, visible = (made >> 7) & 1;
    int pending = (made >> 13) & 63, code = (made >> 8) & 7;
    if (valid && !visible && code == ngh::V_DROP_ABANDON) {
        const uint32_t* fields = NGH_ENGINE(new_flow__DOT__fields)[pending].data();
        cycle.abandon = true;
        cycle.abandon_key.lo = pipetb::get_bits(fields, 45, 64);
        cycle.abandon_key.hi = pipetb::get_bits(fields, 109, 54);
    }

    // order records and what comes with them
    cycle.order_valid = NGH_ENGINE(order_valid);
    if (cycle.order_valid)
        cycle.order = pipetb::decode_order(NGH_ENGINE(order));
    cycle.filter_write = NGH_ENGINE(filter_write_valid);
    cycle.filter_write_fp = NGH_ENGINE(filter_write_fp);
    cycle.filter_write_slot = uint32_t(NGH_ENGINE(filter_write_bucket)) << 2 | NGH_ENGINE(filter_write_position);
    cycle.push_match = NGH_ENGINE(event_push_match);
    cycle.push_record = NGH_ENGINE(event_push_record);
    if (cycle.push_match)
        cycle.event_match = pipetb::decode_event(NGH_ENGINE(event_match).data());
    if (cycle.push_record)
        cycle.event_record = pipetb::decode_event(NGH_ENGINE(event_record).data());
    cycle.delete_commit = NGH_ENGINE(match__DOT__m2_valid) && NGH_ENGINE(match__DOT__m2_delete_commit);

    if (NGH_ENGINE(match_valid)) {
        pipetb::Op op = pipetb::decode_op(NGH_ENGINE(match_op).data());
        if (op.kind == pipetb::PO_LOOKUP && !op.replay) {
            cycle.arrival = true;
            cycle.arrival_op = op;
        }
    }
    cycle.room_valid = NGH_ENGINE(order_room_valid);
    if (cycle.room_valid)
        cycle.room = pipetb::decode_order_room(NGH_ENGINE(order_room));

    cycle.verdict_valid = NGH_ENGINE(verdict_valid);
    for (int lane = 0; lane < 8; ++lane)
        if (cycle.verdict_valid >> lane & 1)
            cycle.verdict[lane] = uint16_t(pipetb::get_bits(NGH_ENGINE(verdict).data(), 12 * lane, 12));
}

bool PassProbe::visible() { return true; }

void PassProbe::sample(Vngauruhoe_chip& chip, Time now, std::vector<LookupPass>& out) {
    auto* root = chip.rootp;
    if (!NGH_ENGINE(match_valid))
        return;
    pipetb::Op op = pipetb::decode_op(NGH_ENGINE(match_op).data());
    if (op.kind != pipetb::PO_LOOKUP && op.kind != pipetb::PO_UPDATE)
        return;

    // an update is a decided lookup's refresh or state change going round
    LookupPass pass;
    pass.at = now;
    pass.lane = op.lane;
    pass.key = op.request.key;
    pass.again = op.replay || op.kind == pipetb::PO_UPDATE;
    out.push_back(pass);
}

#undef NGH_STAMP
#undef NGH_ENGINE

}  // namespace tb
