#include "ngh_model.hpp"

namespace ngh {

static uint16_t read16(const uint8_t* data, size_t offset)
{
    return uint16_t(data[offset] << 8 | data[offset + 1]);
}

static uint32_t read32(const uint8_t* data, size_t offset)
{
    return uint32_t(read16(data, offset)) << 16 | read16(data, offset + 2);
}

uint8_t icmp_type_class(uint8_t type)
{
    switch (type) {
    case 0: case 8: return 1;
    case 13: case 14: return 2;
    case 15: case 16: return 3;
    case 17: case 18: return 4;
    default: return 0;
    }
}

ParsedFrame parse_frame(const uint8_t* data, size_t length, int port, bool release2)
{
    ParsedFrame frame;
    frame.port = port;
    frame.side = uint8_t(port & 1);

    auto decide = [&](FrameKind kind, size_t needed) {
        frame.bytes_needed = needed;
        frame.kind = length < needed ? FrameKind::Malformed : kind;
        return frame;
    };

    // ethernet and one tag
    if (length < 14)
        return decide(FrameKind::Other, 14);
    uint16_t ethertype = read16(data, 12);
    size_t l3 = 14;
    if (ethertype == 0x8100) {
        if (length < 18)
            return decide(FrameKind::Other, 18);
        frame.vlan_tagged = true;
        frame.vlan_id = read16(data, 14) & 0xfff;
        ethertype = read16(data, 16);
        l3 = 18;
        if (ethertype == 0x8100 || ethertype == 0x88a8)
            return decide(FrameKind::Other, 18);
    }
    if (ethertype != 0x0800)
        return decide(FrameKind::Other, l3);

    // ipv4 header
    if (length < l3 + 1)
        return decide(FrameKind::Other, l3 + 1);
    int version = data[l3] >> 4;
    int ihl = data[l3] & 15;
    if (version != 4 || ihl < 5)
        return decide(FrameKind::Other, l3 + 1);

    // a fragment or another protocol is other traffic at the protocol byte, whatever the options
    if (length < l3 + 10)
        return decide(FrameKind::Other, l3 + 10);
    uint16_t fragment = read16(data, l3 + 6);
    uint8_t protocol = data[l3 + 9];
    if ((fragment & 0x3fff) != 0)
        return decide(FrameKind::Other, l3 + 10);
    if (protocol != PROTO_TCP && protocol != PROTO_UDP && protocol != PROTO_ICMP)
        return decide(FrameKind::Other, l3 + 10);
    if (length < l3 + 20)
        return decide(FrameKind::Keyed, l3 + 20);
    size_t l4 = l3 + 4 * size_t(ihl);
    frame.src_addr = read32(data, l3 + 12);
    frame.dst_addr = read32(data, l3 + 16);

    // layer 4 fields
    uint16_t src_field = 0;
    uint16_t dst_field = 0;
    if (protocol == PROTO_TCP) {
        if (length < l4 + 14)
            return decide(FrameKind::Keyed, l4 + 14);
        frame.src_port = src_field = read16(data, l4);
        frame.dst_port = dst_field = read16(data, l4 + 2);
        uint8_t flags = data[l4 + 13];
        frame.tcp_flags = uint8_t((flags & 0x04 ? TCP_RST : 0) | (flags & 0x01 ? TCP_FIN : 0) |
                                  (flags & 0x02 ? TCP_SYN : 0) | (flags & 0x10 ? TCP_ACK : 0));
        frame.bytes_needed = l4 + 14;
    } else if (protocol == PROTO_UDP) {
        if (length < l4 + 4)
            return decide(FrameKind::Keyed, l4 + 4);
        frame.src_port = src_field = read16(data, l4);
        frame.dst_port = dst_field = read16(data, l4 + 2);
        frame.bytes_needed = l4 + 4;
    } else {
        if (length < l4 + 1)
            return decide(FrameKind::Keyed, l4 + 1);
        frame.icmp_type = data[l4];
        uint8_t type_class = icmp_type_class(frame.icmp_type);
        frame.bytes_needed = type_class ? l4 + 6 : l4 + 1;
        if (length < frame.bytes_needed)
            return decide(FrameKind::Keyed, frame.bytes_needed);
        frame.key.inside_port = type_class ? read16(data, l4 + 4) : 0;
        frame.key.outside_port = type_class;
    }

    // normalize by direction
    FlowKey& key = frame.key;
    key.pair = uint8_t(port >> 1);
    key.protocol = protocol;
    key.vlan = release2 ? frame.vlan_id : 0;
    bool inside = frame.side == 0;
    key.inside_addr = inside ? frame.src_addr : frame.dst_addr;
    key.outside_addr = inside ? frame.dst_addr : frame.src_addr;
    if (protocol != PROTO_ICMP) {
        key.inside_port = inside ? src_field : dst_field;
        key.outside_port = inside ? dst_field : src_field;
    }
    frame.kind = FrameKind::Keyed;
    return frame;
}

}  // namespace ngh
