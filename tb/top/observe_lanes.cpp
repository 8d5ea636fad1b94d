#include "observe.hpp"

#include "Vngauruhoe_chip.h"
#include "Vngauruhoe_chip___024root.h"
#include "Vngauruhoe_chip_lane_egress.h"

namespace tb {

bool DropProbe::visible() { return true; }

#define NGH_SIGNAL(n, name) root->ngauruhoe_chip__DOT__lane__BRA__##n##__KET____DOT__core__DOT__##name
#define NGH_EGRESS(n) root->__PVT__ngauruhoe_chip__DOT__lane__BRA__##n##__KET____DOT__core__DOT__egress
#define NGH_LANE_SIGNALS(n)                                                                        \
    {NGH_SIGNAL(n, ingress__DOT__stamp_we), NGH_SIGNAL(n, ingress__DOT__open_idx),                 \
     NGH_EGRESS(n)->eev_done, NGH_EGRESS(n)->eev_ok, NGH_EGRESS(n)->eev_kind, NGH_EGRESS(n)->eev_idx,     \
     NGH_EGRESS(n)->lane_rst_n}

// The ring applies an egress event in the cycle that raises eev_done, and the egress keeps
// its kind and index until then. The index is the descriptor, whose 64th-byte stamp was
// written in the cycle that raised stamp_we with open_idx.
void DropProbe::sample(Vngauruhoe_chip& chip, Time now, std::vector<LatencyDrop>& out) {
    constexpr int EEV_LATENCY = 1;
    auto* root = chip.rootp;
    struct Lane {
        uint8_t stamp_we, open_idx, done, ok, kind, index, running;
    };
    const Lane lanes[ngh::PORTS] = {NGH_LANE_SIGNALS(0), NGH_LANE_SIGNALS(1), NGH_LANE_SIGNALS(2),
                                    NGH_LANE_SIGNALS(3), NGH_LANE_SIGNALS(4), NGH_LANE_SIGNALS(5),
                                    NGH_LANE_SIGNALS(6), NGH_LANE_SIGNALS(7)};
    for (int lane = 0; lane < ngh::PORTS; ++lane) {
        const Lane& signals = lanes[lane];
        if (!signals.running)
            continue;
        if (signals.stamp_we)
            stamped_[lane][signals.open_idx & 127] = now;
        if (signals.done && signals.ok && signals.kind == EEV_LATENCY) {
            LatencyDrop drop;
            drop.lane = lane;
            drop.at = now;
            drop.stamped = stamped_[lane][signals.index & 127];
            out.push_back(drop);
        }
    }
}

#undef NGH_LANE_SIGNALS
#undef NGH_EGRESS
#undef NGH_SIGNAL

}  // namespace tb
