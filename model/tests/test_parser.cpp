#include "check.hpp"
#include "reference.hpp"

using namespace ngh;
using reference::address;
using reference::Packet;
namespace tcp = reference::tcp;

namespace {

const uint32_t inside_host = address(10, 1, 2, 3);
const uint32_t outside_host = address(198, 51, 100, 77);

FlowKey expected_key(int port, uint8_t protocol, uint32_t src, uint32_t dst, uint16_t src_port, uint16_t dst_port,
                     uint16_t vlan = 0)
{
    FlowKey key;
    key.pair = port / 2;
    key.protocol = protocol;
    key.vlan = vlan;
    if (port % 2 == 0) {
        key.inside_addr = src;
        key.inside_port = src_port;
        key.outside_addr = dst;
        key.outside_port = dst_port;
    } else {
        key.inside_addr = dst;
        key.inside_port = dst_port;
        key.outside_addr = src;
        key.outside_port = src_port;
    }
    return key;
}

ParsedFrame parse(const Packet& packet, int port, bool release2 = false)
{
    return parse_frame(packet.bytes(), port, release2);
}

ParsedFrame parse_length(const Packet& packet, size_t length, int port = 0)
{
    std::vector<uint8_t> bytes = packet.bytes();
    bytes.resize(length);
    return parse_frame(bytes.data(), length, port, false);
}

uint8_t expected_class(int type)
{
    switch (type) {
    case 0: case 8: return 1;
    case 13: case 14: return 2;
    case 15: case 16: return 3;
    case 17: case 18: return 4;
    default: return 0;
    }
}

Packet tagged(Packet packet, std::vector<uint16_t> tpids, std::vector<uint16_t> tcis)
{
    packet.tpids = std::move(tpids);
    packet.tcis = std::move(tcis);
    return packet;
}

// every length short of the needed bytes is malformed, and the needed bytes decide
void check_truncation(const Packet& packet, size_t needed, FrameKind kind)
{
    CONTEXT("needed " + std::to_string(needed));
    for (size_t length = 0; length < needed; ++length) {
        CONTEXT("length " + std::to_string(length));
        CHECK_EQ(parse_length(packet, length).kind, FrameKind::Malformed);
    }
    ParsedFrame whole = parse_length(packet, needed);
    CHECK_EQ(whole.kind, kind);
    if (kind == FrameKind::Keyed) {
        CHECK_EQ(whole.bytes_needed, needed);
        CHECK(whole.key == parse(packet, 0).key);
    }
}

}  // namespace

TEST(parse_tcp_every_port)
{
    for (int port = 0; port < 8; ++port) {
        CONTEXT("port " + std::to_string(port));
        Packet packet = reference::tcp_packet(inside_host, outside_host, 40000, 443, tcp::SYN);
        ParsedFrame frame = parse(packet, port);
        REQUIRE_EQ(frame.kind, FrameKind::Keyed);
        CHECK_EQ(frame.port, port);
        CHECK_EQ(frame.side, port % 2);
        CHECK(frame.key == expected_key(port, PROTO_TCP, inside_host, outside_host, 40000, 443));
        CHECK_EQ(frame.key.pair, port / 2);
        CHECK_EQ(frame.tcp_flags, TCP_SYN);
        CHECK_EQ(frame.icmp_type, 0);
        CHECK(!frame.vlan_tagged);
        CHECK_EQ(frame.src_addr, inside_host);
        CHECK_EQ(frame.dst_addr, outside_host);
        CHECK_EQ(frame.src_port, 40000);
        CHECK_EQ(frame.dst_port, 443);
    }
}

TEST(parse_tcp_flags)
{
    for (int flags = 0; flags < 256; ++flags) {
        CONTEXT("flags byte " + std::to_string(flags));
        ParsedFrame frame = parse(reference::tcp_packet(inside_host, outside_host, 1, 2, flags), 0);
        REQUIRE_EQ(frame.kind, FrameKind::Keyed);
        uint8_t expected = (flags & tcp::RST ? 8 : 0) | (flags & tcp::FIN ? 4 : 0) | (flags & tcp::SYN ? 2 : 0) |
                           (flags & tcp::ACK ? 1 : 0);
        CHECK_EQ(frame.tcp_flags, expected);
    }
}

