#!/usr/bin/env python3

import argparse
import random
import sys

MASK = 0xFFFFFFFF
BUCKETS = 64
SLOTS = 256


# HASH

def rotl(x, amount):
    return ((x << amount) | (x >> (32 - amount))) & MASK


def round1(x, seed):
    a = x ^ seed
    b = a ^ (~rotl(a, 5) & rotl(a, 13) & MASK)
    return b ^ rotl(b, 7) ^ rotl(b, 19)


def round2(c):
    d = c ^ (~rotl(c, 11) & rotl(c, 23) & MASK)
    return d ^ rotl(d, 3) ^ rotl(d, 17)


def key_hash(key, seed):
    return round2(round1(key & MASK, seed & MASK))


def bloom_fields(key, seed0, seed1):
    h1 = key_hash(key, seed0)
    h2 = key_hash(key, seed1)
    bitpos = [(h1 >> (9 + 5 * word)) & 31 for word in range(4)]
    bitpos += [(h2 >> (5 * word)) & 31 for word in range(4)]
    return h1 & 7, (h1 >> 3) & 63, bitpos


def keyset_fields(key, seed):
    h3 = key_hash(key, seed)
    return h3 & 63, (h3 >> 6) & 255


def keyset_slot(key, seed, disp):
    bucket, base = keyset_fields(key, seed)
    return base ^ disp[bucket]


# KEY-SET BUILDER

def place_buckets(keys, seed, budget=5000):
    buckets = [[] for _ in range(BUCKETS)]
    for key in keys:
        bucket, base = keyset_fields(key, seed)
        buckets[bucket].append(base)
    for bases in buckets:
        if len(set(bases)) != len(bases):
            return None

    # Slot masks of every bucket under every displacement
    used = [index for index in range(BUCKETS) if buckets[index]]
    masks = {index: [sum(1 << (base ^ value) for base in buckets[index]) for value in range(256)]
             for index in used}
    disp = [0] * BUCKETS
    visited = 0

    # The bucket with the fewest free displacements goes next, the largest first on a tie. Plain
    # largest-first without backtracking cannot fill all 256 slots, because the last buckets of two
    # or three keys find no displacement that lands every key on a free slot.
    def place(occupied, remaining):
        nonlocal visited
        if not remaining:
            return True
        visited += 1
        if visited > budget:
            return False
        best = None
        for index in remaining:
            options = [value for value in range(256) if masks[index][value] & occupied == 0]
            rank = (len(options), -len(buckets[index]))
            if best is None or rank < best[0]:
                best = (rank, index, options)
                if not options:
                    return False
        _, index, options = best
        rest = [other for other in remaining if other != index]
        for value in options:
            disp[index] = value
            if place(occupied | masks[index][value], rest):
                return True
            if visited > budget:
                return False
        return False

    return disp if place(0, used) else None


def build_keyset(keys, generator, attempts=2000):
    if len(keys) > SLOTS or len(set(keys)) != len(keys):
        raise ValueError("a key set holds up to 256 distinct keys")
    for attempt in range(1, attempts + 1):
        seed = generator.getrandbits(32)
        disp = place_buckets(keys, seed)
        if disp is not None:
            slots = [keyset_slot(key, seed, disp) for key in keys]
            assert len(set(slots)) == len(keys)
            return seed, disp, slots, attempt
    raise RuntimeError(f"no seed found in {attempts} attempts")


# NONLINEARITY CHECK

def find_separated_pair(generator, hash_function=key_hash, seeds_to_try=64):
    seed = generator.getrandbits(32)
    seen = {}
    while True:
        key = generator.getrandbits(32)
        position = hash_function(key, seed) & 0x3FFF
        other = seen.get(position)
        if other is not None and other != key:
            break
        seen[position] = key
    for _ in range(seeds_to_try):
        new_seed = generator.getrandbits(32)
        if (hash_function(key, new_seed) ^ hash_function(other, new_seed)) & 0x3FFF:
            return other, key, seed, new_seed
    return other, key, seed, None


# OUTPUT FILES

def write_keyset_hex(path, command, keys, seed, disp, slots):
    with open(path, "w") as handle:
        handle.write(f"// made by: {command}\n")
        handle.write("// word 0 KEYSET_SEED, words 1 to 16 DISP0 to DISP15, words 17 to 272 keys, words 273 to 528 slots\n")
        handle.write("@0\n")
        handle.write(f"{seed:08x}\n")
        for word in range(16):
            value = sum(disp[4 * word + part] << (8 * part) for part in range(4))
            handle.write(f"{value:08x}\n")
        for key in keys:
            handle.write(f"{key:08x}\n")
        for slot in slots:
            handle.write(f"{slot:08x}\n")


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Ansan-SJF key hash, key-set builder and nonlinearity check")
    commands = parser.add_subparsers(dest="command", required=True)

    command_hash = commands.add_parser("hash", help="fields of one key")
    command_hash.add_argument("key", type=lambda text: int(text, 0))
    command_hash.add_argument("--seed0", type=lambda text: int(text, 0), default=0)
    command_hash.add_argument("--seed1", type=lambda text: int(text, 0), default=0)
    command_hash.add_argument("--keyset-seed", type=lambda text: int(text, 0), default=0)

    command_keyset = commands.add_parser("keyset", help="build a key set of random keys or keys from a file")
    command_keyset.add_argument("--count", type=int, default=256)
    command_keyset.add_argument("--keys", help="file with one hexadecimal key a line")
    command_keyset.add_argument("--rng", type=int, default=1)
    command_keyset.add_argument("--out", help="$readmemh file to write")

    command_pair = commands.add_parser("pair", help="find a colliding pair and a seed that separates it")
    command_pair.add_argument("--rng", type=int, default=1)

    arguments = parser.parse_args()

    if arguments.command == "hash":
        bank, row, bitpos = bloom_fields(arguments.key, arguments.seed0, arguments.seed1)
        bucket, base = keyset_fields(arguments.key, arguments.keyset_seed)
        print(f"h1 {key_hash(arguments.key, arguments.seed0):08x} h2 {key_hash(arguments.key, arguments.seed1):08x} "
              f"h3 {key_hash(arguments.key, arguments.keyset_seed):08x}")
        print(f"bank {bank} row {row} bitpos {bitpos} bucket {bucket} base_slot {base}")
        return 0

    if arguments.command == "keyset":
        generator = random.Random(arguments.rng)
        if arguments.keys:
            with open(arguments.keys) as handle:
                keys = [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("#")]
        else:
            keys = []
            while len(keys) < arguments.count:
                key = generator.getrandbits(32)
                if key not in keys:
                    keys.append(key)
        seed, disp, slots, attempts = build_keyset(keys, generator)
        print(f"keys {len(keys)} KEYSET_SEED {seed:08x} after {attempts} seeds")
        print("disp " + " ".join(f"{value:02x}" for value in disp))
        if arguments.out:
            command = "python3 model/sjf_hash.py " + " ".join(sys.argv[1:])
            write_keyset_hex(arguments.out, command, keys, seed, disp, slots)
        return 0

    if arguments.command == "pair":
        first, second, seed, new_seed = find_separated_pair(random.Random(arguments.rng))
        print(f"keys {first:08x} {second:08x} share bucket and base slot under seed {seed:08x}")
        print(f"  seed {seed:08x}: {keyset_fields(first, seed)} {keyset_fields(second, seed)}")
        if new_seed is None:
            print("FAIL: no seed separates them")
            return 1
        print(f"  seed {new_seed:08x}: {keyset_fields(first, new_seed)} {keyset_fields(second, new_seed)}")
        print("PASS: separated by another seed")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
