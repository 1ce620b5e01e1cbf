import pytest

from model.payload import (FLAG_GAPS, FLAG_HOLE, FLAG_KEEP_ERROR, FLAG_NULL_LAST, LONGEST_PACKET,
                           Packet, payload, xorshift_bytes)

# seed 1 gives states 0x00042021, 0x04080601, 0x9DCCA8C5, 0x1255994F
SEED_ONE = bytes([0x21, 0x01, 0xC5, 0x4F])


def test_xorshift_hand_bytes():
    assert bytes(xorshift_bytes(1, 4)) == SEED_ONE


def test_xorshift_wrong_seed():
    assert bytes(xorshift_bytes(2, 4)) != SEED_ONE


def test_xorshift_top_bit():
    # 0x80000000: the left shift by 13 drops the bit, the right shift by 17
    # gives 0x80004000, the left shift by 5 gives 0x80084000, so byte 0x00
    assert xorshift_bytes(0x80000000, 1)[0] == 0x00

    # the step is linear, so seed 0x80000001 gives 0x00 ^ 0x21
    assert xorshift_bytes(0x80000001, 1)[0] == 0x21


def test_insertions_apply_in_order():
    packet = Packet(tuser=0, length=16, seed=1, inserts=[(2, b"abcd"), (4, b"XY")])
    data = payload(packet)
    expected = bytearray(xorshift_bytes(1, 16))
    expected[2:6] = b"abXY"
    assert data == bytes(expected)


@pytest.mark.parametrize("length, flags, idle", [
    (64, FLAG_HOLE, 0), (127, FLAG_HOLE, 0), (0, FLAG_HOLE, 0), (100, FLAG_NULL_LAST, 0), (0, FLAG_NULL_LAST, 0),
    (64, FLAG_KEEP_ERROR, 0), (0, FLAG_KEEP_ERROR, 0), (128, FLAG_GAPS, 0), (64, FLAG_GAPS, 3), (0, FLAG_GAPS, 3),
    (65536, 0, 0), (100, 0x20, 0),
])
def test_flag_rules_reject(length, flags, idle):
    with pytest.raises(ValueError):
        Packet(tuser=0, length=length, seed=1, idle=idle, flags=flags).check()


@pytest.mark.parametrize("length, flags, idle", [
    (65, FLAG_HOLE, 0), (126, FLAG_HOLE, 0), (128, FLAG_NULL_LAST, 0), (65, FLAG_KEEP_ERROR, 0),
    (128, FLAG_NULL_LAST | FLAG_KEEP_ERROR, 0), (0, 0, 0), (65, FLAG_GAPS, 1), (64, FLAG_GAPS | FLAG_NULL_LAST, 9),
    (65535, 0, 0), (16900, FLAG_GAPS | FLAG_HOLE, 1),
])
def test_flag_rules_accept(length, flags, idle):
    Packet(tuser=0, length=length, seed=1, idle=idle, flags=flags).check()


@pytest.mark.parametrize("length, kept", [(0, 0), (16383, 16383), (16384, 16383), (20000, 16383)])
def test_ingress_cut(length, kept):
    assert LONGEST_PACKET == 255 * 64 + 63
    assert Packet(tuser=0, length=length, seed=1).kept_length() == kept


@pytest.mark.parametrize("inserts", [[(10, b"x" * 7)], [(0, b"")], [(0, b"y" * 33)], [(-1, b"z")]])
def test_insertions_stay_inside(inserts):
    with pytest.raises(ValueError):
        Packet(tuser=0, length=16, seed=1, inserts=inserts).check()


def test_zero_seed_rejected():
    with pytest.raises(ValueError):
        Packet(tuser=0, length=16, seed=0).check()