TEST(parse_udp)
{
    Packet packet = reference::udp_packet(outside_host, inside_host, 53, 51000);
    ParsedFrame frame = parse(packet, 5);
    REQUIRE_EQ(frame.kind, FrameKind::Keyed);
    CHECK(frame.key == expected_key(5, PROTO_UDP, outside_host, inside_host, 53, 51000));
    CHECK_EQ(frame.key.inside_addr, inside_host);
    CHECK_EQ(frame.key.inside_port, 51000);
    CHECK_EQ(frame.key.outside_addr, outside_host);
    CHECK_EQ(frame.key.outside_port, 53);
    CHECK_EQ(frame.tcp_flags, 0);
    CHECK_EQ(frame.src_port, 53);
    CHECK_EQ(frame.dst_port, 51000);
}

TEST(parse_both_directions_one_key)
{
    for (int pair = 0; pair < 4; ++pair) {
        int inside_port = 2 * pair;
        int outside_port = inside_port + 1;
        CONTEXT("pair " + std::to_string(pair));

        ParsedFrame out = parse(reference::tcp_packet(inside_host, outside_host, 40000, 443, tcp::SYN), inside_port);
        ParsedFrame back =
            parse(reference::tcp_packet(outside_host, inside_host, 443, 40000, tcp::SYN | tcp::ACK), outside_port);
        CHECK(out.key == back.key);
        CHECK_EQ(back.key.inside_addr, inside_host);
        CHECK_EQ(back.key.inside_port, 40000);
        CHECK_EQ(back.src_addr, outside_host);
        CHECK_EQ(back.src_port, 443);

        ParsedFrame udp_out = parse(reference::udp_packet(inside_host, outside_host, 5000, 6000), inside_port);
        ParsedFrame udp_back = parse(reference::udp_packet(outside_host, inside_host, 6000, 5000), outside_port);
        CHECK(udp_out.key == udp_back.key);

        ParsedFrame echo = parse(reference::icmp_packet(inside_host, outside_host, 8, 0x4242), inside_port);
        ParsedFrame reply = parse(reference::icmp_packet(outside_host, inside_host, 0, 0x4242), outside_port);
        CHECK(echo.key == reply.key);

        // the other pair's ports give another key
        ParsedFrame elsewhere =
            parse(reference::tcp_packet(inside_host, outside_host, 40000, 443, tcp::SYN), (inside_port + 2) % 8);
        CHECK(elsewhere.key != out.key);
    }
}

TEST(parse_icmp_type_classes)
{
    CHECK_EQ(expected_class(8), 1);
    for (int type = 0; type < 256; ++type) {
        CONTEXT("type " + std::to_string(type));
        uint8_t type_class = expected_class(type);
        CHECK_EQ(icmp_type_class(type), type_class);
        for (int port : {0, 1}) {
            uint32_t src = port ? outside_host : inside_host;
            uint32_t dst = port ? inside_host : outside_host;
            ParsedFrame frame = parse(reference::icmp_packet(src, dst, type, 0xBEEF), port);
            REQUIRE_EQ(frame.kind, FrameKind::Keyed);
            CHECK_EQ(frame.key.protocol, PROTO_ICMP);
            CHECK_EQ(frame.key.inside_addr, inside_host);
            CHECK_EQ(frame.key.outside_addr, outside_host);
            CHECK_EQ(frame.key.inside_port, type_class ? 0xBEEF : 0);
            CHECK_EQ(frame.key.outside_port, type_class);
            CHECK_EQ(frame.icmp_type, type);
            CHECK_EQ(frame.tcp_flags, 0);
            CHECK_EQ(frame.src_port, 0);
            CHECK_EQ(frame.dst_port, 0);
        }
    }
}

