MASK32 = 0xFFFFFFFF


def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def fragment_word(data, offset):
    return int.from_bytes(data[offset - 3:offset + 1], "big")


def m1(fragment):
    return fragment ^ rotl(fragment, 5) ^ rotl(fragment, 14) ^ rotl(fragment, 23)


def m2(fragment):
    return fragment ^ rotl(fragment, 9) ^ rotl(fragment, 19) ^ rotl(fragment, 27)


def filter_indices(fragment):
    mixed = m1(fragment)
    return mixed & 0x1FF, (mixed >> 9) & 0x1FF, (mixed >> 18) & 0x1FF


def literal_key(fragment):
    mixed = m2(fragment)
    return mixed & 0xFF, (mixed >> 8) & 0xFFF
