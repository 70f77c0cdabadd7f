"""Self-test of the reference model and the case generator; run with python3 or pytest."""

import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import hash_study
from dacl_model import (
    ADDR_DEFAULT_ACTION, ADDR_DESCRIPTOR, ADDR_ECC_CORRECTED, ADDR_ECC_INJECT, ADDR_ECC_UNCORRECTABLE, ADDR_ID,
    ADDR_PARITY_ERRORS, ADDR_STATUS, DATA_POSITIONS, KEY_BITS, RULE_FIELDS, WAY_VALID, DaclModel, ModelError, Rule,
    choose_place, decode_codeword, descriptor_write, encode_codeword, encode_rule, install_host, make_request,
    make_way, rule_address, rule_writes, session_address, session_bucket, session_key,
)


def polynomial_remainder(dividend, divisor):
    while dividend.bit_length() >= divisor.bit_length():
        dividend ^= divisor << (dividend.bit_length() - divisor.bit_length())
    return dividend


def bucket_position(key_bit, table):
    """Bucket bit that a key bit feeds, from the bit-level definition."""
    if key_bit < 8:
        return key_bit
    tag_bit = key_bit - 8
    if table == 0:
        return tag_bit % 8
    return (tag_bit % 8 + tag_bit // 8 + 1) % 8


def test_hash():
    rng = random.Random(1)
    for _ in range(300):
        key = rng.getrandbits(60)
        for table in (0, 1):
            expected = 0
            for key_bit in range(KEY_BITS):
                expected ^= (key >> key_bit & 1) << bucket_position(key_bit, table)
            assert session_bucket(key, table) == expected
        other = gen_cases.same_buckets(key, rng.randrange(len(gen_cases.HASH_KERNEL)))
        assert other != key
        assert all(session_bucket(other, table) == session_bucket(key, table) for table in (0, 1))

    # Worked example of the interface document
    key = session_key(hash_study.EXAMPLE_MAC, hash_study.EXAMPLE_VLAN)
    assert key == 0x5A3_3C52_82E1_7F94
    assert (session_bucket(key, 0), session_bucket(key, 1)) == (0x40, 0x31)

    # VLAN 100 with MAC 00:50:56:8a:NN:NN: one bucket pair for every NN as first drawn, spread over table 1 now
    keys = [session_key(0x0050_568A_0000 | number << 8 | number, 100) for number in range(1, 25)]
    assert len({(hash_study.first_drawn_bucket(key, 0), hash_study.first_drawn_bucket(key, 1)) for key in keys}) == 1
    assert len({session_bucket(key, 0) for key in keys}) == 1
    assert len({session_bucket(key, 1) for key in keys}) == len(keys)

    # Each key bit lands in one bit of each bucket, so both buckets keep the key's parity and
    # only 45 independent key differences leave both unchanged
    assert len(gen_cases.HASH_KERNEL) == KEY_BITS - 15


def test_hash_structure():
    places = [(bucket_position(key_bit, 0), bucket_position(key_bit, 1)) for key_bit in range(KEY_BITS)]
    assert len(set(places)) == KEY_BITS
    for table in (0, 1):
        for bucket_bit in range(8):
            assert sum(place[table] == bucket_bit for place in places) <= 8


def test_crc_reference():
    assert hash_study.crc_bucket(0x100, 0) == 0x07
    assert hash_study.crc_bucket(0x100, 1) == 0x2F
    rng = random.Random(6)
    for _ in range(300):
        key = rng.getrandbits(60)
        for table, polynomial in enumerate((0x107, 0x12F)):
            expected = (key & 0xFF) ^ polynomial_remainder((key >> 8) << 8, polynomial)
            assert hash_study.crc_bucket(key, table) == expected


def test_hash_study():
    # The study's fill follows the model's install rule
    keys = hash_study.one_prefix(random.Random(7), hash_study.TOTAL_WAYS + 1)
    model = DaclModel(4)
    installed = 0
    while (place := choose_place(model, keys[installed])) is not None:
        table, bucket, way = place
        model.ways[table][bucket][way] = WAY_VALID
        installed += 1
    assert installed == hash_study.first_refusal(keys, hash_study.byte_tables(session_bucket))

    # Every population but the last refuses within 2% of the ways of the CRC. The hash as first drawn falls about
    # 660 hosts short on one VLAN and prefix, so the check is seen to fail on it.
    margin = 0.02 * hash_study.TOTAL_WAYS
    means = hash_study.study(["crc", "sparse", "first-drawn"])
    populations = list(means)
    for population in populations[:-1]:
        assert means[population]["sparse"] >= means[population]["crc"] - margin, population
    short = [name for name in populations[:-1] if means[name]["first-drawn"] < means[name]["crc"] - margin]
    assert short == ["one VLAN and 4-octet prefix, random last 2 octets"], short


def test_codeword():
    assert DATA_POSITIONS[:5] == (3, 5, 6, 7, 9) and len(DATA_POSITIONS) == 57
    rng = random.Random(2)
    for _ in range(100):
        data = rng.getrandbits(57)
        word = encode_codeword(data)
        for index, position in enumerate(DATA_POSITIONS):
            assert (word >> position) & 1 == (data >> index) & 1
        for check in (1, 2, 4, 8, 16, 32):
            assert sum((word >> position) & 1 for position in range(1, 64) if position & check) % 2 == 0
        assert bin(word).count("1") % 2 == 0
        assert decode_codeword(word) == (data, 0)
        for position in range(64):
            assert decode_codeword(word ^ 1 << position) == (data, 1)
        first, second = rng.sample(range(64), 2)
        assert decode_codeword(word ^ 1 << first ^ 1 << second)[1] == 2


def test_rule_format():
    assert RULE_FIELDS[-1] == ("action", 220, 8)
    rng = random.Random(3)
    rule = gen_cases.random_rule(rng, 0xA7)
    assert Rule.unpack(rule.pack()) == rule
    assert rule.pack() >> 220 == 0xA7
    assert encode_rule(rule.pack()) >> 192 & 0xFFFF_FFFF_FFFF_FFFF == encode_codeword(rule.pack() >> 171)


def test_sweep_helpers():
    assert gen_cases.position_bit(3) == 0 and gen_cases.position_bit(64 + 3) == 57
    assert gen_cases.position_bit(255) == 227
    assert all(gen_cases.position_bit(64 * code + check) is None for code in range(4) for check in (0, 1, 2, 32))
    rng = random.Random(5)
    pairs = gen_cases.cross_pairs(rng, list(range(256)))
    assert sorted(position for pair in pairs for position in pair) == list(range(256))
    assert all(first // 64 != second // 64 for first, second in pairs)
    _, probes = gen_cases.sweep_probes(gen_cases.sweep_rule(rng, 0xFFFF, 0))
    assert len(probes) == 32 + 32 + 8 + 6 + 16 + 16


def test_placement():
    expected = {3: (2, 6), 4: (1, 4), 5: (1, 4)}
    for lanes, (rows16, rows64) in expected.items():
        model = DaclModel(lanes)
        assert (model.rows(16), model.rows(64), model.rows(0)) == (rows16, rows64, 0)
    model = DaclModel(4)
    assert model.place(10, 0) == (0, 0, 10)
    assert model.place(10, 6) == (1, 2, 10)
    assert model.place(10, 17) == (0, 1, 11)
    assert model.place(10, 63) == (3, 3, 13)
    assert DaclModel(3).place(0, 13) == (0, 1, 1)


def test_descriptors():
    model = DaclModel(4)
    for base, length in ((62, 64), (0, 65), (0, 127), (63, 17)):
        model.write(*descriptor_write(7, base, length))
        assert model.read(ADDR_STATUS)[0] == 3
        assert model.read(ADDR_DESCRIPTOR + 7)[0] == 0
    for base, length in ((60, 64), (63, 0), (63, 1)):
        model.write(*descriptor_write(7, base, length))
        assert model.read(ADDR_STATUS)[0] == 1
    assert model.read(ADDR_DESCRIPTOR + 7)[0] == 63 | 1 << 8 | 3 << 16
    model.write(ADDR_DESCRIPTOR + 7, 0xFFFF_FFC5)
    assert model.read(ADDR_DESCRIPTOR + 7)[0] == 63 | 1 << 8 | 3 << 16
    for _ in range(14):
        model.write(ADDR_DESCRIPTOR + 7, 0xFFFF_8AC5)
    assert model.read(ADDR_DESCRIPTOR + 7)[0] == 5 | 10 << 8 | 1 << 16
    assert not DaclModel(3).descriptor_fits(60, 64)


def test_register_map():
    model = DaclModel(4)
    assert model.read(ADDR_ID) == (0x4441_0104, 0xFFFF_FFFF)
    assert DaclModel(5).read(ADDR_ID)[0] == 0x4441_0105
    for address in (0x0006, 0x0140, 0x0240, 0x0FFF, 0x2000, 0x7FFF):
        model.write(address, 0xFFFF_FFFF)
        assert model.read(address) == (0, 0xFFFF_FFFF)
    model.write(ADDR_DEFAULT_ACTION + 63, 0x1234_56AB)
    assert model.read(ADDR_DEFAULT_ACTION + 63)[0] == 0xAB
    model.write(ADDR_ECC_INJECT, 0xFFFF_FFFF)
    assert model.read(ADDR_ECC_INJECT)[0] == 0x01FF_01FF
    model.reset_core()
    assert model.read(ADDR_ECC_INJECT) == (0, 0x0100_0100)
    assert model.read(ADDR_DEFAULT_ACTION + 63)[0] == 0

    # Session halves go through staging
    place = (1, 200, 3)
    way = make_way(0x0123_4567_89AB_CDE, 9)
    model.write(session_address(*place, 0), way & 0xFFFF_FFFF)
    assert model.read(session_address(*place, 0)) == (0, 1)
    model.write(session_address(*place, 1), way >> 32)
    assert model.read(session_address(*place, 0)) == (way & 0xFFFF_FFFF, 0xFFFF_FFFF)
    assert model.read(session_address(*place, 1)) == (way >> 32, 0x0FFF_FFFF)

    # Rule words, ignored lanes and words, per-slice staging
    rule = gen_cases.random_rule(random.Random(4), 0x3C).pack()
    for address, data in rule_writes(model, 2, 1, 9, rule):
        model.write(address, data)
    for word in range(7):
        assert model.read(rule_address(2, 1, 9, word))[0] == rule >> (32 * word) & 0xFFFF_FFFF
    assert model.read(rule_address(2, 1, 9, 7))[0] == rule >> 224
    for address in (rule_address(2, 1, 9, 8), rule_address(2, 4, 9, 0), rule_address(2, 7, 9, 7)):
        model.write(address, 0xFFFF_FFFF)
        assert model.read(address) == (0, 0xFFFF_FFFF)
    model.write(rule_address(1, 0, 0, 0), 0xFFFF_FFFF)
    model.write(rule_address(2, 2, 9, 7), rule >> 224)
    assert model.read(rule_address(2, 2, 9, 0))[0] == rule & 0xFFFF_FFFF

    # ECC_INJECT flips stored bits
    model.write(ADDR_ECC_INJECT, 70 | 1 << 8)
    model.write(rule_address(2, 3, 9, 7), rule >> 224)
    assert model.read(rule_address(2, 3, 9, 7))[0] == rule >> 224 | 1 << 30
    model.write(ADDR_ECC_INJECT, 70 | 1 << 8 | 80 << 16 | 1 << 24)
    model.write(rule_address(2, 3, 9, 7), rule >> 224)
    assert model.read(rule_address(2, 3, 9, 7)) == (1 << 31 | (rule >> 224 & 0xF), 0xBFFF_FFF0)


def install(model, key, pointer, place=None, bad_parity=False):
    for address, data in install_host(model, key, pointer, place, bad_parity):
        model.write(address, data)


def test_lookup():
    model = DaclModel(4)
    ladder = gen_cases.ladder(16, 0x40)
    ladder[3] = Rule(src_value=0x0A00_0000, src_mask=0xFF00_0000, protocol_value=6, protocol_mask=0xFF, action=0x99)
    for index, rule in enumerate(ladder):
        for address, data in rule_writes(model, *model.place(8, index), rule, skip_staged=True):
            model.write(address, data)
    model.write(*descriptor_write(5, 8, 16))
    model.write(*descriptor_write(6, 8, 0))
    model.write(ADDR_DEFAULT_ACTION + 2, 0xDD)
    key = session_key(0x0011_2233_4455, 0x123)
    install(model, key, 5)

    def result(**fields):
        return model.lookup_and_count(make_request(mac=0x0011_2233_4455, vlan=0x123, port=2, tag=0x5A, **fields))

    outcome = result(dport=2500)
    assert outcome.result == 0x5A | 0x42 << 8 | 5 << 16 | 2 << 22 | 1 << 28 | 1 << 29
    assert (outcome.rows, outcome.length) == (1, 16)
    assert result(src=0x0A01_0203, protocol=6, dport=9000).result >> 8 & 0xFF == 0x99
    assert result(src=0x0B01_0203, protocol=6, dport=16000).result == 0x5A | 0xDD << 8 | 5 << 16 | 1 << 28
    miss = model.lookup(make_request(mac=1, port=2, tag=7))
    assert (miss.result, miss.rows, miss.length) == (7 | 0xDD << 8, 1, 0xFF)

    # An uncorrectable rule matters only ahead of the first match
    model.write(ADDR_ECC_INJECT, 1 | 1 << 8 | 2 << 16 | 1 << 24)
    for address, data in rule_writes(model, *model.place(8, 5), ladder[5]):
        model.write(address, data)
    model.write(ADDR_ECC_INJECT, 0)
    assert result(dport=4200).result >> 22 & 0x3F == 4
    failed = result(dport=5200).result
    assert failed == 0x5A | 0xDD << 8 | 5 << 16 | 5 << 22 | 1 << 28 | 1 << 31
    assert model.read(ADDR_ECC_UNCORRECTABLE)[0] == 1

    # A single error anywhere in the block sets the corrected bit
    model.write(ADDR_ECC_INJECT, 100 | 1 << 8)
    for address, data in rule_writes(model, *model.place(8, 15), ladder[15]):
        model.write(address, data)
    model.write(ADDR_ECC_INJECT, 0)
    assert result(dport=100).result >> 30 == 1
    assert model.read(ADDR_ECC_CORRECTED)[0] == 1

    # Way order, parity and counters
    bucket0, bucket1 = session_bucket(key, 0), session_bucket(key, 1)
    install(model, key, 6, place=(1, bucket1, 0))
    install(model, key, 7, place=(0, bucket0, 2))
    assert result(dport=100).result >> 16 & 0x3F == 5
    install(model, key, 9, place=(0, bucket0, 0), bad_parity=True)
    assert result(dport=100).result >> 16 & 0x3F == 7
    assert model.read(ADDR_PARITY_ERRORS)[0] == 1
    model.write(session_address(0, bucket0, 2, 0), 0)
    model.write(session_address(0, bucket0, 2, 1), 0)
    assert result(dport=100).result >> 16 & 0x3F == 6
    assert model.read(ADDR_PARITY_ERRORS)[0] == 2
    model.counters[ADDR_PARITY_ERRORS] = 0xFFFE
    result()
    result()
    assert model.read(ADDR_PARITY_ERRORS)[0] == 0xFFFF
    model.write(ADDR_PARITY_ERRORS, 0x55)
    assert model.read(ADDR_PARITY_ERRORS)[0] == 0


def test_dleft():
    model = DaclModel(4)
    key = 0x0345_6789_ABCD_EF1
    for number in range(8):
        other = gen_cases.same_buckets(key, number)
        place = choose_place(model, other)
        assert place == (number % 2, session_bucket(other, number % 2), number // 2)
        install(model, other, number)
    assert choose_place(model, gen_cases.same_buckets(key, 8)) is None


def window_case():
    case = gen_cases.CaseFile("check", 1, 4)
    case.write_block(0, gen_cases.ladder(16, 0x20))
    case.set_descriptor(0, 0, 16)
    host = gen_cases.Host(0x1234, 5, 1)
    case.install(host.key, 0)
    case.sync()
    return case, host


def test_window_checks():
    case, host = window_case()
    case.set_descriptor(0, 0, 8)
    case.lookup(mac=host.mac, vlan=host.vlan, port=1, dport=12500)
    case.sync()
    kinds = [value >> 248 for value in case.records]
    assert kinds[-3:] == [gen_cases.LOOKUP, gen_cases.ALTERNATIVE, gen_cases.SYNC]

    case, host = window_case()
    case.set_descriptor(0, 0, 8)
    case.write(ADDR_DEFAULT_ACTION + 1, 0x66)
    case.lookup(mac=host.mac, vlan=host.vlan, port=1, dport=9500)
    try:
        case.sync()
    except ModelError:
        pass
    else:
        raise AssertionError("a lookup with three possible results was accepted")

    case, host = window_case()
    case.set_descriptor(0, 0, 8)
    case.set_descriptor(0, 0, 16)
    case.lookup(mac=host.mac, vlan=host.vlan, port=1, dport=12500)
    try:
        case.sync()
    except ModelError:
        pass
    else:
        raise AssertionError("a lookup that can see the old result after the new one was accepted")

    case, host = window_case()
    broken = 0x0777_0000_1234
    case.install(session_key(broken, 0), 0, bad_parity=True)
    case.sync()
    case.lookup(mac=broken, port=1)
    case.read(ADDR_PARITY_ERRORS)
    try:
        case.sync()
    except ModelError:
        pass
    else:
        raise AssertionError("a counter read beside counting lookups was accepted")


def test_cases_current():
    """The committed case files are what the generator writes now."""
    lanes = gen_cases.package_lanes()
    with tempfile.TemporaryDirectory() as folder:
        for name in gen_cases.RUNS:
            _, records = gen_cases.build(name, lanes)
            text = "\n".join([gen_cases.HEADER] + [f"{value:064x}" for value in records]) + "\n"
            committed = gen_cases.ROOT / "tests" / "cases" / f"{name}.hex"
            assert committed.exists() and committed.read_text() == text, f"{committed} is stale"
            assert len(records) < 65536


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} tests passed")