TEST(parse_vlan_tag)
{
    Packet plain = reference::udp_packet(inside_host, outside_host, 1000, 2000);
    Packet one = tagged(plain, {0x8100}, {0xE123});

    ParsedFrame release1 = parse(one, 0, false);
    REQUIRE_EQ(release1.kind, FrameKind::Keyed);
    CHECK(release1.vlan_tagged);
    CHECK_EQ(release1.vlan_id, 0x123);
    CHECK_EQ(release1.key.vlan, 0);
    CHECK(release1.key == parse(plain, 0).key);

    ParsedFrame release2 = parse(one, 0, true);
    REQUIRE_EQ(release2.kind, FrameKind::Keyed);
    CHECK_EQ(release2.key.vlan, 0x123);
    CHECK(release2.key == expected_key(0, PROTO_UDP, inside_host, outside_host, 1000, 2000, 0x123));

    // PCP and DEI are not part of the VLAN ID
    ParsedFrame top = parse(tagged(plain, {0x8100}, {0x1FFF}), 1, true);
    CHECK_EQ(top.key.vlan, 0xFFF);
    CHECK_EQ(top.vlan_id, 0xFFF);

    ParsedFrame untagged = parse(plain, 0, true);
    CHECK_EQ(untagged.key.vlan, 0);
    CHECK(!untagged.vlan_tagged);

    // both directions on the same VLAN share a key in release 2
    Packet reply = tagged(reference::udp_packet(outside_host, inside_host, 2000, 1000), {0x8100}, {0x0123});
    CHECK(parse(reply, 1, true).key == release2.key);
    Packet other_vlan = tagged(reference::udp_packet(outside_host, inside_host, 2000, 1000), {0x8100}, {0x0124});
    CHECK(parse(other_vlan, 1, true).key != release2.key);
    CHECK(parse(other_vlan, 1, false).key == release1.key);
}

TEST(parse_stacked_tags_are_other)
{
    Packet plain = reference::tcp_packet(inside_host, outside_host, 1000, 80, tcp::SYN);
    CHECK_EQ(parse(tagged(plain, {0x8100, 0x8100}, {5, 6}), 0).kind, FrameKind::Other);
    CHECK_EQ(parse(tagged(plain, {0x8100, 0x88A8}, {5, 6}), 0).kind, FrameKind::Other);
    CHECK_EQ(parse(tagged(plain, {0x88A8, 0x8100}, {5, 6}), 0).kind, FrameKind::Other);
    CHECK_EQ(parse(tagged(plain, {0x88A8}, {5}), 0).kind, FrameKind::Other);
    CHECK_EQ(parse(tagged(plain, {0x88A8}, {5}), 0, true).kind, FrameKind::Other);
    CHECK_EQ(parse(tagged(plain, {0x8100}, {5}), 0).kind, FrameKind::Keyed);
}

TEST(parse_other_ethertypes)
{
    for (uint16_t ethertype : {0x0806, 0x86DD, 0x8847, 0x9100, 0x0801, 0x0000, 0xFFFF}) {
        CONTEXT("ethertype " + std::to_string(ethertype));
        Packet packet = reference::udp_packet(inside_host, outside_host, 1, 2);
        packet.ethertype = ethertype;
        CHECK_EQ(parse(packet, 0).kind, FrameKind::Other);
        CHECK_EQ(parse(tagged(packet, {0x8100}, {7}), 0).kind, FrameKind::Other);
    }
}

TEST(parse_ipv4_options)
{
    for (int ihl = 5; ihl <= 15; ++ihl) {
        CONTEXT("IHL " + std::to_string(ihl));
        Packet packet = reference::tcp_packet(inside_host, outside_host, 0x1234, 0x5678, tcp::FIN | tcp::ACK);
        packet.ihl = ihl;
        ParsedFrame frame = parse(packet, 2);
        REQUIRE_EQ(frame.kind, FrameKind::Keyed);
        CHECK(frame.key == expected_key(2, PROTO_TCP, inside_host, outside_host, 0x1234, 0x5678));
        CHECK_EQ(frame.tcp_flags, TCP_FIN | TCP_ACK);

        Packet vlan = tagged(packet, {0x8100}, {0x00A});
        ParsedFrame vlan_frame = parse(vlan, 2, true);
        REQUIRE_EQ(vlan_frame.kind, FrameKind::Keyed);
        CHECK(vlan_frame.key == expected_key(2, PROTO_TCP, inside_host, outside_host, 0x1234, 0x5678, 0x00A));
    }
}

