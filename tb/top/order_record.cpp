#include <cinttypes>
#include <cstring>
#include <sstream>

#include "order_cycle.hpp"

namespace tb {

namespace {

bool same_base(const OrderCycle& a, const OrderCycle& b) {
    return a.lane_epochs == b.lane_epochs && a.now == b.now && a.control == b.control && a.takeover == b.takeover &&
           a.sweep_busy == b.sweep_busy && a.maintain_empty == b.maintain_empty;
}

std::string key_text(const ngh::PackedKey& key) {
    char text[48];
    std::snprintf(text, sizeof text, " %" PRIx64 " %" PRIx64, key.hi, key.lo);
    return text;
}

}  // namespace

// line tokens
//   b EPOCHS NOW CONTROL TAKEOVER BUSY   the slow fields, whenever one changes
//   r                                    engine reset
//   t                                    takeover start
//   e LANE                               EV_EPOCH taken
//   f KEY                                offer taken
//   a KEY                                abandon made
//   o KIND PATH MISS REPLACE HANDOVER GOOD CODE LANE TAG EPOCH SLOT PENDING GENERATION
//   w FP                                 filter write on port B
//   m KIND RELEASE, p KIND RELEASE       event push from the match loop, from the record path
//   d                                    delete commit in M2
//   l LANE TAG EPOCH FLAGS ICMP KEY      lane lookup at M1
//   q KIND LANE TAG EPOCH PENDING ATTACHMENT SHARE BYPASS
//   v LANE WORD                          verdict to a lane
//   s LANE INDEX                         descriptor stamp
// keys, slots, verdict words and lane epochs are hexadecimal, the rest decimal
bool OrderWriter::open(const std::string& path, const std::string& header) {
    file_ = std::fopen(path.c_str(), "w");
    if (!file_)
        return false;
    std::fprintf(file_, "%s\n", header.c_str());
    first_ = true;
    return true;
}

void OrderWriter::write(uint64_t number, Time at, const OrderCycle& cycle) {
    if (!file_)
        return;
    std::string line;
    char text[160];
    if (first_ || !same_base(cycle, last_)) {
        std::snprintf(text, sizeof text, " b %x %u %d %d %d %d", cycle.lane_epochs, cycle.now, cycle.control,
                      int(cycle.takeover), int(cycle.sweep_busy), int(cycle.maintain_empty));
        line += text;
    }
    first_ = false;
    last_ = cycle;
    if (cycle.reset)
        line += " r";
    if (cycle.takeover_start)
        line += " t";
    if (cycle.epoch_start >= 0)
        line += " e " + std::to_string(cycle.epoch_start);
    if (cycle.offer)
        line += " f" + key_text(cycle.offer_key);
    if (cycle.abandon)
        line += " a" + key_text(cycle.abandon_key);
    if (cycle.order_valid) {
        const pipetb::Order& order = cycle.order;
        std::snprintf(text, sizeof text, " o %d %d %d %d %d %d %d %d %d %d %x %d %d", order.kind, int(order.record_path),
                      int(order.miss), int(order.replace), int(order.handover), int(order.good), order.code,
                      order.lane, order.tag, order.epoch, order.slot, order.pending, order.generation);
        line += text;
    }
    if (cycle.filter_write) {
        std::snprintf(text, sizeof text, " w %u %x", unsigned(cycle.filter_write_fp), unsigned(cycle.filter_write_slot));
        line += text;
    }
    if (cycle.push_match)
        line += " m " + std::to_string(cycle.event_match.kind) + " " + std::to_string(cycle.event_match.release_entry);
    if (cycle.push_record)
        line += " p " + std::to_string(cycle.event_record.kind) + " " + std::to_string(cycle.event_record.release_entry);
    if (cycle.delete_commit)
        line += " d";
    if (cycle.arrival) {
        const pipetb::Message& request = cycle.arrival_op.request;
        std::snprintf(text, sizeof text, " l %d %d %d %d %d", cycle.arrival_op.lane, request.tag, request.epoch,
                      request.tcp_flags, request.icmp_type);
        line += text + key_text(request.key);
    }
    if (cycle.room_valid) {
        const pipetb::OrderRoom& room = cycle.room;
        std::snprintf(text, sizeof text, " q %d %d %d %d %d %d %d %d", room.kind, room.lane, room.tag, room.epoch,
                      int(room.pending), int(room.attachment), int(room.share), int(room.bypass));
        line += text;
    }
    for (int lane = 0; lane < 8; ++lane) {
        if (cycle.verdict_valid >> lane & 1) {
            std::snprintf(text, sizeof text, " v %d %x", lane, cycle.verdict[lane]);
            line += text;
        }
    }
    for (int lane = 0; lane < 8; ++lane) {
        if (cycle.stamped >> lane & 1) {
            std::snprintf(text, sizeof text, " s %d %d", lane, cycle.stamp_index[lane]);
            line += text;
        }
    }
    if (!line.empty())
        std::fprintf(file_, "%" PRIu64 " %" PRIu64 "%s\n", number, uint64_t(at), line.c_str());
}

bool OrderWriter::close(uint64_t number, Time at) {
    if (!file_)
        return false;
    std::fprintf(file_, "end %" PRIu64 " %" PRIu64 "\n", number, uint64_t(at));
    bool ok = std::fclose(file_) == 0;
    file_ = nullptr;
    return ok;
}

OrderWriter::~OrderWriter() {
    if (file_)
        std::fclose(file_);
}

std::string OrderReader::read_line() {
    line_.clear();
    if (!file_)
        return "no record open";
    char buffer[1024];
    while (std::fgets(buffer, sizeof buffer, file_)) {
        line_ += buffer;
        if (!line_.empty() && line_.back() == '\n') {
            line_.pop_back();
            break;
        }
    }
    ++line_number_;
    if (line_.empty())
        return path_ + " ends without its end line";
    std::istringstream words(line_);
    std::string first;
    words >> first;
    if (first == "end") {
        uint64_t at = 0;
        std::string rest;
        if (!(words >> end_cycle_ >> at) || (words >> rest))
            return path_ + ":" + std::to_string(line_number_) + ": bad end line";
        end_at_ = at;
        ended_ = true;
        return {};
    }
    std::istringstream again(line_);
    uint64_t at = 0;
    if (!(again >> next_cycle_ >> at))
        return path_ + ":" + std::to_string(line_number_) + ": no cycle and time";
    next_at_ = at;
    return {};
}

std::string OrderReader::open(const std::string& path, const std::string& header) {
    path_ = path;
    file_ = std::fopen(path.c_str(), "r");
    broken_ = true;
    if (!file_)
        return "cannot read " + path;
    char buffer[256];
    std::string first = std::fgets(buffer, sizeof buffer, file_) ? buffer : "";
    if (!first.empty() && first.back() == '\n')
        first.pop_back();
    line_number_ = 1;
    if (first != header) {
        std::fclose(file_);
        file_ = nullptr;
        return path + " is for " + first + ", not " + header;
    }
    std::string error = read_line();
    broken_ = !error.empty();
    return error;
}

std::string OrderReader::next(uint64_t number, Time at, OrderCycle& cycle) {
    cycle = OrderCycle();
    cycle.lane_epochs = base_.lane_epochs;
    cycle.now = base_.now;
    cycle.control = base_.control;
    cycle.takeover = base_.takeover;
    cycle.sweep_busy = base_.sweep_busy;
    cycle.maintain_empty = base_.maintain_empty;
    if (broken_ || ended_ || next_cycle_ > number)
        return {};
    std::string where = path_ + ":" + std::to_string(line_number_);
    if (next_cycle_ < number || next_at_ != at) {
        broken_ = true;
        return where + " is for core_clk edge " + std::to_string(next_cycle_) + " at " + std::to_string(next_at_) +
               " ps, the run is at edge " + std::to_string(number) + " at " + std::to_string(at) + " ps";
    }

    std::istringstream words(line_);
    uint64_t skip = 0;
    words >> skip >> skip;
    std::string token;
    bool ok = true;
    auto key = [&](ngh::PackedKey& out) { ok = ok && bool(words >> std::hex >> out.hi >> out.lo >> std::dec); };
    while (ok && words >> token) {
        int a = 0, b = 0, c = 0, d = 0, e = 0, f = 0, g = 0, h = 0;
        if (token == "b") {
            ok = bool(words >> std::hex >> a >> std::dec >> b >> c >> d >> e >> f);
            cycle.lane_epochs = uint16_t(a);
            cycle.now = uint16_t(b);
            cycle.control = c;
            cycle.takeover = d;
            cycle.sweep_busy = e;
            cycle.maintain_empty = f;
        } else if (token == "r") {
            cycle.reset = true;
        } else if (token == "t") {
            cycle.takeover_start = true;
        } else if (token == "e") {
            ok = bool(words >> cycle.epoch_start);
        } else if (token == "f") {
            cycle.offer = true;
            key(cycle.offer_key);
        } else if (token == "a") {
            cycle.abandon = true;
            key(cycle.abandon_key);
        } else if (token == "o") {
            pipetb::Order& order = cycle.order;
            cycle.order_valid = true;
            ok = bool(words >> order.kind >> a >> b >> c >> d >> e >> order.code >> order.lane >> order.tag >>
                      order.epoch >> std::hex >> order.slot >> std::dec >> order.pending >> order.generation);
            order.record_path = a;
            order.miss = b;
            order.replace = c;
            order.handover = d;
            order.good = e;
        } else if (token == "w") {
            cycle.filter_write = true;
            ok = bool(words >> cycle.filter_write_fp >> std::hex >> cycle.filter_write_slot >> std::dec);
        } else if (token == "m") {
            cycle.push_match = true;
            ok = bool(words >> cycle.event_match.kind >> cycle.event_match.release_entry);
        } else if (token == "p") {
            cycle.push_record = true;
            ok = bool(words >> cycle.event_record.kind >> cycle.event_record.release_entry);
        } else if (token == "d") {
            cycle.delete_commit = true;
        } else if (token == "l") {
            pipetb::Message& request = cycle.arrival_op.request;
            cycle.arrival = true;
            cycle.arrival_op.kind = pipetb::PO_LOOKUP;
            ok = bool(words >> cycle.arrival_op.lane >> a >> b >> c >> d);
            request.tag = uint8_t(a);
            request.epoch = uint8_t(b);
            request.tcp_flags = uint8_t(c);
            request.icmp_type = uint8_t(d);
            key(request.key);
        } else if (token == "q") {
            pipetb::OrderRoom& room = cycle.room;
            cycle.room_valid = true;
            ok = bool(words >> room.kind >> room.lane >> room.tag >> room.epoch >> e >> f >> g >> h);
            room.pending = e;
            room.attachment = f;
            room.share = g;
            room.bypass = h;
        } else if (token == "v") {
            ok = bool(words >> a >> std::hex >> b >> std::dec) && a >= 0 && a < 8;
            if (ok) {
                cycle.verdict_valid |= uint8_t(1u << a);
                cycle.verdict[a] = uint16_t(b);
            }
        } else if (token == "s") {
            ok = bool(words >> a >> b) && a >= 0 && a < 8;
            if (ok) {
                cycle.stamped |= uint8_t(1u << a);
                cycle.stamp_index[a] = uint8_t(b);
            }
        } else {
            ok = false;
        }
    }
    if (!ok) {
        broken_ = true;
        return where + ": cannot read the line at " + token;
    }
    base_ = cycle;
    std::string error = read_line();
    broken_ = !error.empty();
    return error;
}

std::string OrderReader::finish(uint64_t number, Time at) {
    if (broken_)
        return {};
    if (!ended_)
        return path_ + ": line " + std::to_string(line_number_) + " for core_clk edge " + std::to_string(next_cycle_) +
               " was never reached, the run ended at edge " + std::to_string(number);
    if (number != end_cycle_ || at != end_at_)
        return "the run ended at core_clk edge " + std::to_string(number) + ", the recorded one at edge " +
               std::to_string(end_cycle_);
    return {};
}

OrderReader::~OrderReader() {
    if (file_)
        std::fclose(file_);
}

}  // namespace tb
