#!/usr/bin/env python3
"""Load at the first refused install, for the session hash and the CRC-8 that it replaced."""

import argparse
import random
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dacl_model import BUCKETS, KEY_BITS, TABLES, TAG_BITS, WAYS, rotate_left, session_bucket, session_key, session_tag

CRC_POLYNOMIALS = (0x07, 0x2F)
TOTAL_WAYS = TABLES * BUCKETS * WAYS
TRIALS = 50

# Worked example of the interface document
EXAMPLE_MAC = 0x3C52_82E1_7F94
EXAMPLE_VLAN = 0x5A3


# Hashes

def crc8(value, width, polynomial):
    crc = 0
    for index in reversed(range(width)):
        feedback = ((crc >> 7) ^ (value >> index)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= polynomial
    return crc


def crc_bucket(key, table):
    return (key & 0xFF) ^ crc8(session_tag(key), TAG_BITS, CRC_POLYNOMIALS[table])


def first_drawn_bucket(key, table):
    """The hash as first drawn, with byte q of the tag rotated by q, so key[15:8] meets key[7:0] in both tables."""
    value = key & 0xFF
    tag = session_tag(key)
    for byte_index in range(7):
        byte = (tag >> (8 * byte_index)) & 0xFF
        value ^= byte if table == 0 else rotate_left(byte, byte_index)
    return value


HASHES = {
    "crc": crc_bucket,
    "sparse": session_bucket,
    "first-drawn": first_drawn_bucket,
}


def byte_tables(bucket):
    """Every hash here is linear in the key, so a table of each key byte's images gives it quickly."""
    tables = []
    for byte_index in range(8):
        images = []
        for value in range(256):
            key = value << (8 * byte_index)
            images.append((bucket(key, 0), bucket(key, 1)))
        tables.append(images)
    return tables


# Host populations

def unicast_prefix(rng, octets):
    value = rng.getrandbits(8 * octets)
    return value & ~(3 << (8 * octets - 8))


def local_prefix(rng, octets):
    return unicast_prefix(rng, octets) | 2 << (8 * octets - 8)


def random_vlan(rng):
    return rng.randint(1, 4094)


def distinct(draw, count):
    keys = []
    seen = set()
    while len(keys) < count:
        key = draw()
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys


def random_keys(rng, count):
    return distinct(lambda: rng.getrandbits(60), count)


def vendor_serials(rng, count):
    vendors = [unicast_prefix(rng, 3) for _ in range(3)]
    serials = [rng.getrandbits(22) for _ in vendors]
    vlans = [random_vlan(rng) for _ in range(4)]
    keys = []
    for _ in range(count):
        vendor = rng.randrange(len(vendors))
        keys.append(session_key(vendors[vendor] << 24 | serials[vendor], rng.choice(vlans)))
        serials[vendor] += 1
    return keys


def one_prefix(rng, count):
    upper = unicast_prefix(rng, 4) << 16
    vlan = random_vlan(rng)
    return [session_key(upper | low, vlan) for low in rng.sample(range(1 << 16), count)]


def one_mac(rng, count):
    mac = unicast_prefix(rng, 6)
    return [session_key(mac, vlan) for vlan in rng.sample(range(1, 4095), count)]


def random_local(rng, count):
    vlan = random_vlan(rng)
    return distinct(lambda: session_key(local_prefix(rng, 6), vlan), count)


def building_port(rng, count):
    upper = local_prefix(rng, 4) << 16
    vlan = random_vlan(rng)
    places = [(building, port) for building in range(1, 65) for port in range(1, 49)]
    return [session_key(upper | building << 8 | port, vlan) for building, port in rng.sample(places, count)]


POPULATIONS = {
    "random keys": random_keys,
    "3 vendors, sequential serials, 4 VLANs": vendor_serials,
    "one VLAN and 4-octet prefix, random last 2 octets": one_prefix,
    "one MAC on many VLANs": one_mac,
    "random locally administered": random_local,
    "locally administered, building 1-64 and port 1-48": building_port,
}


# Filling the tables

def first_refusal(keys, tables):
    """Hosts installed before the first install that the d-left rule refuses."""
    loads = [[0] * BUCKETS for _ in range(TABLES)]
    for installed, key in enumerate(keys):
        first = second = 0
        for byte_index in range(8):
            image = tables[byte_index][(key >> (8 * byte_index)) & 0xFF]
            first ^= image[0]
            second ^= image[1]
        if loads[0][first] <= loads[1][second]:
            table, bucket = 0, first
        else:
            table, bucket = 1, second
        if loads[table][bucket] == WAYS:
            return installed
        loads[table][bucket] += 1
    raise ValueError("every host was installed")


def study(names, trials=TRIALS):
    """Mean load at the first refusal, by population and hash. Every hash sees the same hosts."""
    tables = {name: byte_tables(HASHES[name]) for name in names}
    means = {}
    for number, (population, draw) in enumerate(POPULATIONS.items()):
        counts = {name: [] for name in names}
        for trial in range(trials):
            keys = draw(random.Random(1000 * number + trial), TOTAL_WAYS + 1)
            for name in names:
                counts[name].append(first_refusal(keys, tables[name]))
        means[population] = {name: statistics.mean(values) for name, values in counts.items()}
    return means


def inputs_per_bit(bucket):
    """Key bits that feed each bucket bit, by table."""
    counts = [[0] * 8 for _ in range(TABLES)]
    for key_bit in range(KEY_BITS):
        for table in range(TABLES):
            image = bucket(1 << key_bit, table)
            for bucket_bit in range(8):
                counts[table][bucket_bit] += image >> bucket_bit & 1
    return counts


def worked_example():
    key = session_key(EXAMPLE_MAC, EXAMPLE_VLAN)
    tag = session_tag(key)
    mac = ":".join(f"{EXAMPLE_MAC >> shift & 0xFF:02x}" for shift in range(40, -8, -8))
    lines = [f"key {key:#017x} (VLAN {EXAMPLE_VLAN:#05x}, MAC {mac}), key[7:0] {key & 0xFF:#04x}"]
    for byte_index in range(7):
        byte = (tag >> (8 * byte_index)) & 0xFF
        rotated = rotate_left(byte, byte_index + 1)
        lines.append(f"tag byte {byte_index}: {byte:#04x}, rotated left by {byte_index + 1}: {rotated:#04x}")
    for table in range(TABLES):
        bucket = session_bucket(key, table)
        lines.append(f"h_{table} {bucket ^ key & 0xFF:#04x}, bucket_{table} {bucket:#04x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=TRIALS)
    parser.add_argument("--first-drawn", action="store_true", help="add the hash as first drawn")
    arguments = parser.parse_args()
    names = ["crc", "sparse"] + (["first-drawn"] if arguments.first_drawn else [])

    means = study(names, arguments.trials)
    print(f"Mean hosts installed before the first refusal, {arguments.trials} trials, {TOTAL_WAYS} ways")
    print(f"{'population':52s}" + "".join(f"{name:>13s}" for name in names) + f"{'sparse - crc':>14s}")
    for population, row in means.items():
        figures = "".join(f"{row[name]:13.1f}" for name in names)
        print(f"{population:52s}{figures}{row['sparse'] - row['crc']:14.1f}")
    print()
    print("Key bits into each bucket bit 0 to 7, by table")
    for name in names:
        for table, counts in enumerate(inputs_per_bit(HASHES[name])):
            print(f"{name:12s} table {table}: {' '.join(f'{count:2d}' for count in counts)}")
    print()
    print("\n".join(worked_example()))


if __name__ == "__main__":
    main()