TEST(parse_bad_version_or_ihl_is_other)
{
    for (int ihl = 0; ihl < 5; ++ihl) {
        CONTEXT("IHL " + std::to_string(ihl));
        Packet packet = reference::udp_packet(inside_host, outside_host, 1, 2);
        packet.ihl = ihl;
        CHECK_EQ(parse(packet, 0).kind, FrameKind::Other);
    }
    for (int version : {0, 3, 5, 6, 15}) {
        CONTEXT("version " + std::to_string(version));
        Packet packet = reference::udp_packet(inside_host, outside_host, 1, 2);
        packet.version = version;
        CHECK_EQ(parse(packet, 0).kind, FrameKind::Other);
    }
}

TEST(parse_fragments_are_other)
{
    const uint16_t fragments[] = {0x2000, 0x0001, 0x1FFF, 0x2001, 0x6000, 0x00B9};
    for (uint16_t word : fragments) {
        CONTEXT("flags and offset " + std::to_string(word));
        Packet packet = reference::udp_packet(inside_host, outside_host, 1, 2);
        packet.fragment = word;
        CHECK_EQ(parse(packet, 0).kind, FrameKind::Other);
    }

    // DF and the reserved flag alone leave the frame keyed
    for (uint16_t word : {0x4000, 0x8000, 0xC000}) {
        CONTEXT("flags " + std::to_string(word));
        Packet packet = reference::udp_packet(inside_host, outside_host, 1, 2);
        packet.fragment = word;
        CHECK_EQ(parse(packet, 0).kind, FrameKind::Keyed);
    }
}

TEST(parse_other_protocols)
{
    for (int protocol = 0; protocol < 256; ++protocol) {
        CONTEXT("protocol " + std::to_string(protocol));
        Packet packet = reference::tcp_packet(inside_host, outside_host, 1, 2, tcp::SYN);
        packet.protocol = protocol;
        bool keyed = protocol == 1 || protocol == 6 || protocol == 17;
        ParsedFrame frame = parse(packet, 0);
        CHECK_EQ(frame.kind, keyed ? FrameKind::Keyed : FrameKind::Other);
        if (keyed)
            CHECK_EQ(frame.key.protocol, protocol);
    }
}

TEST(parse_ignores_length_and_checksum)
{
    Packet packet = reference::udp_packet(inside_host, outside_host, 777, 888);
    std::vector<uint8_t> bytes = packet.bytes();
    ParsedFrame clean = parse_frame(bytes, 0);
    REQUIRE_EQ(clean.kind, FrameKind::Keyed);

    // total length at frame bytes 16 and 17, checksum at 24 and 25
    for (uint16_t length : {0x0000, 0x0001, 0x0014, 0xFFFF}) {
        std::vector<uint8_t> changed = bytes;
        changed[16] = length >> 8;
        changed[17] = length & 0xFF;
        changed[24] = 0xDE;
        changed[25] = 0xAD;
        ParsedFrame frame = parse_frame(changed, 0);
        CHECK_EQ(frame.kind, FrameKind::Keyed);
        CHECK(frame.key == clean.key);
    }
}

TEST(parse_truncated_keyed_frames)
{
    Packet syn = reference::tcp_packet(inside_host, outside_host, 1000, 80, tcp::SYN);
    check_truncation(syn, 14 + 20 + 14, FrameKind::Keyed);
    CHECK_EQ(parse_length(syn, 48).tcp_flags, TCP_SYN);

    Packet options = syn;
    options.ihl = 8;
    check_truncation(options, 14 + 32 + 14, FrameKind::Keyed);

    check_truncation(tagged(syn, {0x8100}, {9}), 18 + 20 + 14, FrameKind::Keyed);
    check_truncation(reference::udp_packet(inside_host, outside_host, 1, 2), 14 + 20 + 4, FrameKind::Keyed);
    check_truncation(reference::icmp_packet(inside_host, outside_host, 8, 3), 14 + 20 + 6, FrameKind::Keyed);
    check_truncation(reference::icmp_packet(inside_host, outside_host, 14, 3), 14 + 20 + 6, FrameKind::Keyed);
    check_truncation(reference::icmp_packet(inside_host, outside_host, 3, 3), 14 + 20 + 1, FrameKind::Keyed);
}

