from .payload import Packet

CONFIG_END = "F" * 12
PACKETS_END = "F" * 32
INSERTS_END = "F" * 72
EVENTS_END = "F" * 20
CONTROL_RUN = (0x0000, 0x00000001)


def config_lines(writes):
    lines = [f"{address:04X}{data:08X}" for address, data in list(writes) + [CONTROL_RUN]]
    return "\n".join(lines + [CONFIG_END]) + "\n"


def packet_lines(packets):
    lines = []
    for packet in packets:
        packet.check()
        value = (packet.tuser << 96 | packet.length << 80 | packet.idle << 64 | packet.seed << 32
                 | packet.flags << 24 | len(packet.inserts) << 16)
        lines.append(f"{value:032X}")
    return "\n".join(lines + [PACKETS_END]) + "\n"


def insert_lines(packets):
    lines = []
    for packet in packets:
        for offset, value in packet.inserts:
            data = int.from_bytes(value, "little")
            lines.append(f"{offset:04X}{len(value):02X}00{data:064X}")
    return "\n".join(lines + [INSERTS_END]) + "\n"


def event_lines(events_by_packet):
    lines = []
    for index, events in enumerate(events_by_packet):
        lines.extend(f"{index:04X}{event:016X}" for event in events)
    return "\n".join(lines + [EVENTS_END]) + "\n"


# READERS
def _values(text, digits, end):
    values = []
    for line in text.split():
        if len(line) != digits:
            raise ValueError(f"line {line!r} is not {digits} hex digits")
        if line == end:
            return values
        values.append(int(line, 16))
    raise ValueError("end line missing")


def read_config(text):
    return [(value >> 32, value & 0xFFFFFFFF) for value in _values(text, 12, CONFIG_END)]


def read_packets(packets_text, inserts_text):
    inserts = iter(_values(inserts_text, 72, INSERTS_END))
    packets = []
    for value in _values(packets_text, 32, PACKETS_END):
        if value & 0xFFFF:
            raise ValueError("packet line bits [15:0] must be 0")
        packet = Packet(tuser=value >> 96, length=value >> 80 & 0xFFFF, seed=value >> 32 & 0xFFFFFFFF,
                        idle=value >> 64 & 0xFFFF, flags=value >> 24 & 0xFF)
        for _ in range(value >> 16 & 0xFF):
            line = next(inserts)
            length = line >> 264 & 0xFF
            data = (line & (1 << 256) - 1).to_bytes(32, "little")
            packet.inserts.append((line >> 272, data[:length]))
        packets.append(packet)
    if next(inserts, None) is not None:
        raise ValueError("insertions left over")
    return packets


def read_events(text):
    return [(value >> 64, value & (1 << 64) - 1) for value in _values(text, 20, EVENTS_END)]
