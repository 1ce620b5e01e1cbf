import pytest

from model import hashing

# f, m1, m2, filter indices of f, literal index and fingerprint of f
VECTORS = [
    (0x00000001, 0x00804021, 0x08080201, (33, 32, 32), (0x01, 0x802)),
    (0x80000000, 0x80402010, 0x84040100, (0x010, 0x010, 0x010), (0x00, 0x401)),
    (0xFFFFFFFF, 0x00000000, 0x00000000, (0, 0, 0), (0, 0)),
    (0x000000FF, 0x7FBFDF1F, 0xFFF9FEF8, (0x11F, 0x1EF, 0x1EF), (0xF8, 0x9FE)),
]


@pytest.mark.parametrize("fragment, first, second, indices, key", VECTORS)
def test_hand_vectors(fragment, first, second, indices, key):
    assert hashing.m1(fragment) == first
    assert hashing.m2(fragment) == second
    assert hashing.filter_indices(fragment) == indices
    assert hashing.literal_key(fragment) == key


def test_wrong_fragment_misses_vector():
    fragment, first, second, _, _ = VECTORS[0]
    assert hashing.m1(fragment << 1) != first
    assert hashing.m2(fragment << 1) != second


def test_fragment_byte_order():
    data = b"\x10\x01\x02\x03\x04"
    assert hashing.fragment_word(data, 4) == 0x01020304
    assert hashing.fragment_word(data, 3) == 0x10010203


def test_mixing_is_linear():
    left, right = 0x61747461, 0x0BADF00D
    assert hashing.m1(left ^ right) == hashing.m1(left) ^ hashing.m1(right)
    assert hashing.m2(left ^ right) == hashing.m2(left) ^ hashing.m2(right)


def test_rotl():
    assert hashing.rotl(0x80000001, 1) == 0x00000003
    assert hashing.rotl(0x12345678, 8) == 0x34567812
