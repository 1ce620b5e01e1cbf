from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
BEAT_BYTES = 64
LONGEST_PACKET = 16383
LONGEST_SENT = 0xFFFF
LONGEST_INSERT = 32
MOST_INSERTS = 255

FLAG_HOLE = 0x01
FLAG_NULL_LAST = 0x02
FLAG_KEEP_ERROR = 0x04
FLAG_MARKER = 0x08
FLAG_GAPS = 0x10
FLAGS = FLAG_HOLE | FLAG_NULL_LAST | FLAG_KEEP_ERROR | FLAG_MARKER | FLAG_GAPS


@dataclass
class Packet:
    tuser: int
    length: int
    seed: int
    idle: int = 0
    flags: int = 0
    inserts: list = field(default_factory=list)   # (offset, bytes) in the order applied

    def beats(self):
        return max(1, -(-self.length // BEAT_BYTES))

    def kept_length(self):
        """Bytes that reach the slice: ingress cuts a packet at its 256th beat."""
        return min(self.length, LONGEST_PACKET)

    def keep_errors(self):
        return int(bool(self.flags & FLAG_HOLE)) + int(bool(self.flags & FLAG_KEEP_ERROR))

    def check(self):
        if not 0 < self.seed <= MASK32:
            raise ValueError(f"seed {self.seed:#x} must be a nonzero 32-bit value")
        if not 0 <= self.tuser <= MASK32:
            raise ValueError("tuser is 32 bits")
        if not 0 <= self.length <= LONGEST_SENT:
            raise ValueError(f"length {self.length} outside 0 to {LONGEST_SENT}")
        if not 0 <= self.idle <= 0xFFFF:
            raise ValueError("idle is 16 bits")
        if self.flags & ~FLAGS:
            raise ValueError(f"unknown flags {self.flags:#x}")
        if self.flags & FLAG_HOLE and not 1 <= self.length % BEAT_BYTES <= 62:
            raise ValueError(f"hole needs length % 64 in 1 to 62, not {self.length % BEAT_BYTES}")
        if self.flags & FLAG_NULL_LAST and (self.length == 0 or self.length % BEAT_BYTES):
            raise ValueError("null last beat needs a nonzero multiple of 64 bytes")
        if self.flags & FLAG_KEEP_ERROR and self.beats() < 2:
            raise ValueError("keep error on a non-last beat needs two or more beats")
        if self.flags & FLAG_GAPS and (self.idle == 0 or self.beats() + bool(self.flags & FLAG_NULL_LAST) < 2):
            raise ValueError("gaps need idle cycles and two or more beats")
        if len(self.inserts) > MOST_INSERTS:
            raise ValueError(f"more than {MOST_INSERTS} insertions")
        for offset, value in self.inserts:
            if not 1 <= len(value) <= LONGEST_INSERT:
                raise ValueError(f"insertion of {len(value)} bytes")
            if offset < 0 or offset + len(value) > self.length:
                raise ValueError(f"insertion at {offset} of {len(value)} bytes leaves the packet")


def xorshift_bytes(seed, count):
    state = seed & MASK32
    result = bytearray(count)
    for index in range(count):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        result[index] = state & 0xFF
    return result


def payload(packet):
    data = xorshift_bytes(packet.seed, packet.length)
    for offset, value in packet.inserts:
        data[offset:offset + len(value)] = value
    return bytes(data)