// A frame of n bytes on the wire carries n - 4 bytes before its FCS. A key that needs an FCS byte is
// malformed, and one whose last byte comes just before the FCS is keyed.
TEST(parse_key_before_fcs)
{
    auto with_ihl = [](Packet packet, int ihl) {
        packet.ihl = ihl;
        return packet;
    };
    Packet syn = reference::tcp_packet(inside_host, outside_host, 1000, 80, tcp::SYN);
    Packet udp = reference::udp_packet(inside_host, outside_host, 1000, 53);
    Packet echo = reference::icmp_packet(inside_host, outside_host, 8, 0x1234);
    struct Shape {
        const char* name;
        Packet packet;
        size_t wire;
        FrameKind kind;
    };
    const Shape shapes[] = {
        {"tcp ihl 9", with_ihl(syn, 9), 64, FrameKind::Malformed},
        {"tcp ihl 9", with_ihl(syn, 9), 67, FrameKind::Malformed},
        {"tcp ihl 9", with_ihl(syn, 9), 68, FrameKind::Keyed},
        {"tcp ihl 10", with_ihl(syn, 10), 68, FrameKind::Malformed},
        {"tcp ihl 8", with_ihl(syn, 8), 64, FrameKind::Keyed},
        {"tagged tcp ihl 8", tagged(with_ihl(syn, 8), {0x8100}, {0x042}), 64, FrameKind::Malformed},
        {"tagged tcp ihl 7", tagged(with_ihl(syn, 7), {0x8100}, {0x042}), 64, FrameKind::Keyed},
        {"udp ihl 11", with_ihl(udp, 11), 65, FrameKind::Malformed},
        {"udp ihl 11", with_ihl(udp, 11), 66, FrameKind::Keyed},
        {"icmp echo ihl 11", with_ihl(echo, 11), 67, FrameKind::Malformed},
        {"icmp echo ihl 11", with_ihl(echo, 11), 68, FrameKind::Keyed},
    };
    for (const Shape& shape : shapes) {
        CONTEXT(std::string(shape.name) + ", " + std::to_string(shape.wire) + " bytes on the wire");
        ParsedFrame frame = parse_length(shape.packet, shape.wire - 4);
        CHECK_EQ(frame.kind, shape.kind);
        if (shape.kind == FrameKind::Keyed) {
            CHECK_EQ(frame.bytes_needed, shape.wire - 4);
            CHECK(frame.key == parse(shape.packet, 0).key);
        } else {
            CHECK(frame.bytes_needed > shape.wire - 4);
        }
    }
}

TEST(parse_truncated_other_frames)
{
    Packet arp = reference::udp_packet(inside_host, outside_host, 1, 2);
    arp.ethertype = 0x0806;
    check_truncation(arp, 14, FrameKind::Other);
    check_truncation(tagged(arp, {0x8100}, {3}), 18, FrameKind::Other);
    check_truncation(tagged(arp, {0x8100, 0x8100}, {3, 4}), 18, FrameKind::Other);
    check_truncation(tagged(arp, {0x88A8, 0x8100}, {3, 4}), 14, FrameKind::Other);

    Packet short_header = reference::udp_packet(inside_host, outside_host, 1, 2);
    short_header.ihl = 4;
    check_truncation(short_header, 15, FrameKind::Other);

    // a fragment or another protocol needs at least the field that decides it
    Packet fragment = reference::udp_packet(inside_host, outside_host, 1, 2);
    fragment.fragment = 0x2000;
    CHECK_EQ(parse_length(fragment, 21).kind, FrameKind::Malformed);
    CHECK_EQ(parse_length(fragment, 34).kind, FrameKind::Other);
    Packet gre = reference::udp_packet(inside_host, outside_host, 1, 2);
    gre.protocol = 47;
    CHECK_EQ(parse_length(gre, 23).kind, FrameKind::Malformed);
    CHECK_EQ(parse_length(gre, 34).kind, FrameKind::Other);
}
